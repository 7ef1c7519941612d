# =============================================================================
# Makefile              Build, test and sign-off of nikau_cle
# =============================================================================

SHELL    := /bin/bash
CONFIG   := signoff/nikau_cle.toml
SIGNOFF  := signoff run $(CONFIG)
PYTHON   ?= python3

.PHONY: all ci bench function early model model-selftest signoff clean

all: place

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

model-selftest:
	$(PYTHON) model/cle_model.py selftest

model: model-selftest
	$(MAKE) -C model/murphi

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# Every result from the sources to GDS and the hand-off views, then sign-off
# and the project's own checks on the final database; both run when the first
# fails
signoff: final views
	@status=0; \
	$(SIGNOFF) --out build/signoff/nikau_cle || status=1; \
	$(MAKE) -k checks CHECK_SCAN_ODB=$(FINAL_ODB) || status=1; \
	exit $$status

clean:
	rm -rf build/*
