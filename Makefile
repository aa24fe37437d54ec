# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the CMB read cache
# ----------------------------------------------------------------------------

BUILD   ?= build

# The layouts of record were made at 8 threads, and a run repeats exactly
# only at the thread count it was made with
THREADS ?= 8

# The default target rebuilds every result: tests, both layouts to GDS,
# the sign-off runs with the own checks, the mutant proofs and the hand-off
# views
.PHONY: all test test-ref formal-mutants
all: test signoff formal-mutants handoff

# Fragments by area
include tools/sim.mk
include tools/unit.mk
include tools/flow.mk
include tools/checks.mk
include model/model.mk
include signoff/signoff.mk

# ----------------------------------------------------------------------------
# Tests of every landing
# ----------------------------------------------------------------------------

test: sim unit-slice check-selftest test-ref

test-ref:
	python3 -m pytest -q tests/test_ref.py

# ----------------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------------

# Slice mutants 15 and 27 against the original under legal fills, and top
# mutant 93 against the splitter under the command FIFO's guarantee, each
# proof with its expected failures (SymbiYosys, outside CI)
formal-mutants:
	python3 tests/formal/run_formal.py $(BUILD)/formal
