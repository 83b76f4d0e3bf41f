# PINS BY SIDE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle [expr {$die_height / 2.0}]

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

# AHB-Lite on the north edge over the middle of the north band. Spread over the whole band, the
# pins drew the slave's registers apart, and its decode and read mux wires filled the band's few
# horizontal tracks.
lassign $::env(SNC_AHB_PINS) ahb_west ahb_east
set_io_pin_constraint -region top:$ahb_west-$ahb_east -pin_names [ports {ahb_*}]

# Fabric clock and reset, scan and test controls on the north edge.
set_io_pin_constraint -region top:* -pin_names [ports {hclk hrst_n scan_* test_mode}]
