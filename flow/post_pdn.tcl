# SUPPLY GRID
# Checked before any cell is placed, so that a macro ring or strap left unjoined stops the flow here.
check_power_grid -net VDD -floorplanning -error_file $::env(REPORTS_DIR)/grid_floorplan_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(REPORTS_DIR)/grid_floorplan_VSS.rpt

source [file join [file dirname [info script]] spares.tcl]
