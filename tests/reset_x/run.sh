#!/bin/sh
set -u

if [ $# -ne 1 ] || { [ "$1" != "--rtl" ] && [ ! -f "$1" ]; }; then
  echo "usage: tests/reset_x/run.sh NETLIST | --rtl"
  echo "RESET_X FAIL"
  exit 1
fi
if [ "$1" = "--rtl" ]; then
  mode=rtl
else
  mode=gates
  netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
fi
cd "$(dirname "$0")/../.."

work=${RESET_X_BUILD:-build/reset_x}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"
rm -f "$work/$mode".*

# design
if [ "$mode" = rtl ]; then
  # Icarus cannot read the packed-array constants of the RTL, so yosys elaborates it into one module
  # first. Its if and case statements become multiplexers, which pass X on as gates do.
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  models="tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/models/sky130_fd_sc_hd__clkinv_4.v"
  if ! TMPDIR=/tmp yosys -q -l "$work/rtl.yosys.log" -p "
      read_verilog -lib $models tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v;
      read_slang $files --top fcip;
      hierarchy -check -top fcip;
      proc;
      bwmuxmap;
      opt_clean;
      write_verilog -noattr $work/rtl.fcip.v" > /dev/null 2>&1; then
    tail -20 "$work/rtl.yosys.log"
    echo "RESET_X FAIL"
    exit 1
  fi
  design="$models $work/rtl.fcip.v"
else
  # flop outputs change 1 ns after the clock edge (UNIT_DELAY), as in tests/scan, so that flops behind
  # clock gates see the values of the previous cycle
  design="-DFUNCTIONAL -DUNIT_DELAY=#1 $kit/primitives.v $kit/sky130_fd_sc_hd.v $netlist"
fi

# build
# shellcheck disable=SC2086
iverilog -g2012 -s reset_tb -o "$work/$mode.vvp" $design tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tests/reset_x/reset_tb.sv > "$work/$mode.build.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$work/$mode.vvp" ]; then
  tail -20 "$work/$mode.build.log"
  echo "RESET_X FAIL"
  exit 1
fi

# simulate
start=$(date +%s)
vvp -n "$work/$mode.vvp" > "$work/$mode.run.log" 2>&1
status=$?
grep -v -e '^RESET_X ' -e '\$finish called' "$work/$mode.run.log"
echo "$mode simulation $(($(date +%s) - start)) s"

if [ "$status" -ne 0 ] || [ "$(grep '^RESET_X ' "$work/$mode.run.log" | tail -1)" != "RESET_X PASS" ]; then
  echo "RESET_X FAIL"
  exit 1
fi
echo "RESET_X PASS"
