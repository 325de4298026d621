# Raw-Bayer compressor: RTL, bench, flow and sign-off
SHELL := /bin/bash
export ROOT := $(CURDIR)
BUILD := build
PYTHON_EXE ?= python3
export PYTHON_EXE

SIGNOFF_CONFIG := signoff/ric_top.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all test model-test function-check early-check signoff own-signoff views
all: test

include tech/tech.mk
include flow/flow.mk
include tb/tb.mk
include scripts/scripts.mk
include flow/views.mk
include flow/integration.mk
include flow/views_check.mk

# CONTINUOUS INTEGRATION
# Model, platform and bench first, then the flow through global placement with its
# checks, then the constraints of every mode on the placed database.
test: model-test platform-check cases-check white-box-check white-box-mutants function-check ci-flow early-check

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/ci_function

early-check: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j 8 --out $(SIGNOFF_OUT)/ci_early

# SIGN-OFF
# Every stage from synthesis to GDS, then the sign-off command, the project's own checks
# and the hand-off views. This takes hours and runs outside CI. Each part runs whatever
# the one before gave, and the target fails if any of them failed.
signoff: finish eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j 8 --out $(SIGNOFF_OUT)/ric_top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) integration-floorplan || status=1; \
	$(MAKE) integration-timing || status=1; \
	$(MAKE) antenna-strict || status=1; \
	exit $$status

# HAND-OFF
views: views-check views-timing-check
