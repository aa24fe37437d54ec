# ----------------------------------------------------------------------------
# checks.mk
# Own sign-off checks beside the sign-off command
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

CHECK_SIM    ?= poppy
CHECK_TIMER  ?= laypnr
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

CHECK_TREE   := $(abspath $(BUILD))$(if $(DERIVATIVE),/$(DERIVATIVE))
CHECK_DIR    := $(CHECK_TREE)/checks
CHECK_SLICE  := $(CHECK_TREE)/cmb_slice
CHECK_TOP    := $(CHECK_TREE)/cmb_cache
CHECK_SCRIPT := scripts/checks

# Sub-makes read the same top makefile as this one
CHECK_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Lines of a check's output worth seeing on the console
CHECK_LINES  := grep -E '^(FIGURE|CHECK) '

# ----------------------------------------------------------------------------
# Databases and netlists read by the checks
# ----------------------------------------------------------------------------

CHECK_SLICE_DEF       ?= $(CHECK_SLICE)/final/cmb_slice.def
CHECK_SLICE_FLOORPLAN ?= $(CHECK_SLICE)/floorplan/floorplan.def
CHECK_SLICE_NETLIST   ?= $(CHECK_SLICE)/final/cmb_slice.v
CHECK_SLICE_SPEF      ?= $(CHECK_SLICE)/final/cmb_slice.spef
CHECK_SLICE_LEF       ?= $(CHECK_SLICE)/abstract/cmb_slice.lef
CHECK_SLICE_HOLD      ?= $(CHECK_SLICE)/clock/clock.def $(CHECK_SLICE)/grt/grt.def

CHECK_TOP_DEF         ?= $(CHECK_TOP)/final/cmb_cache.def
CHECK_TOP_NETLIST     ?= $(CHECK_TOP)/final/cmb_cache.v
CHECK_TOP_SPEF        ?= $(CHECK_TOP)/final/cmb_cache.spef
CHECK_TOP_HOLD        ?= $(CHECK_TOP)/clock/clock.def $(CHECK_TOP)/grt/grt.def $(CHECK_TOP)/eco/eco.def

# Synthesized netlists for the four-state run, and the latest stitched top
# netlist for the scan shift (chains are stitched at placement)
FOUR_STATE_NETLISTS   ?= $(CHECK_TOP)/synth/cmb_cache.v $(CHECK_SLICE)/synth/cmb_slice.v
SCAN_TOP_NETLIST      ?= $(firstword $(wildcard $(CHECK_TOP_NETLIST)) $(CHECK_TOP)/place/place.v)
SCAN_SLICE_NETLIST    ?= $(CHECK_SLICE_NETLIST)

