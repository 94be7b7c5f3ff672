# Simulator commands for the project's own checks

SIMULATOR := poppy
SIM_BUILD := build/sim
SIM_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mte_top.json'))['files']))")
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
	$(SIMULATOR) sim -f $(SIM_BUILD)/xcheck/rtl.f $(SIM_MODELS) $(SIM_BUILD)/seq_lvt_cells.v tb/mte_xcheck_tb.sv \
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
