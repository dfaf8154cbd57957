module coral_miss (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        data_miss,
  input  wire [41:0] data_line,
  input  wire        desc_miss,
  input  wire [17:0] desc_index,
  input  wire        downstream_idle,
  input  wire [41:0] table_base,
  input  wire        fill_ack,
  output wire        fill_request,
  output wire [41:0] fill_address,
  output wire        data_fill_done,
  output wire [4:0]  desc_fill_done,
  output wire        idle
);

  reg        requesting;
  reg        releasing;
  reg        for_data;
  reg        data_done_q;
  reg [41:0] address_q;

  wire       start_data;
  wire       start_desc;

  // a descriptor fetch waits until no older pass can miss, so fetches leave in request order
  assign start_data = ~requesting & ~releasing & data_miss;
  assign start_desc = ~requesting & ~releasing & ~data_miss & desc_miss & downstream_idle;

  // four-phase handshake with the memory side
  always @(posedge clk) begin
    if (!reset_n) begin
      requesting <= 1'b0;
      releasing <= 1'b0;
      for_data <= 1'b0;
      data_done_q <= 1'b0;
    end else begin
      data_done_q <= requesting & fill_ack & for_data;
      if (start_data | start_desc) begin
        requesting <= 1'b1;
        for_data <= start_data;
      end else if (requesting & fill_ack) begin
        requesting <= 1'b0;
        releasing <= 1'b1;
      end else if (releasing & ~fill_ack) begin
        releasing <= 1'b0;
      end
    end
  end

  // The descriptor fill strobe has a copy for DC's control and one for each of its four lane groups, where it selects
  // the fill into 120 sum registers. The copies are kept apart through synthesis (keep), so that each drives only its
  // own group.
  genvar copy;
  generate
    for (copy = 0; copy < 5; copy = copy + 1) begin : g_desc_done
      reg done_q;

      (* keep *)
      always @(posedge clk) begin
        if (!reset_n) begin
          done_q <= 1'b0;
        end else begin
          done_q <= requesting & fill_ack & ~for_data;
        end
      end

      assign desc_fill_done[copy] = done_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (start_data) begin
      address_q <= data_line;
    end else if (start_desc) begin
      address_q <= table_base + {24'd0, desc_index};
    end
  end

  assign fill_request = requesting;
  assign fill_address = address_q;
  assign data_fill_done = data_done_q;
  assign idle = ~requesting & ~releasing;

endmodule
