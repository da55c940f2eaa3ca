# Hand-off views of the routed block for chip integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
# the routed top that ships, and its sign-off run
HANDOFF_LAYOUT ?= $(TOP)
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/mbf_top
HANDOFF_SIGNOFF_TILE ?= $(BUILD)/signoff/mbf_tile
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_MODES := func shift
HANDOFF_STA := sta

# cell names
# The layout keeps the module names mbf_top and mbf_tile, and so do the
# views that the sessions write in the work folder. The copies in the
# hand-off folder take the cell names, and only they are renamed.
HANDOFF_TOP_CELL ?= mbf_top
HANDOFF_TILE_CELL ?= mbf_tile
ifneq ($(shell printf '%s\n' '$(HANDOFF_TOP_CELL)' '$(HANDOFF_TILE_CELL)' | grep -cxE '[A-Za-z_][A-Za-z0-9_]*'),2)
$(error HANDOFF_TOP_CELL and HANDOFF_TILE_CELL must be plain identifiers)
endif
ifneq ($(filter $(HANDOFF_TOP_CELL) mbf_top,$(HANDOFF_TILE_CELL))$(filter mbf_tile,$(HANDOFF_TOP_CELL)),)
$(error the top and the tile need cell names of their own)
endif
HANDOFF_CELL_mbf_top := $(HANDOFF_TOP_CELL)
HANDOFF_CELL_mbf_tile := $(HANDOFF_TILE_CELL)
HANDOFF_RENAMES := $(filter-out mbf_top=mbf_top mbf_tile=mbf_tile,mbf_top=$(HANDOFF_TOP_CELL) mbf_tile=$(HANDOFF_TILE_CELL))
HANDOFF_TILE := $(HANDOFF)/$(HANDOFF_TILE_CELL)
HANDOFF_TOP_VIEW := $(HANDOFF)/$(HANDOFF_TOP_CELL)
HANDOFF_TILE_VIEW := $(HANDOFF_TILE)/$(HANDOFF_TILE_CELL)
HANDOFF_MODULE_VIEWS := $(HANDOFF_WORK)/views

# Every hand-off session takes four threads.
$(HANDOFF)/%: private THREADS := 4

# The kit characterizes the SRAM's fast corner at -55 C.
handoff_sram_lib = $(SRAM_DIR)/lib/$(SRAM)_$(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1)).lib
handoff_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(1)_$(mode)_$(corner).lib $(1)_$(mode)_$(corner).sdc))

HANDOFF_FILES := $(patsubst $(HANDOFF)/%,%,$(HANDOFF_TOP_VIEW).gds $(HANDOFF_TOP_VIEW).lef $(HANDOFF_TOP_VIEW).v \
  $(CORNERS:%=$(HANDOFF_TOP_VIEW)_%.spef) $(call handoff_views,$(HANDOFF_TOP_VIEW)) \
  $(HANDOFF)/afe_pins.csv $(HANDOFF)/ser_pins.csv \
  $(HANDOFF_TILE_VIEW).gds $(HANDOFF_TILE_VIEW).lef $(HANDOFF_TILE_VIEW).v $(CORNERS:%=$(HANDOFF_TILE_VIEW)_%.spef) \
  $(call handoff_views,$(HANDOFF_TILE_VIEW)))
HANDOFF_CHECKS := $(HANDOFF_WORK)/gds.pass $(HANDOFF_WORK)/lef.pass $(HANDOFF_WORK)/pins.pass \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/read_$(mode)_$(corner).pass \
    $(HANDOFF_WORK)/timing_mbf_top_$(mode)_$(corner).pass $(HANDOFF_WORK)/timing_mbf_tile_$(mode)_$(corner).pass))

.PHONY: handoff handoff-broken
handoff: $(HANDOFF)/MANIFEST.txt

# renaming
# $(call handoff_rename,FORMAT,SOURCE,TARGET,RENAMES) writes a copy of
# SOURCE with each MODULE=CELL of RENAMES applied, or a plain copy without
# any. Text views are edited by sed, on the lines of each format that name
# a cell: the LEF macro, the netlist's module and instance lines, the
# SPEF's design and the cells of its connections, the Liberty library and
# cell, and the SDC's design and the library files of its header. Each
# expression keeps its parentheses balanced, since make reads them inside
# the stamp's call. The GDS
# goes through KLayout, which writes only the cell names anew.
handoff_rename = $(if $(4),$(if $(filter gds,$(1)),klayout -b -r flow/handoff/rename_gds.py -rd source_file=$(2) \
  -rd target_file=$(3) -rd cells='$(4)' > $(HANDOFF_WORK)/rename_$(notdir $(3)).log 2>&1 \
  || { cat $(HANDOFF_WORK)/rename_$(notdir $(3)).log; exit 1; },sed $(call handoff_sed,$(1),$(4)) $(2) > $(3)),cp $(2) $(3))
