#!/bin/bash
# Usage: runs/excerpts.sh SIGNOFF_OUT FLOW_WORK OUTDIR MAKE_LOG
S=$1; F=$2; O=$3; mkdir -p $O
{
echo "Worst slack by mode, corner and check, cut by runs/excerpts.sh from $S/timing/MODE/CORNER/sta.tsv"
echo
printf "%-6s %-16s %-8s %10s  %s\n" mode corner check slack_ns endpoint
for m in func shift; do for c in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do for k in setup hold recovery removal; do
  awk -F'\t' -v k=$k '$1=="slack" && $3==k {if (min==""||$5<min) {min=$5; e=$6}} END {if (min!="") printf "%s %s\n", min, e}' $S/timing/$m/$c/sta.tsv | while read v e; do printf "%-6s %-16s %-8s %10.3f  %s\n" $m $c $k $v "$e"; done
done; done; done
} > $O/worst_slack.txt
echo "Last congestion report of global routing, cut by runs/excerpts.sh from 5_1_grt.log" > $O/global_route_congestion.txt
awk '/Final congestion report/ { table = "" } /Final congestion report/, /^Total/ { table = table $0 "\n" } END { printf "%s", table }' $F/logs/ihp-sg13g2/ric_top/base/5_1_grt.log >> $O/global_route_congestion.txt
echo "Markers of each DRC deck and the density report, cut by runs/excerpts.sh from $S/drc" > $O/drc_summary.txt
for f in $S/drc/*.lyrdb; do echo "$(basename $f .lyrdb): $(grep -c '<item>' $f) markers"; done >> $O/drc_summary.txt
grep -h "Density %" $S/drc/density.log | sed 's/.*: \([A-Za-z0-9]* *Density\)/\1/' >> $O/drc_summary.txt
{
echo "Check lines of the sign-off run, cut by runs/excerpts.sh from its log"
grep -E "^(PASS|FAIL|N/A|SIGNOFF)|^ *fail |^ *note: (static|black|IHP_rcx|activity)" $4 | cut -c1-330
grep -E "^CHECK|^own-checks" $4
} > $O/signoff_summary.txt
# Every item of the timing, electrical, clock and antenna checks, from the run's report.json
python3 - "$S/report.json" > $O/checks_detail.txt <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
print(f"Items of slack, electrical, clocks and antenna, cut by runs/excerpts.sh from {sys.argv[1]}")
print(f"verdict {report['verdict']}, signoff {report['version']}")
for name in ("slack", "electrical", "clocks", "antenna"):
    check = report["checks"][name]
    print(f"{name}: {check['status']}")
    for item in check["items"]:
        print(f"  {item['status']:5} {item['name']}: {item['text']}")
PY
# The hand-off views' timing against flat timing, the integration top and the strict
# antenna deck, as their checks wrote them
B=$(dirname $(dirname $S))
for name in views_timing integration_timing; do
  { echo "Copied by runs/excerpts.sh from $B/views/work/$name.txt"; cat $B/views/work/$name.txt; } > $O/$name.txt
done
{ echo "Copied by runs/excerpts.sh from $B/antenna_strict/antenna_strict.log and $B/integration/floorplan.log"
  cat $B/antenna_strict/antenna_strict.log; grep "^integration-floorplan:" $B/integration/floorplan.log; } > $O/antenna_integration.txt
