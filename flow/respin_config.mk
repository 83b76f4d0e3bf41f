# RESPIN SETTINGS
# Spare-driven nets are kept near 100 um, since a spare NAND or NOR drives at most 50 to 93 fF at
# ss, and repeated above twice that.
export SNC_RESPIN_NET_UM = 100
# REFRESH takes the kept clk spare next to the STATUS read data, whose path into ahb_hrdata[16]
# has the least slack, and hclk_phase_n the other one.
export SNC_RESPIN_NEAR = refresh 1300 1697 hclk_phase_n 1221 1550 hclk_running 490 1650
export SNC_RESPIN_ACCESS_UM = 0
export SNC_RESPIN_REACH_UM = 100
