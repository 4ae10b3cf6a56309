#!/bin/sh
# unit test of the reorder manager at 16 and 8 table entries
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)" || exit 1
BUILD=build/unit_reorder
mkdir -p $BUILD
passed=0
failed=0

for entries in 16 8; do
  out=$BUILD/entries_$entries
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
      -GENTRIES=$entries --top-module reorder_tb -Mdir $out \
      rtl/fcip_pkg.sv rtl/fcip_reorder_entry.sv rtl/fcip_reorder_table.sv rtl/fcip_reorder.sv \
      rtl/sram_512x32.sv rtl/fcip_clock_gate.sv tb/models/*.v \
      tests/unit/reorder/reorder_tb.sv > $out.build.log 2>&1; then
    $out/Vreorder_tb > $out.log 2>&1
    echo "REORDER_ENTRIES $entries"
    grep -E "^(PASS|FAIL|  error)" $out.log
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" $out.log | tail -n 1)
    if [ -n "$line" ]; then
      passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
      failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    else
      echo "no result line from the bench at $entries entries"
      failed=$((failed + 1))
    fi
  else
    tail -n 20 $out.build.log
    echo "build failed at $entries entries"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
