# Sanfordite-MTE build

include tools/tools.mk
include tools/checks.mk
include tools/power.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
VT_TAGS := L R SL
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
LIB_FILES := $(foreach vt,$(VTS),$(call corner_libs,$(vt),SS))
FAST_LIB_FILES := $(foreach vt,$(VTS),$(call corner_libs,$(vt),FF))
TYPICAL_LIB_FILES := $(foreach vt,$(VTS),$(call corner_libs,$(vt),TT))
MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# Cells kept out
# The fractional drives (xp33 to x1p5) crowd the pins, as the kit's own flow finds, clock
# gates are placed by hand, and every flop needs a scan twin (SDFH for DFFHQN) in LVT or
# RVT. Synthesis also leaves the scan flops to the swap after the floorplan.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                  DFFHQNx*_ASAP7_75t_SL SDFL* SDFHx*_ASAP7_75t_SL
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*

export PLATFORM_DIR LIB_FILES FAST_LIB_FILES MACRO_LIBS FILL_CELLS TECH_LEF SC_LEFS MACRO_LEFS SITE TAP_CELL THREADS

# Partition
PART := mte_part
PART_BUILD := build/$(PART)
PART_RTL := $(addprefix rtl/,mte_pkg.sv mte_clock_gate.sv mte_mask_ram.sv mte_acc_ram.sv \
              mte_col_map.sv mte_mask_fetch.sv mte_checker.sv mte_fail_acc.sv \
              mte_part_ctl.sv mte_part.sv)
PART_SDC := constraints/mte_part.sdc
PART_FLOW := flow/part
PART_NETLIST := $(PART_BUILD)/synth/$(PART).v
PART_FINAL := $(PART_BUILD)/final/$(PART)

.PHONY: synth-part floorplan-part place-part cts-part route-part views-part equiv-part ci-part picture-part check-floorplan-part check-floorplan-fault FORCE
FORCE:

synth-part: $(PART_NETLIST)
floorplan-part: $(PART_BUILD)/floorplan.odb
place-part: $(PART_BUILD)/repair.odb

# Stage inputs by content
# A stamp is rewritten only when the hash of its inputs and settings changes, so a
# stage runs again only where what it reads has changed, whatever the file dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Synthesis
$(PART_BUILD)/stamps/synth: $(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(SYNTH_VERSION) $(LIB_FILES) $(MACRO_LIBS) $(SYNTH_DONT_USE))