# Kit views: cell and memory abstracts, and the cell models, which are read
# where they lie. The kit models the RVT cells only.
CHECK_CELL_LEFS  = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(foreach memory,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)
CHECK_CELL_MODELS = $(foreach group,AO INVBUF OA SEQ SIMPLE,\
                      $(firstword $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))) \
                    $(PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_MEMORY_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv
CHECK_RTL            = rtl/cmb_pkg.sv $(filter-out rtl/cmb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

CHECK_MODES   := func shift
CHECK_CORNERS := SS TT FF

# Runs a script of the checks and keeps its output; $(1) name, $(2) command
define check_run
	@mkdir -p $(CHECK_DIR)
	@$(2) > $(CHECK_DIR)/$(1).txt 2>&1; status=$$?; $(CHECK_LINES) $(CHECK_DIR)/$(1).txt; exit $$status
endef

# ----------------------------------------------------------------------------
# Simulator runs
# ----------------------------------------------------------------------------

CHECK_SIM_FLAGS = --timescale 1ns/1ps --build-threads $(THREADS) --threads $(THREADS) --cache $(CHECK_DIR)/sim-cache

# Runs a bench from DIR/files.f; $(1) folder, $(2) top, $(3) more options.
# The simulator's errors go to DIR/errors.txt as 'SIMERROR <ns> <text>',
# its exit status to DIR/status.
define check_sim
	@cd $(1) && $(CHECK_SIM) sim $(CHECK_SIM_FLAGS) $(3) -f files.f --top $(2) --seed 1 > bench.log 2>&1; \
	  echo $$? > status
	@awk '/^ERROR: /{ if (text != "") print "SIMERROR unknown " text; sub(/^ERROR: /, ""); text = $$0; next } \
	  text != "" && $$1 == "Time:" { printf "SIMERROR %.3f %s\n", $$2 / 1000, text; text = "" } \
	  END { if (text != "") print "SIMERROR unknown " text }' $(1)/bench.log > $(1)/errors.txt
endef

# ----------------------------------------------------------------------------
# Four-state run after reset
# ----------------------------------------------------------------------------

.PHONY: check-four-state check-four-state-rtl check-four-state-netlist

FOUR_STATE_BENCH := tests/four_state/cmb_four_state_tb.sv

check-four-state:
	@status=0; \
	$(CHECK_MAKE) check-four-state-rtl || status=1; \
	$(CHECK_MAKE) check-four-state-netlist || status=1; \
	exit $$status

check-four-state-rtl:
	@python3 $(CHECK_SCRIPT)/four_state.py prepare --out $(CHECK_DIR)/four_state_rtl \
	  --sources $(CHECK_RTL) $(sort $(wildcard tb/models/*.sv)) $(FOUR_STATE_BENCH)
	$(call check_sim,$(CHECK_DIR)/four_state_rtl,cmb_four_state_tb)
	$(call check_run,four_state_rtl,python3 $(CHECK_SCRIPT)/four_state.py check --label four_state_rtl \
	  --log $(CHECK_DIR)/four_state_rtl/bench.log --errors $(CHECK_DIR)/four_state_rtl/errors.txt \
	  --status $(CHECK_DIR)/four_state_rtl/status)

check-four-state-netlist:
	@python3 $(CHECK_SCRIPT)/four_state.py prepare --out $(CHECK_DIR)/four_state_netlist \
	  --sources rtl/cmb_pkg.sv $(CHECK_MEMORY_MODELS) $(FOUR_STATE_BENCH) \
	  --netlists $(FOUR_STATE_NETLISTS) --models $(CHECK_CELL_MODELS)
	$(call check_sim,$(CHECK_DIR)/four_state_netlist,cmb_four_state_tb,-nospecify)
	$(call check_run,four_state_netlist,python3 $(CHECK_SCRIPT)/four_state.py check --label four_state_netlist \
	  --log $(CHECK_DIR)/four_state_netlist/bench.log --errors $(CHECK_DIR)/four_state_netlist/errors.txt \
	  --status $(CHECK_DIR)/four_state_netlist/status)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

.PHONY: check-scan-shift

check-scan-shift:
	@echo "check: scan shift on $(SCAN_TOP_NETLIST) and $(SCAN_SLICE_NETLIST)"
	@python3 $(CHECK_SCRIPT)/scan_shift.py prepare --out $(CHECK_DIR)/scan_shift \
	  --top $(SCAN_TOP_NETLIST) --slice $(SCAN_SLICE_NETLIST) --models $(CHECK_CELL_MODELS) \
	  --sources rtl/cmb_pkg.sv $(CHECK_MEMORY_MODELS) tests/scan/cmb_scan_tb.sv
	$(call check_sim,$(CHECK_DIR)/scan_shift,cmb_scan_tb,-nospecify)
	$(call check_run,scan_shift,python3 $(CHECK_SCRIPT)/scan_shift.py check --log $(CHECK_DIR)/scan_shift/bench.log \
	  --chains $(CHECK_DIR)/scan_shift/chains.txt --status $(CHECK_DIR)/scan_shift/status)
	@status=0; for lag in $(SCAN_SKEW_RUNS) beyond; do $(CHECK_MAKE) check-scan-skew-$$lag || status=1; done; exit $$status

# The same shift with one clock port late by the skew that the shift
# constraints allow between the ports, each port in turn, so that every pair
# of ports is skewed both ways
SCAN_SKEW_PS   := 100
SCAN_SKEW_RUNS := core host fab

check-scan-skew-core check-scan-skew-host check-scan-skew-fab: check-scan-skew-%:
	@rm -rf $(CHECK_DIR)/scan_skew_$*
	@mkdir -p $(CHECK_DIR)/scan_skew_$*
	@{ cat $(CHECK_DIR)/scan_shift/files.f; echo "+$*_lag_ps=$(or $(SCAN_LAG_PS),$(SCAN_SKEW_PS))"; } \
	  > $(CHECK_DIR)/scan_skew_$*/files.f
	$(call check_sim,$(CHECK_DIR)/scan_skew_$*,cmb_scan_tb,-nospecify)
	$(call check_run,scan_skew_$*,python3 $(CHECK_SCRIPT)/scan_shift.py check --log $(CHECK_DIR)/scan_skew_$*/bench.log \
	  --chains $(CHECK_DIR)/scan_shift/chains.txt --status $(CHECK_DIR)/scan_skew_$*/status)

# With the fabric port 5.5 ns late, past the half period for which a
# lock-up latch holds its data, the shift has to fail. A lag past half a
# period on a tree that a chain enters and leaves again moves the bits one
# cycle early and back, so not every such lag shows.
check-scan-skew-beyond:
	@rm -rf $(SELFTEST_DIR)/scan_skew_beyond
	@mkdir -p $(SELFTEST_DIR)/scan_skew_beyond
	@{ cat $(CHECK_DIR)/scan_shift/files.f; echo "+fab_lag_ps=5500"; } > $(SELFTEST_DIR)/scan_skew_beyond/files.f
	$(call check_sim,$(SELFTEST_DIR)/scan_skew_beyond,cmb_scan_tb,-nospecify)
	$(call check_must_fail,scan_skew_beyond,scan_chain_[0-9]*,python3 $(CHECK_SCRIPT)/scan_shift.py check \
	  --log $(SELFTEST_DIR)/scan_skew_beyond/bench.log --chains $(CHECK_DIR)/scan_shift/chains.txt \
	  --status $(SELFTEST_DIR)/scan_skew_beyond/status)

# ----------------------------------------------------------------------------
# Layout figures of each level
# ----------------------------------------------------------------------------

.PHONY: check-hold-slice check-hold-top check-slvt-slice check-slvt-top check-outline-slice check-outline-top


check-hold-slice:
	$(call check_run,hold_slice,python3 $(CHECK_SCRIPT)/hold_buffers.py --level slice --def $(CHECK_SLICE_DEF) \
	  --lef $(CHECK_CELL_LEFS) --stage $(CHECK_SLICE_HOLD))

check-hold-top:
	$(call check_run,hold_top,python3 $(CHECK_SCRIPT)/hold_buffers.py --level top --def $(CHECK_TOP_DEF) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF) --stage $(CHECK_TOP_HOLD))

check-slvt-slice:
	$(call check_run,slvt_slice,python3 $(CHECK_SCRIPT)/slvt_share.py --level slice --def $(CHECK_SLICE_DEF))

check-slvt-top:
	$(call check_run,slvt_top,python3 $(CHECK_SCRIPT)/slvt_share.py --level top --def $(CHECK_TOP_DEF))

check-outline-slice:
	$(call check_run,outline_slice,python3 $(CHECK_SCRIPT)/outline.py --level slice --def $(CHECK_SLICE_DEF) \
	  --floorplan $(CHECK_SLICE_FLOORPLAN) --lef $(CHECK_CELL_LEFS))

check-outline-top:
	$(call check_run,outline_top,python3 $(CHECK_SCRIPT)/outline.py --level top --def $(CHECK_TOP_DEF) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF))

# ----------------------------------------------------------------------------
# Clock figures and flat timing, one session per mode and corner
# ----------------------------------------------------------------------------

CHECK_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))

