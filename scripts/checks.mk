# TARGETS
#   checks            every check below
#   cs-clear-check    CS# clear hold and setup through the reset arcs, slow and fast corner
#   fabric-reset-check  hrst_n through the reset arcs into the clk and hclk registers, slow and fast corner
#   sram-pin-slew     slew at the SRAM address and mask pins against the macro's default limit, slow corner
#   sck-insertion     SCK insertion delay and host output path, three corners
#   spare-coverage    spare groups, their area, reach, clock, chain and reset
#   supply-points     sign-off's supply points against the met5 strap ends of the layout
#   supply-points-write  rewrite those points in the sign-off configuration from the layout
#   clock-path-slew   fails if the constraints limit clock-path slew, which no script measures yet
#   checks-test       each check on inputs that it must pass and inputs that it must fail
# VARIABLES
#   CHECKS_DEF        layout to check (eco.def)
#   CHECKS_SPEF       parasitics for the timing checks, % standing for the corner (else extracted or estimated)
#   CHECKS_DIR        reports (build/checks)
#   CHECKS_CONFIG     sign-off configuration that holds the supply points
# The scan shift and four-state simulations are in tools/checks.mk.

BUILD ?= build
CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_DIR ?= $(abspath $(BUILD)/checks)
CHECKS_DEF ?= $(abspath $(BUILD)/layout/eco.def)
CHECKS_SPEF ?=
CHECKS_SDC ?= $(CHECKS_PROJECT)/constraints/sambre_snc.sdc
CHECKS_OPENROAD ?= openroad
CHECKS_PYTHON ?= python3
CHECKS_SCK_MACROS ?= 9
CHECKS_SRAM_MACROS ?= 9

CHECKS_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CHECKS_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CHECKS_LEFS := PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
    SNC_MACRO_LEFS="$(foreach sram,$(CHECKS_SRAMS),$(CHECKS_SRAM_DIR)/lef/$(sram).lef)"
CHECKS_SESSION := $(CHECKS_LEFS) SNC_SDC=$(CHECKS_SDC) SNC_DEF=$(CHECKS_DEF) \
    SNC_MACRO_LIBS="$(foreach sram,$(CHECKS_SRAMS),$(CHECKS_SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)"

.PHONY: checks cs-clear-check fabric-reset-check sram-pin-slew sck-insertion spare-coverage supply-points supply-points-write clock-path-slew checks-test

checks: cs-clear-check fabric-reset-check sram-pin-slew sck-insertion spare-coverage supply-points scan-shift xcheck xcheck-netlist clock-path-slew

# CS# CLEAR
CS_CLEAR_CORNERS := ss_100C_1v60 ff_n40C_1v95

cs-clear-check: $(foreach corner,$(CS_CLEAR_CORNERS),cs-clear-$(corner))

cs-clear-%:
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_SESSION) SNC_CORNER=$* SNC_SPEF=$(subst %,$*,$(CHECKS_SPEF)) SNC_REPORT=$(CHECKS_DIR)/cs_clear_$*.txt \
	    $(CHECKS_OPENROAD) -threads 1 -no_init -exit $(CHECKS_PROJECT)/scripts/cs_clear_check.tcl > $(CHECKS_DIR)/cs_clear_$*.log 2>&1 \
	    || { grep -E '^(MISS|Error)|FAIL' $(CHECKS_DIR)/cs_clear_$*.log; exit 1; }
	grep -q '^cs clear check: met' $(CHECKS_DIR)/cs_clear_$*.log

# FABRIC RESET
fabric-reset-check: $(foreach corner,$(CS_CLEAR_CORNERS),fabric-reset-$(corner))

fabric-reset-%:
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_SESSION) SNC_CORNER=$* SNC_SPEF=$(subst %,$*,$(CHECKS_SPEF)) SNC_REPORT=$(CHECKS_DIR)/fabric_reset_$*.txt \
	    $(CHECKS_OPENROAD) -threads 1 -no_init -exit $(CHECKS_PROJECT)/scripts/fabric_reset_check.tcl > $(CHECKS_DIR)/fabric_reset_$*.log 2>&1 \
	    || { grep -E '^(MISS|Error)|FAIL' $(CHECKS_DIR)/fabric_reset_$*.log; exit 1; }
	grep -q '^fabric reset check: met' $(CHECKS_DIR)/fabric_reset_$*.log

