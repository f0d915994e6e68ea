#!/usr/bin/env bash
# every level to GDS, the signoff command on each, then the project's own
# checks; each step runs even when an earlier one failed, and the design is
# signed off only when both levels give SIGNOFF PASS and every check passes
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_run

# the top is built with the routed tile's views from its floorplan on, in
# every make call, since a call without it would floorplan the top again
export TOP_TILE_VIEWS=routed
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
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

# tile, then the top with the tile's routed views
step tile_build make THREADS=$threads tile tile-eco tile-views tile-route-picture
step tile_signoff signoff_pass $out/tile.signoff signoff/fdg_tile.toml -j $threads
step top_build make THREADS=$threads top top-eco handoff
step top_signoff signoff_pass $out/top.signoff signoff/fdg_top.toml -j $threads

# the project's own checks
step reset_x make check-reset-x
step inside_watch make THREADS=$threads check-inside-watch
step scan make THREADS=$threads check-scan
step latency make check-latency LOG=build/signoff/fdg_top/bench/run.test=workload.log
step slvt make check-slvt
step flat_timing make -k -j 3 THREADS=4 flat-timing
step skew make check-skew
step idle_power make THREADS=$threads check-idle-power
step ir_levels make THREADS=$threads check-ir-levels
step pin_alignment make check-pin-alignment
step handoff make check-handoff
step handoff_sdc make THREADS=$threads check-handoff-sdc
for level in fdg_tile fdg_top; do
  step floorplan_$level env LEVEL=$level DATABASE=build/$level/3_place.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  step layout_$level env LEVEL=$level DATABASE=build/$level/7_eco.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
done

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
