# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_THREADS := 2
HANDOFF_LEVELS := mte_part mte_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PNR = $(PNR) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_TIMER := openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_TIMER_VERSION := $(shell openroad -version 2>/dev/null)
handoff_session = $(HANDOFF_PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
handoff_timer_session = $(HANDOFF_TIMER) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Libraries and layers by level and corner
handoff_kit_slow := $(LIB_FILES)
handoff_kit_typical := $(TYPICAL_LIB_FILES)
handoff_kit_fast := $(FAST_LIB_FILES)
handoff_libs_mte_part = $(handoff_kit_$(1)) $(MACRO_LIBS)
handoff_libs_mte_top = $(handoff_kit_$(1)) $(LIB_DIR)/fakeram_256x64.lib $(HANDOFF)/mte_part/mte_part_$(1).lib
handoff_lefs_mte_part := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
handoff_lefs_mte_top := $(TECH_LEF) $(SC_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(HANDOFF)/mte_part/mte_part.lef
handoff_corner_libs = HANDOFF_LIBS_SLOW="$(call handoff_libs_$(1),slow)" \
  HANDOFF_LIBS_TYPICAL="$(call handoff_libs_$(1),typical)" HANDOFF_LIBS_FAST="$(call handoff_libs_$(1),fast)"

HANDOFF_PART := $(HANDOFF)/mte_part
HANDOFF_TOP := $(HANDOFF)/mte_top
HANDOFF_PART_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/mte_part_$(corner).lib)
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mte_top_$(corner).lib)

.PHONY: handoff handoff-fault

# Partition views as signed off
# The signed-off databases are hashed into the stamp rather than named as prerequisites,
# so that a hand-off never starts a layout rule. The top signed off with the copies of the
# abstract and models in its own partition folder, which signoff/mte_top.toml names, so
# these must match them byte for byte.
HANDOFF_PART_FINAL ?= $(PART_FINAL)
HANDOFF_PART_VIEWS ?= $(PART_VIEWS)
HANDOFF_TOP_PART_VIEWS ?= $(TOP_PART_VIEWS)
HANDOFF_PART_SOURCES := $(HANDOFF_PART_FINAL).gds $(HANDOFF_PART_FINAL).v $(HANDOFF_PART_FINAL).odb \
  $(HANDOFF_PART_VIEWS)/mte_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEWS)/mte_part_$(corner).lib)
HANDOFF_PART_COPIES := $(addprefix $(HANDOFF_PART)/,$(notdir $(HANDOFF_PART_SOURCES)))

$(HANDOFF_PART)/stamps/copy: tools/handoff.mk FORCE
	$(call stamp,$(shell sha256sum $(HANDOFF_PART_SOURCES) $(HANDOFF_TOP_PART_VIEWS)/mte_part*.l*))

$(HANDOFF_PART_COPIES) &: $(HANDOFF_PART)/stamps/copy
	@for view in mte_part.lef $(notdir $(HANDOFF_PART_LIBS)); do \
	  cmp -s $(HANDOFF_PART_VIEWS)/$$view $(HANDOFF_TOP_PART_VIEWS)/$$view || \
	    { echo "FAIL: $(HANDOFF_PART_VIEWS)/$$view is not the view that the top signed off with"; exit 1; }; \
	done
	cp $(HANDOFF_PART_SOURCES) $(HANDOFF_PART)/

# Top GDS, netlist and database as signed off
# The top's stream already merged the partition's GDS, with the SRAMs left as empty cells
# as sign-off reads them. Its stamp must hold the hash of the partition's GDS handed off.
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_TOP_STREAM ?= $(TOP_BUILD)/stamps/stream
HANDOFF_TOP_SOURCES := $(HANDOFF_TOP_FINAL).gds $(HANDOFF_TOP_FINAL).v $(HANDOFF_TOP_FINAL).odb
HANDOFF_TOP_COPIES := $(addprefix $(HANDOFF_TOP)/,$(notdir $(HANDOFF_TOP_SOURCES)))

$(HANDOFF_TOP)/stamps/copy: $(HANDOFF_PART)/mte_part.gds tools/handoff.mk FORCE
	$(call stamp,$(shell sha256sum $(HANDOFF_TOP_SOURCES) $(HANDOFF_TOP_STREAM)))

$(HANDOFF_TOP_COPIES) &: $(HANDOFF_TOP)/stamps/copy
	@grep -q "^$$(sha256sum < $(HANDOFF_PART)/mte_part.gds | cut -d' ' -f1) .*mte_part.gds" $(HANDOFF_TOP_STREAM) || \
	  { echo "FAIL: $(HANDOFF_TOP_FINAL).gds was not merged with the partition GDS handed off"; exit 1; }
	cp $(HANDOFF_TOP_SOURCES) $(HANDOFF_TOP)/

