# fast grade: core_clk at 833.3 ps, a timing ECO on the standard grade's
# routed databases, tile first. Each level's ECO runs in three sessions: the
# repairs on the start's extraction, the routing of the touched nets alone
# with every other net held, and the final views from the spliced DEF.

G1200 := build/g1200
G1200_TILE := $(G1200)/fdg_tile
G1200_TOP := $(G1200)/fdg_top
G1200_TILE_SDC := constraints/g1200/fdg_tile.func.sdc constraints/g1200/fdg_tile.shift.sdc
G1200_TOP_SDC := constraints/g1200/fdg_top.func.sdc constraints/g1200/fdg_top.shift.sdc
GRADE_LIB := $(FLOW_LIB) flow/lib/clock.tcl flow/lib/eco.tcl flow/lib/grade.tcl flow/lib/route.tcl

# setup margins at SS of the repairs; the top's also covers flat timing,
# which read 1.4 ps below the top alone in release 1.0
G1200_TILE_MARGIN ?= 15
G1200_TOP_MARGIN ?= 20

.PHONY: g1200 g1200-tile g1200-top g1200-tile-views check-fast-grade-sources

g1200: g1200-tile g1200-top
g1200-tile: $(G1200_TILE)/7_eco.gds $(G1200_TILE)/reports/held_wires.txt g1200-tile-views
g1200-tile-views: $(foreach corner,ss tt ff,$(G1200_TILE)/routed/fdg_tile_$(corner).lib) $(G1200_TILE)/routed/fdg_tile.lef
g1200-top: $(G1200_TOP)/7_eco.gds $(G1200_TOP)/reports/held_wires.txt $(G1200_TOP)/7_eco.png

check-fast-grade-sources:
	$(PYTHON_EXE) scripts/fast_grade.py --check

# fdg_tile
$(G1200_TILE)/7_eco_repaired.odb: $(TILE)/7_eco.odb $(TILE)/7_eco.spef \
  $(call content,g1200_tile_eco,$(GRADE_LIB) flow/fdg_tile/g1200_eco.tcl $(G1200_TILE_SDC))
	mkdir -p $(G1200_TILE)/logs $(G1200_TILE)/reports
	start=$$(date +%s); \
	MARGIN=$(G1200_TILE_MARGIN) REPORT_DIR=$(G1200_TILE)/reports $(OPENROAD) -log $(G1200_TILE)/logs/7_eco_repair.log \
	  flow/fdg_tile/g1200_eco.tcl > /dev/null || { tail -30 $(G1200_TILE)/logs/7_eco_repair.log; exit 1; }; \
	echo "g1200 tile repair: $$(($$(date +%s) - start)) s" | tee $(G1200_TILE)/reports/7_eco_repair.time

$(G1200_TILE)/7_eco_held_routed.def: $(G1200_TILE)/7_eco_repaired.odb flow/lib/held_route.tcl
	start=$$(date +%s); rm -f $(G1200_TILE)/7_eco_released.txt; \
	for round in 1 2 3; do \
	  LEFS= HELD_DEF=$(G1200_TILE)/7_eco_repaired_held.def ROUTED_DEF=$@ RELEASED=$(G1200_TILE)/7_eco_released.txt \
	    SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 ADJUSTMENTS="M2-M6 0.25" REPORT_DIR=$(G1200_TILE)/reports \
	    $(OPENROAD) -log $(G1200_TILE)/logs/7_eco_route_$$round.log flow/lib/held_route.tcl > /dev/null; \
	  status=$$?; test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { tail -30 $(G1200_TILE)/logs/7_eco_route_$$round.log; exit 1; }; \
	touch $(G1200_TILE)/7_eco_released.txt; \
	cat $(G1200_TILE)/7_eco_repaired.touched $(G1200_TILE)/7_eco_released.txt > $(G1200_TILE)/7_eco_rerouted.txt; \
	echo "g1200 tile route: $$(($$(date +%s) - start)) s, $$round rounds" | tee $(G1200_TILE)/reports/7_eco_route.time

$(G1200_TILE)/7_eco_routed.def: $(G1200_TILE)/7_eco_held_routed.def scripts/splice_def.py scripts/def_nets.py
	$(PYTHON_EXE) scripts/splice_def.py $(G1200_TILE)/7_eco_repaired.def $< $(G1200_TILE)/7_eco_rerouted.txt $@

