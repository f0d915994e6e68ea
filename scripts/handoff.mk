# hand-off views of the block: GDS, abstract, Liberty at each corner (one
# session a corner), netlists, extracted parasitics and constraints
HANDOFF := build/handoff
HANDOFF_FILES := $(addprefix $(HANDOFF)/,fdg_top.gds fdg_top.lef fdg_top_ss.lib fdg_top_tt.lib fdg_top_ff.lib \
  fdg_top.v fdg_top.spef fdg_tile.v fdg_tile.spef fdg_tile.lef fdg_tile_ss.lib fdg_tile_tt.lib fdg_tile_ff.lib fdg_tile.gds \
  fdg_top.func.sdc fdg_top.shift.sdc)
.PHONY: handoff check-handoff check-handoff-sdc
handoff: $(HANDOFF_FILES)

$(HANDOFF)/fdg_top_%.lib: $(TOP)/7_eco.odb $(TOP)/7_eco.spef $(ROUTED_TILE) constraints/fdg_top.func.sdc flow/fdg_top/views.tcl \
  flow/fdg_top/supply_pins.tcl
	mkdir -p $(HANDOFF)
	$(ROUTED_ENV) CORNER=$* $(OPENROAD) -log $(TOP)/logs/8_views_$*.log flow/fdg_top/views.tcl > /dev/null || { tail -30 $(TOP)/logs/8_views_$*.log; exit 1; }

$(HANDOFF)/fdg_top.lef: $(HANDOFF)/fdg_top_ss.lib ;

# Each mode's constraints are written out as the routed top applies them,
# port delays with their reference pins, so that they stand alone. The same
# session lists every port's slack for the check below.
$(HANDOFF)/fdg_top.%.sdc $(TOP)/reports/handoff_ports_%.txt: $(TOP)/7_eco.odb $(TOP)/7_eco.spef $(ROUTED_TILE) \
  constraints/fdg_top.%.sdc flow/fdg_top/handoff_sdc.tcl
	mkdir -p $(HANDOFF)
	$(ROUTED_ENV) MODE=$* SDC=$(HANDOFF)/fdg_top.$*.sdc REFERENCE=$(TOP)/reports/handoff_ports_$*.txt \
	  $(OPENROAD) -log $(TOP)/logs/8_handoff_sdc_$*.log flow/fdg_top/handoff_sdc.tcl > /dev/null || { tail -30 $(TOP)/logs/8_handoff_sdc_$*.log; exit 1; }

$(HANDOFF)/fdg_top.%: $(TOP)/7_eco.%
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/fdg_tile.%: build/fdg_tile/7_eco.%
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/fdg_tile.lef: build/fdg_tile/routed/fdg_tile.lef
	mkdir -p $(HANDOFF)
	cp $< $@

# the tile's models keep their supplies as input pins in the build, where the
# top's stages read them, and take supply pins in the hand-off copy only
$(HANDOFF)/fdg_tile_%.lib: build/fdg_tile/routed/fdg_tile_%.lib flow/fdg_top/supply_pins.tcl
	mkdir -p $(HANDOFF)
	tclsh flow/fdg_top/supply_pins.tcl $< $@

# checks of the views as the chip reads them, each in a fresh session;
# CHECKED_VIEWS names another folder of views to check instead
CHECKED_VIEWS ?= $(HANDOFF)

check-handoff: $(addprefix $(HANDOFF)/,fdg_top.lef fdg_top_ss.lib fdg_top_ff.lib fdg_top.gds) $(LIBERTY_DIR)/copied
	rm -f $(TOP)/reports/handoff.txt
	HANDOFF=$(CHECKED_VIEWS) LIMITS=signoff/fdg_top.limits.toml REPORT=$(TOP)/reports/handoff.txt PYTHON_EXE=$(PYTHON_EXE) \
	  openroad -no_init -no_splash -exit -threads 1 -log $(TOP)/logs/handoff_check.log flow/fdg_top/check_handoff.tcl > /dev/null; \
	  status=$$?; cat $(TOP)/reports/handoff.txt 2>/dev/null || tail -30 $(TOP)/logs/handoff_check.log; exit $$status

check-handoff-sdc: $(addprefix $(HANDOFF)/,fdg_top.func.sdc fdg_top.shift.sdc fdg_top.v fdg_top.spef fdg_tile_ss.lib fdg_tile_tt.lib fdg_tile_ff.lib) \
  $(LIBERTY_DIR)/copied
	for mode in func shift; do \
	  rm -f $(TOP)/reports/handoff_sdc_$$mode.txt; \
	  HANDOFF=$(CHECKED_VIEWS) MODE=$$mode REFERENCE=$(TOP)/reports/handoff_ports_$$mode.txt REPORT=$(TOP)/reports/handoff_sdc_$$mode.txt \
	    timeout 1800 sta -no_init -no_splash -threads $(THREADS) -exit flow/fdg_top/check_handoff_sdc.tcl > $(TOP)/logs/handoff_sdc_$$mode.log 2>&1; \
	  status=$$?; cat $(TOP)/reports/handoff_sdc_$$mode.txt 2>/dev/null || tail -30 $(TOP)/logs/handoff_sdc_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done
