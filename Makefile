# Sambre-SNC: make (placed layout), make ci (the checks that gate a landing), make signoff (everything)
SHELL := /bin/bash
CONFIG := signoff/sambre_snc.toml
PYTHON ?= python3
VERILATOR ?= verilator
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include tools/tools.mk
include tools/equiv.mk
include tools/checks.mk
include scripts/checks.mk

.PHONY: all ci check-model check-cases unit bench-bad bench early floorplan-check floorplan-check-test route-gate signoff clean

all: eco layout-picture routed-picture

# MODEL
check-model:
	$(PYTHON) model/selfcheck.py --trials 60

check-cases:
	$(PYTHON) model/gen_cases.py --check

# UNIT BENCHES
UNIT_DIR := $(BUILD)/unit
UNIT_BENCHES := ecc_lane_tb bch_encoder_tb host_if_tb core_page_read_tb core_program_tb core_page_ctrl_tb ahb_tb ahb_sram_model_tb

unit: $(addprefix $(UNIT_DIR)/,$(addsuffix .pass,$(UNIT_BENCHES)))

$(UNIT_DIR)/vectors.stamp: tests/unit/ecc_lane_vectors.py tests/unit/bch_encoder_vectors.py model/bch.py model/gf.py
	mkdir -p $(UNIT_DIR)
	$(PYTHON) tests/unit/ecc_lane_vectors.py $(UNIT_DIR)
	$(PYTHON) tests/unit/bch_encoder_vectors.py $(UNIT_DIR)
	touch $@

$(UNIT_DIR)/%.pass: tests/unit/%.f tests/unit/%.sv $(UNIT_DIR)/vectors.stamp $(wildcard rtl/*.sv) $(wildcard tb/models/*.v)
	rm -rf $(UNIT_DIR)/obj_$*
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --top $* -Mdir $(UNIT_DIR)/obj_$* -f tests/unit/$*.f > $(UNIT_DIR)/$*.build.log 2>&1
	$(UNIT_DIR)/obj_$*/V$* +vectors=$(UNIT_DIR) > $(UNIT_DIR)/$*.log 2>&1; status=$$?; tail -3 $(UNIT_DIR)/$*.log; \
	    test $$status -eq 0 && grep -q '^PASS' $(UNIT_DIR)/$*.log
	touch $@

# BAD COPIES
# The benches on copies of the RTL broken by the patches in tests/mutants, each of which must fail.
bench-bad:
	$(PYTHON) tests/mutants/run_bad_copies.py --build $(abspath $(BUILD))/bad --verilator $(VERILATOR)

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_DIR)/placed.def --out $(BUILD)/signoff/early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk $(LAYOUT_DIR)/placed.def

floorplan-check-test:
	$(PYTHON) tests/check_floorplan/run_test.py

# Constraints, macros, supplies, routing, slack and electrical rules of the repaired layout that
# sign-off reads. Misses that signoff/pending lists do not fail it.
route-gate: eco
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only constrained,sdc,exceptions,macros,grid,routing,slack,electrical \
	    --out $(BUILD)/signoff/route

# CONTINUOUS INTEGRATION
ci: check-model check-cases unit bench-bad checks-test floorplan-check-test xcheck bench equiv-mutants place early floorplan-check \
    eco route-gate checks equiv equiv-selftest

# FULL SIGN-OFF
signoff: eco
	status=0; $(MAKE) -k checks || status=1; \
	    $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) || status=1; exit $$status

clean:
	rm -rf $(BUILD)/*