handoff_sed = $(foreach pair,$(2),$(call handoff_sed_$(1),$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair)))))
handoff_sed_lef = -e 's/^MACRO $(1)$$/MACRO $(2)/' -e 's/^\(\s*FOREIGN\) $(1)\b/\1 $(2)/' -e 's/^END $(1)$$/END $(2)/'
handoff_sed_v = -e 's/^module $(1)\b/module $(2)/' -e 's/^\(\s*\)$(1)\(\s\)/\1$(2)\2/'
handoff_sed_spef = -e 's/^\*DESIGN "$(1)"$$/*DESIGN "$(2)"/' -e 's/ \*D $(1)$$/ *D $(2)/'
handoff_sed_lib = -e 's/^\(library [(]\)$(1)_\([)]\?\)/\1$(2)_\2/' -e 's/^\(\s*cell ("\?\)$(1)\("\?)\)/\1$(2)\2/'
handoff_sed_sdc = -e 's/^current_design $(1)$$/current_design $(2)/' -e '/^\# libraries: /s/ $(1)_/ $(2)_/g'
handoff_sed_figures = -e 's/^clock arrival $(1) /clock arrival $(2) /'

# copies
# $(call handoff_copy,FILE,SOURCE,FORMAT) copies SOURCE to FILE in the
# hand-off folder, renamed, whenever its content or the names change.
define handoff_copy
$(HANDOFF_STAMPS)/$(subst /,_,$(patsubst $(HANDOFF)/%,%,$(1))): $(2) $(if $(filter gds,$(3)),flow/handoff/rename_gds.py) FORCE
	@$$(call stamp,$(2) $(if $(filter gds,$(3)),flow/handoff/rename_gds.py),$(HANDOFF_RENAMES) $$(call handoff_sed,$(3),$(HANDOFF_RENAMES)))
$(1): $(HANDOFF_STAMPS)/$(subst /,_,$(patsubst $(HANDOFF)/%,%,$(1)))
	mkdir -p $$(@D)
	$$(call handoff_rename,$(3),$(2),$$@,$(HANDOFF_RENAMES))
endef
$(eval $(call handoff_copy,$(HANDOFF_TOP_VIEW).gds,$(HANDOFF_LAYOUT)/final.gds,gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP_VIEW).v,$(HANDOFF_LAYOUT)/final.v,v))
$(eval $(call handoff_copy,$(HANDOFF_TILE_VIEW).gds,$(TILE)/final.gds,gds))
$(eval $(call handoff_copy,$(HANDOFF_TILE_VIEW).lef,$(TILE)/views/mbf_tile.lef,lef))
$(eval $(call handoff_copy,$(HANDOFF_TILE_VIEW).v,$(TILE)/final.v,v))

# LEF abstract
HANDOFF_ABSTRACT := TOP_DB=$(HANDOFF_LAYOUT)/final.odb OBSTRUCTION_LAYERS='Metal1 Metal2 Metal3 Metal4 Metal5' \
  SUPPLY_LAYER=TopMetal1
