// Delays the CS# clear so that it lands after the last SCK edge has been taken by the flops it feeds.
module cs_reset_delay (
  input  logic cs_n,
  output logic cs_clear
);

  logic [3:0] tap;

  sky130_fd_sc_hd__dlygate4sd3_1 u_delay0 (.A(cs_n),   .X(tap[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay1 (.A(tap[0]), .X(tap[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay2 (.A(tap[1]), .X(tap[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay3 (.A(tap[2]), .X(tap[3]));

  assign cs_clear = tap[3];

endmodule
