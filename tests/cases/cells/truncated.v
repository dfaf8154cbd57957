module truncated (
    input  wire clk,
    input  wire a,
    output wire y
);
    wire q0;

    DFFHQNx1_ASAP7_75t_R flop0 (.CLK(clk), .D(a), .QN(q0));
    INVx2_ASAP7_75t_R    inv0 (.A(q0),
