# Hand-off views of the routed top for chip integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/mbf_top
HANDOFF_STA := sta

# Every hand-off session takes four threads.
$(HANDOFF)/%: private THREADS := 4

HANDOFF_FILES := mbf_top.gds mbf_top.lef mbf_top.v mbf_top_func.sdc mbf_top_shift.sdc \
  $(CORNERS:%=mbf_top_func_%.sdc) $(CORNERS:%=mbf_top_%.lib) $(CORNERS:%=mbf_top_%.spef) afe_pins.csv ser_pins.csv \
  mbf_tile/mbf_tile.gds mbf_tile/mbf_tile.lef mbf_tile/mbf_tile.v $(CORNERS:%=mbf_tile/mbf_tile_%.lib)
HANDOFF_CHECKS := $(HANDOFF_WORK)/lef.pass $(HANDOFF_WORK)/views.pass

.PHONY: handoff handoff-broken
handoff: $(HANDOFF)/MANIFEST.txt $(HANDOFF_CHECKS)

# copies
# $(call handoff_copy,FILE,SOURCE) copies SOURCE to FILE in the hand-off
# folder whenever its content changes.
define handoff_copy
$(HANDOFF_STAMPS)/$(subst /,_,$(1)): $(2) FORCE
	@$$(call stamp,$(2))
$(HANDOFF)/$(1): $(HANDOFF_STAMPS)/$(subst /,_,$(1))
	mkdir -p $$(@D)
	cp $(2) $$@
endef
$(eval $(call handoff_copy,mbf_top.gds,$(TOP)/final.gds))
$(eval $(call handoff_copy,mbf_top.v,$(TOP)/final.v))
$(eval $(call handoff_copy,mbf_top_func.sdc,constraints/mbf_top_func.sdc))
$(eval $(call handoff_copy,mbf_top_shift.sdc,constraints/mbf_top_shift.sdc))
$(eval $(call handoff_copy,mbf_tile/mbf_tile.gds,$(TILE)/final.gds))
$(eval $(call handoff_copy,mbf_tile/mbf_tile.lef,$(TILE)/views/mbf_tile.lef))
$(eval $(call handoff_copy,mbf_tile/mbf_tile.v,$(TILE)/final.v))
$(foreach corner,$(CORNERS),$(eval $(call handoff_copy,mbf_tile/mbf_tile_$(corner).lib,$(TILE)/views/mbf_tile_$(corner).lib)))

# LEF abstract
HANDOFF_ABSTRACT := TOP_DB=$(TOP)/final.odb OBSTRUCTION_LAYERS='Metal1 Metal2 Metal3 Metal4 Metal5' \
  SUPPLY_LAYER=TopMetal1
$(HANDOFF_STAMPS)/lef: $(TOP)/final.odb flow/handoff/abstract.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(HANDOFF_ABSTRACT) $(LAYOUT_VERSION))
$(HANDOFF)/mbf_top.lef: $(HANDOFF_STAMPS)/lef
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ABSTRACT) LEF_FILE=$@ $(call run_layout,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	grep -E '^(obstruction|supply pin|abstract)' $(HANDOFF_WORK)/abstract.log

# parasitics
# The sign-off run's extraction, where that run is of the same layout; the
# DEFs are compared without their comment lines. Otherwise the routed top is
# extracted here with the platform's rules, the same for every corner.
HANDOFF_SIGNOFF_FILES := $(wildcard $(HANDOFF_SIGNOFF)/layout/final.def $(CORNERS:%=$(HANDOFF_SIGNOFF)/parasitics/%.spef))
HANDOFF_EXTRACT := TOP_DB=$(TOP)/final.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
$(HANDOFF_STAMPS)/spef_%: $(TOP)/final.odb $(TOP)/final.def $(HANDOFF_SIGNOFF_FILES) flow/handoff/parasitics.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(HANDOFF_EXTRACT) $(HANDOFF_SIGNOFF) $* $(LAYOUT_VERSION))
$(HANDOFF)/mbf_top_%.spef: $(HANDOFF_STAMPS)/spef_%
	mkdir -p $(HANDOFF_WORK)
	if [ -f $(HANDOFF_SIGNOFF)/parasitics/$*.spef ] && [ -f $(HANDOFF_SIGNOFF)/layout/final.def ] \
	  && cmp -s <(grep -v '^#' $(TOP)/final.def) <(grep -v '^#' $(HANDOFF_SIGNOFF)/layout/final.def); then \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@; \
	  echo "$*: parasitics of the sign-off run in $(HANDOFF_SIGNOFF)"; \
	else \
	  $(HANDOFF_EXTRACT) SPEF_FILE=$@ $(call run_layout,flow/handoff/parasitics.tcl,$(HANDOFF_WORK)/parasitics_$*.log); \
	  echo "$*: parasitics extracted from $(TOP)/final.odb"; \
	fi
