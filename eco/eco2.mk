# ECO 2 on ECO 1's routed top: smaller drives and repair buffers taken out, to return area and power

ECO2 := $(BUILD)/eco2
ECO2_STAMPS := $(ECO2)/stamps
ECO2_LEFS := $(TECH_LEF) $(SC_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
ECO2_START := $(ECO)/final.def $(ECO)/final.odb $(ECO)/1_patch_clock_leaf.txt
ECO2_PARASITICS := $(foreach corner,$(CORNERS),$(ECO_SIGNOFF_OUT)/parasitics/$(corner).spef)
ECO2_ACTIVITY := $(ECO_SIGNOFF_OUT)/activity/activity.tcl
eco2_libs = $(call cell_lib,$(1)) $(SRAM_DIR)/lib/$(SRAM)_$(subst m40C,m55C,$(1)).lib $(TILE)/views/mbf_tile_$(1).lib

# candidates
# Cells with a smaller drive of the same function. Every cell with a pin
# on the clock trees, the resets' buffer trees or a port's net stays as it
# is, and so do the reset bypass cells; flops, latches, synchronizers and
# macros all sit on a clock net. A port's net keeps its wire because the
# router keeps no clock rule's spacing at the port's pin, and some ports
# stand beside clk.
ECO2_CANDIDATES := --clock-roots clk aclk --reset-roots rst_n aresetn u_reset_core.u_bypass/X u_reset_axi.u_bypass/X \
  --keep 'u_reset_*.u_bypass' --dont-use $(DONT_USE_CELLS)

# selection
# Sign-off's parasitics of ECO 1's top, its derate and its modes and
# corners. A cell keeps its smaller drive where every path through it has
# a tenth of its clock's period (the limits) and the selection's margin
# left at the slow corner, and the worst slack of every mode and corner
# stays within the guard, and no net on a changed cell passes half of the
# Liberty's capacitance and transition limits, since its new route can
# come out longer. A buffer that the repair added (by its name) is taken
# out where its paths keep that setup slack and their hold slack stays
# above the floors, the worst hold at each corner (slow, typical, fast)
# less the guard, by the allowance, after the buffer's own delay and its
# joined net's wire delay. The allowance covers a joined net that comes
# out shorter than its two old wires, whose driver then runs faster.

# the Liberty's capacitance and transition limits on every output and input
ECO2_RULES := --max-capacitance 0.3 --max-transition 2.5074
ECO2_REPAIR_NAMES := ^(hold|rebuffer|fanout|load_slew|max_length|split)[0-9]
ECO2_SELECT := --limit-clocks clk aclk --limits 0.75 1.5 --margin 0.1 --guard 0.005 --derate 0.05 \
  --hold-margin 0.05 --hold-floors 0.20 0.14 0.085 --hold-allowance 0.05 --removal-area 2000 \
  --rule-share 0.5 $(ECO2_RULES) \
  --repair-names '$(ECO2_REPAIR_NAMES)'

# pin access
# A changed cell's pins are reached from held wires: one within the margin
# of a moved pin is routed again, and a clock or reset tree wire there, or
# a clock wire within the clock margin (the clock rule's spacing of
# 0.56 um and a grid step) of any pin of a net to route, keeps the change
# out, since the router keeps no rule's spacing at a pin's access via.
ECO2_ACCESS := PIN_LAYERS='Metal1 Metal2' ACCESS_MARGIN=0.3 ACCESS_CLOCK_MARGIN=0.86
ECO2_CORNER_ORDER := $(SLOW_CORNER) typ_1p20V_25C $(FAST_CORNER)

.PHONY: eco2-estimate eco2 eco2-signoff
eco2-estimate: $(ECO2)/estimate.txt

$(ECO2_STAMPS)/estimate: $(ECO2_START) $(ECO2_PARASITICS) $(ECO2_ACTIVITY) $(ECO_SIGNOFF_OUT)/layout/final.v \
  eco/recovery.py eco/recovery.tcl eco/reach.tcl eco/access.tcl flow/common.tcl $(TOP_SDC) constraints/mbf_top_shift.sdc FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(foreach corner,$(CORNERS),$(call eco2_libs,$(corner))),$(ECO2_CANDIDATES) $(ECO2_SELECT) $(ECO2_ACCESS) $(LAYOUT_VERSION))
