#!/usr/bin/env bash
# Memory BIST simulation test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${MBIST_TEST_WORK:-build/checks/test-sim-mbist}
lane=${MBIST_TEST_LANE:-build/pss_lane/${CHECK_LANE_STAGE:-place}/pss_lane.v}
top=${MBIST_TEST_TOP:-build/pss_top/${CHECK_TOP_STAGE:-place}/pss_top.v}
packages=${MBIST_TEST_PACKAGES:-rtl/pss_pkg.sv model/pss_ref_pkg.sv}
other_packages=${MBIST_TEST_OTHER_PACKAGES:-build/eco/src/rtl/pss_pkg.sv build/eco/src/model/pss_ref_pkg.sv}
cells=${CHECK_CELLS:-build/checks/cells}
threads=${CHECK_THREADS:-4}
models="--model tb/pss_fault_pkg.sv --model tb/macros/fakeram_256x64.sv --model tb/macros/fakeregfile_64x64.sv"

missing=""
for file in "$lane" "$top" "$cells/cells.v" $packages $other_packages; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -z "${SIMULATOR:-}" ] || [ -n "$missing" ]; then
  echo "FAIL  the simulator or files are missing:${missing:- SIMULATOR}: run make test-sim-mbist"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cp "$lane" "$work/lane.v"
cp "$top" "$work/top.v"
echo "netlists $top and $lane, packages $packages"

# Run the check and keep its misses
check() {
  local name=$1
  shift
  python3 scripts/sim_mbist.py --top pss_top --cells "$cells" $(printf -- '--package %s ' $packages) $models \
    --threads "$threads" --work "$work/$name" "$@" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  grep "MISS" "$work/$name.log" > "$work/$name.misses" || true
}

echo "running both BIST runs on the netlists as built"
check base --netlist "$work/top.v" --netlist "$work/lane.v"
if ! grep -q "sim_mbist: \(PASS\|FAIL\)" "$work/base.log"; then
  echo "FAIL  the check did not run to its end on the netlists as built"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "sim_mbist: run [12]: \(done in\|[0-9]* records read\)\|PASS\|FAIL" "$work/base.log" | sed 's/^/      /'

# Pass when the check reports the fault, which it does not report on the netlists as built
passed=0
failed=0
expect() {
  local name=$1 text=$2
  if [ "$(cat "$work/$name.rc")" != 0 ] && grep -q "$text" "$work/$name.misses" && \
      ! grep -q "$text" "$work/base.misses"; then
    echo "ok    $name: $(grep "$text" "$work/$name.misses" | head -1 | sed 's/sim_mbist: //')"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check did not report '$text'"
    failed=$((failed + 1))
  fi
}

# Tie the chip select of boundary macro 3 low in the lane, so that it never reads or writes in any lane
echo "cutting the chip select of lane macro 3"
if python3 - "$work/lane.v" "$work/lane_select.v" > "$work/select.damage.log" 2>&1 <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\\u_bbuf.u_mem3.u_macro ")
end = text.index(";", start)
instance, count = re.subn(r"\.ce_in\([^()]*\)", ".ce_in(1'b0)", text[start:end])
if count != 1:
    sys.exit("no chip select found on u_mem3")
open(sys.argv[2], "w").write(text[:start] + instance + text[end:])
EOF
then
  check chip_select --netlist "$work/top.v" --netlist "$work/lane_select.v"
  expect chip_select "lane 5 macro 3: fail at"
else
  echo "FAIL  chip_select: the fault could not be planted"
  failed=$((failed + 1))
fi

echo "leaving out the lane netlist"
check missing --netlist "$work/top.v" --netlist "$work/no_lane.v"
expect missing "is missing"

echo "stopping the simulation after 5 s"
check time_out --netlist "$work/top.v" --netlist "$work/lane.v" --timeout 5
expect time_out "ran past"
if pgrep -f "$(realpath "$work")/time_out/files.f" > /dev/null; then
  echo "FAIL  time_out: the simulator still runs after the time-out"
  failed=$((failed + 1))
fi

echo "giving the packages of the other release ($other_packages)"
(packages=$other_packages; check idcode --netlist "$work/top.v" --netlist "$work/lane.v")
expect idcode "IDCODE reads 0x[0-9a-f]*, expected"

# Drop the IDCODE from a copy of the design package
echo "giving a design package without IDCODE_VALUE"
read -ra package_list <<< "$packages"
grep -v "IDCODE_VALUE" "${package_list[0]}" > "$work/no_idcode_pkg.sv"
(packages="$work/no_idcode_pkg.sv ${package_list[*]:1}"; check no_idcode --netlist "$work/top.v" --netlist "$work/lane.v")
expect no_idcode "no package gives IDCODE_VALUE"

echo "letting the simulator crash"
(export SIMULATOR='exit 139 # %FILES% %TOP% %SEED%'; check crash --netlist "$work/top.v" --netlist "$work/lane.v")
expect crash "exited with 139"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
