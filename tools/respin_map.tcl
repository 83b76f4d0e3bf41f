# SPARE KINDS
# A change of the respin, mapped onto the kinds that the spare groups hold. The mapper needs a
# buffer among its cells, and the plan makes any that it leaves a wire between its two nets.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set_dont_use sky130_fd_sc_hd__*
unset_dont_use {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__buf_1}
set_thread_count 1

read_rtl -top $::env(RESPIN_TOP) $::env(RESPIN_PATCH)
synthesize -effort high
write_netlist -flat $::env(RESPIN_OUT)
