# Hongze-MBF: synthesis, layout and checks of the beam tile and the top

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD := build
OPENROAD := openroad
PYTHON := python3

# platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SLOW_CORNER := slow_1p08V_125C
cell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CLOCK_GATE := sg13g2_slgcp_1

# Cells that layout must not pick: the bus keeper, the gate without a
# test enable, a flop that the platform bars, and three-state drivers.
DONT_USE_CELLS := sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*

# Content stamps: $(call stamp,FILES,SETTINGS) writes the target anew only
# when the files' contents or the settings differ, so the stage behind it
# reruns on a change of content and not of dates. The new stamp is written
# under a name of its own shell's, so that two makes that reach the same
# stamp at once each replace it whole.
stamp = mkdir -p $(@D); \
  { sha256sum $(sort $(1)); printf '%s\n' '$(subst ','\'',$(2))'; } > $@.new.$$$$; \
  cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@

.PHONY: FORCE
FORCE:

# The block ships as ECO 2's top. Release 1.1's frozen top is handed off
# with HANDOFF_LAYOUT=$(BUILD)/mbf_top HANDOFF_SIGNOFF_TOP=$(BUILD)/signoff/mbf_top.
HANDOFF_LAYOUT ?= $(BUILD)/eco2
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/mbf_top_eco2

include flow/tile.mk
-include flow/top.mk
-include flow/handoff.mk

.PHONY: help synth ci ci-flow check-floorplan-top
help:
	@echo "targets: synth synth-tile synth-top place-tile views-tile place-top check-floorplan-tile check-floorplan-top ci-flow ci signoff eco handoff"

synth: synth-tile synth-top

# The continuous-integration flow of the main partition: the tile through
# global placement, its checks, and its last netlist proved against the RTL.
ci-flow: ci-flow-tile

# Every landing: the model's self-test, the tile's flow through global
# placement with its checks and equivalence, the floorplan and scan targets
# on that placement, the top's constraints on its synthesized netlist, the
# lock, design, bench and mutant checks of both levels, the four-state reset
# check, the assertion faults, the lock, design and bench checks of ECO 1
# on its patched copy, the lock and design checks of ECO 2, the FIRINGS
# wrap run with its broken copy, for the six-beam derivative the patched
# copy, the lock, design and bench checks and the early sign-off of both
# levels, and the four-state reset check with its broken copy, and for the
# 150 MHz grade the same but for the broken copy, with the tile's early
# sign-off on its global placement.
TOP_SIGNOFF ?= signoff/mbf_top.toml
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := ci-signoff-top ci-signoff-tile eco-src derivative-src ci-flow-tile ci-signoff-eco \
  ci-signoff-top6 ci-signoff-tile6 ci-early-tile6 ci-early-top6 ci-floorplan-tile ci-early-top \
  assertion-faults model-test xcheck ci-signoff-eco2 firings-wrap firings-wrap-broken \
  xcheck-derivative xcheck-derivative-broken \
  grade-src ci-signoff-tile6-150 ci-signoff-top6-150 ci-early-tile6-150 ci-early-top6-150 xcheck-grade

# Steps run side by side, at most CI_JOBS at once with CI_THREADS threads
# each, to fit the machine's 15 cores. The two mutant runs are the longest
# and start first, with a thread more. Each step's output goes to a log of
# its own, printed when the step ends. Every step runs, and the summary
# counts them.
CI_JOBS := 4
CI_THREADS := 3
CI_LOGS := $(BUILD)/ci
CI_RESULTS := $(addprefix $(CI_LOGS)/,$(addsuffix .result,$(CI_STEPS)))
ci_results = $(addprefix $(CI_LOGS)/,$(addsuffix .result,$(1)))
$(call ci_results,ci-signoff-top ci-signoff-tile): private CI_THREADS := 4

# The four-state runs take the bench's simulator command, which is the same
# with its threads pinned.
CI_SETTINGS = THREADS=$(CI_THREADS) SIMULATE_4STATE='$$(SIMULATE_BENCH)'