$(HANDOFF_STAMPS)/lef: $(HANDOFF_LAYOUT)/final.odb flow/handoff/abstract.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(HANDOFF_ABSTRACT) $(LAYOUT_VERSION))
$(HANDOFF_MODULE_VIEWS)/mbf_top.lef: $(HANDOFF_STAMPS)/lef
	mkdir -p $(HANDOFF_MODULE_VIEWS)
	$(HANDOFF_ABSTRACT) LEF_FILE=$@ $(call run_layout,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	grep -E '^(obstruction|supply pin|abstract)' $(HANDOFF_WORK)/abstract.log
$(eval $(call handoff_copy,$(HANDOFF_TOP_VIEW).lef,$(HANDOFF_MODULE_VIEWS)/mbf_top.lef,lef))

# parasitics
# Sign-off's extraction of a level, where that run is of the same layout;
# the DEFs are compared without their comment lines and placement groups,
# whose members sign-off's export writes in another order. Otherwise the level is
# extracted here with the platform's rules, the same for every corner. The
# source of each file goes into the manifest.
# $(call handoff_spef,DESIGN,LAYOUT,SIGNOFF,FILE,CORNER)
HANDOFF_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
define handoff_spef
$(HANDOFF_STAMPS)/spef_$(1)_$(5): $(2)/final.odb $(2)/final.def \
  $(wildcard $(3)/layout/final.def $(3)/parasitics/$(5).spef) flow/handoff/parasitics.tcl FORCE
	@$$(call stamp,$$(filter-out FORCE,$$^),$(HANDOFF_RCX_RULES) $(3) $$(LAYOUT_VERSION))
$(HANDOFF_MODULE_VIEWS)/$(1)_$(5).spef: $(HANDOFF_STAMPS)/spef_$(1)_$(5)
	mkdir -p $(HANDOFF_MODULE_VIEWS)
	if [ -f $(3)/parasitics/$(5).spef ] && [ -f $(3)/layout/final.def ] \
	  && cmp -s <(sed -e '/^#/d' -e '/^GROUPS/,/^END GROUPS/d' $(2)/final.def) \
	    <(sed -e '/^#/d' -e '/^GROUPS/,/^END GROUPS/d' $(3)/layout/final.def); then \
	  cp $(3)/parasitics/$(5).spef $$@; \
	  echo "$(notdir $(4)): sign-off extraction in $(3)" | tee $(HANDOFF_WORK)/$(notdir $(4)).source; \
	else \
	  TOP_DB=$(2)/final.odb RCX_RULES=$(HANDOFF_RCX_RULES) SPEF_FILE=$$@ \
	    $$(call run_layout,flow/handoff/parasitics.tcl,$(HANDOFF_WORK)/parasitics_$(1)_$(5).log); \
	  echo "$(notdir $(4)): extracted from $(2)/final.odb with the platform's rules" | tee $(HANDOFF_WORK)/$(notdir $(4)).source; \
	fi
$(call handoff_copy,$(4),$(HANDOFF_MODULE_VIEWS)/$(1)_$(5).spef,spef)
endef
$(foreach corner,$(CORNERS),$(eval $(call handoff_spef,mbf_top,$(HANDOFF_LAYOUT),$(HANDOFF_SIGNOFF_TOP),$(HANDOFF_TOP_VIEW)_$(corner).spef,$(corner))))
$(foreach corner,$(CORNERS),$(eval $(call handoff_spef,mbf_tile,$(TILE),$(HANDOFF_SIGNOFF_TILE),$(HANDOFF_TILE_VIEW)_$(corner).spef,$(corner))))

# timing views
# One session a mode and corner, with that corner's cells and parasitics
# alone. The tile's views are written first, from the same parasitics as
# its hand-off, and the top's are written with them. Each session also
# leaves the constraints as read, with every port budget resolved to a
# reference pin, which the chip gets as the mode's plain SDC.
# $(call handoff_view,DESIGN,VIEW,DATABASE,MODE,CORNER,LIBRARIES)
HANDOFF_FREE_PORTS := scan_en
define handoff_view
$(HANDOFF_STAMPS)/view_$(1)_$(4)_$(5): $(3) $(HANDOFF_MODULE_VIEWS)/$(1)_$(5).spef $(HANDOFF_CONSTRAINTS)/$(1)_$(4).sdc $(6) \
  flow/handoff/views.tcl FORCE
	@$$(call stamp,$$(filter-out FORCE,$$^),$(HANDOFF_FREE_PORTS) $$(LAYOUT_VERSION))
$(HANDOFF_MODULE_VIEWS)/$(1)_$(4)_$(5).lib: $(HANDOFF_STAMPS)/view_$(1)_$(4)_$(5)
	mkdir -p $(HANDOFF_WORK)
	TOP_DB=$(strip $(3)) DESIGN_NAME=$(1) MODE=$(4) CORNER=$(5) SDC_FILE=$(HANDOFF_CONSTRAINTS)/$(1)_$(4).sdc \
	  LIB_FILES='$(strip $(6))' SPEF_FILE=$(HANDOFF_MODULE_VIEWS)/$(1)_$(5).spef VIEW_FREE_PORTS='$(HANDOFF_FREE_PORTS)' \
	  VIEW_DIR=$(HANDOFF_MODULE_VIEWS) WORK_DIR=$(HANDOFF_WORK) \
	  $$(call run_layout,flow/handoff/views.tcl,$(HANDOFF_WORK)/view_$(1)_$(4)_$(5).log)
	grep -E '^left out' $(HANDOFF_WORK)/view_$(1)_$(4)_$(5).log
$(HANDOFF_WORK)/$(1)_$(4)_$(5)_compare.sdc $(HANDOFF_WORK)/$(1)_$(4)_$(5)_read.sdc: $(HANDOFF_MODULE_VIEWS)/$(1)_$(4)_$(5).lib
$(call handoff_copy,$(2)_$(4)_$(5).lib,$(HANDOFF_MODULE_VIEWS)/$(1)_$(4)_$(5).lib,lib)
$(call handoff_copy,$(2)_$(4)_$(5).sdc,$(HANDOFF_WORK)/$(1)_$(4)_$(5)_read.sdc,sdc)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_view,mbf_tile,$(HANDOFF_TILE_VIEW),\
  $(TILE)/final.odb,$(mode),$(corner),$(call cell_lib,$(corner))))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_view,mbf_top,$(HANDOFF_TOP_VIEW),\
  $(HANDOFF_LAYOUT)/final.odb,$(mode),$(corner),$(call cell_lib,$(corner)) $(call handoff_sram_lib,$(corner)) \
  $(HANDOFF_MODULE_VIEWS)/mbf_tile_$(mode)_$(corner).lib))))

# pin order
# West and east interfaces, south to north along their edges.
HANDOFF_PINS_afe := --prefix afe_ --edge west
HANDOFF_PINS_ser := --prefix ser_ --edge east
$(HANDOFF_STAMPS)/pins_%: $(HANDOFF_LAYOUT)/final.def scripts/pin_order.py FORCE
	@$(call stamp,$(filter-out FORCE,$^),$(HANDOFF_PINS_$*))
$(HANDOFF)/%_pins.csv: $(HANDOFF_STAMPS)/pins_%
	mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py write --def $(HANDOFF_LAYOUT)/final.def $(HANDOFF_PINS_$*) --out $@
.PRECIOUS: $(HANDOFF_STAMPS)/pins_%

# checks
# GDS: one top cell, the die's size, and the tiles and SRAMs merged in.
HANDOFF_MACROS := $(HANDOFF_TILE_CELL) $(SRAM)
handoff_check_gds = klayout -b -r flow/handoff/check_gds.py -rd gds_file=$(1) -rd def_file=$(HANDOFF_LAYOUT)/final.def \
  -rd top_cell=$(HANDOFF_TOP_CELL) -rd macros='$(HANDOFF_MACROS)' -rd renamed='$(HANDOFF_RENAMES)' > $(2) 2>&1
