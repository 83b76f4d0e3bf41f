# TARGETS
#   synth            netlist and cell count by unit
#   synth-b          the same for revision B, the RTL with eco/revision_b.patch applied, in build/synth_b
#   place            floorplan, scan, spares, placement, placed DEF and timing
#   route            through detailed routing
#   final            through the GDS, with final.def and final.gds
#   eco              electrical and timing repair on the routed database, with eco.def and eco.gds
#   layout-picture   PNG of the placed design
#   routed-picture   PNG of the repaired routed design with its signal wires, 700 pixels wide (doc/images/routed.png)
#   congestion-picture  PNG of cell density and global-routing overflow, with overflow by zone
#   respin           revision B mapped onto the spare cells of the repaired layout and its changed nets routed,
#                    with respin.def, respin.gds and the report respin.txt in build/respin
#   layout-STEP      one stage of the layout flow (floorplan, place, cts, ...)
# VARIABLES
#   BUILD            build folder (build)
#   SYNTH_FILES      RTL sources (design.json, else rtl/*.sv)
#   SYNTH_THREADS    synthesis threads (8)
#   LAYOUT_CORES     layout threads (8)
#   LAYOUT_SEED      placement seed (0)
#   RESPIN_BASE_DB   layout that the respin starts from (build/layout/eco.odb)
#   RESPIN_LIMIT     spare gates allowed for each change, its flops besides (30)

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

# REVISION B
# The patch is applied to a copy of rtl/ in the build folder, and the copy is synthesized like the base.
REVISION_B_PATCH := $(PROJECT)/eco/revision_b.patch
REVISION_B_DIR := $(abspath $(BUILD)/revision_b)
REVISION_B_FILES := $(patsubst rtl/%,$(REVISION_B_DIR)/rtl/%,$(SYNTH_FILES))
SYNTH_B_DIR := $(BUILD)/synth_b
NETLIST_B := $(SYNTH_B_DIR)/sambre_snc.v

$(REVISION_B_DIR)/rtl.stamp: $(SYNTH_FILES) $(REVISION_B_PATCH)
	rm -rf $(REVISION_B_DIR)/rtl
	mkdir -p $(REVISION_B_DIR)
	cp -r $(PROJECT)/rtl $(REVISION_B_DIR)/rtl
	patch -d $(REVISION_B_DIR) -p1 --fuzz=0 --no-backup-if-mismatch < $(REVISION_B_PATCH)
	touch $@

synth-b: $(NETLIST_B)

$(NETLIST_B): $(REVISION_B_DIR)/rtl.stamp $(SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_B_DIR)
	cd $(PROJECT) && env -u SIGNOFF_MODE TMPDIR=/tmp EDA_NO_STAMP=1 \
	    SYNTH_TOP=sambre_snc SYNTH_FILES="$(REVISION_B_FILES)" SYNTH_KEEP_MODULES="$(SYNTH_UNITS)" \
	    SYNTH_SDC=$(SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	    SYNTH_OUT_DIR=$(abspath $(SYNTH_B_DIR)) SYNTH_REPORT_DIR=$(abspath $(SYNTH_B_DIR)/reports) \
	    $(GATESYN) --run-record $(abspath $(SYNTH_B_DIR)/run.json) $(TOOLS_DIR)/synth.tcl > $(abspath $(SYNTH_B_DIR)/synth.log) 2>&1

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
# The ECO stage runs outside the flow, so it reads the flow settings that it shares from the
# flow's configuration.
flow_setting = $(shell sed -n 's/^export $(1) = //p' $(PROJECT)/flow/config.mk)

# Repair on the routed database, then the GDS of the result through the flow's own report and
# merge steps under a variant of its own.
ECO_RESULTS := $(LAYOUT_DIR)/results/sky130hd/sambre_snc/eco
ORFS_ECO := env -u SIGNOFF_MODE $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=eco \
    SNC_BUILD=$(abspath $(BUILD)) SNC_NETLIST=$(abspath $(NETLIST)) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES)

eco: $(LAYOUT_DIR)/eco.gds

$(LAYOUT_RESULTS)/6_final.odb: | final ;

