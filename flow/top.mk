# Top level: floorplan, scan swap, power grid and placement of mbf_top

TOP ?= $(BUILD)/mbf_top
TOP_STAMPS := $(TOP)/stamps
TOP_NETLIST ?= $(BUILD)/synth_top/synth.v
TOP_SDC ?= constraints/mbf_top_func.sdc
TOP_TILE_LEF ?= $(TILE)/views/mbf_tile.lef
TOP_TILE_LIB ?= $(TILE)/views/mbf_tile_$(SLOW_CORNER).lib
TOP_SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
TOP_SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM)_$(SLOW_CORNER).lib
TOP_INPUTS := flow/common.tcl $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SRAM_LEF) $(TOP_SRAM_LIB)

# The top's stages take four threads.
$(TOP)/%.odb $(TOP)/reports/%.png: THREADS := 4

# every stage
TOP_LAYOUT := FLOW_DIR=flow DESIGN_NAME=mbf_top RESULTS_DIR=$(abspath $(TOP)) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  ADDITIONAL_LEFS='$(TOP_SRAM_LEF) $(TOP_TILE_LEF)' \
  LIB_FILES='$(call cell_lib,$(SLOW_CORNER)) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)' SDC_FILE=$(TOP_SDC) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  ROUTING_LAYER_ADJUSTMENTS='Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15'

# floorplan
# The tile rows set the die (the arrangement is shared with the tile's
# outline). The expected cell area after the tree and repairs (scan flops
# included, plus 20%) and the SRAMs are reported against the 53% target of
# what the tiles leave.
TOP_FLOORPLAN := SYNTH_NETLIST=$(TOP_NETLIST) PLACE_SITE=CoreSite $(TOP_ARRANGEMENT) \
  CORE_UTILIZATION=53 AREA_GROWTH=0.20 SCAN_TWINS='$(SCAN_TWINS)'

# scan
TOP_SCAN := SCAN_TWINS='$(SCAN_TWINS)' SCAN_ENABLE=scan_en

# placement and repair
TOP_PLACE := PLACE_DENSITY=0.60 PORT_BUFFER=sg13g2_buf_4 SETUP_MARGIN=0.0

.PHONY: floorplan-top place-top
floorplan-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb $(TOP)/reports/4_place.png

$(TOP_STAMPS)/1_floorplan: $(TOP_NETLIST) $(TOP_INPUTS) flow/top/floorplan.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_FLOORPLAN) $(LAYOUT_VERSION))
$(TOP)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan
	$(TOP_LAYOUT) $(TOP_FLOORPLAN) $(call run_layout,flow/top/floorplan.tcl,$(TOP)/1_floorplan.log)
	cat $(TOP)/reports/floorplan.txt

$(TOP_STAMPS)/2_scan: $(TOP)/1_floorplan.odb $(TOP_INPUTS) flow/top/scan.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_SCAN) $(LAYOUT_VERSION))
$(TOP)/2_scan.odb: $(TOP_STAMPS)/2_scan
	$(TOP_LAYOUT) $(TOP_SCAN) $(call run_layout,flow/top/scan.tcl,$(TOP)/2_scan.log)

$(TOP_STAMPS)/3_pdn: $(TOP)/2_scan.odb $(TOP_INPUTS) flow/top/pdn.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(LAYOUT_VERSION))
$(TOP)/3_pdn.odb: $(TOP_STAMPS)/3_pdn
	$(TOP_LAYOUT) $(call run_layout,flow/top/pdn.tcl,$(TOP)/3_pdn.log)

$(TOP_STAMPS)/4_place: $(TOP)/3_pdn.odb $(TOP_INPUTS) flow/top/place.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_LAYOUT) $(TOP_PLACE) $(LAYOUT_VERSION))
$(TOP)/4_place.odb: $(TOP_STAMPS)/4_place
	$(TOP_LAYOUT) $(TOP_PLACE) $(call run_layout,flow/top/place.tcl,$(TOP)/4_place.log)
	cat $(TOP)/reports/4_place_figures.txt

# picture of the placed top, drawn from the DEF
$(TOP)/reports/4_place.png: $(TOP)/4_place.odb flow/picture.tcl
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS='$(TOP_SRAM_LEF) $(TOP_TILE_LEF)' \
	  DEF_FILE=$(TOP)/4_place.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(TOP)/picture.log 2>&1 || { tail -n 20 $(TOP)/picture.log; exit 1; }
