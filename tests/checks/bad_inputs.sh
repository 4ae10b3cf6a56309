#!/bin/sh
cd "$(dirname "$0")/../.."
openroad="${OPENROAD:-openroad -threads 2}"
placed="${PLACED:-build/flow/results/sky130hd/fcip/base/3_place.odb}"
work=build/checks_dev
tree="${DATABASE:-$work/cts.odb}"
spef="${SPEF:-$work/cts_estimated.spef}"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
problems=0

# quick tree and estimated parasitics, built once, when no database is given
if [ ! -f "$tree" ] || [ ! -f "$spef" ]; then
  mkdir -p $work
  cat >$scratch/tree.tcl <<EOF
define_corners slow
read_liberty -corner slow $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $placed
read_sdc constraints/fcip_func.sdc
source $FLOW_HOME/platforms/sky130hd/setRC.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -buf_list sky130_fd_sc_hd__clkbuf_8 -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -apply_ndr none
detailed_placement
write_db $tree
estimate_parasitics -placement -spef_file $spef
EOF
  echo "== quick tree: $openroad -exit $scratch/tree.tcl"
  $openroad -exit $scratch/tree.tcl >$scratch/tree.log 2>&1 || { tail -20 $scratch/tree.log; exit 1; }
fi

# run NAME EXPECTED_STATUS [VAR=VALUE ...]: one run of the checks, its lines kept in $scratch/NAME.out
run() {
  name=$1
  expected=$2
  shift 2
  echo
  echo "== $name: $* $openroad -exit scripts/check_clocks.tcl"
  env "$@" $openroad -exit scripts/check_clocks.tcl >$scratch/$name.log 2>&1
  status=$?
  grep -E 'PASS|FAIL|^check_clocks|^Error' $scratch/$name.log | tee $scratch/$name.out
  if [ "$expected" = fail ] && [ $status -eq 0 ]; then
    echo "not ok: $name exited 0"
    problems=$((problems + 1))
  fi
  if [ "$expected" = pass ] && [ $status -ne 0 ]; then
    echo "note: $name exited $status"
  fi
}

# expect NAME VERDICT PATTERN...: each pattern must begin a line of that verdict
expect() {
  name=$1
  verdict=$2
  shift 2
  for pattern in "$@"; do
    if grep -E "^$pattern .* $verdict( |\$)" $scratch/$name.out >/dev/null; then
      echo "ok: $name: $pattern $verdict"
    else
      echo "not ok: $name: no line '$pattern' with $verdict"
      problems=$((problems + 1))
    fi
  done
}

# good input
run good pass DATABASE=$tree SPEF=$spef
expect good PASS "unannotated loaded nets" "core_clk sinks on the port net" "fc_rxclk0 insertion" "fc_rxclk1 insertion" \
  "fc_txclk insertion" "core_clk clock pin slew \(rise\)" "fc_rxclk0 clock pin slew \(rise\)" \
  "lane 0 capture spread" "lane 1 capture spread" "utilization"

# limits tightened by the environment, and a clock path limit in an extra constraints file
echo 'set_max_transition 0.050 -clock_path [get_clocks {core_clk fc_rxclk0}]' >$scratch/tight.sdc
run tight fail DATABASE=$tree SPEF=$spef CORE_INSERTION_NS=0.5 CORE_SKEW_NS=0.01 LANE_INSERTION_NS=0.2 \
  CAPTURE_SPREAD_NS=0.001 UTILIZATION_TOLERANCE=0.01 SLEW_SDC=$scratch/tight.sdc
expect tight FAIL "core_clk insertion" "core_clk skew" "fc_rxclk0 insertion" "fc_rxclk1 insertion" "fc_txclk insertion" \
  "core_clk clock pin slew \(rise\)" "fc_rxclk0 clock pin slew \(rise\)" "lane 0 capture spread" "lane 1 capture spread" "utilization"
expect tight PASS "fc_txclk clock pin slew \(rise\)"

# a limit loosened by the environment is refused
run loose fail DATABASE=$tree SPEF=$spef LANE_INSERTION_NS=5
expect loose FAIL LANE_INSERTION_NS

# an unparsed clock path limit
echo 'set_max_transition $clock_slew -clock_path [get_clocks core_clk]' >$scratch/unparsed.sdc
run unparsed fail DATABASE=$tree SPEF=$spef SLEW_SDC=$scratch/unparsed.sdc
expect unparsed FAIL "clock pin slew"

# placed database, without a clock tree and without parasitics
run no_tree fail DATABASE=$placed
expect no_tree FAIL "core_clk sinks on the port net" "fc_rxclk0 sinks on the port net" "fc_rxclk1 sinks on the port net" \
  "fc_txclk sinks on the port net" "lane 0 capture spread" "lane 1 capture spread"

# missing files
run no_database fail DATABASE=$scratch/missing.odb
expect no_database FAIL database
run no_spef fail DATABASE=$tree SPEF=$scratch/missing.spef
expect no_spef FAIL parasitics

# parasitics cut short, so that they no longer cover the layout
head -c 20000000 "$spef" >$scratch/short.spef
run short_spef fail DATABASE=$tree SPEF=$scratch/short.spef
expect short_spef FAIL "(unannotated loaded nets|parasitics)"

# no capture flops in lane 0
cat >$scratch/rename.tcl <<EOF
read_db $tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_rx_lane0/capture_*} [\$inst getName]]} { \$inst rename [string map {capture_ held_} [\$inst getName]] }
}
write_db $scratch/renamed.odb
EOF
echo
echo "== renamed capture flops: $openroad -exit $scratch/rename.tcl"
$openroad -exit $scratch/rename.tcl >$scratch/rename.log 2>&1
run no_capture fail DATABASE=$scratch/renamed.odb SPEF=$spef
expect no_capture FAIL "lane 0 capture spread"
expect no_capture PASS "lane 1 capture spread"

echo
echo "bad_inputs: $problems problems"
[ $problems -eq 0 ]
