# Simulator commands for the project's own checks

SIMULATOR := poppy
SIM_BUILD := build/sim
TOP_DESIGN ?= designs/mte_top.json
XCHECK_TB ?= tb/mte_xcheck_tb.sv
SIM_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['files']))")
SIM_MODELS := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv models/fakeram_256x64.sv
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck xcheck-fault

# Kit clock gate model at run time
# The kit ships sequential models for its RVT cells only; the LVT names are the same cells.
$(SIM_BUILD)/seq_lvt_cells.v: $(KIT_SEQ_MODEL)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Four-state reset check
xcheck: $(SIM_BUILD)/seq_lvt_cells.v
	@mkdir -p $(SIM_BUILD)/xcheck
	printf '%s\n' $(SIM_RTL_FILES) > $(SIM_BUILD)/xcheck/rtl.f
	$(SIMULATOR) sim -f $(SIM_BUILD)/xcheck/rtl.f $(SIM_MODELS) $(SIM_BUILD)/seq_lvt_cells.v $(XCHECK_TB) \
	  --top mte_xcheck_tb --timescale 1ns/1ps -nospecify > $(SIM_BUILD)/xcheck/xcheck.log 2>&1; \
	  status=$$?; tail -3 $(SIM_BUILD)/xcheck/xcheck.log; \
	  grep -qx "XCHECK PASS" $(SIM_BUILD)/xcheck/xcheck.log && [ $$status -eq 0 ]

# The same check on a design with a planted fault must fail
xcheck-fault: $(SIM_BUILD)/seq_lvt_cells.v
	rm -rf $(SIM_BUILD)/xcheck-fault
	mkdir -p $(SIM_BUILD)/xcheck-fault
	cp -r rtl $(SIM_BUILD)/xcheck-fault/rtl
	patch -s -d $(SIM_BUILD)/xcheck-fault -p1 < tests/cases/xcheck_unreset_fifo_count.patch
	printf '$(SIM_BUILD)/xcheck-fault/%s\n' $(SIM_RTL_FILES) > $(SIM_BUILD)/xcheck-fault/rtl.f
	if $(SIMULATOR) sim -f $(SIM_BUILD)/xcheck-fault/rtl.f $(SIM_MODELS) $(SIM_BUILD)/seq_lvt_cells.v tb/mte_xcheck_tb.sv \
	  --top mte_xcheck_tb --timescale 1ns/1ps -nospecify > $(SIM_BUILD)/xcheck-fault/xcheck.log 2>&1; then \
	  echo "xcheck-fault: the check passed on a design with an unreset FIFO count"; exit 1; \
	else \
	  grep -m3 "X on\|XCHECK" $(SIM_BUILD)/xcheck-fault/xcheck.log; echo "xcheck-fault: the planted fault was caught"; \
	fi

# Timing cases of the move to 1.25 GHz
# The five runs of the timing testbench, with the seeds that sign-off gives them, on the RTL
# in four states. Sign-off runs the same cases in Verilator under coverage and mutants.
TIMING_BUILD := $(SIM_BUILD)/timing
TIMING_BENCH := tb/mte_model.sv tests/bench/mte_timing_probes.sv tests/bench/mte_timing_tb.sv
TIMING_RUNS := $(shell python3 -c "import tomllib; \
  config = tomllib.load(open('signoff/mte_top.toml', 'rb')); \
  print(*[p.replace('+test=', '').replace(' +seed=', ':') for b in config['extra_bench'] \
    if b['top'] == 'mte_timing_tb' for p in b['plusargs']])")
TIMING_TESTS := $(foreach run,$(TIMING_RUNS),$(firstword $(subst :, ,$(run))))
timing_seed = $(patsubst $(1):%,%,$(filter $(1):%,$(TIMING_RUNS)))

