# LIBRARIES AND DESIGN
set corner $::env(SNC_CORNER)
set rc_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $rc_rules $corner]} { error "timing_model: unknown corner $corner" }

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(SNC_MACRO_LIBS) { read_liberty $lib }
read_db $::env(SNC_DB)

# PARASITICS
if {[info exists ::env(SNC_SPEF)] && $::env(SNC_SPEF) ne ""} {
    read_spef $::env(SNC_SPEF)
} else {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef $::env(SNC_SPEF_OUT)
    write_spef $spef
    read_spef $spef
}

# CONSTRAINTS
# Functional mode with the built tree. The copy of the constraints has no driving cell, which
# the model would otherwise count into every arc.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SNC_SDC)
set_propagated_clock [all_clocks]

# Mean register clock arrivals, from which the port budgets count
set stream [open $::env(SNC_ARRIVALS) w]
foreach clock {clk hclk sck} { puts $stream "$clock [format %.4f [mean_clock_arrival $clock]]" }
close $stream

# MODEL
write_timing_model -library_name $::env(SNC_LIBRARY) -cell_name sambre_snc $::env(SNC_MODEL)
