# Release 1.1: the release 1.0 layout rebuilt from history, and the TRIG_EN ECO on its top

BASE_COMMIT := 588c7d7a942daa5268cb367b944980dc5f9506bd
BASE_DIR := build/base
BASE_SRC := $(BASE_DIR)/src
BASE_BUILD := $(BASE_SRC)/build
BASE_HASHES := eco/base.sha256
# The base's make sees only the machine's settings, as in a fresh checkout: a variable given
# to this make on its command line would otherwise reach it through the environment.
BASE_MAKE := env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" TERM="$${TERM:-xterm}" \
  FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$$PDK_ROOT" PDK="$$PDK" PYTHON_EXE="$$PYTHON_EXE" make -C $(BASE_SRC)
BASE_PART := $(BASE_BUILD)/mte_part/final/mte_part
BASE_TOP := $(BASE_BUILD)/mte_top/final/mte_top
BASE_PART_VIEWS := $(BASE_BUILD)/mte_top/partition

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/trig_en.patch
ECO_LIST := eco/trig_en.tcl
ECO_DESIGN := designs/mte_top_eco.json
ECO_FINAL := $(ECO_BUILD)/final/mte_top
ECO_THREADS := 6

.PHONY: base eco eco-src eco-synth

# Sources of release 1.0, taken from the history
$(BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_SRC)/Makefile: $(BASE_DIR)/commit
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "base: FAIL commit $(BASE_COMMIT) of release 1.0 is not in this clone's history; clone without --depth"; exit 1; }
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	@touch $@
	@echo "base: sources of $(BASE_COMMIT) in $(BASE_SRC)"

# Layout of release 1.0, built by its own make with its own scripts
# Its GDS must equal those of run release-01 byte for byte.
base: $(BASE_SRC)/Makefile
	$(BASE_MAKE) route-part views-part route-top signoff-libs > $(BASE_DIR)/build.log 2>&1 || \
	  { tail -30 $(BASE_DIR)/build.log; echo "base: FAIL the layout of $(BASE_COMMIT) did not build"; exit 1; }
	@cd $(BASE_BUILD) && sha256sum --check --strict $(CURDIR)/$(BASE_HASHES) > $(CURDIR)/$(BASE_DIR)/hashes.log 2>&1; \
	  status=$$?; sed 's/^/base: /' $(CURDIR)/$(BASE_DIR)/hashes.log; \
	  [ $$status -eq 0 ] || { echo "base: FAIL the rebuilt layout differs from run release-01"; exit 1; }
	@echo "base: the layout of $(BASE_COMMIT) equals run release-01"

# Changed RTL and testbench
# Release 1.1's change is folded into rtl/ and tb/. The ECO's copy of the sources is checked
# to hold the whole of the change's patch, which must apply in reverse.
$(ECO_BUILD)/stamps/src: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCH) FORCE
	$(call stamp,eco sources)

$(ECO_SRC)/patched: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@patch -s --dry-run -R -f -d $(ECO_SRC) -p1 < $(ECO_PATCH) > $(ECO_BUILD)/patch_check.log 2>&1 || \
	  { cat $(ECO_BUILD)/patch_check.log; echo "eco-src: FAIL rtl/ and tb/ do not hold the change of $(ECO_PATCH)"; exit 1; }
	@touch $@
	@echo "eco-src: rtl/ and tb/ hold the change of $(ECO_PATCH), copied to $(ECO_SRC)"

eco-src: $(ECO_SRC)/patched

# Synthesis of the changed RTL, the reference of the ECO's equivalence
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_MACRO_LIBS = $(TOP_LIB_DIR)/fakeram_256x64.lib $(BASE_PART_VIEWS)/mte_part_slow.lib

eco-synth: $(ECO_BUILD)/synth/mte_top.v

$(ECO_BUILD)/stamps/synth: $(ECO_SRC)/patched $(ECO_DESIGN) $(TOP_SDC) tools/synth_top.tcl FORCE | base
	$(call stamp,$(SYNTH_VERSION) $(shell sha256sum $(ECO_RTL) $(ECO_MACRO_LIBS)) $(TOP_SYNTH_LIBS) $(TOP_SYNTH_DONT_USE))

$(ECO_BUILD)/synth/mte_top.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL) > $(@D)/files.f
	@echo "eco-synth: $(@D)"
	@THREADS=$(TOP_THREADS) LIB_FILES="$(TOP_SYNTH_LIBS)" MACRO_LIBS="$(ECO_MACRO_LIBS)" \
	  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" \
	  gatesyn tools/synth_top.tcl $(@D)/files.f $(TOP_SDC) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers" $(@D)/results.rpt