$(PART_NETLIST): $(PART_BUILD)/stamps/synth
	@mkdir -p $(PART_BUILD)/synth $(PART_BUILD)/logs
	printf '%s\n' $(PART_RTL) > $(PART_BUILD)/synth/rtl.f
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(synthesize) $(PART) $(PART_BUILD)/synth/rtl.f $(PART_SDC) \
	  $(PART_BUILD)/synth > $(PART_BUILD)/logs/synth.log 2>&1 || { tail -40 $(PART_BUILD)/logs/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst" $(PART_BUILD)/synth/results.rpt

# Layout stages
PART_LAYOUT := $(PART_BUILD)/floorplan.odb $(PART_BUILD)/place.odb $(PART_BUILD)/repair.odb \
  $(PART_BUILD)/cts.odb $(PART_BUILD)/route.odb $(PART_FINAL).gds ci-part
$(PART_LAYOUT): export DESIGN := $(PART)
$(PART_LAYOUT): export SDC_FILE := $(PART_SDC)
$(PART_LAYOUT): export BUILD_DIR := $(PART_BUILD)
$(PART_LAYOUT): export DONT_USE_CELLS := $(DONT_USE_CELLS)

FLOORPLAN_SCRIPTS := $(addprefix $(PART_FLOW)/,setup.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS := $(addprefix $(PART_FLOW)/,setup.tcl place.tcl scan_stitch.tcl spares.tcl)
REPAIR_SCRIPTS := $(addprefix $(PART_FLOW)/,setup.tcl repair.tcl)

$(PART_BUILD)/stamps/floorplan: $(PART_NETLIST) $(PART_SDC) $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(LIB_FILES) $(MACRO_LIBS) $(SC_LEFS) $(MACRO_LEFS) $(DONT_USE_CELLS) $(TAP_CELL))

$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/stamps/floorplan
	NETLIST=$(PART_NETLIST) $(call run_layout,$(PART_FLOW)/floorplan.tcl,$(PART_BUILD)/logs/floorplan.log)
	@grep "^floorplan:\|^macros: acc\|^scan swap" $(PART_BUILD)/logs/floorplan.log

$(PART_BUILD)/stamps/place: $(PART_BUILD)/floorplan.odb $(PART_SDC) $(PLACE_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(PART_BUILD)/place.odb: $(PART_BUILD)/stamps/place
	$(call run_layout,$(PART_FLOW)/place.tcl,$(PART_BUILD)/logs/place.log)
	@grep "^place:\|^scan stitch\|^spares:" $(PART_BUILD)/logs/place.log

$(PART_BUILD)/stamps/repair: $(PART_BUILD)/place.odb $(PART_SDC) $(REPAIR_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(PART_BUILD)/repair.odb: $(PART_BUILD)/stamps/repair
	$(call run_layout,$(PART_FLOW)/repair.tcl,$(PART_BUILD)/logs/repair.log)
	@grep "^repair:" $(PART_BUILD)/logs/repair.log

# Clock tree
cts-part: $(PART_BUILD)/cts.odb

CTS_SCRIPTS := $(addprefix $(PART_FLOW)/,corners.tcl cts.tcl)

$(PART_BUILD)/stamps/cts: $(PART_BUILD)/repair.odb $(PART_SDC) $(CTS_SCRIPTS) FORCE
	$(call stamp,$(PNR_VERSION) $(LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(PART_BUILD)/cts.odb: $(PART_BUILD)/stamps/cts
	$(call run_layout,$(PART_FLOW)/cts.tcl,$(PART_BUILD)/logs/cts.log)
	@grep "^cts:\|CTS-0901" $(PART_BUILD)/logs/cts.log

# Routing, fill and the final views
route-part: $(PART_FINAL).gds

ROUTE_SCRIPTS := $(addprefix $(PART_FLOW)/,corners.tcl route.tcl)

# Repair with coupling counted
# The route stages of both levels repair with the router's model of switching neighbours, on
# the global routes and again on the detailed routes, because without it the coupled timing
# of the layouts misses (run xtalk-01-coupled). Hold on the global routes then takes 4 ps of
# margin in the partition and 6 ps in the top instead of 10 and 15, because the timing
# already counts what neighbours take. COUPLED_REPAIR=0 repairs as release 1.2 did.
COUPLED_REPAIR := 1
COUPLED_ROUTE_SETTINGS := $(if $(filter 1,$(COUPLED_REPAIR)),tools/coupled_repair.tcl)
COUPLED_ROUTED_REPAIR := $(if $(filter 1,$(COUPLED_REPAIR)),tools/coupled_routed_repair.tcl)
COUPLED_PART_HOLD_MARGIN := $(if $(filter 1,$(COUPLED_REPAIR)),4)
COUPLED_TOP_HOLD_MARGIN := $(if $(filter 1,$(COUPLED_REPAIR)),6)

$(PART_BUILD)/stamps/route: $(PART_BUILD)/cts.odb $(PART_SDC) $(ROUTE_SCRIPTS) $(COUPLED_ROUTE_SETTINGS) \
  $(COUPLED_ROUTED_REPAIR) FORCE
	$(call stamp,$(PNR_VERSION) $(LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS) $(FILL_CELLS) \
	  $(COUPLED_PART_HOLD_MARGIN))

$(PART_BUILD)/route.odb: $(PART_BUILD)/stamps/route
	ROUTE_SETTINGS="$(COUPLED_ROUTE_SETTINGS)" ROUTED_REPAIR="$(COUPLED_ROUTED_REPAIR)" \
	  ROUTE_HOLD_MARGIN="$(COUPLED_PART_HOLD_MARGIN)" \
	  $(call run_layout,$(PART_FLOW)/route.tcl,$(PART_BUILD)/logs/route.log)
	@grep "^route:\|DRT-9910\|^Design area" $(PART_BUILD)/logs/route.log

# The route stage writes the final database and DEF beside its own
$(PART_FINAL).odb $(PART_FINAL).def: $(PART_BUILD)/route.odb ;

# Stream the GDS with the kit's cell layouts
# The SRAMs have no layout in the kit and stay empty cells.
$(PART_FINAL).gds: $(PART_BUILD)/route.odb $(PART_FLOW)/stream.py
	STREAM_DEF=$(PART_FINAL).def STREAM_GDS=$@ STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  STREAM_CELL_GDS="$(CELL_GDS)" STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(call run_stream,$(PART_FLOW)/stream.py,$(PART_BUILD)/logs/stream.log)
	@grep "^stream:" $(PART_BUILD)/logs/stream.log

# SRAM views for sign-off's power
# Sign-off adds the requirements' fixed SRAM power to each instance, so it reads copies of
# the SRAM Liberty without their own power groups.
PART_SIGNOFF_LIBS := $(PART_BUILD)/libs/fakeram7_128x64.lib $(PART_BUILD)/libs/fakeregfile_128x64.lib
TOP_SIGNOFF_LIBS := build/mte_top/libs/fakeram_256x64.lib
route-part: $(PART_SIGNOFF_LIBS)
route-top: $(TOP_SIGNOFF_LIBS)
signoff-libs: $(PART_SIGNOFF_LIBS) $(TOP_SIGNOFF_LIBS)
.PHONY: signoff-libs

$(PART_BUILD)/libs/%.lib: $(LIB_DIR)/%.lib scripts/liberty_without_power.py
	@mkdir -p $(@D)
	python3 scripts/liberty_without_power.py $< $@

build/mte_top/libs/%.lib: $(LIB_DIR)/%.lib scripts/liberty_without_power.py
	@mkdir -p $(@D)
	python3 scripts/liberty_without_power.py $< $@

# Views for the top
# The abstract and one timing model for each corner come from the final database, each
# model in a session with that corner alone.
PART_VIEWS := $(PART_BUILD)/views
VIEW_SCRIPTS := $(addprefix $(PART_FLOW)/,abstract.tcl timing_model.tcl)
VIEW_FILES := $(PART_VIEWS)/$(PART).lef $(foreach corner,slow typical fast,$(PART_VIEWS)/$(PART)_$(corner).lib)
views-part: $(VIEW_FILES)

# The models are timed on an extraction with sign-off's rules, as the top's copies are.
VIEW_EXTRACT_SCRIPTS := flow/handoff/layout_def.tcl flow/handoff/parasitics.tcl
VIEW_TIMER := openroad -threads $(THREADS) -no_init -no_splash -exit

$(PART_BUILD)/stamps/views: $(PART_BUILD)/route.odb $(PART_SDC) $(VIEW_SCRIPTS) $(VIEW_EXTRACT_SCRIPTS) \
  $(PLATFORM_DIR)/rcx_patterns.rules FORCE
	$(call stamp,$(PNR_VERSION) $(shell openroad -version 2>/dev/null) $(LIB_FILES) $(TYPICAL_LIB_FILES) \
	  $(FAST_LIB_FILES) $(MACRO_LIBS) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS))

view_env = DESIGN=$(PART) VIEW_ODB=$(PART_FINAL).odb VIEW_DIR=$(PART_VIEWS) VIEW_SDC=$(PART_VIEWS)/model.sdc \
  VIEW_SPEF=$(PART_VIEWS)/$(PART).spef

$(VIEW_FILES) &: $(PART_BUILD)/stamps/views
	@mkdir -p $(PART_VIEWS)
	HANDOFF_ODB=$(PART_FINAL).odb HANDOFF_DEF=$(PART_VIEWS)/$(PART).def \
	  $(call run_layout,flow/handoff/layout_def.tcl,$(PART_BUILD)/logs/views_def.log)
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" HANDOFF_DEF=$(PART_VIEWS)/$(PART).def \
	  HANDOFF_SPEFS=$(PART_VIEWS)/$(PART).spef $(VIEW_TIMER) flow/handoff/parasitics.tcl \
	  > $(PART_BUILD)/logs/views_parasitics.log 2>&1 || { tail -20 $(PART_BUILD)/logs/views_parasitics.log; exit 1; }
	grep -v '^ *set_driving_cell' $(PART_SDC) > $(PART_VIEWS)/model.sdc
	$(view_env) $(call run_layout,$(PART_FLOW)/abstract.tcl,$(PART_BUILD)/logs/views_abstract.log)
	$(view_env) VIEW_CORNER=slow VIEW_LIBS="$(LIB_FILES)" \
	  $(call run_layout,$(PART_FLOW)/timing_model.tcl,$(PART_BUILD)/logs/views_slow.log)
	$(view_env) VIEW_CORNER=typical VIEW_LIBS="$(TYPICAL_LIB_FILES)" \
	  $(call run_layout,$(PART_FLOW)/timing_model.tcl,$(PART_BUILD)/logs/views_typical.log)
	$(view_env) VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIB_FILES)" \
	  $(call run_layout,$(PART_FLOW)/timing_model.tcl,$(PART_BUILD)/logs/views_fast.log)
	@grep -h "^views:" $(PART_BUILD)/logs/views_*.log

# Pictures of the floorplan, the placement and the route
picture-part: $(PART_BUILD)/reports/floorplan.png $(PART_BUILD)/reports/repair.png $(PART_BUILD)/reports/route.png

$(PART_BUILD)/reports/%.png: $(PART_BUILD)/%.odb $(PART_FLOW)/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(PART_BUILD)/$*.def IMAGE_PNG=$@ $(call run_viewer,$(PART_FLOW)/image.tcl,$(PART_BUILD)/logs/picture_$*.log)

# Pictures of both routed levels, as committed in doc/images
pictures: $(PART_BUILD)/reports/route.png build/mte_top/final/mte_top.png
.PHONY: pictures

# Equivalence of the synthesized and placed netlists with the RTL
equiv-part: $(PART_BUILD)/equiv/synth.pass $(PART_BUILD)/equiv/repair.pass

$(PART_BUILD)/equiv/synth.pass: $(PART_NETLIST)
	$(check_equivalence) $(PART) $< $(PART_BUILD)/synth/stages $(PART_BUILD)/synth/rtl.f \
	  $(PART_BUILD)/equiv/synth plain
	@touch $@

$(PART_BUILD)/equiv/%.pass: $(PART_BUILD)/%.odb
	$(check_equivalence) $(PART) $(PART_BUILD)/$*.v $(PART_BUILD)/synth/stages $(PART_BUILD)/synth/rtl.f \
	  $(PART_BUILD)/equiv/$* scan
	@touch $@

# Continuous integration through global placement
ci-part: $(PART_BUILD)/place.odb $(PART_BUILD)/equiv/place.pass
	$(call run_layout,$(PART_FLOW)/checks.tcl,$(PART_BUILD)/logs/checks.log)
	$(layout_log_check) $(PART_BUILD)/logs/synth.log $(PART_BUILD)/logs/floorplan.log $(PART_BUILD)/logs/place.log $(PART_BUILD)/logs/checks.log
	@grep "^check" $(PART_BUILD)/logs/checks.log

# Floorplan and scan targets
floorplan_check = LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" FLOW_SCRIPTS="$(wildcard $(PART_FLOW)/*.tcl)" \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-part: $(PART_BUILD)/place.odb
	LEVEL=$(PART) STAGE=floorplan DEF=$(PART_BUILD)/floorplan.def $(floorplan_check) > $(PART_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep "^check_floorplan" $(PART_BUILD)/logs/check_floorplan.log; exit $$status
	LEVEL=$(PART) STAGE=placed DEF=$(PART_BUILD)/place.def $(floorplan_check) > $(PART_BUILD)/logs/check_placed.log 2>&1; \
	  status=$$?; grep "^check_floorplan" $(PART_BUILD)/logs/check_placed.log; exit $$status

# The same check on a floorplan with a planted fault must fail
check-floorplan-fault: $(PART_BUILD)/place.odb
	sed -f tests/cases/floorplan_bad_partition.sed $(PART_BUILD)/place.def > $(PART_BUILD)/place_bad.def
	if LEVEL=$(PART) STAGE=placed DEF=$(PART_BUILD)/place_bad.def $(floorplan_check) > $(PART_BUILD)/logs/floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a mask bank turned west"; exit 1; \
	else \
	  grep "FAIL" $(PART_BUILD)/logs/floorplan_fault.log; echo "check-floorplan-fault: the planted fault was caught"; \
	fi
include tools/top.mk
include tools/handoff.mk
include tools/eco.mk
include tools/xtalk.mk

# Floorplan and scan targets of the top
check-floorplan-top: build/mte_top/place.odb
	LEVEL=mte_top STAGE=placed DEF=build/mte_top/place.def \
	  LEFS="$(TECH_LEF) $(SC_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_PART_LEF)" \
	  FLOW_SCRIPTS="$(wildcard flow/top/*.tcl)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/mte_top/check_floorplan.log 2>&1; \
	  status=$$?; grep "^check_floorplan" build/mte_top/check_floorplan.log; exit $$status
.PHONY: check-floorplan-top

# Spare cells of both levels
# Each level's place stage lists its spare groups in spares.txt. The check reads a level's DEF
# and fails on a listed spare that is missing, off its group's box or has an input that no tie
# cell drives, and on spares outside 1 to 2% of the level's cells.
SPARES_BUILD := build/spares
SPARES_LEVELS := mte_part mte_top
SPARES_DEF_mte_part ?= $(PART_FINAL).def
SPARES_DEF_mte_top ?= build/mte_top/final/mte_top.def
SPARES_LIST_mte_part ?= build/mte_part/spares.txt
SPARES_LIST_mte_top ?= build/mte_top/spares.txt
SPARES_USED_mte_part ?=
SPARES_USED_mte_top ?=
spares_check = python3 scripts/check_spares.py --level $(1) --def $(2) --list $(SPARES_LIST_$(1)) \
  $(if $(4),--used $(4)) --lefs "$(SC_LEFS)" > $(3) 2>&1

.PHONY: check-spares check-spares-fault
check-spares:
	@mkdir -p $(SPARES_BUILD)
	@status=0; \
	$(foreach level,$(SPARES_LEVELS), \
	  $(call spares_check,$(level),$(SPARES_DEF_$(level)),$(SPARES_BUILD)/$(level).log,$(SPARES_USED_$(level))) || status=1; \
	  grep "^check_spares:" $(SPARES_BUILD)/$(level).log;) \
	exit $$status

# The same check must fail on each planted fault in the first level's DEF
# One spare removed, one moved 20 um east and one input cut from its tie.
SPARES_FAULT_LEVEL = $(firstword $(SPARES_LEVELS))
spares_fault = sed -f tests/cases/$(1).sed $(SPARES_DEF_$(SPARES_FAULT_LEVEL)) > $(SPARES_BUILD)/fault/$(1).def && \
  if cmp -s $(SPARES_DEF_$(SPARES_FAULT_LEVEL)) $(SPARES_BUILD)/fault/$(1).def; then \
    echo "check-spares-fault: $(1) did not apply"; exit 1; \
  fi && \
  if $(call spares_check,$(SPARES_FAULT_LEVEL),$(SPARES_BUILD)/fault/$(1).def,$(SPARES_BUILD)/fault/$(1).log); then \
    grep "^check_spares:" $(SPARES_BUILD)/fault/$(1).log; \
    echo "check-spares-fault: the check passed $(1)"; exit 1; \
  elif grep "^check_spares: FAIL $(SPARES_FAULT_LEVEL): $(2)" $(SPARES_BUILD)/fault/$(1).log; then \
    echo "check-spares-fault: $(1) was caught"; \
  else \
    grep "^check_spares:" $(SPARES_BUILD)/fault/$(1).log; \
    echo "check-spares-fault: $(1) failed, but not on $(2)"; exit 1; \
  fi

# A change's list of used spares that names one it left tied must fail on that spare at the
# last level, and one that leaves out a wired spare on that spare's input.
SPARES_USED_LEVEL = $(lastword $(SPARES_LEVELS))
spares_used_fault = sed -f tests/cases/$(1).sed $(SPARES_USED_$(SPARES_USED_LEVEL)) > $(SPARES_BUILD)/fault/$(1).list && \
  if $(call spares_check,$(SPARES_USED_LEVEL),$(SPARES_DEF_$(SPARES_USED_LEVEL)),$(SPARES_BUILD)/fault/$(1).log,$(SPARES_BUILD)/fault/$(1).list); then \
    echo "check-spares-fault: the check passed $(1)"; exit 1; \
  elif grep "^check_spares: FAIL $(SPARES_USED_LEVEL): $(2)" $(SPARES_BUILD)/fault/$(1).log; then \
    echo "check-spares-fault: $(1) was caught"; \
  else \
    grep "^check_spares:" $(SPARES_BUILD)/fault/$(1).log; \
    echo "check-spares-fault: $(1) failed, but not on $(2)"; exit 1; \
  fi

check-spares-fault:
	@mkdir -p $(SPARES_BUILD)/fault
	$(call spares_fault,spares_removed,spare_g03_nor2_1 .* is missing)
	$(call spares_fault,spares_moved,spare_g05_dff_1 stands)
	$(call spares_fault,spares_floating_input,spare_g02_nand2_1/B is floating)
	$(if $(SPARES_USED_$(SPARES_USED_LEVEL)),$(call spares_used_fault,spares_used_untouched,spare_g00_nand2_1 is listed as used))
	$(if $(SPARES_USED_$(SPARES_USED_LEVEL)),$(call spares_used_fault,spares_used_unlisted,spare_g15_nor2_1/A is on))

# Sign-off of release 1.4
# Rebuilds release 1.3 from its commit and checks its GDS, makes the fail-seen change on its
# top in metal alone, runs the sign-off command on the base's partition and on the changed
# top, and the project's own checks: those of the partition and of the unchanged floorplan and
# placement in the base's tree, the rest on the changed top here. Every step runs even after a
# failure, and the target fails if any did.
SIGNOFF_THREADS := 8
PART_SIGNOFF_VARS = -D part=$(BASE_BUILD)/mte_part

# Sign off the partition and then the top
# The top's levels check and its power read the partition's own run, so that run must end
# first. Arguments: output folder, further options
both_levels = levels=0; \
  signoff run signoff/mte_part.toml $(PART_SIGNOFF_VARS) $(2) -j $(SIGNOFF_THREADS) --out $(1)/mte_part || levels=1; \
  signoff run signoff/mte_top.toml $(2) -j $(SIGNOFF_THREADS) --out $(1)/mte_top || levels=1; \
  [ $$levels -eq 0 ]
BASE_CHECKS := scan-shift-part SCAN_PART_NETLIST=build/mte_part/final/mte_part.v \
  check-vt-mix-part VT_PART_DEF=build/mte_part/final/mte_part.def \
  check-floorplan-part check-floorplan-top
RELEASE_VARS = SCAN_TOP_NETLIST=$(ECO_FINAL).v VT_TOP_DEF=$(ECO_FINAL).def \
  FEED_TOP_DEF=$(ECO_FINAL).def FEED_FAULT_DEF=$(ECO_FINAL).def TOP_PART_LEF=$(BASE_PART_VIEWS)/mte_part.lef \
  FLAT_PART_NETLIST=$(BASE_PART).v FLAT_TOP_NETLIST=$(ECO_FINAL).v \
  XTALK_PART_NETLIST=$(BASE_PART).v XTALK_TOP_NETLIST=$(ECO_FINAL).v \
  POWER_PART_NETLIST=$(BASE_PART).v POWER_TOP_NETLIST=$(ECO_FINAL).v \
  PW_DEF_mte_part=$(BASE_PART).def PW_DEF_mte_top=$(ECO_FINAL).def \
  HANDOFF_PART_FINAL=$(BASE_PART) HANDOFF_PART_VIEWS=$(BASE_BUILD)/mte_part/views \
  HANDOFF_TOP_PART_VIEWS=$(BASE_PART_VIEWS) HANDOFF_TOP_FINAL=$(ECO_FINAL) HANDOFF_TOP_STREAM=$(ECO_BUILD)/stamps/stream \
  SPARES_DEF_mte_part=$(BASE_PART).def SPARES_DEF_mte_top=$(ECO_FINAL).def \
  SPARES_LIST_mte_part=$(BASE_BUILD)/mte_part/spares.txt SPARES_LIST_mte_top=$(BASE_BUILD)/mte_top/spares.txt \
  SPARES_USED_mte_top=$(ECO_SPARES)
RELEASE_CHECKS := scan-shift-top check-vt-mix-top xcheck check-feed-points flat-timing coupled-timing \
  power-workloads ir-total handoff check-spares
.PHONY: signoff
signoff: base signoff-libs
	$(MAKE) eco
	@mkdir -p build/signoff
	status=0; \
	$(call both_levels,build/signoff,) || status=1; \
	$(BASE_MAKE) -k $(BASE_CHECKS) || status=1; \
	$(MAKE) -k $(RELEASE_CHECKS) $(RELEASE_VARS) || status=1; \
	$(MAKE) release-goals || status=1; \
	exit $$status

# Power goals of releases 1.3 and 1.4
# Release 1.2 (run release-05) drew 3.22 mW of die power in idle, 9.2% of full load in
# standard cells, at most 33.4% in partial load and 93.84 mW at full load. Release 1.3 keeps
# the goals of 5.0 mW, 12.5% and 36.8%, and reports die power at full load beside release
# 1.2's, since the faster clock raises it. Release 1.4 holds the same goals. Read after make power-workloads. A goal that
# tb/pending lists as release-goals:KEY is open while it misses, and the row must go once it
# is met.
release_goals = python3 scripts/release_goals.py --runs $(1) --ratio-log $(2) --idle-die-mw $(3) \
  --idle-ratio-pct 12.5 --partial-ratio-pct 36.8 --reference-full-die-mw 93.84 --pending tb/pending

.PHONY: release-goals release-goals-fault
release-goals:
	@mkdir -p build/release-goals
	$(call release_goals,build/pw/runs,build/pw/ratio/ratio.log,5.0) > build/release-goals/goals.log 2>&1; \
	  status=$$?; cat build/release-goals/goals.log; exit $$status

# The same judgement with the die idle goal at 1 mW must fail on it
release-goals-fault:
	@mkdir -p build/release-goals
	@if $(call release_goals,build/pw/runs,build/pw/ratio/ratio.log,1.0) > build/release-goals/fault.log 2>&1; then \
	  cat build/release-goals/fault.log; echo "release-goals-fault: the check passed a 1 mW idle goal"; exit 1; \
	elif grep "^release_goals: die idle power .*: FAIL" build/release-goals/fault.log; then \
	  echo "release-goals-fault: the planted fault was caught"; \
	else \
	  cat build/release-goals/fault.log; echo "release-goals-fault: the check failed, but not on idle power"; exit 1; \
	fi

# Static drop of both levels added at 1.25 times full load
# Adds each rail's worst drop at the top and in a partition from the sign-off runs, and draws
# a map of each level and rail.
IR_BUILD := build/ir
ir_total = OPENBLAS_NUM_THREADS=1 python3 scripts/ir_total.py --part-dir build/signoff/mte_part/ir \
  --supply 0.63 --scale 1.25 --limit-pct 3.0

.PHONY: ir-total ir-total-fault
ir-total:
	mkdir -p $(IR_BUILD)
	$(ir_total) --top-dir build/signoff/mte_top/ir --maps $(IR_BUILD) > $(IR_BUILD)/ir_total.log 2>&1; \
	  status=$$?; grep "^ir_total:" $(IR_BUILD)/ir_total.log; exit $$status

# The same check with one top VSS pin at 25 mV must fail on VSS
ir-total-fault:
	mkdir -p $(IR_BUILD)/fault/top
	ln -sf $(CURDIR)/build/signoff/mte_top/ir/VDD.voltage.csv $(IR_BUILD)/fault/top/VDD.voltage.csv
	sed -f tests/cases/ir_total_deep_drop.sed build/signoff/mte_top/ir/VSS.voltage.csv > $(IR_BUILD)/fault/top/VSS.voltage.csv
	if $(ir_total) --top-dir $(IR_BUILD)/fault/top --top-report build/signoff/mte_top/report.json \
	    --maps $(IR_BUILD)/fault > $(IR_BUILD)/fault/ir_total.log 2>&1; then \
	  grep "^ir_total:" $(IR_BUILD)/fault/ir_total.log; \
	  echo "ir-total-fault: the check passed a 25 mV VSS pin"; exit 1; \
	elif grep -q "^ir_total: FAIL VSS [0-9.]* mV over" $(IR_BUILD)/fault/ir_total.log; then \
	  grep "^ir_total: .*FAIL" $(IR_BUILD)/fault/ir_total.log; \
	  echo "ir-total-fault: the planted fault was caught"; \
	else \
	  grep "^ir_total:" $(IR_BUILD)/fault/ir_total.log; \
	  echo "ir-total-fault: the check failed without a VSS drop"; exit 1; \
	fi

# Partition feed points against the top's M7 straps
# The partition's sign-off feeds its current at the points that its configuration lists, which
# follow the top's straps over the configured instances. Over the other column of partitions the
# straps stand elsewhere, and those landings are reported only.
FEED_TOP_DEF ?= build/mte_top/final/mte_top.def
FEED_PART_LEF ?= $(TOP_PART_LEF)
FEED_CONFIG ?= signoff/mte_part.toml
FEED_INSTANCES ?= u_part1 u_part3
FEED_BUILD := build/feed-points
feed_check = python3 scripts/check_feed_points.py --top-def $(1) --part-lef $(FEED_PART_LEF) \
  --config $(FEED_CONFIG) --instances "$(FEED_INSTANCES)" > $(2) 2>&1

.PHONY: check-feed-points check-feed-points-fault
check-feed-points:
	@mkdir -p $(FEED_BUILD)
	$(call feed_check,$(FEED_TOP_DEF),$(FEED_BUILD)/check.log); \
	  status=$$?; grep "^check_feed_points:" $(FEED_BUILD)/check.log; exit $$status

# The same check on a top with one VDD strap over u_part1 moved must fail on u_part1
FEED_FAULT_DEF ?= build/mte_top/final/mte_top.def
check-feed-points-fault:
	@mkdir -p $(FEED_BUILD)
	sed -f tests/cases/feed_points_moved_strap.sed $(FEED_FAULT_DEF) > $(FEED_BUILD)/moved_strap.def
	@if cmp -s $(FEED_FAULT_DEF) $(FEED_BUILD)/moved_strap.def; then \
	  echo "check-feed-points-fault: the planted fault did not apply to $(FEED_FAULT_DEF)"; exit 1; \
	fi
	if $(call feed_check,$(FEED_BUILD)/moved_strap.def,$(FEED_BUILD)/fault.log); then \
	  grep "^check_feed_points:" $(FEED_BUILD)/fault.log; \
	  echo "check-feed-points-fault: the check passed a moved VDD strap"; exit 1; \
	elif grep "^check_feed_points: FAIL u_part1 VDD: [0-9]* listed points without" $(FEED_BUILD)/fault.log; then \
	  echo "check-feed-points-fault: the planted fault was caught"; \
	else \
	  tail -5 $(FEED_BUILD)/fault.log; echo "check-feed-points-fault: the check failed, but not on u_part1 VDD"; exit 1; \
	fi

# Flat timing across the hierarchy
# Times both routed netlists together, with each partition copy under its own parasitics, in
# the two signed-off modes at the slow and fast corners.
FLAT_BUILD := build/flat
FLAT_THREADS := 4
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_PART_NETLIST ?= build/mte_part/final/mte_part.v
FLAT_TOP_NETLIST ?= build/mte_top/final/mte_top.v
flat_libs = $(if $(filter FF,$(1)),$(FAST_LIB_FILES),$(LIB_FILES)) $(MACRO_LIBS) $(LIB_DIR)/fakeram_256x64.lib
flat_check = LIBS="$(call flat_libs,$(1))" CORNER=$(1) MODE=$(2) THREADS=$(FLAT_THREADS) SDC=$(3) PART_SDC=$(4) \
  PART_NETLIST=$(FLAT_PART_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  PART_SPEF=build/signoff/mte_part/parasitics/$(1).spef TOP_SPEF=build/signoff/mte_top/parasitics/$(1).spef \
  $(FLAT_TIMER) scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-fault
flat-timing:
	mkdir -p $(FLAT_BUILD)
	status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  echo "flat-timing: $(corner) $(mode)"; \
	  $(call flat_check,$(corner),$(mode),constraints/mte_top.sdc,constraints/mte_part.sdc) \
	    > $(FLAT_BUILD)/$(corner)_$(mode).log 2>&1 || status=1; \
	  grep "^flat_timing:" $(FLAT_BUILD)/$(corner)_$(mode).log;)) \
	exit $$status

# The same check must fail on each planted fault
# A clk cut to 500 ps must fail setup, one register of a partition clocked 150 ps late must fail
# that partition's clock spread, and an edge budget cut to 100 ps must fail that budget.
flat_fault = mkdir -p $(FLAT_BUILD)/fault && \
  sed -f tests/cases/$(1).sed constraints/mte_top.sdc > $(FLAT_BUILD)/fault/$(1)_top.sdc && \
  sed -f tests/cases/$(1).sed constraints/mte_part.sdc > $(FLAT_BUILD)/fault/$(1)_part.sdc && \
  if $(call flat_check,SS,func,$(FLAT_BUILD)/fault/$(1)_top.sdc,$(FLAT_BUILD)/fault/$(1)_part.sdc) \
      > $(FLAT_BUILD)/fault/$(1).log 2>&1; then \
    grep "^flat_timing:" $(FLAT_BUILD)/fault/$(1).log; \
    echo "flat-timing-fault: the check passed $(1)"; exit 1; \
  elif grep "^flat_timing: FAIL SS func $(2)" $(FLAT_BUILD)/fault/$(1).log; then \
    echo "flat-timing-fault: $(1) was caught"; \
  else \
    grep "^flat_timing:\|Error" $(FLAT_BUILD)/fault/$(1).log; \
    echo "flat-timing-fault: $(1) failed, but not on $(2)"; exit 1; \
  fi

flat-timing-fault:
	$(call flat_fault,flat_timing_fast_clk,setup slack)
	$(call flat_fault,flat_timing_late_register_clock,u_part2 clk arrival spread)
	$(call flat_fault,flat_timing_tight_edge_budget,u_part[0-3] edge_\* input max)

# Worst paths to the trigger and readout outputs
# Run after make signoff. The top is timed at SS in func with flat timing's inputs, and the
# report names the register that the port budgets count from (run eco-02-port-margins).
PORT_BUILD := build/port-paths
port_paths = LABEL=$(1) LIBS="$(call flat_libs,SS)" SDC=constraints/mte_top.sdc \
  PART_NETLIST=$(PART_FINAL).v TOP_NETLIST=$(2).v \
  PART_SPEF=build/signoff/mte_part/parasitics/SS.spef TOP_SPEF=$(3) \
  $(FLAT_TIMER) scripts/port_paths.tcl > $(PORT_BUILD)/$(1).rpt 2>&1 || \
  { tail -5 $(PORT_BUILD)/$(1).rpt; exit 1; }; grep "^port_paths:" $(PORT_BUILD)/$(1).rpt

.PHONY: port-paths
port-paths:
	mkdir -p $(PORT_BUILD)
	$(call port_paths,top,$(TOP_FINAL),build/signoff/mte_top/parasitics/SS.spef)

# Worst paths by group at SS
# Times both routed levels flat in func, on parasitics extracted here with sign-off's rules,
# and reports the worst path into each unit and port group (run trial-03-period).
GROUP_BUILD := build/path-groups
GROUP_LEFS = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_PART_LEF)

.PHONY: path-groups
path-groups:
	mkdir -p $(GROUP_BUILD)
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" HANDOFF_DEF=$(PART_FINAL).def HANDOFF_SPEFS=$(GROUP_BUILD)/mte_part.spef \
	  $(VIEW_TIMER) flow/handoff/parasitics.tcl > $(GROUP_BUILD)/part_parasitics.log 2>&1
	HANDOFF_LEFS="$(GROUP_LEFS)" HANDOFF_DEF=$(TOP_FINAL).def HANDOFF_SPEFS=$(GROUP_BUILD)/mte_top.spef \
	  $(VIEW_TIMER) flow/handoff/parasitics.tcl > $(GROUP_BUILD)/top_parasitics.log 2>&1
	LIBS="$(call flat_libs,SS)" CORNER=SS THREADS=$(FLAT_THREADS) SDC=constraints/mte_top.sdc \
	  PART_NETLIST=$(PART_FINAL).v TOP_NETLIST=$(TOP_FINAL).v \
	  PART_SPEF=$(GROUP_BUILD)/mte_part.spef TOP_SPEF=$(GROUP_BUILD)/mte_top.spef \
	  $(FLAT_TIMER) scripts/path_groups.tcl > $(GROUP_BUILD)/groups.rpt 2>&1 || { tail -5 $(GROUP_BUILD)/groups.rpt; exit 1; }
	@grep "^path_groups:" $(GROUP_BUILD)/groups.rpt

# The release: sign-off with the release bars, and the own checks' planted faults
# Run after make signoff. make drc-cover below draws further DRC windows.
.PHONY: release release-bars release-faults
release: release-bars release-faults

# The planted faults of the project's own checks on the release build, after make signoff
# The floorplan, Vt, scan shift and reset checks plant theirs in CI.
RELEASE_FAULTS := release-goals-fault check-feed-points-fault flat-timing-fault coupled-timing-fault power-ratio-fault \
  ir-total-fault power-workloads-fault handoff-fault scan-func-fault check-spares-fault base-fault
release-faults:
	$(MAKE) -k $(RELEASE_FAULTS) $(RELEASE_VARS)

release-bars:
	@mkdir -p build/release
	$(call both_levels,build/release,--release)

# DRC window coverage of one level
# Runs further DRC draws of DRC_LEVEL (mte_part or mte_top), COVER_JOBS at a time with two
# threads each, until the draws in build/drc reach every window of the level or COVER_MINUTES
# are up, then counts their windows with those of COVER_EXTRA.
# A draw starts only if it can end in the time left, at COVER_DRAW_MINUTES a draw (run
# release-05's draws took 9 to 11 minutes on the partition and 43 on the top), and only
# while build/drc/DRC_LEVEL.stop is absent. Full coverage writes that file, and you can write it
# to end the draws early.
DRC_LEVEL := mte_part
COVER_SEEDS := $(shell seq 15 80)
COVER_JOBS := 3
COVER_MINUTES := 120
COVER_EXTRA :=
cover_tree_mte_part := .
cover_config_mte_part := signoff/mte_part.toml $(PART_SIGNOFF_VARS)
cover_minutes_mte_part := 11
cover_tree_mte_top := .
cover_config_mte_top := signoff/mte_top.toml
cover_minutes_mte_top := 45
COVER_DRAW_MINUTES = $(cover_minutes_$(DRC_LEVEL))
cover_count = $(STREAM_PYTHON) scripts/drc_windows.py $(COVER_EXTRA) $$(for done in build/drc/$(DRC_LEVEL)_seed*/done; do echo $${done%done}drc; done)

.PHONY: drc-cover
drc-cover:
	@$(if $(cover_config_$(DRC_LEVEL)),:,echo "drc-cover: FAIL LEVEL=$(DRC_LEVEL) is neither mte_part nor mte_top"; exit 1)
	@mkdir -p build/drc
	@rm -f build/drc/$(DRC_LEVEL).stop
	@export COVER_END=$$(( $$(date +%s) + 60 * $(COVER_MINUTES) )); \
	printf '%s\n' $(COVER_SEEDS) | xargs -P $(COVER_JOBS) -n 1 bash -c ' \
	  out=build/drc/$(DRC_LEVEL)_seed$$0; \
	  [ -e build/drc/$(DRC_LEVEL).stop ] && exit 0; \
	  [ $$(( $$(date +%s) + 60 * $(COVER_DRAW_MINUTES) )) -le $$COVER_END ] || { echo "drc-cover: seed $$0 not started, too little time left"; exit 0; }; \
	  rm -rf $$out; echo "drc-cover: $(DRC_LEVEL) seed $$0 started $$(date +%T)"; \
	  (cd $(cover_tree_$(DRC_LEVEL)) && signoff run $(cover_config_$(DRC_LEVEL)) --only drc --seed $$0 -j 2 --out $(CURDIR)/$$out) > $$out.log 2>&1; \
	  status=$$?; echo "drc-cover: $(DRC_LEVEL) seed $$0 ended $$(date +%T): $$(grep "^PASS  drc\|^FAIL  drc" $$out.log)"; \
	  [ $$status -eq 0 ] && grep -q "^PASS  drc" $$out.log || exit 1; \
	  touch $$out/done; \
	  $(cover_count) > $$out.count 2>&1 || { tail -1 $$out.count; exit 1; }; \
	  grep "windows (" $$out.count; \
	  if grep -q " 0 uncovered$$" $$out.count; then touch build/drc/$(DRC_LEVEL).stop; fi'; \
	status=$$?; \
	$(cover_count) || status=1; \
	exit $$status
