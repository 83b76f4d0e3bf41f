# PLACED TIMING AT THE SLOW CORNER
# Ideal clocks, placement parasitics, the derates and uncertainty of the constraints.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(SNC_BUILD)/views/*.lib] { read_liberty $lib }
read_db $::env(SNC_DB)
read_sdc $::env(SNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(SNC_REPORT) w]
puts $report [format "%-12s %10s %10s %10s" group wns_ns tns_ns failing]
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {asynchronous {path delay}}] {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} continue
    puts $report [format "%-12s %10.3f %10.3f %10d" [string map {" " _} $group] $worst $total $failing]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(SNC_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(SNC_REPORT)
