# Power and static drop of the three workloads

PW_BUILD := build/pw
PW_RUNS := $(PW_BUILD)/runs
PW_RATIO := $(PW_BUILD)/ratio
PW_THREADS := 3
PW_WORKLOADS := workload idle partial
PW_SUPPLY := 0.63
PW_TIMER := laypnr -threads $(PW_THREADS) -no_init -no_splash -exit
PW_SOLVER := openroad -threads $(PW_THREADS) -no_init -no_splash -exit
PW_SUMMARY_LOG := $(PW_BUILD)/summary.log
PW_RUN_NAME ?= release-08

# The ratio check names full load after its ratio, the bench after its test
pw_dump = $(PW_RATIO)/$(if $(filter workload,$(1)),full,$(1)).vcd

# Power of every instance from the router's timer
pw_instances = WORKLOAD=$(1) LIBS="$(POWER_LIBS)" SDC=constraints/mte_top.sdc \
  PART_NETLIST=$(POWER_PART_NETLIST) TOP_NETLIST=$(POWER_TOP_NETLIST) \
  PART_SPEF=build/signoff/mte_part/parasitics/SS.spef TOP_SPEF=build/signoff/mte_top/parasitics/SS.spef \
  VCD=$(call pw_dump,$(1)) SCOPE=mte_power_tb/bench/dut \
  OUT=$(PW_RUNS)/$(1)/instances.tsv SRAM_OUT=$(PW_RUNS)/$(1)/srams.tsv \
  $(PW_TIMER) scripts/power_instances.tcl > $(PW_RUNS)/$(1)/instances.log 2>&1; \
  status=$$?; grep "^power_instances:" $(PW_RUNS)/$(1)/instances.log; [ $$status -eq 0 ]

# Power of each level with the SRAMs at their figures, and the feed points
# The SRAM figures hold at 1.125 GHz and scale with the clock, 1.25 / 1.125.
PW_SRAM_CLOCK_SCALE := 1.1111
pw_levels = python3 scripts/power_levels.py --workload $(1) --instances $(PW_RUNS)/$(1)/instances.tsv \
  --srams $(PW_RUNS)/$(1)/srams.tsv --supply $(PW_SUPPLY) --sram-clock-scale $(PW_SRAM_CLOCK_SCALE) --out $(PW_RUNS)/$(1) > $(PW_RUNS)/$(1)/levels.log 2>&1; \
  status=$$?; cat $(PW_RUNS)/$(1)/levels.log; [ $$status -eq 0 ]

# Static drop of one level from its routed layout
pw_level_lefs = $(TECH_LEF) $(SC_LEFS) $(if $(filter mte_part,$(1)),$(MACRO_LEFS),$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_PART_LEF))
PW_DEF_mte_part ?= build/mte_part/final/mte_part.def
PW_DEF_mte_top ?= build/mte_top/final/mte_top.def
pw_drop = LEVEL=$(2) WORKLOAD=$(1) LEFS="$(call pw_level_lefs,$(2))" DEF=$(PW_DEF_$(2)) \
  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl POWER=$(PW_RUNS)/$(1)/$(2)/power.tsv SUPPLY=$(PW_SUPPLY) OUT=$(PW_RUNS)/$(1)/$(2) \
  $(PW_SOLVER) scripts/power_drop.tcl > $(PW_RUNS)/$(1)/$(2)/drop.log 2>&1; \
  status=$$?; grep "^power_drop: .* loaded\|^power_drop: FAIL\|Worstcase IR drop\|Error" $(PW_RUNS)/$(1)/$(2)/drop.log; \
  [ $$status -eq 0 ] && grep -q "^power_drop: .* done" $(PW_RUNS)/$(1)/$(2)/drop.log

pw_summary = OPENBLAS_NUM_THREADS=1 python3 scripts/power_summary.py --runs $(1) --ratio-log $(PW_RATIO)/ratio.log \
  --supply $(PW_SUPPLY) --maps $(2) --table $(3) --part-def $(PW_DEF_mte_part) --top-def $(PW_DEF_mte_top) \
  --run $(PW_RUN_NAME)

.PHONY: power-workloads power-workloads-fault

