# ----------------------------------------------------------------------------
# flow.mk
# Synthesis, layout and equivalence targets of both levels
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
EQUIV_TOOL   ?= eqcheck
PICTURE_TOOL ?= openroad
IMAGE_TOOL   ?= magick
DRAW_TOOL    ?= python3
STREAM_TOOL  ?= python3
FLOW_HOME    ?= /opt/orfs/flow

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES    := $(THREADS)

# Constraints may source the sign-off SDC procedures from their folder
export SDC_DIR      ?= /opt/signoff

# Versions enter every stage hash, so a new tool reruns its stages
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)
PNR_VERSION   = $(shell $(PNR_TOOL) --version 2>&1 | head -1)
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version 2>&1 | head -1)

# Release 1.2's compact arrangement (DERIVATIVE=compact) is built in folders
# of its own below the build folder, and its layout scripts read the
# variable; left empty, the flow builds the arrangement of release 1.1
DERIVATIVE ?=
export FLOW_DERIVATIVE := $(DERIVATIVE)

FLOW_BUILD := $(abspath $(BUILD))$(if $(DERIVATIVE),/$(DERIVATIVE))
SLICE_DIR  := $(FLOW_BUILD)/cmb_slice
TOP_DIR    := $(FLOW_BUILD)/cmb_cache
FLOW_LIB   := $(wildcard flow/lib/*.tcl)
FLOW_TIMER  = /usr/bin/time -f %e -o $(@D)/runtime_s
FLOW_COMMA := ,
FLOW_SPACE := $(subst ,, )

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

COMMON_RTL := rtl/cmb_pkg.sv rtl/cmb_sync.sv rtl/cmb_async_fifo.sv rtl/cmb_clock_gate.sv
SLICE_RTL  := $(COMMON_RTL) $(sort $(wildcard rtl/cmb_slice_*.sv)) rtl/cmb_slice.sv
TOP_RTL    := $(COMMON_RTL) $(sort $(filter-out $(SLICE_RTL),$(wildcard rtl/cmb_*.sv))) \
              $(sort $(wildcard rtl/cmb_slice_*.sv)) rtl/cmb_slice.sv

# The functional constraints of each level; a bring-up copy in the build
# folder stands in until the constraints are written.
SLICE_SDC ?= $(firstword $(wildcard constraints/cmb_slice.func.sdc) $(BUILD)/flow/cmb_slice.sdc)
TOP_SDC   ?= $(firstword $(wildcard constraints/cmb_cache.func.sdc) $(BUILD)/flow/cmb_cache.sdc)

# Scan shift, timed beside the functional mode from the clock trees on
SLICE_SHIFT_SDC ?= constraints/cmb_slice.shift.sdc

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------

# A stage depends on the hash of its inputs' content, the tool version and
# the thread count, never on their dates: a hash file is rewritten only when
# its content changes, so an unchanged input reruns nothing.
define hash_inputs
	@mkdir -p $(@D)
	@{ $(foreach file,$(filter-out FORCE,$^),sha256sum $(file);) echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

# Runs a layout script of one stage; $(1) level, $(2) stage, $(3) variables,
# $(4) the script where it is not the stage's own
define run_layout
	@echo "flow: $(1) $(2)"
	@cd $(CURDIR) && $(3) STAGE_DIR=$(@D) $(FLOW_TIMER) $(PNR_TOOL) -exit flow/$(1)/$(or $(4),$(2)).tcl > $(@D)/$(2).log 2>&1 \
	  || { tail -20 $(@D)/$(2).log; rm -f $@; exit 1; }
	@echo "flow: $(1) $(2) done in $$(cat $(@D)/runtime_s) s"
endef

.PHONY: FORCE synth-slice synth-top floorplan-slice floorplan-top place-slice place-top \
        abstract-slice eqcheck-slice picture-slice picture-top flow-slice flow-top clock-slice grt-slice route-slice \
        final-slice gds-slice
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-slice: $(SLICE_DIR)/synth/cmb_slice.v
synth-top: $(TOP_DIR)/synth/cmb_cache.v

$(SLICE_DIR)/synth/inputs.sha: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl FORCE
	$(call hash_inputs,$(SYNTH_VERSION))

$(SLICE_DIR)/synth/cmb_slice.v: $(SLICE_DIR)/synth/inputs.sha
	@echo "flow: cmb_slice synthesis"
	@$(FLOW_TIMER) $(SYNTH_TOOL) tools/synth.tcl cmb_slice $(@D) $(SLICE_SDC) $(THREADS) -- $(SLICE_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@echo "flow: cmb_slice synthesis done in $$(cat $(@D)/runtime_s) s"

$(TOP_DIR)/synth/inputs.sha: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call hash_inputs,$(SYNTH_VERSION))

$(TOP_DIR)/synth/cmb_cache.v: $(TOP_DIR)/synth/inputs.sha
	@echo "flow: cmb_cache synthesis"
	@$(FLOW_TIMER) $(SYNTH_TOOL) tools/synth.tcl cmb_cache $(@D) $(TOP_SDC) $(THREADS) cmb_slice -- $(TOP_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@echo "flow: cmb_cache synthesis done in $$(cat $(@D)/runtime_s) s"

# ----------------------------------------------------------------------------
# Slice layout
# ----------------------------------------------------------------------------

SLICE_SETUP := flow/cmb_slice/setup.tcl $(FLOW_LIB)

floorplan-slice: $(SLICE_DIR)/floorplan/floorplan.odb
place-slice: $(SLICE_DIR)/place/place.odb
flow-slice: place-slice clock-slice grt-slice route-slice final-slice gds-slice abstract-slice eqcheck-slice

$(SLICE_DIR)/floorplan/inputs.sha: $(SLICE_DIR)/synth/cmb_slice.v $(SLICE_SDC) $(SLICE_SETUP) \
                                   flow/cmb_slice/floorplan.tcl flow/cmb_slice/pdn.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(SLICE_DIR)/floorplan/floorplan.odb: $(SLICE_DIR)/floorplan/inputs.sha
	$(call run_layout,cmb_slice,floorplan,NETLIST=$(SLICE_DIR)/synth/cmb_slice.v SDC_FILE=$(SLICE_SDC))

$(SLICE_DIR)/place/inputs.sha: $(SLICE_DIR)/floorplan/floorplan.odb $(SLICE_SDC) $(SLICE_SETUP) \
                               flow/cmb_slice/place.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(SLICE_DIR)/place/place.odb: $(SLICE_DIR)/place/inputs.sha
	$(call run_layout,cmb_slice,place,FLOORPLAN_DB=$(SLICE_DIR)/floorplan/floorplan.odb SDC_FILE=$(SLICE_SDC))
	@cat $(@D)/place.slack.rpt

SLICE_STAGE = $(SLICE_SETUP) flow/cmb_slice/corners.tcl

clock-slice: $(SLICE_DIR)/clock/clock.odb

$(SLICE_DIR)/clock/inputs.sha: $(SLICE_DIR)/place/place.odb $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_STAGE) flow/cmb_slice/clock.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(SLICE_DIR)/clock/clock.odb: $(SLICE_DIR)/clock/inputs.sha
	$(call run_layout,cmb_slice,clock,PLACE_DB=$(SLICE_DIR)/place/place.odb SDC_FILE=$(SLICE_SDC) SHIFT_SDC_FILE=$(SLICE_SHIFT_SDC))
	@cat $(@D)/clock.corners.rpt $(@D)/clock.tree.rpt

grt-slice: $(SLICE_DIR)/grt/grt.odb

$(SLICE_DIR)/grt/inputs.sha: $(SLICE_DIR)/clock/clock.odb $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_STAGE) flow/cmb_slice/grt.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(SLICE_DIR)/grt/grt.odb: $(SLICE_DIR)/grt/inputs.sha
	$(call run_layout,cmb_slice,grt,CLOCK_DB=$(SLICE_DIR)/clock/clock.odb SDC_FILE=$(SLICE_SDC) SHIFT_SDC_FILE=$(SLICE_SHIFT_SDC))
	@grep -h "GRT-9011\|GRT-0018" $(@D)/grt.log | tail -2
	@cat $(@D)/grt.corners.rpt

# The detailed router alone runs on ROUTE_THREADS
ROUTE_THREADS ?= 8

route-slice: $(SLICE_DIR)/route/route.odb

$(SLICE_DIR)/route/inputs.sha: $(SLICE_DIR)/grt/grt.odb $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_STAGE) flow/cmb_slice/route.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(ROUTE_THREADS) $(DERIVATIVE)))

$(SLICE_DIR)/route/route.odb: $(SLICE_DIR)/route/inputs.sha
	$(call run_layout,cmb_slice,route,GRT_DB=$(SLICE_DIR)/grt/grt.odb SDC_FILE=$(SLICE_SDC) SHIFT_SDC_FILE=$(SLICE_SHIFT_SDC) ROUTE_CORES=$(ROUTE_THREADS))
	@echo "flow: cmb_slice route left $$(grep -c 'violation type' $(@D)/route.drc.rpt) violations"
	@cat $(@D)/route.corners.rpt

final-slice: $(SLICE_DIR)/final/cmb_slice.odb

$(SLICE_DIR)/final/inputs.sha: $(SLICE_DIR)/route/route.odb $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_STAGE) flow/cmb_slice/final.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(SLICE_DIR)/final/cmb_slice.odb: $(SLICE_DIR)/final/inputs.sha
	$(call run_layout,cmb_slice,final,ROUTE_DB=$(SLICE_DIR)/route/route.odb SDC_FILE=$(SLICE_SDC) SHIFT_SDC_FILE=$(SLICE_SHIFT_SDC))
	@echo "flow: cmb_slice final check found $$(grep -c 'violation type' $(@D)/final.drc.rpt) violations"
	@cat $(@D)/final.corners.rpt $(@D)/final.tree.rpt $(@D)/final.cells.rpt

$(SLICE_DIR)/final/cmb_slice.def $(SLICE_DIR)/final/cmb_slice.v: $(SLICE_DIR)/final/cmb_slice.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Slice GDS
# ----------------------------------------------------------------------------

# KLayout streams the DEF with the platform's layer map and places the
# kit's cells as instances
STREAM_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
STREAM_CELLS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

gds-slice: $(SLICE_DIR)/final/cmb_slice.gds

$(SLICE_DIR)/final/cmb_slice.gds: $(SLICE_DIR)/final/cmb_slice.def flow/lib/stream.py
	@echo "flow: cmb_slice GDS"
	@$(STREAM_TOOL) flow/lib/stream.py --def $< --tech $(STREAM_TECH) --lef $(STREAM_LEFS) \
	  --cells $(STREAM_CELLS) --top cmb_slice -o $@ > $(@D)/stream.log 2>&1 \
	  || { cat $(@D)/stream.log; rm -f $@; exit 1; }
	@grep "^stream:" $(@D)/stream.log

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

# The routed slice's LEF abstract and one Liberty view per corner, each
# written in a session of its own from the constraints without driving cells
SLICE_CORNERS := SS TT FF
SLICE_VIEWS   := $(SLICE_DIR)/abstract/cmb_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_DIR)/abstract/cmb_slice_$(corner).lib)

abstract-slice: $(SLICE_VIEWS)

$(SLICE_DIR)/abstract/views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(SLICE_DIR)/abstract/inputs.sha: $(SLICE_DIR)/final/cmb_slice.odb $(SLICE_DIR)/abstract/views.sdc $(FLOW_LIB) \
                                  flow/cmb_slice/abstract.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(SLICE_DIR)/abstract/cmb_slice_%.lib: $(SLICE_DIR)/abstract/inputs.sha
	@echo "flow: cmb_slice view $*"
	@cd $(CURDIR) && CORNER=$* LAYOUT_DB=$(SLICE_DIR)/final/cmb_slice.odb VIEW_SDC=$(SLICE_DIR)/abstract/views.sdc \
	  STAGE_DIR=$(@D) /usr/bin/time -f %e -o $(@D)/runtime_$*_s $(PNR_TOOL) -exit flow/cmb_slice/abstract.tcl \
	  > $(@D)/abstract_$*.log 2>&1 || { tail -20 $(@D)/abstract_$*.log; rm -f $@; exit 1; }
	@echo "flow: cmb_slice view $* done in $$(cat $(@D)/runtime_$*_s) s"

$(SLICE_DIR)/abstract/cmb_slice.lef: $(SLICE_DIR)/abstract/cmb_slice_SS.lib
	@test -f $@

# ----------------------------------------------------------------------------
# Slice equivalence
# ----------------------------------------------------------------------------

# The routed netlist against the RTL, with scan shift held off and the scan
# outputs taken off both sides. The checker wants its inputs one folder below
# its working folder, and no symbolic link on the way.
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
            $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
EQ_SLICE_NETLIST ?= $(SLICE_DIR)/route/route.v

eqcheck-slice: $(SLICE_DIR)/eqcheck/passed

$(SLICE_DIR)/place/place.v: $(SLICE_DIR)/place/place.odb
	@test -f $@

$(SLICE_DIR)/route/route.v: $(SLICE_DIR)/route/route.odb
	@test -f $@

$(SLICE_DIR)/eqcheck/inputs.sha: $(EQ_SLICE_NETLIST) $(SLICE_DIR)/synth/cmb_slice.v $(SLICE_RTL) \
                                 tools/eqcheck/job.yaml.in tools/eqcheck/strip_ports.py FORCE
	$(call hash_inputs,$(EQUIV_VERSION) $(SYNTH_VERSION) $(THREADS))

$(SLICE_DIR)/eqcheck/passed: $(SLICE_DIR)/eqcheck/inputs.sha
	@echo "flow: cmb_slice equivalence"
	@rm -rf $(@D)/in $(@D)/passed $(@D)/eqcheck.work.* && mkdir -p $(@D)/in
	@$(SYNTH_TOOL) ref --top cmb_slice $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(SLICE_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	@python3 tools/eqcheck/strip_ports.py $(EQ_SLICE_NETLIST) $(@D)/in/netlist.v scan_out
	@cp -r $(SLICE_DIR)/synth/stages $(@D)/in/stages
	@sed -e "s|@TOP@|cmb_slice|" -e "s|@CLOCKS@|'core_clk', 'fab_clk'|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@LIBS@|$(subst $(FLOW_SPACE),$(FLOW_COMMA)$(FLOW_SPACE),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))|" \
	  tools/eqcheck/job.yaml.in > $(@D)/job.yaml
	@cd $(realpath $(@D)) && $(FLOW_TIMER) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.log run.log | tail -1; \
	  echo "flow: cmb_slice equivalence exit $$status in $$(cat runtime_s) s"; \
	  test $$status -eq 0 && touch passed

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------

.PHONY: clock-top grt-top route-top eco-top final-top gds-top abstract-top

TOP_SHIFT_SDC ?= constraints/cmb_cache.shift.sdc

TOP_SETUP := flow/cmb_cache/setup.tcl $(FLOW_LIB) $(SLICE_DIR)/abstract/cmb_slice.lef $(SLICE_DIR)/abstract/cmb_slice_SS.lib
TOP_VIEWS := SLICE_LEF=$(SLICE_DIR)/abstract/cmb_slice.lef SLICE_VIEW_DIR=$(SLICE_DIR)/abstract

floorplan-top: $(TOP_DIR)/floorplan/floorplan.odb
place-top: $(TOP_DIR)/place/place.odb
flow-top: place-top clock-top grt-top route-top eco-top final-top gds-top abstract-top

# The compact arrangement has a floorplan script of its own
TOP_FLOORPLAN := floorplan$(if $(DERIVATIVE),_$(DERIVATIVE))

$(TOP_DIR)/floorplan/inputs.sha: $(TOP_DIR)/synth/cmb_cache.v $(TOP_SDC) $(TOP_SETUP) \
                                 flow/cmb_cache/$(TOP_FLOORPLAN).tcl flow/cmb_cache/pdn.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/floorplan/inputs.sha
	$(call run_layout,cmb_cache,floorplan,$(TOP_VIEWS) NETLIST=$(TOP_DIR)/synth/cmb_cache.v SDC_FILE=$(TOP_SDC),$(TOP_FLOORPLAN))

$(TOP_DIR)/place/inputs.sha: $(TOP_DIR)/floorplan/floorplan.odb $(TOP_SDC) $(TOP_SETUP) flow/cmb_cache/place.tcl \
                             flow/cmb_cache/layers.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(TOP_DIR)/place/place.odb: $(TOP_DIR)/place/inputs.sha
	$(call run_layout,cmb_cache,place,$(TOP_VIEWS) FLOORPLAN_DB=$(TOP_DIR)/floorplan/floorplan.odb SDC_FILE=$(TOP_SDC))
	@cat $(@D)/place.slack.rpt

# From the clock trees on, each stage times the top at SS and FF (the final
# stage at TT too) with the slice's view of each corner, and balances the
# trees against the slice's own insertion from its tree report
$(SLICE_DIR)/final/final.tree.rpt: $(SLICE_DIR)/final/cmb_slice.odb
	@test -f $@

TOP_STAGE := $(TOP_SETUP) flow/cmb_cache/corners.tcl flow/cmb_cache/trees.tcl flow/cmb_cache/layers.tcl \
             $(if $(DERIVATIVE),flow/cmb_cache/trees_$(DERIVATIVE).tcl) \
             flow/cmb_slice/corners.tcl $(foreach corner,TT FF,$(SLICE_DIR)/abstract/cmb_slice_$(corner).lib) \
             $(SLICE_DIR)/final/final.tree.rpt
TOP_MODES := $(TOP_VIEWS) SLICE_TREE_RPT=$(SLICE_DIR)/final/final.tree.rpt SDC_FILE=$(TOP_SDC) \
             SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

clock-top: $(TOP_DIR)/clock/clock.odb

$(TOP_DIR)/clock/inputs.sha: $(TOP_DIR)/place/place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_STAGE) flow/cmb_cache/clock.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(TOP_DIR)/clock/clock.odb: $(TOP_DIR)/clock/inputs.sha
	$(call run_layout,cmb_cache,clock,$(TOP_MODES) PLACE_DB=$(TOP_DIR)/place/place.odb)
	@cat $(@D)/clock.corners.rpt $(@D)/clock.tree.rpt $(@D)/clock.cells.rpt

grt-top: $(TOP_DIR)/grt/grt.odb

$(TOP_DIR)/grt/inputs.sha: $(TOP_DIR)/clock/clock.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_STAGE) flow/cmb_cache/grt.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(TOP_DIR)/grt/grt.odb: $(TOP_DIR)/grt/inputs.sha
	$(call run_layout,cmb_cache,grt,$(TOP_MODES) CLOCK_DB=$(TOP_DIR)/clock/clock.odb)
	@grep -h "GRT-9010\|GRT-9011\|GRT-0018" $(@D)/grt.log | tail -3
	@cat $(@D)/grt.corners.rpt $(@D)/grt.tree.rpt $(@D)/grt.cells.rpt

route-top: $(TOP_DIR)/route/route.odb

$(TOP_DIR)/route/inputs.sha: $(TOP_DIR)/grt/grt.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_STAGE) flow/cmb_cache/route.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(ROUTE_THREADS) $(DERIVATIVE)))

$(TOP_DIR)/route/route.odb: $(TOP_DIR)/route/inputs.sha
	$(call run_layout,cmb_cache,route,$(TOP_MODES) GRT_DB=$(TOP_DIR)/grt/grt.odb ROUTE_CORES=$(ROUTE_THREADS))
	@echo "flow: cmb_cache route left $$(grep -c 'violation type' $(@D)/route.drc.rpt) violations"
	@cat $(@D)/route.corners.rpt

# Repair of the last hold and setup misses on the extracted routes, each
# round routed again
eco-top: $(TOP_DIR)/eco/eco.odb

$(TOP_DIR)/eco/inputs.sha: $(TOP_DIR)/route/route.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_STAGE) flow/cmb_cache/eco.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(ROUTE_THREADS) $(DERIVATIVE)))

$(TOP_DIR)/eco/eco.odb: $(TOP_DIR)/eco/inputs.sha
	$(call run_layout,cmb_cache,eco,$(TOP_MODES) ROUTE_DB=$(TOP_DIR)/route/route.odb ROUTE_CORES=$(ROUTE_THREADS))
	@echo "flow: cmb_cache eco left $$(grep -c 'violation type' $(@D)/eco.drc.rpt) violations"
	@cat $(@D)/eco.corners.rpt $(@D)/eco.cells.rpt

final-top: $(TOP_DIR)/final/cmb_cache.odb

$(TOP_DIR)/final/inputs.sha: $(TOP_DIR)/eco/eco.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_STAGE) flow/cmb_cache/final.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(TOP_DIR)/final/cmb_cache.odb: $(TOP_DIR)/final/inputs.sha
	$(call run_layout,cmb_cache,final,$(TOP_MODES) ECO_DB=$(TOP_DIR)/eco/eco.odb)
	@echo "flow: cmb_cache final check found $$(grep -c 'violation type' $(@D)/final.drc.rpt) violations"
	@cat $(@D)/final.corners.rpt $(@D)/final.tree.rpt $(@D)/final.cells.rpt

$(TOP_DIR)/final/cmb_cache.def $(TOP_DIR)/final/cmb_cache.v $(TOP_DIR)/final/cmb_cache.spef: $(TOP_DIR)/final/cmb_cache.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------

# The slices come from their own GDS. The memories are abstracts without a
# layout in the kit, so their cells alone may stay empty.
TOP_STREAM_LEFS  = $(STREAM_LEFS) $(SLICE_DIR)/abstract/cmb_slice.lef \
                   $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
TOP_STREAM_CELLS = $(STREAM_CELLS) $(SLICE_DIR)/final/cmb_slice.gds

gds-top: $(TOP_DIR)/final/cmb_cache.gds

$(TOP_DIR)/final/cmb_cache.gds: $(TOP_DIR)/final/cmb_cache.def $(SLICE_DIR)/final/cmb_slice.gds flow/lib/stream.py
	@echo "flow: cmb_cache GDS"
	@$(STREAM_TOOL) flow/lib/stream.py --def $< --tech $(STREAM_TECH) --lef $(TOP_STREAM_LEFS) \
	  --cells $(TOP_STREAM_CELLS) --allow-empty 'fakeram7?_256x[0-9]+' --top cmb_cache -o $@ > $(@D)/stream.log 2>&1 \
	  || { cat $(@D)/stream.log; rm -f $@; exit 1; }
	@grep "^stream:" $(@D)/stream.log

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# The top's LEF abstract and one Liberty view per corner, as for the slice
TOP_CORNERS := SS TT FF
TOP_ABSTRACT := $(TOP_DIR)/abstract/cmb_cache.lef $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/abstract/cmb_cache_$(corner).lib)

abstract-top: $(TOP_ABSTRACT)

$(TOP_DIR)/abstract/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_DIR)/abstract/inputs.sha: $(TOP_DIR)/final/cmb_cache.odb $(TOP_DIR)/abstract/views.sdc $(TOP_STAGE) \
                                flow/cmb_cache/abstract.tcl FORCE
	$(call hash_inputs,$(strip $(PNR_VERSION) $(THREADS) $(DERIVATIVE)))

$(TOP_DIR)/abstract/cmb_cache_%.lib: $(TOP_DIR)/abstract/inputs.sha
	@echo "flow: cmb_cache view $*"
	@cd $(CURDIR) && CORNER=$* LAYOUT_DB=$(TOP_DIR)/final/cmb_cache.odb VIEW_SDC=$(TOP_DIR)/abstract/views.sdc \
	  SPEF_FILE=$(TOP_DIR)/final/cmb_cache.spef $(TOP_VIEWS) STAGE_DIR=$(@D) \
	  /usr/bin/time -f %e -o $(@D)/runtime_$*_s $(PNR_TOOL) -exit flow/cmb_cache/abstract.tcl \
	  > $(@D)/abstract_$*.log 2>&1 || { tail -20 $(@D)/abstract_$*.log; rm -f $@; exit 1; }
	@echo "flow: cmb_cache view $* done in $$(cat $(@D)/runtime_$*_s) s"

$(TOP_DIR)/abstract/cmb_cache.lef: $(TOP_DIR)/abstract/cmb_cache_SS.lib
	@test -f $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view is taken from the final databases of this make run, and the
# views of the slice are the very files that the top's stages read. One
# extraction serves all corners, because the kit has one set of rules.
HANDOFF_DIR   := $(FLOW_BUILD)/handoff
HANDOFF_MODES := func shift

# The run of each level is the last one of the runs table that reached the
# views; give SLICE_RUN or TOP_RUN for a run not entered yet
SLICE_RUN ?= $(shell awk '$$2 == "slice" && /GDS, views/ {run = $$1} END {print run}' runs/README.rst)
TOP_RUN   ?= $(shell awk '$$2 == "top" && /GDS, views/ {run = $$1} END {print run}' runs/README.rst)
COMMIT    := $(shell git describe --always --dirty 2>/dev/null)

# The clock stages also save their trees before any repair, for the
# hold-closure report
$(SLICE_DIR)/final/cmb_slice.spef: $(SLICE_DIR)/final/cmb_slice.odb
	@test -f $@

$(SLICE_DIR)/clock/clock.trees.odb: $(SLICE_DIR)/final/cmb_slice.odb
	@test -f $@ || { echo "flow: $@ is missing, so the slice's clock stage predates it"; exit 1; }

$(TOP_DIR)/clock/clock.trees.odb: $(TOP_DIR)/final/cmb_cache.odb
	@test -f $@ || { echo "flow: $@ is missing, so the top's clock stage predates it"; exit 1; }

# Constraints of one mode with the port delays resolved against the final
# layout's clock arrival, so that they stand without the sign-off procedures
define handoff_sdc
	@mkdir -p $(@D)
	@cd $(CURDIR) && LEVEL=$(1) MODE=$(2) LAYOUT_DB=$(3) SPEF_FILE=$(4) MODE_SDC=$(5) SDC_OUT=$@ $(6) \
	  $(PNR_TOOL) -exit scripts/write_mode_sdc.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
endef

SLICE_MODE_SDC = $(if $(filter shift,$(1)),$(SLICE_SHIFT_SDC),$(SLICE_SDC))
TOP_MODE_SDC   = $(if $(filter shift,$(1)),$(TOP_SHIFT_SDC),$(TOP_SDC))

$(HANDOFF_DIR)/sdc/cmb_slice.%.sdc: $(SLICE_DIR)/final/cmb_slice.odb $(SLICE_DIR)/final/cmb_slice.spef \
                                    $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_SETUP) scripts/write_mode_sdc.tcl
	$(call handoff_sdc,cmb_slice,$*,$<,$(SLICE_DIR)/final/cmb_slice.spef,$(call SLICE_MODE_SDC,$*))

$(HANDOFF_DIR)/sdc/cmb_cache.%.sdc: $(TOP_DIR)/final/cmb_cache.odb $(TOP_DIR)/final/cmb_cache.spef \
                                    $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_STAGE) scripts/write_mode_sdc.tcl
	$(call handoff_sdc,cmb_cache,$*,$<,$(TOP_DIR)/final/cmb_cache.spef,$(call TOP_MODE_SDC,$*),$(TOP_VIEWS))

# View list: level, kind, source file, make target, corner or mode
HANDOFF_SLICE_VIEWS := \
  cmb_slice,database,$(SLICE_DIR)/final/cmb_slice.odb,final-slice,all \
  cmb_slice,gds,$(SLICE_DIR)/final/cmb_slice.gds,gds-slice,all \
  cmb_slice,lef,$(SLICE_DIR)/abstract/cmb_slice.lef,abstract-slice,all \
  $(foreach corner,$(SLICE_CORNERS),cmb_slice,liberty,$(SLICE_DIR)/abstract/cmb_slice_$(corner).lib,abstract-slice,$(corner)) \
  cmb_slice,netlist,$(SLICE_DIR)/final/cmb_slice.v,final-slice,all \
  cmb_slice,spef,$(SLICE_DIR)/final/cmb_slice.spef,final-slice,SS+TT+FF \
  $(foreach mode,$(HANDOFF_MODES),cmb_slice,sdc,$(HANDOFF_DIR)/sdc/cmb_slice.$(mode).sdc,handoff-slice,$(mode)) \
  cmb_slice,sdc-views,$(SLICE_DIR)/abstract/views.sdc,abstract-slice,func \
  cmb_slice,clock-tree,$(SLICE_DIR)/final/final.tree.rpt,final-slice,SS+TT+FF

HANDOFF_TOP_VIEWS := \
  cmb_cache,database,$(TOP_DIR)/final/cmb_cache.odb,final-top,all \
  cmb_cache,gds,$(TOP_DIR)/final/cmb_cache.gds,gds-top,all \
  cmb_cache,lef,$(TOP_DIR)/abstract/cmb_cache.lef,abstract-top,all \
  $(foreach corner,$(TOP_CORNERS),cmb_cache,liberty,$(TOP_DIR)/abstract/cmb_cache_$(corner).lib,abstract-top,$(corner)) \
  cmb_cache,netlist,$(TOP_DIR)/final/cmb_cache.v,final-top,all \
  cmb_cache,spef,$(TOP_DIR)/final/cmb_cache.spef,final-top,SS+TT+FF \
  $(foreach mode,$(HANDOFF_MODES),cmb_cache,sdc,$(HANDOFF_DIR)/sdc/cmb_cache.$(mode).sdc,handoff-top,$(mode)) \
  cmb_cache,sdc-views,$(TOP_DIR)/abstract/views.sdc,abstract-top,func

handoff_files = $(foreach view,$(1),$(word 3,$(subst $(FLOW_COMMA), ,$(view))))

.PHONY: handoff handoff-slice handoff-top

# Copies the views of one level and lists them in its manifest; the top's
# manifest also proves that its slice views are the ones its stages read
define handoff_level
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	@python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR)/$(1) --run $(2) --commit $(COMMIT) \
	  --views $(3) $(4)
	@cat $(HANDOFF_DIR)/$(1)/manifest.txt
endef

handoff: handoff-slice handoff-top

handoff-slice: $(call handoff_files,$(HANDOFF_SLICE_VIEWS)) scripts/handoff_manifest.py
	$(call handoff_level,cmb_slice,$(SLICE_RUN),$(HANDOFF_SLICE_VIEWS))

handoff-top: $(call handoff_files,$(HANDOFF_TOP_VIEWS)) $(call handoff_files,$(HANDOFF_SLICE_VIEWS)) \
             scripts/handoff_manifest.py
	$(call handoff_level,cmb_cache,$(TOP_RUN),$(HANDOFF_TOP_VIEWS),--stage-inputs $(TOP_DIR)/final/inputs.sha \
	  --read-views $(SLICE_DIR)/abstract/cmb_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_DIR)/abstract/cmb_slice_$(corner).lib) \
	  $(SLICE_DIR)/final/final.tree.rpt)

# ----------------------------------------------------------------------------
# Hold-closure report
# ----------------------------------------------------------------------------

# Hold slack by endpoint class before and after repair, one session per
# level, layout and corner, and the table of the specification made from
# them. Before repair is the clock stage's database as its trees were built,
# after repair the final database with its SPEF.
HOLD_DIR      := $(FLOW_BUILD)/hold
HOLD_CORNERS  := SS TT FF
HOLD_SESSIONS := $(foreach level,cmb_slice cmb_cache,$(foreach state,before after,\
                   $(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/$(level)_$(state)_$(corner).txt)))
HOLD_TABLE    := doc/generated/hold_closure.inc

# $(1) level, $(2) corner, $(3) database, $(4) SPEF or nothing, $(5) func and
# shift constraints, $(6) more settings
define hold_session
	@mkdir -p $(@D)
	@echo "hold: $(notdir $(basename $@))"
	@cd $(CURDIR) && LEVEL=$(1) CORNER=$(2) LAYOUT_DB=$(3) SPEF_FILE=$(4) SDC_FILE=$(word 1,$(5)) \
	  SHIFT_SDC_FILE=$(word 2,$(5)) REPORT_FILE=$@.new $(6) $(PNR_TOOL) -exit scripts/hold_report.tcl \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; rm -f $@.new; exit 1; }
	@mv $@.new $@
endef

$(HOLD_DIR)/cmb_slice_before_%.txt: $(SLICE_DIR)/clock/clock.trees.odb $(SLICE_SDC) $(SLICE_SHIFT_SDC) \
                                    $(SLICE_SETUP) scripts/hold_report.tcl
	$(call hold_session,cmb_slice,$*,$<,,$(SLICE_SDC) $(SLICE_SHIFT_SDC))

$(HOLD_DIR)/cmb_slice_after_%.txt: $(SLICE_DIR)/final/cmb_slice.odb $(SLICE_DIR)/final/cmb_slice.spef \
                                   $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_SETUP) scripts/hold_report.tcl
	$(call hold_session,cmb_slice,$*,$<,$(SLICE_DIR)/final/cmb_slice.spef,$(SLICE_SDC) $(SLICE_SHIFT_SDC))

$(HOLD_DIR)/cmb_cache_before_%.txt: $(TOP_DIR)/clock/clock.trees.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_STAGE) \
                                    scripts/hold_report.tcl
	$(call hold_session,cmb_cache,$*,$<,,$(TOP_SDC) $(TOP_SHIFT_SDC),$(TOP_VIEWS))

$(HOLD_DIR)/cmb_cache_after_%.txt: $(TOP_DIR)/final/cmb_cache.odb $(TOP_DIR)/final/cmb_cache.spef $(TOP_SDC) \
                                   $(TOP_SHIFT_SDC) $(TOP_STAGE) scripts/hold_report.tcl
	$(call hold_session,cmb_cache,$*,$<,$(TOP_DIR)/final/cmb_cache.spef,$(TOP_SDC) $(TOP_SHIFT_SDC),$(TOP_VIEWS))

.PHONY: hold-report

hold-report: $(HOLD_TABLE)

$(HOLD_TABLE): $(HOLD_SESSIONS) scripts/hold_report.py
	@mkdir -p $(@D)
	python3 scripts/hold_report.py --sessions $(HOLD_DIR) --slice-run $(SLICE_RUN) --top-run $(TOP_RUN) \
	  --commit $(COMMIT) -o $@

# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------

# Clock insertion of the top per port and corner, the scan chains as traced
# through both levels, the hand-off views and the IR sources, for the
# integration notes. The slice's insertion is its own tree report, which the
# top also reads.
INT_DIR      := $(FLOW_BUILD)/integration
INT_SESSIONS := $(INT_DIR)/cmb_slice_SS.txt $(foreach corner,$(HOLD_CORNERS),$(INT_DIR)/cmb_cache_$(corner).txt)

# $(1) level, $(2) corner, $(3) more settings
define integration_session
	@mkdir -p $(@D)
	@echo "integration: $(notdir $(basename $@))"
	@cd $(CURDIR) && LEVEL=$(1) CORNER=$(2) LAYOUT_DB=$(word 1,$^) SPEF_FILE=$(word 2,$^) SDC_FILE=$(word 3,$^) \
	  REPORT_FILE=$@.new $(3) $(PNR_TOOL) -exit scripts/integration_figures.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; rm -f $@.new; exit 1; }
	@mv $@.new $@
endef

$(INT_DIR)/cmb_slice_%.txt: $(SLICE_DIR)/final/cmb_slice.odb $(SLICE_DIR)/final/cmb_slice.spef $(SLICE_SDC) \
                            $(SLICE_SETUP) scripts/integration_figures.tcl
	$(call integration_session,cmb_slice,$*)

$(INT_DIR)/cmb_cache_%.txt: $(TOP_DIR)/final/cmb_cache.odb $(TOP_DIR)/final/cmb_cache.spef $(TOP_SDC) \
                            $(TOP_STAGE) scripts/integration_figures.tcl
	$(call integration_session,cmb_cache,$*,$(TOP_VIEWS) SLICE_TREE_RPT=$(SLICE_DIR)/final/final.tree.rpt)

.PHONY: integration-tables doc-tables

integration-tables: $(INT_SESSIONS) handoff scripts/integration_tables.py signoff/cmb_cache.toml
	python3 scripts/integration_tables.py --sessions $(INT_DIR) --handoff $(HANDOFF_DIR) \
	  --slice-tree $(SLICE_DIR)/final/final.tree.rpt --signoff signoff/cmb_cache.toml \
	  --slice-run $(SLICE_RUN) --top-run $(TOP_RUN) --commit $(COMMIT) --out doc/generated

# Every generated table and picture of the documents, refreshed from the
# final databases in one run
doc-tables: hold-report integration-tables picture-slice-units

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

# A placed level fails on an unconstrained endpoint, a port without a delay,
# a register without a clock, or a constraint whose objects are not found
.PHONY: check-constraints-slice check-constraints-top

define check_constraints
	@if grep -E "unconstrained endpoints|missing set_(input|output)_delay|no clock|unclocked" $(1)/place.check.rpt; then \
	  cat $(1)/place.check.rpt; exit 1; fi
	@if grep -E "STA-(0363|0366|0367|0471)" $(1)/place.log; then exit 1; fi
	@echo "flow: every endpoint of $(notdir $(patsubst %/,%,$(dir $(1)))) is constrained and every constraint matches"
endef

check-constraints-slice: $(SLICE_DIR)/place/place.odb
	$(call check_constraints,$(SLICE_DIR)/place)

check-constraints-top: $(TOP_DIR)/place/place.odb
	$(call check_constraints,$(TOP_DIR)/place)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

FLOORPLAN_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-case

FLOORPLAN_ARRANGEMENT = $(if $(filter compact,$(DERIVATIVE)),--arrangement compact)

check-floorplan-slice: $(SLICE_DIR)/place/place.odb check-floorplan-case
	python3 scripts/check_floorplan.py $(FLOORPLAN_ARRANGEMENT) --def $(SLICE_DIR)/place/place.def \
	  --floorplan $(SLICE_DIR)/floorplan/floorplan.def --settings $(SLICE_DIR)/place/settings.json \
	  --lef $(FLOORPLAN_LEFS)

check-floorplan-top: $(TOP_DIR)/place/place.odb check-floorplan-case
	python3 scripts/check_floorplan.py $(FLOORPLAN_ARRANGEMENT) --def $(TOP_DIR)/place/place.def \
	  --settings $(TOP_DIR)/place/settings.json \
	  --lef $(FLOORPLAN_LEFS) $(SLICE_DIR)/abstract/cmb_slice.lef

# The check has to fail on a layout with a turned memory, and the compact
# check on a memory between two slices of a row
check-floorplan-case:
	@mkdir -p $(FLOW_BUILD)/flow
	@if python3 scripts/check_floorplan.py --def tests/cases/rotated_macro.def --lef $(FLOORPLAN_LEFS) \
	    > $(FLOW_BUILD)/flow/rotated_macro.txt 2>&1; then \
	  echo "check_floorplan passed a turned memory"; exit 1; fi
	@grep -q "^macro orientation  *FAIL" $(FLOW_BUILD)/flow/rotated_macro.txt \
	  || { cat $(FLOW_BUILD)/flow/rotated_macro.txt; echo "check_floorplan missed the turned memory"; exit 1; }
	@echo "check_floorplan: the turned memory in tests/cases/rotated_macro.def fails as it must"
	@if python3 scripts/check_floorplan.py --arrangement compact --def tests/cases/compact_memory_between.def \
	    --lef $(FLOORPLAN_LEFS) tests/cases/outline_slice.lef > $(FLOW_BUILD)/flow/compact_memory_between.txt 2>&1; then \
	  echo "check_floorplan passed a memory between two slices"; exit 1; fi
	@grep -q "^no memory between slices  *FAIL" $(FLOW_BUILD)/flow/compact_memory_between.txt \
	  || { cat $(FLOW_BUILD)/flow/compact_memory_between.txt; echo "check_floorplan missed the memory between two slices"; exit 1; }
	@echo "check_floorplan: the memory between two slices in tests/cases/compact_memory_between.def fails as it must"

# The supply check of the placement stage has to stop on a cut supply pin
.PHONY: check-supplies-case

check-supplies-case: $(SLICE_DIR)/place/place.odb
	@mkdir -p $(FLOW_BUILD)/flow
	@if PLACE_DB=$< $(PNR_TOOL) -exit tests/cases/unconnected_supply.tcl > $(FLOW_BUILD)/flow/unconnected_supply.txt 2>&1; then \
	  echo "check_supplies passed a cut supply pin"; exit 1; fi
	@grep -q "supply pins without a net" $(FLOW_BUILD)/flow/unconnected_supply.txt \
	  || { tail -5 $(FLOW_BUILD)/flow/unconnected_supply.txt; echo "the case stopped for another reason"; exit 1; }
	@echo "check_supplies: the cut supply pin in tests/cases/unconnected_supply.tcl stops the stage as it must"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Placed layouts for the documents, drawn by OpenROAD's GUI off screen
picture-slice: $(SLICE_DIR)/place/place.odb
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/place/place.def PICTURE_LEFS= \
	  PICTURE_FILE=$(CURDIR)/doc/figures/cmb_slice_place.png PICTURE_WIDTH=640 \
	  $(PICTURE_TOOL) -no_init flow/lib/picture.tcl > $(SLICE_DIR)/place/picture.log 2>&1

# The GUI leaves out cells smaller than a pixel, so the top is drawn at about
# 0.25 um a pixel, units in colour, and scaled down for the documents
picture-top: $(TOP_DIR)/place/place.odb
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/place/place.def \
	  PICTURE_LEFS="$(SLICE_DIR)/abstract/cmb_slice.lef $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  PICTURE_FILE=$(TOP_DIR)/place/picture.png PICTURE_WIDTH=2400 \
	  $(PICTURE_TOOL) -no_init flow/cmb_cache/picture.tcl > $(TOP_DIR)/place/picture.log 2>&1
	$(IMAGE_TOOL) $(TOP_DIR)/place/picture.png -resize 900x -colors 64 doc/figures/cmb_cache_place.png

# Routed layouts of both levels, drawn from their final DEFs
.PHONY: picture-slice-final picture-top-final

picture-slice-final: $(SLICE_DIR)/final/cmb_slice.def
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS= \
	  PICTURE_FILE=$(CURDIR)/doc/figures/cmb_slice_final.png PICTURE_WIDTH=640 \
	  $(PICTURE_TOOL) -no_init flow/lib/picture.tcl > $(SLICE_DIR)/final/picture.log 2>&1

# The routed top at the README's width: KLayout draws the regions, macros and
# cells by unit, and the names and legend are laid over it from an MVG file
picture-top-final: $(TOP_DIR)/final/cmb_cache.def flow/cmb_cache/picture.py
	@mkdir -p doc/figures
	$(DRAW_TOOL) flow/cmb_cache/picture.py $(FLOORPLAN_ARRANGEMENT) --def $< --lef $(FLOORPLAN_LEFS) \
	  $(SLICE_DIR)/abstract/cmb_slice.lef --image $(TOP_DIR)/final/picture.png --labels $(TOP_DIR)/final/picture.mvg \
	  > $(TOP_DIR)/final/picture.log 2>&1
	$(IMAGE_TOOL) $(TOP_DIR)/final/picture.png -background none mvg:$(TOP_DIR)/final/picture.mvg -composite \
	  doc/figures/cmb_cache$(if $(DERIVATIVE),_$(DERIVATIVE))_final.png

# The routed slice with its units in colour and the wires of its macro
# ports, drawn at about 0.08 um a pixel and scaled down for the documents
.PHONY: picture-slice-units

picture-slice-units: $(SLICE_DIR)/final/cmb_slice.def flow/cmb_slice/picture.tcl
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(SLICE_DIR)/final/units.png PICTURE_WIDTH=1800 \
	  $(PICTURE_TOOL) -no_init flow/cmb_slice/picture.tcl > $(SLICE_DIR)/final/units.log 2>&1
	$(IMAGE_TOOL) $(SLICE_DIR)/final/units.png -resize 900x -colors 64 doc/figures/cmb_slice_units.png
