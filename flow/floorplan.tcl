# MACRO ROWS
# One row per page buffer, buffer 0 at the south edge next to the array port. Each row holds the
# 256x32 spare macro at the west end and the two 512x32 data macros east of it, all mirrored (MY)
# so that port 1 faces the host side and port 0 the east end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set buffer 0
foreach prefix $::env(SNC_MACRO_ROWS) top $::env(SNC_ROW_TOPS) {
    set spare {}
    set data {}
    foreach inst $macros {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        if {[string match *32x256* [[$inst getMaster] getName]]} { lappend spare $inst } else { lappend data $inst }
    }
    if {[llength $spare] != 1 || [llength $data] != 2} {
        utl::error FLW 1 "buffer $buffer ($prefix) needs one 256x32 and two 512x32 macros"
    }
    set data [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $data]

    set x $::env(SNC_MACRO_WEST)
    foreach inst [concat $spare $data] {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation MY -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $::env(SNC_MACRO_GAP)}]
    }
    incr buffer
}
