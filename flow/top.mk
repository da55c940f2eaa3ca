# Top level: floorplan, scan, power grid, placement, clock trees, routing and GDS of mbf_top

TOP ?= $(BUILD)/mbf_top
TOP_STAMPS := $(TOP)/stamps
TOP_NETLIST ?= $(BUILD)/synth_top/synth.v
TOP_SDC ?= constraints/mbf_top_func.sdc
TOP_SDC_DIR ?= constraints
FAST_CORNER := fast_1p32V_m40C
TOP_TILE_LEF ?= $(TILE)/views/mbf_tile.lef
TOP_TILE_LIB ?= $(TILE)/views/mbf_tile_$(SLOW_CORNER).lib
TOP_TILE_FAST_LIB ?= $(TILE)/views/mbf_tile_$(FAST_CORNER).lib
TOP_TILE_GDS ?= $(TILE)/final.gds
TOP_SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
TOP_SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM)_$(SLOW_CORNER).lib
# The kit characterizes the SRAM's fast corner at -55 C.
TOP_SRAM_FAST_LIB := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
TOP_SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
TOP_INPUTS := flow/common.tcl $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SRAM_LEF) $(TOP_SRAM_LIB)
TOP_HOLD_INPUTS := flow/top/setup.tcl $(TOP_TILE_FAST_LIB) $(TOP_SRAM_FAST_LIB)

$(TOP)/%.odb $(TOP)/reports/%.png: THREADS := 6

# every stage
# The router keeps half of Metal2 here, where the tile keeps 0.35 of it:
# every net between the strips crosses the spine's SRAM row in its gaps on
# Metal2 and Metal4, and the gaps are only 216.52 um wide in all. Metal3,
# with Metal5 the strips' east-west layer, gets the tile's 0.15: with half
# of it kept, the first placement of the 317.52 um spine overflowed by
# 7,205 tracks, 5,300 of them along the strips.
TOP_LAYOUT := FLOW_DIR=flow DESIGN_NAME=mbf_top RESULTS_DIR=$(abspath $(TOP)) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  ADDITIONAL_LEFS='$(TOP_SRAM_LEF) $(TOP_TILE_LEF)' \
  LIB_FILES='$(call cell_lib,$(SLOW_CORNER)) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)' SDC_FILE=$(TOP_SDC) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  ROUTING_LAYER_ADJUSTMENTS='Metal2 0.5 Metal3 0.15 Metal4 0.15 Metal5 0.15'

# Stages from the clock tree on time hold at the fast corner too, with
# scan_en free so that the chains get their hold repair.
TOP_TIMING := FAST_LIB_FILES='$(call cell_lib,$(FAST_CORNER)) $(TOP_SRAM_FAST_LIB) $(TOP_TILE_FAST_LIB)' \
  SCAN_ENABLE=scan_en RESET_PIN=RESET_B

# floorplan
# The tile rows set the die (the arrangement is shared with the tile's
# outline). The expected cell area after the tree and repairs (scan flops
# included, plus 20%) and the SRAMs are reported against the 53% target of
# what the tiles leave. A floorplan script that takes sizes of its own
# gets them in TOP_FLOORPLAN_SETTINGS.
TOP_FLOORPLAN_SCRIPT ?= flow/top/floorplan.tcl
TOP_FLOORPLAN_SETTINGS ?=
TOP_FLOORPLAN := SYNTH_NETLIST=$(TOP_NETLIST) PLACE_SITE=CoreSite $(TOP_ARRANGEMENT) \
  CORE_UTILIZATION=53 AREA_GROWTH=0.20 SCAN_TWINS='$(SCAN_TWINS)' $(TOP_FLOORPLAN_SETTINGS)

# scan
TOP_SCAN := SCAN_TWINS='$(SCAN_TWINS)' SCAN_ENABLE=scan_en
TOP_STITCH := SCAN_TWINS='$(SCAN_TWINS)' SCAN_CHAINS=8 SCAN_IN=scan_in SCAN_OUT=scan_out \
  SCAN_CLOCKS='aclk clk' SCAN_LOCKUP=sg13g2_dllrq_1 TIE_HIGH='sg13g2_tiehi L_HI' PORT_BUFFER=sg13g2_buf_4 \
  SYNCHRONIZER_PAIRS=2

# placement and repair
TOP_GLOBAL_PLACE := PLACE_DENSITY=0.60 PORT_BUFFER=sg13g2_buf_4 ADVANCE_PIN=feed_advance
TOP_PLACE := SETUP_MARGIN=0.0

