#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
mkdir -p build/unit_infra

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --Mdir build/unit_infra --top-module infra_tb -o infra_tb \
  rtl/fcip_pkg.sv rtl/fcip_sync.sv rtl/fcip_reset_sync.sv rtl/fcip_clock_gate.sv \
  rtl/fcip_clock_invert.sv rtl/fcip_clk_rst.sv rtl/fcip_async_fifo.sv rtl/fcip_rx_lane.sv rtl/fcip_tx_lane.sv \
  rtl/fcip_regs.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  tb/models/sky130_fd_sc_hd__clkinv_4.v tests/unit/infra/infra_tb.sv > build/unit_infra/build.log 2>&1 \
  || { cat build/unit_infra/build.log; exit 1; }

build/unit_infra/infra_tb +verilator+quiet | tee build/unit_infra/run.log
grep -E "^[0-9]+ passed, [0-9]+ failed$" build/unit_infra/run.log | tail -n 1 | grep -q " 0 failed$"