.PRECIOUS: $(HANDOFF_STAMPS)/spef_%

# timing views
# One session a corner, with that corner's cells, SRAM and tile views and
# parasitics alone, from the functional constraints without the port
# drivers. The constraints as that session read them are handed off too,
# with each port budget resolved to a reference pin, so that they can be
# read without the sign-off command's SDC procedures. The kit
# characterizes the SRAM's fast corner at -55 C.
handoff_sram_lib = $(SRAM_DIR)/lib/$(SRAM)_$(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1)).lib
HANDOFF_CHECK_PORTS := ser_data[0] s_axi_rdata[0]
HANDOFF_VIEWS := TOP_DB=$(TOP)/final.odb DESIGN_NAME=mbf_top SDC_FILE=constraints/mbf_top_func.sdc \
  ABSTRACT_VIEW=1 VIEW_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK) CHECK_PORTS='$(HANDOFF_CHECK_PORTS)'
define handoff_view
$(HANDOFF_STAMPS)/view_$(1): $(TOP)/final.odb $(HANDOFF)/mbf_top_$(1).spef constraints/mbf_top_func.sdc \
  $(call cell_lib,$(1)) $(call handoff_sram_lib,$(1)) $(TILE)/views/mbf_tile_$(1).lib flow/handoff/views.tcl FORCE
	@$$(call stamp,$$(filter-out FORCE,$$^),$(HANDOFF_VIEWS) $(1) $$(LAYOUT_VERSION))
$(HANDOFF)/mbf_top_$(1).lib: $(HANDOFF_STAMPS)/view_$(1)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_VIEWS) CORNER=$(1) SPEF_FILE=$(HANDOFF)/mbf_top_$(1).spef \
	  LIB_FILES='$(call cell_lib,$(1)) $(call handoff_sram_lib,$(1)) $(TILE)/views/mbf_tile_$(1).lib' \
	  $$(call run_layout,flow/handoff/views.tcl,$(HANDOFF_WORK)/view_$(1).log)
	grep -E '^(driving cells|clock-to-output)' $(HANDOFF_WORK)/view_$(1).log
$(HANDOFF_WORK)/mbf_top_$(1).arrivals: $(HANDOFF)/mbf_top_$(1).lib
$(HANDOFF)/mbf_top_func_$(1).sdc: $(HANDOFF)/mbf_top_$(1).lib
	cp $(HANDOFF_WORK)/mbf_top_$(1)_read.sdc $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call handoff_view,$(corner))))

# pin order
# West and east interfaces, south to north along their edges.
HANDOFF_PINS_afe := --prefix afe_ --edge west
HANDOFF_PINS_ser := --prefix ser_ --edge east
$(HANDOFF_STAMPS)/pins_%: $(TOP)/final.def scripts/pin_order.py FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(HANDOFF_PINS_$*))
$(HANDOFF)/%_pins.csv: $(HANDOFF_STAMPS)/pins_%
	$(PYTHON) scripts/pin_order.py --def $(TOP)/final.def $(HANDOFF_PINS_$*) --out $@
.PRECIOUS: $(HANDOFF_STAMPS)/pins_%

# checks
# OpenROAD reads the abstract beside the routed DEF, and OpenSTA reads every
# timing view, one corner each.
HANDOFF_CHECK_LEF := TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  MACRO_LEFS='$(SRAM_DIR)/lef/$(SRAM).lef $(TILE)/views/mbf_tile.lef' DEF_FILE=$(TOP)/final.def \
  DESIGN_NAME=mbf_top OBSTRUCTION_LAYERS='Metal1 Metal2 Metal3 Metal4 Metal5' SUPPLY_LAYER=TopMetal1 \
  FREE_LAYERS=TopMetal2
HANDOFF_CHECK_VIEWS := DESIGN_NAME=mbf_top CORNERS='$(CORNERS)' CHECK_PORTS='$(HANDOFF_CHECK_PORTS)' \
  CHECK_CLOCKS='clk 7.5 aclk 15' CHECK_LOAD=0.010 CHECK_TOLERANCE=0.02 ARRIVAL_DIR=$(HANDOFF_WORK)
handoff_check_lef = $(HANDOFF_CHECK_LEF) BLOCK_LEF=$(1) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/check_lef.tcl > $(2) 2>&1
handoff_check_views = $(HANDOFF_CHECK_VIEWS) VIEW_DIR=$(1) WORK_DIR=$(dir $(2)) \
  $(HANDOFF_STA) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/check_views.tcl > $(2) 2>&1

