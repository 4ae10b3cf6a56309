#!/bin/sh
# the landing checks: function and lint on one side, the flow through placement on the other
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
flow_cores=${FLOW_CORES:-8}

step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass  $name  $(($(date +%s) - start)) s" >> "$logs/results"
  elif grep -q "^$name " signoff/pending; then
    # a miss that signoff/pending lists with its figure stays open, as the sign-off command treats its own rows
    echo "OPEN  $name  $(($(date +%s) - start)) s  see $logs/$name.log, listed in signoff/pending" >> "$logs/results"
    tail -6 "$logs/$name.log" | sed "s/^/  $name: /" >> "$logs/failures"
  else
    echo "FAIL  $name  $(($(date +%s) - start)) s  see $logs/$name.log" >> "$logs/results"
    tail -15 "$logs/$name.log" | sed "s/^/  $name: /" >> "$logs/failures"
  fi
}

function_side() {
  step lint sh tests/lint.sh
  step unit_reorder sh tests/unit/reorder/run.sh
  step unit_decap sh tests/unit/decap/run.sh
  step unit_encap sh tests/unit/encap/run.sh
  step unit_infra sh tests/unit/infra/run.sh
  step latency sh tests/latency/run.sh
  step reset_x_rtl sh tests/reset_x/run.sh --rtl
  step eco_moved_spef openroad -exit -no_splash tests/eco/moved_spef.tcl
  step signoff_function signoff run signoff/fcip.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
}

flow_side() {
  step flow_place make -C flow place NUM_CORES="$flow_cores"
  step flow_check make -C flow check-flow NUM_CORES="$flow_cores"
  step floorplan_check make -C flow check-floorplan NUM_CORES="$flow_cores"
  step signoff_early make -C flow early NUM_CORES="$flow_cores"
  step placed_netlist env DATABASE=build/flow/results/sky130hd/fcip/base/3_place.odb NETLIST=build/fcip_placed.v \
    openroad -exit -no_splash scripts/write_netlist.tcl
  step scan_shift sh tests/scan/run.sh build/fcip_placed.v
  step reset_x_placed sh tests/reset_x/run.sh build/fcip_placed.v
}

function_side &
function_pid=$!
flow_side &
flow_pid=$!
wait $function_pid
wait $flow_pid

cat "$logs/results"
if [ -f "$logs/failures" ]; then
  cat "$logs/failures"
fi
passed=$(grep -c '^pass' "$logs/results")
failed=$(grep -c '^FAIL' "$logs/results")
open=$(grep -c '^OPEN' "$logs/results")
echo "open items run and listed in signoff/pending: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
