# CLOCK BALANCE
# hclk is clk divided by two outside the block and the two are timed together, but the clk tree
# comes out about 2 ns deeper at the slow corner, through its cascaded clock gates. Unmatched, the
# paths between the domains took hundreds of hold buffers, some of them on setup-critical paths.
# Clock buffers at the hclk pin bring the hclk registers to the mean latency of the clk registers.
proc ::mean_clock_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

# The buffers start in the core next to the pin, and legalization spreads them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm $::env(SNC_BALANCE_PORT)] getBPins] 0] getBBox]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set target [mean_clock_latency $::env(SNC_BALANCE_REFERENCE)]
set stages 0
while {[mean_clock_latency $::env(SNC_BALANCE_CLOCK)] < $target - $::env(SNC_BALANCE_TOLERANCE) && $stages < 40} {
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports $::env(SNC_BALANCE_PORT)]] \
        -buffer_cell $::env(SNC_BALANCE_CELL) -location $location \
        -buffer_name clock_balance_$stages -net_name clock_balance_$stages]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr stages
}
set latency [mean_clock_latency $::env(SNC_BALANCE_CLOCK)]
if {abs($latency - $target) > 2 * $::env(SNC_BALANCE_TOLERANCE)} {
    utl::error FLW 14 [format "%s at %.2f ns could not be balanced to %.2f ns" $::env(SNC_BALANCE_CLOCK) $latency $target]
}
utl::info FLW 13 [format "%d balance buffers on %s: %.2f ns against %.2f ns on %s" $stages \
    $::env(SNC_BALANCE_CLOCK) $latency $target $::env(SNC_BALANCE_REFERENCE)]

# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SNC_SDC)
repair_timing_helper
detailed_placement

# SPARE FLOPS
# Legalization after the tree moves cells by a few sites, which can change a spare flop's nearest
# neighbours. Its clock then follows theirs onto a leaf of the tree.
source [file join [file dirname [info script]] spare_connect.tcl]
