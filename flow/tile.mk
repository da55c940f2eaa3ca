# Beam tile: synthesis, layout to GDS, and the views for the top

TILE := $(BUILD)/mbf_tile
TILE_STAMPS := $(TILE)/stamps

# The tile's layout stages take eight threads, and what they call on keeps
# its own count.
$(TILE)/%.odb: private THREADS := 8

TILE_RTL := $(sort $(wildcard rtl/mbf_tile*.sv)) rtl/mbf_clock_gate.sv
TILE_SDC := constraints/mbf_tile_func.sdc

# synthesis
TILE_SYNTH := SYNTH_TOP=mbf_tile SYNTH_OUT=$(TILE)/synth \
  SYNTH_LIB=$(call cell_lib,$(SLOW_CORNER)) SYNTH_MACRO_LIBS= \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(SC_LEF) SYNTH_MACRO_LEFS= \
  SYNTH_BLACKBOXES= SYNTH_APART= SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
  SYNTH_RTL='$(TILE_RTL)' SYNTH_SDC=$(TILE_SDC)

# every stage
TILE_LAYOUT := FLOW_DIR=flow DESIGN_NAME=mbf_tile RESULTS_DIR=$(abspath $(TILE)) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS= \
  LIB_FILES=$(call cell_lib,$(SLOW_CORNER)) SDC_FILE=$(TILE_SDC) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal4 \
  ROUTING_LAYER_ADJUSTMENTS='Metal2 0.65 Metal3 0.15 Metal4 0.15'

# Scan twins, mux-D flops with the same reset and outputs.
SCAN_TWINS := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2

# top arrangement
# Three tiles across, channels of at most 40 um between them, a die of
# exactly 1.6:1 and at least 2 um between the tile rows and the die's edge,
# all on the site grid. The top reads the same values.
TOP_ARRANGEMENT := TOP_COLUMNS=3 TOP_CHANNEL=40 TOP_EDGE=2 TOP_ASPECT=1.6

# floorplan
# The core is sized for the cell area that the routed tile will have, at
# 58%. AREA_GROWTH is what the tree, the repairs and the port buffers added
# to the synthesized area with every flop counted as its scan twin in the
# first routed tile (tile-route-1): 428,982 um2 routed against 396,105 um2,
# so 8.3%. The core's shape leaves the top a spine of 317.52 um between the
# tile rows, which puts the die at 53% top utilization: a north strip, a
# row of SRAMs (136.97 um) and a south strip, sized in the top's floorplan.
# Pins run west to east: feed, clock and reset, configuration, sums with the
# read data flag, scan.
TILE_SPINE ?= 315
TILE_FLOORPLAN := SYNTH_NETLIST=$(TILE)/synth/synth.v PLACE_SITE=CoreSite \
  CORE_UTILIZATION=58 AREA_GROWTH=0.083 CORE_MARGIN=7.5 $(TOP_ARRANGEMENT) TOP_SPINE=$(TILE_SPINE) \
  SCAN_TWINS='$(SCAN_TWINS)' PIN_LAYER=Metal4 PIN_SIZE='0.20 1.00' PIN_GROUP_GAP=4 \
  PIN_GROUPS='{feed_data* feed_beat* feed_valid feed_start feed_advance} {clk rst_n scan_en} {cfg_write cfg_read cfg_addr* cfg_wdata*} {sum_data* sum_valid cfg_rvalid} {scan_in* scan_out*}'

# scan
TILE_SCAN := SCAN_TWINS='$(SCAN_TWINS)' SCAN_ENABLE=scan_en

# power grid
TILE_GRID := GRID_METAL4='2.0 75.6 37.8' GRID_METAL5='2.0 75.6 37.8'

# placement
TILE_GLOBAL_PLACE := PLACE_DENSITY=0.60

# scan chains
# Eight chains from scan_in[i] to scan_out[i], stitched on the global
# placement before the cells are legalized.
TILE_STITCH := SCAN_TWINS='$(SCAN_TWINS)' SCAN_CHAINS=8 SCAN_IN=scan_in SCAN_OUT=scan_out

# repair
TILE_REPAIR := SCAN_ENABLE=scan_en PORT_BUFFER=sg13g2_buf_4 SETUP_MARGIN=0.0

# From the clock tree on, hold is repaired at the fast corner as well.
FAST_CORNER := fast_1p32V_m40C
TILE_HOLD := FAST_LIB_FILES=$(call cell_lib,$(FAST_CORNER))

