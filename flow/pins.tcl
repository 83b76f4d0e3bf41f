# PINS BY SIDE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle [expr {$die_height / 2.0}]
set macro_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}] }
}

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

# Host on the west edge at mid-height, beside its output registers and the read mux.
set_io_pin_constraint -region left:[expr {$middle - 160}]-[expr {$middle + 160}] -pin_names [ports {host_*}]

# Array port, core clock and core reset on the south edge.
set_io_pin_constraint -region bottom:* -pin_names [ports {arr_* clk rst_n}]

# AHB-Lite on the north edge over its slave and table in the north band.
set_io_pin_constraint -region top:$::env(SNC_FABRIC_WEST)-[expr {$macro_east / double($dbu)}] -pin_names [ports {ahb_*}]

# Fabric clock and reset, scan and test controls on the north edge.
set_io_pin_constraint -region top:* -pin_names [ports {hclk hrst_n scan_* test_mode}]