# order
# A step waits for the steps that build what it reads. The readers of a
# patched copy are told not to write it again, because two makes that
# check its stamp at once can clash.
$(call ci_results,ci-floorplan-tile): | $(call ci_results,ci-flow-tile)
$(call ci_results,ci-early-top): | $(call ci_results,ci-floorplan-tile)
$(call ci_results,ci-early-top6): | $(call ci_results,ci-early-tile6)
CI_ECO_READERS := $(call ci_results,ci-signoff-eco ci-signoff-eco2 firings-wrap firings-wrap-broken)
$(CI_ECO_READERS): | $(call ci_results,eco-src)
$(CI_ECO_READERS): private CI_KEEP = -o $(ECO)/design.json
CI_DERIVATIVE_READERS := $(call ci_results,ci-signoff-top6 ci-signoff-tile6 ci-early-tile6 ci-early-top6 \
  xcheck-derivative xcheck-derivative-broken)
$(CI_DERIVATIVE_READERS): | $(call ci_results,derivative-src)
$(CI_DERIVATIVE_READERS): private CI_KEEP = -o $(DERIVATIVE)/design.json
$(call ci_results,grade-src): | $(call ci_results,derivative-src)
$(call ci_results,grade-src): private CI_KEEP = -o $(DERIVATIVE)/design.json
CI_GRADE_READERS := $(call ci_results,ci-signoff-tile6-150 ci-signoff-top6-150 ci-early-tile6-150 ci-early-top6-150 \
  xcheck-grade)
$(CI_GRADE_READERS): | $(call ci_results,grade-src)
$(CI_GRADE_READERS): private CI_KEEP = -o $(DERIVATIVE)/design.json -o $(GRADE)/design.json
$(call ci_results,ci-early-top6-150): | $(call ci_results,ci-early-tile6-150)

ci:
	@rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_RESULTS) || true
	@passed=$$(cat $(CI_RESULTS) 2> /dev/null | grep -cx passed || true); \
	failed=$$(($(words $(CI_STEPS)) - passed)); \
	for step in $(CI_STEPS); do \
	  grep -qsx passed $(CI_LOGS)/$$step.result || echo "FAILED: $$step"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each step runs in a make of its own without the job server, so that it
# builds one thing at a time, as it would alone.
$(CI_LOGS)/%.result:
	@mkdir -p $(@D); \
	start=$$(date +%s); \
	if MAKEFLAGS= $(MAKE) --no-print-directory $(MAKEOVERRIDES) $(CI_KEEP) $(CI_SETTINGS) $* > $(CI_LOGS)/$*.log 2>&1; \
	then result=passed; else result=failed; fi; \
	echo "== $* ($$result, $$(($$(date +%s) - start)) s)"; \
	cat $(CI_LOGS)/$*.log; \
	echo $$result > $@

.PHONY: model-test ci-floorplan-tile ci-early-top ci-signoff-tile ci-signoff-top xcheck assertion-faults
model-test:
	cd model && $(PYTHON) -m unittest -q test_mbf_model

ci-floorplan-tile:
	$(MAKE) --no-print-directory check-floorplan-tile TILE_CHECKED=4_global_place

# The top's netlist reads the tile's views, which come from the routed tile.
ci-early-top: synth-top views-tile
	signoff run $(TOP_SIGNOFF) --early $(BUILD)/synth_top/synth.v

ci-signoff-tile:
	signoff run $(TILE_SIGNOFF) --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_tile

ci-signoff-top:
	signoff run $(TOP_SIGNOFF) --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_top

# unknown register contents, then both resets: no control output may stay X
xcheck:
	SIMULATE_4STATE="$(SIMULATE_4STATE)" $(PYTHON) scripts/xcheck_reset.py

# each assertion on the tiles' configuration ports against a copy of the RTL
# that breaks its rule
assertion-faults:
	SIMULATE_4STATE="$(SIMULATE_4STATE)" $(PYTHON) scripts/assertion_faults.py

