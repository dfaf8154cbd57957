module coral_reset_sync (
  input  wire clk,
  input  wire reset_pin_n,
  output wire port_enable,
  output wire reset_n
);

  wire clear_qn;
  wire hold_qn;

  // cleared by the pin, released on the second edge
  DFFASRHQNx1_ASAP7_75t_L u_clear (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_pin_n),
    .SETN(1'b1),
    .QN(clear_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_release (
    .CLK(clk),
    .D(clear_qn),
    .RESETN(1'b1),
    .SETN(reset_pin_n),
    .QN(port_enable)
  );

  // synchronous reset for the domain
  DFFHQNx1_ASAP7_75t_L u_hold (
    .CLK(clk),
    .D(port_enable),
    .QN(hold_qn)
  );

  DFFHQNx1_ASAP7_75t_L u_reset (
    .CLK(clk),
    .D(hold_qn),
    .QN(reset_n)
  );

endmodule
