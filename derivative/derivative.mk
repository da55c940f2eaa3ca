# Six-beam derivative: ECO 1's sources at six beams, the tile and the top laid out in outlines of their own

DERIVATIVE := $(BUILD)/derivative
DERIVATIVE_SRC := $(DERIVATIVE)/src
DERIVATIVE_STAMPS := $(DERIVATIVE)/stamps
DERIVATIVE_PATCHES := eco/firings.patch derivative/six_beams.patch
TILE6 := $(BUILD)/mbf_tile6
TOP6 := $(BUILD)/mbf_top6
TILE6_SIGNOFF := signoff/mbf_tile6.toml
TOP6_SIGNOFF := signoff/mbf_top6.toml

# patched sources
# The frozen sources are copied, ECO 1's patch and the six-beam patch are
# applied in that order, and the bench's case files are written again by
# the model for six beams. The design files for sign-off point into the
# copy: build/derivative/design.json for the top and tile_design.json for
# the tile, both generated here.
$(DERIVATIVE_STAMPS)/src: $(ECO_SOURCES) designs/mbf_tile.json $(DERIVATIVE_PATCHES) eco/design.py FORCE
	@$(call stamp,$(filter-out FORCE,$^))
$(DERIVATIVE)/design.json: $(DERIVATIVE_STAMPS)/src
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp --parents $(ECO_SOURCES) designs/mbf_tile.json $(DERIVATIVE_SRC)
	for patch in $(DERIVATIVE_PATCHES); do patch -d $(DERIVATIVE_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(DERIVATIVE_SRC) && $(PYTHON) model/mbf_cases.py --beams 6 > $(abspath $(DERIVATIVE))/cases.log
	tail -n 1 $(DERIVATIVE)/cases.log
	$(PYTHON) eco/design.py --design designs/mbf_tile.json --source $(DERIVATIVE_SRC) --output $(DERIVATIVE)/tile_design.json
	$(PYTHON) eco/design.py --design design.json --source $(DERIVATIVE_SRC) --output $@
$(DERIVATIVE)/tile_design.json: $(DERIVATIVE)/design.json

.PHONY: derivative-src
derivative-src: $(DERIVATIVE)/design.json

# tile
# The tile's stage scripts and settings in a folder of their own, with a
# spine that makes three tiles as wide as the die allows (doc/plan.rst,
# "Six-beam derivative"). The tile's RTL is the same as the released one's.
TILE6_MAKE := $(MAKE) --no-print-directory DERIVATIVE_INNER=1 TILE=$(TILE6) TILE_SPINE=550 TILE_SIGNOFF=$(TILE6_SIGNOFF)
.PHONY: tile6 views-tile6
tile6: $(DERIVATIVE)/design.json
	$(TILE6_MAKE) gds-tile
views-tile6: tile6
	$(TILE6_MAKE) views-tile

# top synthesis
# The top's script and settings on the patched RTL, with the derivative
# tile's views.
DERIVATIVE_RTL := $(addprefix $(DERIVATIVE_SRC)/,$(TOP_RTL))
DERIVATIVE_SYNTH_DIR := $(DERIVATIVE)/synth
DERIVATIVE_SYNTH_VIEWS := $(subst $(BUILD)/mbf_tile/,$(TILE6)/,$(TOP_SYNTH_VIEWS))
DERIVATIVE_SYNTH = $(subst $(BUILD)/mbf_tile/,$(TILE6)/,$(subst SYNTH_OUT=$(SYNTH_TOP_DIR),SYNTH_OUT=$(DERIVATIVE_SYNTH_DIR),$(subst \
  SYNTH_RTL='$(TOP_RTL)',SYNTH_RTL='$(DERIVATIVE_RTL)',$(TOP_SYNTH))))
.PHONY: synth-top6
synth-top6: $(DERIVATIVE_SYNTH_DIR)/synth.v

$(DERIVATIVE_STAMPS)/synth: $(DERIVATIVE)/design.json views-tile6 tools/synth.tcl FORCE
	@$(call stamp,$(DERIVATIVE_RTL) $(DERIVATIVE_SYNTH_VIEWS) tools/synth.tcl,$(DERIVATIVE_SYNTH) $(SYNTHESIS_VERSION))
$(DERIVATIVE_SYNTH_DIR)/synth.v: $(DERIVATIVE_STAMPS)/synth
	mkdir -p $(@D)
	$(DERIVATIVE_SYNTH) $(call run_synthesis,$(DERIVATIVE_SYNTH_DIR)/synth.log)

# top
# The spine's sizes in um. Each strip's height comes from the nets that
# cross its busiest cut, at 4 tracks per um (Metal3 and Metal5 at 0.85 of
# a 0.42 um pitch). The north strip carries the feed from its repeater to
# the north tiles (110 bits), the configuration bus (36), the sums of the
# west and middle tiles on their way east (68) and the AXI slave's request
# and response (about 80), about 300 nets, and it keeps 10 um halos on both
# sides. The south strip carries the same without the AXI side. The centre
# strip gets the rest of the spine, at least CENTRE_STRIP_MIN. It holds
# capture and demodulation at its west end, the write and read registers
# of all eight banks with their tie cells, the feeder and the delay
# registers in its middle, and the collector at its east end.
# The SRAM rows are crossed only in their gaps, on Metal2 and Metal4, at
# 2.8 tracks per um. The middle gap takes the feed to its strip's repeater
# (110 nets), the configuration bus to the strip's tiles (36 and a write
# and read strobe each) and, in the north row, the AXI side between the
# slave and the registers (about 80), about 230 nets in all. The rows'
# ends and middle gaps stand over each other, so each of the centre
# strip's three units gets a column across both rows. Capture and
# demodulation take the west end's column beside the AFE pins, the feeder
# the middle gap's, and the collector the east end's beside the serializer
# pins, where it takes the north tiles' sums from the north strip and the
# south tiles' from the south strip without crossing a row.
# A feed repeater's region holds its 110 flops at about half the rows.
TOP6_FLOORPLAN := NORTH_STRIP=72 SOUTH_STRIP=64 CENTRE_STRIP_MIN=100 \
  SRAM_ROW_WEST_END=110 SRAM_ROW_EAST_END=150 SRAM_ROW_MIDDLE_GAP_MIN=120 REPEATER_LENGTH=300

# Recovery on the global routes, by ECO 2's rules: a cell takes a smaller
# drive where every pin that the change touches keeps a tenth of the
# period and the selection's margin of setup slack and the flow's hold
# margin, with the constraints' 5% derate, and its output nets keep within half
# the Liberty's capacitance and transition limits; cells on clock nets,
# reset trees and ports, registers and macros keep theirs.
TOP6_RECOVERY := RECOVER_SETUP_LIMIT=0.75 RECOVER_SETUP_MARGIN=0.1 \
  RECOVER_MAX_CAPACITANCE=0.3 RECOVER_MAX_TRANSITION=2.5074 RECOVER_RULE_SHARE=0.5 \
  RECOVER_RESET_ROOTS='rst_n aresetn u_reset_core.u_bypass/X u_reset_axi.u_bypass/X'

# The top's stage scripts and settings with the six-tile floorplan, the
# derivative's netlist and the derivative tile's views, in a folder of
# their own.
TOP6_MAKE := $(TILE6_MAKE) TOP=$(TOP6) TOP_NETLIST=$(DERIVATIVE_SYNTH_DIR)/synth.v \
  TOP_FLOORPLAN_SCRIPT=flow/top6/floorplan.tcl TOP_FLOORPLAN_SETTINGS="$(TOP6_FLOORPLAN)" TOP_SIGNOFF=$(TOP6_SIGNOFF) \
  TOP_GLOBAL_PLACE="$(TOP_GLOBAL_PLACE) REGION_PORTS='u_capture afe_* u_collector ser_*'" \
  TOP_GLOBAL_ROUTE="$(TOP_GLOBAL_ROUTE) $(TOP6_RECOVERY)" \
  TILE_SIGNOFF_OUT=$(BUILD)/signoff/mbf_tile6 TOP_SIGNOFF_OUT=$(BUILD)/signoff/mbf_top6
.PHONY: place-top6 route-top6 top6
place-top6: $(DERIVATIVE_SYNTH_DIR)/synth.v
	$(TOP6_MAKE) place-top
route-top6: $(DERIVATIVE_SYNTH_DIR)/synth.v
	$(TOP6_MAKE) $(TOP6)/6_1_global_route.odb
top6: $(DERIVATIVE_SYNTH_DIR)/synth.v
	$(TOP6_MAKE) gds-top

# sign-off and the project's own checks
# The tile's and the top's sign-off runs, then the floorplan and scan
# targets of both routed levels, the scan shift through every chain and
# flat timing across the levels, each by the shipped levels' recipes on the
# derivative's folders.
.PHONY: signoff-tile6 signoff-top6 check-floorplan-tile6 check-floorplan-top6 scan-shift-tile6 scan-shift-top6 \
  flat-timing-top6
signoff-tile6: tile6
	$(TILE6_MAKE) views-tile
	signoff run $(TILE6_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff-tile6.log
	tail -n 1 $(BUILD)/signoff-tile6.log | grep -q '^SIGNOFF PASS'

signoff-top6: top6
	signoff run $(TOP6_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff-top6.log
	tail -n 1 $(BUILD)/signoff-top6.log | grep -q '^SIGNOFF PASS'

check-floorplan-tile6: tile6
	$(TILE6_MAKE) check-floorplan-tile

check-floorplan-top6: top6
	$(TOP6_MAKE) check-floorplan-top-final

scan-shift-tile6: tile6
	$(TILE6_MAKE) scan-shift-tile

scan-shift-top6: top6
	$(TOP6_MAKE) scan-shift-top

flat-timing-top6: top6
	$(TOP6_MAKE) flat-timing-top

# hand-off
# The derivative's views in a folder of their own, by the shipped block's
# recipes and checks; make handoff and make handoff-broken take in the
# derivative's too.
HANDOFF6_MAKE := $(TOP6_MAKE) HANDOFF=$(BUILD)/handoff6 HANDOFF_LAYOUT=$(TOP6) \
  HANDOFF_SIGNOFF_TOP=$(BUILD)/signoff/mbf_top6 HANDOFF_SIGNOFF_TILE=$(BUILD)/signoff/mbf_tile6
.PHONY: handoff6 handoff6-broken
handoff6: top6
	$(HANDOFF6_MAKE) $(BUILD)/handoff6/MANIFEST.txt
handoff6-broken: handoff6
	$(HANDOFF6_MAKE) handoff-broken
ifeq ($(DERIVATIVE_INNER),)
handoff: handoff6
handoff-broken: handoff6-broken
endif

# The same views with the cells named after the derivative's levels, so
# that a chip can place it beside release 1.4, and with the constraints of
# the patched copy, in a folder of their own
HANDOFF6_RENAMED := $(BUILD)/handoff6_renamed
HANDOFF6_RENAMED_MAKE := $(HANDOFF6_MAKE) HANDOFF=$(HANDOFF6_RENAMED) HANDOFF_TOP_CELL=mbf_top6 HANDOFF_TILE_CELL=mbf_tile6 \
  HANDOFF_CONSTRAINTS=$(DERIVATIVE_SRC)/constraints
.PHONY: handoff6-renamed
handoff6-renamed: top6
	$(HANDOFF6_RENAMED_MAKE) $(HANDOFF6_RENAMED)/MANIFEST.txt handoff-broken

# The picture of the derivative's routed top beside the README's
.PHONY: readme-picture-top6
readme-picture-top6: top6
	$(TOP6_MAKE) README_PICTURE=runs/mbf_top6_routed.png readme-picture
include derivative/checks.mk