# Sign-off of every level from the sources, in three streams side by side.
# The five-beam block: the tile to GDS and its views, its whole sign-off
# run, then the top to GDS and its run, then the project's own checks of
# what the command does not measure; ECO 1 on the routed top with its
# sign-off run, the flat timing that ECO 2 is compared with, its comparison
# with the frozen top, the four-state reset check of the patched RTL and the
# FIRINGS wrap; ECO 2 on ECO 1's top, the block that ships, with its
# sign-off run, its own rules, the own checks and its comparison with ECO 1.
# The six-beam derivative and its 150 MHz grade: each tile and top to GDS,
# their sign-off runs, and the own checks of both levels and of the patched
# RTL. The patched copies are made first, and the steps are told not to
# make them again. Each step's output is printed when it ends. Every step
# runs; a level counts as passed only with the verdict SIGNOFF PASS.
SIGNOFF_THREADS := 8
# --record writes the run's figures to runs/signoff.csv, --release applies
# the release bars
SIGNOFF_ARGS ?=
SIGNOFF_STEPS_five := signoff-tile signoff-top check-floorplan-tile check-floorplan-top-final \
  scan-shift-tile scan-shift-top flat-timing-top xcheck model-test \
  eco-signoff flat-timing-eco eco1-compare xcheck-eco firings-wrap firings-wrap-broken \
  eco2-signoff eco2-recovery-check eco2-recovery-check-broken check-floorplan-eco2 scan-shift-eco2 \
  flat-timing-eco2 eco-compare
SIGNOFF_STEPS_six := signoff-tile6 signoff-top6 check-floorplan-tile6 check-floorplan-top6 \
  scan-shift-tile6 scan-shift-top6 flat-timing-top6 xcheck-derivative
SIGNOFF_STEPS_grade := signoff-tile6-150 signoff-top6-150 check-floorplan-tile6-150 check-floorplan-top6-150 \
  scan-shift-tile6-150 scan-shift-top6-150 flat-timing-top6-150 xcheck-grade
SIGNOFF_STREAMS := five six grade
SIGNOFF_STEPS := $(foreach stream,$(SIGNOFF_STREAMS),$(SIGNOFF_STEPS_$(stream)))

# Three sign-off runs of five threads fill the machine's 15 cores; the
# layout stages keep their own counts.
SIGNOFF_STREAM_THREADS := 5
SIGNOFF_LOGS := $(BUILD)/signoff-steps
SIGNOFF_KEEP = -o $(ECO)/design.json -o $(DERIVATIVE)/design.json -o $(GRADE)/design.json
signoff_results = $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .result,$(1)))

# Each stream's steps run in order.
define signoff_stream
$(foreach index,$(wordlist 2,$(words $(1)),$(shell seq $(words $(1)))),
$(call signoff_results,$(word $(index),$(1))): | $(call signoff_results,$(word $(shell expr $(index) - 1),$(1))))
endef
$(foreach stream,$(SIGNOFF_STREAMS),$(eval $(call signoff_stream,$(SIGNOFF_STEPS_$(stream)))))

.PHONY: signoff signoff-tile signoff-top check-floorplan-top-final
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory eco-src derivative-src grade-src
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_STREAMS)) --output-sync=target \
	  $(call signoff_results,$(SIGNOFF_STEPS)) || true
	@passed=$$(cat $(call signoff_results,$(SIGNOFF_STEPS)) 2> /dev/null | grep -cx passed || true); \
	failed=$$(($(words $(SIGNOFF_STEPS)) - passed)); \
	for step in $(SIGNOFF_STEPS); do \
	  grep -qsx passed $(SIGNOFF_LOGS)/$$step.result || echo "FAILED: $$step"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(SIGNOFF_LOGS)/%.result:
	@mkdir -p $(@D); \
	start=$$(date +%s); \
	if MAKEFLAGS= $(MAKE) --no-print-directory $(MAKEOVERRIDES) $(SIGNOFF_KEEP) \
	  SIGNOFF_THREADS=$(SIGNOFF_STREAM_THREADS) $* > $(SIGNOFF_LOGS)/$*.log 2>&1; \
	then result=passed; else result=failed; fi; \
	echo "== $* ($$result, $$(($$(date +%s) - start)) s)"; \
	cat $(SIGNOFF_LOGS)/$*.log; \
	echo $$result > $@

