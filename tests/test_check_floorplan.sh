#!/usr/bin/env bash
# Floorplan check test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/pss_lane
work=$build/check-floorplan-test
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lefs=$(echo $flow_home/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram_256x64,fakeregfile_64x64}.lef)

for def in $build/floorplan/pss_lane.def $build/gplace/pss_lane.def; do
  if [ ! -f "$def" ]; then
    echo "FAIL  $def is missing: run make lane-gplace first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Run the check and keep its misses
check() {
  local def=$1 scope=$2 settings=$3 out=$4
  FLOOR_DEF=$def FLOOR_SCOPE=$scope FLOOR_LEFS="$lefs" FLOOR_SETTINGS=$settings \
    FLOOR_PACKAGE=rtl/pss_pkg.sv FLOOR_LIMITS=signoff/pss_lane.limits.toml \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$out.log" 2>&1
  echo $? > "$out.rc"
  grep "MISS" "$out.log" > "$out.misses" || true
}

echo "checking the lane as built"
check $build/floorplan/pss_lane.def floorplan flow/lane/settings.tcl $work/base_floorplan
check $build/gplace/pss_lane.def placed flow/lane/settings.tcl $work/base_placed
if ! grep -q "check_floorplan: \(PASS\|FAIL\)" $work/base_placed.log; then
  echo "FAIL  the check did not run to its end on the lane as built"
  echo "0 passed, 1 failed"
  exit 1
fi

# Pass when the check reports the planted fault, which it does not report on the lane as built
passed=0
failed=0
expect() {
  local name=$1 base=$2 out=$3 text=$4
  if [ "$(cat $out.rc)" != 0 ] && grep -q "$text" "$out.misses" && ! grep -q "$text" "$base.misses"; then
    echo "ok    $name: $(grep "$text" "$out.misses" | head -1 | sed 's/check_floorplan: //')"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check did not report '$text'"
    failed=$((failed + 1))
  fi
}

# Plant faults in the layout
for case in cell_in_channel:"in the macro pin channels" macro_turned:"face no macro across a channel" \
    pin_on_wrong_edge:"signal pins on the wrong edge" broken_chain:"breaks after" \
    no_exit_latch:"without a lockup latch"; do
  name=${case%%:*}
  text=${case#*:}
  echo "planting $name"
  DAMAGE_LEFS="$lefs" DAMAGE_DEF=$build/gplace/pss_lane.def DAMAGE=$name DAMAGE_OUT=$work/$name.def \
    openroad -exit -no_init -no_splash tests/cases/damage_floorplan.tcl > $work/$name.damage.log 2>&1 \
    || { echo "FAIL  $name: the fault could not be planted"; failed=$((failed + 1)); continue; }
  check $work/$name.def placed flow/lane/settings.tcl $work/$name
  expect $name $work/base_placed $work/$name "$text"
done

# Plant faults in the flow's settings
echo "planting a utilization target other than the specification's"
sed 's/^set target_utilization .*/set target_utilization 0.50/' flow/lane/settings.tcl > $work/utilization.tcl
check $build/floorplan/pss_lane.def floorplan $work/utilization.tcl $work/utilization
expect utilization_target $work/base_floorplan $work/utilization "the flow aims at"

echo "planting a routing layer above the lane's"
sed 's/^set max_signal_layer .*/set max_signal_layer M7/' flow/lane/settings.tcl > $work/layers.tcl
check $build/gplace/pss_lane.def placed $work/layers.tcl $work/layers
expect routing_layer $work/base_placed $work/layers "routes up to M7"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
