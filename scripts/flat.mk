# flat timing of fdg_top with the tile's cells timed, and the skew requirement on its arrivals

FLAT_TOP_NETLIST ?= build/load_hold/fdg_top/7_eco.v
FLAT_TOP_SPEF ?= build/load_hold/fdg_top/7_eco.spef
FLAT_TILE_NETLIST ?= build/fdg_tile/7_eco.v
FLAT_TILE_SPEF ?= build/fdg_tile/7_eco.spef
FLAT_REPORTS ?= build/load_hold/fdg_top/reports/flat
FLAT_CONSTRAINTS ?= constraints
FLAT_STA ?= sta -no_init -no_splash -exit -threads $(THREADS)

# setup and hold at ss and ff in both modes, arrivals at every corner in func
FLAT_RUNS := func_ss func_tt func_ff shift_ss shift_ff
FLAT_ARRIVALS := $(foreach corner,ss tt ff,$(FLAT_REPORTS)/func_$(corner)_arrival_pins.txt)

.PHONY: flat-timing check-skew

# The verdict reads every run's summary again on each call, since a session
# that finds negative slack still completes and leaves its reports behind.
# A run fails on a negative worst slack or a failing endpoint, and on a
# summary line that is missing or not understood.
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_REPORTS)/$(run).done)
	@rm -f $(FLAT_REPORTS)/verdict.txt
	@printf '%-10s %9s %9s %12s %12s  %s\n' run setup_ps hold_ps tile_setup_ps tile_hold_ps result > $(FLAT_REPORTS)/verdict.tmp
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  summary=$(FLAT_REPORTS)/$${run}_summary.txt; \
	  test -f $$summary || { echo "flat timing $$run: no summary $$summary" >> $(FLAT_REPORTS)/verdict.tmp; failed=1; continue; }; \
	  awk -v run=$$run ' \
	    BEGIN { split("setup,hold,tile to tile setup,tile to tile hold", names, ",") } \
	    match($$0, /^(setup|hold|tile to tile setup|tile to tile hold): worst slack /) { \
	      name = substr($$0, 1, RLENGTH - 14); seen[name]++; \
	      split(substr($$0, RLENGTH + 1), words, " "); \
	      if (words[1] !~ /^-?[0-9]+\.[0-9]+$$/ || words[2] !~ /^ps/) { slack[name] = "?"; faults = faults "; " name " not understood"; next } \
	      slack[name] = words[1]; \
	      if (words[1] ~ /^-/) faults = faults "; " name " slack below 0"; \
	      if (name == "setup" || name == "hold") { \
	        if (!match($$0, /, [0-9]+ endpoints below 0$$/)) { faults = faults "; " name " endpoint count not understood"; next } \
	        if ($$(NF - 3) + 0 > 0) faults = faults "; " name " endpoints below 0" \
	      } \
	    } \
	    END { \
	      for (i = 1; i <= 4; i++) { \
	        if (seen[names[i]] != 1) { faults = faults "; " names[i] " found " seen[names[i]] + 0 " times"; slack[names[i]] = "-" } \
	      } \
	      printf "%-10s %9s %9s %12s %12s  %s\n", run, slack["setup"], slack["hold"], slack["tile to tile setup"], \
	        slack["tile to tile hold"], faults == "" ? "pass" : "FAIL" substr(faults, 2); \
	      exit (faults != "") \
	    }' $$summary >> $(FLAT_REPORTS)/verdict.tmp || failed=1; \
	done; \
	mv $(FLAT_REPORTS)/verdict.tmp $(FLAT_REPORTS)/verdict.txt; \
	cat $(FLAT_REPORTS)/verdict.txt; \
	if [ $$failed -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; \
	echo "flat timing: PASS"

# one session a run, each holding some 5 GB; make -j runs them side by side
$(FLAT_REPORTS)/%.done: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(LIBERTY_DIR)/copied \
  flow/fdg_top/flat_timing.tcl $(foreach mode,func shift,$(FLAT_CONSTRAINTS)/fdg_top.$(mode).sdc $(FLAT_CONSTRAINTS)/fdg_tile.$(mode).sdc)
	mkdir -p $(FLAT_REPORTS)
	rm -f $@ $(FLAT_REPORTS)/$*_summary.txt
	start=$$(date +%s); \
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) REPORT_DIR=$(FLAT_REPORTS) \
	  SDC=$(FLAT_CONSTRAINTS)/fdg_top.$(firstword $(subst _, ,$*)).sdc TILE_SDC=$(FLAT_CONSTRAINTS)/fdg_tile.$(firstword $(subst _, ,$*)).sdc \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) \
	  $(FLAT_STA) flow/fdg_top/flat_timing.tcl > $(FLAT_REPORTS)/$*.log 2>&1 || { tail -20 $(FLAT_REPORTS)/$*.log; exit 1; }; \
	echo "flat timing $*: $$(($$(date +%s) - start)) s"
	touch $@

$(FLAT_REPORTS)/func_%_arrival_pins.txt: $(FLAT_REPORTS)/func_%.done ;

check-skew: $(FLAT_ARRIVALS)
	$(PYTHON_EXE) scripts/check_skew.py $(FLAT_ARRIVALS)

# the fast grade's flat timing and skew, on its own netlists and constraints
G1200_FLAT := FLAT_TOP_NETLIST=build/load_hold/g1200/fdg_top/7_eco.v FLAT_TOP_SPEF=build/load_hold/g1200/fdg_top/7_eco.spef \
  FLAT_TILE_NETLIST=build/g1200/fdg_tile/7_eco.v FLAT_TILE_SPEF=build/g1200/fdg_tile/7_eco.spef \
  FLAT_CONSTRAINTS=constraints/g1200 FLAT_REPORTS=build/load_hold/g1200/fdg_top/reports/flat

.PHONY: flat-timing-g1200 check-skew-g1200
flat-timing-g1200:
	$(MAKE) $(G1200_FLAT) flat-timing

check-skew-g1200:
	$(MAKE) $(G1200_FLAT) check-skew
