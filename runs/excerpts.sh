#!/bin/sh
# Writes a run record's excerpts from a make signoff build, to stdout:
#   sh runs/excerpts.sh BUILD SIGNOFF_OUT [LOG ...]
# BUILD is the run's build folder, SIGNOFF_OUT the output folder of the sign-off command run whose
# parasitics and timing tables the figures come from (under BUILD), and each LOG a log of the sign-off
# command whose group lines and verdict are copied (by default BUILD/signoff_logs/signoff.log). It runs
# scripts/crossing_hold.tcl and scripts/interface_table.py from the checkout it is called in. A missing
# file stops it.
set -eu
build=$1
out=$2
shift 2
[ $# -gt 0 ] || set -- "$build/signoff_logs/signoff.log"
base=$build/flow/results/sky130hd/fcip/base
need() {
  for file in "$@"; do
    [ -f "$file" ] || { echo "excerpts: $file is missing" >&2; exit 1; }
  done
}
need "$build/flow/reports/sky130hd/fcip/base/spares.rpt" "$build/flow/logs/sky130hd/fcip/base/5_1_grt.log" \
  "$build/signoff_logs/eco.log" "$build/signoff_logs/results" "$build/flow/eco/route_compare.rpt" \
  "$build/signoff_logs/clocks.log" "$build/signoff_logs/clocks_shift.log" "$build/lanes/ss_100C_1v60.txt" \
  "$build/lanes/ff_n40C_1v95.txt" \
  "$base/6_final.odb" "$out/parasitics/ss_100C_1v60.spef" "$out/timing/func/ss_100C_1v60/setup.rpt" "$@"

echo "== spares.rpt (total)"
tail -n 1 "$build/flow/reports/sky130hd/fcip/base/spares.rpt"
echo
echo "== global routing stage (5_1_grt.log)"
grep "global route: overflow" "$build/flow/logs/sky130hd/fcip/base/5_1_grt.log"
echo
echo "== ECO stage (make eco)"
grep "eco: \|FLW-09\|^Error" "$build/signoff_logs/eco.log" | grep -v "^ \|^grep \|^echo \|nets estimated from their global route"
if [ -f "$build/flow/eco/route_incremental.log" ]; then
  grep "DRT-0199" "$build/flow/eco/route_incremental.log" | sort | uniq -c | sort -rn | head -n 6
fi
echo
echo "== clock_balance.rpt (window, ranges and edit count)"
grep "core_clk branches\|registers" "$build/flow/eco/clock_balance.rpt"
echo "edits $(grep -c '^edit' "$build/flow/eco/clock_balance.rpt")"
grep "clock balance: core window\|clock balance: pass\|FLW-0947" "$build/flow/eco/slow.log" | cut -c1-300
echo
echo "== route_compare.rpt (first lines)"
head -n 5 "$build/flow/eco/route_compare.rpt"
echo
echo "== make signoff steps"
cat "$build/signoff_logs/results"
for log in "$@"; do
  echo
  echo "== sign-off command, group lines and verdict ($(basename "$log"))"
  grep -E "^(PASS|FAIL|N/A|OPEN) |^SIGNOFF " "$log"
done
echo
echo "== scripts/check_clocks.tcl, func mode"
cat "$build/signoff_logs/clocks.log"
echo
echo "== scripts/check_clocks.tcl, shift mode"
grep "insertion\|skew\|check_clocks" "$build/signoff_logs/clocks_shift.log"
echo
echo "== make lanes (build/lanes, ss_100C_1v60 and ff_n40C_1v95)"
grep -h "^lane_report\|^PASS\|^FAIL" "$build/lanes/ss_100C_1v60.txt" "$build/lanes/ff_n40C_1v95.txt"
echo
echo "== scripts/crossing_hold.tcl, ss"
env DATABASE="$base/6_final.odb" SPEF="$out/parasitics/ss_100C_1v60.spef" \
  openroad -threads 2 -exit -no_splash scripts/crossing_hold.tcl 2>&1 | grep "^crossing_hold"
echo
echo "== scripts/interface_table.py $out"
python3 scripts/interface_table.py "$out"
echo
echo "== the three worst setup paths, func, ss_100C_1v60 (sign-off timing report)"
python3 - "$out/timing/func/ss_100C_1v60/setup.rpt" <<'PY'
import re, sys
paths, start, end = [], None, None
for line in open(sys.argv[1]):
    m = re.match(r"(Startpoint|Endpoint): (\S+)", line)
    if m:
        if m.group(1) == "Startpoint":
            start = m.group(2)
        else:
            end = m.group(2)
    m = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
    if m and start and end:
        paths.append((float(m.group(1)), start, end))
        start = end = None
if not paths:
    sys.exit("excerpts: no path in " + sys.argv[1])
for slack, start, end in sorted(paths)[:3]:
    print(f"{slack:8.4f} ns  {start} to {end}")
PY
