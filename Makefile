# Sambre-SNC: make (both revisions' layouts), make ci (the checks that gate a landing), make signoff (everything)
SHELL := /bin/bash
CONFIG := signoff/sambre_snc.toml
CONFIG_B := signoff/sambre_snc_b.toml
PYTHON ?= python3
VERILATOR ?= verilator
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
BUILD ?= build

# Revision B's ECO synthesis, the netlist that its sign-off names as the synthesis
SYNTH_B_ECO_DIR = $(BUILD)/synth_b_eco
NETLIST_B_ECO = $(SYNTH_B_ECO_DIR)/sambre_snc.v

include tools/tools.mk
include tools/equiv.mk
include tools/checks.mk
include tools/views.mk
include scripts/checks.mk
include scripts/xor.mk

.PHONY: all synth-b-eco ci check-model check-cases unit bench-bad bench-bad-b refresh-check-test refresh-reset-test bench bench-b design-b-check early floorplan-check \
    floorplan-check-test route-gate route-gate-b checks-b fabric-reset-check-b signoff clean

all: eco respin layout-picture routed-picture

# ECO SYNTHESIS OF REVISION B
# The base synthesis with the fan-in cones of revision B's changed registers copied in from revision
# B's full synthesis, and the gates that lose their loads swept. The unchanged logic keeps the base
# synthesis's gates, as the respin layout does. The written netlist is compared by signature with
# the full synthesis at every register, macro input and output port; the comparison must fail on a
# copy with one cone input moved.
ECO_SYNTH = PYTHONHASHSEED=0 $(PYTHON) scripts/eco_synth.py --base $(NETLIST) --revision $(NETLIST_B) \
    --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    --lef $(RESPIN_SRAMS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef $(RESPIN_SRAMS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

synth-b-eco: $(NETLIST_B_ECO)

$(NETLIST_B_ECO): $(NETLIST) $(NETLIST_B) scripts/eco_synth.py scripts/respin_eco.py
	mkdir -p $(SYNTH_B_ECO_DIR)
	$(ECO_SYNTH) --selftest --out $(SYNTH_B_ECO_DIR)/selftest.v --report $(SYNTH_B_ECO_DIR)/selftest.json \
	    > $(SYNTH_B_ECO_DIR)/selftest.log 2>&1; test $$? -eq 1 && grep -q DIFFERS $(SYNTH_B_ECO_DIR)/selftest.log \
	    || { cat $(SYNTH_B_ECO_DIR)/selftest.log; echo "eco synthesis: the self-test did not fail"; exit 1; }
	$(ECO_SYNTH) --out $(SYNTH_B_ECO_DIR)/eco.v --report $(SYNTH_B_ECO_DIR)/eco.json > $(SYNTH_B_ECO_DIR)/eco.log 2>&1; \
	    status=$$?; cat $(SYNTH_B_ECO_DIR)/eco.log; test $$status -eq 0
	mv $(SYNTH_B_ECO_DIR)/eco.v $@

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

# Revision B's testbench on copies of revision B with each changed line mutated, and with the REFRESH
# clear check bound in.
bench-bad-b:
	$(PYTHON) tests/mutants/run_bad_copies.py --revision b --build $(abspath $(BUILD))/bad_b --verilator $(VERILATOR)

# The REFRESH clear bus check that revision B's bench binds in, on its unit bench: one good case
# and two bad ones, which must fail.
refresh-check-test:
	VERILATOR=$(VERILATOR) sh tests/refresh_check/run_test.sh $(abspath $(BUILD))/refresh_check

# Revision B's REFRESH through hrst_n with STATUS reads while the fabric is in reset, on revision B's
# RTL. make bench-bad-b runs it on the copy whose hclk_running takes the core reset, which must fail.
REFRESH_RESET_DIR = $(abspath $(BUILD))/unit/refresh_reset

refresh-reset-test: $(REVISION_B_DIR)/rtl.stamp
	rm -rf $(REFRESH_RESET_DIR)
	mkdir -p $(REFRESH_RESET_DIR)
	sed 's#^rtl/#$(REVISION_B_DIR)/rtl/#' tests/unit/refresh_reset_tb.f > $(REFRESH_RESET_DIR)/files.f
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top refresh_reset_tb -Mdir $(REFRESH_RESET_DIR)/obj \
	    -f $(REFRESH_RESET_DIR)/files.f > $(REFRESH_RESET_DIR)/build.log 2>&1
	$(REFRESH_RESET_DIR)/obj/Vrefresh_reset_tb > $(REFRESH_RESET_DIR)/run.log 2>&1; status=$$?; tail -3 $(REFRESH_RESET_DIR)/run.log; \
	    test $$status -eq 0 && grep -q '^PASS' $(REFRESH_RESET_DIR)/run.log

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# The same groups on revision B, whose RTL is the patched copy in the build folder. Its design
# description must follow design.json, and the check must fail on a copy that differs.
design-b-check:
	$(PYTHON) scripts/design_b.py --check
	mkdir -p $(BUILD)/design_b_test
	sed 's/"seconds": [0-9]*/"seconds": 999/' design.json > $(BUILD)/design_b_test/design.json
	! $(PYTHON) scripts/design_b.py --check --design $(BUILD)/design_b_test/design.json

bench-b: design-b-check $(REVISION_B_DIR)/rtl.stamp
	$(SIGNOFF) run $(CONFIG_B) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/bench_b

early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_DIR)/placed.def --out $(BUILD)/signoff/early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk $(LAYOUT_DIR)/placed.def

floorplan-check-test:
	$(PYTHON) tests/check_floorplan/run_test.py

# Constraints, macros, supplies, routing, slack and electrical rules of the repaired layout that
# sign-off reads, and the committed hand-off views against a fresh build. The views are made by a
# make of their own, which finds the layout's SRAM views as the layout left them. Misses that
# signoff/pending lists do not fail it.
route-gate: eco
	$(MAKE) views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only constrained,sdc,exceptions,macros,grid,routing,slack,electrical,rebuilt \
	    --out $(BUILD)/signoff/route

# REVISION B
# The same subset on the respin layout, with the frozen base layers and its own views.
route-gate-b: respin $(NETLIST_B_ECO)
	$(MAKE) views-b
	$(SIGNOFF) run $(CONFIG_B) -j $(SIGNOFF_CORES) --only constrained,sdc,exceptions,macros,grid,routing,slack,electrical,frozen,rebuilt \
	    --out $(BUILD)/signoff/route_b

# The own checks on the respin layout. Spare coverage is left out, since the respin takes spare
# cells and their groups no longer meet the base's rules.
checks-b: respin $(NETLIST_B_ECO)
	$(MAKE) -k cs-clear-check fabric-reset-check sram-pin-slew sck-insertion supply-points scan-shift xcheck xcheck-netlist \
	    CHECKS_DEF=$(RESPIN_DIR)/respin.def CHECKS_DIR=$(abspath $(BUILD)/checks_b) \
	    XCHECK_FILES="$(REVISION_B_FILES)" XCHECK_NETLIST=$(NETLIST_B_ECO)

# The fabric reset check alone on the respin layout, for the continuous integration.
fabric-reset-check-b: respin
	$(MAKE) fabric-reset-check CHECKS_DEF=$(RESPIN_DIR)/respin.def CHECKS_DIR=$(abspath $(BUILD)/checks_b)

# CONTINUOUS INTEGRATION
ci: check-model check-cases unit bench-bad bench-bad-b refresh-check-test refresh-reset-test checks-test floorplan-check-test xcheck bench bench-b equiv-mutants place early floorplan-check \
    eco xor-test route-gate checks equiv equiv-selftest respin route-gate-b fabric-reset-check-b views-compare-selftest views-compare-selftest-b xor equiv-synth-b equiv-respin equiv-respin-selftest

# FULL SIGN-OFF
# Both revisions, each with its hand-off views and own checks ahead of its whole sign-off run.
signoff: eco respin $(NETLIST_B_ECO)
	status=0; $(MAKE) views || status=1; $(MAKE) -k checks || status=1; \
	    $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	    $(MAKE) views-b || status=1; $(MAKE) -k checks-b || status=1; \
	    $(SIGNOFF) run $(CONFIG_B) -j $(SIGNOFF_CORES) || status=1; exit $$status

clean:
	rm -rf $(BUILD)/*
