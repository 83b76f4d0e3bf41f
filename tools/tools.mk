# TARGETS
#   synth            netlist and cell count by unit
#   place            floorplan, scan, spares, placement, placed DEF and timing
#   route            through detailed routing
#   final            through the GDS, with final.def and final.gds
#   eco              electrical and timing repair on the routed database, with eco.def and eco.gds
#   layout-picture   PNG of the placed design
#   routed-picture   PNG of the repaired routed design with its signal wires
#   congestion-picture  PNG of cell density and global-routing overflow, with overflow by zone
#   layout-STEP      one stage of the layout flow (floorplan, place, cts, ...)
# VARIABLES
#   BUILD            build folder (build)
#   SYNTH_FILES      RTL sources (design.json, else rtl/*.sv)
#   SYNTH_THREADS    synthesis threads (8)
#   LAYOUT_CORES     layout threads (8)
#   LAYOUT_SEED      placement seed (0)

BUILD ?= build
SYNTH_THREADS ?= 8
LAYOUT_CORES ?= 8
LAYOUT_SEED ?= 0
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TOOLS_DIR)/..)

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

SYNTH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT)/design.json"))["files"]))' 2>/dev/null || echo rtl/*.sv)
SYNTH_UNITS ?= ecc_lane host_if page_ctrl fill_path fix_arbiter program_path bch_encoder bbt_remap array_if ahb_slave bad_block_table buffer_port
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/sambre_snc.v
SDC := $(PROJECT)/constraints/sambre_snc.sdc

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(SYNTH_FILES) $(SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT) && env -u SIGNOFF_MODE TMPDIR=/tmp EDA_NO_STAMP=1 \
	    SYNTH_TOP=sambre_snc SYNTH_FILES="$(SYNTH_FILES)" SYNTH_KEEP_MODULES="$(SYNTH_UNITS)" \
	    SYNTH_SDC=$(SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	    SYNTH_OUT_DIR=$(abspath $(SYNTH_DIR)) SYNTH_REPORT_DIR=$(abspath $(SYNTH_DIR)/reports) \
	    $(GATESYN) --run-record $(abspath $(SYNTH_DIR)/run.json) $(TOOLS_DIR)/synth.tcl > $(abspath $(SYNTH_DIR)/synth.log) 2>&1

# LAYOUT
LAYOUT_DIR := $(abspath $(BUILD)/layout)
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/sambre_snc/base
ORFS := env -u SIGNOFF_MODE $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
    SNC_BUILD=$(abspath $(BUILD)) SNC_NETLIST=$(abspath $(NETLIST)) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) OR_SEED=$(LAYOUT_SEED) \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# The layout starts from the synthesis netlist, so its own synthesis step is skipped. Make is
# told to take the copies as old, so a new netlist clears the earlier layout.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC)
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects
	mkdir -p $(LAYOUT_RESULTS)
	cp $(NETLIST) $@
	cp $(SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

place: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(ORFS) place
	SNC_DB=$(LAYOUT_RESULTS)/3_place.odb SNC_DEF=$(LAYOUT_DIR)/placed.def \
	    $(LAYPNR) -exit $(PROJECT)/flow/write_def.tcl > $(LAYOUT_DIR)/write_def.log 2>&1
	SNC_DB=$(LAYOUT_RESULTS)/3_place.odb SNC_SDC=$(SDC) SNC_BUILD=$(abspath $(BUILD)) \
	    SNC_REPORT=$(LAYOUT_DIR)/place_timing.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(LAYPNR) -exit $(PROJECT)/flow/report_timing.tcl > $(LAYOUT_DIR)/place_timing.log 2>&1

layout-%: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(ORFS) $*

route: place
	$(ORFS) route

final: route
	$(ORFS) finish
	SNC_DB=$(LAYOUT_RESULTS)/6_final.odb SNC_DEF=$(LAYOUT_DIR)/final.def \
	    $(LAYPNR) -exit $(PROJECT)/flow/write_def.tcl > $(LAYOUT_DIR)/write_final_def.log 2>&1
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds

# ECO
# Repair on the routed database, then the GDS of the result through the flow's own report and
# merge steps under a variant of its own.
ECO_RESULTS := $(LAYOUT_DIR)/results/sky130hd/sambre_snc/eco
ORFS_ECO := env -u SIGNOFF_MODE $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=eco \
    SNC_BUILD=$(abspath $(BUILD)) SNC_NETLIST=$(abspath $(NETLIST)) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES)

eco: $(LAYOUT_DIR)/eco.gds

$(LAYOUT_RESULTS)/6_final.odb: | final ;

$(LAYOUT_DIR)/eco.def: $(LAYOUT_RESULTS)/6_final.odb $(SDC) $(PROJECT)/flow/eco_repair.tcl $(PROJECT)/flow/global_route.tcl
	env -u SIGNOFF_MODE TMPDIR=/tmp SNC_DB=$(LAYOUT_RESULTS)/6_final.odb SNC_SDC=$(SDC) \
	    SNC_BUILD=$(abspath $(BUILD)) SNC_OUT=$(LAYOUT_DIR)/eco PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(LAYPNR) -threads $(LAYOUT_CORES) -exit $(PROJECT)/flow/eco_repair.tcl > $(LAYOUT_DIR)/eco.log 2>&1

$(LAYOUT_DIR)/eco.gds: $(LAYOUT_DIR)/eco.def
	rm -rf $(ECO_RESULTS) $(LAYOUT_DIR)/logs/sky130hd/sambre_snc/eco $(LAYOUT_DIR)/reports/sky130hd/sambre_snc/eco \
	    $(LAYOUT_DIR)/objects/sky130hd/sambre_snc/eco
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_DIR)/eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) do-6_report do-gds > $(LAYOUT_DIR)/eco_gds.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $@

layout-picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def $(PROJECT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen SNC_DEF=$< SNC_IMAGE=$@ SNC_BUILD=$(abspath $(BUILD)) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(OPENROAD) -no_init -exit $(PROJECT)/flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

routed-picture: $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/eco.def $(PROJECT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen SNC_DEF=$< SNC_IMAGE=$@ SNC_BUILD=$(abspath $(BUILD)) SNC_WIRES=1 \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(OPENROAD) -no_init -exit $(PROJECT)/flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1

congestion-picture: $(LAYOUT_DIR)/congestion.png

$(LAYOUT_DIR)/congestion.png: $(LAYOUT_RESULTS)/4_cts.odb $(PROJECT)/flow/congestion_map.py
	SNC_DB=$< SNC_DEF=$(LAYOUT_DIR)/cts.def $(LAYPNR) -exit $(PROJECT)/flow/write_def.tcl > $(LAYOUT_DIR)/write_cts_def.log 2>&1
	python3 $(PROJECT)/flow/congestion_map.py $(LAYOUT_DIR)/cts.def \
	    --congestion $(LAYOUT_DIR)/reports/sky130hd/sambre_snc/base/congestion.rpt \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach lef,$(wildcard $(abspath $(BUILD))/views/*.lef),--lef $(lef)) \
	    --image $@ > $(LAYOUT_DIR)/congestion_zones.txt

.PHONY: synth place route final eco layout-picture routed-picture congestion-picture