$(HANDOFF_WORK)/gds.pass: $(HANDOFF_TOP_VIEW).gds $(HANDOFF_LAYOUT)/final.def flow/handoff/check_gds.py
	mkdir -p $(@D)
	$(call handoff_check_gds,$<,$(HANDOFF_WORK)/gds.log) || { tail -n 20 $(HANDOFF_WORK)/gds.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/gds.log | tee $@

# Abstract: OpenROAD reads it beside the routed DEF and compares every pin
# with the DEF's, each timing view's and the netlist's. The DEF needs the
# tile under its module name, so the layout's own abstract of the tile is
# read with it.
HANDOFF_VIEW_LIBS := $(filter %.lib,$(call handoff_views,$(HANDOFF_TOP_VIEW)))
HANDOFF_CHECK_LEF := TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  MACRO_LEFS='$(SRAM_DIR)/lef/$(SRAM).lef $(TILE)/views/mbf_tile.lef' DEF_FILE=$(HANDOFF_LAYOUT)/final.def \
  DESIGN_NAME=$(HANDOFF_TOP_CELL) OBSTRUCTION_LAYERS='Metal1 Metal2 Metal3 Metal4 Metal5' SUPPLY_LAYER=TopMetal1 \
  FREE_LAYERS=TopMetal2 RENAMED_CELLS='$(HANDOFF_RENAMES)'
handoff_check_lef = $(HANDOFF_CHECK_LEF) BLOCK_LEF=$(1) VIEW_LIBS='$(2)' NETLIST=$(3) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/check_lef.tcl > $(4) 2>&1
$(HANDOFF_WORK)/lef.pass: $(HANDOFF_TOP_VIEW).lef $(HANDOFF_VIEW_LIBS) $(HANDOFF_TOP_VIEW).v $(HANDOFF_LAYOUT)/final.def \
  $(TILE)/views/mbf_tile.lef flow/handoff/check_lef.tcl flow/handoff/names.tcl
	$(call handoff_check_lef,$<,$(HANDOFF_VIEW_LIBS),$(HANDOFF_TOP_VIEW).v,$(HANDOFF_WORK)/lef.log) \
	  || { tail -n 20 $(HANDOFF_WORK)/lef.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/lef.log | tee $@

# Pin orders: every pin on the specification's edge, and each written order
# as in the DEF and in the block's abstract.
HANDOFF_SIDES := --side 'west=afe_*' --side 'east=ser_*' \
  --side 'north=s_axi_*,clk,aclk,rst_n,aresetn,scan_en,scan_mode,scan_in*,scan_out*'
handoff_check_pins = $(PYTHON) scripts/pin_order.py check --def $(1) $(HANDOFF_SIDES) \
  --order $(2):afe_:west --order $(3):ser_:east --abstract $(5):$(HANDOFF_TOP_CELL) \
  $(addprefix --renamed ,$(HANDOFF_RENAMES)) > $(4) 2>&1
$(HANDOFF_WORK)/pins.pass: $(HANDOFF_LAYOUT)/final.def $(HANDOFF)/afe_pins.csv $(HANDOFF)/ser_pins.csv \
  $(HANDOFF_TOP_VIEW).lef scripts/pin_order.py
	mkdir -p $(@D)
	$(call handoff_check_pins,$<,$(HANDOFF)/afe_pins.csv,$(HANDOFF)/ser_pins.csv,$(HANDOFF_WORK)/pins.log,$(HANDOFF_TOP_VIEW).lef) \
	  || { cat $(HANDOFF_WORK)/pins.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/pins.log | tee $@

# Ports are grouped by interface for the figures of the integration notes.
HANDOFF_PORT_GROUPS_mbf_top := afe {afe_*} serializer {ser_*} axi {s_axi_*} scan {scan_in* scan_out*} \
  scan_enable {scan_en} reset {rst_n aresetn}
HANDOFF_PORT_GROUPS_mbf_tile := feed {feed_*} configuration {cfg_*} sums {sum_*} scan {scan_in* scan_out*} \
  scan_enable {scan_en} reset {rst_n}

# Netlist, views and parasitics: the top's netlist read with the SRAM's and
# the tile's LEF and Liberty, its parasitics and the mode's plain SDC, one
# mode and corner a session. Only the drivers listed here may lack
# parasitics, and only the endpoints listed here may be unconstrained. They
# are bounded by a maximum delay from the asynchronous reset pins, which
# check_setup does not count: the first stages of the reset synchronizers,
# and in shift, where scan_mode bypasses the synchronizers, also the tiles'
# reset pins.
HANDOFF_UNANNOTATED :=
HANDOFF_UNCONSTRAINED_func := u_reset_axi.first_q*/D u_reset_core.first_q*/D
HANDOFF_UNCONSTRAINED_shift := $(HANDOFF_UNCONSTRAINED_func) beam*.u_tile/rst_n
handoff_check_read = TECH_LEF=$(TECH_LEF) CELL_LEFS='$(SC_LEF) $(SRAM_DIR)/lef/$(SRAM).lef $(HANDOFF_TILE_VIEW).lef' \
  CELL_LIBS='$(call cell_lib,$(2)) $(call handoff_sram_lib,$(2)) $(HANDOFF_TILE_VIEW)_$(1)_$(2).lib' \
  DESIGN_NAME=$(HANDOFF_TOP_CELL) NETLIST=$(HANDOFF_TOP_VIEW).v SPEF_FILE=$(3) SDC_FILE=$(5) RENAMED_CELLS='$(HANDOFF_RENAMES)' \
  MODE=$(1) CORNER=$(2) PORT_GROUPS='$(HANDOFF_PORT_GROUPS_mbf_top)' ALLOWED_UNANNOTATED='$(HANDOFF_UNANNOTATED)' ALLOWED_UNCONSTRAINED='$(HANDOFF_UNCONSTRAINED_$(1))' \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/check_read.tcl > $(4) 2>&1
define handoff_read
$(HANDOFF_WORK)/read_$(1)_$(2).pass: $(HANDOFF_TOP_VIEW).v $(HANDOFF_TOP_VIEW)_$(2).spef $(HANDOFF_TOP_VIEW)_$(1)_$(2).sdc \
  $(HANDOFF_TILE_VIEW).lef $(HANDOFF_TILE_VIEW)_$(1)_$(2).lib flow/handoff/check_read.tcl flow/handoff/names.tcl
	$$(call handoff_check_read,$(1),$(2),$(HANDOFF_TOP_VIEW)_$(2).spef,$(HANDOFF_WORK)/read_$(1)_$(2).log,$(HANDOFF_TOP_VIEW)_$(1)_$(2).sdc) \
	  || { tail -n 20 $(HANDOFF_WORK)/read_$(1)_$(2).log; exit 1; }
	grep -E '^$(1) $(2):' $(HANDOFF_WORK)/read_$(1)_$(2).log
	tail -n 1 $(HANDOFF_WORK)/read_$(1)_$(2).log | tee $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_read,$(mode),$(corner)))))

