# Stangeria-IFP build entry points
PYTHON ?= python3
BUILD  ?= build
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: all test ci-function ci-layout model-test cases-check

all: test

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk

# Continuous integration: the function checks and the layout flow side by side
test:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-layout ci-model

ci-model: model-test cases-check four-state

ci-function:
	signoff run signoff/ifp.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/function

ci-layout: flow-ci

# Model and vectors
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_resampler_table.py --check