# The ECO on the routed top of the base
ECO_LIBS = $(TOP_LAYOUT_LIBS) $(TOP_LIB_DIR)/fakeram_256x64.lib $(BASE_PART_VIEWS)/mte_part_slow.lib
ECO_FAST_LIBS = $(call top_libs,FF,LVT RVT SLVT) $(TOP_LIB_DIR)/fakeram_256x64.lib $(BASE_PART_VIEWS)/mte_part_fast.lib
ECO_ENV = PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_LIBS="$(ECO_LIBS)" TOP_FAST_LIBS="$(ECO_FAST_LIBS)" \
  TOP_DONT_USE="$(TOP_DONT_USE)" TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_SDC=$(TOP_SDC) TOP_THREADS=$(ECO_THREADS) \
  ECO_BASE=$(BASE_TOP).odb ECO_LIST=$(ECO_LIST) ECO_RESULTS=$(ECO_BUILD)

eco: base $(ECO_FINAL).gds $(ECO_BUILD)/synth/mte_top.v

$(ECO_BUILD)/stamps/layout: $(ECO_LIST) $(addprefix flow/top/,corners.tcl eco.tcl) $(TOP_SDC) FORCE | base
	$(call stamp,$(PNR_VERSION) $(shell sha256sum $(BASE_TOP).odb $(BASE_PART_VIEWS)/mte_part_*.lib) \
	  $(ECO_LIBS) $(ECO_FAST_LIBS) $(TOP_DONT_USE) $(TOP_FILL_CELLS) $(ECO_THREADS))

$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v &: $(ECO_BUILD)/stamps/layout
	@mkdir -p $(ECO_BUILD)/final
	@$(ECO_ENV) $(PNR) -threads $(ECO_THREADS) -no_init -no_splash -exit -log $(ECO_BUILD)/eco.log \
	  flow/top/eco.tcl > /dev/null || { tail -40 $(ECO_BUILD)/eco.log; exit 1; }
	@grep "^eco:\|DRT-0199.*= 0\|^Design area" $(ECO_BUILD)/eco.log | tail -14

# Stream the GDS with the partition's GDS of the base
$(ECO_BUILD)/stamps/stream: $(ECO_FINAL).def flow/top/stream.py FORCE
	$(call stamp,$(shell sha256sum $(BASE_PART).gds $(BASE_PART_VIEWS)/mte_part.lef) $(CELL_GDS))

$(ECO_FINAL).gds: $(ECO_BUILD)/stamps/stream
	@STREAM_DEF=$(ECO_FINAL).def STREAM_GDS=$@ STREAM_PART_GDS=$(BASE_PART).gds \
	  STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(TOP_PLATFORM_DIR)/lef/fakeram_256x64.lef $(BASE_PART_VIEWS)/mte_part.lef" \
	  STREAM_CELL_GDS="$(CELL_GDS)" STREAM_TECH=$(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(call run_stream,flow/top/stream.py,$(ECO_BUILD)/stream.log)
	@grep "^stream:" $(ECO_BUILD)/stream.log

# The base check must fail on a wrong hash and on a commit missing from the history
.PHONY: base-fault
base-fault: base
	sed 's/^b/0/' $(BASE_HASHES) > $(BASE_DIR)/wrong.sha256
	@if $(MAKE) --no-print-directory base BASE_HASHES=$(BASE_DIR)/wrong.sha256 > $(BASE_DIR)/fault_hash.log 2>&1; then \
	  echo "base-fault: the check passed a wrong GDS hash"; exit 1; \
	elif grep "^base: FAIL the rebuilt layout differs" $(BASE_DIR)/fault_hash.log; then \
	  echo "base-fault: the wrong hash was caught"; \
	else \
	  tail -5 $(BASE_DIR)/fault_hash.log; echo "base-fault: the check failed, but not on the hash"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory base BASE_DIR=build/base-fault BASE_COMMIT=0123456789abcdef0123456789abcdef01234567 \
	    > $(BASE_DIR)/fault_commit.log 2>&1; then \
	  echo "base-fault: the check passed a commit missing from the history"; exit 1; \
	elif grep "^base: FAIL commit .* is not in this clone's history" $(BASE_DIR)/fault_commit.log; then \
	  echo "base-fault: the missing commit was caught"; \
	else \
	  tail -5 $(BASE_DIR)/fault_commit.log; echo "base-fault: the check failed, but not on the commit"; exit 1; \
	fi

# Pictures of the ECO'd top: the die, and the added cells in red over the top's wires
.PHONY: eco-pictures
eco-pictures: $(ECO_FINAL).gds
	IMAGE_GDS=$(ECO_FINAL).gds IMAGE_DEF=$(ECO_FINAL).def IMAGE_PNG=$(ECO_BUILD)/final/mte_top_eco_cells.png \
	  IMAGE_LEFS="$(SC_LEFS)" $(STREAM_PYTHON) flow/top/eco_image.py > $(ECO_BUILD)/eco_image.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/eco_image.log; exit 1; }
	PLATFORM_DIR=$(TOP_PLATFORM_DIR) PART_LEF=$(BASE_PART_VIEWS)/mte_part.lef IMAGE_DEF=$(ECO_FINAL).def \
	  IMAGE_PNG=$(ECO_BUILD)/final/mte_top.png $(call run_viewer,flow/top/image.tcl,$(ECO_BUILD)/image.log)
	@grep "^eco_image:" $(ECO_BUILD)/eco_image.log
