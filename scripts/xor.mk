# TARGETS
#   xor          layer XOR of the respin's GDS against the base, in build/xor/report.txt
#   xor-test     the XOR on cases cut from a routed GDS, which it must pass and must fail
# VARIABLES
#   XOR_BASE     base GDS (build/layout/eco.gds)
#   XOR_RESPIN   respin GDS (build/respin/respin.gds)
#   XOR_TEST_GDS GDS that the test cases are cut from (build/layout/eco.gds)
#   XOR_THREADS  worker processes (4)

BUILD ?= build
XOR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)
XOR_BASE ?= $(BUILD)/layout/eco.gds
XOR_RESPIN ?= $(BUILD)/respin/respin.gds
XOR_TEST_GDS ?= $(BUILD)/layout/eco.gds
XOR_DIR ?= $(abspath $(BUILD)/xor)
XOR_THREADS ?= 4

.PHONY: xor xor-test

# LAYER XOR
xor:
	mkdir -p $(XOR_DIR)
	rm -f $(XOR_DIR)/report.txt
	$(XOR_PYTHON) $(XOR_PROJECT)/scripts/gds_xor.py $(XOR_BASE) $(XOR_RESPIN) --threads $(XOR_THREADS) \
	    --report $(XOR_DIR)/report.txt

# TESTS
xor-test:
	$(XOR_PYTHON) $(XOR_PROJECT)/tests/checks/xor_cases.py $(XOR_TEST_GDS) --work $(XOR_DIR)/test \
	    --python $(XOR_PYTHON) --threads $(XOR_THREADS)
