# 150 MHz speed grade of the six-beam block: the derivative's sources with the grade's clocks, its tile and top in outlines of their own

GRADE := $(BUILD)/grade
GRADE_SRC := $(GRADE)/src
GRADE_STAMPS := $(GRADE)/stamps
GRADE_PATCHES := grade/clocks.patch
TILE6_150 := $(BUILD)/mbf_tile6_150
TOP6_150 := $(BUILD)/mbf_top6_150
TILE6_150_SIGNOFF := signoff/mbf_tile6_150.toml
TOP6_150_SIGNOFF := signoff/mbf_top6_150.toml
GRADE_SDC := $(GRADE_SRC)/constraints

# patched sources
# The derivative's patched copy is copied again and the grade's patches
# are applied to it: the clocks first, then what timing needs. The bench's
# case files come with the copy, since the function is the derivative's.
$(GRADE_STAMPS)/src: $(DERIVATIVE)/design.json $(GRADE_PATCHES) eco/design.py FORCE
	@$(call stamp,$(DERIVATIVE_STAMPS)/src $(filter-out FORCE $(DERIVATIVE)/design.json,$^))
$(GRADE)/design.json: $(GRADE_STAMPS)/src
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE)
	cp -r $(DERIVATIVE_SRC) $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	$(PYTHON) eco/design.py --design $(GRADE_SRC)/designs/mbf_tile.json --source $(GRADE_SRC) --output $(GRADE)/tile_design.json
	$(PYTHON) eco/design.py --design $(GRADE_SRC)/design.json --source $(GRADE_SRC) --output $@
$(GRADE)/tile_design.json: $(GRADE)/design.json

.PHONY: grade-src
grade-src: $(GRADE)/design.json

# tile
# The tile's stage scripts on the grade's RTL and constraints, in a folder
# of their own. The inner makes get TILE_RTL already in the copy.
GRADE_TILE_RTL := $(addprefix $(GRADE_SRC)/,$(patsubst $(GRADE_SRC)/%,%,$(TILE_RTL)))
TILE6_150_MAKE := $(MAKE) --no-print-directory DERIVATIVE_INNER=1 TILE=$(TILE6_150) TILE_SPINE=550 \
  TILE_RTL='$(GRADE_TILE_RTL)' TILE_SDC=$(GRADE_SDC)/mbf_tile_func.sdc TILE_SIGNOFF=$(TILE6_150_SIGNOFF)
.PHONY: tile6-150 views-tile6-150 place-tile6-150
place-tile6-150: $(GRADE)/design.json
	$(TILE6_150_MAKE) place-tile
tile6-150: $(GRADE)/design.json
	$(TILE6_150_MAKE) gds-tile
views-tile6-150: tile6-150
	$(TILE6_150_MAKE) views-tile

# top synthesis
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(TOP_RTL))
GRADE_SYNTH_DIR := $(GRADE)/synth
GRADE_SYNTH_VIEWS := $(subst $(BUILD)/mbf_tile/,$(TILE6_150)/,$(TOP_SYNTH_VIEWS))
GRADE_SYNTH = $(subst $(BUILD)/mbf_tile/,$(TILE6_150)/,$(subst SYNTH_OUT=$(SYNTH_TOP_DIR),SYNTH_OUT=$(GRADE_SYNTH_DIR),$(subst \
  SYNTH_RTL='$(TOP_RTL)',SYNTH_RTL='$(GRADE_RTL)',$(subst SYNTH_SDC=$(TOP_SYNTH_SDC),SYNTH_SDC=$(GRADE_SDC)/mbf_top_func.sdc,$(TOP_SYNTH)))))
.PHONY: synth-top6-150
synth-top6-150: $(GRADE_SYNTH_DIR)/synth.v

$(GRADE_STAMPS)/synth: $(GRADE)/design.json views-tile6-150 tools/synth.tcl FORCE
	@$(call stamp,$(GRADE_RTL) $(GRADE_SDC)/mbf_top_func.sdc $(GRADE_SYNTH_VIEWS) tools/synth.tcl,$(GRADE_SYNTH) $(SYNTHESIS_VERSION))
$(GRADE_SYNTH_DIR)/synth.v: $(GRADE_STAMPS)/synth
	mkdir -p $(@D)
	$(GRADE_SYNTH) $(call run_synthesis,$(GRADE_SYNTH_DIR)/synth.log)

# top
# The derivative's spine at the derivative's outline (run record
# grade-floorplan-1), with the west tiles' sum return registers beside the
# repeaters.
GRADE_FLOORPLAN := $(TOP6_FLOORPLAN) RETURN_BESIDE_REPEATER=1

# The chains pass the tiles west tile first, down the west column, east
# along the south row, up the east column and end on the north middle tile,
# whose scan pins lie right under the scan outputs' channel.
GRADE_SCAN_TILES := beam[0].u_tile beam[3].u_tile beam[4].u_tile beam[5].u_tile beam[2].u_tile beam[1].u_tile

# The core reset gets a tree of its own from the synchronizer: buffers of
# growing drive from the leaves up, at most eight loads each.
GRADE_RESET_TREE := RESET_TREE_ROOT=u_reset_core.u_bypass RESET_TREE_FANOUT=8 \
  RESET_TREE_CELLS='sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16'
