#!/usr/bin/env bash
# Hand-off checks test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
tech=${TECH_LEF:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef}

# Check the inputs: the router's command, the libraries and the level that make hands off
for name in ROUTER HANDOFF_TEST_LIBS HANDOFF_VIEWS HANDOFF_TOP HANDOFF_TOP_RUN HANDOFF_LANE HANDOFF_LANE_VIEWS \
    HANDOFF_LANE_RUN HANDOFF_TRACE HANDOFF_RTL HANDOFF_INTERFACE; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL  $name is not given: run make test-handoff"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
views=$HANDOFF_VIEWS
handoff=$views/work
work=$views/test
top=$HANDOFF_TOP
lane=$HANDOFF_LANE
package=$HANDOFF_RTL/pss_pkg.sv
for file in $views/pss_top.lef $views/pss_lane.lef $views/pss_lane_slow.lib $views/pss_top_func_slow.lib \
    $views/pss_top_shift_slow.lib $views/pss_lane_func_slow.sdc $views/pss_top_shift_slow.sdc \
    $views/pss_top_capture_slow.sdc $handoff/model/func_slow.netlist.tsv $handoff/model/func_slow.model.tsv \
    $handoff/model/func_slow.views.sdc $handoff/model/shift_slow.netlist.tsv $handoff/model/shift_slow.model.tsv \
    $handoff/model/func_slow.lib $handoff/constraints/pss_lane_func_slow.facts.tsv $HANDOFF_TRACE \
    $HANDOFF_LANE_VIEWS/pss_lane_slow.lib $HANDOFF_LANE_VIEWS/pss_lane_fast.lib $package $HANDOFF_RTL/pss_tap.sv \
    $HANDOFF_INTERFACE; do
  if [ ! -f "$file" ]; then
    echo "FAIL  $file is missing: run make handoff-views first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run a check that must pass
good() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "ok    $name: $(grep -m1 PASS "$work/$name.log" | cut -c1-120)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check fails on good input, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Run a check that must fail, and for the reason given
bad() {
  local name=$1 text=$2
  shift 2
  if ! "$@" > "$work/$name.log" 2>&1 && grep -q -- "$text" "$work/$name.log"; then
    echo "ok    $name: $(grep -m1 -- "$text" "$work/$name.log" | cut -c1-120)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check did not report '$text', see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Run a router session: script, log, then settings
session() {
  local script=$1 log=$2
  shift 2
  local command=${ROUTER//%SCRIPT%/$script}
  env "$@" bash -c "${command//%LOG%/$log}"
}

# Abstract
echo "checking the abstract"
lef_check() {
  python3 scripts/handoff_lef.py check --lef "$1" --def $top/finish/pss_top.def --tech-lef "$tech" \
    --design pss_top --reserved-layer M7 --supply-layer M9 --metals 9 \
    --side "west=pix_*" --side "east=beam*" --side "south=*"
}
good lef_good lef_check $views/pss_top.lef
python3 - $views/pss_top.lef $work <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
work = sys.argv[2]
pin = re.search(r"(  PIN pix_data\[5\]\n.*?RECT  )([0-9.]+)", text, re.S)
open(f"{work}/off_edge.lef", "w").write(text[:pin.start(2)] + "1.000" + text[pin.end(2):])
open(f"{work}/no_vss.lef", "w").write(re.sub(r"  PIN VSS\n.*?  END VSS\n", "", text, flags=re.S))
open(f"{work}/size.lef", "w").write(re.sub(r"SIZE ([0-9.]+) BY", "SIZE 780 BY", text))
blockages = text.index("\n  OBS\n")
closed = text[blockages:].replace("\n    LAYER M7 ;\n", "\n    LAYER M7 ;\n     RECT  0 0 0.1 283.23 ;\n", 1)
open(f"{work}/closed.lef", "w").write(text[:blockages] + closed)
EOF
bad lef_off_edge "pin pix_data\[5\]" lef_check $work/off_edge.lef
bad lef_no_vss "supply pin VSS" lef_check $work/no_vss.lef
bad lef_size "differs from the die" lef_check $work/size.lef
bad lef_closed_track "M7 is open on" lef_check $work/closed.lef

# Lay a supply wire over a return bus track, which the abstract session must refuse
echo "laying a wire over a return bus track"
cat > $work/damage.tcl <<'EOF'
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set obstruction [lindex [$block getObstructions] 100]
set box [$obstruction getBBox]
set wire [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $wire $layer [$box xMin] 100000 [$box xMax] 110000 STRIPE
write_db $::env(DAMAGED)
EOF
session $work/damage.tcl $work/damage.log HANDOFF_DB=$top/finish/pss_top.odb DAMAGED=$work/damaged.odb \
  > /dev/null 2>&1
bad abstract_track_used "come within a spacing" session flow/handoff/abstract.tcl $work/abstract.log \
  HANDOFF_DB=$work/damaged.odb HANDOFF_OUT=$work/abstract/pss_top HANDOFF_RESERVED_LAYER=M7
rm -f $work/damaged.odb

# Timing models
echo "checking the timing model comparison"
model_check() {
  python3 scripts/handoff_model.py compare --netlist $handoff/model/$1.netlist.tsv --model "$2" \
    --sdc $handoff/model/$1.model_ports.sdc --tolerance 2.0 --label "pss_top $1"
}
good model_good model_check func_slow $handoff/model/func_slow.model.tsv
good model_shift_good model_check shift_slow $handoff/model/shift_slow.model.tsv
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "port" && $2 == "max" && $3 == "pix_data[7]" { $5 = $5 - 5 } { print }' \
  $handoff/model/func_slow.model.tsv > $work/shifted.tsv
bad model_shifted "pix_data\[7\] max" model_check func_slow $work/shifted.tsv
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "port" && $3 == "scan_out[3]" { NF = 4; $5 = "none" } { print }' \
  $handoff/model/shift_slow.model.tsv > $work/unmodelled.tsv
bad model_unmodelled "scan_out\[3\] max is timed in the netlist only" model_check shift_slow $work/unmodelled.tsv
head -100 $handoff/model/func_slow.model.tsv > $work/cut.tsv
bad model_cut "missing or incomplete" model_check func_slow $work/cut.tsv
sed '5s/.*/port max pix_data[9] input fast/' $handoff/model/func_slow.model.tsv > $work/unparsed.tsv
bad model_unparsed "unparsed line" model_check func_slow $work/unparsed.tsv

# Leave the reset release uncut, which the model session must refuse
echo "leaving the reset release uncut"
top_libs="$HANDOFF_TEST_LIBS $HANDOFF_LANE_VIEWS/pss_lane_slow.lib"
grep -v "^set_false_path -from \[get_cells {u_rst_core.stage2" $handoff/model/func_slow.views.sdc > $work/uncut.sdc
bad model_release_uncut "is timed before its exception is moved" session flow/handoff/model.tcl $work/uncut.log \
  HANDOFF_DESIGN=pss_top HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_OUT=$work/uncut HANDOFF_SDC=$work/uncut.sdc \
  HANDOFF_DB=$top/finish/pss_top.odb HANDOFF_LIBS="$top_libs" HANDOFF_SPEF=$HANDOFF_TOP_RUN/parasitics/SS.spef \
  HANDOFF_TREE=1

# Liberty area against the outlines of the abstracts
echo "checking the Liberty area"
area_check() {
  python3 scripts/handoff_model.py area --lef $views/pss_top.lef $views/pss_lane.lef --lib "$@"
}
good area_good area_check $views/pss_top_func_slow.lib $views/pss_top_shift_slow.lib $views/pss_lane_slow.lib
bad area_lane_cells "pss_lane_slow.lib: area" area_check $HANDOFF_LANE_VIEWS/pss_lane_slow.lib
bad area_model_cells "func_slow.lib: area" area_check $handoff/model/func_slow.lib
mkdir -p $work/folder
cp $views/pss_lane_slow.lib $HANDOFF_LANE_VIEWS/pss_lane_fast.lib $work/folder/
bad area_stray "pss_lane_fast.lib is no view" area_check $work/folder/pss_lane_slow.lib --folder $work/folder

# Plain constraints, on the lane at the slow corner
echo "checking the plain constraints"
prefix=$handoff/constraints/pss_lane_func_slow
lane_session() {
  session flow/handoff/constraints_check.tcl "$1.constraints_check.log" HANDOFF_DESIGN=pss_lane HANDOFF_CORNER=slow \
    HANDOFF_MODE=func HANDOFF_OUT="$1" HANDOFF_SDC="$2" HANDOFF_DB=$lane/finish/pss_lane.odb \
    HANDOFF_LIBS="$HANDOFF_TEST_LIBS" HANDOFF_SPEF=$HANDOFF_LANE_RUN/parasitics/SS.spef HANDOFF_TREE=1 \
    HANDOFF_STANDALONE=1
}
sdc_check() {
  python3 scripts/handoff_sdc.py check --sdc "$1" --facts $prefix.facts.tsv --check "$2.check.tsv" \
    --original-log $prefix.constraints.log --log "$2.constraints_check.log" --tolerance 0.01 \
    --label "pss_lane func slow"
}
good sdc_good sdc_check $views/pss_lane_func_slow.sdc $prefix
{ echo "source /opt/signoff/sdc.tcl"; cat $views/pss_lane_func_slow.sdc; } > $work/sources.sdc
bad sdc_sources_text "command source is not a plain constraint" sdc_check $work/sources.sdc $prefix
bad sdc_sources_session "the constraints source" lane_session $work/sources $work/sources.sdc
awk '/^\*D_NET/ { nets++ } nets <= 1000' $HANDOFF_LANE_RUN/parasitics/SS.spef > $work/part.spef
bad sdc_part_parasitics "have no parasitics" session flow/handoff/constraints_check.tcl $work/part.log \
  HANDOFF_DESIGN=pss_lane HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_OUT=$work/part \
  HANDOFF_SDC=$views/pss_lane_func_slow.sdc HANDOFF_DB=$lane/finish/pss_lane.odb \
  HANDOFF_LIBS="$HANDOFF_TEST_LIBS" HANDOFF_SPEF=$work/part.spef HANDOFF_TREE=1 HANDOFF_STANDALONE=1
awk '/^set_input_delay/ && /-max/ && !done { $2 = $2 + 5; done = 1 } { print }' $views/pss_lane_func_slow.sdc \
  > $work/moved.sdc
lane_session $work/moved $work/moved.sdc > $work/moved_session.log 2>&1
bad sdc_moved_delay "differ by up to" sdc_check $work/moved.sdc $work/moved

# Scan chains
echo "checking the scan chains"
scan_check() {
  python3 scripts/handoff_scan.py --trace "$1" --package $package --top-def $top/finish/pss_top.def \
    --lane-def $lane/finish/pss_lane.def --lane-netlist "$2" --shift-sdc $views/pss_top_shift_slow.sdc \
    --capture-sdc $views/pss_top_capture_slow.sdc --chain-max 480 --lane-spread 8 \
    --top-out $work/pss_top_scan.def --lane-out $work/pss_lane_scan.def --table $work/scan.csv
}
trace=$HANDOFF_TRACE
good scan_good scan_check $trace $lane/finish/pss_lane.v
grep -v "^  scan_lockup_top_0_1 " $trace > $work/no_lockup.txt
bad scan_no_lockup "without a lockup" scan_check $work/no_lockup.txt $lane/finish/pss_lane.v
python3 - $lane/finish/pss_lane.v $work/swapped.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
names = [r"\u_out.main_data[9]$_DFFE_PP_ ", r"\u_bbuf.out_data[17]$_DFF_P_ "]
spots = [re.search(re.escape(name) + r"\s*\(.*?\.SI\(([^)]*)\)", text, re.S) for name in names]
first, second = sorted(spots, key=lambda spot: spot.start(1))
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
        + text[second.end(1):])
open(sys.argv[2], "w").write(text)
EOF
bad scan_swapped "lane chain 0" scan_check $trace $work/swapped.v

# TAP instructions
echo "checking the TAP table"
tap_check() {
  python3 scripts/handoff_tap.py --package "$1" --tap $HANDOFF_RTL/pss_tap.sv --document "$2" --out $work/tap.csv
}
good tap_good tap_check $package $HANDOFF_INTERFACE
sed 's/^MBIST_CMD     1000 /MBIST_CMD     1010 /' $HANDOFF_INTERFACE > $work/interface.rst
bad tap_code "MBIST_CMD: code" tap_check $package $work/interface.rst

# Hold a package of release 1.0 to the description of release 1.1
sed -E "s/IDCODE_VALUE = 32'h[0-9a-fA-F_]+;/IDCODE_VALUE = 32'h1505_3001;/" $package > $work/pss_pkg_1_0.sv
sed -E 's/^(IDCODE +[01]+ +[0-9]+ +)0x[0-9a-fA-F_]+,/\10x2505_3001,/' $HANDOFF_INTERFACE > $work/interface_1_1.rst
bad tap_idcode "IDCODE captures 0x15053001, the document says 0x2505_3001" \
  tap_check $work/pss_pkg_1_0.sv $work/interface_1_1.rst

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
