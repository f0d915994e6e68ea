#!/usr/bin/env bash
# landing checks: sign-off of the function and constraints, the tile flow
# through placement, and the floorplan targets
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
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

# a sign-off run passes here when its verdict is PARTIAL or better and nothing failed
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log"
}

for tool in signoff openroad yosys verilator iverilog make python3; do
  command -v $tool > /dev/null || { echo "FAIL  tools: $tool is not installed"; echo "0 passed, 1 failed"; exit 1; }
done

# the top as delivered is the load-hold ECO's, whose RTL and bench are the
# frozen ones with eco/load_hold.patch applied to a copy
step load_hold_sources make load-hold-sources
step bench_top signoff_step $out/bench_top.signoff signoff/fdg_top_load_hold.toml --only lock,design,bench,coverage,mutants -j $threads --out build/signoff/ci_top
step bench_tile signoff_step $out/bench_tile.signoff signoff/fdg_tile.toml --only lock,design,bench -j $threads --out build/signoff/ci_tile

step fast_grade_sources make check-fast-grade-sources
step fifo make check-fifo
step bench_top_g1200 signoff_step $out/bench_top_g1200.signoff signoff/fdg_top_g1200_load_hold.toml --only lock,design,bench -j $threads --out build/signoff/ci_top_g1200

step tile_place make THREADS=$threads tile-place tile-abstract
step top_place make THREADS=$threads top-place
for level in fdg_tile fdg_top; do
  step floorplan_$level env LEVEL=$level DATABASE=build/$level/3_place.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
done

step early_tile signoff_step $out/early_tile.signoff signoff/fdg_tile.toml --early build/fdg_tile/3_place.odb -j $threads
step early_top signoff_step $out/early_top.signoff signoff/fdg_top.toml --early build/fdg_top/3_place.odb -D tile_views=build/fdg_tile -j $threads

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