# clock trees
# The hold margin is for the SRAMs' inputs, whose hold at the slow corner
# is 0.6 to 0.85 ns and moves with their clock pins' slew.
TOP_CLOCK := CLOCK_MAX_SKEW=0.15 CLOCK_DELAY_CELL=sg13g2_buf_2 SETUP_MARGIN=0.0 HOLD_MARGIN=0.1

# routing
TOP_GLOBAL_ROUTE := ANTENNA_CELL='sg13g2_antennanp A' ANTENNA_MARGIN=10
TOP_DETAIL_ROUTE := ROUTE_TIME_LIMIT=7200 CLOCK_DELAY_CELL=sg13g2_buf_2 TILE_CLOCK_DELAY_CELL=sg13g2_buf_8 \
  SETUP_MARGIN=0.0 ROUTED_HOLD_MARGIN=0.05

# fill and the final views; the kit's decap cells break M1.b, so the rows
# are filled with plain filler cells only
# Metal fill follows the platform's fill rules on Metal1 to TopMetal1, and
# TopMetal2 is left to the chip. The tiles' abstracts block Metal1 to Metal4,
# whose fill comes with the tiles' own layouts. Metal5 and TopMetal1 are
# filled over the tiles too, since the tiles leave Metal5 to the top's
# router. As in the tile, the fill keeps 5 um inside the outline.
TOP_FINAL := FILL_CELLS='sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1' \
  FILL_RULES=$(PLATFORM_DIR)/fill.json FILL_LAYERS='Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1' FILL_MARGIN=5.0

.PHONY: floorplan-top place-top clock-top route-top final-top gds-top
floorplan-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb $(TOP)/reports/4_place.png
clock-top: $(TOP)/5_clock_tree.odb
route-top: $(TOP)/6_route.odb
final-top: $(TOP)/final.def $(TOP)/reports/final.png
gds-top: $(TOP)/final.gds

$(TOP_STAMPS)/1_floorplan: $(TOP_NETLIST) $(TOP_INPUTS) $(TOP_FLOORPLAN_SCRIPT) flow/top/floorplan_common.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_FLOORPLAN) $(LAYOUT_VERSION))
$(TOP)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan
	$(TOP_LAYOUT) $(TOP_FLOORPLAN) $(call run_layout,$(TOP_FLOORPLAN_SCRIPT),$(TOP)/1_floorplan.log)
	cat $(TOP)/reports/floorplan.txt

$(TOP_STAMPS)/2_scan: $(TOP)/1_floorplan.odb $(TOP_INPUTS) flow/top/scan.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_SCAN) $(LAYOUT_VERSION))
$(TOP)/2_scan.odb: $(TOP_STAMPS)/2_scan
	$(TOP_LAYOUT) $(TOP_SCAN) $(call run_layout,flow/top/scan.tcl,$(TOP)/2_scan.log)

$(TOP_STAMPS)/3_pdn: $(TOP)/2_scan.odb $(TOP_INPUTS) flow/top/pdn.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(LAYOUT_VERSION))
$(TOP)/3_pdn.odb: $(TOP_STAMPS)/3_pdn
	$(TOP_LAYOUT) $(call run_layout,flow/top/pdn.tcl,$(TOP)/3_pdn.log)

$(TOP_STAMPS)/4_1_global_place: $(TOP)/3_pdn.odb $(TOP_INPUTS) flow/top/global_place.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_GLOBAL_PLACE) $(LAYOUT_VERSION))
$(TOP)/4_1_global_place.odb: $(TOP_STAMPS)/4_1_global_place
	$(TOP_LAYOUT) $(TOP_GLOBAL_PLACE) $(call run_layout,flow/top/global_place.tcl,$(TOP)/4_1_global_place.log)

# The chains' order is written to scan_chains.txt beside the database.
$(TOP_STAMPS)/4_2_stitch: $(TOP)/4_1_global_place.odb $(TOP_INPUTS) flow/top/stitch.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_STITCH) $(LAYOUT_VERSION))
$(TOP)/4_2_stitch.odb: $(TOP_STAMPS)/4_2_stitch
	$(TOP_LAYOUT) $(TOP_STITCH) $(call run_layout,flow/top/stitch.tcl,$(TOP)/4_2_stitch.log)
	grep '^scan chains' $(TOP)/4_2_stitch.log