# Run the ratio check into this folder
# Its verdict is read again by the summary, so a failure here is passed on there. Every later
# step also runs after a failure where its inputs exist, and the target fails if any did.
power-workloads:
	@mkdir -p $(PW_BUILD) $(addprefix $(PW_RUNS)/,$(PW_WORKLOADS))
	-$(MAKE) power-ratio POWER_BUILD=$(PW_RATIO) SIM_BUILD=$(PW_BUILD)/sim CHECK_THREADS=$(PW_THREADS)
	status=0; \
	$(foreach workload,$(PW_WORKLOADS), \
	  echo "power-workloads: $(workload)"; \
	  { $(call pw_instances,$(workload)); } && { $(call pw_levels,$(workload)); } || status=1; \
	  $(foreach level,mte_part mte_top,{ $(call pw_drop,$(workload),$(level)); } || status=1;)) \
	$(call pw_summary,$(PW_RUNS),doc/images,$(PW_BUILD)/power_table.rst) > $(PW_SUMMARY_LOG) 2>&1 || status=1; \
	grep "^power_summary: .*\(sum\|FAIL\|PASS\)" $(PW_SUMMARY_LOG); \
	exit $$status

# The same judgement with one top VSS pin at 25 mV in full load must fail on that rail
PW_FAULT := $(PW_BUILD)/fault
power-workloads-fault:
	rm -rf $(PW_FAULT)
	mkdir -p $(PW_FAULT)
	cp -rs $(CURDIR)/$(PW_RUNS) $(PW_FAULT)/runs
	rm $(PW_FAULT)/runs/workload/mte_top/VSS.voltage.csv
	sed -f tests/cases/ir_total_deep_drop.sed $(PW_RUNS)/workload/mte_top/VSS.voltage.csv \
	  > $(PW_FAULT)/runs/workload/mte_top/VSS.voltage.csv
	@if cmp -s $(PW_RUNS)/workload/mte_top/VSS.voltage.csv $(PW_FAULT)/runs/workload/mte_top/VSS.voltage.csv; then \
	  echo "power-workloads-fault: the planted fault did not apply"; exit 1; \
	fi
	if $(call pw_summary,$(PW_FAULT)/runs,$(PW_FAULT)/maps,$(PW_FAULT)/power_table.rst) > $(PW_FAULT)/summary.log 2>&1; then \
	  grep "^power_summary:" $(PW_FAULT)/summary.log; \
	  echo "power-workloads-fault: the check passed a 25 mV VSS pin"; exit 1; \
	elif grep "^power_summary: FAIL workload VSS [0-9.]* mV over" $(PW_FAULT)/summary.log; then \
	  echo "power-workloads-fault: the planted fault was caught"; \
	else \
	  grep "^power_summary:" $(PW_FAULT)/summary.log; \
	  echo "power-workloads-fault: the check failed, but not on full-load VSS"; exit 1; \
	fi

# Power of the top's placed design, before detailed routing
# The placed netlist with its clock tree runs the full-load and idle tests as for the ratio
# check, and the router's timer reads the dumps on placement estimates. Run it as
# make power-placed POWER_BUILD=build/power-placed POWER_TOP_NETLIST=build/mte_top/cts.v.
# For the routed top, add PLACED_ODB=build/mte_top/final/mte_top.odb and
# PLACED_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules, with the final netlist.
PLACED_ODB ?= $(TOP_BUILD)/cts.odb
PLACED_RC_RULES ?=
PLACED_LIBS = $(LIB_FILES) $(LIB_DIR)/fakeram_256x64.lib $(TOP_PART_SLOW_LIB)
power_placed = WORKLOAD=$(1) LIBS="$(PLACED_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/mte_top.sdc \
  ODB=$(PLACED_ODB) RC_RULES=$(PLACED_RC_RULES) VCD=$(POWER_BUILD)/$(1).vcd SCOPE=mte_power_tb/bench/dut \
  laypnr -threads $(POWER_THREADS) -no_init -no_splash -exit scripts/power_placed.tcl > $(POWER_BUILD)/$(1)_placed.log 2>&1; \
  status=$$?; grep "^power_placed:" $(POWER_BUILD)/$(1)_placed.log; [ $$status -eq 0 ]

.PHONY: power-placed
power-placed: $(SIM_CELLS)
	@mkdir -p $(POWER_BUILD)/sim
	$(SIMULATOR) verilate --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(CHECK_THREADS) \
	  --top-module mte_power_tb --Mdir $(POWER_BUILD)/sim -o power $(POWER_SOURCES) > $(POWER_BUILD)/build.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/build.log; exit 1; }
	$(call power_window,full,workload,+seed=$(POWER_SEED)) && $(call power_dump,full,workload,+seed=$(POWER_SEED))
	$(call power_window,idle,idle,+seed=$(POWER_SEED)) && $(call power_dump,idle,idle,+seed=$(POWER_SEED))
	$(call power_placed,full)
	$(call power_placed,idle)
