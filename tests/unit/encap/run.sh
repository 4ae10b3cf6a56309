#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/unit_encap
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --timescale 1ns/1ps --top-module encap_tb -Mdir "$build/obj" -o encap_tb \
  rtl/fcip_pkg.sv rtl/fcip_encap.sv rtl/fcip_encap_lanes.sv rtl/fcip_encap_frame.sv \
  rtl/fcip_encap_records.sv rtl/fcip_encap_transmit.sv rtl/sram_512x32.sv rtl/fcip_clock_gate.sv \
  tb/models/*.v tests/unit/encap/encap_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
"$build/obj/encap_tb" +verilator+quiet | grep -v "^- .*Verilog \$finish" | tee "$build/run.log"
tail -1 "$build/run.log" | grep -q ', 0 failed$'
