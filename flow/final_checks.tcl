# SUPPLY GRID
# Every rail, strap and macro ring must join the grid once the last cells are in.
global_connect
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/grid_VSS.rpt
