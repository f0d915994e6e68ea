#!/bin/bash
# the RTL bench of fdg_top with watchers bound to the lone tile's output gate and
# the dispatcher's credits, built with Verilator as the sign-off bench is
set -uo pipefail
cd "$(dirname "$0")/.."

# the top as delivered, the load-hold ECO's copy of the RTL and bench
design=${DESIGN:-designs/fdg_top_load_hold.json}
work=${WORK_DIR:-build/checks/inside_watch}
threads=${THREADS:-4}
run_seconds=${RUN_SECONDS:-120}
models="tb/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_L.v"

for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || { echo "inside-watch: $tool not found"; exit 1; }
done
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design) || {
  echo "inside-watch: no RTL list in $design"
  exit 1
}

# the bench's own tests and cases, of which kinds drives the lone tile and workload spends credits
bench="$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" $design) tests/inside_watch.sv"
cases=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['data'][0])" $design)
tests=$(python3 -c "import json, sys; print(' '.join(arg[6:] for arg in json.load(open(sys.argv[1]))['bench']['plusargs'] if arg.startswith('+test=')))" $design)
for test in kinds workload; do
  [[ " $tests " == *" $test "* ]] || { echo "inside-watch: $test is not among the bench tests of $design"; exit 1; }
done
for file in $rtl $models $bench; do
  [ -f $file ] || { echo "inside-watch: $file not found"; exit 1; }
done
for test in $tests; do
  [ -f $cases/${test}_core.hex ] || { echo "inside-watch: no case $test in $cases"; exit 1; }
done

echo "inside-watch: RTL from $design, models $models, bench $bench"
mkdir -p $work
rm -f $work/*.log

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $work/obj --cc --main --exe --prefix Vbench --top-module fdg_tb \
  -o bench --x-initial unique --x-assign unique -Itb -Irtl $models $rtl $bench > $work/compile.log 2>&1 || {
  tail -30 $work/compile.log
  echo "inside-watch: FAIL, compile (log $work/compile.log)"
  exit 1
}
make -s -C $work/obj -f Vbench.mk -j $threads OPT_FAST=-O1 OPT_GLOBAL=-O1 > $work/build.log 2>&1 || {
  tail -30 $work/build.log
  echo "inside-watch: FAIL, build (log $work/build.log)"
  exit 1
}

# a run passes only with its own verdict line, the bench's pass line and exit status 0
misses=()
for test in $tests; do
  log=$work/$test.log
  start=$SECONDS
  timeout $run_seconds $work/obj/bench +verilator+seed+1 +test=$test +period_ns=0.8888 > $log 2>&1
  status=$?
  grep -h "^INSIDE-WATCH \|^BENCH " $log
  if [ $status -eq 0 ] && grep -q "^INSIDE-WATCH PASS $test:" $log && grep -q "^BENCH PASS$" $log; then
    echo "inside-watch: $test passed in $((SECONDS - start)) s"
  else
    [ $status -eq 124 ] && echo "inside-watch: $test stopped after $run_seconds s"
    echo "inside-watch: $test FAIL, exit status $status (log $log)"
    misses+=("$test")
  fi
done

# a watch that saw nothing to judge is a miss as well
gate_edges=$(sed -n 's/^INSIDE-WATCH PASS kinds: .*, \([0-9]*\) gated edges .*/\1/p' $work/kinds.log)
if [[ " ${misses[*]} " != *" kinds "* ]] && [ "${gate_edges:-0}" -eq 0 ]; then
  echo "inside-watch: kinds FAIL, no gated edge of the lone tile's output gate seen"
  misses+=("kinds")
fi
lowest=$(sed -n 's/^INSIDE-WATCH PASS workload: .*, lowest credit \([0-9]*\) .*/\1/p' $work/workload.log)
if [[ " ${misses[*]} " != *" workload "* ]] && [ "${lowest:-4}" -ne 0 ]; then
  echo "inside-watch: workload FAIL, no engine ran out of credits"
  misses+=("workload")
fi

if [ ${#misses[@]} -gt 0 ]; then
  echo "inside-watch: FAIL (${misses[*]})"
  exit 1
fi
echo "inside-watch: PASS"
