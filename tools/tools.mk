# Synthesis, layout, simulation and equivalence tools, and the recipes that call them

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Every run takes this many threads.
THREADS := 6

# Versions join the content stamps, so a new tool reruns its steps.
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>/dev/null | head -n 1) $(shell sha256sum tools/layout_commands.tcl | cut -c1-16)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null)

# Synthesis of one level: $(call run_synthesis,LOG), with the SYNTH_*
# variables of tools/synth.tcl given on the same line. The estimate of the
# layout, the counts and the copies kept apart are printed from the log.
run_synthesis = SYNTH_THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1 \
  || { tail -n 30 $(1); exit 1; }; \
  grep -E 'FLOW-040|^cells|^area|^worst|kept apart' $(1)

# One layout stage: $(call run_layout,SCRIPT,LOG), with the stage's
# settings given before it on the same line. The layout tool's own commands
# that the scripts use are in layout_commands.tcl.
run_layout = LAYOUT_COMMANDS=tools/layout_commands.tcl $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -n 30 $(2); exit 1; }

# Equivalence of a netlist with the RTL: $(call run_equivalence,NETLIST,FOLDER),
# with the EQUIV_* variables of tools/equivalence.sh on the same line.
run_equivalence = EQUIV_THREADS=$(THREADS) tools/equivalence.sh $(1) $(2)

# Four-state simulation from unknown register contents, for the reset check
SIMULATE_4STATE := $(SIMULATOR) sim --seed 1

# Testbench runs outside sign-off, such as ECO 1's FIRINGS wrap. Both
# thread counts are set because the simulator otherwise takes every core.
SIMULATE_BENCH := $(SIMULATOR) sim --seed 1 --threads $(THREADS) --build-threads $(THREADS)

# The layout tool's summary lines in a stage log: the clock tree's buffers,
# latency and skew, global-route overflow and wire, the router's violation
# counts, antennas, wiring faults, the stage's time and the flow's own lines.
layout_excerpt = grep -E 'CTS-0(017|018|901)|CTS-09(12|27|28)|GRT-9038|GRT-9011|GRT-0018|DRT-0199|ANT-000[12]|GRT-0302|DRT-9905|^stage |^clock insertion|^router violations|^worst slack' $(1) || true

# The four tools must be installed; CI checks before it starts.
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