# Port timing: each view against flat timing of the same netlists and
# parasitics, with the tiles from their own netlist at the top, in the same
# constraints. Setup and hold slack at every input and the latest and
# earliest arrival at every output must agree within the tolerance, and the
# scan ports must have their arcs.
HANDOFF_TOLERANCE := 0.025
HANDOFF_REQUIRED := scan_in* scan_out* scan_en
handoff_flat_top = LIB_FILES='$(call cell_lib,$(2)) $(call handoff_sram_lib,$(2))' \
  NETLIST=$(HANDOFF_TOP_VIEW).v SPEF_FILE=$(HANDOFF_TOP_VIEW)_$(2).spef \
  BLOCK=$(HANDOFF_TILE_CELL) BLOCK_NETLIST=$(HANDOFF_TILE_VIEW).v BLOCK_SPEF_FILE=$(HANDOFF_TILE_VIEW)_$(2).spef
handoff_flat_tile = LIB_FILES='$(call cell_lib,$(2))' NETLIST=$(HANDOFF_TILE_VIEW).v SPEF_FILE=$(HANDOFF_TILE_VIEW)_$(2).spef
handoff_flat_top_files = $(HANDOFF_TOP_VIEW).v $(HANDOFF_TOP_VIEW)_$(2).spef $(HANDOFF_TILE_VIEW).v $(HANDOFF_TILE_VIEW)_$(2).spef
handoff_flat_tile_files = $(HANDOFF_TILE_VIEW).v $(HANDOFF_TILE_VIEW)_$(2).spef
handoff_port_timing = DESIGN_NAME=$(HANDOFF_CELL_$(1)) MODE=$(2) CORNER=$(3) WORK_DIR=$(HANDOFF_WORK) RENAMED_CELLS='$(HANDOFF_RENAMES)' \
  COMPARE_SDC=$(HANDOFF_WORK)/$(1)_$(2)_$(3)_compare.sdc PORT_GROUPS='$(HANDOFF_PORT_GROUPS_$(1))' TOLERANCE=$(HANDOFF_TOLERANCE) REQUIRED='$(HANDOFF_REQUIRED)' \
  $(HANDOFF_STA) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/port_timing.tcl > $(4) 2>&1
# $(call handoff_timing,DESIGN,VIEW,MODE,CORNER,FLAT)
define handoff_timing
$(HANDOFF_WORK)/flat_$(1)_$(3)_$(4).table: $(HANDOFF_WORK)/$(1)_$(3)_$(4)_compare.sdc \
  $(call $(5)_files,$(3),$(4)) flow/handoff/port_timing.tcl flow/handoff/names.tcl
	SOURCE=flat TABLE=$$@.new $(call $(5),$(3),$(4)) \
	  $$(call handoff_port_timing,$(1),$(3),$(4),$(HANDOFF_WORK)/flat_$(1)_$(3)_$(4).log) \
	  || { tail -n 20 $(HANDOFF_WORK)/flat_$(1)_$(3)_$(4).log; exit 1; }
	mv $$@.new $$@
$(HANDOFF_WORK)/timing_$(1)_$(3)_$(4).pass: $(2)_$(3)_$(4).lib $(HANDOFF_WORK)/flat_$(1)_$(3)_$(4).table
	SOURCE=model LIB_FILES=$(2)_$(3)_$(4).lib FLAT_TABLE=$(HANDOFF_WORK)/flat_$(1)_$(3)_$(4).table \
	  TABLE=$(HANDOFF_WORK)/view_$(1)_$(3)_$(4).table \
	  $$(call handoff_port_timing,$(1),$(3),$(4),$(HANDOFF_WORK)/timing_$(1)_$(3)_$(4).log) \
	  || { tail -n 25 $(HANDOFF_WORK)/timing_$(1)_$(3)_$(4).log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/timing_$(1)_$(3)_$(4).log | tee $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_timing,mbf_top,$(HANDOFF_TOP_VIEW),$(mode),$(corner),handoff_flat_top)) \
  $(eval $(call handoff_timing,mbf_tile,$(HANDOFF_TILE_VIEW),$(mode),$(corner),handoff_flat_tile))))

