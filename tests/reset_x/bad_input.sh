#!/bin/sh
set -u

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: tests/reset_x/bad_input.sh NETLIST (a netlist that passes tests/reset_x/run.sh)"
  exit 1
fi
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
cd "$(dirname "$0")/../.."

work=${RESET_X_BUILD:-build/reset_x}_bad
mkdir -p "$work"

# the register behind axi_bvalid holds its value while no write arrives, so without its reset it stays X
if ! python3 -B tests/reset_x/tie_reset.py "$netlist" "$work/axi_bvalid.v" axi_bvalid; then
  echo "FAIL  axi_bvalid: the netlist could not be edited"
  exit 1
fi
if RESET_X_BUILD="$work/axi_bvalid" sh tests/reset_x/run.sh "$work/axi_bvalid.v" > "$work/axi_bvalid.log" 2>&1; then
  echo "FAIL  axi_bvalid: run.sh passes the edited netlist"
  exit 1
fi
echo "pass  axi_bvalid: run.sh rejects the edited netlist"
grep 'FAIL' "$work/axi_bvalid.log" | sed 's/^/  /'
