module coral_mem_port (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         port_enable,
  input  wire         fill_request,
  input  wire [41:0]  fill_address,
  input  wire         core_reset_n,
  input  wire         core_sweeping,
  output wire         fill_ack,
  output wire [511:0] fill_data,
  output wire         mem_req_valid,
  input  wire         mem_req_ready,
  output wire [41:0]  mem_req_addr,
  input  wire         mem_rsp_valid,
  output wire         mem_rsp_ready,
  input  wire [255:0] mem_rsp_data
);

  reg         requesting;
  reg         first_beat;
  reg         second_beat;
  reg         orphan;
  reg         ack_q;
  reg         ack_wait_q;
  reg         fill_ack_q;
  reg [41:0]  address_q;
  reg [255:0] low_q;
  reg [255:0] high_q;

  wire        core_flush;
  wire        busy;
  wire        start;
  wire        taken;
  wire        beat;

  // a fetch that the core side no longer waits for is drained and dropped
  assign core_flush = ~core_reset_n | core_sweeping;
  assign busy = requesting | first_beat | second_beat;
  assign start = ~busy & fill_request & ~ack_q & ~core_flush;
  // port_enable falls with mem_rst_n at once and so gates the port pins alone. The registers take the request and the
  // beats by reset_n, a plain register, so that all of them see one enable at an edge. Inside a reset window they may
  // take what the pins refused; the hand-off below drops it.
  assign mem_req_valid = requesting & port_enable;
  assign mem_rsp_ready = port_enable & reset_n;
  assign taken = requesting & mem_req_ready;
  assign beat = mem_rsp_valid & reset_n;

  always @(posedge clk) begin
    if (!reset_n) begin
      requesting <= 1'b0;
      first_beat <= 1'b0;
      second_beat <= 1'b0;
      orphan <= 1'b0;
      ack_q <= 1'b0;
      ack_wait_q <= 1'b0;
      fill_ack_q <= 1'b0;
    end else begin
      if (start) begin
        requesting <= 1'b1;
      end else if (taken) begin
        requesting <= 1'b0;
        first_beat <= 1'b1;
      end else if (first_beat & beat) begin
        first_beat <= 1'b0;
        second_beat <= 1'b1;
      end else if (second_beat & beat) begin
        second_beat <= 1'b0;
      end

      if (second_beat & beat) begin
        orphan <= 1'b0;
      end else if (busy & core_flush) begin
        orphan <= 1'b1;
      end

      if (second_beat & beat) begin
        ack_q <= ~orphan & ~core_flush;
      end else if (~fill_request) begin
        ack_q <= 1'b0;
      end

      // The fill goes to the core side two edges after its second beat. reset_n at that edge is the pin as the
      // synchronizer's first plain register sampled it at the beat's edge, so a fill whose last beat came in a reset
      // window is cleared here by the domain's reset and its fetch is requested again.
      ack_wait_q <= ack_q & fill_request;
      fill_ack_q <= ack_wait_q & fill_request;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      address_q <= fill_address;
    end
  end

  always @(posedge clk) begin
    if (first_beat & beat) begin
      low_q <= mem_rsp_data;
    end
    if (second_beat & beat) begin
      high_q <= mem_rsp_data;
    end
  end

  assign mem_req_addr = address_q;
  assign fill_ack = fill_ack_q;
  assign fill_data = {high_q, low_q};

endmodule
