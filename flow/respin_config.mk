# RESPIN SETTINGS
# Spare-driven nets are kept near 100 um, since a spare NAND or NOR drives at most 50 to 93 fF at
# ss, and repeated above twice that.
export SNC_RESPIN_NET_UM = 100
export SNC_RESPIN_NEAR = refresh 1300 1370
export SNC_RESPIN_ACCESS_UM = 0
export SNC_RESPIN_REACH_UM = 100
