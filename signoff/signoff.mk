# ----------------------------------------------------------------------------
# signoff.mk
# Sign-off runs of the slice and the top level
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

SIGNOFF_RUN := signoff run
SIGNOFF_JOB := -j $(THREADS)

# Release 1.2's compact arrangement (DERIVATIVE=compact) is judged in the
# flow's build folders of its own, with the IR sources of its die
DERIVATIVE  ?=
SIGNOFF_DIR := $(BUILD)$(if $(DERIVATIVE),/$(DERIVATIVE))
SLICE_VARS  := $(if $(DERIVATIVE),-D build=$(SIGNOFF_DIR) -D suffix=-$(DERIVATIVE))
TOP_VARS    := $(if $(DERIVATIVE),-D build=$(SIGNOFF_DIR) -D layout=$(DERIVATIVE) -D suffix=-$(DERIVATIVE))
BUMPS_FILE  := signoff/cmb_cache.bumps_$(or $(DERIVATIVE),rows).toml

# Whole runs renew runs/signoff.csv; a release run leaves it alone
SIGNOFF_RECORD ?= --record

# Layout results that a whole run reads, as the configurations name them, by
# the absolute paths that the flow's rules use
SIGNOFF_BUILD := $(abspath $(SIGNOFF_DIR))
SLICE_FINAL   ?= $(SIGNOFF_BUILD)/cmb_slice/final/cmb_slice.def $(SIGNOFF_BUILD)/cmb_slice/final/cmb_slice.gds \
                 $(SIGNOFF_BUILD)/cmb_slice/abstract/cmb_slice.lef \
                 $(foreach corner,SS TT FF,$(SIGNOFF_BUILD)/cmb_slice/abstract/cmb_slice_$(corner).lib)
TOP_FINAL     ?= $(SIGNOFF_BUILD)/cmb_cache/final/cmb_cache.def $(SIGNOFF_BUILD)/cmb_cache/final/cmb_cache.gds

.PHONY: early-slice early-top signoff-slice signoff-top signoff

# ----------------------------------------------------------------------------
# Early runs: constraints and taps before routing
# ----------------------------------------------------------------------------

early-slice: place-slice
	$(SIGNOFF_RUN) signoff/cmb_slice.toml $(SLICE_VARS) --early $(SIGNOFF_DIR)/cmb_slice/place/place.def \
	  --out $(SIGNOFF_DIR)/signoff-slice-early $(SIGNOFF_JOB)

early-top: synth-top
	$(SIGNOFF_RUN) signoff/cmb_cache.toml $(TOP_VARS) --early $(SIGNOFF_DIR)/cmb_cache/synth/cmb_cache.v \
	  --out $(SIGNOFF_DIR)/signoff-top-early $(SIGNOFF_JOB)

# ----------------------------------------------------------------------------
# IR sources of the top
# ----------------------------------------------------------------------------

# Bump feed points on the top's M9 straps, written into its configuration
.PHONY: ir-sources

ir-sources: $(SIGNOFF_BUILD)/cmb_cache/final/cmb_cache.def
	python3 scripts/ir_sources.py --def $< --layer M9 --pitch 50 --pad 16 --nets VDD:35,50 VSS:10,25 \
	  --config $(BUMPS_FILE)

# ----------------------------------------------------------------------------
# Whole runs
# ----------------------------------------------------------------------------

signoff-slice: $(SLICE_FINAL) synth-slice
	$(SIGNOFF_RUN) signoff/cmb_slice.toml $(SLICE_VARS) --out $(SIGNOFF_DIR)/signoff-slice $(SIGNOFF_JOB) $(SIGNOFF_RECORD)

# The top's levels check reads the slice's report from signoff-slice
signoff-top: $(TOP_FINAL) synth-top
	$(SIGNOFF_RUN) signoff/cmb_cache.toml $(TOP_VARS) --out $(SIGNOFF_DIR)/signoff-top $(SIGNOFF_JOB) $(SIGNOFF_RECORD)

# One level at a time, since a whole run takes most of the machine's memory.
# The top runs even when the slice fails, and the project's own checks after
# both, so that every miss is listed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Release runs
# ----------------------------------------------------------------------------

# The release bars of both levels on the layouts of the whole runs; nothing
# may stand open
.PHONY: release release-slice release-top

release-slice: $(SLICE_FINAL) synth-slice
	$(SIGNOFF_RUN) signoff/cmb_slice.toml $(SLICE_VARS) --release --out $(SIGNOFF_DIR)/release-slice $(SIGNOFF_JOB)

release-top: $(TOP_FINAL) synth-top
	$(SIGNOFF_RUN) signoff/cmb_cache.toml $(TOP_VARS) --release --out $(SIGNOFF_DIR)/release-top $(SIGNOFF_JOB)

release:
	@status=0; \
	$(MAKE) --no-print-directory release-slice || status=1; \
	$(MAKE) --no-print-directory release-top || status=1; \
	exit $$status
