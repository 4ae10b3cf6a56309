#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

build=build/latency
mkdir -p "$build"

sources="rtl/fcip_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/fcip_pkg.sv$') $(ls tb/models/*.v) tests/latency/latency_tb.sv"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module latency_tb -Mdir "$build/obj" -j 2 $sources > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vlatency_tb" ]; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/Vlatency_tb" "$@" > "$build/run.log" 2>&1
status=$?
grep -v 'passed, .* failed' "$build/run.log"

# the summary comes last, and a run that ends without one has failed
summary=$(grep -o '[0-9]* passed, [0-9]* failed' "$build/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
  echo "${summary:-0 passed, 1 failed}"
  exit 1
fi
echo "$summary"