$(ECO2)/estimate.txt: $(ECO2_STAMPS)/estimate
	rm -rf $(ECO2)/select
	mkdir -p $(ECO2)/select
	$(PYTHON) eco/recovery.py candidates --def $(ECO)/final.def $(addprefix --lef ,$(ECO2_LEFS)) \
	  --liberty $(call cell_lib,$(SLOW_CORNER)) $(ECO2_CANDIDATES) \
	  --output $(ECO2)/select/candidates.txt --held $(ECO2)/select/held.txt --trees $(ECO2)/select/trees.txt
	$(ECO2_LAYOUT) $(ECO2_ACCESS) ECO_DIR=eco ECO_START=$(ECO)/final.odb RECOVERY_TREES=$(ECO2)/select/trees.txt \
	  RECOVERY_CANDIDATES=$(ECO2)/select/candidates.txt RECOVERY_REPAIR_NAMES='$(ECO2_REPAIR_NAMES)' \
	  RECOVERY_BLOCKED=$(ECO2)/select/blocked.txt $(call run_layout,eco/reach.tcl,$(ECO2)/select/reach.log)
	grep -E '^candidates out of' $(ECO2)/select/reach.log
	$(PYTHON) eco/recovery.py select --sta '$(STA) -no_init -exit' --script eco/recovery.tcl --work $(ECO2)/select \
	  --netlist $(ECO_SIGNOFF_OUT)/layout/final.v --parasitics $(ECO_SIGNOFF_OUT)/parasitics \
	  --modes func shift --sdc $(TOP_SDC) constraints/mbf_top_shift.sdc --corners $(ECO2_CORNER_ORDER) \
	  --libs $(foreach corner,$(ECO2_CORNER_ORDER),'$(call eco2_libs,$(corner))') \
	  --def $(ECO)/final.def $(addprefix --lef ,$(ECO2_LEFS)) \
	  --candidates $(ECO2)/select/candidates.txt --blocked $(ECO2)/select/blocked.txt \
	  --held $(ECO2)/select/held.txt $(ECO2_SELECT)
	$(ECO2_POWER) RECOVERY_CHANGES=$(ECO2)/select/none.txt RECOVERY_REPORT=$(ECO2)/select/power_before_cells.txt \
	  RECOVERY_POWER=$(ECO2)/select/power_before.txt $(STA) -no_init -exit eco/recovery.tcl > $(ECO2)/select/power_before.log 2>&1 \
	  || { tail -n 5 $(ECO2)/select/power_before.log; exit 1; }
	$(ECO2_POWER) RECOVERY_CHANGES=$(ECO2)/select/changes.txt RECOVERY_REMOVALS=$(ECO2)/select/removals.txt \
	  RECOVERY_SPEF=$(ECO2)/select/typ_1p20V_25C.spef RECOVERY_REPORT=$(ECO2)/select/power_after_cells.txt \
	  RECOVERY_POWER=$(ECO2)/select/power_after.txt $(STA) -no_init -exit eco/recovery.tcl > $(ECO2)/select/power_after.log 2>&1 \
	  || { tail -n 5 $(ECO2)/select/power_after.log; exit 1; }
	$(PYTHON) eco/recovery.py estimate --def $(ECO)/final.def $(addprefix --lef ,$(ECO2_LEFS)) \
	  --changes $(ECO2)/select/changes.txt --removals $(ECO2)/select/removals.txt --modules $(ECO2)/select/modules.txt \
	  --power-before $(ECO2)/select/power_before.txt --power-after $(ECO2)/select/power_after.txt \
	  --report $@.new --nets $(ECO2)/select/nets.txt --cells $(ECO2)/select/cells.txt
	mv $@.new $@

# Power of each cell at sign-off's power corner, with the workload's
# activity from ECO 1's sign-off run.
ECO2_POWER = touch $(ECO2)/select/none.txt; RECOVERY_LIBS='$(call eco2_libs,typ_1p20V_25C)' \
  RECOVERY_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v RECOVERY_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
  RECOVERY_SDC=$(TOP_SDC) RECOVERY_LIMITS='clk 0.75 aclk 1.5' RECOVERY_CHECKS=hold RECOVERY_DERATE=0.05 \
  RECOVERY_HOLD_MARGIN=0.05 RECOVERY_ACTIVITY=$(ECO2_ACTIVITY)

