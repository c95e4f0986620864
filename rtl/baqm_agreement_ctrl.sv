// Agreement command executor: checks, CAM writes, set-up and parameter ops, and tear-down flushes.
module baqm_agreement_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_opcode,
  input  logic [5:0]  cmd_index,
  input  logic [10:0] cmd_station,
  input  logic [3:0]  cmd_tid,
  input  logic [8:0]  cmd_window_size,
  input  logic [3:0]  cmd_retry_limit,
  input  logic [9:0]  cmd_lifetime,
  input  logic [11:0] cmd_ssn,
  output logic        cmd_done,
  output logic [2:0]  cmd_result,

  output logic        cam_set,
  output logic        cam_clear,
  output logic [5:0]  cam_index,
  output logic [10:0] cam_station,
  output logic [3:0]  cam_tid,
  input  logic        cam_dup,

  output logic [5:0]  state_index,
  input  logic [1:0]  state_value,
  output logic        tear_valid,
  output logic [5:0]  tear_index,

  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [1:0]  cfg_kind,
  output logic [5:0]  cfg_index,
  output logic [11:0] cfg_ssn,
  output logic [8:0]  cfg_window_size,
  output logic [3:0]  cfg_retry_limit,
  output logic [9:0]  cfg_lifetime,
  input  logic        cfg_done,

  output logic [5:0]  flush_query,
  input  logic        flush_blocked
);

  localparam logic [1:0] OPCODE_SETUP = 2'd1;
  localparam logic [1:0] OPCODE_PARAMS = 2'd2;
  localparam logic [1:0] OPCODE_TEARDOWN = 2'd3;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;

  localparam logic [2:0] RESULT_DONE = 3'd0;
  localparam logic [2:0] RESULT_NOT_IDLE = 3'd1;
  localparam logic [2:0] RESULT_IN_USE = 3'd2;
  localparam logic [2:0] RESULT_WINDOW_SIZE = 3'd3;
  localparam logic [2:0] RESULT_NOT_ACTIVE = 3'd4;

  localparam logic [1:0] CONFIG_SETUP = 2'd0;
  localparam logic [1:0] CONFIG_PARAMS = 2'd1;
  localparam logic [1:0] CONFIG_FLUSH = 2'd2;

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_LOOK = 3'd1;
  localparam logic [2:0] STEP_CHECK = 3'd2;
  localparam logic [2:0] STEP_ISSUE = 3'd3;
  localparam logic [2:0] STEP_WAIT = 3'd4;

  // COMMAND REGISTERS
  logic [2:0]  step;
  logic        dup_q;
  logic [1:0]  state_q;
  logic [1:0]  opcode;
  logic [5:0]  index;
  logic [10:0] station;
  logic [3:0]  tid;
  logic [8:0]  window_size;
  logic [3:0]  retry_limit;
  logic [9:0]  lifetime;
  logic [11:0] ssn;
  logic        take;
  logic        size_bad;
  logic [2:0]  check_result;
  logic        check_issue;

  assign cmd_ready = step == STEP_IDLE;
  assign take = cmd_valid & cmd_ready;
  assign size_bad = (window_size == 9'd0) | (window_size > 9'd256);
  assign state_index = index;
  assign cam_index = index;
  assign cam_station = station;
  assign cam_tid = tid;

  logic command_clock;

  baqm_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    opcode <= cmd_opcode;
    index <= cmd_index;
    station <= cmd_station;
    tid <= cmd_tid;
    window_size <= cmd_window_size;
    retry_limit <= cmd_retry_limit;
    lifetime <= cmd_lifetime;
    ssn <= cmd_ssn;
  end

  // CHECKS
  // The CAM's duplicate search and the index state are registered first, because the search spans all 64 entries.
  // The order of the checks decides the result when several fail: index state first, then the CAM, then the size.
  always_ff @(posedge clk) begin
    if (step == STEP_LOOK) begin
      dup_q <= cam_dup;
      state_q <= state_value;
    end
  end

  always_comb begin
    check_result = RESULT_DONE;
    check_issue = 1'b0;
    case (opcode)
      OPCODE_SETUP: begin
        if (state_q != STATE_IDLE) begin
          check_result = RESULT_NOT_IDLE;
        end else if (dup_q) begin
          check_result = RESULT_IN_USE;
        end else if (size_bad) begin
          check_result = RESULT_WINDOW_SIZE;
        end else begin
          check_issue = 1'b1;
        end
      end
      OPCODE_PARAMS: begin
        if (state_q != STATE_ACTIVE) begin
          check_result = RESULT_NOT_ACTIVE;
        end else if (size_bad) begin
          check_result = RESULT_WINDOW_SIZE;
        end else begin
          check_issue = 1'b1;
        end
      end
      OPCODE_TEARDOWN: begin
        if (state_q != STATE_ACTIVE) begin
          check_result = RESULT_NOT_ACTIVE;
        end
      end
      default: begin
      end
    endcase
  end

  logic teardown_now;

  assign teardown_now = (step == STEP_CHECK) & (opcode == OPCODE_TEARDOWN) & (check_result == RESULT_DONE);
  assign cam_clear = teardown_now;
  assign tear_valid = teardown_now;
  assign tear_index = index;
  assign cam_set = (step == STEP_WAIT) & cfg_done & (opcode == OPCODE_SETUP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      cmd_done <= 1'b0;
      cmd_result <= RESULT_DONE;
    end else begin
      cmd_done <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (take) begin
            step <= STEP_LOOK;
          end
        end
        STEP_LOOK: begin
          step <= STEP_CHECK;
        end
        STEP_CHECK: begin
          if (check_issue) begin
            step <= STEP_ISSUE;
          end else begin
            step <= STEP_IDLE;
            cmd_done <= 1'b1;
            cmd_result <= check_result;
          end
        end
        STEP_ISSUE: begin
          if (cfg_ready) begin
            step <= STEP_WAIT;
          end
        end
        default: begin
          if (cfg_done) begin
            step <= STEP_IDLE;
            cmd_done <= 1'b1;
            cmd_result <= RESULT_DONE;
          end
        end
      endcase
    end
  end

  // FLUSHES
  // A torn-down agreement waits until its walks, credits, retries and record writes are all over; candidates are
  // tried in turn so that one waiting agreement does not hold up the others.
  logic [63:0] flush_pending;
  logic [5:0]  flush_pointer;
  logic        flush_go;

  assign flush_query = flush_pointer;
  assign flush_go = (step != STEP_ISSUE) & flush_pending[flush_pointer] & ~flush_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 64'd0;
      flush_pointer <= 6'd0;
    end else begin
      if (teardown_now) begin
        flush_pending[index] <= 1'b1;
      end
      if (flush_go & cfg_ready) begin
        flush_pending[flush_pointer] <= 1'b0;
      end
      if (~flush_go) begin
        flush_pointer <= flush_pointer + 6'd1;
      end
    end
  end

  always_comb begin
    if (step == STEP_ISSUE) begin
      cfg_valid = 1'b1;
      cfg_kind = (opcode == OPCODE_SETUP) ? CONFIG_SETUP : CONFIG_PARAMS;
      cfg_index = index;
    end else begin
      cfg_valid = flush_go;
      cfg_kind = CONFIG_FLUSH;
      cfg_index = flush_pointer;
    end
  end

  assign cfg_ssn = ssn;
  assign cfg_window_size = window_size;
  assign cfg_retry_limit = retry_limit;
  assign cfg_lifetime = lifetime;

endmodule
