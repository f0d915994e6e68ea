THREADS ?= 4

# a recipe that fails leaves no target behind
.DELETE_ON_ERROR:
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := build/liberty
PYTHON_EXE ?= python3
export THREADS FLOW_HOME PLATFORM_DIR LIBERTY_DIR

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

all: tile $(if $(wildcard flow/fdg_top/top.mk),top)

.PHONY: all tile tile-synth tile-floorplan tile-place tile-abstract tile-picture tile-clean
.PHONY: tile-cts tile-route tile-final tile-views tile-eco

# stage inputs are fingerprinted by content, so a stage runs again only when
# what it reads has changed and not when a file was merely touched
content = $(shell mkdir -p build/content && sums="$$(md5sum $(2) 2>&1)" && \
  { [ "$$sums" = "$$(cat build/content/$(1) 2>/dev/null)" ] || printf '%s\n' "$$sums" > build/content/$(1); } && \
  echo build/content/$(1))

FLOW_LIB := flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/report.tcl

# liberty copies for yosys, which reads no gzip, and for every openroad
# stage, and the SRAM's one view under a library name for each corner.
# The sequential copies leave out one when condition of the clock gates
# (flow/lib/liberty_copy.awk), so that every stage times the gated
# registers in shift mode; the check after the copy stops if one is left.
KIT_LIBERTY := $(foreach flavour,LVT SLVT,$(foreach corner,SS TT FF,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(corner)_nldm_2*.lib*))))

$(LIBERTY_DIR)/copied: $(call content,liberty,$(KIT_LIBERTY) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib flow/lib/liberty_copy.awk)
	mkdir -p $(LIBERTY_DIR)
	for lib in $(KIT_LIBERTY); do zcat -f $$lib | awk -f flow/lib/liberty_copy.awk > $(LIBERTY_DIR)/$$(basename $$lib .gz); done
	cat $(LIBERTY_DIR)/asap7sc7p5t_SEQ_*.lib | awk '/when : "\(ENA\) \+ \(!ENA \* SE\)"/ && previous ~ /combinational_fall/ {left++} /cell \(ICGx1_ASAP7_75t_L\)/ {gates++} {previous = $$0} END {exit !(left == 0 && gates == 3)}'
	for corner in ss tt ff; do sed "1s/fakeram_256x64/fakeram_256x64_$$corner/" $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib > $(LIBERTY_DIR)/fakeram_256x64_$$corner.lib; done
	touch $@

# fdg_tile
TILE := build/fdg_tile
TILE_RTL_LIST ?= flow/fdg_tile/rtl.f
TILE_RTL := $(shell grep -v '^\#' $(TILE_RTL_LIST) 2>/dev/null)
TILE_SDC := constraints/fdg_tile.func.sdc constraints/fdg_tile.shift.sdc

tile: tile-place tile-abstract tile-picture
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-abstract: $(TILE)/fdg_tile.lef $(TILE)/fdg_tile_ss.lib $(TILE)/fdg_tile_tt.lib $(TILE)/fdg_tile_ff.lib
tile-picture: $(TILE)/3_place.png
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds
tile-eco: $(TILE)/7_eco.odb $(TILE)/7_eco.gds
tile-views: $(TILE)/routed/fdg_tile.lef $(TILE)/routed/fdg_tile_ss.lib $(TILE)/routed/fdg_tile_tt.lib $(TILE)/routed/fdg_tile_ff.lib

# the netlist is replaced only when it differs, so that an RTL edit that
# synthesizes to the same netlist stops here
$(TILE)/1_synth.done: $(call content,tile_synth,$(TILE_RTL_LIST) $(TILE_RTL) flow/lib/synth.tcl flow/fdg_tile/synth.tcl) $(LIBERTY_DIR)/copied
	mkdir -p $(TILE)/logs $(TILE)/reports
	REPORT_DIR=$(TILE)/reports RTL_LIST=$(TILE_RTL_LIST) NETLIST=$(TILE)/1_synth.new.v yosys -c flow/fdg_tile/synth.tcl > $(TILE)/logs/1_synth.log 2>&1 || { tail -30 $(TILE)/logs/1_synth.log; exit 1; }
	cmp -s $(TILE)/1_synth.new.v $(TILE)/1_synth.v || mv $(TILE)/1_synth.new.v $(TILE)/1_synth.v
	rm -f $(TILE)/1_synth.new.v
	touch $@

$(TILE)/1_synth.v: $(TILE)/1_synth.done ;

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(LIBERTY_DIR)/copied $(call content,tile_floorplan,$(FLOW_LIB) flow/fdg_tile/floorplan.tcl flow/fdg_tile/pins.tcl flow/fdg_tile/pdn.tcl $(TILE_SDC))
	REPORT_DIR=$(TILE)/reports $(OPENROAD) -log $(TILE)/logs/2_floorplan.log flow/fdg_tile/floorplan.tcl > /dev/null || { tail -30 $(TILE)/logs/2_floorplan.log; exit 1; }

$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb $(call content,tile_place,$(FLOW_LIB) flow/fdg_tile/place.tcl $(TILE_SDC))
	REPORT_DIR=$(TILE)/reports $(OPENROAD) -log $(TILE)/logs/3_place.log flow/fdg_tile/place.tcl > /dev/null || { tail -30 $(TILE)/logs/3_place.log; exit 1; }