signoff-tile: gds-tile views-tile
	signoff run $(TILE_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff-tile.log
	tail -n 1 $(BUILD)/signoff-tile.log | grep -q '^SIGNOFF PASS'

signoff-top: gds-top
	signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff-top.log
	tail -n 1 $(BUILD)/signoff-top.log | grep -q '^SIGNOFF PASS'

# floorplan and scan targets of the routed top
check-floorplan-top-final: final-top
	$(PYTHON) scripts/check_floorplan.py top --def $(TOP)/final.def --chains \
	  --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(TOP_SRAM_LEF) --lef $(TOP_TILE_LEF) \
	  $(addprefix --setting ,$(filter CORE_UTILIZATION=% MIN_ROUTING_LAYER=% MAX_ROUTING_LAYER=%,$(TOP_LAYOUT) $(TOP_FLOORPLAN)))

# floorplan and scan targets of the placed top
check-floorplan-top: $(TOP)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py top --def $(TOP)/4_place.def \
	  --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(TOP_SRAM_LEF) --lef $(TOP_TILE_LEF) \
	  $(addprefix --setting ,$(filter CORE_UTILIZATION=% MIN_ROUTING_LAYER=% MAX_ROUTING_LAYER=%,$(TOP_LAYOUT) $(TOP_FLOORPLAN)))

# Top synthesis: the tiles as hardened blocks with their slow view, the
# SRAM's Liberty last, and each copy of the advance register kept apart.
SYNTH_TOP_DIR := $(BUILD)/synth_top
TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_SYNTH_SDC := constraints/mbf_top_func.sdc
TOP_SYNTH_VIEWS := $(BUILD)/mbf_tile/views/mbf_tile_$(SLOW_CORNER).lib $(SRAM_DIR)/lib/$(SRAM)_$(SLOW_CORNER).lib
TOP_SYNTH := SYNTH_TOP=mbf_top SYNTH_OUT=$(SYNTH_TOP_DIR) \
  SYNTH_LIB=$(call cell_lib,$(SLOW_CORNER)) SYNTH_MACRO_LIBS='$(TOP_SYNTH_VIEWS)' \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(SC_LEF) \
  SYNTH_MACRO_LEFS='$(BUILD)/mbf_tile/views/mbf_tile.lef $(SRAM_DIR)/lef/$(SRAM).lef' \
  SYNTH_BLACKBOXES=mbf_tile SYNTH_APART='*u_advance_*' SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
  SYNTH_RTL='$(TOP_RTL)' SYNTH_SDC=$(TOP_SYNTH_SDC)

.PHONY: synth-top
synth-top: $(SYNTH_TOP_DIR)/synth.v

$(SYNTH_TOP_DIR)/stamp: $(TOP_RTL) $(TOP_SYNTH_SDC) $(TOP_SYNTH_VIEWS) tools/synth.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_SYNTH) $(SYNTHESIS_VERSION))
$(SYNTH_TOP_DIR)/synth.v: $(SYNTH_TOP_DIR)/stamp
	mkdir -p $(@D)
	$(TOP_SYNTH) $(call run_synthesis,$(SYNTH_TOP_DIR)/synth.log)

# the top's synthesized netlist against its RTL, the tiles and SRAMs compared at their pins
TOP_EQUIV := EQUIV_TOP=mbf_top EQUIV_RTL='$(TOP_RTL)' EQUIV_BLACKBOXES=mbf_tile \
  EQUIV_LIBS='$(call cell_lib,$(SLOW_CORNER)) $(TOP_SYNTH_VIEWS)' EQUIV_STAGES=$(SYNTH_TOP_DIR)/stages \
  EQUIV_CLOCKS='clk aclk' EQUIV_CONSTANTS='scan_en: 0, scan_mode: 0' EQUIV_REMOVE_PORTS=scan_out
.PHONY: equivalence-top
equivalence-top: $(SYNTH_TOP_DIR)/equivalence.pass
$(SYNTH_TOP_DIR)/equivalence.stamp: $(SYNTH_TOP_DIR)/synth.v $(TOP_RTL) tools/equivalence.sh FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(TOP_EQUIV) $(EQUIVALENCE_VERSION))
$(SYNTH_TOP_DIR)/equivalence.pass: $(SYNTH_TOP_DIR)/equivalence.stamp
	$(TOP_EQUIV) $(call run_equivalence,$(SYNTH_TOP_DIR)/synth.v,$(SYNTH_TOP_DIR)/equivalence)
	tail -n 1 $(SYNTH_TOP_DIR)/equivalence/run.log | tee $@

include eco/eco.mk
include eco/eco2.mk
include derivative/derivative.mk
include grade/grade.mk