# One run, which passes on exit 0 with BENCH PASS as its last line, and leaves its wall time in seconds
# Arguments: file list, test, log
timing_run = start=$$(date +%s%N); \
  $(SIMULATOR) sim -f $(1) $(SIM_MODELS) $(SIM_BUILD)/seq_lvt_cells.v $(TIMING_BENCH) --top mte_timing_tb \
    --timescale 1ns/1ps -nospecify --seed $(call timing_seed,$(2)) --threads $(CHECK_THREADS) \
    --build-threads $(CHECK_THREADS) +test=$(2) +seed=$(call timing_seed,$(2)) +period_ns=0.8 > $(3) 2>&1; \
  status=$$?; centiseconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
  seconds=$$(printf '%d.%02d' $$((centiseconds / 100)) $$((centiseconds % 100))); \
  [ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "BENCH PASS" ]

.PHONY: timing-cases timing-cases-fault
timing-cases: $(SIM_BUILD)/seq_lvt_cells.v
	@[ "$(TIMING_TESTS)" = "forward saturate gate_open readout_toggle trigger" ] || \
	  { echo "timing-cases: FAIL sign-off lists '$(TIMING_RUNS)' for the timing testbench"; exit 1; }
	@mkdir -p $(TIMING_BUILD)
	printf '%s\n' $(SIM_RTL_FILES) > $(TIMING_BUILD)/rtl.f
	@failed=0; \
	$(foreach test,$(TIMING_TESTS), \
	  if $(call timing_run,$(TIMING_BUILD)/rtl.f,$(test),$(TIMING_BUILD)/$(test).log); then \
	    echo "timing-cases: $(test) seed $(call timing_seed,$(test)) passed in $$seconds s"; \
	  else \
	    grep -m3 "ERROR\|Error" $(TIMING_BUILD)/$(test).log; \
	    echo "timing-cases: FAIL $(test) seed $(call timing_seed,$(test)) after $$seconds s"; \
	    failed=$$((failed + 1)); \
	  fi;) \
	echo "timing-cases: $$(( $(words $(TIMING_TESTS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# The same runs on designs with planted faults must fail