# layout
# The recovery is written under the names of ECO 1's repair stage, so that
# ECO 1's route and final scripts run on it as they are: the changed nets
# are routed around every held wire with the same clock spacing, keep-outs
# and antenna repair, spliced, checked, and given fillers and metal fill.
ECO2_LAYOUT = $(subst RESULTS_DIR=$(abspath $(ECO)),RESULTS_DIR=$(abspath $(ECO2)),$(ECO_LAYOUT))
ECO2_RECOVER := ECO_DIR=eco ECO_START=$(ECO)/final.odb ECO_CLOCK_LEAF=$(ECO)/1_patch_clock_leaf.txt \
  RECOVERY_CHANGES=$(ECO2)/select/changes.txt RECOVERY_REMOVALS=$(ECO2)/select/removals.txt \
  RECOVERY_CELLS=$(ECO2)/select/cells.txt RECOVERY_TREES=$(ECO2)/select/trees.txt \
  RECOVERY_CRITICAL=$(ECO2)/select/critical.txt $(ECO2_ACCESS)

$(ECO2_STAMPS)/2_repair: $(ECO2)/estimate.txt $(ECO2_START) eco/recover.tcl eco/access.tcl flow/common.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(wildcard $(ECO2)/select/*.txt) $(ECO_FROZEN) $(ECO_SDC),$(ECO2_LAYOUT) $(ECO2_RECOVER) $(LAYOUT_VERSION))
$(ECO2)/2_repair.odb: $(ECO2_STAMPS)/2_repair
	$(ECO2_LAYOUT) $(ECO2_RECOVER) $(call run_layout,eco/recover.tcl,$(ECO2)/2_repair.log)
	grep -E '^(fillers taken out|cells resized|stage)' $(ECO2)/2_repair.log

$(ECO2_STAMPS)/3_route: $(ECO2)/2_repair.odb eco/route.tcl eco/splice.py eco/routed.tcl eco/clock_spacing.tcl flow/common.tcl flow/top/setup.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(ECO_FROZEN) $(ECO_FROZEN_HOLD) $(ECO_SDC),$(ECO2_LAYOUT) $(TOP_TIMING) $(ECO_ROUTE_SETTINGS) $(LAYOUT_VERSION))
$(ECO2)/3_route.odb: $(ECO2_STAMPS)/3_route
	$(ECO2_LAYOUT) $(ECO_ROUTE_SETTINGS) $(call run_layout,eco/route.tcl,$(ECO2)/3_route_scratch.log)
	grep -E '^(held|nets of the resets|antenna violations|router markers|stage)' $(ECO2)/3_route_scratch.log
	$(PYTHON) eco/splice.py --base $(ECO2)/2_repair.def --wires $(ECO2)/3_route_scratch.def \
	  --nets $(ECO2)/3_route_nets.txt --cells $(ECO2)/3_route_diodes.txt \
	  --output $(ECO2)/3_route_spliced.def
	$(ECO2_LAYOUT) $(TOP_TIMING) $(ECO_ROUTE_SETTINGS) $(call run_layout,eco/routed.tcl,$(ECO2)/3_route.log)
	grep -E '^(router violations|clock spacing|clock arrival|new paths|stage)' $(ECO2)/3_route.log

ECO2_FINAL := $(TOP_FINAL) FILL_PREFIX=ECO2_FILLER_
$(ECO2_STAMPS)/final: $(ECO2)/3_route.odb eco/final.tcl flow/common.tcl flow/top/setup.tcl flow/metal_fill.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(ECO_FROZEN) $(ECO_FROZEN_HOLD) $(ECO_SDC) $(PLATFORM_DIR)/fill.json,$(ECO2_LAYOUT) $(TOP_TIMING) $(ECO2_FINAL) $(LAYOUT_VERSION))
$(ECO2)/final.def: $(ECO2_STAMPS)/final
	$(ECO2_LAYOUT) $(TOP_TIMING) $(ECO2_FINAL) $(call run_layout,eco/final.tcl,$(ECO2)/final.log)
	grep -E '^(fillers restored|stage)' $(ECO2)/final.log
	cat $(ECO2)/reports/final_figures.txt
$(ECO2)/final.v $(ECO2)/final.odb: $(ECO2)/final.def

eco2: $(ECO2)/final.gds
$(ECO2_STAMPS)/gds: $(ECO2)/final.def flow/top/stream.py $(ECO_GDS_CELLS) FORCE
	@$(call stamp,$(filter-out FORCE,$^) $(ECO_GDS_CELLS),$(ECO_GDS_CELLS) $(KLAYOUT_VERSION))
$(ECO2)/final.gds: $(ECO2_STAMPS)/gds
	klayout -b -r flow/top/stream.py -rd def_file=$(ECO2)/final.def -rd gds_file=$@ \
	  -rd lef_files='$(ECO2_LEFS)' -rd cell_files='$(ECO_GDS_CELLS)' \
	  -rd technology=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  > $(ECO2)/stream.log 2>&1 || { tail -n 20 $(ECO2)/stream.log; exit 1; }
	tail -n 1 $(ECO2)/stream.log

# checks
ECO2_SIGNOFF := signoff/mbf_top_eco2.toml
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/mbf_top_eco2
.PHONY: eco2-recovery-check eco2-recovery-check-broken scan-shift-eco2 flat-timing-eco2 check-floorplan-eco2 eco-compare ci-signoff-eco2
eco2-signoff: $(ECO2)/final.gds
	signoff run $(ECO2_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF_OUT) | tee $(ECO2)/signoff.log
	tail -n 1 $(ECO2)/signoff.log | grep -q '^SIGNOFF PASS'

# ECO 2's rules on its sign-off outputs: every resized cell's paths and
# every joined net at the slow corner's setup limit in both modes, and
# their hold at the flow's hold margin at every corner; then each mode's
# and corner's worst slack against ECO 1's sign-off run, within 10 ps.
ECO2_CHECK_ARGS := --limit-clocks clk aclk --limits 0.75 1.5 --derate 0.05 --hold-margin 0.05 --tolerance 0.010 $(ECO2_RULES)
eco2-recovery-check: $(ECO2)/final.def
	$(PYTHON) eco/recovery.py check --sta '$(STA) -no_init -exit' --script eco/recovery.tcl --work $(ECO2)/check \
	  --netlist $(ECO2_SIGNOFF_OUT)/layout/final.v --parasitics $(ECO2_SIGNOFF_OUT)/parasitics \
	  --modes func shift --sdc $(TOP_SDC) constraints/mbf_top_shift.sdc --corners $(ECO2_CORNER_ORDER) \
	  --libs $(foreach corner,$(ECO2_CORNER_ORDER),'$(call eco2_libs,$(corner))') \
	  --changes $(ECO2)/2_repair_changes.txt --removals $(ECO2)/select/removals.txt --removed $(ECO2)/2_repair_removed.txt \
	  --before $(ECO_SIGNOFF_OUT)/report.json --after $(ECO2_SIGNOFF_OUT)/report.json $(ECO2_CHECK_ARGS)

# The same check on ECO 1's top, with its worst path's cells named as
# resized: it must fail.
eco2-recovery-check-broken: $(ECO2)/final.def
	$(PYTHON) eco/recovery.py check --broken --sta '$(STA) -no_init -exit' --script eco/recovery.tcl --work $(ECO2)/check_broken \
	  --netlist $(ECO_SIGNOFF_OUT)/layout/final.v --parasitics $(ECO_SIGNOFF_OUT)/parasitics \
	  --modes func shift --sdc $(TOP_SDC) constraints/mbf_top_shift.sdc --corners $(ECO2_CORNER_ORDER) \
	  --libs $(foreach corner,$(ECO2_CORNER_ORDER),'$(call eco2_libs,$(corner))') \
	  --changes $(ECO2)/2_repair_changes.txt --removals $(ECO2)/select/removals.txt --removed $(ECO2)/2_repair_removed.txt \
	  --before $(ECO_SIGNOFF_OUT)/report.json --after $(ECO_SIGNOFF_OUT)/report.json $(ECO2_CHECK_ARGS)

ECO2_SCAN_SHIFT = $(subst --chains $(TOP)/scan_chains.txt,--chains $(ECO)/scan_chains.txt,$(subst \
  --netlist $(TOP)/final.v,--netlist $(ECO2)/final.v,$(TOP_SCAN_SHIFT)))
scan-shift-eco2: $(ECO2)/scan_shift/pass
$(ECO2)/scan_shift/pass: $(ECO2)/final.v $(ECO)/scan_chains.txt scripts/scan_shift.py
	mkdir -p $(@D)
	SIMULATE_4STATE="$(SIMULATE_4STATE)" $(ECO2_SCAN_SHIFT) --build $(ECO2)/scan_shift | tee $@.log
	mv $@.log $@

flat-timing-eco2:
	$(MAKE) --no-print-directory flat-timing-top TOP_SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) FLAT_OUT=$(ECO2)/flat

check-floorplan-eco2: $(ECO2)/final.def
	$(PYTHON) scripts/check_floorplan.py top --def $(ECO2)/final.def --chains \
	  --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(TOP_SRAM_LEF) --lef $(TOP_TILE_LEF) \
	  $(addprefix --setting ,$(filter CORE_UTILIZATION=% MIN_ROUTING_LAYER=% MAX_ROUTING_LAYER=%,$(TOP_LAYOUT) $(TOP_FLOORPLAN)))

# ECO 1's top against ECO 2's, as ECO 1's comparison does it
eco-compare:
	$(PYTHON) eco/compare.py --frozen-def $(ECO)/final.def --eco-def $(ECO2)/final.def \
	  --frozen-parasitics $(ECO_SIGNOFF_OUT)/parasitics --eco-parasitics $(ECO2_SIGNOFF_OUT)/parasitics \
	  --frozen-flat $(ECO)/flat --eco-flat $(ECO2)/flat --changed $(ECO2)/3_route_cells.txt \
	  --routed $(ECO2)/3_route_nets.txt \
	  --report $(ECO2)/compare.txt

# the lock and design checks of ECO 2's configuration, for CI; its bench
# is ECO 1's, which ci-signoff-eco runs
ci-signoff-eco2: $(ECO)/design.json
	signoff run $(ECO2_SIGNOFF) --only lock,design -j $(THREADS) --out $(BUILD)/signoff/ci_eco2

# Causes of the frozen endpoints that moved by more than 10 ps, for the run
# record: what ECO 2 put on each one's worst path in functional mode, setup
# at the slow corner and hold at the fast one. A report, read by hand.
.PHONY: eco-causes
eco-causes:
	@for view in $(SLOW_CORNER):max $(FAST_CORNER):min; do corner=$${view%:*}; path=$${view#*:}; \
	  case $$corner in $(SLOW_CORNER)) sram=$(TOP_SRAM_LIB);; *) sram=$(TOP_SRAM_FAST_LIB);; esac; \
	  awk -v head="func_$$corner:" '$$1 == head {on = 1; next} /^[^ ]/ {on = 0} on {print $$1}' \
	    $(ECO2)/compare.txt > $(ECO2)/causes_$$corner.ends; \
	  FLAT_LIBS="$(call cell_lib,$$corner) $$sram" FLAT_SDC=$(TOP_SDC) \
	  FLAT_TOP_NETLIST=$(ECO2_SIGNOFF_OUT)/layout/final.v FLAT_TOP_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/$$corner.spef \
	  FLAT_BLOCK=mbf_tile FLAT_BLOCK_NETLIST=$(TILE_SIGNOFF_OUT)/layout/final.v \
	  FLAT_BLOCK_SPEF=$(TILE_SIGNOFF_OUT)/parasitics/$$corner.spef \
	  CAUSES_ENDS=$(ECO2)/causes_$$corner.ends CAUSES_PATH=$$path CAUSES_RESIZED=$(ECO2)/2_repair_changes.txt \
	  CAUSES_JOINED=$(ECO2)/check/removals.txt CAUSES_ROUTED=$(ECO2)/3_route_nets.txt \
	  CAUSES_REPORT=$(ECO2)/causes_$$corner.txt \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit eco/causes.tcl > $(ECO2)/causes_$$corner.log 2>&1 \
	  || { tail -n 5 $(ECO2)/causes_$$corner.log; exit 1; }; \
	  grep '^CAUSES' $(ECO2)/causes_$$corner.log; \
	done

# the README's picture of the routed top that ships, drawn small
.PHONY: readme-picture-eco2
readme-picture-eco2: $(ECO2)/final.def flow/picture.tcl
	IMAGE_WIDTH=800 $(call top_picture,$(ECO2)/final.def,runs/mbf_top_routed.png)
