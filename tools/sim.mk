# ----------------------------------------------------------------------------
# sim.mk
# Testbench runs in Poppy and in Verilator
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

BENCH_DIR       := $(BUILD)/tb
BENCH_RTL       := rtl/cmb_pkg.sv $(filter-out rtl/cmb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS    := $(sort $(wildcard tb/models/*.sv))
BENCH_AGENTS    := $(filter-out tb/cmb_tb_pkg.sv,$(sort $(wildcard tb/cmb_tb_*.sv)))
BENCH_TB        := tb/cmb_tb_pkg.sv $(BENCH_AGENTS) tb/cmb_cache_tb.sv
BENCH_TOP       := cmb_cache_tb
BENCH_PERIOD_NS := 0.8889
BENCH_SEED      ?= 1

# One word per run, its plusargs joined by '@', in the order design.json lists them
BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "@") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# A run passes when it exits 0 and its last line is BENCH PASS
define bench_verdict
  verdict=$$( (grep -E '^BENCH (PASS$$|FAIL: )' $$log || grep -m 1 '^BENCH FAIL' $$log) | tail -1); \
  if [ $$code -ne 0 ] || [ "$$(grep -v '^FIGURE\|^- \|^ *$$' $$log | tail -1)" != "BENCH PASS" ]; then \
    failed=1; verdict="$${verdict:-no verdict} (exit $$code)"; fi; \
  printf '%-22s %s\n' "$$name" "$$verdict"; \
  grep '^FIGURE' $$log | sed 's/^/    /';
endef

# ============================================================================
# Poppy
# ============================================================================

BENCH_POPPY_FLAGS := --timescale 1ns/1ps --build-threads $(THREADS) --cache $(BENCH_DIR)/poppy/cache

$(BENCH_DIR)/poppy/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $@

.PHONY: sim
sim: $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '@' ',' | tr -d '+'); \
	  log=$(BENCH_DIR)/poppy/$$name.log; \
	  poppy sim $(BENCH_POPPY_FLAGS) -f $< --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    $$(echo $$run | tr '@' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  $(bench_verdict) \
	done; \
	exit $$failed

# ============================================================================
# Verilator, built as the sign-off bench check builds it
# ============================================================================

BENCH_VERILATOR_DIR   := $(BENCH_DIR)/verilator
BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                         --x-initial unique --x-assign unique -j $(THREADS) --top-module $(BENCH_TOP)

$(BENCH_VERILATOR_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	mkdir -p $(BENCH_VERILATOR_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_VERILATOR_DIR)/obj -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_VERILATOR_DIR)/build.log 2>&1 \
	  || (grep -m 20 '%Error' $(BENCH_VERILATOR_DIR)/build.log; exit 1)

.PHONY: bench-verilator
bench-verilator: $(BENCH_VERILATOR_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '@' ',' | tr -d '+'); \
	  log=$(BENCH_VERILATOR_DIR)/$$name.log; \
	  $< +verilator+seed+1 +verilator+error+limit+100 $$(echo $$run | tr '@' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  $(bench_verdict) \
	done; \
	exit $$failed
