# REPAIR AFTER LEGALIZATION
# Legalization moves the crowded lane cells, so slew, load and setup are repaired once more on the
# placed design, and the new buffers join their lane before the cells are legalized again.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] region_members.tcl]
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# GUIDE REGIONS RELEASED
# Regions other than the lanes only steer the placement of their units. Later legalizations move
# cells by a few sites, and the placed design carries the lane regions alone.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[string match lane* [$region getName]]} continue
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# SPARE FLOPS
# The final global placement gave most spare flops other neighbours than they had at stitching.
source [file join [file dirname [info script]] spare_connect.tcl]
