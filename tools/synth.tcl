# SETTINGS
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set report_dir $::env(SYNTH_REPORT_DIR)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir $report_dir

# LIBRARIES
# The cell library comes first because it sets the units.
read_liberty $cell_lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram_lib/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Probe, power-domain and latch cells are barred as in the platform. Enable flops and the scan
# flops themselves are barred so that every register has a scan twin to be swapped in after the
# floorplan, and dlclkp so that every clock gate has a test enable.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Units keep their borders so that every cell name begins with its unit's instance path, which
# the lane placement regions and the unit cell count rely on.
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

# Registers stay one for one with the RTL, in their own polarity, for the equivalence check and
# the sign-off RTL comparison.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage > $report_dir/cell_usage.txt
report_design_area > $report_dir/area.txt
report_wns > $report_dir/timing.txt
report_tns >> $report_dir/timing.txt
report_checks -path_count 20 -group_path_count 5 >> $report_dir/timing.txt

# CELLS BY UNIT
# Counted on the written netlist by the first part of each instance name, so that the two lanes
# and the three buffers show apart. Macros and tie cells count with their unit.
set netlist [open $out_dir/$top.v]
set counts {}
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sky130_\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name} { set unit (top) }
    dict incr counts $unit,cells
    if {[regexp {__(s?df|sedf|edf)} $cell]} { dict incr counts $unit,flops }
    dict incr counts total,cells
    if {[regexp {__(s?df|sedf|edf)} $cell]} { dict incr counts total,flops }
}
close $netlist
set units [lsort -dictionary -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
set table [open $report_dir/unit_cells.txt w]
puts $table [format "%-24s %8s %8s" unit cells flops]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
    set flops [expr {[dict exists $counts $unit,flops] ? [dict get $counts $unit,flops] : 0}]
    puts $table [format "%-24s %8d %8d" $unit [dict get $counts $unit,cells] $flops]
}
close $table