$(TOP_STAMPS)/4_place: $(TOP)/4_2_stitch.odb $(TOP_INPUTS) flow/top/place.tcl flow/top/reset_tree.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_PLACE) $(LAYOUT_VERSION))
$(TOP)/4_place.odb: $(TOP_STAMPS)/4_place
	$(TOP_LAYOUT) $(TOP_PLACE) $(call run_layout,flow/top/place.tcl,$(TOP)/4_place.log)
	cat $(TOP)/reports/4_place_figures.txt

$(TOP_STAMPS)/5_clock_tree: $(TOP)/4_place.odb $(TOP_INPUTS) $(TOP_HOLD_INPUTS) flow/top/clock_tree.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_TIMING) $(TOP_CLOCK) $(LAYOUT_VERSION))
$(TOP)/5_clock_tree.odb: $(TOP_STAMPS)/5_clock_tree
	$(TOP_LAYOUT) $(TOP_TIMING) $(TOP_CLOCK) $(call run_layout,flow/top/clock_tree.tcl,$(TOP)/5_clock_tree.log)
	cat $(TOP)/reports/5_clock_tree_figures.txt

$(TOP_STAMPS)/6_1_global_route: $(TOP)/5_clock_tree.odb $(TOP_INPUTS) $(TOP_HOLD_INPUTS) flow/top/global_route.tcl \
  flow/top/recover.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_TIMING) $(TOP_CLOCK) $(TOP_GLOBAL_ROUTE) $(LAYOUT_VERSION))
$(TOP)/6_1_global_route.odb: $(TOP_STAMPS)/6_1_global_route
	$(TOP_LAYOUT) $(TOP_TIMING) $(TOP_CLOCK) $(TOP_GLOBAL_ROUTE) \
	  $(call run_layout,flow/top/global_route.tcl,$(TOP)/6_1_global_route.log)
	cat $(TOP)/reports/6_1_global_route_figures.txt

$(TOP_STAMPS)/6_route: $(TOP)/6_1_global_route.odb $(TOP_INPUTS) $(TOP_HOLD_INPUTS) flow/top/detail_route.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_TIMING) $(TOP_DETAIL_ROUTE) $(LAYOUT_VERSION))
$(TOP)/6_route.odb: $(TOP_STAMPS)/6_route
	$(TOP_LAYOUT) $(TOP_TIMING) $(TOP_DETAIL_ROUTE) $(call run_layout,flow/top/detail_route.tcl,$(TOP)/6_route.log)
	cat $(TOP)/reports/6_route_figures.txt

# final database, DEF and netlist under the names that sign-off reads
$(TOP_STAMPS)/7_final: $(TOP)/6_route.odb $(TOP_INPUTS) $(TOP_HOLD_INPUTS) flow/top/final.tcl flow/metal_fill.tcl \
  $(PLATFORM_DIR)/fill.json FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_TIMING) $(TOP_FINAL) $(LAYOUT_VERSION))
$(TOP)/final.def: $(TOP_STAMPS)/7_final
	$(TOP_LAYOUT) $(TOP_TIMING) $(TOP_FINAL) $(call run_layout,flow/top/final.tcl,$(TOP)/7_final.log)
	cat $(TOP)/reports/7_final_figures.txt
$(TOP)/final.v $(TOP)/final.odb: $(TOP)/final.def

KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

# GDS
# The DEF is streamed with the kit's layer map, and the cells' layouts are
# taken from the kit, the SRAM and, once it exists, the routed tile.
TOP_GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM_GDS) $(wildcard $(TOP_TILE_GDS))
$(TOP_STAMPS)/gds: $(TOP)/final.def flow/top/stream.py FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(TOP_GDS_CELLS),$(TOP_GDS_CELLS) $(KLAYOUT_VERSION))
$(TOP)/final.gds: $(TOP_STAMPS)/gds
	klayout -b -r flow/top/stream.py -rd def_file=$(TOP)/final.def -rd gds_file=$@ \
	  -rd lef_files='$(TECH_LEF) $(SC_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)' -rd cell_files='$(TOP_GDS_CELLS)' \
	  -rd technology=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  > $(TOP)/stream.log 2>&1 || { tail -n 20 $(TOP)/stream.log; exit 1; }
	tail -n 1 $(TOP)/stream.log

# pictures, drawn from the DEF
top_picture = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS='$(TOP_SRAM_LEF) $(TOP_TILE_LEF)' \
  DEF_FILE=$(1) IMAGE=$(2) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
  > $(TOP)/picture.log 2>&1 || { tail -n 20 $(TOP)/picture.log; exit 1; }