# SRAM PIN SLEW
sram-pin-slew:
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_SESSION) SNC_CORNER=ss_100C_1v60 SNC_SPEF=$(subst %,ss_100C_1v60,$(CHECKS_SPEF)) SNC_SRAM_MACROS=$(CHECKS_SRAM_MACROS) \
	    SNC_REPORT=$(CHECKS_DIR)/sram_pin_slew.txt \
	    $(CHECKS_OPENROAD) -threads 1 -no_init -exit $(CHECKS_PROJECT)/scripts/sram_pin_slew.tcl > $(CHECKS_DIR)/sram_pin_slew.log 2>&1 \
	    || { grep -E '^(MISS|Error)|FAIL' $(CHECKS_DIR)/sram_pin_slew.log; exit 1; }
	grep -q '^sram pin slew: met' $(CHECKS_DIR)/sram_pin_slew.log

# SCK INSERTION
SCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

sck-insertion: $(foreach corner,$(SCK_CORNERS),sck-insertion-$(corner))

sck-insertion-%:
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_SESSION) SNC_CORNER=$* SNC_SPEF=$(subst %,$*,$(CHECKS_SPEF)) SNC_SCK_MACROS=$(CHECKS_SCK_MACROS) \
	    SNC_REPORT=$(CHECKS_DIR)/sck_insertion_$*.txt \
	    $(CHECKS_OPENROAD) -threads 1 -no_init -exit $(CHECKS_PROJECT)/scripts/sck_insertion.tcl > $(CHECKS_DIR)/sck_insertion_$*.log 2>&1 \
	    || { grep -E '^(MISS|Error)|FAIL' $(CHECKS_DIR)/sck_insertion_$*.log; exit 1; }
	grep -q '^sck insertion: met' $(CHECKS_DIR)/sck_insertion_$*.log

# SPARE CELLS
spare-coverage:
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/scripts/spare_coverage.py $(CHECKS_DEF) > $(CHECKS_DIR)/spare_coverage.txt; \
	    status=$$?; cat $(CHECKS_DIR)/spare_coverage.txt; exit $$status

# SUPPLY POINTS
CHECKS_CONFIG ?= $(CHECKS_PROJECT)/signoff/sambre_snc.common.toml

supply-points:
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/scripts/supply_points.py $(CHECKS_DEF) --check $(CHECKS_CONFIG) \
	    > $(CHECKS_DIR)/supply_points.txt; status=$$?; cat $(CHECKS_DIR)/supply_points.txt; exit $$status

supply-points-write:
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/scripts/supply_points.py $(CHECKS_DEF) --write $(CHECKS_CONFIG)

# SCAN NETLIST
# The netlist and the chain lengths of the layout, for the scan shift simulation.
SCAN_DEF ?= $(CHECKS_DEF)
SCAN_NETLIST ?= $(CHECKS_DIR)/scan/netlist.v
SCAN_CHAINS ?= $(CHECKS_DIR)/scan/chains.txt

$(CHECKS_DIR)/scan/netlist.v $(CHECKS_DIR)/scan/chains.txt &: $(SCAN_DEF) $(CHECKS_PROJECT)/scripts/scan_chains.tcl
	mkdir -p $(CHECKS_DIR)/scan
	$(CHECKS_LEFS) SNC_DEF=$(SCAN_DEF) SNC_NETLIST=$(CHECKS_DIR)/scan/netlist.v SNC_CHAINS=$(CHECKS_DIR)/scan/chains.txt \
	    SNC_SCAN_CHAINS=16 $(CHECKS_OPENROAD) -threads 1 -no_init -exit $(CHECKS_PROJECT)/scripts/scan_chains.tcl \
	    > $(CHECKS_DIR)/scan/chains.log 2>&1

# CLOCK-PATH SLEW
# Clock-path slew needs a measurement of its own only where the constraints limit it, and they
# set no such limit. This target fails if one is added before that measurement is written.
clock-path-slew:
	@if grep -v '^[[:space:]]*#' $(CHECKS_SDC) | grep -q 'set_max_transition.*-clock_path'; then \
	    echo "clock-path slew: $(CHECKS_SDC) limits clock-path slew, and no script measures it yet"; exit 1; \
	else \
	    echo "clock-path slew: skipped, $(CHECKS_SDC) sets no clock-path slew limit"; \
	fi

# TESTS OF THE CHECKS
checks-test:
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/tests/checks/run_tests.py --work $(CHECKS_DIR)/tests
