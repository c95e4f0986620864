// Ring-domain registers and the ring side of the crossing to the core registers.
module baqm_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // from and to baqm_ring_node, same names
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        answer_valid,
  output logic [31:0] answer_rdata,
  output logic [1:0]  answer_status,

  // crossing to baqm_core_regs, same names
  input  logic        core_rst_n,      // from the clk_core reset synchronizer, low for two core cycles or more
  output logic        core_reset_seen, // to clk_core, synchronized there
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [15:0] xfer_address,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,        // from clk_core, synchronized here
  input  logic [31:0] xfer_rdata,      // stable while xfer_ack is high
  input  logic [1:0]  xfer_status
);

  localparam logic [31:0] BLOCK_ID = 32'h4241_0001;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  localparam logic [1:0] CROSS_IDLE = 2'd0;
  localparam logic [1:0] CROSS_WAIT = 2'd1;
  localparam logic [1:0] CROSS_REQUEST = 2'd2;
  localparam logic [1:0] CROSS_RELEASE = 2'd3;

  // SYNCHRONIZERS
  // They have no ring reset, so they show the other domain's state as soon as a ring reset ends. A core reset can be
  // shorter than a ring period, so u_core_reset holds it until the second ring edge after its end, and
  // u_core_reset_sync then takes its assertion, which comes at any time, into the ring's logic.
  logic core_reset_held_n;
  logic ack_seen;

  baqm_reset_stretch u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_held_n)
  );

  baqm_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~core_reset_held_n),
    .q     (core_reset_seen)
  );

  baqm_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  // DECODE
  logic ring_id;
  logic ring_scratch;
  logic ring_status;
  logic core_register;

  assign ring_id = access_address == 16'h0000;
  assign ring_scratch = access_address == 16'h0004;
  assign ring_status = access_address == 16'h0008;
  assign core_register = (access_address[15:8] == 8'h01) & (access_address[1:0] == 2'd0) & (access_address[7:2] <= 6'd21);

  // SCRATCH
  logic [31:0] scratch;
  logic        scratch_write;
  logic        scratch_clock;

  assign scratch_write = access_valid & access_write & ring_scratch;

  baqm_clock_gate u_scratch_gate (
    .clk       (clk),
    .enable    (scratch_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= access_wdata;
    end
  end

  // CROSSING
  // The request fields keep their value through a ring reset, so a command that the core side already saw stays whole.
  logic [1:0]  cross_state;
  logic        cross_start;
  logic        cross_finish;
  logic        cross_clock;
  logic        local_answer;
  logic [31:0] local_rdata;
  logic [1:0]  local_status;

  assign cross_start = (cross_state == CROSS_WAIT) & ~ack_seen & ~core_reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_state <= CROSS_IDLE;
      xfer_req <= 1'b0;
    end else begin
      case (cross_state)
        CROSS_IDLE: begin
          if (access_valid && core_register && !core_reset_seen) begin
            cross_state <= CROSS_WAIT;
          end
        end
        CROSS_WAIT: begin
          if (core_reset_seen) begin
            cross_state <= CROSS_IDLE;
          end else if (!ack_seen) begin
            cross_state <= CROSS_REQUEST;
            xfer_req <= 1'b1;
          end
        end
        CROSS_REQUEST: begin
          if (ack_seen) begin
            cross_state <= CROSS_RELEASE;
            xfer_req <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            cross_state <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  baqm_clock_gate u_cross_gate (
    .clk       (clk),
    .enable    (cross_start),
    .scan_en   (scan_en),
    .gated_clk (cross_clock)
  );

  always_ff @(posedge cross_clock) begin
    xfer_write <= access_write;
    xfer_address <= access_address;
    xfer_wdata <= access_wdata;
  end

  assign cross_finish = (cross_state == CROSS_RELEASE) & ~ack_seen;

  // ANSWER
  // A core register answers once the handshake is back at rest. Once the request is raised, the core side alone
  // decides the status, since it also answers while the core is in reset.
  logic        answer_clock;
  logic        answer_load;
  logic        core_capture;
  logic        reset_refusal;
  logic [31:0] answer_next_rdata;
  logic [1:0]  answer_next_status;

  assign local_answer = access_valid & ~(core_register & ~core_reset_seen);
  assign core_capture = (cross_state == CROSS_REQUEST) & ack_seen;
  assign reset_refusal = (cross_state == CROSS_WAIT) & core_reset_seen;
  assign answer_load = local_answer | core_capture | reset_refusal;

  always_comb begin
    local_rdata = 32'd0;
    local_status = STATUS_DONE;
    if (core_register) begin
      local_status = STATUS_CORE_RESET;
    end else if (ring_id && !access_write) begin
      local_rdata = BLOCK_ID;
    end else if (ring_scratch) begin
      local_rdata = access_write ? 32'd0 : scratch;
    end else if (ring_status && !access_write) begin
      local_rdata = {31'd0, core_reset_seen};
    end else begin
      local_status = STATUS_NO_REGISTER;
    end
  end

  always_comb begin
    if (local_answer) begin
      answer_next_rdata = local_rdata;
      answer_next_status = local_status;
    end else if (core_capture) begin
      answer_next_rdata = xfer_rdata;
      answer_next_status = xfer_status;
    end else begin
      answer_next_rdata = 32'd0;
      answer_next_status = STATUS_CORE_RESET;
    end
  end

  baqm_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer_load),
    .scan_en   (scan_en),
    .gated_clk (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_rdata <= answer_next_rdata;
    answer_status <= answer_next_status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= local_answer | reset_refusal | cross_finish;
    end
  end

endmodule
