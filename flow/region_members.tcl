# REGION MEMBERS
# Buffers that repair puts among a lane's cells join no group, and legalization would push them
# out of the region, far from the nets they drive. Each unplaced or movable cell that stands inside
# a lane region joins that lane's group first.
set block [ord::get_db_block]
set adopted 0
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach boundary $boxes {
            if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
}
utl::info FLW 11 "$adopted cells joined the lane groups"
