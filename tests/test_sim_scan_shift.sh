#!/usr/bin/env bash
# Scan shift simulation test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/checks/test-scan-shift
netlist=build/pss_lane/${CHECK_LANE_STAGE:-place}/pss_lane.v
top=build/pss_top/${CHECK_TOP_STAGE:-place}/pss_top.v
cells=${CHECK_CELLS:-build/checks/cells}
models="--model tb/pss_fault_pkg.sv --model tb/macros/fakeram_256x64.sv --model tb/macros/fakeregfile_64x64.sv"

if [ -z "${SIMULATOR:-}" ] || [ ! -f "$netlist" ] || [ ! -f "$top" ] || [ ! -f "$cells/cells.v" ]; then
  echo "FAIL  the simulator, $netlist, $top or the cell models are missing: run make test-checks"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cp "$netlist" "$work/lane.v"
cp "$top" "$work/top.v"

# Run the check and keep its misses
check() {
  local name=$1 top=$2
  shift 2
  python3 scripts/sim_scan_shift.py --top "$top" "$@" --cells "$cells" $models \
    --work "$work/$name" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  grep "MISS" "$work/$name.log" > "$work/$name.misses" || true
}

echo "shifting through the lane and the top as built"
check base pss_lane --netlist "$work/lane.v"
check top_base pss_top --netlist "$work/top.v" --netlist "$work/lane.v"
for base in base top_base; do
  if ! grep -q "sim_scan_shift: \(PASS\|FAIL\)" "$work/$base.log"; then
    echo "FAIL  the check did not run to its end on the design as built ($base)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
grep "sim_scan_shift: chain [0-9]*: [0-9]* flops, \|PASS\|FAIL" "$work/base.log" | sed 's/^/      /'
grep "sim_scan_shift: .*: [0-9]* chains of\|PASS\|FAIL" "$work/top_base.log" | sed 's/^/      /'

# Pass when the check reports the planted fault, which it does not report on the lane as built
passed=0
failed=0
for case in scan-enable:lane:"shows" chain-cut:lane:"breaks after" lockup-bypassed:top:"without a lockup latch"; do
  name=${case%%:*}
  rest=${case#*:}
  level=${rest%%:*}
  text=${rest#*:}
  echo "planting $name"
  if ! python3 tests/cases/damage_netlist.py "$name" "$work/$level.v" "$work/$name.v" > "$work/$name.damage.log" 2>&1; then
    echo "FAIL  $name: the fault could not be planted"
    failed=$((failed + 1))
    continue
  fi
  if [ "$level" = lane ]; then
    base=base
    check "$name" pss_lane --netlist "$work/$name.v"
  else
    base=top_base
    check "$name" pss_top --netlist "$work/$name.v" --netlist "$work/lane.v"
  fi
  if [ "$(cat "$work/$name.rc")" != 0 ] && grep -q "$text" "$work/$name.misses" && \
      ! grep -q "$text" "$work/$base.misses"; then
    echo "ok    $name: $(grep "$text" "$work/$name.misses" | head -1 | sed 's/sim_scan_shift: //')"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check did not report '$text'"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
