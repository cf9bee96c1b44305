#!/usr/bin/env bash
# Layout target check test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/checks/test-targets
lane_stage=${CHECK_LANE_STAGE:-place}
top_stage=${CHECK_TOP_STAGE:-place}
floorplan=build/pss_lane/floorplan/pss_lane.def
lane=build/pss_lane/$lane_stage/pss_lane.def
top=${TARGETS_TOP:-build/pss_top/$top_stage/pss_top.def}

lane_report=${TARGETS_LANE_REPORT:-}
top_report=${TARGETS_TOP_REPORT:-}

missing=""
for file in ${TARGETS_LEFS:-} $floorplan $lane $top $lane_report $top_report; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -z "${TARGETS_LEFS:-}" ] || [ -z "$lane_report" ] || [ -z "$top_report" ] || [ -n "$missing" ]; then
  echo "FAIL  the LEF list, the sign-off reports or files are missing:${missing:- TARGETS_LEFS, TARGETS_LANE_REPORT, TARGETS_TOP_REPORT}"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cp "$floorplan" "$work/floorplan.def"
cp "$lane" "$work/lane.def"
cp "$top" "$work/top.def"
cp "$lane_report" "$work/lane.json"
cp "$top_report" "$work/top.json"

# Run the check and keep its misses
check() {
  local name=$1 floorplan=$2 lane=$3 top=$4 top_report=${5:-$work/top.json}
  python3 scripts/check_targets.py --lef $TARGETS_LEFS --lane-floorplan "$floorplan" --lane "$lane" --top "$top" \
    --lane-report "$work/lane.json" --top-report "$top_report" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  grep "MISS" "$work/$name.log" > "$work/$name.misses" || true
}

echo "measuring the layout as built"
check base "$work/floorplan.def" "$work/lane.def" "$work/top.def"
if ! grep -q "check_targets: \(PASS\|FAIL\)" "$work/base.log"; then
  echo "FAIL  the check did not run to its end on the layout as built"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -v "channel u_lane" "$work/base.log" | sed 's/^/      /'

# Pass when the check reports the planted fault, which it does not report on the layout as built
passed=0
failed=0
for case in outline-grown:floorplan:"lane utilization" slvt-cells:lane:"SLVT share" \
    hold-buffers:lane:"hold buffers take" lane-moved:top:"from u_lane0 to u_lane1 is [3-9][0-9]\." pin-moved:top:"off their edge" \
    track-freed:top:"is blocked over the whole block" strap-on-track:top:"lie on reserved tracks"; do
  name=${case%%:*}
  rest=${case#*:}
  level=${rest%%:*}
  text=${rest#*:}
  echo "planting $name"
  if ! python3 tests/cases/damage_def.py "$name" "$work/$level.def" "$work/$name.def" > "$work/$name.damage.log" 2>&1; then
    echo "FAIL  $name: the fault could not be planted"
    failed=$((failed + 1))
    continue
  fi
  files=("$work/floorplan.def" "$work/lane.def" "$work/top.def")
  case $level in
    floorplan) files[0]=$work/$name.def ;;
    lane) files[1]=$work/$name.def ;;
    top) files[2]=$work/$name.def ;;
  esac
  check "$name" "${files[@]}"
  if [ "$(cat "$work/$name.rc")" != 0 ] && grep -q "$text" "$work/$name.misses" && \
      ! grep -q "$text" "$work/base.misses"; then
    echo "ok    $name: $(grep "$text" "$work/$name.misses" | head -1 | sed 's/check_targets: //')"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check did not report '$text'"
    failed=$((failed + 1))
  fi
done

# Raise the top's supply drop so that the two levels' sum exceeds its budget
echo "planting top-drop-raised"
python3 tests/cases/raise_drop.py "$work/top.json" "$work/top-drop-raised.json" 2.1 \
  > "$work/top-drop-raised.damage.log" 2>&1
check top-drop-raised "$work/floorplan.def" "$work/lane.def" "$work/top.def" "$work/top-drop-raised.json"
text="sums to"
if [ "$(cat "$work/top-drop-raised.rc")" != 0 ] && grep -q "$text" "$work/top-drop-raised.misses" && \
    ! grep -q "$text" "$work/base.misses"; then
  echo "ok    top-drop-raised: $(grep "$text" "$work/top-drop-raised.misses" | head -1 | sed 's/check_targets: //')"
  passed=$((passed + 1))
else
  echo "FAIL  top-drop-raised: the check did not report '$text'"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