# one session a corner, so that no view takes another corner's delays
$(TILE)/fdg_tile_%.lib: $(TILE)/3_place.odb $(call content,tile_abstract,$(FLOW_LIB) flow/fdg_tile/abstract.tcl $(TILE_SDC))
	CORNER=$* REPORT_DIR=$(TILE)/reports $(OPENROAD) -log $(TILE)/logs/4_abstract_$*.log flow/fdg_tile/abstract.tcl > /dev/null || { tail -30 $(TILE)/logs/4_abstract_$*.log; exit 1; }

$(TILE)/fdg_tile.lef: $(TILE)/fdg_tile_ss.lib ;

$(TILE)/3_place.png: $(TILE)/3_place.odb flow/lib/write_def.tcl flow/lib/picture.py
	DATABASE=$< DEF=$(TILE)/3_place.def $(OPENROAD) -log $(TILE)/logs/3_place_def.log flow/lib/write_def.tcl > /dev/null
	$(PYTHON_EXE) flow/lib/picture.py $(TILE)/3_place.def $@

# back end, from the placed database to the routed views
$(TILE)/4_cts.odb: $(TILE)/3_place.odb $(call content,tile_cts,$(FLOW_LIB) flow/lib/clock.tcl flow/fdg_tile/cts.tcl $(TILE_SDC))
	REPORT_DIR=$(TILE)/reports $(OPENROAD) -log $(TILE)/logs/4_cts.log flow/fdg_tile/cts.tcl > /dev/null || { tail -30 $(TILE)/logs/4_cts.log; exit 1; }

$(TILE)/5_route.odb: $(TILE)/4_cts.odb $(call content,tile_route,$(FLOW_LIB) flow/lib/route.tcl flow/fdg_tile/route.tcl $(TILE_SDC))
	REPORT_DIR=$(TILE)/reports $(OPENROAD) -log $(TILE)/logs/5_route.log flow/fdg_tile/route.tcl > /dev/null || { tail -30 $(TILE)/logs/5_route.log; exit 1; }

$(TILE)/6_final.odb: $(TILE)/5_route.odb $(call content,tile_final,$(FLOW_LIB) flow/lib/clock.tcl flow/lib/route.tcl flow/fdg_tile/final.tcl $(TILE_SDC))
	REPORT_DIR=$(TILE)/reports $(OPENROAD) -log $(TILE)/logs/6_final.log flow/fdg_tile/final.tcl > /dev/null || { tail -30 $(TILE)/logs/6_final.log; exit 1; }

$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb ;

# klayout reads the cell LEFs relative to the DEF's folder, so its
# technology file is written next to the DEF at run time
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/%.gds: $(TILE)/%.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --lef-files $(KIT_LEF) --reference-dir $(TILE)
	klayout -zz -rd design_name=fdg_tile -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TILE)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/$*_gds.log 2>&1 || { tail -30 $(TILE)/logs/$*_gds.log; exit 1; }

# hold ECO on the routed tile, repaired on the final stage's extraction
$(TILE)/7_eco.odb: $(TILE)/6_final.odb $(call content,tile_eco,$(FLOW_LIB) flow/lib/clock.tcl flow/lib/eco.tcl flow/lib/route.tcl flow/fdg_tile/eco.tcl $(TILE_SDC))
	REPORT_DIR=$(TILE)/reports $(OPENROAD) -log $(TILE)/logs/7_eco.log flow/fdg_tile/eco.tcl > /dev/null || { tail -30 $(TILE)/logs/7_eco.log; exit 1; }

$(TILE)/7_eco.def $(TILE)/7_eco.v $(TILE)/7_eco.spef: $(TILE)/7_eco.odb ;

# routed views for the top, from the repaired database, one session a corner
$(TILE)/routed/fdg_tile_%.lib: $(TILE)/7_eco.odb $(call content,tile_views,$(FLOW_LIB) flow/lib/clock.tcl flow/fdg_tile/views.tcl $(TILE_SDC))
	mkdir -p $(TILE)/routed
	CORNER=$* REPORT_DIR=$(TILE)/reports $(OPENROAD) -log $(TILE)/logs/6_views_$*.log flow/fdg_tile/views.tcl > /dev/null || { tail -30 $(TILE)/logs/6_views_$*.log; exit 1; }

$(TILE)/routed/fdg_tile.lef: $(TILE)/routed/fdg_tile_ss.lib ;

# picture of the routed tile, cells coloured by unit
tile-route-picture: $(TILE)/7_eco.png
$(TILE)/7_eco.png: $(TILE)/7_eco.def flow/lib/picture.py
	$(PYTHON_EXE) flow/lib/picture.py $< $@ units

tile-clean:
	rm -rf $(TILE) build/content/tile_*

# make signoff builds the top with the routed tile's views in every make call
# below it. Its own parse writes the content fingerprints as well, so it takes
# the same views; with the placed views' fingerprint written first, each
# make signoff floorplanned the top again.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
TOP_TILE_VIEWS := routed
endif
-include flow/fdg_top/top.mk

# landing checks, the README's test command
.PHONY: ci signoff
ci:
	THREADS=$(THREADS) scripts/ci.sh

# every level to GDS and the hand-off views, the signoff command on each
# level and the project's own checks; takes hours
signoff:
	THREADS=$(THREADS) scripts/signoff.sh
include scripts/checks.mk
include scripts/flat.mk
include scripts/handoff.mk
include scripts/inside_watch.mk
include scripts/fifo.mk
include scripts/g1200.mk
include scripts/load_hold.mk
