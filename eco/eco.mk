# ECO 1 on the frozen top: the FIRINGS register, from a patched copy of the sources to a routed database

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_PATCH := eco/firings.patch

# patched sources
# The repository's sources are copied as they are, and the patch is applied
# to the copy, so the frozen design still builds from the checkout.
ECO_SOURCES := $(sort $(shell find rtl tb model tests constraints -type f -not -path '*/__pycache__/*') design.json)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SDC := $(ECO_SRC)/$(TOP_SYNTH_SDC)

$(ECO_STAMPS)/src: $(ECO_SOURCES) $(ECO_PATCH) eco/design.py FORCE
	@$(call stamp,$(filter-out FORCE,$^))

# build/eco/design.json is generated here: the repository's design file
# with every source path moved into the patched copy, and the copy's case
# folder given to each run of the bench.
$(ECO)/design.json: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) eco/design.py --design design.json --source $(ECO_SRC) --output $@

.PHONY: eco-src eco-synth
eco-src: $(ECO)/design.json

# synthesis
# The top's script and settings, on the patched RTL and constraints. The
# frozen design's results are prerequisites of the ECO's stages, so a clean
# make builds the frozen top first and then changes a copy of it.
ECO_SYNTH_DIR := $(ECO)/synth
ECO_SYNTH = $(subst SYNTH_OUT=$(SYNTH_TOP_DIR),SYNTH_OUT=$(ECO_SYNTH_DIR),$(subst \
  SYNTH_RTL='$(TOP_RTL)',SYNTH_RTL='$(ECO_RTL)',$(subst SYNTH_SDC=$(TOP_SYNTH_SDC),SYNTH_SDC=$(ECO_SDC),$(TOP_SYNTH))))

eco-synth: $(ECO_SYNTH_DIR)/synth.v

$(ECO_STAMPS)/synth: $(ECO)/design.json tools/synth.tcl $(TOP_SYNTH_VIEWS) FORCE
	@$(call stamp,$(ECO_RTL) $(ECO_SDC) $(TOP_SYNTH_VIEWS) tools/synth.tcl,$(ECO_SYNTH) $(SYNTHESIS_VERSION))
$(ECO_SYNTH_DIR)/synth.v: $(ECO_STAMPS)/synth
	mkdir -p $(@D)
	$(ECO_SYNTH) $(call run_synthesis,$(ECO_SYNTH_DIR)/synth.log)

# estimate
# Cells added and nets whose pins change, from the frozen top's synthesized
# netlist and the new one, before any layout.
ECO_ESTIMATE_SETTINGS := ECO_DIR=eco TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS='$(TOP_SRAM_LEF) $(TOP_TILE_LEF)' \
  CELL_LIBERTY=$(call cell_lib,$(SLOW_CORNER)) FROZEN_NETLIST=$(SYNTH_TOP_DIR)/synth.v ECO_NETLIST=$(ECO_SYNTH_DIR)/synth.v \
  ESTIMATE_FILE=$(ECO)/estimate.txt
.PHONY: eco-estimate
eco-estimate: $(ECO)/estimate.txt
$(ECO_STAMPS)/estimate: $(ECO_SYNTH_DIR)/synth.v eco/estimate.tcl eco/netlist.tcl $(SYNTH_TOP_DIR)/synth.v $(TOP_TILE_LEF) FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(SYNTH_TOP_DIR)/synth.v $(TOP_TILE_LEF),$(ECO_ESTIMATE_SETTINGS) $(LAYOUT_VERSION))
$(ECO)/estimate.txt: $(ECO_STAMPS)/estimate
	$(ECO_ESTIMATE_SETTINGS) $(call run_layout,eco/estimate.tcl,$(ECO)/estimate.log)
	grep -vE '^(end|register|logic|dead) ' $@

# layout
# The top's settings, with results in the ECO's folder. The frozen build's
# results are prerequisites and join each stamp.
ECO_LAYOUT = $(subst RESULTS_DIR=$(abspath $(TOP)),RESULTS_DIR=$(abspath $(ECO)),$(subst \
  SDC_FILE=$(TOP_SDC),SDC_FILE=$(ECO_SDC),$(TOP_LAYOUT)))