# clock tree
# Fanout 8 at every level, the library's limit. The insertion delay that the
# top balances against is about 1.0 ns at the slow corner. The hold margin
# covers the difference between the flow's wire estimate and extraction.
TILE_CLOCK_TREE := $(TILE_HOLD) CLOCK_FANOUT=8 CLOCK_MAX_SKEW=0.15 CLOCK_INSERTION=1.0 \
  CLOCK_BUFFER=sg13g2_buf_8 SETUP_MARGIN=0.0 HOLD_MARGIN=0.05

# global route and antennas
TILE_GLOBAL_ROUTE := $(TILE_HOLD) ANTENNA_CELL=sg13g2_antennanp ANTENNA_MARGIN=30 \
  SETUP_MARGIN=0.0 HOLD_MARGIN=0.05

# detailed route
TILE_DETAIL_ROUTE := $(TILE_HOLD) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# fill
# Plain fill cells only: the kit's decap cells break rule M1.b. Metal fill
# follows the platform's fill rules on Metal1 to Metal4, which the tile's
# abstract blocks whole. Metal5 is left to the top, since the abstract
# leaves it open between the grid's straps and the top's router runs wires
# there. The fill keeps 5 um inside the outline, more than the widest
# spacing in the rules (4.9 um on TopMetal1), so the top's wires that end
# on the pins are clear of it.
TILE_FILL := FILL_CELLS='sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1' \
  FILL_RULES=$(PLATFORM_DIR)/fill.json FILL_LAYERS='Metal1 Metal2 Metal3 Metal4' FILL_MARGIN=5.0

# reports
# Each stage's timing with the parasitics that it has: placement estimates,
# global routes or extraction, ideal clocks before the tree.
TILE_REPORT := REPORT_PATHS=20 SCAN_TWINS='$(SCAN_TWINS)'
TILE_REPORT_7_repair := PARASITICS=placement
TILE_REPORT_8_clock_tree := $(TILE_HOLD) PARASITICS=placement CLOCK_TREE_BUILT=1
TILE_REPORT_9_global_route := $(TILE_HOLD) PARASITICS=global_routing CLOCK_TREE_BUILT=1
TILE_REPORT_final := $(TILE_HOLD) PARASITICS=extraction CLOCK_TREE_BUILT=1 \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: synth-tile place-tile route-tile gds-tile views-tile ci-flow-tile
synth-tile: $(TILE)/synth/synth.v
place-tile: $(TILE)/reports/7_repair_figures.txt $(TILE)/reports/7_repair.png
route-tile: $(foreach stage,8_clock_tree 9_global_route final,$(TILE)/reports/$(stage)_figures.txt) \
  $(TILE)/reports/final.png
gds-tile: $(TILE)/final.gds
views-tile: $(TILE)/views/mbf_tile.lef $(foreach corner,$(CORNERS),$(TILE)/views/mbf_tile_$(corner).lib) \
  $(TILE)/views/pin_access.pass

$(TILE_STAMPS)/synth: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_SYNTH) $(SYNTHESIS_VERSION))
$(TILE)/synth/synth.v: $(TILE_STAMPS)/synth
	mkdir -p $(@D)
	$(TILE_SYNTH) $(call run_synthesis,$(TILE)/synth/synth.log)

$(TILE_STAMPS)/1_floorplan: $(TILE)/synth/synth.v flow/common.tcl flow/tile/floorplan.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_FLOORPLAN) $(LAYOUT_VERSION))
$(TILE)/1_floorplan.odb: $(TILE_STAMPS)/1_floorplan
	$(TILE_LAYOUT) $(TILE_FLOORPLAN) $(call run_layout,flow/tile/floorplan.tcl,$(TILE)/1_floorplan.log)
	cat $(TILE)/reports/floorplan.txt

$(TILE_STAMPS)/2_scan: $(TILE)/1_floorplan.odb flow/common.tcl flow/tile/scan.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_SCAN) $(LAYOUT_VERSION))
$(TILE)/2_scan.odb: $(TILE_STAMPS)/2_scan
	$(TILE_LAYOUT) $(TILE_SCAN) $(call run_layout,flow/tile/scan.tcl,$(TILE)/2_scan.log)

