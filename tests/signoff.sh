#!/bin/sh
# the whole sign-off: the flow to GDS, the sign-off command in both modes at every corner, and the
# project's own checks on the signed-off layout and parasitics
set -u
cd "$(dirname "$0")/.."

logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
cores=${FLOW_CORES:-8}
results=build/flow/results/sky130hd/fcip/base
out=build/signoff/full

step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass  $name  $(($(date +%s) - start)) s" >> "$logs/results"
  else
    echo "FAIL  $name  $(($(date +%s) - start)) s  see $logs/$name.log" >> "$logs/results"
    tail -15 "$logs/$name.log" | sed "s/^/  $name: /" >> "$logs/failures"
  fi
}

# layout, and the final netlist for the simulations and the planted faults
step flow make -C flow finish NUM_CORES="$cores"
step netlist env DATABASE=$results/6_final.odb NETLIST=build/fcip_final.v \
  openroad -exit -no_splash scripts/write_netlist.tcl

# the hand-off views from the sign-off's own extraction, so that the whole run can compare them
step extraction signoff run signoff/fcip.toml --only parasitics --out build/signoff/extraction

# the ECO stage on the routed layout, from that extraction; when it changes the layout, the finish, the
# netlist and the extraction run again
step eco make -C flow eco NUM_CORES="$cores" ECO_PARASITICS="$PWD/build/signoff/extraction/parasitics"
if [ -f build/flow/eco/routed ]; then
  step flow_after_eco make -C flow finish NUM_CORES="$cores"
  step netlist_after_eco env DATABASE=$results/6_final.odb NETLIST=build/fcip_final.v \
    openroad -exit -no_splash scripts/write_netlist.tcl
  step extraction_after_eco signoff run signoff/fcip.toml --only parasitics --out build/signoff/extraction
fi
step views make views SPEF_DIR=build/signoff/extraction/parasitics NUM_CORES="$cores"

# the sign-off command, whose verdict is the last line of its log
step signoff signoff run signoff/fcip.toml --out "$out" ${SIGNOFF_ARGS:-}

# own checks on the signed-off parasitics and the final netlist
step clocks env DATABASE=$results/6_final.odb SPEF=$out/parasitics/ss_100C_1v60.spef \
  openroad -threads "$cores" -exit -no_splash scripts/check_clocks.tcl
step clocks_shift env MODE=shift DATABASE=$results/6_final.odb SPEF=$out/parasitics/ss_100C_1v60.spef \
  openroad -threads "$cores" -exit -no_splash scripts/check_clocks.tcl
step lanes make lanes LANES_PARASITICS=$out/parasitics
step scan_shift sh tests/scan/run.sh build/fcip_final.v
step reset_x sh tests/reset_x/run.sh build/fcip_final.v
step latency sh tests/latency/run.sh

cat "$logs/results"
if [ -f "$logs/failures" ]; then
  cat "$logs/failures"
fi
tail -1 "$logs/signoff.log"
passed=$(grep -c '^pass' "$logs/results")
failed=$(grep -c '^FAIL' "$logs/results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
