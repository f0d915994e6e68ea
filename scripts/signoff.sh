#!/usr/bin/env bash
# both grades of every level to GDS, the load-hold ECO on each grade's top,
# the signoff command on the tile and on the ECO's top of each grade, then the
# project's own checks; each step runs even when an earlier one failed, and
# the design is signed off only when all four configurations give SIGNOFF
# PASS and every check passes. Steps that do not depend on each other run
# side by side, each at a fixed thread count.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
side=$(( threads / 2 > 0 ? threads / 2 : 1 ))
out=build/signoff_run
rm -rf $out/steps
mkdir -p $out/steps

# the top is built with the routed tile's views from its floorplan on, in
# every make call, since a call without it would floorplan the top again
export TOP_TILE_VIEWS=routed

# the load-hold ECO's folder, each grade's delivered top
eco=build/load_hold

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)" | tee $out/steps/$name
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
      tail -15 "$log" | sed 's/^/      /'
    } | tee $out/steps/$name
  fi
}

# the verdict line decides, since an OPEN run exits 0
signoff_pass() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  cat "$log"
  grep -q "^SIGNOFF PASS" "$log"
}

for tool in signoff openroad yosys verilator iverilog sta klayout make python3; do
  command -v $tool > /dev/null || { echo "FAIL  tools: $tool is not installed"; echo "0 passed, 1 failed"; exit 1; }
done
run_start=$SECONDS

# the standard tile, which both grades start from
step sources make check-fast-grade-sources
step tile_build make THREADS=$threads tile tile-eco tile-views tile-route-picture

# the standard top, and beside it the fast tile and both tiles' sign-off,
# which nothing after them waits for but the verdict
tiles() {
  step g1200_tile_build make THREADS=$side g1200-tile
  step tile_signoff signoff_pass $out/tile.signoff signoff/fdg_tile.toml -j $side
  step g1200_tile_signoff signoff_pass $out/tile_g1200.signoff signoff/fdg_tile_g1200.toml -j $side
}
tiles &
step top_build make THREADS=$threads top top-eco

# the patched sources, their synthesis and the push gates, which both grades'
# ECOs read
step load_hold_sources make load-hold-sources load-hold-synth $eco/push_nets.txt

# Each grade's load-hold ECO, then its sign-off and beside it the grade's own
# checks, the two grades side by side. The strobe latency check reads the
# sign-off's bench, so it follows the sign-off. The flat-timing steps take a
# lock, so that no more than one grade's flat sessions run at once.
flat_lock=$out/flat_timing.lock
standard_checks() {
  step reset_x make check-reset-x
  step inside_watch make THREADS=$side check-inside-watch
  step fifo make check-fifo
  step scan_tile make THREADS=$side check-scan LEVEL=fdg_tile
  step scan_top make THREADS=$side check-scan LEVEL=fdg_top NETLIST=$eco/fdg_top/7_eco.v
  step slvt_tile make check-slvt LEVEL=fdg_tile
  step slvt_top env DATABASE=$eco/fdg_top/7_eco.odb make check-slvt LEVEL=fdg_top
  step flat_timing flock $flat_lock make -k -j 2 THREADS=2 flat-timing
  step skew make check-skew
  step idle_power make THREADS=$side check-idle-power
  step ir_levels make THREADS=$side check-ir-levels
  step pin_alignment make check-pin-alignment
  step handoff make check-handoff
  for level in fdg_tile fdg_top; do
    step floorplan_$level env LEVEL=$level DATABASE=build/$level/3_place.odb \
      openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  done
  step layout_fdg_tile env LEVEL=fdg_tile DATABASE=build/fdg_tile/7_eco.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  step layout_fdg_top env LEVEL=fdg_top DATABASE=$eco/fdg_top/7_eco.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}
standard() {
  step load_hold_build make THREADS=$threads load-hold-standard handoff-standard
  step top_signoff signoff_pass $out/top.signoff signoff/fdg_top_load_hold.toml -j $side &
  standard_checks
  wait
  step latency make check-latency LOG=build/signoff/fdg_top_load_hold/bench/run.test=workload.log
}