ECO_FROZEN := $(TOP)/final.odb $(TOP)/scan_chains.txt $(SYNTH_TOP_DIR)/synth.v $(filter-out flow/common.tcl $(TOP_SDC),$(TOP_INPUTS))
ECO_FROZEN_HOLD := $(filter-out flow/top/setup.tcl,$(TOP_HOLD_INPUTS))
$(TOP)/scan_chains.txt: $(TOP)/4_2_stitch.odb

# patch
# The new cells take names behind ECO_PREFIX. The new gate joins a tree
# leaf beside it, with an inverter pair below it. Frozen signals with a
# buffer tree reach the new cells through new buffers (TAP_BUFFER) on the
# tree's leaves. New cells stay out of a strip of 0.3 um (a via's
# enclosure and a grid step) beyond the clock rule's spacing along each
# clock wire on Metal1 and Metal2.
ECO_KEEPOUT := KEEPOUT_LAYERS='Metal1 Metal2' KEEPOUT_MARGIN=0.3
ECO_PATCH_SETTINGS := ECO_DIR=eco PLACE_ROUNDS=40 ECO_START=$(TOP)/final.odb ECO_START_CHAINS=$(TOP)/scan_chains.txt \
  FROZEN_NETLIST=$(SYNTH_TOP_DIR)/synth.v ECO_NETLIST=$(ECO_SYNTH_DIR)/synth.v ECO_PREFIX=eco1_ \
  SCAN_TWINS='$(SCAN_TWINS)' SCAN_ENABLE=scan_en CLOCK_GATE=$(CLOCK_GATE) CLOCK_INVERTERS='sg13g2_inv_4 sg13g2_inv_4' \
  TAP_BUFFER=sg13g2_buf_2 $(ECO_KEEPOUT)

.PHONY: eco-patch eco-repair eco-route eco-final eco-gds eco
eco-patch: $(ECO)/1_patch.odb
eco: $(ECO)/final.gds

$(ECO_STAMPS)/1_patch: $(ECO_FROZEN) $(ECO_SYNTH_DIR)/synth.v $(ECO)/design.json eco/patch.tcl eco/netlist.tcl eco/keepout.tcl flow/common.tcl flow/top/setup.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(ECO_FROZEN) $(ECO_FROZEN_HOLD) $(ECO_SDC),$(ECO_LAYOUT) $(TOP_TIMING) $(ECO_PATCH_SETTINGS) $(LAYOUT_VERSION))
$(ECO)/1_patch.odb: $(ECO_STAMPS)/1_patch
	$(ECO_LAYOUT) $(TOP_TIMING) $(ECO_PATCH_SETTINGS) $(call run_layout,eco/patch.tcl,$(ECO)/1_patch.log)
	grep -E '^(changed ends|new cells|dead cells|scan chain|handoff registers|clock leaf|new clock gate|frozen buffer trees|stage)' $(ECO)/1_patch.log
$(ECO)/scan_chains.txt: $(ECO)/1_patch.odb

# repair
# The new paths are repaired on global routes, with a setup margin for the
# wires that the route will add, since the routed layout is not repaired.
ECO_REPAIR_SETTINGS := SETUP_MARGIN=0.4 ROUTED_HOLD_MARGIN=0.05 ECO_DIR=eco $(ECO_KEEPOUT)
eco-repair: $(ECO)/2_repair.odb

$(ECO_STAMPS)/2_repair: $(ECO)/1_patch.odb eco/repair.tcl eco/keepout.tcl flow/common.tcl flow/top/setup.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(ECO_FROZEN) $(ECO_FROZEN_HOLD) $(ECO_SDC),$(ECO_LAYOUT) $(TOP_TIMING) $(ECO_REPAIR_SETTINGS) $(LAYOUT_VERSION))
$(ECO)/2_repair.odb: $(ECO_STAMPS)/2_repair
	$(ECO_LAYOUT) $(TOP_TIMING) $(ECO_REPAIR_SETTINGS) $(call run_layout,eco/repair.tcl,$(ECO)/2_repair.log)
	grep -E '^(new paths|nets to route|stage)' $(ECO)/2_repair.log
$(ECO)/2_repair.def $(ECO)/2_repair_nets.txt: $(ECO)/2_repair.odb