$(TILE_STAMPS)/3_grid: $(TILE)/2_scan.odb flow/common.tcl flow/tile/grid.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_GRID) $(LAYOUT_VERSION))
$(TILE)/3_grid.odb: $(TILE_STAMPS)/3_grid
	$(TILE_LAYOUT) $(TILE_GRID) $(call run_layout,flow/tile/grid.tcl,$(TILE)/3_grid.log)

$(TILE_STAMPS)/4_global_place: $(TILE)/3_grid.odb flow/common.tcl flow/tile/global_place.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_GLOBAL_PLACE) $(LAYOUT_VERSION))
$(TILE)/4_global_place.odb: $(TILE_STAMPS)/4_global_place
	$(TILE_LAYOUT) $(TILE_GLOBAL_PLACE) $(call run_layout,flow/tile/global_place.tcl,$(TILE)/4_global_place.log)

$(TILE_STAMPS)/5_stitch: $(TILE)/4_global_place.odb flow/common.tcl flow/tile/stitch.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_STITCH) $(LAYOUT_VERSION))
$(TILE)/5_stitch.odb: $(TILE_STAMPS)/5_stitch
	$(TILE_LAYOUT) $(TILE_STITCH) $(call run_layout,flow/tile/stitch.tcl,$(TILE)/5_stitch.log)
	grep '^scan chains' $(TILE)/5_stitch.log
$(TILE)/scan_chains.txt: $(TILE)/5_stitch.odb

$(TILE_STAMPS)/6_detail_place: $(TILE)/5_stitch.odb flow/common.tcl flow/tile/detail_place.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(LAYOUT_VERSION))
$(TILE)/6_detail_place.odb: $(TILE_STAMPS)/6_detail_place
	$(TILE_LAYOUT) $(call run_layout,flow/tile/detail_place.tcl,$(TILE)/6_detail_place.log)

$(TILE_STAMPS)/7_repair: $(TILE)/6_detail_place.odb flow/common.tcl flow/tile/repair.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_REPAIR) $(LAYOUT_VERSION))
$(TILE)/7_repair.odb: $(TILE_STAMPS)/7_repair
	$(TILE_LAYOUT) $(TILE_REPAIR) $(call run_layout,flow/tile/repair.tcl,$(TILE)/7_repair.log)

$(TILE_STAMPS)/8_clock_tree: $(TILE)/7_repair.odb flow/common.tcl flow/tile/clock_tree.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_CLOCK_TREE) $(LAYOUT_VERSION))
$(TILE)/8_clock_tree.odb: $(TILE_STAMPS)/8_clock_tree
	$(TILE_LAYOUT) $(TILE_CLOCK_TREE) $(call run_layout,flow/tile/clock_tree.tcl,$(TILE)/8_clock_tree.log)
	$(call layout_excerpt,$(TILE)/8_clock_tree.log)

$(TILE_STAMPS)/9_global_route: $(TILE)/8_clock_tree.odb flow/common.tcl flow/tile/global_route.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_GLOBAL_ROUTE) $(LAYOUT_VERSION))
$(TILE)/9_global_route.odb: $(TILE_STAMPS)/9_global_route
	$(TILE_LAYOUT) $(TILE_GLOBAL_ROUTE) $(call run_layout,flow/tile/global_route.tcl,$(TILE)/9_global_route.log)
	$(call layout_excerpt,$(TILE)/9_global_route.log)

$(TILE_STAMPS)/10_detail_route: $(TILE)/9_global_route.odb flow/common.tcl flow/tile/detail_route.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_DETAIL_ROUTE) $(LAYOUT_VERSION))
$(TILE)/10_detail_route.odb: $(TILE_STAMPS)/10_detail_route
	$(TILE_LAYOUT) $(TILE_DETAIL_ROUTE) $(call run_layout,flow/tile/detail_route.tcl,$(TILE)/10_detail_route.log)
	$(call layout_excerpt,$(TILE)/10_detail_route.log)

# final database, DEF and netlist
$(TILE_STAMPS)/final: $(TILE)/10_detail_route.odb flow/common.tcl flow/tile/fill.tcl flow/metal_fill.tcl \
  $(PLATFORM_DIR)/fill.json $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_FILL) $(LAYOUT_VERSION))
$(TILE)/final.odb: $(TILE_STAMPS)/final
	$(TILE_LAYOUT) $(TILE_FILL) $(call run_layout,flow/tile/fill.tcl,$(TILE)/final.log)
$(TILE)/final.def $(TILE)/final.v: $(TILE)/final.odb

