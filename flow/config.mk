PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow
SNC_BUILD ?= $(PROJECT_DIR)/build
SNC_VIEWS := $(SNC_BUILD)/views
SNC_NETLIST ?= $(SNC_BUILD)/synth/sambre_snc.v

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# DESIGN
export DESIGN_NAME = sambre_snc
export PLATFORM = sky130hd
export SYNTH_NETLIST_FILES = $(SNC_NETLIST)
export VERILOG_FILES = $(SNC_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/sambre_snc.sdc
export SNC_SDC = $(SDC_FILE)

# MACRO VIEWS
# Run-time copies: the Liberty's 0.04 ns slew limit of the address and mask pins, which no driver
# meets, becomes the macro's own default limit, and the LEF gains a gate area on every input so
# that antenna repair sees them.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SNC_VIEWS)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SNC_VIEWS)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(SNC_VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(dir $@)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(SNC_VIEWS)/%.lib: $(SRAM_DIR)/lib/%.lib
	mkdir -p $(dir $@)
	limit=$$(sed -n 's/^ *default_max_transition *: *\([0-9.]*\) *;.*/\1/p' $< | head -1); test -n "$$limit" \
	    && sed -e "s/max_transition *: *0\.04 *;/max_transition : $$limit ;/" $< > $@

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is the first floorplan's 3:2 rectangle. The core keeps a row's height and a few
# sites clear of the die edge for the pins.
export DIE_AREA = 0 0 2570 1713
export CORE_AREA = 5.52 5.44 2564.48 1707.52
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
# The flow's macro placer soft-blocks a halo around every fixed macro for global placement. At the
# platform's 40 um that took the west band, most of each channel and gap, 45% of the free rows.
export MACRO_PLACE_HALO = $(SNC_MACRO_HALO) $(SNC_MACRO_HALO)
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Macro rows, west to east and south to north. The top edges sit 0.8 um above a multiple of 6.9 um,
# an offset at which these SRAMs are known to route. The rows start 60 um from the die edge, which
# leaves the west band room for the host logic and the spare macros' west pins.
export SNC_MACRO_ROWS = u_buf0_ u_buf1_ u_buf2_
export SNC_MACRO_WEST = 60
# 70 um gaps, taken from the east strip, for the wires between the channels at the middle gap
export SNC_MACRO_GAP = 70
# North band 173.5 um, as the table overflowed one of 139 um (south band 94.9, channels 107.9, 87.2)
export SNC_ROW_TOPS = 511.4 1035.8 1539.5
export SNC_MACRO_HALO = 10

# Lane regions in the east column, east of an open strip along the macros
export SNC_LANES = u_lane[0]. u_lane[1].
export SNC_COLUMN_STRIP = 10
export SNC_REGION_UTIL_MAX = 0.65

# Guide regions, released after placement. The AHB slave, table and remap logic are held in the
# north band east of SNC_FABRIC_WEST, the host logic west of SNC_HOST_EAST (the first gap), and the
# encoder and array registers in the south band east of SNC_ARRAY_WEST (the east macros' west edge).
export SNC_FABRIC_UNITS = u_ahb. u_table. u_remap.
export SNC_FABRIC_WEST = 500
# AHB pins over the middle of the band only, so that the slave's registers stay together
export SNC_AHB_PINS = 1130 1430
export SNC_HOST_UNITS = u_host.
export SNC_HOST_EAST = 570
export SNC_ARRAY_UNITS = u_encoder. u_array.
export SNC_ARRAY_WEST = 1363

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Synchronized resets get a buffer tree after global placement, named by label and root register.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/reset_tree.tcl
export SNC_RESET_ROOTS = core u_core_reset.second_stage* fabric u_fabric_reset.second_stage*
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Spare groups take about 2.5% of the cell area and stand within 100 um of every cell.
export SNC_SPARE_SHARE = 0.025
export SNC_SPARE_REACH = 100
# The groups nearest the middle of the AHB pins, at the top of the core, keep their flops on the
# ungated clk tree and the core reset, for the respin's REFRESH register and its phase flop.
export SNC_SPARE_CLOCK_GROUPS = 2
export SNC_SPARE_CLOCK_POINT = 1280 1707.52

# Scan chains per clock domain, as the constraints give the scan ports
export SNC_SCAN_DOMAINS = clk 13 hclk 2 sck 1
export SNC_SCAN_CHAINS = 16

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# hclk is balanced to clk after the tree, with clock buffers at its pin, to within the tolerance (ns).
export SNC_BALANCE_PORT = hclk
export SNC_BALANCE_CLOCK = hclk
export SNC_BALANCE_REFERENCE = clk
export SNC_BALANCE_CELL = sky130_fd_sc_hd__clkbuf_2
export SNC_BALANCE_TOLERANCE = 0.1

# ROUTING
# Antennas are repaired in the hook, with a margin, in place of the flow's own pass.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
# Global routing may end with overflow, which the detailed router is left to clear. The hook after
# it stops the flow on any violation that remains.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_checks.tcl
