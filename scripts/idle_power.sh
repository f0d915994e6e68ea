#!/bin/bash
# standard-cell power with the clocks running and no traffic, against sustained power
set -euo pipefail

work=${WORK_DIR:-build/checks/idle_power}
liberty_dir=${LIBERTY_DIR:-build/liberty}
top_netlist=${TOP_NETLIST:-build/load_hold/fdg_top/7_eco.v}
top_spef=${TOP_SPEF:-build/load_hold/fdg_top/7_eco.spef}
tile_netlist=${TILE_NETLIST:-build/fdg_tile/7_eco.v}
tile_spef=${TILE_SPEF:-build/fdg_tile/7_eco.spef}
tile_lib=${TILE_LIB:-build/fdg_tile/routed/fdg_tile_tt.lib}
top_sdc=${POWER_TOP_SDC:-constraints/fdg_top.func.sdc}
tile_sdc=${POWER_TILE_SDC:-constraints/fdg_tile.func.sdc}
period_ns=${PERIOD_NS:-0.8888}
idle_case=${IDLE_CASE:-idle}
load_case=${LOAD_CASE:-workload}
limit_pct=${IDLE_LIMIT_PCT:-15}
threads=${THREADS:-3}
clock_gate_model=tests/models/ICGx1_ASAP7_75t_L.v
sram_model=tb/models/fakeram_256x64.v

fail() {
  echo "idle-power: FAIL, $*"
  exit 1
}

for tool in yosys verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $top_netlist $top_spef $tile_netlist $tile_spef $tile_lib $clock_gate_model $sram_model \
  tb/fdg_tb.sv tests/power_window.sv scripts/power_trace.cpp scripts/idle_power.tcl scripts/idle_power.py \
  $top_sdc $tile_sdc flow/fdg_tile/rtl.f; do
  [ -f $file ] || fail "$file not found"
done
for case_name in $idle_case $load_case; do
  for part in core fabric words mask; do
    [ -f tests/cases/${case_name}_$part.hex ] || fail "tests/cases/${case_name}_$part.hex not found"
  done
done
libraries=$(ls $liberty_dir/asap7sc7p5t_*_LVT_TT_*.lib $liberty_dir/asap7sc7p5t_*_SLVT_TT_*.lib 2>/dev/null || true)
[ $(echo $libraries | wc -w) -eq 10 ] || fail "kit Liberty copies missing in $liberty_dir (make $liberty_dir/copied)"
[ -f $liberty_dir/fakeram_256x64_tt.lib ] || fail "$liberty_dir/fakeram_256x64_tt.lib not found"
mkdir -p $work

echo "idle-power: top $top_netlist, $top_spef"
echo "idle-power: tile $tile_netlist, $tile_spef, view $tile_lib"
echo "idle-power: idle case $idle_case, sustained case $load_case, core_clk at $period_ns ns, limit $limit_pct%"

# Cell models from the kit's Liberty. Only the cell ports are traced, which keeps the
# trace code small, and the clock gate has a model of its own.
yosys -q -l $work/cells.log -p "$(for library in $libraries; do echo -n "read_liberty -ignore_miss_func $library; "; done) write_verilog -noattr $work/cells.v"
awk '/^module/ {ports = $0; sub(/^[^(]*\(/, "", ports); sub(/\).*/, "", ports); gsub(/ /, "", ports)
       split(ports, names, ","); delete port; for (i in names) port[names[i]] = 1}
     /^  (wire|reg)/ {name = $NF; sub(/;$/, "", name)
       if (!(name in port)) {print "  /*verilator tracing_off*/"; print; print "  /*verilator tracing_on*/"; next}}
     {print}' $work/cells.v > $work/cells_traced.v

# A gate-level simulation of all sixteen tiles does not build in reasonable time, so
# u_tile_0 runs at gate level and the other tiles from the RTL.
grep -q '^ *fdg_tile u_tile_0 (' $top_netlist || fail "no instance u_tile_0 of fdg_tile in $top_netlist"
grep -q '^module fdg_tile (' $tile_netlist || fail "no module fdg_tile in $tile_netlist"
sed 's/^\( *\)fdg_tile u_tile_0 (/\1fdg_tile_gate u_tile_0 (/' $top_netlist > $work/fdg_top.v
sed 's/^module fdg_tile (/module fdg_tile_gate (/' $tile_netlist > $work/fdg_tile_gate.v
tile_rtl=$(grep -v '^#' flow/fdg_tile/rtl.f | tr '\n' ' ')