# GDS, merged from the kit's cell layouts
TILE_GDS := DEF_FILE=$(TILE)/final.def LEF_FILES='$(TECH_LEF) $(SC_LEF)' \
  CELL_GDS=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds LAYOUT_TECH=$(PLATFORM_DIR)/sg13g2.lyt \
  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map
$(TILE_STAMPS)/gds: $(TILE)/final.def flow/gds.py FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_GDS))
$(TILE)/final.gds: $(TILE_STAMPS)/gds
	$(TILE_GDS) GDS_FILE=$@ klayout -b -r flow/gds.py > $(TILE)/gds.log 2>&1 || { tail -n 20 $(TILE)/gds.log; exit 1; }
	tail -n 1 $(TILE)/gds.log

# timing and figures of a stage
$(TILE_STAMPS)/report_%: $(TILE)/%.odb flow/common.tcl flow/tile/report.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_REPORT) $(TILE_REPORT_$*) $(LAYOUT_VERSION))
$(TILE)/reports/%_figures.txt: $(TILE_STAMPS)/report_%
	$(TILE_LAYOUT) $(TILE_REPORT) REPORT_STAGE=$* $(TILE_REPORT_$*) \
	  $(call run_layout,flow/tile/report.tcl,$(TILE)/reports/$*.log)
	cat $@
.PRECIOUS: $(TILE_STAMPS)/report_%

# picture of a stage, drawn from its DEF
$(TILE)/reports/%.png: $(TILE)/%.odb flow/picture.tcl
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS= DEF_FILE=$(TILE)/$*.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(TILE)/picture.log 2>&1 || { tail -n 20 $(TILE)/picture.log; exit 1; }

# views for the top
# From the routed tile with extracted wires, a session per corner with only
# that corner's cells, from constraints without the port drivers. The LEF
# comes from the slow corner's session. The pin access check routes a wire
# from outside the die to every pin of the LEF.
TILE_VIEWS := VIEW_STAGE=final LEF_CORNER=$(SLOW_CORNER) ABSTRACT_VIEW=1 \
  OBSTRUCTION_LAYERS='Metal1 Metal2 Metal3 Metal4' RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
$(TILE_STAMPS)/views_%: $(TILE)/final.odb flow/common.tcl flow/tile/views.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_VIEWS) $* $(LAYOUT_VERSION))
$(TILE)/views/mbf_tile_%.lib: $(TILE_STAMPS)/views_%
	mkdir -p $(@D)
	$(TILE_LAYOUT) $(TILE_VIEWS) LIB_FILES=$(call cell_lib,$*) CORNER=$* \
	  $(call run_layout,flow/tile/views.tcl,$(TILE)/views/$*.log)
$(TILE)/views/mbf_tile.lef: $(TILE)/views/mbf_tile_$(SLOW_CORNER).lib
.PRECIOUS: $(TILE_STAMPS)/views_%

TILE_PIN_ACCESS := TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) BLOCK_LEF=$(TILE)/views/mbf_tile.lef \
  RESULTS_DIR=$(abspath $(TILE))/views PLATFORM_DIR=$(PLATFORM_DIR) ROUTING_LAYERS=Metal2-Metal5
$(TILE)/views/pin_access.pass: $(TILE)/views/mbf_tile.lef flow/tile/pin_access.tcl
	$(TILE_PIN_ACCESS) $(call run_layout,flow/tile/pin_access.tcl,$(TILE)/views/pin_access.log)
	tail -n 1 $(TILE)/views/pin_access.log | tee $@

# scan shift through every chain of the final netlist, cells from Liberty
TILE_SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --netlist $(TILE)/final.v --chains $(TILE)/scan_chains.txt \
  --liberty $(call cell_lib,typ_1p20V_25C)
.PHONY: scan-shift-tile scan-shift-tile-broken
scan-shift-tile: $(TILE)/scan_shift/pass
$(TILE)/scan_shift/pass: $(TILE)/final.v $(TILE)/scan_chains.txt scripts/scan_shift.py
	mkdir -p $(@D)
	SIMULATE_4STATE="$(SIMULATE_4STATE)" $(TILE_SCAN_SHIFT) --build $(TILE)/scan_shift | tee $@.log
	mv $@.log $@