# Each fault goes into its own copy of the RTL, and its test must fail with the given message.
# Arguments: case file, test, message
timing_fault_dir = $(TIMING_BUILD)/fault/$(basename $(notdir $(1)))_$(2)
timing_fault = rm -rf $(timing_fault_dir) && mkdir -p $(timing_fault_dir) && cp -r rtl $(timing_fault_dir)/rtl && \
  $(if $(filter %.sed,$(1)),sed -i -f $(1) $(timing_fault_dir)/rtl/*.sv,patch -s -d $(timing_fault_dir) -p1 < $(1)) && \
  if diff -rq rtl $(timing_fault_dir)/rtl > /dev/null; then \
    echo "timing-cases-fault: $(notdir $(1)) did not apply"; exit 1; \
  fi && \
  printf '$(timing_fault_dir)/%s\n' $(SIM_RTL_FILES) > $(timing_fault_dir)/rtl.f && \
  if $(call timing_run,$(timing_fault_dir)/rtl.f,$(2),$(timing_fault_dir)/$(2).log); then \
    echo "timing-cases-fault: FAIL $(2) passed with $(notdir $(1))"; exit 1; \
  elif grep -m1 "$(3)" $(timing_fault_dir)/$(2).log; then \
    echo "timing-cases-fault: $(2) caught $(notdir $(1)) in $$seconds s"; \
  else \
    tail -5 $(timing_fault_dir)/$(2).log; \
    echo "timing-cases-fault: FAIL $(2) failed with $(notdir $(1)), but not on '$(3)'"; exit 1; \
  fi

timing-cases-fault: $(SIM_BUILD)/seq_lvt_cells.v
	$(call timing_fault,tests/cases/timing_forward_no_bypass.sed,forward,forward: readout word)
	$(call timing_fault,tests/cases/timing_saturate_wrapping_count.sed,saturate,saturate: readout word)
	$(call timing_fault,tests/cases/timing_forward_no_bypass.sed,saturate,saturate: readout word)
	$(call timing_fault,tests/cases/timing_gate_open_no_pin_term.sed,gate_open,gate_open: partition [0-3] root gate enable)
	$(call timing_fault,tests/cases/timing_readout_toggle_no_skid_load.sed,readout_toggle,readout_toggle: readout word)
	$(call timing_fault,tests/cases/timing_trigger_late_flag.patch,trigger,trigger: trig_fail)
	$(call timing_fault,tests/cases/timing_trigger_late_mask.patch,trigger,trigger: trig_fail)
	$(call timing_fault,tests/cases/timing_reset_gate_shut.sed,forward,forward: partition [0-3] root gate held back [0-9]* of clk edges)

# Tools that the build and CI need
CI_COMMANDS := gatesyn laypnr poppy eqcheck openroad verilator yosys klayout signoff python3
.PHONY: ci-tools
ci-tools:
	@for command in $(CI_COMMANDS); do \
	  path=$$(command -v $$command) || { echo "ci-tools: $$command is not installed"; exit 1; }; \
	  echo "ci-tools: $$command at $$path"; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "ci-tools: no ASAP7 platform under FLOW_HOME"; exit 1; }
	@echo "ci-tools: ASAP7 platform at $(FLOW_HOME)/platforms/asap7"

# Kit cell models at run time
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells share their
# functions, so each copy takes the RVT text under the other names.
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(KIT_CELL_DIR)/empty.v
SIM_CELLS := $(foreach tag,R L SL,$(SIM_BUILD)/cells/cells_$(tag).v)
CHECK_THREADS := 4

$(SIM_BUILD)/cells/cells_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Scan shift through every chain of a netlist
# Arguments: netlist, chain count, testbench, further models, run folder
SCAN_PART_NETLIST ?= build/mte_part/place.v
SCAN_TOP_NETLIST ?= build/mte_top/place.v
SCAN_SEED ?= 1
SCAN_PART_MODELS := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv
SCAN_TOP_MODELS := models/fakeram_256x64.sv tb/mte_part_stub.sv

scan_shift = mkdir -p $(5) && python3 scripts/scan_chains.py $(1) $(2) $(5)/chains.f && \
  $(SIMULATOR) sim -f $(5)/chains.f $(1) $(4) $(SIM_CELLS) tb/mte_scan_shift.sv tb/$(3).sv \
  --top $(3) --timescale 1ns/1ps -nospecify --seed $(SCAN_SEED) --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) > $(5)/scan_shift.log 2>&1
scan_shift_result = grep "^scan shift: \(pass\|FAIL\)\|SCAN SHIFT" $(1); grep -qx "SCAN SHIFT PASS" $(1)

.PHONY: scan-shift-part scan-shift-top scan-shift-fault

scan-shift-part: $(SCAN_PART_NETLIST) $(SIM_CELLS)
	$(call scan_shift,$(SCAN_PART_NETLIST),8,mte_scan_tb_part,$(SCAN_PART_MODELS),$(SIM_BUILD)/scan-part); \
	  status=$$?; $(call scan_shift_result,$(SIM_BUILD)/scan-part/scan_shift.log) && [ $$status -eq 0 ]

# The partitions are stubs here, and their chains are checked at their own level
scan-shift-top: $(SCAN_TOP_NETLIST) $(SIM_CELLS)
	$(call scan_shift,$(SCAN_TOP_NETLIST),10,mte_scan_tb_top,$(SCAN_TOP_MODELS),$(SIM_BUILD)/scan-top); \
	  status=$$?; $(call scan_shift_result,$(SIM_BUILD)/scan-top/scan_shift.log) && [ $$status -eq 0 ]

# The same check on a netlist with a planted fault must fail
SCAN_FAULT_NETLIST := build/mte_part/place.v
scan-shift-fault: $(SCAN_FAULT_NETLIST) $(SIM_CELLS)
	@mkdir -p $(SIM_BUILD)/scan-fault
	sed -f tests/cases/scan_broken_link.sed $(SCAN_FAULT_NETLIST) > $(SIM_BUILD)/scan-fault/mte_part.v
	@if cmp -s $(SCAN_FAULT_NETLIST) $(SIM_BUILD)/scan-fault/mte_part.v; then \
	  echo "scan-shift-fault: the planted fault did not apply to $(SCAN_FAULT_NETLIST)"; exit 1; \
	fi
	if $(call scan_shift,$(SIM_BUILD)/scan-fault/mte_part.v,8,mte_scan_tb_part,$(SCAN_PART_MODELS),$(SIM_BUILD)/scan-fault) \
	  && grep -qx "SCAN SHIFT PASS" $(SIM_BUILD)/scan-fault/scan_shift.log; then \
	  echo "scan-shift-fault: the check passed a chain cut at its first flop"; exit 1; \
	elif grep "^scan shift: FAIL chain 3:" $(SIM_BUILD)/scan-fault/scan_shift.log; then \
	  echo "scan-shift-fault: the planted fault was caught"; \
	else \
	  tail -5 $(SIM_BUILD)/scan-fault/scan_shift.log; echo "scan-shift-fault: the check failed, but not on chain 3"; exit 1; \
	fi

# Vt mix of a placed or routed layout
VT_PART_DEF ?= build/mte_part/place.def
VT_TOP_DEF ?= build/mte_top/place.def
VT_BUILD := build/vt-mix
vt_mix_check = LEVEL=$(1) DEF=$(2) LEFS="$(3)" openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit \
  scripts/check_vt_mix.tcl > $(4) 2>&1
vt_part_lefs = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
vt_top_lefs = $(TECH_LEF) $(SC_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_PART_LEF)

.PHONY: check-vt-mix-part check-vt-mix-top check-vt-mix-fault

check-vt-mix-part: $(VT_PART_DEF)
	@mkdir -p $(VT_BUILD)
	$(call vt_mix_check,mte_part,$(VT_PART_DEF),$(vt_part_lefs),$(VT_BUILD)/part.log); \
	  status=$$?; grep "^check_vt_mix" $(VT_BUILD)/part.log; exit $$status

check-vt-mix-top: $(VT_TOP_DEF)
	@mkdir -p $(VT_BUILD)
	$(call vt_mix_check,mte_top,$(VT_TOP_DEF),$(vt_top_lefs),$(VT_BUILD)/top.log); \
	  status=$$?; grep "^check_vt_mix" $(VT_BUILD)/top.log; exit $$status

# The same check on a layout with a planted fault must fail
VT_FAULT_DEF := build/mte_part/place.def
check-vt-mix-fault: $(VT_FAULT_DEF)
	@mkdir -p $(VT_BUILD)
	sed -f tests/cases/vt_mix_slvt_flops.sed $(VT_FAULT_DEF) > $(VT_BUILD)/slvt_flops.def
	@if cmp -s $(VT_FAULT_DEF) $(VT_BUILD)/slvt_flops.def; then \
	  echo "check-vt-mix-fault: the planted fault did not apply to $(VT_FAULT_DEF)"; exit 1; \
	fi
	if $(call vt_mix_check,mte_part,$(VT_BUILD)/slvt_flops.def,$(vt_part_lefs),$(VT_BUILD)/fault.log); then \
	  echo "check-vt-mix-fault: the check passed SLVT flops"; exit 1; \
	elif grep "FAIL .* flops are SLVT" $(VT_BUILD)/fault.log; then \
	  echo "check-vt-mix-fault: the planted fault was caught"; \
	else \
	  tail -5 $(VT_BUILD)/fault.log; echo "check-vt-mix-fault: the check failed, but not on the SLVT flops"; exit 1; \
	fi

# Standard-cell power of the full-load, idle and partial-load workloads
# The routed netlists run each bench test twice in the simulator from the same seed: once up
# to the end of its power window, which its FIGURE lines give, and once with that window
# dumped. The timer then reads both levels' parasitics and the dump at SS. Whether the bench
# passes on the final netlist is the sign-off command's gate-level check.
POWER_BUILD := build/power
POWER_PART_NETLIST ?= build/mte_part/final/mte_part.v
POWER_TOP_NETLIST ?= build/mte_top/final/mte_top.v
POWER_SEED := 1
POWER_LIBS = $(LIB_FILES) $(PART_SIGNOFF_LIBS) $(LIB_DIR)/fakeram_256x64.lib
POWER_SOURCE_DIR ?= .
POWER_SOURCES = $(SIM_CELLS) $(SIM_MODELS) $(POWER_PART_NETLIST) $(POWER_TOP_NETLIST) $(POWER_SOURCE_DIR)/rtl/mte_pkg.sv \
  $(addprefix $(POWER_SOURCE_DIR)/tb/,mte_model.sv mte_tb.sv mte_power_tb.sv)
POWER_RUN = $(POWER_BUILD)/sim/power +period_ns=0.8 +verilator+rand+reset+2 +verilator+seed+1

# Partial load on each partition alone, from two seeds each
POWER_PARTIAL_SEEDS := 3 13
POWER_PARTIAL_RUNS := $(foreach partition,0 1 2 3,$(foreach seed,$(POWER_PARTIAL_SEEDS),partial_u_part$(partition)_seed$(seed)))
power_partial_args = +seed=$(lastword $(subst _seed, ,$(1))) +partial_partition=$(firstword $(subst _seed, ,$(1)))

# Two runs at a time, each timer with three threads
POWER_JOBS := 2
POWER_THREADS := 3

# Stop the first run once the window's end is printed
power_window = stdbuf -oL $(POWER_RUN) +test=$(2) $(3) +dump_from_ns=1e12 +dump_to_ns=2e12 +vcd=none 2>&1 | \
  sed -n '/^FIGURE power_from_ns/p; /^FIGURE power_to_ns/{p;q}' > $(POWER_BUILD)/$(1)_window.log; \
  from=$$(sed -n 's/^FIGURE power_from_ns //p' $(POWER_BUILD)/$(1)_window.log) && \
  to=$$(sed -n 's/^FIGURE power_to_ns //p' $(POWER_BUILD)/$(1)_window.log) && \
  [ -n "$$from" ] && [ -n "$$to" ] && echo "power-ratio: $(1) ($(2)) window $$from to $$to ns"
power_dump = $(POWER_RUN) +test=$(2) $(3) +dump_from_ns=$$from +dump_to_ns=$$to +vcd=$(POWER_BUILD)/$(1)_raw.vcd \
  > $(POWER_BUILD)/$(1)_dump.log 2>&1 && \
  python3 scripts/vcd_window.py $(POWER_BUILD)/$(1)_raw.vcd $(POWER_BUILD)/$(1).vcd --from-ns $$from --to-ns $$to && \
  rm -f $(POWER_BUILD)/$(1)_raw.vcd
power_timing = WORKLOAD=$(1) LIBS="$(POWER_LIBS)" SDC=constraints/mte_top.sdc \
  PART_NETLIST=$(POWER_PART_NETLIST) TOP_NETLIST=$(POWER_TOP_NETLIST) \
  PART_SPEF=build/signoff/mte_part/parasitics/SS.spef TOP_SPEF=build/signoff/mte_top/parasitics/SS.spef \
  VCD=$(POWER_BUILD)/$(1).vcd SCOPE=mte_power_tb/bench/dut \
  laypnr -threads $(POWER_THREADS) -no_init -no_splash -exit scripts/power_workload.tcl > $(POWER_BUILD)/$(1).log 2>&1; \
  status=$$?; grep "^power:" $(POWER_BUILD)/$(1).log; [ $$status -eq 0 ]
power_judge = python3 scripts/power_ratio.py --full $(1) --idle $(2) --partial $(3)

.PHONY: power-ratio power-ratio-fault power-run-full power-run-idle

# Judge every run, and name the worst partial-load run partial.log and partial.vcd
# The summary of make power-workloads reads the partial-load figures and dump under those names.
power-ratio: $(SIM_CELLS)
	@mkdir -p $(POWER_BUILD)/sim
	$(SIMULATOR) verilate --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(CHECK_THREADS) \
	  --top-module mte_power_tb --Mdir $(POWER_BUILD)/sim -o power $(POWER_SOURCES) > $(POWER_BUILD)/build.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/build.log; exit 1; }
	rm -f $(foreach run,full idle partial $(POWER_PARTIAL_RUNS),$(POWER_BUILD)/$(run).log $(POWER_BUILD)/$(run).vcd)
	status=0; \
	$(MAKE) --no-print-directory -k -j $(POWER_JOBS) --output-sync=target \
	  $(addprefix power-run-,full idle $(POWER_PARTIAL_RUNS)) || status=1; \
	$(call power_judge,$(POWER_BUILD)/full.log,$(POWER_BUILD)/idle.log,$(POWER_PARTIAL_RUNS:%=$(POWER_BUILD)/%.log)) \
	  > $(POWER_BUILD)/ratio.log || status=1; \
	cat $(POWER_BUILD)/ratio.log; \
	worst=$$(sed -n 's/^power_ratio: partial [0-9.]* mW from \([^ ,]*\).*/\1/p' $(POWER_BUILD)/ratio.log); \
	if [ -n "$$worst" ]; then \
	  ln -s $$(basename $$worst) $(POWER_BUILD)/partial.log && \
	  ln -s $$(basename $$worst .log).vcd $(POWER_BUILD)/partial.vcd || status=1; \
	fi; \
	exit $$status

# One workload run each: its window, its dump, then the timer
power-run-full:
	$(call power_window,full,workload,+seed=$(POWER_SEED)) && $(call power_dump,full,workload,+seed=$(POWER_SEED))
	$(call power_timing,full)

power-run-idle:
	$(call power_window,idle,idle,+seed=$(POWER_SEED)) && $(call power_dump,idle,idle,+seed=$(POWER_SEED))
	$(call power_timing,idle)

power-run-partial_u_part%:
	$(call power_window,partial_u_part$*,partial,$(call power_partial_args,$*)) && \
	  $(call power_dump,partial_u_part$*,partial,$(call power_partial_args,$*))
	$(call power_timing,partial_u_part$*)

# The same judgement must fail with the full-load figures given for idle, and again when they
# are given for one partial-load run. It reads the logs of the ratio run inside make signoff
# (power-workloads), or of another run named by RATIO_FAULT_FROM, and fails plainly when they
# are missing.
RATIO_FAULT_FROM := build/pw/ratio
RATIO_FAULT_PARTIAL := $(POWER_PARTIAL_RUNS:%=$(RATIO_FAULT_FROM)/%.log)
power-ratio-fault:
	@for log in full idle $(POWER_PARTIAL_RUNS); do [ -s $(RATIO_FAULT_FROM)/$$log.log ] || \
	  { echo "power-ratio-fault: FAIL no $$log.log in $(RATIO_FAULT_FROM); run make signoff first"; exit 1; }; done
	if $(call power_judge,$(RATIO_FAULT_FROM)/full.log,$(RATIO_FAULT_FROM)/full.log,$(RATIO_FAULT_PARTIAL)) \
	    > $(RATIO_FAULT_FROM)/fault.log; then \
	  cat $(RATIO_FAULT_FROM)/fault.log; echo "power-ratio-fault: the check passed an idle at full load"; exit 1; \
	elif grep "^power_ratio: FAIL idle" $(RATIO_FAULT_FROM)/fault.log; then \
	  echo "power-ratio-fault: the planted fault was caught"; \
	else \
	  cat $(RATIO_FAULT_FROM)/fault.log; echo "power-ratio-fault: the check failed, but not on idle"; exit 1; \
	fi
	if $(call power_judge,$(RATIO_FAULT_FROM)/full.log,$(RATIO_FAULT_FROM)/idle.log, \
	    $(RATIO_FAULT_FROM)/full.log $(wordlist 2,$(words $(RATIO_FAULT_PARTIAL)),$(RATIO_FAULT_PARTIAL))) \
	    > $(RATIO_FAULT_FROM)/partial_fault.log; then \
	  cat $(RATIO_FAULT_FROM)/partial_fault.log; echo "power-ratio-fault: the check passed a partial-load run at full load"; exit 1; \
	elif grep "^power_ratio: FAIL partial [0-9.]*% over" $(RATIO_FAULT_FROM)/partial_fault.log; then \
	  echo "power-ratio-fault: the planted partial-load fault was caught"; \
	else \
	  cat $(RATIO_FAULT_FROM)/partial_fault.log; echo "power-ratio-fault: the check failed, but not on partial load"; exit 1; \
	fi

# Timer of the flat timing check
# The router's timer keeps arrivals on the partitions' hierarchical pins, which the port
# budget figures read, and takes seconds where OpenSTA takes two minutes a run.
FLAT_TIMER = laypnr -threads $(FLAT_THREADS) -no_init -no_splash -exit

# Scan inputs in func on the routed netlists
# The bench drives every scan input at random in func outside the power workloads, and the
# sign-off command's gate-level runs pass with that noise. Here one run of the routed netlists
# must pass with the noise alone, and the same run with scan_en pulsed high for one cycle
# must fail, which shows that a scan input that reaches a register fails the bench.
SCAN_FUNC_BUILD := build/scan-func
SCAN_FUNC_RUN = $(SCAN_FUNC_BUILD)/sim/bench +period_ns=0.8 +test=restart +seed=5 +verilator+rand+reset+2 \
  +verilator+seed+1 +dump_from_ns=1e12 +dump_to_ns=2e12 +vcd=none

.PHONY: scan-func-fault
scan-func-fault: $(SIM_CELLS)
	@mkdir -p $(SCAN_FUNC_BUILD)/sim
	$(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(CHECK_THREADS) \
	  --top-module mte_power_tb --Mdir $(SCAN_FUNC_BUILD)/sim -o bench $(POWER_SOURCES) > $(SCAN_FUNC_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SCAN_FUNC_BUILD)/build.log; exit 1; }
	$(SCAN_FUNC_RUN) > $(SCAN_FUNC_BUILD)/noise.log 2>&1; \
	  grep -q "^BENCH PASS" $(SCAN_FUNC_BUILD)/noise.log || \
	  { tail -20 $(SCAN_FUNC_BUILD)/noise.log; echo "scan-func-fault: FAIL the routed netlists fail with scan noise alone"; exit 1; }
	@echo "scan-func-fault: the routed netlists pass test restart with random scan inputs in func"
	$(SCAN_FUNC_RUN) +scan_en_pulse=3000 > $(SCAN_FUNC_BUILD)/pulse.log 2>&1; \
	  if grep -q "^BENCH FAIL" $(SCAN_FUNC_BUILD)/pulse.log; then \
	    grep -m 3 "^ERROR" $(SCAN_FUNC_BUILD)/pulse.log; echo "scan-func-fault: the planted scan_en pulse was caught"; \
	  else \
	    tail -20 $(SCAN_FUNC_BUILD)/pulse.log; echo "scan-func-fault: FAIL the bench passed a scan_en pulse in func"; exit 1; \
	  fi
