# hand-off views of the block: GDS, abstract, Liberty at each corner, late
# and early, one session a corner and model, netlists, extracted parasitics
# and constraints, written for each grade from its own tile and the load-hold
# ECO's top
HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
.PHONY: handoff check-handoff check-handoff-sdc
handoff: handoff-standard handoff-g1200
check-handoff: check-handoff-standard
check-handoff-sdc: check-handoff-sdc-standard

# CHECKED_VIEWS names another folder of views for the checks below
CHECKED_VIEWS ?=

# One grade's rules. Arguments: target suffix, report and log suffix, the
# top's and the tile's folders of repaired databases, the constraints'
# folder and the output folder.
define handoff_grade
HANDOFF$(2)_FILES := $(addprefix $(6)/,fdg_top.gds fdg_top.lef fdg_top.v fdg_top.spef fdg_top.func.sdc fdg_top.shift.sdc \
  fdg_tile.v fdg_tile.spef fdg_tile.lef fdg_tile.gds \
  $(foreach corner,$(HANDOFF_CORNERS),fdg_top_$(corner).lib fdg_top_$(corner)_early.lib fdg_tile_$(corner).lib fdg_tile_$(corner)_early.lib))
HANDOFF$(2)_TILE_VIEWS := $(4)/routed/fdg_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(4)/routed/fdg_tile_$(corner).lib)
HANDOFF$(2)_TOP_ENV := $$(call tile_views,$$(HANDOFF$(2)_TILE_VIEWS)) DATABASE=$(3)/7_eco.odb SPEF=$(3)/7_eco.spef HANDOFF=$(6)

.PHONY: handoff$(1) check-handoff$(1) check-handoff-sdc$(1)
handoff$(1): $$(HANDOFF$(2)_FILES)

$(foreach corner,$(HANDOFF_CORNERS),$(6)/fdg_top_$(corner).lib): $(6)/fdg_top_%.lib: $(3)/7_eco.odb $(3)/7_eco.spef \
  $$(HANDOFF$(2)_TILE_VIEWS) $(5)/fdg_top.func.sdc flow/fdg_top/views.tcl flow/fdg_top/views_early.tcl flow/fdg_top/supply_pins.tcl
	mkdir -p $(6)
	$$(HANDOFF$(2)_TOP_ENV) SDC=$(5)/fdg_top.func.sdc CORNER=$$* MODEL=late $(OPENROAD) -log $(TOP)/logs/8_views$(2)_$$*.log \
	  flow/fdg_top/views.tcl > /dev/null || { tail -30 $(TOP)/logs/8_views$(2)_$$*.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(6)/fdg_top_$(corner)_early.lib): $(6)/fdg_top_%_early.lib: $(3)/7_eco.odb $(3)/7_eco.spef \
  $$(HANDOFF$(2)_TILE_VIEWS) $(5)/fdg_top.func.sdc flow/fdg_top/views.tcl flow/fdg_top/views_early.tcl flow/fdg_top/supply_pins.tcl
	mkdir -p $(6)
	$$(HANDOFF$(2)_TOP_ENV) SDC=$(5)/fdg_top.func.sdc CORNER=$$* MODEL=early $(OPENROAD) -log $(TOP)/logs/8_views$(2)_$$*_early.log \
	  flow/fdg_top/views.tcl > /dev/null || { tail -30 $(TOP)/logs/8_views$(2)_$$*_early.log; exit 1; }

$(6)/fdg_top.lef: $(6)/fdg_top_ss.lib ;

# Each mode's constraints are written out as the routed top applies them,
# port delays with their reference pins, so that they stand alone. The same
# session lists every port's slack for the check below.
$(6)/fdg_top.func.sdc $(6)/fdg_top.shift.sdc: $(6)/fdg_top.%.sdc: $(3)/7_eco.odb $(3)/7_eco.spef $$(HANDOFF$(2)_TILE_VIEWS) \
  $(5)/fdg_top.%.sdc flow/fdg_top/handoff_sdc.tcl
	mkdir -p $(6)
	$$(HANDOFF$(2)_TOP_ENV) MODE=$$* SOURCE_SDC=$(5)/fdg_top.$$*.sdc SDC=$$@ REFERENCE=$(TOP)/reports/handoff$(2)_ports_$$*.txt \
	  $(OPENROAD) -log $(TOP)/logs/8_handoff$(2)_sdc_$$*.log flow/fdg_top/handoff_sdc.tcl > /dev/null \
	  || { tail -30 $(TOP)/logs/8_handoff$(2)_sdc_$$*.log; exit 1; }

$(TOP)/reports/handoff$(2)_ports_func.txt $(TOP)/reports/handoff$(2)_ports_shift.txt: $(TOP)/reports/handoff$(2)_ports_%.txt: $(6)/fdg_top.%.sdc ;