# the model is built again only when one of its inputs changed
sources="$tile_rtl $work/cells_traced.v $clock_gate_model $sram_model $work/fdg_tile_gate.v \
  $work/fdg_top.v tb/fdg_tb.sv tests/power_window.sv scripts/power_trace.cpp"
binary=$work/obj/Vfdg_tb
if ! [ -x $binary ] || ! md5sum $sources scripts/idle_power.sh | cmp -s - $work/model.md5; then
  # A model folder left by another checkout holds dependencies on its paths, which
  # stop the build, so the model is built from an empty folder.
  rm -f $work/model.md5
  rm -rf $work/obj
  echo "idle-power: building the simulation model"
  start=$(date +%s)
  verilator --cc --exe --build --timing --trace-vcd --trace-underscore -j $threads -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module fdg_tb -Mdir $work/obj \
    $sources > $work/build.log 2>&1 || {
    tail -20 $work/build.log
    fail "verilator build failed (log $work/build.log)"
  }
  md5sum $sources scripts/idle_power.sh > $work/model.md5
  echo "idle-power: model built in $(( $(date +%s) - start )) s"
fi

# one simulation a case, traced over the case's measure window
for case_name in $idle_case $load_case; do
  trace=$work/$case_name.vcd
  log=$work/$case_name.sim.log
  if [ -s $trace ] && [ $trace -nt $binary ] && [ $trace -nt tests/cases/${case_name}_core.hex ] \
    && [ "$(cat $work/$case_name.period 2>/dev/null)" = "$period_ns" ] \
    && grep -q "^BENCH PASS" $log 2> /dev/null; then
    echo "idle-power: $case_name trace $trace is newer than the model and the case, kept"
    continue
  fi
  rm -f $trace
  start=$(date +%s)
  rm -f $work/$case_name.period
  $binary +test=$case_name +trace=$trace +gate_tile=u_tile_0 +verilator+rand+reset+2 +verilator+seed+${SEED:-1} \
    +period_ns=$period_ns > $log 2>&1 || true
  grep "^power trace\|^BENCH\|^$case_name:" $log || true
  grep -q "^BENCH PASS" $log || fail "$case_name simulation did not pass (log $log)"
  grep -q "^power trace: closed" $log || fail "$case_name simulation wrote no complete trace (log $log)"
  echo $period_ns > $work/$case_name.period
  echo "idle-power: $case_name simulated in $(( $(date +%s) - start )) s, trace $(du -h $trace | cut -f1)"
done

# power of the top's own cells and of the gate-level tile, one session each
for case_name in $idle_case $load_case; do
  for level in fdg_tile fdg_top; do
    if [ $level = fdg_top ]; then
      netlist=$top_netlist spef=$top_spef sdc=$top_sdc scope=TOP/fdg_tb/dut
    else
      netlist=$tile_netlist spef=$tile_spef sdc=$tile_sdc scope=TOP/fdg_tb/dut/u_tile_0
    fi
    stem=$work/${case_name}_$level
    start=$(date +%s)
    LEVEL=$level LIBERTY_DIR=$liberty_dir TILE_LIB=$tile_lib NETLIST=$netlist SPEF=$spef SDC=$sdc \
      VCD=$work/$case_name.vcd SCOPE=$scope UNANNOTATED=$stem.unannotated \
      INSTANCE_POWER=$stem.instances sta -no_init -no_splash -threads $threads -exit scripts/idle_power.tcl \
      > $stem.power.log 2>&1 || {
      tail -20 $stem.power.log
      fail "power run $case_name $level failed (log $stem.power.log)"
    }
    echo "idle-power: power run $case_name $level in $(( $(date +%s) - start )) s"
  done
done

python3 scripts/idle_power.py --work $work --idle $idle_case --load $load_case --limit $limit_pct
