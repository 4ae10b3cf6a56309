#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build"

runs="+test=workload
+test=encap
+test=decap
+test=reorder
+test=timeout
+test=random +seed=1
+test=registers
+test=testmode
+test=resets
+test=sweep +seed=1
+test=sweep +seed=2
+test=model"

sources="rtl/fcip_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/fcip_pkg.sv$') $(ls tb/models/*.v) tb/fcip_tb_axi.sv tb/fcip_tb.sv"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module fcip_tb -Mdir "$build/obj" -j "${NUM_CORES:-3}" $sources > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vfcip_tb" ]; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
echo "$runs" > "$build/runs.txt"
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vfcip_tb" $plusargs +period_ns=13.333 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'pass  %-22s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-22s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH ERROR' "$log")"
  fi
  grep '^FIGURE' "$log"
done < "$build/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
