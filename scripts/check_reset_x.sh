#!/bin/bash
# four-state simulation of fdg_top from reset with Icarus
set -euo pipefail

# the top as delivered, the load-hold ECO's copy of the RTL
design=${DESIGN:-designs/fdg_top_load_hold.json}
work=${WORK_DIR:-build/checks/reset_x}
bench=tests/reset_x_tb.sv
models="tb/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_L.v"

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "check-reset-x: $tool not found"; exit 1; }
done
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design)
for file in $rtl $models $bench; do
  [ -f $file ] || { echo "check-reset-x: $file not found"; exit 1; }
done

echo "check-reset-x: RTL from $design: $rtl"
echo "check-reset-x: models $models, bench $bench"
mkdir -p $work

# Icarus warns about part selects in always_comb on every instance, which is only a
# sensitivity note, so those lines are kept in the log and not shown
iverilog -g2012 -o $work/sim -s reset_x_tb $rtl $models $bench > $work/compile.log 2>&1 || {
  grep -v "constant selects in always_" $work/compile.log
  echo "check-reset-x: compile failed"
  exit 1
}

vvp -n $work/sim > $work/sim.log 2>&1 || true
cat $work/sim.log
grep -q "^RESET-X PASS" $work/sim.log || { echo "check-reset-x: FAIL (log $work/sim.log)"; exit 1; }