$(G1200_TILE)/7_eco.odb: $(G1200_TILE)/7_eco_routed.def $(call content,g1200_tile_final,$(GRADE_LIB) flow/fdg_tile/g1200_final.tcl $(G1200_TILE_SDC))
	start=$$(date +%s); \
	REPORT_DIR=$(G1200_TILE)/reports $(OPENROAD) -log $(G1200_TILE)/logs/7_eco_final.log flow/fdg_tile/g1200_final.tcl > /dev/null \
	  || { tail -30 $(G1200_TILE)/logs/7_eco_final.log; exit 1; }; \
	echo "g1200 tile final: $$(($$(date +%s) - start)) s" | tee $(G1200_TILE)/reports/7_eco_final.time

$(G1200_TILE)/7_eco.def $(G1200_TILE)/7_eco.v $(G1200_TILE)/7_eco.spef: $(G1200_TILE)/7_eco.odb ;

$(G1200_TILE)/reports/held_wires.txt: $(TILE)/7_eco.def $(G1200_TILE)/7_eco.def scripts/check_held_wires.py scripts/def_nets.py
	$(PYTHON_EXE) scripts/check_held_wires.py $(TILE)/7_eco.def $(G1200_TILE)/7_eco.def $(G1200_TILE)/7_eco_rerouted.txt > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

$(G1200_TILE)/%.gds: $(G1200_TILE)/%.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(G1200_TILE)/klayout.lyt --lef-files $(KIT_LEF) --reference-dir $(G1200_TILE)
	klayout -zz -rd design_name=fdg_tile -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(G1200_TILE)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(G1200_TILE)/logs/$*_gds.log 2>&1 || { tail -30 $(G1200_TILE)/logs/$*_gds.log; exit 1; }

# the fast tile's views for the top, one session a corner
$(G1200_TILE)/routed/fdg_tile_%.lib: $(G1200_TILE)/7_eco.odb $(call content,g1200_tile_views,$(FLOW_LIB) flow/lib/clock.tcl flow/fdg_tile/views.tcl $(G1200_TILE_SDC))
	mkdir -p $(G1200_TILE)/routed
	CORNER=$* DATABASE=$(G1200_TILE)/7_eco.odb SDC=constraints/g1200/fdg_tile.func.sdc VIEWS=$(G1200_TILE)/routed \
	  REPORT_DIR=$(G1200_TILE)/reports $(OPENROAD) -log $(G1200_TILE)/logs/7_views_$*.log flow/fdg_tile/views.tcl > /dev/null \
	  || { tail -30 $(G1200_TILE)/logs/7_views_$*.log; exit 1; }

$(G1200_TILE)/routed/fdg_tile.lef: $(G1200_TILE)/routed/fdg_tile_ss.lib ;

# fdg_top, with the fast tile's views
G1200_TILE_VIEWS := $(G1200_TILE)/routed/fdg_tile.lef $(foreach corner,ss tt ff,$(G1200_TILE)/routed/fdg_tile_$(corner).lib)
G1200_ENV := $(call tile_views,$(G1200_TILE_VIEWS))

$(G1200_TOP)/7_eco_repaired.odb: $(TOP)/7_eco.odb $(TOP)/7_eco.spef $(G1200_TILE_VIEWS) \
  $(call content,g1200_top_eco,$(GRADE_LIB) $(TOP_FLOW) flow/fdg_top/clock.tcl flow/fdg_top/g1200_eco.tcl $(G1200_TOP_SDC))
	mkdir -p $(G1200_TOP)/logs $(G1200_TOP)/reports
	start=$$(date +%s); \
	$(G1200_ENV) MARGIN=$(G1200_TOP_MARGIN) OUT=$@ REPORT_DIR=$(G1200_TOP)/reports $(OPENROAD) -log $(G1200_TOP)/logs/7_eco_repair.log \
	  flow/fdg_top/g1200_eco.tcl > /dev/null || { tail -30 $(G1200_TOP)/logs/7_eco_repair.log; exit 1; }; \
	echo "g1200 top repair: $$(($$(date +%s) - start)) s" | tee $(G1200_TOP)/reports/7_eco_repair.time