# route
# The changed nets are routed in a scratch session in which every other
# wire is held, their wiring is spliced into the repaired DEF, and the
# result is checked, timed and saved as the stage's database.
# Diodes that the new wires need are added in the scratch session and
# spliced in with the wiring. The resets' trees, from the pins and from
# the bypass muxes, keep the new wires one spacing further off.
ECO_ROUTE_SETTINGS := ROUTE_TIME_LIMIT=3600 PIN_LAYERS='Metal1 Metal2' $(TOP_GLOBAL_ROUTE) \
  WIDE_TREES='rst_n aresetn u_reset_core.u_bypass/X u_reset_axi.u_bypass/X' \
  ECO_DIR=eco ECO_PREFIX=eco1_ CLOCK_GATE=$(CLOCK_GATE)
eco-route: $(ECO)/3_route.odb

$(ECO_STAMPS)/3_route: $(ECO)/2_repair.odb eco/route.tcl eco/splice.py eco/routed.tcl eco/clock_spacing.tcl flow/common.tcl flow/top/setup.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(ECO_FROZEN) $(ECO_FROZEN_HOLD) $(ECO_SDC),$(ECO_LAYOUT) $(TOP_TIMING) $(ECO_ROUTE_SETTINGS) $(LAYOUT_VERSION))
$(ECO)/3_route.odb: $(ECO_STAMPS)/3_route
	$(ECO_LAYOUT) $(ECO_ROUTE_SETTINGS) $(call run_layout,eco/route.tcl,$(ECO)/3_route_scratch.log)
	grep -E '^(held|nets of the resets|antenna violations|router markers|stage)' $(ECO)/3_route_scratch.log
	$(PYTHON) eco/splice.py --base $(ECO)/2_repair.def --wires $(ECO)/3_route_scratch.def \
	  --nets $(ECO)/3_route_nets.txt --cells $(ECO)/3_route_diodes.txt \
	  --output $(ECO)/3_route_spliced.def
	$(ECO_LAYOUT) $(TOP_TIMING) $(ECO_ROUTE_SETTINGS) $(call run_layout,eco/routed.tcl,$(ECO)/3_route.log)
	grep -E '^(router violations|clock spacing|clock arrival|new paths|stage)' $(ECO)/3_route.log

# fillers, fill and the final views
ECO_FINAL := $(TOP_FINAL) FILL_PREFIX=ECO1_FILLER_
eco-final: $(ECO)/final.def

$(ECO_STAMPS)/final: $(ECO)/3_route.odb eco/final.tcl flow/common.tcl flow/top/setup.tcl flow/metal_fill.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(ECO_FROZEN) $(ECO_FROZEN_HOLD) $(ECO_SDC) $(PLATFORM_DIR)/fill.json,$(ECO_LAYOUT) $(TOP_TIMING) $(ECO_FINAL) $(LAYOUT_VERSION))
$(ECO)/final.def: $(ECO_STAMPS)/final
	$(ECO_LAYOUT) $(TOP_TIMING) $(ECO_FINAL) $(call run_layout,eco/final.tcl,$(ECO)/final.log)
	grep -E '^(fillers restored|stage)' $(ECO)/final.log
	cat $(ECO)/reports/final_figures.txt
$(ECO)/final.v $(ECO)/final.odb: $(ECO)/final.def

# GDS, streamed as the top's
ECO_GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM_GDS) $(TOP_TILE_GDS)
eco-gds: $(ECO)/final.gds
$(ECO_STAMPS)/gds: $(ECO)/final.def flow/top/stream.py $(ECO_GDS_CELLS) FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(ECO_GDS_CELLS),$(ECO_GDS_CELLS) $(KLAYOUT_VERSION))
$(ECO)/final.gds: $(ECO_STAMPS)/gds
	klayout -b -r flow/top/stream.py -rd def_file=$(ECO)/final.def -rd gds_file=$@ \
	  -rd lef_files='$(TECH_LEF) $(SC_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)' -rd cell_files='$(ECO_GDS_CELLS)' \
	  -rd technology=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  > $(ECO)/stream.log 2>&1 || { tail -n 20 $(ECO)/stream.log; exit 1; }
	tail -n 1 $(ECO)/stream.log

