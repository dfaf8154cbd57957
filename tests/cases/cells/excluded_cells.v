module excluded_cells (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire y
);
    wire q0;
    wire q1;
    wire n0;
    wire n1;

    DFFHQNx1_ASAP7_75t_R  flop0 (.CLK(clk), .D(a), .QN(q0));
    DFFHQNx1_ASAP7_75t_SL flop1 (.CLK(clk), .D(b), .QN(q1));
    NAND2xp5_ASAP7_75t_R  nand0 (.A(q0), .B(q1), .Y(n0));
    AO33x2_ASAP7_75t_R    andor0 (.A1(q0), .A2(q1), .A3(n0), .B1(a), .B2(b), .B3(n0), .Y(n1));
    INVx2_ASAP7_75t_SL    inv0 (.A(n1), .Y(y));
endmodule
