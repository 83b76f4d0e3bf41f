source [file join [file dirname [info script]] tie_padding.tcl]

# LANE REGIONS RELEASED
# The fences hold the lanes through global placement and the legalizations of the place stage.
# Kept any longer, they would push every clock and repair buffer out of the lanes, because new
# cells join no group, and the tree's leaf buffers would end up in the channels far from their
# registers. Later legalizations move cells by a few sites, so the lanes stay where they were placed.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
