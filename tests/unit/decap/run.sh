#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/unit_decap
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -j 2 \
  --top-module decap_tb --Mdir "$out" -o decap_tb \
  rtl/fcip_pkg.sv rtl/fcip_hunter.sv rtl/fcip_egress.sv rtl/fcip_decap.sv \
  rtl/sram_512x32.sv rtl/fcip_clock_gate.sv tb/models/*.v \
  tests/unit/decap/decap_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/decap_tb" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
