# Release 1.4: the release 1.3 layout rebuilt from its commit, and the fail-seen change on its
# top in metal alone

BASE_COMMIT := 3ce0900300eff721cafaafabf5ecb35df145aba9
BASE_DIR := build/base
BASE_SRC := $(BASE_DIR)/src
BASE_BUILD ?= $(BASE_SRC)/build
BASE_HASHES := eco/base.sha256
# The base's make sees only the machine's settings, as in a fresh checkout: a variable given
# to this make on its command line would otherwise reach it through the environment.
BASE_MAKE := env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" TERM="$${TERM:-xterm}" \
  FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$$PDK_ROOT" PDK="$$PDK" PYTHON_EXE="$$PYTHON_EXE" make -C $(BASE_SRC)
BASE_PART := $(BASE_BUILD)/mte_part/final/mte_part
BASE_TOP := $(BASE_BUILD)/mte_top/final/mte_top
BASE_PART_VIEWS := $(BASE_BUILD)/mte_top/partition

.PHONY: base base-fault

# Sources of release 1.3, taken from the history
$(BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_SRC)/Makefile: $(BASE_DIR)/commit
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "base: FAIL commit $(BASE_COMMIT) of release 1.3 is not in this clone's history; clone without --depth"; exit 1; }
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	@touch $@
	@echo "base: sources of $(BASE_COMMIT) in $(BASE_SRC)"

# Layout of release 1.3, built by its own make with its own scripts
# Its GDS must equal those of run release-07 byte for byte. The partition is routed ahead of
# the top, whose own make does not start the partition's rules.
base: $(BASE_SRC)/Makefile
	$(BASE_MAKE) route-part views-part route-top signoff-libs > $(BASE_DIR)/build.log 2>&1 || \
	  { tail -30 $(BASE_DIR)/build.log; echo "base: FAIL the layout of $(BASE_COMMIT) did not build"; exit 1; }
	@cd $(BASE_BUILD) && sha256sum --check --strict $(CURDIR)/$(BASE_HASHES) > $(CURDIR)/$(BASE_DIR)/hashes.log 2>&1; \
	  status=$$?; sed 's/^/base: /' $(CURDIR)/$(BASE_DIR)/hashes.log; \
	  [ $$status -eq 0 ] || { echo "base: FAIL the rebuilt layout differs from run release-07"; exit 1; }
	@echo "base: the layout of $(BASE_COMMIT) equals run release-07"

# The base check must fail on a wrong hash and on a commit missing from the history
base-fault: base
	sed 's/^[0-9a-f]/0/' $(BASE_HASHES) > $(BASE_DIR)/wrong.sha256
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

# Synthesis of the changed RTL, the reference of the change's equivalence
# The partitions are black boxes timed by the base's models, as in the base's own synthesis.
ECO_BUILD := build/eco
ECO_MACRO_LIBS = $(TOP_LIB_DIR)/fakeram_256x64.lib $(BASE_PART_VIEWS)/mte_part_slow.lib

.PHONY: eco eco-synth eco-query eco-layout eco-pictures

eco-synth: $(ECO_BUILD)/synth/mte_top.v

$(ECO_BUILD)/stamps/synth: $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl FORCE
	$(call stamp,$(SYNTH_VERSION) $(shell sha256sum $(ECO_MACRO_LIBS)) $(TOP_SYNTH_LIBS) $(TOP_SYNTH_DONT_USE))

$(ECO_BUILD)/synth/mte_top.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	@echo "eco-synth: $(@D)"
	@THREADS=$(TOP_THREADS) LIB_FILES="$(TOP_SYNTH_LIBS)" MACRO_LIBS="$(ECO_MACRO_LIBS)" \
	  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" \
	  gatesyn tools/synth_top.tcl $(@D)/files.f $(TOP_SDC) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers" $(@D)/results.rpt

# Change list, found by query in the base's routed top
# The cell functions come from the slow libraries. The change may route on M1 to M3 alone, so
# every net that loses a pin must lie on them already. The spares that the query takes must
# be those that eco/fail_seen.spares lists, and the new register takes its name from the
# changed RTL's synthesis.
ECO_CHANGE := $(ECO_BUILD)/change.tcl
ECO_ROUTE_LAYERS := M1 M2 M3
ECO_QUERY_LIBS := $(TOP_LAYOUT_LIBS)

