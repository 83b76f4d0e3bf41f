# SUPPLY GRID
# Checked before any cell is placed, so that a macro ring or strap left unjoined stops the flow here.
check_power_grid -net VDD -floorplanning -error_file $::env(REPORTS_DIR)/grid_floorplan_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(REPORTS_DIR)/grid_floorplan_VSS.rpt

source [file join [file dirname [info script]] spares.tcl]

# STARTING UTILIZATION
# Standard cells with scan, spare and tap cells, before the tree and repair, over the core less
# the macros and their halos (clipped to the core). The outline is sized for 55%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {$::env(SNC_MACRO_HALO) * $dbu}]
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set width [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
        set height [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
        set blocked_area [expr {$blocked_area + $width * double($height)}]
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set free_area [expr {$core_area - $blocked_area}]
set report [open [file join $::env(REPORTS_DIR) starting_utilization.txt] w]
puts $report [format "cells_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "core_um2 %.0f" [expr {$core_area / $dbu / $dbu}]]
puts $report [format "macros_and_halos_um2 %.0f" [expr {$blocked_area / $dbu / $dbu}]]
puts $report [format "utilization %.4f" [expr {$cell_area / $free_area}]]
close $report
utl::info FLW 15 [format "starting utilization %.2f%%: %.0f um2 of cells over %.0f um2" \
    [expr {100.0 * $cell_area / $free_area}] [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
