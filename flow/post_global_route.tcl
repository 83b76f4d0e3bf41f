# ANTENNAS
# Repaired with a margin, since detailed routing lengthens some wires. The SRAM inputs carry a
# gate area in their run-time LEF copies, so the nets into them are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