# The same simulation on a copy of the netlist with two links of different
# chains swapped must fail.
scan-shift-tile-broken: $(TILE)/final.v $(TILE)/scan_chains.txt scripts/scan_shift.py
	mkdir -p $(TILE)/scan_shift_broken
	! SIMULATE_4STATE="$(SIMULATE_4STATE)" $(TILE_SCAN_SHIFT) --build $(TILE)/scan_shift_broken --swap-links \
	  > $(TILE)/scan_shift_broken/result.log 2>&1 || { cat $(TILE)/scan_shift_broken/result.log; exit 1; }
	cat $(TILE)/scan_shift_broken/result.log
	grep -q '^SCAN FAIL: [1-9][0-9]* faults in the trace; simulation: .*SCAN FAIL' $(TILE)/scan_shift_broken/result.log

# continuous integration
# The flow through global placement, held to its checks (constraints that
# match nothing or leave an endpoint free, illegal macros, open supplies),
# to the early sign-off of its constraints, and its netlist proved equal to
# the RTL.
TILE_SIGNOFF ?= signoff/mbf_tile.toml
TILE_CHECKS := CHECK_STAGE=4_global_place MACRO_ORIENTATIONS='R0 MX' SUPPLY_NETS='VDD VSS'
TILE_EQUIV := EQUIV_TOP=mbf_tile EQUIV_RTL='$(TILE_RTL)' EQUIV_LIBS=$(call cell_lib,$(SLOW_CORNER)) \
  EQUIV_STAGES=$(TILE)/synth/stages EQUIV_CLOCKS=clk EQUIV_CONSTANTS='scan_en: 0' EQUIV_REMOVE_PORTS=scan_out

ci-flow-tile: $(TILE)/ci/checks.pass $(TILE)/ci/early.pass $(TILE)/ci/equivalence.pass

$(TILE_STAMPS)/checks: $(TILE)/4_global_place.odb flow/common.tcl flow/checks.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_CHECKS) $(LAYOUT_VERSION))
$(TILE)/ci/checks.pass: $(TILE_STAMPS)/checks
	mkdir -p $(@D)
	$(TILE_LAYOUT) $(TILE_CHECKS) $(call run_layout,flow/checks.tcl,$(TILE)/ci/checks.log)
	tail -n 1 $(TILE)/ci/checks.log | tee $@

$(TILE_STAMPS)/early: $(TILE)/4_global_place.odb $(TILE_SIGNOFF) constraints/mbf_tile_shift.sdc $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_SIGNOFF))
$(TILE)/ci/early.pass: $(TILE_STAMPS)/early
	mkdir -p $(@D)
	signoff run $(TILE_SIGNOFF) --early $(TILE)/4_global_place.def > $(TILE)/ci/early.log 2>&1 \
	  || { cat $(TILE)/ci/early.log; exit 1; }
	tail -n 1 $(TILE)/ci/early.log | tee $@

$(TILE_STAMPS)/equivalence_%: $(TILE)/%.odb $(TILE)/synth/synth.v $(TILE_RTL) tools/equivalence.sh FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_EQUIV) $(EQUIVALENCE_VERSION))
$(TILE)/equivalence/%.pass: $(TILE_STAMPS)/equivalence_%
	mkdir -p $(@D)
	$(TILE_EQUIV) $(call run_equivalence,$(TILE)/$*.v,$(TILE)/equivalence/$*)
	tail -n 1 $(TILE)/equivalence/$*/run.log | tee $@
$(TILE)/ci/equivalence.pass: $(TILE)/equivalence/4_global_place.pass
	mkdir -p $(@D)
	cp $< $@
.PRECIOUS: $(TILE_STAMPS)/equivalence_% $(TILE)/equivalence/%.pass

# the final netlist against the RTL
.PHONY: equivalence-tile
equivalence-tile: $(TILE)/equivalence/final.pass

# floorplan and scan targets, on the final tile or, in CI, its global
# placement; the chains are counted once they are stitched
TILE_CHECKED ?= final
.PHONY: check-floorplan-tile
check-floorplan-tile: $(TILE)/$(TILE_CHECKED).odb
	$(PYTHON) scripts/check_floorplan.py tile --def $(TILE)/$(TILE_CHECKED).def --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(if $(filter 1_% 2_% 3_% 4_%,$(TILE_CHECKED)),,--chains) \
	  $(addprefix --setting ,$(filter CORE_UTILIZATION=% MIN_ROUTING_LAYER=% MAX_ROUTING_LAYER=% PIN_LAYER=%,$(TILE_LAYOUT) $(TILE_FLOORPLAN)))