# figures
# The sessions' own figures, for the integration notes: each clock's mean
# arrival at its registers, the worst slack of each interface under its
# budgets, and each interface's clock-to-output from the views.
$(HANDOFF)/FIGURES.txt: $(HANDOFF_CHECKS)
	{ echo "Figures of the hand-off sessions: clock arrival, budget slack and clock-to-output, ns"; \
	  grep -h '^figure: ' $(HANDOFF_WORK)/view_mbf_top_*.log $(HANDOFF_WORK)/read_*.log \
	    $(HANDOFF_WORK)/timing_*.log | sed -e 's/^figure: //' $(call handoff_sed,figures,$(HANDOFF_RENAMES)) | sort; } > $@.new
	mv $@.new $@

# manifest
# Each file's size and checksum, the commit that the hand-off was built
# from, whether its work tree had changes, and where the parasitics came
# from.
$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF)/FIGURES.txt $(HANDOFF_CHECKS)
	commit=$$(git rev-parse HEAD); \
	changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	{ echo "Hand-off views of $(HANDOFF_TOP_CELL)"; \
	  echo "commit $$commit"; \
	  if [ $$changed -eq 0 ]; then echo "work tree clean"; \
	  else echo "work tree dirty: $$changed tracked files changed"; fi; \
	  echo; \
	  cat $(HANDOFF_WORK)/*.spef.source; \
	  echo; \
	  echo "bytes  sha256  file"; \
	  cd $(HANDOFF) && for file in $(HANDOFF_FILES) FIGURES.txt; do \
	    printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
	  done; \
	  echo; \
	  cat $(HANDOFF_CHECKS:$(HANDOFF)/%=%); \
	} > $@.new
	mv $@.new $@
	cat $@

# Each check on a changed input must fail: the tile's GDS as the block's,
# an obstruction on TopMetal2, a view with a renamed pin, an AFE pin moved
# to the south edge, an AXI pin moved there too, a pin order with two rows
# swapped, a DEF that is missing, a pin moved in the abstract, parasitics
# without one net, the committed SDC that sources the sign-off procedures,
# the typical view given as the slow one, and a view written with the scan
# enable held. Where the copies are renamed, the checks must also fail on
# copies that keep a module name.
HANDOFF_BROKEN := $(HANDOFF_WORK)/broken
HANDOFF_BROKEN_VIEW := $(HANDOFF_TOP_CELL)_func_$(SLOW_CORNER)
handoff-broken: private THREADS := 4
handoff-broken: $(HANDOFF)/MANIFEST.txt $(if $(HANDOFF_RENAMES),handoff-broken-names)
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)
	! $(call handoff_check_gds,$(HANDOFF_TILE_VIEW).gds,$(HANDOFF_BROKEN)/gds.log)
	grep 'HANDOFF GDS FAIL: top cells \[.$(HANDOFF_TILE_CELL).\], expected $(HANDOFF_TOP_CELL) alone' $(HANDOFF_BROKEN)/gds.log
	sed 's/^  OBS$$/&\n    LAYER TopMetal2 ;\n      RECT 0 0 10 10 ;/' $(HANDOFF_TOP_VIEW).lef > $(HANDOFF_BROKEN)/$(HANDOFF_TOP_CELL).lef
	! $(call handoff_check_lef,$(HANDOFF_BROKEN)/$(HANDOFF_TOP_CELL).lef,$(HANDOFF_VIEW_LIBS),$(HANDOFF_TOP_VIEW).v,$(HANDOFF_BROKEN)/lef.log)
	grep '^fault: obstruction on TopMetal2' $(HANDOFF_BROKEN)/lef.log
	sed 's/pin("afe_valid")/pin("afe_ready")/' $(HANDOFF)/$(HANDOFF_BROKEN_VIEW).lib > $(HANDOFF_BROKEN)/$(HANDOFF_BROKEN_VIEW).lib
	! $(call handoff_check_lef,$(HANDOFF_TOP_VIEW).lef,$(HANDOFF_BROKEN)/$(HANDOFF_BROKEN_VIEW).lib,$(HANDOFF_TOP_VIEW).v,$(HANDOFF_BROKEN)/lef_pin.log)
	grep '^fault: $(HANDOFF_BROKEN_VIEW).lib has no pin afe_valid' $(HANDOFF_BROKEN)/lef_pin.log
	sed -E -e '/^    - afe_data\[5\] /,/;$$/ s/\+ PLACED \( -?[0-9]+ -?[0-9]+ \) N/+ PLACED ( 20000 100 ) N/' \
	  -e '/^    - s_axi_awvalid /,/;$$/ s/\+ PLACED \( -?[0-9]+ -?[0-9]+ \) N/+ PLACED ( 30000 360 ) N/' \
	  $(HANDOFF_LAYOUT)/final.def > $(HANDOFF_BROKEN)/moved_pin.def
	! $(PYTHON) scripts/pin_order.py write --def $(HANDOFF_BROKEN)/moved_pin.def $(HANDOFF_PINS_afe) \
	  --out $(HANDOFF_BROKEN)/afe_pins.csv 2> $(HANDOFF_BROKEN)/moved_pin.log
	grep '^PIN ORDER FAIL: pin afe_data\[5\] .* is on south edge, not the west edge' $(HANDOFF_BROKEN)/moved_pin.log
	! $(call handoff_check_pins,$(HANDOFF_BROKEN)/moved_pin.def,$(HANDOFF)/afe_pins.csv,$(HANDOFF)/ser_pins.csv,$(HANDOFF_BROKEN)/sides.log,$(HANDOFF_TOP_VIEW).lef)
	grep '^PIN ORDER FAIL: pin s_axi_awvalid .* is on south edge, not the north edge' $(HANDOFF_BROKEN)/sides.log
	sed '3{h;d};4G' $(HANDOFF)/ser_pins.csv > $(HANDOFF_BROKEN)/ser_pins.csv
	! $(call handoff_check_pins,$(HANDOFF_LAYOUT)/final.def,$(HANDOFF)/afe_pins.csv,$(HANDOFF_BROKEN)/ser_pins.csv,$(HANDOFF_BROKEN)/order.log,$(HANDOFF_TOP_VIEW).lef)
	grep '^PIN ORDER FAIL: .*ser_pins.csv: row .* against the DEF' $(HANDOFF_BROKEN)/order.log
	! $(call handoff_check_pins,$(HANDOFF_BROKEN)/missing.def,$(HANDOFF)/afe_pins.csv,$(HANDOFF)/ser_pins.csv,$(HANDOFF_BROKEN)/missing.log,$(HANDOFF_TOP_VIEW).lef)
	grep '^PIN ORDER FAIL: .*missing.def: No such file' $(HANDOFF_BROKEN)/missing.log
	sed '/^  PIN afe_data\[5\]$$/,/^  END afe_data\[5\]$$/ s/RECT .*;/RECT 0 0 0.72 0.2 ;/' $(HANDOFF_TOP_VIEW).lef > $(HANDOFF_BROKEN)/moved_pin.lef
	! $(call handoff_check_pins,$(HANDOFF_LAYOUT)/final.def,$(HANDOFF)/afe_pins.csv,$(HANDOFF)/ser_pins.csv,$(HANDOFF_BROKEN)/abstract.log,$(HANDOFF_BROKEN)/moved_pin.lef)
	grep '^PIN ORDER FAIL: .*afe_pins.csv against macro .*: afe_data\[5\] at .*, in the abstract at Metal3 0.360 0.100$$' $(HANDOFF_BROKEN)/abstract.log
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(HANDOFF_TOP_VIEW)_$(SLOW_CORNER).spef > $(HANDOFF_BROKEN)/$(HANDOFF_TOP_CELL).spef
	! $(call handoff_check_read,func,$(SLOW_CORNER),$(HANDOFF_BROKEN)/$(HANDOFF_TOP_CELL).spef,$(HANDOFF_BROKEN)/read_spef.log,$(HANDOFF_TOP_VIEW)_func_$(SLOW_CORNER).sdc)
	grep '^fault: driver .* has loads and no parasitics' $(HANDOFF_BROKEN)/read_spef.log
	! $(call handoff_check_read,func,$(SLOW_CORNER),$(HANDOFF_TOP_VIEW)_$(SLOW_CORNER).spef,$(HANDOFF_BROKEN)/read_sdc.log,$(HANDOFF_CONSTRAINTS)/mbf_top_func.sdc)
	grep '^fault: $(HANDOFF_CONSTRAINTS)/mbf_top_func.sdc: source /opt/signoff/sdc.tcl' $(HANDOFF_BROKEN)/read_sdc.log
	sed 's/library ("\?$(HANDOFF_TOP_CELL)_func_typ_1p20V_25C"\?)/library ($(HANDOFF_TOP_CELL)_func_$(SLOW_CORNER))/' \
	  $(HANDOFF_TOP_VIEW)_func_typ_1p20V_25C.lib > $(HANDOFF_BROKEN)/typical.lib
	! SOURCE=model LIB_FILES=$(HANDOFF_BROKEN)/typical.lib FLAT_TABLE=$(HANDOFF_WORK)/flat_mbf_top_func_$(SLOW_CORNER).table \
	  TABLE=$(HANDOFF_BROKEN)/typical.table \
	  $(call handoff_port_timing,mbf_top,func,$(SLOW_CORNER),$(HANDOFF_BROKEN)/typical.log)
	grep '^HANDOFF TIMING FAIL: $(HANDOFF_TOP_CELL) func $(SLOW_CORNER), [0-9]* faults' $(HANDOFF_BROKEN)/typical.log
	mkdir -p $(HANDOFF_BROKEN)/held
	TOP_DB=$(HANDOFF_LAYOUT)/final.odb DESIGN_NAME=mbf_top MODE=func CORNER=$(SLOW_CORNER) \
	  SDC_FILE=$(HANDOFF_CONSTRAINTS)/mbf_top_func.sdc \
	  LIB_FILES='$(call cell_lib,$(SLOW_CORNER)) $(call handoff_sram_lib,$(SLOW_CORNER)) $(HANDOFF_MODULE_VIEWS)/mbf_tile_func_$(SLOW_CORNER).lib' \
	  SPEF_FILE=$(HANDOFF_MODULE_VIEWS)/mbf_top_$(SLOW_CORNER).spef VIEW_FREE_PORTS= VIEW_DIR=$(HANDOFF_BROKEN)/held \
	  WORK_DIR=$(HANDOFF_BROKEN)/held $(call run_layout,flow/handoff/views.tcl,$(HANDOFF_BROKEN)/held_view.log)
	$(call handoff_rename,lib,$(HANDOFF_BROKEN)/held/mbf_top_func_$(SLOW_CORNER).lib,$(HANDOFF_BROKEN)/held.lib,$(HANDOFF_RENAMES))
	! SOURCE=model LIB_FILES=$(HANDOFF_BROKEN)/held.lib \
	  FLAT_TABLE=$(HANDOFF_WORK)/flat_mbf_top_func_$(SLOW_CORNER).table TABLE=$(HANDOFF_BROKEN)/held.table \
	  $(call handoff_port_timing,mbf_top,func,$(SLOW_CORNER),$(HANDOFF_BROKEN)/held.log)
	grep '^fault: scan_en has no setup arc in the view' $(HANDOFF_BROKEN)/held.log
	@echo "HANDOFF BROKEN PASS: every check failed on its changed input"

# With the copies renamed, each check must fail on a copy that keeps a
# module name: the GDS with the top renamed and the tile not, the netlist
# with its module renamed and the tile instances not, and the abstract,
# the parasitics, the plain SDC and the view as the sessions wrote them.
# The cases need both cells renamed.
HANDOFF_BROKEN_NAMES := $(HANDOFF_WORK)/broken_names
HANDOFF_TOP_RENAME := mbf_top=$(HANDOFF_TOP_CELL)
.PHONY: handoff-broken-names
handoff-broken-names: private THREADS := 4
handoff-broken-names: $(HANDOFF)/MANIFEST.txt
	@test $(words $(HANDOFF_RENAMES)) -eq 2 || { echo "HANDOFF BROKEN FAIL: the name cases need HANDOFF_TOP_CELL and HANDOFF_TILE_CELL set apart from mbf_top and mbf_tile"; exit 1; }
	rm -rf $(HANDOFF_BROKEN_NAMES)
	mkdir -p $(HANDOFF_BROKEN_NAMES)
	$(call handoff_rename,gds,$(HANDOFF_LAYOUT)/final.gds,$(HANDOFF_BROKEN_NAMES)/top.gds,$(HANDOFF_TOP_RENAME))
	! $(call handoff_check_gds,$(HANDOFF_BROKEN_NAMES)/top.gds,$(HANDOFF_BROKEN_NAMES)/gds.log)
	grep '^HANDOFF GDS FAIL: cells still named as the modules: mbf_tile, mbf_tile_DEF_FILL' $(HANDOFF_BROKEN_NAMES)/gds.log
	$(call handoff_rename,v,$(HANDOFF_LAYOUT)/final.v,$(HANDOFF_BROKEN_NAMES)/top.v,$(HANDOFF_TOP_RENAME))
	! $(call handoff_check_lef,$(HANDOFF_TOP_VIEW).lef,$(HANDOFF_VIEW_LIBS),$(HANDOFF_BROKEN_NAMES)/top.v,$(HANDOFF_BROKEN_NAMES)/lef.log)
	grep '^fault: $(HANDOFF_BROKEN_NAMES)/top.v still names mbf_tile$$' $(HANDOFF_BROKEN_NAMES)/lef.log
	! $(call handoff_check_pins,$(HANDOFF_LAYOUT)/final.def,$(HANDOFF)/afe_pins.csv,$(HANDOFF)/ser_pins.csv,$(HANDOFF_BROKEN_NAMES)/pins.log,$(HANDOFF_MODULE_VIEWS)/mbf_top.lef)
	grep '^PIN ORDER FAIL: $(HANDOFF_MODULE_VIEWS)/mbf_top.lef: no macro $(HANDOFF_TOP_CELL)$$' $(HANDOFF_BROKEN_NAMES)/pins.log
	! $(call handoff_check_read,func,$(SLOW_CORNER),$(HANDOFF_MODULE_VIEWS)/mbf_top_$(SLOW_CORNER).spef,$(HANDOFF_BROKEN_NAMES)/read_spef.log,$(HANDOFF_TOP_VIEW)_func_$(SLOW_CORNER).sdc)
	grep '^fault: $(HANDOFF_MODULE_VIEWS)/mbf_top_$(SLOW_CORNER).spef still names mbf_tile, mbf_top$$' $(HANDOFF_BROKEN_NAMES)/read_spef.log
	! $(call handoff_check_read,func,$(SLOW_CORNER),$(HANDOFF_TOP_VIEW)_$(SLOW_CORNER).spef,$(HANDOFF_BROKEN_NAMES)/read_sdc.log,$(HANDOFF_WORK)/mbf_top_func_$(SLOW_CORNER)_read.sdc)
	grep '^fault: $(HANDOFF_WORK)/mbf_top_func_$(SLOW_CORNER)_read.sdc still names mbf_tile_func_$(SLOW_CORNER), mbf_top$$' $(HANDOFF_BROKEN_NAMES)/read_sdc.log
	! SOURCE=model LIB_FILES=$(HANDOFF_MODULE_VIEWS)/mbf_top_func_$(SLOW_CORNER).lib \
	  FLAT_TABLE=$(HANDOFF_WORK)/flat_mbf_top_func_$(SLOW_CORNER).table TABLE=$(HANDOFF_BROKEN_NAMES)/view.table \
	  $(call handoff_port_timing,mbf_top,func,$(SLOW_CORNER),$(HANDOFF_BROKEN_NAMES)/view.log)
	grep '^fault: $(HANDOFF_MODULE_VIEWS)/mbf_top_func_$(SLOW_CORNER).lib still names mbf_top, mbf_top_func_$(SLOW_CORNER)$$' $(HANDOFF_BROKEN_NAMES)/view.log
	@echo "HANDOFF BROKEN NAMES PASS: every check failed on a copy that keeps a module name"
