#!/bin/sh
set -u

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: tests/scan/run.sh NETLIST (a netlist of fcip with the scan chains stitched)"
  echo "SCAN FAIL"
  exit 1
fi
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
cd "$(dirname "$0")/../.."

work=${SCAN_BUILD:-build/scan}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"
rm -f "$work/chains.txt" "$work/build.log" "$work/scan.vvp" "$work/run.log"

# chains in the netlist
python3 tests/scan/chains.py "$netlist" 11 > "$work/chains.txt" 2>&1
traced=$?
grep -v '^chain [0-9]* [0-9]*$' "$work/chains.txt"
if [ "$(grep -c '^chain ' "$work/chains.txt")" -ne 11 ]; then
  echo "SCAN FAIL"
  exit 1
fi
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, ($3 ~ /^[0-9]+$/) ? $3 : 0 }' "$work/chains.txt")

# build
# flop outputs change 1 ns after the clock edge (UNIT_DELAY), because in zero delay a flop behind
# a clock gate or the ctl_clk multiplexer can take the value that the flop ahead of it has just taken
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o "$work/scan.vvp" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  "$netlist" tests/scan/scan_tb.sv > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$work/scan.vvp" ]; then
  tail -20 "$work/build.log"
  echo "SCAN FAIL"
  exit 1
fi

# shift
start=$(date +%s)
# shellcheck disable=SC2086
vvp -n "$work/scan.vvp" $lengths > "$work/run.log" 2>&1
status=$?
grep -v -e '^SCAN ' -e '\$finish called' "$work/run.log"
echo "simulation $(($(date +%s) - start)) s"

if [ "$status" -ne 0 ] || [ "$traced" -ne 0 ] || [ "$(grep '^SCAN ' "$work/run.log" | tail -1)" != "SCAN PASS" ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