# Top abstract
$(HANDOFF_TOP)/stamps/abstract: $(HANDOFF_TOP)/mte_top.odb flow/handoff/abstract.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(HANDOFF_TOP)/mte_top.lef: $(HANDOFF_TOP)/stamps/abstract
	@mkdir -p $(HANDOFF_TOP)/logs
	HANDOFF_ODB=$(HANDOFF_TOP)/mte_top.odb HANDOFF_LEF=$@ \
	  $(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_TOP)/logs/abstract.log)
	@grep -h "^handoff:" $(HANDOFF_TOP)/logs/abstract.log

# Top timing models, one session for each corner
# As for the partition, the constraints leave out the driving cell, and name no mode.
$(HANDOFF_TOP)/stamps/models: $(HANDOFF_TOP)/mte_top.odb $(TOP_SDC) $(HANDOFF_PART_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mte_top_$(corner).spef) flow/handoff/timing_model.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_mte_top,$(corner))))

$(HANDOFF_TOP_LIBS) &: $(HANDOFF_TOP)/stamps/models
	@mkdir -p $(HANDOFF_TOP)/logs $(HANDOFF_TOP)/work
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $(HANDOFF_TOP)/work/model.sdc
	$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_DESIGN=mte_top HANDOFF_CORNER=$(corner) HANDOFF_ODB=$(HANDOFF_TOP)/mte_top.odb \
	  HANDOFF_LIBS="$(call handoff_libs_mte_top,$(corner))" HANDOFF_MODEL_SDC=$(HANDOFF_TOP)/work/model.sdc \
	  HANDOFF_MODEL=$(HANDOFF_TOP)/mte_top_$(corner).lib HANDOFF_SPEF=$(HANDOFF_TOP)/mte_top_$(corner).spef \
	  $(call handoff_session,flow/handoff/timing_model.tcl,$(HANDOFF_TOP)/logs/model_$(corner).log);)
	@grep -h "^handoff:" $(HANDOFF_TOP)/logs/model_*.log

# Stages that both levels share
# Parasitics in one session, since the kit's rules hold one model for all corners, the
# constraints of each mode as the committed SDC reads with SIGNOFF_MODE set, and the
# read-back. Every check runs, and the level fails if any did.
# The router's own extraction gave the partition about 9% more capacitance than sign-off's
# OpenRCX, so the open timer extracts, from a DEF of the handed-off database, with the same
# rules, via resistances and model as sign-off. Each SPEF must then come within 0.1% of the
# capacitance in the sign-off run of the same build.
handoff_signoff_spef = build/signoff/$(1)/parasitics/SS.spef
handoff_spef_total = python3 scripts/spef_total.py --reference $(call handoff_signoff_spef,$(1)) --limit-pct 0.1

define handoff_level
HANDOFF_$(1)_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
HANDOFF_$(1)_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

$(HANDOFF)/$(1)/stamps/parasitics: $(HANDOFF)/$(1)/$(1).odb $(filter $(HANDOFF)/%,$(handoff_lefs_$(1))) \
  flow/handoff/layout_def.tcl flow/handoff/parasitics.tcl $(PLATFORM_DIR)/rcx_patterns.rules FORCE
	$$(call stamp,$(PNR_VERSION) $(HANDOFF_TIMER_VERSION) $(handoff_lefs_$(1)))

$$(HANDOFF_$(1)_SPEFS) &: $(HANDOFF)/$(1)/stamps/parasitics
	@mkdir -p $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/work
	HANDOFF_ODB=$(HANDOFF)/$(1)/$(1).odb HANDOFF_DEF=$(HANDOFF)/$(1)/work/$(1).def \
	  $$(call handoff_session,flow/handoff/layout_def.tcl,$(HANDOFF)/$(1)/logs/layout_def.log)
	HANDOFF_LEFS="$(handoff_lefs_$(1))" HANDOFF_DEF=$(HANDOFF)/$(1)/work/$(1).def HANDOFF_SPEFS="$$(HANDOFF_$(1)_SPEFS)" \
	  $$(call handoff_timer_session,flow/handoff/parasitics.tcl,$(HANDOFF)/$(1)/logs/parasitics.log)
	@grep -h "^handoff:" $(HANDOFF)/$(1)/logs/layout_def.log $(HANDOFF)/$(1)/logs/parasitics.log

