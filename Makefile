# ============================================================================
# Makefile
# Block build, checks and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/yuv_sampler.toml
PYTHON  ?= python3

.PHONY: ci model-test vectors bench mutants coverage early check-floorplan signoff clean-signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test bench place early check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Reference model and bench
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) tb/make_vectors.py

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff:
	signoff run $(CONFIG) --out build/signoff/full
