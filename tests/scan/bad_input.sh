#!/bin/sh
set -u

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: tests/scan/bad_input.sh NETLIST (a netlist that passes tests/scan/run.sh)"
  exit 1
fi
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
cd "$(dirname "$0")/../.."

work=${SCAN_BUILD:-build/scan}_bad
mkdir -p "$work"
failed=0

# one edited pin in the middle of a chain, which run.sh must reject
check() {
  name=$1
  if ! python3 -B tests/scan/break_chain.py "$netlist" "$work/$name.v" "$2" "$3" "$4"; then
    echo "FAIL  $name: the netlist could not be edited"
    failed=1
    return
  fi
  if SCAN_BUILD="$work/$name" sh tests/scan/run.sh "$work/$name.v" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: run.sh passes the edited netlist"
    failed=1
  else
    echo "pass  $name: run.sh rejects the edited netlist"
  fi
  grep -e 'FAIL' -e '^chain [0-9]*:' -e 'broken' -e 'no chain' "$work/$name.log" | sed 's/^/  /'
}

# the trace cannot see a scan enable tied off, so only the shift catches it
check scan_enable 3 SCE "1'b0"
check scan_data 9 SCD "1'b0"

[ "$failed" -eq 0 ]
