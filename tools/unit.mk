# ----------------------------------------------------------------------------
# unit.mk
# Unit testbench runs in Poppy and in Verilator
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

UNIT_DIR     := $(BUILD)/unit
UNIT_SEED    := 1
UNIT_ENTRIES := 4 8 12

SLICE_UNIT_RTL    := rtl/cmb_sync.sv rtl/cmb_async_fifo.sv rtl/cmb_clock_gate.sv rtl/cmb_sram_256x128.sv \
                     $(sort $(wildcard rtl/cmb_slice_*.sv)) rtl/cmb_slice.sv
SLICE_UNIT_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
SLICE_UNIT_TB     := tests/unit/cmb_slice_unit_tb.sv
SLICE_UNIT_LISTS  := $(foreach n,$(UNIT_ENTRIES),$(UNIT_DIR)/e$(n)/slice.f)

# ============================================================================
# Package copies, one for each miss-entry count
# ============================================================================

.PRECIOUS: $(UNIT_DIR)/e%/cmb_pkg.sv $(UNIT_DIR)/e%/slice.f

# The grep fails the build when the sizing line has moved
$(UNIT_DIR)/e%/cmb_pkg.sv: rtl/cmb_pkg.sv
	mkdir -p $(@D)
	sed 's/^\( *localparam int MISS_ENTRIES *= *\)[0-9][0-9]*;/\1$*;/' $< > $@.tmp
	grep -q '^ *localparam int MISS_ENTRIES *= *$*;' $@.tmp
	mv $@.tmp $@

$(UNIT_DIR)/e%/slice.f: $(UNIT_DIR)/e%/cmb_pkg.sv $(SLICE_UNIT_RTL) $(SLICE_UNIT_MODELS) $(SLICE_UNIT_TB)
	printf '%s\n' $(UNIT_DIR)/e$*/cmb_pkg.sv $(SLICE_UNIT_RTL) $(SLICE_UNIT_MODELS) $(SLICE_UNIT_TB) > $@

# ============================================================================
# Poppy
# ============================================================================

.PHONY: unit-slice
unit-slice: $(SLICE_UNIT_LISTS)
	@failed=0; \
	for n in $(UNIT_ENTRIES); do \
	  log=$(UNIT_DIR)/e$$n/slice_poppy.log; \
	  poppy sim --timescale 1ns/1ps --build-threads $(THREADS) --cache $(UNIT_DIR)/e$$n/poppy \
	    -f $(UNIT_DIR)/e$$n/slice.f --top cmb_slice_unit_tb --seed $(UNIT_SEED) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^UNIT (PASS|FAIL)' $$log | tail -1); \
	  if [ $$code -ne 0 ] || ! echo "$$verdict" | grep -q '^UNIT PASS'; then \
	    failed=1; verdict="$${verdict:-UNIT FAIL cmb_slice MISS_ENTRIES=$$n: no verdict} (exit $$code)"; fi; \
	  echo "$$verdict"; \
	done; \
	exit $$failed

# ============================================================================
# Verilator
# ============================================================================

UNIT_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                        --x-initial unique --x-assign unique -j $(THREADS) --top-module cmb_slice_unit_tb

$(UNIT_DIR)/e%/verilator/slice_unit: $(UNIT_DIR)/e%/slice.f
	mkdir -p $(@D)
	verilator $(UNIT_VERILATOR_FLAGS) --Mdir $(@D) -o slice_unit -f $< > $(@D)/build.log 2>&1 \
	  || (grep -m 20 '%Error' $(@D)/build.log; exit 1)

.PHONY: unit-slice-verilator
unit-slice-verilator: $(foreach n,$(UNIT_ENTRIES),$(UNIT_DIR)/e$(n)/verilator/slice_unit)
	@failed=0; \
	for n in $(UNIT_ENTRIES); do \
	  log=$(UNIT_DIR)/e$$n/slice_verilator.log; \
	  $(UNIT_DIR)/e$$n/verilator/slice_unit +verilator+seed+$(UNIT_SEED) +verilator+rand+reset+2 > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^UNIT (PASS|FAIL)' $$log | tail -1); \
	  if [ $$code -ne 0 ] || ! echo "$$verdict" | grep -q '^UNIT PASS' || grep -q '%Error' $$log; then \
	    failed=1; verdict="$${verdict:-UNIT FAIL cmb_slice MISS_ENTRIES=$$n: no verdict} (exit $$code)"; fi; \
	  echo "$$verdict"; \
	done; \
	exit $$failed