eco-query: $(ECO_CHANGE)

ECO_SPARES := eco/fail_seen.spares
ECO_SLACKS := $(ECO_BUILD)/slacks.txt

# Slack of the base's AND inputs, where the read terms may enter
$(ECO_BUILD)/stamps/slacks: flow/top/eco_slack.tcl flow/top/corners.tcl $(TOP_SDC) FORCE
	$(call stamp,$(PNR_VERSION) $(shell sha256sum $(BASE_TOP).odb $(BASE_PART_VIEWS)/mte_part*.l*) $(ECO_LIBS) $(ECO_FAST_LIBS))

$(ECO_SLACKS): $(ECO_BUILD)/stamps/slacks
	@mkdir -p $(@D)
	@$(ECO_ENV) ECO_SLACKS=$@ $(ECO_LAYPNR) -log $(ECO_BUILD)/slack.log flow/top/eco_slack.tcl > /dev/null \
	  || { tail -20 $(ECO_BUILD)/slack.log; exit 1; }
	@grep "^eco:" $(ECO_BUILD)/slack.log

$(ECO_BUILD)/stamps/query: scripts/eco_query.py $(ECO_BUILD)/synth/mte_top.v $(ECO_SPARES) $(ECO_SLACKS) FORCE
	$(call stamp,$(shell sha256sum $(BASE_TOP).def $(BASE_BUILD)/mte_top/spares.txt) $(ECO_QUERY_LIBS) $(ECO_ROUTE_LAYERS))

$(ECO_CHANGE): $(ECO_BUILD)/stamps/query
	@mkdir -p $(@D)
	python3 scripts/eco_query.py --def $(BASE_TOP).def --spares $(BASE_BUILD)/mte_top/spares.txt \
	  --libs $(ECO_QUERY_LIBS) --route-layers "$(ECO_ROUTE_LAYERS)" --change-list $@ \
	  --synth $(ECO_BUILD)/synth/mte_top.v --expect $(ECO_SPARES) --slacks $(ECO_SLACKS) \
	  --report $(ECO_BUILD)/change.json > $(ECO_BUILD)/query.log 2>&1 || { tail -20 $(ECO_BUILD)/query.log; exit 1; }
	@cat $(ECO_BUILD)/query.log

# Connections, routes and final views
# The connections are made on the base's database. The routes are made in a session of their
# own from its DEF, with every other net held, and joined to the base's DEF wire for wire.
ECO_THREADS := 4
ECO_FINAL := $(ECO_BUILD)/final/mte_top
ECO_LEFS = $(TECH_LEF) $(SC_LEFS) $(TOP_PLATFORM_DIR)/lef/fakeram_256x64.lef $(BASE_PART_VIEWS)/mte_part.lef
ECO_LIBS = $(TOP_LAYOUT_LIBS) $(TOP_LIB_DIR)/fakeram_256x64.lib $(BASE_PART_VIEWS)/mte_part_slow.lib
ECO_FAST_LIBS = $(call top_libs,FF,LVT RVT SLVT) $(TOP_LIB_DIR)/fakeram_256x64.lib $(BASE_PART_VIEWS)/mte_part_fast.lib
ECO_ENV = PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_LIBS="$(ECO_LIBS)" TOP_FAST_LIBS="$(ECO_FAST_LIBS)" \
  TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_SDC=$(TOP_SDC) TOP_THREADS=$(ECO_THREADS) \
  ECO_BASE=$(BASE_TOP).odb ECO_LIST=$(ECO_CHANGE) ECO_RESULTS=$(ECO_BUILD) ECO_LEFS="$(ECO_LEFS)" \
  ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=$(lastword $(ECO_ROUTE_LAYERS))
ECO_LAYPNR := $(PNR) -threads $(ECO_THREADS) -no_init -no_splash -exit

eco-layout: $(ECO_FINAL).gds

