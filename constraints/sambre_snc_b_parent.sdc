# REVISION B AT THE PARENT
# A parent that times revision B through its timing model reads this after its own constraints,
# with the port names replaced by the model instance's pins. Revision B clears REFRESH on a STATUS
# read only in the clk cycle that ends on an hclk edge, so the read decode's inputs have two clk
# cycles to the clk register that the model's clk-related setup and hold arcs of these inputs
# stand for (revision B's own constraints state the same path inside the block). The base has no
# such arcs. It holds only where every AHB master launches from hclk.
set refresh_read_ports [get_ports {ahb_hsel ahb_hready ahb_htrans[1] ahb_hwrite ahb_haddr[*]}]
set_multicycle_path 2 -setup -end -from $refresh_read_ports -to [get_clocks clk]
set_multicycle_path 1 -hold -end -from $refresh_read_ports -to [get_clocks clk]
