# Top level: partition views, synthesis, floorplan and placement

TOP_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM_DIR)/lib/NLDM
TOP_BUILD := build/mte_top
TOP_THREADS := 4
TOP_SDC := constraints/mte_top.sdc
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mte_top.json"))["files"]))')
TOP_NETLIST ?= $(TOP_BUILD)/synth/mte_top.v
LAYPNR_TOP := laypnr -threads $(TOP_THREADS) -no_init -no_splash -exit

# Libraries by corner
top_libs = $(foreach vt,$(2), \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TOP_SYNTH_LIBS := $(call top_libs,SS,LVT RVT)
TOP_LAYOUT_LIBS := $(call top_libs,SS,LVT RVT SLVT)

# Cells kept out
# Flops stay LVT or RVT with a scan twin; the reset synchronizers alone take the
# asynchronous DFFASRHQN. Synthesis also leaves the scan flops to the swap.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
  DFFHQNx*_ASAP7_75t_SL SDFL* SDFHx*_ASAP7_75t_SL
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF*
TOP_SCAN_EXCLUDE := *.meta$$*

# Partition views
# The abstract and one timing model per corner are written from the partition's final
# routed database, each model in a session of its own. The model's SDC leaves out the
# driving cell, which would be counted into every arc.
TOP_PART_ODB := build/mte_part/final/mte_part.odb
TOP_PART_VIEWS := $(TOP_BUILD)/partition
TOP_PART_LEF ?= $(TOP_PART_VIEWS)/mte_part.lef
TOP_PART_SLOW_LIB ?= $(TOP_PART_VIEWS)/mte_part_slow.lib
TOP_PART_TYPICAL_LIB ?= $(TOP_PART_VIEWS)/mte_part_typical.lib
TOP_PART_FAST_LIB ?= $(TOP_PART_VIEWS)/mte_part_fast.lib
TOP_PART_SRAM_LIBS := $(TOP_LIB_DIR)/fakeram7_128x64.lib $(TOP_LIB_DIR)/fakeregfile_128x64.lib
TOP_MACRO_LIBS = $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_PART_SLOW_LIB)

.PHONY: part-views synth-top floorplan-top place-top cts-top route-top images-top

part_model = PART_ODB=$(TOP_PART_ODB) PART_VIEWS=$(TOP_PART_VIEWS) PART_CORNER=$(1) \
  PART_MODEL_SDC=$(TOP_PART_VIEWS)/model.sdc PLATFORM_DIR=$(TOP_PLATFORM_DIR) PART_SPEF=$(TOP_PART_SPEF_USED) \
  PART_LIBS="$(call top_libs,$(2),LVT RVT SLVT) $(TOP_PART_SRAM_LIBS)" \
  $(LAYPNR_TOP) -log $(TOP_PART_VIEWS)/model_$(1).log flow/top/timing_model.tcl > /dev/null

part-views: $(TOP_PART_LEF) $(TOP_PART_SLOW_LIB)

# Take the views from the partition's database
# The partition's outputs are hashed into the stamp rather than named as prerequisites, so
# that a top build never starts the partition's own rules. The models are timed on the
# partition's extraction with sign-off's rules, made by the open timer from a DEF of the
# database as for the hand-off.
TOP_PART_SPEF := $(TOP_PART_VIEWS)/mte_part.spef
TOP_PART_ROUTED = $(filter build/mte_part/final/mte_part.odb,$(TOP_PART_ODB))
TOP_PART_SPEF_USED = $(if $(TOP_PART_ROUTED),$(TOP_PART_SPEF))
TOP_PART_EXTRACT_LEFS := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
TOP_PART_TIMER := openroad -threads $(TOP_THREADS) -no_init -no_splash -exit

$(TOP_BUILD)/stamps/part-views: constraints/mte_part.sdc flow/top/abstract.tcl flow/top/timing_model.tcl \
  flow/handoff/layout_def.tcl flow/handoff/parasitics.tcl $(TOP_PLATFORM_DIR)/rcx_patterns.rules FORCE
	$(call stamp,$(shell sha256sum $(TOP_PART_ODB)) $(PNR_VERSION) $(shell openroad -version 2>/dev/null) \
	  $(TOP_PART_SRAM_LIBS) $(TOP_PART_EXTRACT_LEFS))

