# SRAM PIN SLEW AT ONE CORNER
# The SRAM Liberty limits the address and mask pins to 0.04 ns, the end of their input-slew
# tables, which no kit cell drives, so sign-off waives that limit and holds these pins to the
# constraints' design-wide 1.5 ns. The timer takes set_max_transition on the design, clocks and
# ports only, so the constraints cannot name these pins. The layout holds them to the macro's
# own default_max_transition instead, and this check measures them against it.
source [file join [file dirname [info script]] timing_session.tcl]

set patterns {u_buf*.u_macro/addr0* u_buf*.u_macro/addr1* u_buf*.u_macro/wmask0*}
set misses {}
set report [open $::env(SNC_REPORT) w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "SRAM address and mask pin slew at $corner"
say "layout $::env(SNC_DEF), parasitics $parasitics"

# LIMIT
# The smallest default_max_transition of the macro Liberty files
set limit ""
foreach lib $::env(SNC_MACRO_LIBS) {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> value]} {
        error "$lib gives no default_max_transition"
    }
    if {$limit eq "" || $value < $limit} { set limit $value }
}
say [format "%-44s %s ns" "limit (macro default_max_transition)" $limit]

# PINS
set pins [get_pins -quiet $patterns]
set macros [lsort -unique [lmap pin $pins { get_full_name [$pin instance] }]]
say [format "%-44s %d on %d macros" "address and mask pins" [llength $pins] [llength $macros]]
if {![llength $pins]} { error "no pin matches $patterns" }
if {[llength $macros] != $::env(SNC_SRAM_MACROS)} { lappend misses "[llength $macros] macros, $::env(SNC_SRAM_MACROS) expected" }

set slews {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
    lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews { if {[lindex $entry 0] > $limit} { incr over } }
set verdict [expr {$over ? "MISS" : "ok"}]
say [format "%-44s %d, worst %.3f ns  %s" "pins over the limit" $over [lindex $slews 0 0] $verdict]
if {$over} { lappend misses "$over address and mask pins over $limit ns" }

say ""
say "worst pins"
foreach entry [lrange $slews 0 9] { say [format "  %7.3f  %s" {*}$entry] }
close $report

foreach miss $misses { puts "MISS $miss" }
if {[llength $misses]} {
    puts "sram pin slew: FAIL at $corner"
    exit 1
}
puts "sram pin slew: met at $corner"
