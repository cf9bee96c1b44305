#!/usr/bin/env bash
# Four-state reset check test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/checks/test-reset
netlist=build/pss_lane/${CHECK_LANE_STAGE:-place}/pss_lane.v
cells=${CHECK_CELLS:-build/checks/cells}
models="--model tb/pss_fault_pkg.sv --model tb/macros/fakeram_256x64.sv --model tb/macros/fakeregfile_64x64.sv"
rtl_rest=$(ls rtl/pss_lane_*.sv rtl/pss_sram_*.sv | tr '\n' ' ')
rtl_rest="$rtl_rest rtl/pss_clock_gate.sv rtl/pss_reg_slice.sv rtl/pss_sync.sv"

if [ -z "${SIMULATOR:-}" ] || [ ! -f "$netlist" ] || [ ! -f "$cells/cells.v" ]; then
  echo "FAIL  the simulator, $netlist or the cell models are missing: run make test-checks"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cp "$netlist" "$work/lane.v"

# Run the check and keep its misses
check() {
  local name=$1
  shift
  python3 scripts/sim_reset.py --top pss_lane "$@" --cells "$cells" $models --work "$work/$name" \
    > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  grep "MISS" "$work/$name.log" > "$work/$name.misses" || true
}

echo "resetting the lane RTL and netlist as built"
check rtl_base --rtl rtl/pss_pkg.sv rtl/pss_lane.sv $rtl_rest
check netlist_base --netlist "$work/lane.v"
for base in rtl_base netlist_base; do
  if ! grep -q "sim_reset: \(PASS\|FAIL\)" "$work/$base.log"; then
    echo "FAIL  the check did not run to its end on the lane as built ($base)"
    echo "0 passed, 1 failed"
    exit 1
  fi
  grep "PASS\|FAIL" "$work/$base.log" | sed "s/^/      $base: /"
done

# Pass when the check reports the removed reset, which it does not report on the lane as built
passed=0
failed=0
expect() {
  local name=$1 base=$2 text=$3
  if [ "$(cat "$work/$name.rc")" != 0 ] && grep -q "$text" "$work/$name.misses" && \
      ! grep -q "$text" "$work/$base.misses"; then
    echo "ok    $name: $(grep "$text" "$work/$name.misses" | head -1 | sed 's/sim_reset: //')"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check did not report '$text'"
    failed=$((failed + 1))
  fi
}

echo "removing the reset from the lane's blocks in the RTL"
if python3 tests/cases/damage_netlist.py rtl-reset rtl/pss_lane.sv "$work/pss_lane.sv" > "$work/rtl.damage.log" 2>&1; then
  check rtl_reset --rtl rtl/pss_pkg.sv "$work/pss_lane.sv" $rtl_rest
  expect rtl_reset rtl_base "is unknown"
else
  echo "FAIL  rtl_reset: the fault could not be planted"
  failed=$((failed + 1))
fi

echo "removing the reset from the lane netlist"
if python3 tests/cases/damage_netlist.py netlist-reset "$work/lane.v" "$work/lane_reset.v" > "$work/netlist.damage.log" 2>&1; then
  check netlist_reset --netlist "$work/lane_reset.v"
  expect netlist_reset netlist_base "is unknown"
else
  echo "FAIL  netlist_reset: the fault could not be planted"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
