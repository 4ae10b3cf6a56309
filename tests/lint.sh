#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

kit=/opt/pdk/sky130A/libs.ref
sources="rtl/fcip_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/fcip_pkg.sv$' | tr '\n' ' ') $*"

verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module fcip \
  tests/lint.vlt $sources tb/models/*.v

TMPDIR=/tmp yosys -q -p "
  read_liberty -lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib;
  read_liberty -lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib;
  read_slang $sources --top fcip;
  hierarchy -check -top fcip"

echo "lint passed"