$(ECO_BUILD)/stamps/layout: $(ECO_CHANGE) $(addprefix flow/top/,corners.tcl eco_connect.tcl eco_route.tcl eco_final.tcl) \
  scripts/eco_splice.py $(TOP_SDC) FORCE
	$(call stamp,$(PNR_VERSION) $(shell sha256sum $(BASE_TOP).odb $(BASE_TOP).def $(BASE_PART_VIEWS)/mte_part*.l*) \
	  $(ECO_LIBS) $(ECO_FAST_LIBS) $(TOP_FILL_CELLS) $(ECO_THREADS) $(ECO_ROUTE_LAYERS) $(shell sha256sum scripts/eco_layers.py))

$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v &: $(ECO_BUILD)/stamps/layout
	@mkdir -p $(ECO_BUILD)/final
	@$(ECO_ENV) $(ECO_LAYPNR) -log $(ECO_BUILD)/connect.log flow/top/eco_connect.tcl > /dev/null \
	  || { tail -20 $(ECO_BUILD)/connect.log; exit 1; }
	@grep "^eco:" $(ECO_BUILD)/connect.log
	@$(ECO_ENV) $(ECO_LAYPNR) -log $(ECO_BUILD)/route.log flow/top/eco_route.tcl > /dev/null \
	  || { tail -20 $(ECO_BUILD)/route.log; exit 1; }
	@grep "^eco:\|DRT-9910\|DRT-0199" $(ECO_BUILD)/route.log | tail -3
	python3 scripts/eco_splice.py --connected $(ECO_BUILD)/connected.def --routed $(ECO_BUILD)/routed.def \
	  --branches $(ECO_BUILD)/branches.txt --change-list $(ECO_CHANGE) --out $(ECO_BUILD)/spliced.def
	@$(ECO_ENV) ECO_FLOP=$$(python3 -c "import json; print(json.load(open('$(ECO_BUILD)/change.json'))['register']['name'])") \
	  $(ECO_LAYPNR) -log $(ECO_BUILD)/final.log flow/top/eco_final.tcl > /dev/null \
	  || { tail -20 $(ECO_BUILD)/final.log; exit 1; }
	@grep "^eco:\|DRT-0199" $(ECO_BUILD)/final.log
	@grep -q "DRT-0199\] *Number of violations = 0\." $(ECO_BUILD)/final.log || \
	  { echo "eco: FAIL the joined layout breaks the router's rules, see $(ECO_BUILD)/final_drc.rpt"; exit 1; }
	@python3 scripts/eco_layers.py --base $(BASE_TOP).def --changed $(ECO_FINAL).def --report $(ECO_BUILD)/layers.txt

# Stream the GDS with the partition's GDS of the base
$(ECO_BUILD)/stamps/stream: $(ECO_FINAL).def flow/top/stream.py FORCE
	$(call stamp,$(shell sha256sum $(BASE_PART).gds $(BASE_PART_VIEWS)/mte_part.lef) $(CELL_GDS))

$(ECO_FINAL).gds: $(ECO_BUILD)/stamps/stream
	@STREAM_DEF=$(ECO_FINAL).def STREAM_GDS=$@ STREAM_PART_GDS=$(BASE_PART).gds \
	  STREAM_LEFS="$(ECO_LEFS)" STREAM_CELL_GDS="$(CELL_GDS)" STREAM_TECH=$(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(call run_stream,flow/top/stream.py,$(ECO_BUILD)/stream.log)
	@grep "^stream:" $(ECO_BUILD)/stream.log

eco: $(ECO_FINAL).gds $(ECO_BUILD)/synth/mte_top.v

# Picture of the change: the used spares in blue and the new wires in red over the top
eco-pictures: $(ECO_FINAL).gds
	IMAGE_GDS=$(ECO_FINAL).gds IMAGE_BASE_DEF=$(BASE_TOP).def IMAGE_DEF=$(ECO_FINAL).def \
	  IMAGE_PNG=$(ECO_BUILD)/final/mte_top_change.png IMAGE_SPARES=$(ECO_SPARES) IMAGE_LEFS="$(SC_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(STREAM_PYTHON) flow/top/eco_image.py > $(ECO_BUILD)/eco_image.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/eco_image.log; exit 1; }
	@grep "^eco_image:" $(ECO_BUILD)/eco_image.log

