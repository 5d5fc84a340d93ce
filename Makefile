# Moonrise-ME build and check targets
SIGNOFF_CONFIG := signoff/moonrise_me.toml
PYTHON ?= python3
JOBS ?= 8

.PHONY: test model-test cases-check xcheck scan-check function flow-ci signoff clean

# CI test command
test: model-test cases-check xcheck function flow-ci

# reference model unit tests and bank-map check
model-test:
	$(PYTHON) -m pytest -q tests

# the committed cases must equal a fresh run of their generator
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases >/dev/null
	diff -r tests/cases build/cases

# no control output unknown after each reset, four-state
xcheck:
	tests/xcheck/run.sh

# scan shift through every chain of a stitched database (run after the clock tree)
SCAN_DATABASE ?=
scan-check:
	$(PYTHON) tests/scan/run.py $(SCAN_DATABASE)

# testbench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# synthesis through global placement, early sign-off and floorplan check
flow-ci:
	$(MAKE) -C flow ci

clean:
	rm -rf build/*
