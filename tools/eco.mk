# Functional ECO on the routed top
# make eco ECO_LIST=eco/NAME.tcl runs flow/top/eco.tcl with a change list on the routed top of
# this checkout and streams the result into build/eco. The change list of release 1.1,
# eco/trig_en.tcl, names cells and nets of release 1.0's top and is kept as an example.

ECO_BUILD := build/eco
ECO_LIST ?=
ECO_BASE_TOP ?= $(TOP_FINAL)
ECO_FINAL := $(ECO_BUILD)/final/mte_top
ECO_THREADS := 6

.PHONY: eco

ECO_LIBS = $(TOP_LAYOUT_LIBS) $(TOP_MACRO_LIBS)
ECO_ENV = PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_LIBS="$(ECO_LIBS)" TOP_FAST_LIBS="$(TOP_FAST_LIBS)" \
  TOP_DONT_USE="$(TOP_DONT_USE)" TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_SDC=$(TOP_SDC) TOP_THREADS=$(ECO_THREADS) \
  ECO_BASE=$(ECO_BASE_TOP).odb ECO_LIST=$(ECO_LIST) ECO_RESULTS=$(ECO_BUILD)

eco: $(ECO_BASE_TOP).odb
	@[ -n "$(ECO_LIST)" ] && [ -f "$(ECO_LIST)" ] || { echo "eco: FAIL give ECO_LIST=eco/NAME.tcl, a change list"; exit 1; }
	@mkdir -p $(ECO_BUILD)/final
	@$(ECO_ENV) laypnr -threads $(ECO_THREADS) -no_init -no_splash -exit -log $(ECO_BUILD)/eco.log \
	  flow/top/eco.tcl > /dev/null || { tail -40 $(ECO_BUILD)/eco.log; exit 1; }
	@grep "^eco:\|DRT-0199.*= 0\|^Design area" $(ECO_BUILD)/eco.log | tail -14
	@STREAM_DEF=$(ECO_FINAL).def STREAM_GDS=$(ECO_FINAL).gds STREAM_PART_GDS=$(TOP_PART_GDS) \
	  STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(TOP_PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_PART_LEF)" \
	  STREAM_CELL_GDS="$(CELL_GDS)" STREAM_TECH=$(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(call run_stream,flow/top/stream.py,$(ECO_BUILD)/stream.log)
	@grep "^stream:" $(ECO_BUILD)/stream.log
