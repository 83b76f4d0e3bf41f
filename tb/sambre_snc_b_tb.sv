// Revision B's bench top: the testbench as it stands, and beside it the REFRESH clear bus check
// (tb/refresh_clear_bus_check.sv) on the testbench's own signals at the top's ports, so that
// every sign-off run of revision B's bench checks its exception's assumptions.
module sambre_snc_b_tb;
  sambre_snc_tb tb ();

  refresh_clear_bus_check refresh_clear_bus (
    .clk        (tb.clk),
    .hclk       (tb.hclk),
    .rst_n      (tb.rst_n),
    .hrst_n     (tb.hrst_n),
    .ahb_hsel   (tb.ahb_hsel),
    .ahb_hready (tb.ahb_hready),
    .ahb_htrans (tb.ahb_htrans),
    .ahb_hwrite (tb.ahb_hwrite),
    .ahb_haddr  (tb.ahb_haddr)
  );
endmodule