$(HANDOFF_STAMPS)/check_lef: $(HANDOFF)/mbf_top.lef $(TOP)/final.def $(TILE)/views/mbf_tile.lef \
  flow/handoff/check_lef.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(HANDOFF_CHECK_LEF))
$(HANDOFF_WORK)/lef.pass: $(HANDOFF_STAMPS)/check_lef
	$(call handoff_check_lef,$(HANDOFF)/mbf_top.lef,$(HANDOFF_WORK)/lef.log) || { tail -n 20 $(HANDOFF_WORK)/lef.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/lef.log | tee $@

$(HANDOFF_STAMPS)/check_views: $(CORNERS:%=$(HANDOFF)/mbf_top_%.lib) $(CORNERS:%=$(HANDOFF_WORK)/mbf_top_%.arrivals) \
  flow/handoff/check_views.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(HANDOFF_CHECK_VIEWS))
$(HANDOFF_WORK)/views.pass: $(HANDOFF_STAMPS)/check_views
	$(call handoff_check_views,$(HANDOFF),$(HANDOFF_WORK)/views.log) || { tail -n 20 $(HANDOFF_WORK)/views.log; exit 1; }
	grep -E '^[a-z]+_[0-9p]+V_' $(HANDOFF_WORK)/views.log
	tail -n 1 $(HANDOFF_WORK)/views.log | tee $@

# manifest
$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_CHECKS)
	cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
	done > $(@F).new
	{ echo "Hand-off views of mbf_top: bytes, sha256, file"; cat $@.new; } > $@
	rm $@.new
	cat $@

# Each check on a bad input must fail: an AFE pin moved to the north edge,
# a DEF that is missing, an obstruction on TopMetal2, and the slow view
# given as the fast one.
HANDOFF_BROKEN := $(HANDOFF_WORK)/broken
handoff-broken: private THREADS := 4
handoff-broken: $(TOP)/final.def $(HANDOFF)/mbf_top.lef $(CORNERS:%=$(HANDOFF)/mbf_top_%.lib) \
  $(CORNERS:%=$(HANDOFF_WORK)/mbf_top_%.arrivals)
	mkdir -p $(HANDOFF_BROKEN)
	sed -E '/^    - afe_data\[5\] /,/;$$/ s/\+ PLACED \( -?[0-9]+ -?[0-9]+ \) N/+ PLACED ( 20000 2018420 ) N/' \
	  $(TOP)/final.def > $(HANDOFF_BROKEN)/moved_pin.def
	! $(PYTHON) scripts/pin_order.py --def $(HANDOFF_BROKEN)/moved_pin.def --prefix afe_ --edge west \
	  --out $(HANDOFF_BROKEN)/afe_pins.csv 2> $(HANDOFF_BROKEN)/moved_pin.log
	cat $(HANDOFF_BROKEN)/moved_pin.log
	grep -q '^PIN ORDER FAIL: pin afe_data\[5\] .* is not on the west edge' $(HANDOFF_BROKEN)/moved_pin.log
	! $(PYTHON) scripts/pin_order.py --def $(HANDOFF_BROKEN)/missing.def --prefix ser_ --edge east \
	  --out $(HANDOFF_BROKEN)/ser_pins.csv 2> $(HANDOFF_BROKEN)/missing.log
	cat $(HANDOFF_BROKEN)/missing.log
	grep -q '^PIN ORDER FAIL: .*missing.def: No such file' $(HANDOFF_BROKEN)/missing.log
	sed 's/^  OBS$$/&\n    LAYER TopMetal2 ;\n      RECT 0 0 10 10 ;/' $(HANDOFF)/mbf_top.lef > $(HANDOFF_BROKEN)/mbf_top.lef
	! $(call handoff_check_lef,$(HANDOFF_BROKEN)/mbf_top.lef,$(HANDOFF_BROKEN)/lef.log)
	grep -E '^(fault|HANDOFF)' $(HANDOFF_BROKEN)/lef.log
	grep -q '^fault: obstruction on TopMetal2' $(HANDOFF_BROKEN)/lef.log
	for corner in $(CORNERS); do cp $(HANDOFF)/mbf_top_$$corner.lib $(HANDOFF_BROKEN)/; done
	sed 's/library (mbf_top_$(SLOW_CORNER))/library (mbf_top_fast_1p32V_m40C)/' $(HANDOFF)/mbf_top_$(SLOW_CORNER).lib \
	  > $(HANDOFF_BROKEN)/mbf_top_fast_1p32V_m40C.lib
	! $(call handoff_check_views,$(HANDOFF_BROKEN),$(HANDOFF_BROKEN)/views.log)
	grep -E '^(fault|HANDOFF)' $(HANDOFF_BROKEN)/views.log
	grep -q '^fault: ser_data\[0\] at fast_1p32V_m40C: .* in the view against' $(HANDOFF_BROKEN)/views.log