$(TOP)/reports/4_place.png: $(TOP)/4_place.odb flow/picture.tcl
	$(call top_picture,$(TOP)/4_place.def,$@)
$(TOP)/reports/final.png: $(TOP)/final.def flow/picture.tcl
	$(call top_picture,$(TOP)/final.def,$@)

# The README's picture of the routed top, drawn small and kept in runs/
README_PICTURE ?= runs/mbf_top_routed.png
.PHONY: readme-picture
readme-picture: $(TOP)/final.def flow/picture.tcl
	IMAGE_WIDTH=800 $(call top_picture,$(TOP)/final.def,$(README_PICTURE))

# flat timing across the levels
# Each mode and corner in a session of its own, from the sign-off runs'
# netlists and parasitics of the top and the tile; the clock latency check
# runs in the same session.
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/mbf_top
TILE_SIGNOFF_OUT ?= $(BUILD)/signoff/mbf_tile
FLAT_OUT ?= $(TOP)/flat
STA := sta
.PHONY: flat-timing-top
flat-timing-top:
	mkdir -p $(FLAT_OUT)
	@failed=0; \
	for mode in func shift; do for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  case $$corner in $(SLOW_CORNER)) sram=$(TOP_SRAM_LIB);; *) sram=$(TOP_SRAM_FAST_LIB);; esac; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$(call cell_lib,$$corner) $$sram" \
	  FLAT_SDC=$(TOP_SDC_DIR)/mbf_top_$$mode.sdc \
	  FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$$corner.spef \
	  FLAT_BLOCK=mbf_tile FLAT_BLOCK_NETLIST=$(TILE_SIGNOFF_OUT)/layout/final.v \
	  FLAT_BLOCK_SPEF=$(TILE_SIGNOFF_OUT)/parasitics/$$corner.spef FLAT_REPORT=$(FLAT_OUT)/$${mode}_$$corner.rpt \
	  FLAT_ENDPOINTS=$(FLAT_OUT)/$${mode}_$$corner.endpoints \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 || true; \
	  grep -E '^(FLAT|CLOCK SKEW)' $(FLAT_OUT)/$${mode}_$$corner.log || tail -n 5 $(FLAT_OUT)/$${mode}_$$corner.log; \
	  grep -q '^FLAT TIMING PASS' $(FLAT_OUT)/$${mode}_$$corner.log || failed=$$((failed + 1)); \
	done; done; \
	test $$failed -eq 0

# scan shift through the whole block: each top chain and the tiles' chains
# that it runs on through, on the final netlists of both levels
TOP_SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --netlist $(TOP)/final.v --chains $(TOP)/scan_chains.txt \
  --block-netlist $(TILE)/final.v --block-chains $(TILE)/scan_chains.txt \
  --macro-model $(SRAM_DIR)/verilog/$(SRAM).v \
  --macro-model $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  --liberty $(call cell_lib,typ_1p20V_25C) --clock clk --clock aclk \
  --hold scan_en=1 --hold scan_mode=1 --reset rst_n --reset aresetn
.PHONY: scan-shift-top scan-shift-top-broken
scan-shift-top: $(TOP)/scan_shift/pass
$(TOP)/scan_shift/pass: $(TOP)/final.v $(TOP)/scan_chains.txt $(TILE)/final.v $(TILE)/scan_chains.txt scripts/scan_shift.py
	mkdir -p $(@D)
	SIMULATE_4STATE="$(SIMULATE_4STATE)" $(TOP_SCAN_SHIFT) --build $(TOP)/scan_shift | tee $@.log
	mv $@.log $@

# The same simulation on a copy of the top's netlist with two links of
# different chains swapped must fail.
scan-shift-top-broken: $(TOP)/final.v $(TOP)/scan_chains.txt $(TILE)/final.v $(TILE)/scan_chains.txt scripts/scan_shift.py
	mkdir -p $(TOP)/scan_shift_broken
	! SIMULATE_4STATE="$(SIMULATE_4STATE)" $(TOP_SCAN_SHIFT) --build $(TOP)/scan_shift_broken --swap-links \
	  > $(TOP)/scan_shift_broken/result.log 2>&1 || { cat $(TOP)/scan_shift_broken/result.log; exit 1; }
	cat $(TOP)/scan_shift_broken/result.log
	grep -q '^SCAN FAIL: [1-9][0-9]* faults in the trace; simulation: .*SCAN FAIL' $(TOP)/scan_shift_broken/result.log