$(TOP_PART_LEF) $(TOP_PART_SLOW_LIB) $(TOP_PART_TYPICAL_LIB) $(TOP_PART_FAST_LIB) &: $(TOP_BUILD)/stamps/part-views
	@mkdir -p $(TOP_PART_VIEWS)
	@echo "part-views: from $(TOP_PART_ODB)"
	@rm -f $(TOP_PART_SPEF)
	@if [ -n "$(TOP_PART_ROUTED)" ]; then \
	  HANDOFF_ODB=$(TOP_PART_ODB) HANDOFF_DEF=$(TOP_PART_VIEWS)/mte_part.def \
	    $(LAYPNR_TOP) -log $(TOP_PART_VIEWS)/layout_def.log flow/handoff/layout_def.tcl > /dev/null && \
	  HANDOFF_LEFS="$(TOP_PART_EXTRACT_LEFS)" HANDOFF_DEF=$(TOP_PART_VIEWS)/mte_part.def HANDOFF_SPEFS=$(TOP_PART_SPEF) \
	    $(TOP_PART_TIMER) flow/handoff/parasitics.tcl > $(TOP_PART_VIEWS)/parasitics.log 2>&1 && \
	  [ -s $(TOP_PART_SPEF) ] || \
	    { tail -20 $(TOP_PART_VIEWS)/parasitics.log; echo "part-views: FAIL no SPEF of $(TOP_PART_ODB)"; exit 1; }; \
	fi
	@grep -v '^ *set_driving_cell' constraints/mte_part.sdc > $(TOP_PART_VIEWS)/model.sdc
	@PART_ODB=$(TOP_PART_ODB) PART_VIEWS=$(TOP_PART_VIEWS) \
	  $(LAYPNR_TOP) -log $(TOP_PART_VIEWS)/abstract.log flow/top/abstract.tcl > /dev/null
	@$(call part_model,slow,SS)
	@$(call part_model,typical,TT)
	@$(call part_model,fast,FF)
	@grep -h "^abstract:\|^timing model:" $(TOP_PART_VIEWS)/*.log

# Synthesis, with every partition a black box timed by its model
synth-top: $(TOP_BUILD)/synth/mte_top.v

$(TOP_BUILD)/synth/mte_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_PART_SLOW_LIB)
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	@echo "synth-top: $(@D)"
	@THREADS=$(TOP_THREADS) LIB_FILES="$(TOP_SYNTH_LIBS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" \
	  gatesyn tools/synth_top.tcl $(@D)/files.f $(TOP_SDC) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst" $(@D)/results.rpt

# Layout stages
TOP_LAYOUT_ENV = PLATFORM_DIR=$(TOP_PLATFORM_DIR) PART_LEF=$(TOP_PART_LEF) \
  TOP_LIBS="$(TOP_LAYOUT_LIBS) $(TOP_MACRO_LIBS)" TOP_DONT_USE="$(TOP_DONT_USE)" \
  TOP_SDC=$(TOP_SDC) TOP_NETLIST=$(TOP_NETLIST) TOP_RESULTS=$(TOP_BUILD) \
  SCAN_EXCLUDE='$(TOP_SCAN_EXCLUDE)'

floorplan-top: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_SLOW_LIB) \
  $(addprefix flow/top/,load.tcl floorplan.tcl power.tcl) flow/part/scan_swap.tcl
	@$(TOP_LAYOUT_ENV) $(LAYPNR_TOP) -log $(TOP_BUILD)/floorplan.log flow/top/floorplan.tcl > /dev/null \
	  || { tail -40 $(TOP_BUILD)/floorplan.log; exit 1; }
	@grep "^floorplan:\|^scan swap" $(TOP_BUILD)/floorplan.log

place-top: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb $(addprefix flow/top/,load.tcl place.tcl scan_stitch.tcl spares.tcl) \
  flow/part/spares.tcl
	@$(TOP_LAYOUT_ENV) $(LAYPNR_TOP) -log $(TOP_BUILD)/place.log flow/top/place.tcl > /dev/null \
	  || { tail -40 $(TOP_BUILD)/place.log; exit 1; }
	@grep "^place:\|^scan stitch\|^spares:\|^Design area" $(TOP_BUILD)/place.log

# Clock tree, routing and the final views
# These stages time both corners and route with more threads. Each runs again only when
# the hash of its inputs and settings changes.
TOP_WIDE_THREADS := 6
TOP_FAST_LIBS = $(call top_libs,FF,LVT RVT SLVT) $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_PART_FAST_LIB)
TOP_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_ROUTE_SETTINGS := tools/top_route_settings.tcl $(COUPLED_ROUTE_SETTINGS)
TOP_CORNER_ENV = $(TOP_LAYOUT_ENV) TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_THREADS=$(TOP_WIDE_THREADS) \
  TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_ROUTE_SETTINGS="$(TOP_ROUTE_SETTINGS)" ROUTED_REPAIR="$(COUPLED_ROUTED_REPAIR)" \
  ROUTE_HOLD_MARGIN="$(COUPLED_TOP_HOLD_MARGIN)"
LAYPNR_TOP_WIDE := laypnr -threads $(TOP_WIDE_THREADS) -no_init -no_splash -exit
TOP_FINAL := $(TOP_BUILD)/final/mte_top
TOP_PART_GDS := build/mte_part/final/mte_part.gds

cts-top: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/place.odb $(TOP_SDC) $(TOP_PART_SLOW_LIB) $(TOP_PART_FAST_LIB) \
  $(addprefix flow/top/,corners.tcl cts.tcl) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LAYOUT_LIBS) $(TOP_FAST_LIBS) $(TOP_DONT_USE) $(TOP_WIDE_THREADS))

# Balance the tree on the slow model
# The tree builder takes the partitions' insertion delay from the models of the corner read
# last, the fast one, and so clocked the partitions' registers 80 ps after the top's at SS
# (flat spread 121 ps, run trial-03-period). The tree stage reads the slow model at both
# corners, and the route stage repairs hold again on the fast one.
TOP_TREE_FAST_LIBS = $(call top_libs,FF,LVT RVT SLVT) $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_PART_SLOW_LIB)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stamps/cts
	@$(TOP_CORNER_ENV) TOP_FAST_LIBS="$(TOP_TREE_FAST_LIBS)" $(LAYPNR_TOP_WIDE) -log $(TOP_BUILD)/cts.log flow/top/cts.tcl > /dev/null \
	  || { tail -40 $(TOP_BUILD)/cts.log; exit 1; }
	@grep "^cts:\|CTS-0911\|^Design area" $(TOP_BUILD)/cts.log

route-top: $(TOP_FINAL).gds

$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/cts.odb $(TOP_SDC) $(addprefix flow/top/,corners.tcl route.tcl) \
  $(TOP_ROUTE_SETTINGS) $(COUPLED_ROUTED_REPAIR) FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_LAYOUT_LIBS) $(TOP_FAST_LIBS) $(TOP_DONT_USE) $(TOP_FILL_CELLS) $(TOP_WIDE_THREADS) \
	  $(COUPLED_TOP_HOLD_MARGIN))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/stamps/route
	@$(TOP_CORNER_ENV) $(LAYPNR_TOP_WIDE) -log $(TOP_BUILD)/route.log flow/top/route.tcl > /dev/null \
	  || { tail -40 $(TOP_BUILD)/route.log; exit 1; }
	@grep "^route:\|DRT-9910\|^Design area" $(TOP_BUILD)/route.log

# The route stage writes the final database and DEF beside its own
$(TOP_FINAL).odb $(TOP_FINAL).def: $(TOP_BUILD)/route.odb ;

# Stream the GDS with the kit's cell layouts and the partition's own GDS
$(TOP_BUILD)/stamps/stream: $(TOP_BUILD)/route.odb flow/top/stream.py FORCE
	$(call stamp,$(shell sha256sum $(TOP_PART_GDS)) $(CELL_GDS))

$(TOP_FINAL).gds: $(TOP_BUILD)/stamps/stream
	@STREAM_DEF=$(TOP_FINAL).def STREAM_GDS=$@ STREAM_PART_GDS=$(TOP_PART_GDS) \
	  STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(TOP_PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_PART_LEF)" \
	  STREAM_CELL_GDS="$(CELL_GDS)" STREAM_TECH=$(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(call run_stream,flow/top/stream.py,$(TOP_BUILD)/stream.log)
	@grep "^stream:" $(TOP_BUILD)/stream.log

# Pictures of the floorplan and the placement
images-top: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/place.png

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/top/image.tcl
	@PLATFORM_DIR=$(TOP_PLATFORM_DIR) PART_LEF=$(TOP_PART_LEF) IMAGE_DEF=$(TOP_BUILD)/$*.def \
	  IMAGE_PNG=$@ IMAGE_GRID_PNG=$(TOP_BUILD)/$*_grid.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/$*_image.log 2>&1
