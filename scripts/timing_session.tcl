# LAYOUT AT ONE CORNER
set corner $::env(SNC_CORNER)
set rc_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $rc_rules $corner]} { error "unknown corner $corner" }
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SNC_MACRO_LEFS) { read_lef $lef }
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(SNC_MACRO_LIBS) { read_liberty $lib }
read_def $::env(SNC_DEF)

# A layout with clock buffers has its tree, and one with wires is routed.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set tree_built 0
foreach inst [$block getInsts] {
    if {[$inst getSourceType] eq "TIMING" && [string match clkbuf_* [$inst getName]]} { set tree_built 1; break }
}

# The functional mode of the constraints, read as after the tree
set ::SIGNOFF_MODE func
set ::clock_tree_built $tree_built
read_sdc $::env(SNC_SDC)
if {$tree_built} { set_propagated_clock [all_clocks] }

# PARASITICS
if {[info exists ::env(SNC_SPEF)] && $::env(SNC_SPEF) ne ""} {
    read_spef $::env(SNC_SPEF)
    set parasitics "from $::env(SNC_SPEF)"
} elseif {$routed} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef [file rootname $::env(SNC_REPORT)].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with the kit's [dict get $rc_rules $corner] rules"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