$(LAYOUT_DIR)/eco.def: $(LAYOUT_RESULTS)/6_final.odb $(SDC) $(PROJECT)/flow/eco_repair.tcl $(PROJECT)/flow/global_route.tcl \
    $(PROJECT)/flow/spare_connect.tcl $(PROJECT)/flow/detour_reroute.tcl $(TOOLS_DIR)/detour_bound.tcl $(PROJECT)/flow/config.mk
	env -u SIGNOFF_MODE TMPDIR=/tmp SNC_DB=$(LAYOUT_RESULTS)/6_final.odb SNC_SDC=$(SDC) \
	    SNC_BUILD=$(abspath $(BUILD)) SNC_OUT=$(LAYOUT_DIR)/eco PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    SNC_SPARE_CLOCK_GROUPS="$(call flow_setting,SNC_SPARE_CLOCK_GROUPS)" \
	    SNC_SPARE_CLOCK_POINT="$(call flow_setting,SNC_SPARE_CLOCK_POINT)" SNC_ROUTE_HOOK=$(abspath $(TOOLS_DIR))/detour_bound.tcl \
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
	QT_QPA_PLATFORM=offscreen SNC_DEF=$< SNC_IMAGE=$@ SNC_BUILD=$(abspath $(BUILD)) SNC_WIRES=1 SNC_WIDTH=700 \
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

