# TARGETS
#   scan-shift       pattern through every scan chain of the layout's netlist, in shift mode
#   xcheck           four-state reset check of the RTL, then the same from random start states
#   xcheck-netlist   four-state reset check of the synthesis netlist
# VARIABLES
#   SCAN_NETLIST, SCAN_CHAINS   netlist and chain lengths (written from the layout by scripts/checks.mk)
#   XCHECK_FILES     RTL sources (design.json)
#   XCHECK_SEEDS     random start states after the four-state run (1 2 3)
#   XCHECK_NETLIST   synthesis netlist (build/synth/sambre_snc.v)
#   CHECKS_THREADS   simulator threads (2)

BUILD ?= build
CHECKS_TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_TOOLS)/..)
CHECKS_DIR ?= $(abspath $(BUILD)/checks)
CHECKS_THREADS ?= 2
POPPY ?= poppy

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(CHECKS_ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(CHECKS_ROOT)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: scan-shift xcheck xcheck-netlist

# SCAN SHIFT
# The flops get a unit clock-to-output delay and the clock tree none, so that no flop sees the
# next one change on the edge that clocks both.
SCAN_NETLIST ?= $(CHECKS_DIR)/scan/netlist.v
SCAN_CHAINS ?= $(CHECKS_DIR)/scan/chains.txt
SCAN_LOG ?= $(CHECKS_DIR)/scan/shift.log

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(dir $(SCAN_LOG))
	cd $(CHECKS_ROOT) && TMPDIR=/tmp $(POPPY) sim -DFUNCTIONAL '-DUNIT_DELAY=#1' $(CELL_MODELS)/primitives.v \
	    -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) $(SCAN_NETLIST) tests/checks/scan_shift_tb.sv \
	    --top scan_shift_tb --threads $(CHECKS_THREADS) +chains=$(SCAN_CHAINS) > $(SCAN_LOG) 2>&1; \
	    status=$$?; grep -v 'warning' $(SCAN_LOG) | tail -20; \
	    test $$status -eq 0 && grep -q '^scan shift: 16 of 16 chains' $(SCAN_LOG)

# FOUR-STATE RESET CHECK
XCHECK_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_ROOT)/design.json"))["files"]))')
XCHECK_SEEDS ?= 1 2 3
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_SIM = cd $(CHECKS_ROOT) && TMPDIR=/tmp $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v \
    -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) $(XCHECK_FILES) tests/checks/xcheck_tb.sv \
    --top xcheck_tb --threads $(CHECKS_THREADS)

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) > $(XCHECK_DIR)/four_state.log 2>&1; status=$$?; grep -v 'warning' $(XCHECK_DIR)/four_state.log | tail -12; \
	    test $$status -eq 0 && grep -q '^xcheck: PASS' $(XCHECK_DIR)/four_state.log
	for seed in $(XCHECK_SEEDS); do \
	    $(XCHECK_SIM) --two-state=random:$$seed --two-state-module sambre_snc +random_start > $(XCHECK_DIR)/random_$$seed.log 2>&1; \
	    status=$$?; echo "random start $$seed:"; grep -v 'warning\|note:' $(XCHECK_DIR)/random_$$seed.log | tail -6; \
	    test $$status -eq 0 && grep -q '^xcheck: PASS' $(XCHECK_DIR)/random_$$seed.log || exit 1; \
	done

# The netlist runs with unit flop delays, like the scan shift, and from the unknown start only.
XCHECK_NETLIST ?= $(BUILD)/synth/sambre_snc.v

xcheck-netlist: $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_DIR)
	cd $(CHECKS_ROOT) && TMPDIR=/tmp $(POPPY) sim -DFUNCTIONAL '-DUNIT_DELAY=#1' $(CELL_MODELS)/primitives.v \
	    -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) $(abspath $(XCHECK_NETLIST)) tests/checks/xcheck_tb.sv \
	    --top xcheck_tb --threads $(CHECKS_THREADS) > $(XCHECK_DIR)/netlist.log 2>&1; \
	    status=$$?; grep -v 'warning' $(XCHECK_DIR)/netlist.log | tail -12; \
	    test $$status -eq 0 && grep -q '^xcheck: PASS' $(XCHECK_DIR)/netlist.log
