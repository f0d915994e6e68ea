# load-hold ECO on the signed-off top of each grade. The frozen RTL, model
# and bench are copied with eco/load_hold.patch applied, the patched model
# writes the ECO's bench case in the copy, and the copy is synthesized for
# the equivalence proof. The edit (flow/fdg_top/load_hold_eco.tcl) runs on
# each grade's routed top, and every signal net is then routed again, filled
# and extracted (flow/fdg_top/load_hold_route.tcl); slow wires are then split
# (flow/fdg_top/load_hold_slew.tcl), the top routed
# (flow/fdg_top/load_hold_slew_route.tcl), and its setup paths under the
# margin swapped to SLVT twins, filled and extracted
# (flow/fdg_top/load_hold_slew_final.tcl).

LOAD_HOLD := build/load_hold
LOAD_HOLD_SRC := $(LOAD_HOLD)/src
LOAD_HOLD_FROZEN := $(sort $(TOP_RTL) $(wildcard tb/*.sv model/*.py tests/cases/*))

.PHONY: load-hold load-hold-sources load-hold-synth load-hold-standard load-hold-g1200
load-hold: load-hold-standard load-hold-g1200
load-hold-sources: $(LOAD_HOLD_SRC)/applied
load-hold-synth: $(LOAD_HOLD)/fdg_top/1_synth.v

$(LOAD_HOLD_SRC)/applied: $(call content,load_hold_sources,$(LOAD_HOLD_FROZEN) $(TOP_RTL_LIST) eco/load_hold.patch)
	rm -rf $(LOAD_HOLD_SRC)
	mkdir -p $(LOAD_HOLD_SRC)
	cp -r rtl tb model tests $(LOAD_HOLD_SRC)/
	patch -f -s -p1 --no-backup-if-mismatch -d $(LOAD_HOLD_SRC) < eco/load_hold.patch
	cd $(LOAD_HOLD_SRC) && $(PYTHON_EXE) model/make_cases.py loadhold > make_cases.log
	cat $(TOP_RTL_LIST) | sed 's|^rtl/|$(LOAD_HOLD_SRC)/rtl/|' > $(LOAD_HOLD_SRC)/rtl.f
	touch $@

$(LOAD_HOLD)/fdg_top/1_synth.v: $(LOAD_HOLD_SRC)/applied $(call content,load_hold_synth,flow/fdg_top/synth.tcl) $(LIBERTY_DIR)/copied
	mkdir -p $(LOAD_HOLD)/fdg_top/logs $(LOAD_HOLD)/fdg_top/reports
	SRAM_LIB=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib RTL_LIST=$(LOAD_HOLD_SRC)/rtl.f NETLIST=$(LOAD_HOLD)/fdg_top/1_synth.new.v \
	  yosys -c flow/fdg_top/synth.tcl > $(LOAD_HOLD)/fdg_top/logs/1_synth.log 2>&1 || { tail -30 $(LOAD_HOLD)/fdg_top/logs/1_synth.log; exit 1; }
	mv $(LOAD_HOLD)/fdg_top/1_synth.new.v $@

# the gates of the frozen netlist that carry the pushes
$(LOAD_HOLD)/push_nets.txt: $(TOP)/1_synth.v scripts/load_hold_nets.py $(LIBERTY_DIR)/copied
	mkdir -p $(LOAD_HOLD)
	$(PYTHON_EXE) scripts/load_hold_nets.py $< $(LIBERTY_DIR) $@

# Input pins over this slew (ps) on the reroute's extraction are split, 30 ps
# inside the cells' 320 ps limit, since the split nets' new routes and the
# detailed route of every net move each slew a little.
LOAD_HOLD_SLEW_LIMIT := 290

# One grade's rules. Arguments: target suffix, the grade's routed top, the
# ECO's folder, the constraints' folder, the tile's folder, the setup margin
# (ps) of the grade's own repairs.
define load_hold_grade
LOAD_HOLD$(1)_TILE_VIEWS := $(5)/routed/fdg_tile.lef $(foreach corner,ss tt ff,$(5)/routed/fdg_tile_$(corner).lib)
LOAD_HOLD$(1)_ENV := $$(call tile_views,$$(LOAD_HOLD$(1)_TILE_VIEWS))
LOAD_HOLD$(1)_SDC := $(4)/fdg_top.func.sdc $(4)/fdg_top.shift.sdc

load-hold$(1): $(3)/7_eco.gds $(3)/7_eco.png

$(3)/7_eco_repaired.odb: $(2)/7_eco.odb $(2)/7_eco.spef $(LOAD_HOLD)/push_nets.txt $$(LOAD_HOLD$(1)_TILE_VIEWS) \
  $$(call content,load_hold$(1)_edit,$$(GRADE_LIB) $$(TOP_FLOW) flow/fdg_top/clock.tcl flow/fdg_top/load_hold_eco.tcl $$(LOAD_HOLD$(1)_SDC))
	mkdir -p $(3)/logs $(3)/reports
	start=$$$$(date +%s); \
	$$(LOAD_HOLD$(1)_ENV) START=$(2)/7_eco.odb START_SPEF=$(2)/7_eco.spef SDC_DIR=$(4) POINTS=$(LOAD_HOLD)/push_nets.txt \
	  MARGIN=$(6) OUT=$$@ REPORT_DIR=$(3)/reports $$(OPENROAD) -log $(3)/logs/7_eco_edit.log flow/fdg_top/load_hold_eco.tcl > /dev/null \
	  || { tail -30 $(3)/logs/7_eco_edit.log; exit 1; }; \
	echo "load hold edit: $$$$(($$$$(date +%s) - start)) s" | tee $(3)/reports/7_eco_edit.time

$(3)/7_eco_rerouted.odb: $(3)/7_eco_repaired.odb \
  $$(call content,load_hold$(1)_route,$$(GRADE_LIB) $$(TOP_FLOW) flow/fdg_top/clock.tcl flow/fdg_top/load_hold_route.tcl $$(LOAD_HOLD$(1)_SDC))
	start=$$$$(date +%s); \
	$$(LOAD_HOLD$(1)_ENV) OUT=$(3) SDC_DIR=$(4) REPORT_DIR=$(3)/reports $$(OPENROAD) -log $(3)/logs/7_eco_route.log \
	  flow/fdg_top/load_hold_route.tcl > /dev/null || { tail -30 $(3)/logs/7_eco_route.log; exit 1; }; \
	echo "load hold route: $$$$(($$$$(date +%s) - start)) s" | tee $(3)/reports/7_eco_route.time

$(3)/7_eco_rerouted.spef: $(3)/7_eco_rerouted.odb ;

# slew repair on the rerouted top, its routing, then the setup swaps, fill and
# final views, each in a session of its own
$(3)/7_eco_slew_repaired.odb: $(3)/7_eco_rerouted.odb $(3)/7_eco_rerouted.spef \
  $$(call content,load_hold$(1)_slew,$$(GRADE_LIB) $$(TOP_FLOW) flow/fdg_top/clock.tcl flow/fdg_top/load_hold_slew.tcl $$(LOAD_HOLD$(1)_SDC))
	start=$$$$(date +%s); \
	$$(LOAD_HOLD$(1)_ENV) OUT=$(3) SDC_DIR=$(4) LIMIT=$(LOAD_HOLD_SLEW_LIMIT) REPORT_DIR=$(3)/reports $$(OPENROAD) \
	  -log $(3)/logs/7_eco_slew.log flow/fdg_top/load_hold_slew.tcl > /dev/null || { tail -30 $(3)/logs/7_eco_slew.log; exit 1; }; \
	echo "load hold slew repair: $$$$(($$$$(date +%s) - start)) s" | tee $(3)/reports/7_eco_slew.time

$(3)/7_eco_slew_routed.odb: $(3)/7_eco_slew_repaired.odb \
  $$(call content,load_hold$(1)_slew_route,$$(GRADE_LIB) $$(TOP_FLOW) flow/fdg_top/clock.tcl flow/fdg_top/load_hold_slew_route.tcl)
	start=$$$$(date +%s); \
	$$(LOAD_HOLD$(1)_ENV) OUT=$(3) REPORT_DIR=$(3)/reports $$(OPENROAD) \
	  -log $(3)/logs/7_eco_slew_route.log flow/fdg_top/load_hold_slew_route.tcl > /dev/null || { tail -30 $(3)/logs/7_eco_slew_route.log; exit 1; }; \
	echo "load hold slew route: $$$$(($$$$(date +%s) - start)) s" | tee $(3)/reports/7_eco_slew_route.time

$(3)/7_eco_slew_routed.spef: $(3)/7_eco_slew_routed.odb ;

$(3)/7_eco.odb: $(3)/7_eco_slew_routed.odb $(3)/7_eco_slew_routed.spef \
  $$(call content,load_hold$(1)_slew_final,$$(GRADE_LIB) $$(TOP_FLOW) flow/fdg_top/clock.tcl flow/fdg_top/load_hold_slew_final.tcl $$(LOAD_HOLD$(1)_SDC))
	start=$$$$(date +%s); \
	$$(LOAD_HOLD$(1)_ENV) OUT=$(3) SDC_DIR=$(4) MARGIN=$(6) REPORT_DIR=$(3)/reports $$(OPENROAD) \
	  -log $(3)/logs/7_eco_slew_final.log flow/fdg_top/load_hold_slew_final.tcl > /dev/null || { tail -30 $(3)/logs/7_eco_slew_final.log; exit 1; }; \
	echo "load hold swaps, fill and final: $$$$(($$$$(date +%s) - start)) s" | tee $(3)/reports/7_eco_slew_final.time

$(3)/7_eco.def $(3)/7_eco.v $(3)/7_eco.spef: $(3)/7_eco.odb ;

$(3)/klayout.lyt: $$(PLATFORM_DIR)/KLayout/asap7.lyt $(5)/routed/fdg_tile.lef
	mkdir -p $(3)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ --reference-dir $$(abspath $(3)) \
	  --lef-files $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $$(PLATFORM_DIR)/lef/fakeram_256x64.lef $$(abspath $(5)/routed/fdg_tile.lef)

# KLayout's DEF reader joins a route's end stub shorter than half the wire's
# width to the segment before it and loses that segment's end, which a DEF
# written from wires that the extraction had ordered anew held (runs/17); a
# path that the reader joins stops the rule.
$(3)/7_eco.gds: $(3)/7_eco.def $(3)/klayout.lyt $(5)/7_eco.gds
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=fdg_top -rd in_def=$$(abspath $$<) \
	  -rd in_files="$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $$(abspath $(5)/7_eco.gds)" \
	  -rd seal_file= -rd out_file=$$(abspath $(3)/7_eco_new.gds) -rd tech_file=$$(abspath $(3)/klayout.lyt) -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(3)/logs/7_eco_gds.log 2>&1 || { tail -30 $(3)/logs/7_eco_gds.log; exit 1; }
	! grep "Joining path" $(3)/logs/7_eco_gds.log
	mv $(3)/7_eco_new.gds $$@

$(3)/7_eco.png: $(3)/7_eco.odb flow/fdg_top/layout_picture.tcl
	DATABASE=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -log $(3)/logs/7_eco_picture.log \
	  flow/fdg_top/layout_picture.tcl > /dev/null
endef

$(eval $(call load_hold_grade,-standard,$(TOP),$(LOAD_HOLD)/fdg_top,constraints,build/fdg_tile,15))
$(eval $(call load_hold_grade,-g1200,$(G1200_TOP),$(LOAD_HOLD)/g1200/fdg_top,constraints/g1200,$(G1200_TILE),$(G1200_TOP_MARGIN)))
