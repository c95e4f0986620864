// Register ring node: forwards frames and answers the requests addressed to this block.
module baqm_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // to and from baqm_regs, same names
  output logic        access_valid,    // one cycle, the fields hold until the answer leaves
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        answer_valid,    // one cycle
  input  logic [31:0] answer_rdata,
  input  logic [1:0]  answer_status
);

  localparam logic [1:0] STATUS_BUSY = 2'd3;

  // FRAME FIELDS
  logic        in_response;
  logic        in_write;
  logic [5:0]  in_hop;
  logic [5:0]  in_tag;
  logic [15:0] in_address;
  logic        take;
  logic        take_new;
  logic        take_busy;

  assign in_response = ring_in_data[63];
  assign in_write = ring_in_data[62];
  assign in_hop = ring_in_data[61:56];
  assign in_tag = ring_in_data[53:48];
  assign in_address = ring_in_data[47:32];

  // REQUEST HELD FOR THE ANSWER
  logic        busy;
  logic [5:0]  request_tag;
  logic        request_clock;
  logic        answer_held;
  logic [31:0] held_rdata;
  logic [1:0]  held_status;
  logic        held_clock;
  logic        answer_ready;
  logic [31:0] answer_data;
  logic [1:0]  answer_code;
  logic        send_answer;

  assign take = ring_in_valid & ~in_response & (in_hop == 6'd0);
  assign take_new = take & ~busy;
  assign take_busy = take & busy;

  baqm_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (take_new),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    access_write <= in_write;
    access_address <= in_address;
    access_wdata <= ring_in_data[31:0];
    request_tag <= in_tag;
  end

  // An answer goes out in the first cycle whose incoming slot is empty.
  assign answer_ready = answer_valid | answer_held;
  assign answer_code = answer_held ? held_status : answer_status;
  assign answer_data = (access_write || answer_code != 2'd0) ? 32'd0 : (answer_held ? held_rdata : answer_rdata);
  assign send_answer = answer_ready & ~ring_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      access_valid <= 1'b0;
      answer_held <= 1'b0;
    end else begin
      access_valid <= take_new;
      if (take_new) begin
        busy <= 1'b1;
      end else if (send_answer) begin
        busy <= 1'b0;
      end
      answer_held <= answer_ready & ~send_answer;
    end
  end

  baqm_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (answer_valid),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_rdata <= answer_rdata;
    held_status <= answer_status;
  end

  // OUTPUT SLOT
  logic        out_valid;
  logic [63:0] out_data;
  logic [63:0] out_next;
  logic        out_clock;
  logic        out_load;
  logic [63:0] busy_frame;
  logic [63:0] forward_frame;
  logic [63:0] answer_frame;

  assign busy_frame = {1'b1, in_write, 6'd0, STATUS_BUSY, in_tag, in_address, 32'd0};
  assign forward_frame = in_response ? ring_in_data : {ring_in_data[63:62], in_hop - 6'd1, ring_in_data[55:0]};
  assign answer_frame = {1'b1, access_write, 6'd0, answer_code, request_tag, access_address, answer_data};
  assign out_next = take_busy ? busy_frame : (ring_in_valid ? forward_frame : answer_frame);

  assign out_load = (ring_in_valid & ~take_new) | send_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load;
    end
  end

  baqm_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= out_next;
  end

  assign ring_out_valid = out_valid & port_rst_n;
  assign ring_out_data = out_data;

endmodule