.PHONY: check-clocks check-clocks-slice check-flat-timing

check_mode   = $(word 1,$(subst -, ,$(1)))
check_corner = $(word 2,$(subst -, ,$(1)))

# Runs a timing script for one mode and corner; $(1) name, $(2) script,
# $(3) mode-corner, $(4) level of the constraints, $(5) more settings
define check_timer
	$(call check_run,$(1),env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(THREADS) \
	  CHECK_MODE=$(call check_mode,$(3)) CHECK_CORNER=$(call check_corner,$(3)) \
	  CHECK_SDC=constraints/$(4).$(call check_mode,$(3)).sdc \
	  CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	  CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) $(5) \
	  $(CHECK_TIMER) -threads $(THREADS) -exit $(CHECK_SCRIPT)/$(2))
endef

# Runs every target in $(1), each whether or not the one before it passed
define check_all
	@status=0; for target in $(1); do $(CHECK_MAKE) $$target || status=1; done; exit $$status
endef

check-clocks:
	$(call check_all,$(addprefix check-clocks-,$(CHECK_RUNS)))

check-clocks-slice:
	$(call check_all,$(addprefix check-slice-clocks-,$(CHECK_RUNS)))

check-clocks-%:
	$(call check_timer,clocks_$*,clock_figures.tcl,$*,cmb_cache,CHECK_SCOPE=flat)