# RESPIN
# The changed registers of revision B are found on a netlist of the base layout, each change is
# mapped onto the spare kinds, the router's database takes the mapped cells on free spares, and
# only the nets whose pins changed are routed again. The plan must refuse a mapped change with one
# wrong connection before the layout step runs.
RESPIN_BASE_DB ?= $(LAYOUT_DIR)/eco.odb
RESPIN_LIMIT ?= 30
RESPIN_DIR := $(abspath $(BUILD)/respin)
RESPIN_RESULTS := $(LAYOUT_DIR)/results/sky130hd/sambre_snc/respin
RESPIN_SDC := $(PROJECT)/constraints/sambre_snc.sdc $(PROJECT)/constraints/sambre_snc_b.sdc
respin_setting = $(shell sed -n 's/^export $(1) = //p' $(PROJECT)/flow/respin_config.mk)
RESPIN_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
RESPIN_ECO := PYTHONHASHSEED=0 python3 $(PROJECT)/scripts/respin_eco.py --base $(RESPIN_DIR)/base.v --revision $(abspath $(NETLIST_B)) \
    --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    --lef $(RESPIN_SRAMS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef $(RESPIN_SRAMS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
ORFS_RESPIN := env -u SIGNOFF_MODE $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=respin \
    SNC_BUILD=$(abspath $(BUILD)) SNC_NETLIST=$(abspath $(NETLIST)) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES)

RESPIN_RUN = env -u SIGNOFF_MODE SNC_DB=$(RESPIN_BASE_DB) SNC_PLAN=$(RESPIN_DIR)/plan.tcl SNC_SDC="$(RESPIN_SDC)" \
    SNC_BUILD=$(abspath $(BUILD)) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SNC_RESPIN_LIMIT=$(RESPIN_LIMIT) \
    SNC_SPARE_REACH="$(call respin_setting,SNC_RESPIN_REACH_UM)" SNC_RESPIN_NET_UM="$(call respin_setting,SNC_RESPIN_NET_UM)" \
    SNC_RESPIN_ACCESS_UM="$(call respin_setting,SNC_RESPIN_ACCESS_UM)" SNC_RESPIN_NEAR="$(call respin_setting,SNC_RESPIN_NEAR)"

respin: $(RESPIN_DIR)/respin.gds

$(RESPIN_DIR)/respin.def: $(LAYOUT_DIR)/eco.def $(NETLIST_B) $(RESPIN_SDC) $(PROJECT)/scripts/respin_eco.py \
    $(TOOLS_DIR)/respin_map.tcl $(PROJECT)/flow/respin_eco.tcl $(PROJECT)/flow/respin_route.tcl \
    $(PROJECT)/flow/respin_netlist.tcl $(PROJECT)/flow/global_route.tcl $(PROJECT)/flow/respin_config.mk
	test -f $(RESPIN_BASE_DB) && ls $(abspath $(BUILD))/views/*.lib > /dev/null
	rm -rf $(RESPIN_DIR)
	mkdir -p $(RESPIN_DIR)/selftest
	SNC_DB=$(RESPIN_BASE_DB) SNC_NETLIST=$(RESPIN_DIR)/base.v \
	    $(LAYPNR) -exit $(PROJECT)/flow/respin_netlist.tcl > $(RESPIN_DIR)/base_netlist.log 2>&1
	$(RESPIN_ECO) --out $(RESPIN_DIR) cones > $(RESPIN_DIR)/cones.log 2>&1 || { cat $(RESPIN_DIR)/cones.log; exit 1; }
	cd $(RESPIN_DIR) && for patch in patch_*.v; do \
	    number=$${patch#patch_}; number=$${number%.v}; \
	    TMPDIR=/tmp EDA_NO_STAMP=1 RESPIN_TOP=patch_$$number RESPIN_PATCH=$$patch RESPIN_OUT=mapped_$$number.v \
	        $(GATESYN) $(PROJECT)/tools/respin_map.tcl > map_$$number.log 2>&1 || { tail -5 map_$$number.log; exit 1; }; \
	done
	cp $(RESPIN_DIR)/changes.json $(RESPIN_DIR)/mapped_*.v $(RESPIN_DIR)/selftest/
	sed -i '0,/\.B(in_[0-9]*)/s//.B(in_0)/' $(RESPIN_DIR)/selftest/mapped_1.v
	cmp -s $(RESPIN_DIR)/mapped_1.v $(RESPIN_DIR)/selftest/mapped_1.v && { echo "respin self-test: no input to change"; exit 1; } || true
	$(RESPIN_ECO) --out $(RESPIN_DIR)/selftest plan > $(RESPIN_DIR)/selftest/plan.log 2>&1; test $$? -eq 1 && grep -q WRONG $(RESPIN_DIR)/selftest/plan.log
	$(RESPIN_ECO) --out $(RESPIN_DIR) plan > $(RESPIN_DIR)/plan.log 2>&1; status=$$?; cat $(RESPIN_DIR)/plan.log; test $$status -eq 0
	$(RESPIN_RUN) SNC_REPORT=$(RESPIN_DIR)/first.txt SNC_NETLIST=$(RESPIN_DIR)/first.v SNC_RESPIN_SLACK_OUT=$(RESPIN_DIR)/slack.txt \
	    $(LAYPNR) -threads $(LAYOUT_CORES) -exit $(PROJECT)/flow/respin_eco.tcl > $(RESPIN_DIR)/first.log 2>&1 \
	    || { tail -20 $(RESPIN_DIR)/first.log; exit 1; }
	$(RESPIN_RUN) SNC_REPORT=$(RESPIN_DIR)/respin.txt SNC_NETLIST=$(RESPIN_DIR)/patched.v SNC_RESPIN_SLACK=$(RESPIN_DIR)/slack.txt \
	    SNC_RESPIN_OUT=$(RESPIN_DIR)/respin SNC_RESPIN_ROUTE_ARGS="-bridge_antennas" \
	    $(LAYPNR) -threads $(LAYOUT_CORES) -exit $(PROJECT)/flow/respin_eco.tcl > $(RESPIN_DIR)/respin.log 2>&1 \
	    || { tail -20 $(RESPIN_DIR)/respin.log; exit 1; }
	cat $(RESPIN_DIR)/respin.txt
	! grep -q "OVER THE LIMIT" $(RESPIN_DIR)/respin.txt

$(RESPIN_DIR)/respin.gds: $(RESPIN_DIR)/respin.def
	rm -rf $(RESPIN_RESULTS) $(LAYOUT_DIR)/logs/sky130hd/sambre_snc/respin $(LAYOUT_DIR)/reports/sky130hd/sambre_snc/respin \
	    $(LAYOUT_DIR)/objects/sky130hd/sambre_snc/respin
	mkdir -p $(RESPIN_RESULTS)
	cp $(RESPIN_DIR)/respin.odb $(RESPIN_RESULTS)/6_1_fill.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(RESPIN_RESULTS)/6_1_fill.sdc
	$(ORFS_RESPIN) do-6_report do-gds > $(RESPIN_DIR)/respin_gds.log 2>&1
	cp $(RESPIN_RESULTS)/6_final.gds $@

.PHONY: synth synth-b respin place route final eco layout-picture routed-picture congestion-picture