$(G1200_TOP)/7_eco_held_routed.def: $(G1200_TOP)/7_eco_repaired.odb flow/lib/held_route.tcl
	start=$$(date +%s); rm -f $(G1200_TOP)/7_eco_released.txt; \
	for round in 1 2 3; do \
	  LEFS=$(G1200_TILE)/routed/fdg_tile.lef HELD_DEF=$(G1200_TOP)/7_eco_repaired_held.def ROUTED_DEF=$@ RELEASED=$(G1200_TOP)/7_eco_released.txt \
	    SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7 ADJUSTMENTS="M2-M5 0.25 M6-M7 0.10" REPORT_DIR=$(G1200_TOP)/reports \
	    $(OPENROAD) -log $(G1200_TOP)/logs/7_eco_route_$$round.log flow/lib/held_route.tcl > /dev/null; \
	  status=$$?; test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { tail -30 $(G1200_TOP)/logs/7_eco_route_$$round.log; exit 1; }; \
	touch $(G1200_TOP)/7_eco_released.txt; \
	cat $(G1200_TOP)/7_eco_repaired.touched $(G1200_TOP)/7_eco_released.txt > $(G1200_TOP)/7_eco_rerouted.txt; \
	echo "g1200 top route: $$(($$(date +%s) - start)) s, $$round rounds" | tee $(G1200_TOP)/reports/7_eco_route.time

$(G1200_TOP)/7_eco_routed.def: $(G1200_TOP)/7_eco_held_routed.def scripts/splice_def.py scripts/def_nets.py
	$(PYTHON_EXE) scripts/splice_def.py $(G1200_TOP)/7_eco_repaired.def $< $(G1200_TOP)/7_eco_rerouted.txt $@

$(G1200_TOP)/7_eco.odb: $(G1200_TOP)/7_eco_routed.def $(call content,g1200_top_final,$(GRADE_LIB) $(TOP_FLOW) flow/fdg_top/clock.tcl flow/fdg_top/g1200_final.tcl $(G1200_TOP_SDC))
	start=$$(date +%s); \
	$(G1200_ENV) REPORT_DIR=$(G1200_TOP)/reports $(OPENROAD) -log $(G1200_TOP)/logs/7_eco_final.log flow/fdg_top/g1200_final.tcl > /dev/null \
	  || { tail -30 $(G1200_TOP)/logs/7_eco_final.log; exit 1; }; \
	echo "g1200 top final: $$(($$(date +%s) - start)) s" | tee $(G1200_TOP)/reports/7_eco_final.time

$(G1200_TOP)/7_eco.def $(G1200_TOP)/7_eco.v $(G1200_TOP)/7_eco.spef: $(G1200_TOP)/7_eco.odb ;

$(G1200_TOP)/reports/held_wires.txt: $(TOP)/7_eco.def $(G1200_TOP)/7_eco.def scripts/check_held_wires.py scripts/def_nets.py
	$(PYTHON_EXE) scripts/check_held_wires.py $(TOP)/7_eco.def $(G1200_TOP)/7_eco.def $(G1200_TOP)/7_eco_rerouted.txt > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

$(G1200_TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(G1200_TILE)/routed/fdg_tile.lef
	mkdir -p $(G1200_TOP)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(abspath $(G1200_TOP)) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(abspath $(G1200_TILE)/routed/fdg_tile.lef)

$(G1200_TOP)/%.gds: $(G1200_TOP)/%.def $(G1200_TOP)/klayout.lyt $(G1200_TILE)/7_eco.gds
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=fdg_top -rd in_def=$(abspath $<) \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(abspath $(G1200_TILE)/7_eco.gds)" \
	  -rd seal_file= -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(G1200_TOP)/klayout.lyt) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(G1200_TOP)/logs/$*_gds.log 2>&1 || { tail -30 $(G1200_TOP)/logs/$*_gds.log; exit 1; }

$(G1200_TOP)/7_eco.png: $(G1200_TOP)/7_eco.odb flow/fdg_top/layout_picture.tcl
	DATABASE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -log $(G1200_TOP)/logs/7_eco_picture.log flow/fdg_top/layout_picture.tcl > /dev/null