check-slice-clocks-%:
	$(call check_timer,slice_clocks_$*,clock_figures.tcl,$*,cmb_slice,CHECK_SCOPE=slice)

check-flat-timing:
	$(call check_all,$(addprefix check-flat-timing-,$(CHECK_RUNS)))

check-flat-timing-%:
	$(call check_timer,flat_timing_$*,flat_timing.tcl,$*,cmb_cache)

# The fabric clock pin's lag behind the core clock pin at every slice, within
# the window that the slice's shift constraints carry
.PHONY: check-clock-lag

check-clock-lag:
	$(call check_all,$(addprefix check-clock-lag-,$(CHECK_CORNERS)))

check-clock-lag-%:
	$(call check_timer,clock_lag_$*,clock_lag.tcl,func-$*,cmb_cache)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

.PHONY: checks

CHECK_TARGETS := check-four-state check-scan-shift check-hold-slice check-hold-top check-slvt-slice check-slvt-top \
                 check-outline-slice check-outline-top check-clocks-slice check-clocks check-flat-timing \
                 check-clock-lag

checks:
	$(call check_all,$(CHECK_TARGETS))

# ----------------------------------------------------------------------------
# Self-test: each check fails on its bad input
# ----------------------------------------------------------------------------

.PHONY: check-selftest

SELFTEST_DIR := $(CHECK_DIR)/selftest

# Runs a check that must fail, and fails unless the named CHECK line says
# FAIL; $(1) case, $(2) expected CHECK name, $(3) command
define check_must_fail
	@mkdir -p $(SELFTEST_DIR)
	@if $(3) > $(SELFTEST_DIR)/$(1).txt 2>&1; then \
	  echo "selftest: $(1) passed a bad input"; exit 1; fi
	@grep -q "^CHECK $(2) FAIL" $(SELFTEST_DIR)/$(1).txt \
	  || { cat $(SELFTEST_DIR)/$(1).txt; echo "selftest: $(1) failed without CHECK $(2) FAIL"; exit 1; }
	@echo "selftest: $(1) fails as it must: $$(grep -m1 "^CHECK $(2) FAIL" $(SELFTEST_DIR)/$(1).txt)"
endef

SELFTEST_CASES := four-state scan-shift hold slvt outline clocks flat-timing clock-lag

check-selftest: $(addprefix selftest-,$(SELFTEST_CASES))

.PHONY: $(addprefix selftest-,$(SELFTEST_CASES))

# A netlist whose host_req_ready comes from a register without reset
selftest-four-state:
	@python3 $(CHECK_SCRIPT)/four_state.py prepare --out $(SELFTEST_DIR)/four_state \
	  --sources rtl/cmb_pkg.sv $(FOUR_STATE_BENCH) --netlists tests/cases/four_state_unreset.v \
	  --models $(CHECK_CELL_MODELS) > /dev/null
	$(call check_sim,$(SELFTEST_DIR)/four_state,cmb_four_state_tb,-nospecify)
	$(call check_must_fail,four_state,four_state_case_control_known,python3 $(CHECK_SCRIPT)/four_state.py check \
	  --label four_state_case --log $(SELFTEST_DIR)/four_state/bench.log --errors $(SELFTEST_DIR)/four_state/errors.txt \
	  --status $(SELFTEST_DIR)/four_state/status)