# checks
# Sign-off of the ECO, and the project's own checks on its top: scan shift
# through every chain, flat timing across the levels from the ECO's sign-off
# outputs, and the floorplan and scan targets of its DEF. The frozen tile's
# files are read as they are.
ECO_SIGNOFF := signoff/mbf_top_eco1.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/mbf_top_eco1
.PHONY: eco-signoff scan-shift-eco flat-timing-eco check-floorplan-eco xcheck-eco ci-signoff-eco
eco-signoff: $(ECO)/final.gds
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) | tee $(ECO)/signoff.log
	tail -n 1 $(ECO)/signoff.log | grep -q '^SIGNOFF PASS'

ECO_SCAN_SHIFT = $(subst --chains $(TOP)/scan_chains.txt,--chains $(ECO)/scan_chains.txt,$(subst \
  --netlist $(TOP)/final.v,--netlist $(ECO)/final.v,$(TOP_SCAN_SHIFT)))
scan-shift-eco: $(ECO)/scan_shift/pass
$(ECO)/scan_shift/pass: $(ECO)/final.v $(ECO)/scan_chains.txt scripts/scan_shift.py
	mkdir -p $(@D)
	SIMULATE_4STATE="$(SIMULATE_4STATE)" $(ECO_SCAN_SHIFT) --build $(ECO)/scan_shift | tee $@.log
	mv $@.log $@

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing-top TOP_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) FLAT_OUT=$(ECO)/flat

check-floorplan-eco: $(ECO)/final.def
	$(PYTHON) scripts/check_floorplan.py top --def $(ECO)/final.def --chains \
	  --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(TOP_SRAM_LEF) --lef $(TOP_TILE_LEF) \
	  $(addprefix --setting ,$(filter CORE_UTILIZATION=% MIN_ROUTING_LAYER=% MAX_ROUTING_LAYER=%,$(TOP_LAYOUT) $(TOP_FLOORPLAN)))

# The frozen top against the ECO: each clock net's capacitance from the
# sign-off runs' parasitics, every frozen endpoint's slack from flat timing
# of both, and the metal fill laid again. A report, read with the run
# record; it fails only when an input is missing.
.PHONY: eco1-compare
eco1-compare:
	$(PYTHON) eco/compare.py --frozen-def $(TOP)/final.def --eco-def $(ECO)/final.def \
	  --frozen-parasitics $(TOP_SIGNOFF_OUT)/parasitics --eco-parasitics $(ECO_SIGNOFF_OUT)/parasitics \
	  --frozen-flat $(TOP)/flat --eco-flat $(ECO)/flat --changed $(ECO)/3_route_cells.txt \
	  --routed $(ECO)/3_route_nets.txt \
	  --report $(ECO)/compare.txt

# four-state reset check on the patched RTL
xcheck-eco: $(ECO)/design.json
	SIMULATE_4STATE="$(SIMULATE_4STATE)" $(PYTHON) scripts/xcheck_reset.py --rtl $(ECO_SRC)/rtl --build $(ECO)/xcheck

# the lock, design and bench checks of the ECO's configuration on the
# patched copy, for CI
ci-signoff-eco: $(ECO)/design.json
	signoff run $(ECO_SIGNOFF) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_eco

# the README's picture of the routed top that ships, drawn small
.PHONY: readme-picture-eco
readme-picture-eco: $(ECO)/final.def flow/picture.tcl
	IMAGE_WIDTH=800 $(call top_picture,$(ECO)/final.def,runs/mbf_top_routed.png)

# FIRINGS wrap
# The bench's firings_wrap run takes the count past its wrap from 65,535 to
# 0 and lasts 131,176 cycles, so it stays out of the plusargs that sign-off
# repeats and runs here on its own, in 8 to 13 s on four threads
# (THREADS=4). The broken target runs it on a copy whose count stops at
# 65,535 and passes only when that run fails on the FIRINGS reads.
.PHONY: firings-wrap firings-wrap-broken
firings-wrap: $(ECO)/design.json eco/firings_wrap.py
	SIMULATE_BENCH="$(SIMULATE_BENCH)" $(PYTHON) eco/firings_wrap.py --source $(ECO_SRC) --build $(ECO)/firings_wrap

firings-wrap-broken: $(ECO)/design.json eco/firings_wrap.py
	SIMULATE_BENCH="$(SIMULATE_BENCH)" $(PYTHON) eco/firings_wrap.py --source $(ECO_SRC) --build $(ECO)/firings_wrap_broken \
	  --stop-at-65535