$(HANDOFF)/$(1)/spef.pass: $$(HANDOFF_$(1)_SPEFS) $(call handoff_signoff_spef,$(1)) scripts/spef_total.py
	@rm -f $$@
	@$(call handoff_spef_total,$(1)) $$(HANDOFF_$(1)_SPEFS) > $(HANDOFF)/$(1)/logs/spef_total.log 2>&1; \
	  status=$$$$?; grep -h "^spef_total:" $(HANDOFF)/$(1)/logs/spef_total.log; exit $$$$status
	@touch $$@

$(HANDOFF)/$(1)/stamps/constraints: $(HANDOFF)/$(1)/$(1).odb constraints/$(1).sdc /opt/signoff/sdc.tcl \
  flow/handoff/constraints.tcl $(filter $(HANDOFF)/%,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner)))) FORCE
	$$(call stamp,$(PNR_VERSION) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner))))

$$(HANDOFF_$(1)_SDCS) &: $(HANDOFF)/$(1)/stamps/constraints
	@mkdir -p $(HANDOFF)/$(1)/logs
	$(foreach mode,$(HANDOFF_MODES), \
	  SIGNOFF_MODE=$(mode) HANDOFF_ODB=$(HANDOFF)/$(1)/$(1).odb HANDOFF_SDC_SOURCE=constraints/$(1).sdc \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(mode).sdc $(call handoff_corner_libs,$(1)) \
	  $$(call handoff_session,flow/handoff/constraints.tcl,$(HANDOFF)/$(1)/logs/constraints_$(mode).log);)
	@grep -h "^handoff:" $(HANDOFF)/$(1)/logs/constraints_*.log

HANDOFF_$(1)_VIEWS := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(HANDOFF)/$(1)/$(1).odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  $$(HANDOFF_$(1)_SPEFS) $$(HANDOFF_$(1)_SDCS)

$(HANDOFF)/$(1)/stamps/check: $$(HANDOFF_$(1)_VIEWS) $(filter $(HANDOFF)/%,$(handoff_lefs_$(1))) \
  flow/handoff/check_pins.tcl flow/handoff/check_timing.tcl FORCE
	$$(call stamp,$(PNR_VERSION) $(handoff_lefs_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner))))

$(HANDOFF)/$(1)/check.pass: $(HANDOFF)/$(1)/stamps/check
	@rm -f $$@
	@status=0; \
	HANDOFF_DESIGN=$(1) HANDOFF_ODB=$(HANDOFF)/$(1)/$(1).odb HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef \
	  $(HANDOFF_PNR) flow/handoff/check_pins.tcl > $(HANDOFF)/$(1)/logs/check_pins.log 2>&1 || status=1; \
	grep -h "^handoff_check:\|^FAIL" $(HANDOFF)/$(1)/logs/check_pins.log; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(corner) HANDOFF_LEFS="$(handoff_lefs_$(1))" \
	  HANDOFF_LIBS="$(call handoff_libs_$(1),$(corner))" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(corner).spef HANDOFF_MODES="$(HANDOFF_MODES)" \
	  HANDOFF_SDCS="$$(HANDOFF_$(1)_SDCS)" \
	  $(HANDOFF_TIMER) flow/handoff/check_timing.tcl > $(HANDOFF)/$(1)/logs/check_$(corner).log 2>&1 || status=1; \
	  grep -h "^handoff_check:\|^FAIL" $(HANDOFF)/$(1)/logs/check_$(corner).log;) \
	if [ $$$$status -ne 0 ]; then echo "FAIL: $(1) hand-off read-back"; exit 1; fi
	@touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Scan chains in shift order, traced in the hand-off netlist
# Every chain must run from its scan_in to its scan_out.
handoff_chains_mte_part := 8
handoff_chains_mte_top := 10
define handoff_scan
$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(HANDOFF)/$(1)/$(1).v scripts/scan_chains.py
	@mkdir -p $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/work
	@python3 scripts/scan_chains.py $$< $(handoff_chains_$(1)) $(HANDOFF)/$(1)/work/chains.f $$@.new \
	  > $(HANDOFF)/$(1)/logs/scan_chains.log 2>&1; status=$$$$?; tail -1 $(HANDOFF)/$(1)/logs/scan_chains.log; \
	  [ $$$$status -eq 0 ] && grep -q "$(handoff_chains_$(1)) of $(handoff_chains_$(1)) chains traced" \
	    $(HANDOFF)/$(1)/logs/scan_chains.log || \
	  { rm -f $$@.new; echo "FAIL: $(1) scan chains do not all reach their outputs"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_scan,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/check.pass $(HANDOFF)/$(level)/spef.pass \
  $(HANDOFF)/$(level)/$(level)_scan_chains.txt)
	@echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF), read back at $(HANDOFF_CORNERS)"

