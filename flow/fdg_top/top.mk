# fdg_top, with the hardened tile from its own flow
TOP := build/fdg_top
TOP_RTL_LIST := flow/fdg_tile/rtl.f flow/fdg_top/rtl.f
TOP_RTL := $(shell cat $(TOP_RTL_LIST) 2>/dev/null | grep -v '^\#' | sort -u)
TOP_SDC := constraints/fdg_top.func.sdc constraints/fdg_top.shift.sdc
TOP_FLOW := flow/fdg_top/setup.tcl flow/fdg_top/checks.tcl $(FLOW_LIB)
# The top takes its clock tree, routing and final stage with the routed and
# repaired tile's views and GDS. It is floorplanned and placed with the placed
# tile's views, so that CI can start early, unless TOP_TILE_VIEWS is routed,
# as in make signoff, where the database then holds the abstract that the
# top is signed off with.
PLACED_TILE := build/fdg_tile/fdg_tile.lef $(foreach corner,ss tt ff,build/fdg_tile/fdg_tile_$(corner).lib)
ROUTED_TILE := build/fdg_tile/routed/fdg_tile.lef $(foreach corner,ss tt ff,build/fdg_tile/routed/fdg_tile_$(corner).lib)
# Without a choice on the command line the routed views are taken once they
# exist, since a call with the placed views floorplans a routed top again.
TOP_TILE_VIEWS ?= $(if $(filter 4,$(words $(wildcard $(ROUTED_TILE)))),routed,placed)
EARLY_TILE := $(if $(filter routed,$(TOP_TILE_VIEWS)),$(ROUTED_TILE),$(PLACED_TILE))
TILE_GDS := build/fdg_tile/7_eco.gds
tile_views = TILE_LEF=$(word 1,$(1)) TILE_LIB_SS=$(word 2,$(1)) TILE_LIB_TT=$(word 3,$(1)) TILE_LIB_FF=$(word 4,$(1))
PLACED_ENV := $(call tile_views,$(EARLY_TILE))
ROUTED_ENV := $(call tile_views,$(ROUTED_TILE))

.PHONY: top top-synth top-floorplan top-place top-constraints top-picture top-clean top-cts top-route top-final top-eco

top: top-place top-constraints top-picture
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-constraints: $(TOP)/reports/func.constraints $(TOP)/reports/shift.constraints
top-picture: $(TOP)/3_place.png
top-cts: $(TOP)/4_cts.odb $(TOP)/reports/4_cts_clock.done
top-route: $(TOP)/5_route.odb $(TOP)/reports/5_route_clock.done
top-final: $(TOP)/6_final.odb $(TOP)/reports/6_final_clock.done
top-eco: $(TOP)/7_eco.gds $(TOP)/7_eco.png $(TOP)/reports/7_eco_clock.done

$(TOP)/1_synth.done: $(call content,top_synth,$(TOP_RTL_LIST) $(TOP_RTL) flow/fdg_top/synth.tcl) $(LIBERTY_DIR)/copied
	mkdir -p $(TOP)/logs $(TOP)/reports
	SRAM_LIB=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib RTL_LIST="$(TOP_RTL_LIST)" NETLIST=$(TOP)/1_synth.new.v \
	  yosys -c flow/fdg_top/synth.tcl > $(TOP)/logs/1_synth.log 2>&1 || { tail -30 $(TOP)/logs/1_synth.log; exit 1; }
	cmp -s $(TOP)/1_synth.new.v $(TOP)/1_synth.v || mv $(TOP)/1_synth.new.v $(TOP)/1_synth.v
	rm -f $(TOP)/1_synth.new.v
	touch $@

