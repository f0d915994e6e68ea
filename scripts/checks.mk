# project checks beyond the signoff command

.PHONY: checks check-reset-x check-scan check-latency check-slvt check-idle-power check-ir-levels check-pin-alignment

checks: check-reset-x check-inside-watch check-fifo check-scan check-latency check-slvt check-idle-power check-ir-levels check-pin-alignment

# report files of the checks below, kept under runs/checks with each sign-off
CHECKS_DIR ?= build/checks

check-reset-x: build/load_hold/src/applied
	scripts/check_reset_x.sh

# LEVEL is fdg_tile or fdg_top, both by default; NETLIST overrides the final or
# placed netlist for one level
SCAN_LEVELS := $(or $(LEVEL),fdg_tile fdg_top)

check-scan: $(LIBERTY_DIR)/copied
	$(if $(and $(NETLIST),$(if $(LEVEL),,missing)),$(error check-scan: NETLIST needs LEVEL))
	for level in $(SCAN_LEVELS); do LEVEL=$$level NETLIST=$(NETLIST) THREADS=$(THREADS) scripts/check_scan.sh || exit 1; done

# LOG defaults to the newest workload run of any signoff output folder
check-latency:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/latency.txt
	LOG=$(LOG) $(PYTHON_EXE) scripts/check_latency.py > $(CHECKS_DIR)/latency.txt 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/latency.txt; \
	  test $$status -eq 0 && grep -q "^check-latency: PASS$$" $(CHECKS_DIR)/latency.txt

# the Vt mix limit of the requirements, per level on its repaired final or else placed database
SLVT_LIMIT_PCT ?= 28
SLVT_LEVELS := $(or $(LEVEL),fdg_tile fdg_top)

check-slvt:
	@command -v openroad > /dev/null || { echo "check-slvt: openroad not found"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	for level in $(SLVT_LEVELS); do \
	  database=$${DATABASE:-$$(ls build/$$level/7_eco.odb 2>/dev/null || echo build/$$level/3_place.odb)}; \
	  test -f $$database || { echo "check-slvt: $$database not found"; exit 1; }; \
	  rm -f $(CHECKS_DIR)/slvt_$$level.log; \
	  DATABASE=$$database SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) openroad -no_init -no_splash -exit -threads 1 \
	    -log $(CHECKS_DIR)/slvt_$$level.log scripts/slvt_share.tcl > /dev/null; \
	  status=$$?; grep "^slvt:" $(CHECKS_DIR)/slvt_$$level.log; test $$status -eq 0 || exit 1; \
	done

# standard-cell power at idle against sustained load, from gate-level runs of
# the final netlists
check-idle-power: $(LIBERTY_DIR)/copied
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/idle_power.txt
	THREADS=$(THREADS) WORK_DIR=$(CHECKS_DIR)/idle_power scripts/idle_power.sh > $(CHECKS_DIR)/idle_power.txt 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/idle_power.txt; \
	  test $$status -eq 0 && grep -q "^idle-power: PASS$$" $(CHECKS_DIR)/idle_power.txt

# static drop of each level against its share, at the power of the sustained
# run that check-idle-power leaves
check-ir-levels:
	$(OPENROAD) scripts/ir_levels.tcl

# chain and return pins of neighbouring tiles on the routed top, the one
# section of the floorplan check that the sign-off reports keep
PIN_DATABASE ?= build/load_hold/fdg_top/7_eco.odb

check-pin-alignment:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/pin_alignment.txt
	LEVEL=fdg_top DATABASE=$(PIN_DATABASE) SECTION=pin_alignment openroad -no_init -no_splash -exit -threads 1 \
	  scripts/check_floorplan.tcl > $(CHECKS_DIR)/pin_alignment.txt 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/pin_alignment.txt; \
	  test $$status -eq 0 && grep -q "^FLOORPLAN PASS fdg_top$$" $(CHECKS_DIR)/pin_alignment.txt