$(6)/fdg_top.gds $(6)/fdg_top.v $(6)/fdg_top.spef: $(6)/fdg_top.%: $(3)/7_eco.%
	mkdir -p $(6)
	cp $$< $$@

$(6)/fdg_tile.gds $(6)/fdg_tile.v $(6)/fdg_tile.spef: $(6)/fdg_tile.%: $(4)/7_eco.%
	mkdir -p $(6)
	cp $$< $$@

$(6)/fdg_tile.lef: $(4)/routed/fdg_tile.lef
	mkdir -p $(6)
	cp $$< $$@

# the tile's models keep their supplies as input pins in the build, where the
# top's stages read them, and take supply pins in the hand-off copy only
$(foreach corner,$(HANDOFF_CORNERS),$(6)/fdg_tile_$(corner).lib): $(6)/fdg_tile_%.lib: $(4)/routed/fdg_tile_%.lib flow/fdg_top/supply_pins.tcl
	mkdir -p $(6)
	tclsh flow/fdg_top/supply_pins.tcl $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(6)/fdg_tile_$(corner)_early.lib): $(6)/fdg_tile_%_early.lib: $(4)/7_eco.odb $(4)/7_eco.spef \
  $(5)/fdg_tile.func.sdc flow/fdg_tile/views_early.tcl flow/fdg_top/views_early.tcl flow/fdg_top/supply_pins.tcl
	mkdir -p $(6)
	DATABASE=$(4)/7_eco.odb SPEF=$(4)/7_eco.spef SDC=$(5)/fdg_tile.func.sdc HANDOFF=$(6) CORNER=$$* \
	  $(OPENROAD) -log $(TOP)/logs/8_tile_views$(2)_$$*_early.log flow/fdg_tile/views_early.tcl > /dev/null \
	  || { tail -30 $(TOP)/logs/8_tile_views$(2)_$$*_early.log; exit 1; }

# Checks of the views as the chip reads them, each in a fresh session. The
# check of the models compares them with the netlist figures that the
# stand-alone constraints check writes, which therefore runs first.
check-handoff$(1): check-handoff-sdc$(1) \
  $(addprefix $(6)/,fdg_top.lef fdg_top.gds $(foreach corner,$(HANDOFF_CORNERS),fdg_top_$(corner).lib fdg_top_$(corner)_early.lib)) \
  $(LIBERTY_DIR)/copied
	rm -f $(TOP)/reports/handoff$(2).txt
	HANDOFF=$$(or $$(CHECKED_VIEWS),$(6)) LIMITS=signoff/fdg_top.limits.toml REPORT=$(TOP)/reports/handoff$(2).txt \
	  NETLIST_REPORT=$(TOP)/reports/handoff$(2)_sdc_func.txt PYTHON_EXE=$(PYTHON_EXE) \
	  openroad -no_init -no_splash -exit -threads 1 -log $(TOP)/logs/handoff$(2)_check.log flow/fdg_top/check_handoff.tcl > /dev/null; \
	  status=$$$$?; cat $(TOP)/reports/handoff$(2).txt 2>/dev/null || tail -30 $(TOP)/logs/handoff$(2)_check.log; exit $$$$status

check-handoff-sdc$(1): $(addprefix $(6)/,fdg_top.func.sdc fdg_top.shift.sdc fdg_top.v fdg_top.spef \
  $(foreach corner,$(HANDOFF_CORNERS),fdg_tile_$(corner).lib)) $(TOP)/reports/handoff$(2)_ports_func.txt \
  $(TOP)/reports/handoff$(2)_ports_shift.txt $(LIBERTY_DIR)/copied
	for mode in func shift; do \
	  rm -f $(TOP)/reports/handoff$(2)_sdc_$$$$mode.txt; \
	  HANDOFF=$$(or $$(CHECKED_VIEWS),$(6)) MODE=$$$$mode REFERENCE=$(TOP)/reports/handoff$(2)_ports_$$$$mode.txt \
	    REPORT=$(TOP)/reports/handoff$(2)_sdc_$$$$mode.txt \
	    timeout 1800 sta -no_init -no_splash -threads $(THREADS) -exit flow/fdg_top/check_handoff_sdc.tcl \
	    > $(TOP)/logs/handoff$(2)_sdc_$$$$mode.log 2>&1; \
	  status=$$$$?; cat $(TOP)/reports/handoff$(2)_sdc_$$$$mode.txt 2>/dev/null || tail -30 $(TOP)/logs/handoff$(2)_sdc_$$$$mode.log; \
	  test $$$$status -eq 0 || exit 1; \
	done
endef

$(eval $(call handoff_grade,-standard,,build/load_hold/fdg_top,build/fdg_tile,constraints,$(HANDOFF)))
$(eval $(call handoff_grade,-g1200,_g1200,build/load_hold/g1200/fdg_top,build/g1200/fdg_tile,constraints/g1200,$(HANDOFF)/g1200))
