# SPARE GROUPS
# Groups of a scan flop, NAND, NOR, mux and inverter, with their own tie cell, are fixed on a grid
# before placement so that the metal-only respin finds one within reach of every cell. The pitch
# is chosen for the target share of cell area, and groups are added where the grid leaves a placeable
# spot farther than the reach, such as the gaps between macros.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SNC_SPARE_REACH) * $dbu}]
set share $::env(SNC_SPARE_SHARE)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set group_masters {
    flop sky130_fd_sc_hd__sdfrtp_1
    nand sky130_fd_sc_hd__nand2_1
    nor sky130_fd_sc_hd__nor2_1
    mux sky130_fd_sc_hd__mux2_1
    inv sky130_fd_sc_hd__inv_1
    tie sky130_fd_sc_hd__conb_1
}

# Free row space, as occupied stretches per row
set rows {}
set occupied {}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows $row
    dict set occupied $row {}
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *tapvpwrvgnd* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax] && [$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax]} {
            dict lappend occupied $row [list [$box xMin] [$box xMax]]
        }
    }
}

# Nearest free stretch of the given width to (x, y), on the site grid, or {} if none within the limit
proc ::spare_slot {x y width limit} {
    upvar #0 spare_rows rows spare_occupied occupied spare_site_width site_width
    set best {}
    set best_distance $limit
    foreach row $rows {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$dy >= $best_distance} continue
        set taken [lsort -integer -index 0 [dict get $occupied $row]]
        set start [$box xMin]
        foreach stretch [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $stretch x1 x2
            set low $start
            set high [expr {$x1 - $width}]
            if {$high >= $low} {
                set at [expr {int(min(max($x - $width / 2, $low), $high))}]
                set at [expr {[$box xMin] + (($at - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
                if {$at <= $high} {
                    set distance [expr {hypot($at + $width / 2.0 - $x, $dy)}]
                    if {$distance < $best_distance} {
                        set best [list $row $at]
                        set best_distance $distance
                    }
                }
            }
            set start [expr {max($start, $x2)}]
        }
    }
    return $best
}
set ::spare_rows $rows
set ::spare_site_width $site_width

# Group places: a grid for the area share, then one group for every spot out of reach
set group_area 0
dict for {role name} $group_masters {
    set master [$db findMaster $name]
    set group_area [expr {$group_area + [$master getWidth] * double([$master getHeight])}]
}
set groups [expr {$share * $cell_area / $group_area}]
set pitch [expr {min(sqrt($row_area / $groups), $reach * sqrt(2.0))}]
set core [$block getCoreArea]

set places {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
        set ::spare_occupied $occupied
        if {[spare_slot $x $y [expr {20 * $site_width}] [expr {$pitch / 4}]] ne ""} { lappend places [list $x $y] }
    }
}
set buckets {}
foreach place $places {
    dict lappend buckets [expr {int([lindex $place 0] / $reach)}],[expr {int([lindex $place 1] / $reach)}] $place
}
set step [expr {10 * $dbu}]
foreach row $rows {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {int(($y - [$core yMin]) / $step) != int(($y - [$core yMin] - $row_height) / $step)} {
        for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
            set covered 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [expr {int($x / $reach) + $dx}],[expr {int($y / $reach) + $dy}]
                    if {![dict exists $buckets $key]} continue
                    foreach place [dict get $buckets $key] {
                        if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= 0.9 * $reach} { set covered 1; break }
                    }
                }
            }
            if {!$covered} {
                lappend places [list $x $y]
                dict lappend buckets [expr {int($x / $reach)}],[expr {int($y / $reach)}] [list $x $y]
            }
        }
    }
}

# Cells of each group, fixed, with inputs tied
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
set index 0
foreach place $places {
    lassign $place x y
    set cells {}
    dict for {role name} $group_masters {
        set master [$db findMaster $name]
        set width [$master getWidth]
        set ::spare_occupied $occupied
        set slot [spare_slot $x $y [expr {$width + 2 * $site_width}] $reach]
        if {$slot eq ""} { utl::error FLW 6 "no room for spare group $index near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
        lassign $slot row at
        set inst [odb::dbInst_create $block $master spare_${index}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$at + $site_width}] [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED
        dict lappend occupied $row [list $at [expr {$at + $width + 2 * $site_width}]]
        dict set cells $role $inst
    }

    set tie [dict get $cells tie]
    set low [odb::dbNet_create $block spare_${index}_low]
    set high [odb::dbNet_create $block spare_${index}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    foreach {role pins} {nand {A B} nor {A B} mux {A0 A1 S} inv {A} flop {D SCD}} {
        foreach pin $pins { [[dict get $cells $role] findITerm $pin] connect $low }
    }
    # The flop waits on the clock port with its reset tied off until its neighbours are placed,
    # and then takes their clock and reset, ahead of the stitching and again at the end of the
    # place stage. It is left free of dont_touch for the tree builder.
    set flop [dict get $cells flop]
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm CLK] connect $clock
    foreach role {nand nor mux inv tie} { [dict get $cells $role] setDoNotTouch 1 }
    incr index
}
global_connect
utl::info FLW 7 [format "%d spare groups at a %.1f um pitch, %.2f%% of the cell area" $index \
    [expr {$pitch / $dbu}] [expr {100.0 * $index * $group_area / $cell_area}]]