# The read-back must fail on each planted fault
# One net taken out of the partition's SPEF must fail annotation, a port renamed in its
# func SDC must fail as a name that matches nothing, and a pin renamed in its abstract
# must fail the comparison with the database. A net without its total must stop the
# comparison with sign-off's SPEF.
HANDOFF_FAULT := $(HANDOFF)/fault
handoff_fault_timing = HANDOFF_DESIGN=mte_part HANDOFF_CORNER=slow HANDOFF_LEFS="$(handoff_lefs_mte_part)" \
  HANDOFF_LIBS="$(call handoff_libs_mte_part,slow)" HANDOFF_NETLIST=$(HANDOFF_PART)/mte_part.v \
  HANDOFF_MODES="$(HANDOFF_MODES)" $(HANDOFF_TIMER) flow/handoff/check_timing.tcl
handoff_fault_result = if [ $$status -eq 0 ]; then \
    grep -h "^handoff_check:" $(1); echo "handoff-fault: the read-back passed $(2)"; exit 1; \
  elif grep "$(3)" $(1); then \
    echo "handoff-fault: $(2) was caught"; \
  else \
    grep -h "^FAIL\|Error" $(1); echo "handoff-fault: $(2) failed, but not as expected"; exit 1; \
  fi

handoff-fault: $(HANDOFF_mte_part_VIEWS)
	@mkdir -p $(HANDOFF_FAULT)
	awk '/^\*D_NET/ && !cut { skip = 1 } !skip { print } /^\*END/ && skip { skip = 0; cut = 1 }' \
	  $(HANDOFF_PART)/mte_part_slow.spef > $(HANDOFF_FAULT)/mte_part_slow.spef
	@HANDOFF_SPEF=$(HANDOFF_FAULT)/mte_part_slow.spef HANDOFF_SDCS="$(HANDOFF_mte_part_SDCS)" \
	  $(handoff_fault_timing) > $(HANDOFF_FAULT)/spef.log 2>&1; status=$$?; \
	  $(call handoff_fault_result,$(HANDOFF_FAULT)/spef.log,a SPEF without one net,^FAIL: mte_part slow no parasitics)
	sed '0,/get_ports {cfg_clear}/s//get_ports {cfg_clr}/' $(HANDOFF_PART)/mte_part_func.sdc > $(HANDOFF_FAULT)/mte_part_func.sdc
	@HANDOFF_SPEF=$(HANDOFF_PART)/mte_part_slow.spef \
	  HANDOFF_SDCS="$(HANDOFF_FAULT)/mte_part_func.sdc $(HANDOFF_PART)/mte_part_shift.sdc" \
	  $(handoff_fault_timing) > $(HANDOFF_FAULT)/sdc.log 2>&1; status=$$?; \
	  $(call handoff_fault_result,$(HANDOFF_FAULT)/sdc.log,an SDC port renamed,^FAIL: mte_part slow mte_part_func.sdc: STA-[0-9]* port 'cfg_clr' not found)
	sed 's/^\(  PIN\|  END\) cfg_addr\[0\]$$/\1 cfg_adr[0]/' $(HANDOFF_PART)/mte_part.lef > $(HANDOFF_FAULT)/mte_part.lef
	@HANDOFF_DESIGN=mte_part HANDOFF_ODB=$(HANDOFF_PART)/mte_part.odb HANDOFF_LEF=$(HANDOFF_FAULT)/mte_part.lef \
	  $(HANDOFF_PNR) flow/handoff/check_pins.tcl > $(HANDOFF_FAULT)/pins.log 2>&1; status=$$?; \
	  $(call handoff_fault_result,$(HANDOFF_FAULT)/pins.log,an abstract pin renamed,^FAIL: mte_part abstract pin cfg_adr\[0\] is not a terminal)
	sed -f tests/cases/spef_total_net_without_total.sed $(HANDOFF_PART)/mte_part_slow.spef > $(HANDOFF_FAULT)/mte_part_total.spef
	@$(call handoff_spef_total,mte_part) $(HANDOFF_FAULT)/mte_part_total.spef > $(HANDOFF_FAULT)/spef_total.log 2>&1; status=$$?; \
	  $(call handoff_fault_result,$(HANDOFF_FAULT)/spef_total.log,a SPEF net without its total,^spef_total: FAIL .*cannot parse '\*D_NET)
