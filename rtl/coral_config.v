module coral_config (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        cfg_write,
  input  wire [1:0]  cfg_op,
  input  wire [47:0] cfg_value,
  output reg  [41:0] table_base,
  output reg  [20:0] table_size,
  output reg         enable,
  output reg         sweeping,
  output reg         sweep_tags,
  output reg  [7:0]  sweep_index,
  output wire        sweep_next
);

  wire sweep_start;
  wire sweep_last;

  assign sweep_start = cfg_write & (cfg_op == 2'd0 || cfg_op == 2'd3);
  assign sweep_last = &sweep_index;
  assign sweep_next = sweep_start | (sweeping & ~sweep_last);

  // registers
  always @(posedge clk) begin
    if (!reset_n) begin
      table_base <= 42'd0;
      table_size <= 21'd0;
      enable <= 1'b0;
    end else if (cfg_write) begin
      if (cfg_op == 2'd0) begin
        table_base <= cfg_value[47:6];
      end
      if (cfg_op == 2'd1) begin
        table_size <= cfg_value[20:0];
      end
      if (cfg_op == 2'd2) begin
        enable <= cfg_value[0];
      end
    end
  end

  // invalidate sweep, also run when the domain leaves reset
  always @(posedge clk) begin
    if (!reset_n) begin
      sweeping <= 1'b1;
      sweep_tags <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_start) begin
      sweeping <= 1'b1;
      sweep_tags <= cfg_op[0];
      sweep_index <= 8'd0;
    end else if (sweeping) begin
      sweeping <= ~sweep_last;
      sweep_index <= sweep_index + 8'd1;
    end
  end

endmodule
