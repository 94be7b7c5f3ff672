# Timing with coupling counted
#
# Run after make signoff, or after signoff runs of both levels whose parasitics lie in
# XTALK_PART_PARASITICS and XTALK_TOP_PARASITICS. Each level is timed in laypnr on sign-off's
# extraction, with its coupling capacitances, setup at SS and hold at FF in func, as sign-off
# does and with laypnr's model of switching neighbours (tools/coupled_timing.tcl). The
# partition is timed alone and the top flat with its partition copies, as flat timing does,
# so that paths in and through the partitions count their coupling too. A level fails where the
# coupled worst slack is under 0, or where anything could not be read or timed.

XTALK_BUILD := build/xtalk
XTALK_THREADS := 3
XTALK_MODE := func
XTALK_COUPLING := 2
XTALK_PART_PARASITICS ?= build/signoff/mte_part/parasitics
XTALK_TOP_PARASITICS ?= build/signoff/mte_top/parasitics
XTALK_PART_NETLIST ?= build/mte_part/final/mte_part.v
XTALK_TOP_NETLIST ?= build/mte_top/final/mte_top.v
XTALK_TIMER = laypnr -threads $(XTALK_THREADS) -no_init -no_splash -exit

# Libraries by level and corner: SS for setup, FF for hold
xtalk_kit_SS = $(LIB_FILES)
xtalk_kit_FF = $(FAST_LIB_FILES)
xtalk_libs_mte_part = $(xtalk_kit_$(1)) $(MACRO_LIBS)
xtalk_libs_mte_top = $(xtalk_kit_$(1)) $(MACRO_LIBS) $(LIB_DIR)/fakeram_256x64.lib

# One level at one corner: LEVEL, CORNER, the partition's SPEF, the log, and further settings
coupled_check = LEVEL=$(1) CORNER=$(2) MODE=$(XTALK_MODE) COUPLING=$(XTALK_COUPLING) \
  LIBS="$(call xtalk_libs_$(1),$(2))" SDC=constraints/$(1).sdc \
  PART_NETLIST=$(XTALK_PART_NETLIST) PART_SPEF=$(3) \
  TOP_NETLIST=$(XTALK_TOP_NETLIST) TOP_SPEF=$(XTALK_TOP_PARASITICS)/$(2).spef \
  THREADS=$(XTALK_THREADS) $(5) $(XTALK_TIMER) tools/coupled_timing.tcl > $(4) 2>&1

# A run passes only with exit 0 and its PASS line
coupled_result = grep "^coupled_timing: " $(1) | grep -v "^coupled_timing:   path "; \
  if [ $(2) -ne 0 ] || ! grep -q "^coupled_timing: PASS " $(1); then \
    grep -h "^Error" $(1); status=1; \
  fi

.PHONY: coupled-timing coupled-timing-fault
XTALK_LEVELS := mte_part mte_top
XTALK_CORNERS := SS FF

coupled-timing:
	@mkdir -p $(XTALK_BUILD)
	@status=0; \
	$(foreach level,$(XTALK_LEVELS),$(foreach corner,$(XTALK_CORNERS), \
	  echo "coupled-timing: $(level) $(corner)"; \
	  $(call coupled_check,$(level),$(corner),$(XTALK_PART_PARASITICS)/$(corner).spef,$(XTALK_BUILD)/$(level)_$(corner).log); \
	  run=$$?; $(call coupled_result,$(XTALK_BUILD)/$(level)_$(corner).log,$$run);)) \
	exit $$status

# The same check must fail on a planted coupling fault
# The partition is timed at SS, and its SPEF copied with the coupling capacitances of the ten
# nets that coupling slows most on the worst coupled paths doubled. The check must fail on the
# coupled setup figure, at least 20 ps under the figure without the fault; the uncoupled figure
# is printed beside it.
XTALK_FAULT := $(XTALK_BUILD)/fault
XTALK_FAULT_FACTOR := 2
xtalk_verdict = sed -n 's/^coupled_timing: \(PASS\|FAIL\) mte_part setup SS worst \([-0-9.]*\) ps (uncoupled \([-0-9.]*\) ps)$$/\2 \3/p' $(1)

coupled-timing-fault:
	@mkdir -p $(XTALK_FAULT)
	@rm -f $(XTALK_FAULT)/nets.txt
	@$(call coupled_check,mte_part,SS,$(XTALK_PART_PARASITICS)/SS.spef,$(XTALK_FAULT)/base.log,NETS_OUT=$(XTALK_FAULT)/nets.txt); \
	  base=$$($(call xtalk_verdict,$(XTALK_FAULT)/base.log)); \
	  if [ -z "$$base" ] || [ ! -s $(XTALK_FAULT)/nets.txt ]; then \
	    grep -h "^coupled_timing: FAIL\|^Error" $(XTALK_FAULT)/base.log; \
	    echo "coupled-timing-fault: the check without the fault gave no figure or nets"; exit 1; \
	  fi; \
	  python3 scripts/spef_coupling_fault.py --spef $(XTALK_PART_PARASITICS)/SS.spef --nets $(XTALK_FAULT)/nets.txt \
	    --factor $(XTALK_FAULT_FACTOR) --out $(XTALK_FAULT)/SS.spef > $(XTALK_FAULT)/spef.log 2>&1 || \
	    { cat $(XTALK_FAULT)/spef.log; echo "coupled-timing-fault: the fault could not be planted"; exit 1; }; \
	  tail -1 $(XTALK_FAULT)/spef.log; \
	  if $(call coupled_check,mte_part,SS,$(XTALK_FAULT)/SS.spef,$(XTALK_FAULT)/fault.log); then \
	    grep "^coupled_timing: PASS" $(XTALK_FAULT)/fault.log; \
	    echo "coupled-timing-fault: the check passed coupling doubled on the worst nets"; exit 1; \
	  fi; \
	  fault=$$($(call xtalk_verdict,$(XTALK_FAULT)/fault.log)); \
	  set -- $$base $$fault; \
	  if grep "^coupled_timing: FAIL mte_part setup SS worst -[0-9.]* ps" $(XTALK_FAULT)/fault.log && \
	      awk -v base=$$1 -v fault=$$3 'BEGIN { exit !(fault <= base - 20) }'; then \
	    echo "coupled-timing-fault: the planted fault was caught: coupled $$3 ps against $$1 ps without it (uncoupled $$4 against $$2 ps)"; \
	  else \
	    grep -h "^coupled_timing: FAIL\|^Error" $(XTALK_FAULT)/fault.log; \
	    echo "coupled-timing-fault: the check failed, but not on the coupled figure ($$fault against $$base)"; exit 1; \
	  fi