$(TOP)/1_synth.v: $(TOP)/1_synth.done ;

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(LIBERTY_DIR)/copied $(EARLY_TILE) \
  $(call content,top_floorplan,$(TOP_FLOW) flow/fdg_top/floorplan.tcl flow/fdg_top/pdn.tcl $(TOP_SDC) $(EARLY_TILE))
	$(PLACED_ENV) REPORT_DIR=$(TOP)/reports $(OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/fdg_top/floorplan.tcl > /dev/null || { tail -30 $(TOP)/logs/2_floorplan.log; exit 1; }

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(call content,top_place,$(TOP_FLOW) flow/fdg_top/place.tcl $(TOP_SDC) $(EARLY_TILE))
	$(PLACED_ENV) REPORT_DIR=$(TOP)/reports $(OPENROAD) -log $(TOP)/logs/3_place.log flow/fdg_top/place.tcl > /dev/null || { tail -30 $(TOP)/logs/3_place.log; exit 1; }

TOP_BACK := $(TOP_FLOW) flow/fdg_top/clock.tcl $(TOP_SDC) $(ROUTED_TILE)

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(ROUTED_TILE) $(call content,top_cts,$(TOP_BACK) flow/fdg_top/cts.tcl)
	$(ROUTED_ENV) REPORT_DIR=$(TOP)/reports $(OPENROAD) -log $(TOP)/logs/4_cts.log flow/fdg_top/cts.tcl > /dev/null || { tail -30 $(TOP)/logs/4_cts.log; exit 1; }

$(TOP)/5_route.odb: $(TOP)/4_cts.odb $(call content,top_route,$(TOP_BACK) flow/fdg_top/route.tcl)
	$(ROUTED_ENV) REPORT_DIR=$(TOP)/reports $(OPENROAD) -log $(TOP)/logs/5_route.log flow/fdg_top/route.tcl > /dev/null || { tail -30 $(TOP)/logs/5_route.log; exit 1; }

$(TOP)/6_final.odb: $(TOP)/5_route.odb $(call content,top_final,$(TOP_BACK) flow/fdg_top/final.tcl)
	$(ROUTED_ENV) REPORT_DIR=$(TOP)/reports $(OPENROAD) -log $(TOP)/logs/6_final.log flow/fdg_top/final.tcl > /dev/null || { tail -30 $(TOP)/logs/6_final.log; exit 1; }

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

# hold in both modes, setup and slew repaired in passes on the final stage's
# extraction, then every net routed again in a session of its own
$(TOP)/7_eco_repaired.odb: $(TOP)/6_final.odb $(call content,top_eco,$(TOP_BACK) flow/lib/eco.tcl flow/fdg_top/eco.tcl)
	$(ROUTED_ENV) REPORT_DIR=$(TOP)/reports $(OPENROAD) -log $(TOP)/logs/7_eco.log flow/fdg_top/eco.tcl > /dev/null || { tail -30 $(TOP)/logs/7_eco.log; exit 1; }

$(TOP)/7_eco.odb: $(TOP)/7_eco_repaired.odb $(call content,top_eco_route,$(TOP_BACK) flow/lib/eco.tcl flow/fdg_top/eco_route.tcl)
	$(ROUTED_ENV) REPORT_DIR=$(TOP)/reports $(OPENROAD) -log $(TOP)/logs/7_eco_route.log flow/fdg_top/eco_route.tcl > /dev/null || { tail -30 $(TOP)/logs/7_eco_route.log; exit 1; }

$(TOP)/7_eco.def $(TOP)/7_eco.v $(TOP)/7_eco.spef: $(TOP)/7_eco.odb ;

# clock arrival over the hierarchy, one session a corner
$(TOP)/reports/4_cts_clock.done: $(TOP)/4_cts.odb flow/fdg_top/clock_report.tcl
	for corner in ss tt ff; do \
	  $(ROUTED_ENV) CORNER=$$corner STAGE=4_cts DATABASE=$(TOP)/4_cts.odb REPORT_DIR=$(TOP)/reports \
	    $(OPENROAD) -log $(TOP)/logs/4_cts_clock_$$corner.log flow/fdg_top/clock_report.tcl > /dev/null || exit 1; \
	done
	touch $@

$(TOP)/reports/5_route_clock.done: $(TOP)/5_route.odb flow/fdg_top/clock_report.tcl
	$(ROUTED_ENV) $(OPENROAD) -log $(TOP)/logs/5_route_spef.log flow/fdg_top/extract.tcl > /dev/null
	for corner in ss tt ff; do \
	  $(ROUTED_ENV) CORNER=$$corner STAGE=5_route DATABASE=$(TOP)/5_route.odb SPEF=$(TOP)/5_route.spef REPORT_DIR=$(TOP)/reports \
	    $(OPENROAD) -log $(TOP)/logs/5_route_clock_$$corner.log flow/fdg_top/clock_report.tcl > /dev/null || exit 1; \
	done
	touch $@

$(TOP)/reports/%_clock.done: $(TOP)/%.odb flow/fdg_top/clock_report.tcl
	for corner in ss tt ff; do \
	  $(ROUTED_ENV) CORNER=$$corner STAGE=$* DATABASE=$(TOP)/$*.odb SPEF=$(TOP)/$*.spef REPORT_DIR=$(TOP)/reports \
	    $(OPENROAD) -log $(TOP)/logs/$*_clock_$$corner.log flow/fdg_top/clock_report.tcl > /dev/null || exit 1; \
	done
	touch $@

# GDS: the cells' layouts, and the tile's once it has one, merged under the
# routed DEF with the kit's layer map
$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(word 1,$(ROUTED_TILE))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(abspath $(TOP)) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(abspath $(word 1,$(ROUTED_TILE)))

# The kit has no layout of the SRAM, which stays an empty cell.
$(TOP)/%.gds: $(TOP)/%.def $(TOP)/klayout.lyt $(TILE_GDS)
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=fdg_top -rd in_def=$(abspath $<) \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(abspath $(TILE_GDS))" \
	  -rd seal_file= -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(TOP)/klayout.lyt) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/$*_gds.log 2>&1 || { tail -30 $(TOP)/logs/$*_gds.log; exit 1; }

$(TOP)/7_eco.png: $(TOP)/7_eco.odb flow/fdg_top/layout_picture.tcl
	DATABASE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -log $(TOP)/logs/7_eco_picture.log flow/fdg_top/layout_picture.tcl > /dev/null

# global routing congestion of the clock tree stage's database, as the routing
# stage sets global routing up
.PHONY: top-congestion-picture
top-congestion-picture: $(TOP)/5_congestion.png
$(TOP)/5_congestion.png: $(TOP)/4_cts.odb flow/fdg_top/congestion_picture.tcl
	DATABASE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads $(THREADS) -log $(TOP)/logs/5_congestion_picture.log flow/fdg_top/congestion_picture.tcl > /dev/null

# each mode's constraints in a session of its own on the placed top
$(TOP)/reports/%.constraints: $(TOP)/3_place.odb constraints/fdg_top.%.sdc flow/fdg_top/constraints.tcl
	$(PLACED_ENV) MODE=$* REPORT_DIR=$(TOP)/reports $(OPENROAD) -log $(TOP)/logs/constraints_$*.log flow/fdg_top/constraints.tcl > /dev/null || { tail -30 $(TOP)/logs/constraints_$*.log; exit 1; }
	touch $@

$(TOP)/3_place.png: $(TOP)/3_place.odb flow/fdg_top/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -log $(TOP)/logs/3_place_picture.log flow/fdg_top/picture.tcl > /dev/null

top-clean:
	rm -rf $(TOP) build/content/top_*
