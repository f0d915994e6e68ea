#!/bin/bash
# the coefficient FIFO alone against a reference queue, with Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
work=${WORK_DIR:-build/checks/fifo}
run_seconds=${RUN_SECONDS:-60}
rtl="$rtl_dir/fdg_pkg.sv $rtl_dir/fdg_coefficient_fifo.sv"
bench=tests/coefficient_fifo_tb.sv

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "check-fifo: $tool not found"; exit 1; }
done
for file in $rtl $bench; do
  [ -f $file ] || { echo "check-fifo: $file not found"; exit 1; }
done

echo "check-fifo: RTL $rtl, bench $bench"
mkdir -p $work
rm -f $work/sim $work/compile.log $work/sim.log

iverilog -g2012 -o $work/sim -s coefficient_fifo_tb $rtl $bench > $work/compile.log 2>&1 || {
  cat $work/compile.log
  echo "check-fifo: FAIL, compile (log $work/compile.log)"
  exit 1
}

start=$SECONDS
timeout $run_seconds vvp -n $work/sim > $work/sim.log 2>&1
status=$?
grep "^fifo: " $work/sim.log

# a pass needs the bench's pass line and exit status 0, and nothing else will do
if [ $status -eq 124 ]; then
  echo "check-fifo: FAIL, stopped after $run_seconds s (log $work/sim.log)"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -Eq "^fifo: PASS [0-9]+ compares$" $work/sim.log || grep -q "^fifo: FAIL" $work/sim.log; then
  echo "check-fifo: FAIL, exit status $status (log $work/sim.log)"
  exit 1
fi
echo "check-fifo: PASS in $((SECONDS - start)) s"