TOP6_150_MAKE := $(TILE6_150_MAKE) TOP=$(TOP6_150) TOP_NETLIST=$(GRADE_SYNTH_DIR)/synth.v \
  TOP_SDC=$(GRADE_SDC)/mbf_top_func.sdc TOP_SDC_DIR=$(GRADE_SDC) \
  TOP_FLOORPLAN_SCRIPT=flow/top6/floorplan.tcl TOP_FLOORPLAN_SETTINGS="$(GRADE_FLOORPLAN)" TOP_SIGNOFF=$(TOP6_150_SIGNOFF) \
  TOP_GLOBAL_PLACE="$(TOP_GLOBAL_PLACE) REGION_PORTS='u_capture afe_* u_collector ser_*' REGION_CONES=1" \
  TOP_STITCH="$(TOP_STITCH) SCAN_TILE_ORDER='$(GRADE_SCAN_TILES)'" TOP_PLACE="$(TOP_PLACE) $(GRADE_RESET_TREE)" \
  TOP_CLOCK="$(TOP_CLOCK) SETUP_MARGIN=0.5" TOP_DETAIL_ROUTE="$(TOP_DETAIL_ROUTE) SETUP_MARGIN=0.8 REPAIR_PAST_UNREACHABLE=1" \
  TILE_SIGNOFF_OUT=$(BUILD)/signoff/mbf_tile6_150 TOP_SIGNOFF_OUT=$(BUILD)/signoff/mbf_top6_150
.PHONY: place-top6-150 route-top6-150 top6-150
place-top6-150: $(GRADE_SYNTH_DIR)/synth.v
	$(TOP6_150_MAKE) place-top
route-top6-150: $(GRADE_SYNTH_DIR)/synth.v
	$(TOP6_150_MAKE) $(TOP6_150)/6_1_global_route.odb
top6-150: $(GRADE_SYNTH_DIR)/synth.v
	$(TOP6_150_MAKE) gds-top

# sign-off and the project's own checks
# The tile's and the top's sign-off runs, then the floorplan and scan
# targets of both routed levels, the scan shift through every chain, flat
# timing across the levels and the four-state reset check of the grade's
# RTL, by the shipped levels' recipes on the grade's folders.
.PHONY: signoff-tile6-150 signoff-top6-150 check-floorplan-tile6-150 check-floorplan-top6-150 \
  scan-shift-tile6-150 scan-shift-top6-150 flat-timing-top6-150 xcheck-grade
signoff-tile6-150: tile6-150
	$(TILE6_150_MAKE) views-tile
	signoff run $(TILE6_150_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff-tile6-150.log
	tail -n 1 $(BUILD)/signoff-tile6-150.log | grep -q '^SIGNOFF PASS'

signoff-top6-150: top6-150
	signoff run $(TOP6_150_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff-top6-150.log
	tail -n 1 $(BUILD)/signoff-top6-150.log | grep -q '^SIGNOFF PASS'

check-floorplan-tile6-150: tile6-150
	$(TILE6_150_MAKE) check-floorplan-tile

check-floorplan-top6-150: top6-150
	$(TOP6_150_MAKE) check-floorplan-top-final

scan-shift-tile6-150: tile6-150
	$(TILE6_150_MAKE) scan-shift-tile

scan-shift-top6-150: top6-150
	$(TOP6_150_MAKE) scan-shift-top

flat-timing-top6-150: top6-150
	$(TOP6_150_MAKE) flat-timing-top

xcheck-grade: $(GRADE)/design.json
	SIMULATE_4STATE="$(SIMULATE_4STATE)" $(PYTHON) scripts/xcheck_reset.py --rtl $(GRADE_SRC)/rtl --build $(GRADE)/xcheck

# continuous integration
# Lock, design and bench of both levels on the grade's copy, the tile's
# early sign-off on its global placement, and the top's on its synthesized
# netlist, which reads the views of the routed tile.
.PHONY: ci-signoff-tile6-150 ci-signoff-top6-150 ci-early-tile6-150 ci-early-top6-150
ci-signoff-tile6-150: $(GRADE)/design.json
	signoff run $(TILE6_150_SIGNOFF) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_tile6_150

ci-signoff-top6-150: $(GRADE)/design.json
	signoff run $(TOP6_150_SIGNOFF) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_top6_150

ci-early-tile6-150: $(GRADE)/design.json
	$(TILE6_150_MAKE) $(TILE6_150)/ci/early.pass

ci-early-top6-150: synth-top6-150
	signoff run $(TOP6_150_SIGNOFF) --early $(GRADE_SYNTH_DIR)/synth.v

# The README's picture of the grade's routed top
.PHONY: readme-picture-top6-150
readme-picture-top6-150: top6-150
	$(TOP6_150_MAKE) README_PICTURE=runs/mbf_top6_150_routed.png readme-picture

# hand-off
# The grade's views in a folder of their own, by the shipped block's recipes
# and checks, with the cells named after the grade's levels in every view
# and the constraints of the grade's copy; make handoff and make
# handoff-broken take in the grade's too.
HANDOFF6_150_MAKE := $(TOP6_150_MAKE) HANDOFF=$(BUILD)/handoff6_150 HANDOFF_LAYOUT=$(TOP6_150) \
  HANDOFF_SIGNOFF_TOP=$(BUILD)/signoff/mbf_top6_150 HANDOFF_SIGNOFF_TILE=$(BUILD)/signoff/mbf_tile6_150 \
  HANDOFF_TOP_CELL=mbf_top6_150 HANDOFF_TILE_CELL=mbf_tile6_150 HANDOFF_CONSTRAINTS=$(GRADE_SDC)
.PHONY: handoff6-150 handoff6-150-broken
handoff6-150: top6-150
	$(HANDOFF6_150_MAKE) $(BUILD)/handoff6_150/MANIFEST.txt
handoff6-150-broken: handoff6-150
	$(HANDOFF6_150_MAKE) handoff-broken
ifeq ($(DERIVATIVE_INNER),)
handoff: handoff6-150
handoff-broken: handoff6-150-broken
endif
