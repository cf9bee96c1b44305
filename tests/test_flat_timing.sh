#!/usr/bin/env bash
# Flat timing test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/checks/test-flat-timing
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

if [ -z "${TIMER:-}" ] || [ -z "${ESTIMATOR:-}" ] || [ -z "${FLAT_SLOW_LIBS:-}" ]; then
  echo "FAIL  the timing commands or the Liberty files are not given: run make test-checks"
  echo "0 passed, 1 failed"
  exit 1
fi
for level in lane top; do
  if [ ! -f "build/pss_$level/place/pss_$level.odb" ]; then
    echo "FAIL  build/pss_$level/place/pss_$level.odb is missing: run the placement of both levels first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
printf '%s\n' $FLAT_SLOW_LIBS > "$work/slow.libs"

# Estimate each level's parasitics from its placement, which has no clock tree yet
for level in lane top; do
  echo "estimating the placed $level"
  if ! ESTIMATE_DB=build/pss_$level/place/pss_$level.odb ESTIMATE_LIBS="$FLAT_SLOW_LIBS" \
      ESTIMATE_PLATFORM=$platform ESTIMATE_OUT=$work/pss_$level \
      bash -c "${ESTIMATOR//%LOG%/$work/estimate_$level.log}" > "$work/estimate_$level.out" 2>&1; then
    echo "FAIL  the $level could not be estimated, see $work/estimate_$level.out"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run the check in the functional mode at the slow corner and keep its misses
check() {
  local name=$1 lane_spef=$2
  python3 scripts/flat_timing.py --sdc constraints/pss_top.sdc \
    --netlist "$work/pss_top.v" --netlist "$work/pss_lane.v" \
    --corner slow "$work/pss_top.spef" "$lane_spef" "$work/slow.libs" --mode func --work "$work/$name" \
    > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  grep "MISS" "$work/$name.log" > "$work/$name.misses" || true
}

echo "timing the placed levels flat"
check base "$work/pss_lane.spef"
if ! grep -q "func at slow: setup WNS" "$work/base.log"; then
  echo "FAIL  the check did not time the placed levels"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "func at slow\|PASS\|FAIL" "$work/base.log" | sed 's/^/      /'

passed=0
failed=0
expect() {
  local name=$1 text=$2 absent=$3
  if [ "$(cat "$work/$name.rc")" != 0 ] && grep -q "$text" "$work/$name.misses" && \
      { [ -z "$absent" ] || ! grep -q "$text" "$work/$absent.misses"; }; then
    echo "ok    $name: $(grep "$text" "$work/$name.misses" | head -1 | sed 's/flat_timing: //')"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check did not report '$text'"
    failed=$((failed + 1))
  fi
}

# The placed levels have no clock tree, so their clock arrivals spread far over the limit
expect base "clk skew" ""

echo "leaving out the lane parasitics"
check no_parasitics "$work/missing.spef"
expect no_parasitics "is missing" base

echo "dropping all but the first 1000 nets of the lane parasitics"
awk '/^\*D_NET/ { nets++ } nets <= 1000' "$work/pss_lane.spef" > "$work/pss_lane_part.spef"
check part_parasitics "$work/pss_lane_part.spef"
expect part_parasitics "drivers without parasitics" base

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
