# REFRESH READ CLEAR
# Revision B clears REFRESH on a STATUS read only in the clk cycle that ends on an hclk edge
# (hclk_phase high), so the AHB address phase, launched on the hclk edge before, reaches the
# register in two clk cycles. The testbench asserts the phase and the held inputs. Read after
# sambre_snc.sdc.
set refresh_register [get_cells -of_objects [get_pins -of_objects [get_nets refresh] -filter "direction == output"]]
set refresh_read_inputs [get_ports {ahb_hsel ahb_hready ahb_htrans[1] ahb_hwrite ahb_haddr[*]}]
set_multicycle_path 2 -setup -end -from $refresh_read_inputs -to $refresh_register
set_multicycle_path 1 -hold -end -from $refresh_read_inputs -to $refresh_register
