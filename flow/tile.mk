# Beam tile: synthesis, layout through placement, and the views for the top

TILE := $(BUILD)/mbf_tile
TILE_STAMPS := $(TILE)/stamps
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
# Three tiles across, 40 um channels between them, a die of 1.6:1 and 2 um
# between the tile rows and the die's edge. The top reads the same values.
TOP_ARRANGEMENT := TOP_COLUMNS=3 TOP_CHANNEL=40 TOP_EDGE=2 TOP_ASPECT=1.6

# floorplan
# The core holds the expected cell area after the tree and repairs (scan
# flops included, plus 20%, the upper end of the growth seen on IHP) at 58%.
# Its shape leaves the top a spine of 378 um between the tile rows: a north
# strip of 110 um, a row of SRAMs (136.97 um) and a south strip of about
# 130 um, sized in the top's floorplan. Pins run west to east: feed, clock
# and reset, configuration, sums, scan.
TILE_FLOORPLAN := SYNTH_NETLIST=$(TILE)/synth/synth.v PLACE_SITE=CoreSite \
  CORE_UTILIZATION=58 AREA_GROWTH=0.20 CORE_MARGIN=7.5 $(TOP_ARRANGEMENT) TOP_SPINE=378 \
  SCAN_TWINS='$(SCAN_TWINS)' PIN_LAYER=Metal4 PIN_SIZE='0.20 1.00' PIN_GROUP_GAP=4 \
  PIN_GROUPS='{feed_data* feed_beat* feed_valid feed_start feed_advance} {clk rst_n scan_en} {cfg_write cfg_read cfg_addr* cfg_wdata* cfg_rdata*} {sum_data* sum_valid} {scan_in* scan_out*}'

# scan
TILE_SCAN := SCAN_TWINS='$(SCAN_TWINS)' SCAN_ENABLE=scan_en

# power grid
TILE_GRID := GRID_METAL4='2.0 75.6 37.8' GRID_METAL5='2.0 75.6 37.8'

# placement
TILE_GLOBAL_PLACE := PLACE_DENSITY=0.60

# repair
TILE_REPAIR := SCAN_ENABLE=scan_en PORT_BUFFER=sg13g2_buf_4 SETUP_MARGIN=0.0

# reports
TILE_REPORT := REPORT_STAGE=6_repair REPORT_PATHS=20 SCAN_TWINS='$(SCAN_TWINS)'

.PHONY: synth-tile place-tile views-tile ci-flow-tile
synth-tile: $(TILE)/synth/synth.v
place-tile: $(TILE)/reports/6_repair_figures.txt $(TILE)/reports/6_repair.png
views-tile: $(TILE)/views/mbf_tile.lef $(foreach corner,$(CORNERS),$(TILE)/views/mbf_tile_$(corner).lib)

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

$(TILE_STAMPS)/5_detail_place: $(TILE)/4_global_place.odb flow/common.tcl flow/tile/detail_place.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(LAYOUT_VERSION))
$(TILE)/5_detail_place.odb: $(TILE_STAMPS)/5_detail_place
	$(TILE_LAYOUT) $(call run_layout,flow/tile/detail_place.tcl,$(TILE)/5_detail_place.log)

$(TILE_STAMPS)/6_repair: $(TILE)/5_detail_place.odb flow/common.tcl flow/tile/repair.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_REPAIR) $(LAYOUT_VERSION))
$(TILE)/6_repair.odb: $(TILE_STAMPS)/6_repair
	$(TILE_LAYOUT) $(TILE_REPAIR) $(call run_layout,flow/tile/repair.tcl,$(TILE)/6_repair.log)

# placed timing at the slow corner
$(TILE_STAMPS)/report: $(TILE)/6_repair.odb flow/common.tcl flow/tile/report.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_REPORT) $(LAYOUT_VERSION))
$(TILE)/reports/6_repair_figures.txt: $(TILE_STAMPS)/report
	$(TILE_LAYOUT) $(TILE_REPORT) $(call run_layout,flow/tile/report.tcl,$(TILE)/report.log)
	cat $@

# picture of the placed tile, drawn from the DEF
$(TILE)/reports/6_repair.png: $(TILE)/6_repair.odb flow/picture.tcl
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS= DEF_FILE=$(TILE)/6_repair.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(TILE)/picture.log 2>&1 || { tail -n 20 $(TILE)/picture.log; exit 1; }

# views for the top
# A session per corner, from constraints without the port drivers. The LEF
# comes from the slow corner's session.
TILE_VIEWS := VIEW_STAGE=6_repair LEF_CORNER=$(SLOW_CORNER) ABSTRACT_VIEW=1 \
  OBSTRUCTION_LAYERS='Metal1 Metal2 Metal3 Metal4'
$(TILE_STAMPS)/views_%: $(TILE)/6_repair.odb flow/common.tcl flow/tile/views.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TILE_LAYOUT) $(TILE_VIEWS) $* $(LAYOUT_VERSION))
$(TILE)/views/mbf_tile_%.lib: $(TILE_STAMPS)/views_%
	mkdir -p $(@D)
	$(TILE_LAYOUT) $(TILE_VIEWS) LIB_FILES=$(call cell_lib,$*) CORNER=$* \
	  $(call run_layout,flow/tile/views.tcl,$(TILE)/views/$*.log)
$(TILE)/views/mbf_tile.lef: $(TILE)/views/mbf_tile_$(SLOW_CORNER).lib
.PRECIOUS: $(TILE_STAMPS)/views_%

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

# the placed and repaired netlist against the RTL
.PHONY: equivalence-tile
equivalence-tile: $(TILE)/equivalence/6_repair.pass

# floorplan and scan targets, on the placed tile or, in CI, its global placement
TILE_CHECKED ?= 6_repair
.PHONY: check-floorplan-tile
check-floorplan-tile: $(TILE)/$(TILE_CHECKED).odb
	$(PYTHON) scripts/check_floorplan.py tile --def $(TILE)/$(TILE_CHECKED).def --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(addprefix --setting ,$(filter CORE_UTILIZATION=% MIN_ROUTING_LAYER=% MAX_ROUTING_LAYER=% PIN_LAYER=%,$(TILE_LAYOUT) $(TILE_FLOORPLAN)))