# A shift in which chain 5 drops a bit
selftest-scan-shift:
	$(call check_must_fail,scan_shift,scan_chain_5,python3 $(CHECK_SCRIPT)/scan_shift.py check \
	  --log tests/cases/scan_shift_dropped_bit.log --chains tests/cases/scan_shift_chains.txt \
	  --status tests/cases/scan_shift_status.txt)

selftest-hold:
	$(call check_must_fail,hold,hold_slice_budget,python3 $(CHECK_SCRIPT)/hold_buffers.py --level slice \
	  --def tests/cases/hold_over_budget.def --lef $(CHECK_CELL_LEFS) --stage tests/cases/hold_over_budget.def@FF)

selftest-slvt:
	$(call check_must_fail,slvt,slvt_top_share,python3 $(CHECK_SCRIPT)/slvt_share.py --level top \
	  --def tests/cases/slvt_over_share.def)

selftest-outline:
	$(call check_must_fail,outline,outline_top_channels,python3 $(CHECK_SCRIPT)/outline.py --level top \
	  --def tests/cases/outline_wide_channel.def --lef $(CHECK_CELL_LEFS) tests/cases/outline_slice.lef)

# A slice whose registers hang on the clock port's net
selftest-clocks:
	$(call check_must_fail,clocks,clock_slice_func_TT_tree,env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SCOPE=slice \
	  CHECK_MODE=func CHECK_CORNER=TT CHECK_THREADS=1 CHECK_SDC=tests/cases/timing_case.sdc \
	  CHECK_SLICE_NETLIST=tests/cases/timing_case_slice.v \
	  $(CHECK_TIMER) -threads 1 -exit $(CHECK_SCRIPT)/clock_figures.tcl)

# A slice register clocked late behind buffers captures a top register's
# data with no delay between them
selftest-flat-timing:
	$(call check_must_fail,flat_timing,flat_func_FF_core_clk_hold,env PLATFORM_DIR=$(PLATFORM_DIR) \
	  CHECK_MODE=func CHECK_CORNER=FF CHECK_THREADS=1 CHECK_SDC=tests/cases/timing_case.sdc \
	  CHECK_SLICE_NETLIST=tests/cases/timing_case_slice.v CHECK_TOP_NETLIST=tests/cases/timing_case_top.v \
	  $(CHECK_TIMER) -threads 1 -exit $(CHECK_SCRIPT)/flat_timing.tcl)

# The fabric clock late at four slices and the core clock at the other four
selftest-clock-lag:
	$(call check_must_fail,clock_lag_latest,clock_lag_TT_latest,env PLATFORM_DIR=$(PLATFORM_DIR) \
	  CHECK_MODE=func CHECK_CORNER=TT CHECK_THREADS=1 CHECK_SDC=tests/cases/timing_case.sdc \
	  CHECK_SLICE_NETLIST=tests/cases/timing_case_slice.v CHECK_TOP_NETLIST=tests/cases/clock_lag_top.v \
	  $(CHECK_TIMER) -threads 1 -exit $(CHECK_SCRIPT)/clock_lag.tcl)
	$(call check_must_fail,clock_lag_earliest,clock_lag_TT_earliest,env PLATFORM_DIR=$(PLATFORM_DIR) \
	  CHECK_MODE=func CHECK_CORNER=TT CHECK_THREADS=1 CHECK_SDC=tests/cases/timing_case.sdc \
	  CHECK_SLICE_NETLIST=tests/cases/timing_case_slice.v CHECK_TOP_NETLIST=tests/cases/clock_lag_top.v \
	  $(CHECK_TIMER) -threads 1 -exit $(CHECK_SCRIPT)/clock_lag.tcl)
