# PLACEMENT REGIONS
# The lanes share the east column in two equal boxes, lane 0 to the south. A strip along the
# macros' east edges stays open to other logic, for the port-0 pins there and the wires between
# the channels. The AHB slave, the table and the remap logic, which share the 1,472 wires of the
# table, are held together in the north band under the AHB pins. The host, encoder and array
# regions keep those units out of the middle of the rows, where every vertical cut crosses all three
# rows of macros and only the bands and channels carry horizontal wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SNC_MACRO_HALO) * $dbu)}]

# Macro rows share their top edge, and each row's bottom is that of its tallest macro.
set east 0
array set row_bottom {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set east [expr {max($east, [$box xMax])}]
    set top [$box yMax]
    set row_bottom($top) [expr {[info exists row_bottom($top)] ? min($row_bottom($top), [$box yMin]) : [$box yMin]}]
}
set tops [lsort -integer [array names row_bottom]]
set bottoms {}
foreach top $tops { lappend bottoms $row_bottom($top) }
set north [lindex $tops end]
set column [expr {$east + $halo + round($::env(SNC_COLUMN_STRIP) * $dbu)}]

proc ::create_placement_region {name prefixes boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set area 0
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
        lassign $box x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * double($y2 - $y1)}]
    }
    set group [odb::dbGroup_create $region $name]
    set cells 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                $group addInst $inst
                set inst_box [$inst getBBox]
                set cells [expr {$cells + [$inst_box dx] * double([$inst_box dy])}]
                break
            }
        }
    }
    utl::info FLW 5 [format "region %s: %.0f um2 of cells in %.0f um2, %.1f%%" $name \
        [expr {$cells / $dbu / $dbu}] [expr {$area / $dbu / $dbu}] [expr {100.0 * $cells / $area}]]
}

set split [expr {([$core yMin] + [$core yMax]) / 2}]
lassign $::env(SNC_LANES) lane0 lane1
create_placement_region lane0 [list $lane0] [list [list $column [$core yMin] [$core xMax] $split]]
create_placement_region lane1 [list $lane1] [list [list $column $split [$core xMax] [$core yMax]]]

set fabric_west [expr {round($::env(SNC_FABRIC_WEST) * $dbu)}]
create_placement_region fabric $::env(SNC_FABRIC_UNITS) [list [list $fabric_west [expr {$north + $halo}] $column [$core yMax]]]

# HOST, ENCODER AND ARRAY REGIONS
# The host logic takes the west end of the channel under the top row and the west band beside the
# two upper rows, next to its pins. Spread over two channels, its own wiring crossed the middle row
# through the west band and the first gap.
set host_east [expr {round($::env(SNC_HOST_EAST) * $dbu)}]
set macro_west [expr {round($::env(SNC_MACRO_WEST) * $dbu)}]
create_placement_region host $::env(SNC_HOST_UNITS) [list \
    [list [$core xMin] [lindex $tops end-1] $host_east [lindex $bottoms end]] \
    [list [$core xMin] [lindex $bottoms end-1] $macro_west [lindex $tops end]]]

# The encoder and the array port registers take the east part of the south band, where the array
# pins then gather, away from the buffer 0 port-0 logic under the middle macros.
set array_west [expr {round($::env(SNC_ARRAY_WEST) * $dbu)}]
create_placement_region array $::env(SNC_ARRAY_UNITS) [list [list $array_west [$core yMin] $column [expr {[lindex $bottoms 0] - $halo}]]]