# the fast grade's own checks, its reports and work folders under build/g1200/checks
fast=build/g1200
fast_checks() {
  step g1200_scan_tile env WORK_DIR=$fast/checks/scan_fdg_tile make THREADS=$side check-scan LEVEL=fdg_tile NETLIST=$fast/fdg_tile/7_eco.v
  step g1200_scan_top env WORK_DIR=$fast/checks/scan_fdg_top make THREADS=$side check-scan LEVEL=fdg_top NETLIST=$eco/g1200/fdg_top/7_eco.v
  for database in $fast/fdg_tile/7_eco.odb $eco/g1200/fdg_top/7_eco.odb; do
    level=$(basename $(dirname $database))
    step g1200_slvt_$level env DATABASE=$database make check-slvt CHECKS_DIR=$fast/checks LEVEL=$level
    step g1200_layout_$level env LEVEL=$level DATABASE=$database \
      openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  done
  step g1200_flat_timing flock $flat_lock make -k -j 2 THREADS=$side flat-timing-g1200
  step g1200_skew make check-skew-g1200
  step g1200_idle_power env PERIOD_NS=0.8333 TOP_NETLIST=$eco/g1200/fdg_top/7_eco.v TOP_SPEF=$eco/g1200/fdg_top/7_eco.spef \
    TILE_NETLIST=$fast/fdg_tile/7_eco.v TILE_SPEF=$fast/fdg_tile/7_eco.spef TILE_LIB=$fast/fdg_tile/routed/fdg_tile_tt.lib \
    POWER_TOP_SDC=constraints/g1200/fdg_top.func.sdc POWER_TILE_SDC=constraints/g1200/fdg_tile.func.sdc \
    make THREADS=$side check-idle-power CHECKS_DIR=$fast/checks
  step g1200_ir_levels env POWER_DIR=$fast/checks/idle_power WORK_DIR=$fast/checks/ir_levels \
    TILE_LIB=$fast/fdg_tile/routed/fdg_tile_tt.lib TILE_ODB=$fast/fdg_tile/7_eco.odb TOP_ODB=$eco/g1200/fdg_top/7_eco.odb \
    make THREADS=$side check-ir-levels
  step g1200_pin_alignment make check-pin-alignment CHECKS_DIR=$fast/checks PIN_DATABASE=$eco/g1200/fdg_top/7_eco.odb
  step g1200_handoff make check-handoff-g1200
}
fast() {
  while [ ! -e $out/steps/g1200_tile_build ]; do sleep 10; done
  step g1200_top_build make THREADS=$threads g1200-top
  step g1200_load_hold_build make THREADS=$threads load-hold-g1200 handoff-g1200
  step g1200_top_signoff signoff_pass $out/top_g1200.signoff signoff/fdg_top_g1200_load_hold.toml -j $side &
  fast_checks
  wait
  step g1200_latency make check-latency CHECKS_DIR=$fast/checks LOG=build/signoff/fdg_top_g1200_load_hold/bench/run.test=workload.log
}
standard &
fast &
wait

# both grades' abstracts, once both hand-off folders are written
step g1200_lef_tile ${PYTHON_EXE:-python3} scripts/check_lef_equal.py build/fdg_tile/routed/fdg_tile.lef $fast/fdg_tile/routed/fdg_tile.lef
step g1200_lef_top ${PYTHON_EXE:-python3} scripts/check_lef_equal.py build/handoff/fdg_top.lef build/handoff/g1200/fdg_top.lef

echo
passed=$(grep -l "^pass" $out/steps/* | wc -l)
failed=$(grep -L "^pass" $out/steps/* | wc -l)
if [ $failed -gt 0 ]; then
  echo "failed: $(grep -L "^pass" $out/steps/* | xargs -n1 basename | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed in $((SECONDS - run_start)) s"
[ $failed -eq 0 ]
