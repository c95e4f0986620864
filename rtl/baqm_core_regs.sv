// Core-domain registers, counters and the core side of the crossing from the ring.
module baqm_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        xfer_req,           // from clk_ring, synchronized here
  input  logic        xfer_write,         // from clk_ring, stable while xfer_req is high
  input  logic [15:0] xfer_address,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic [1:0]  xfer_status,
  input  logic        core_reset_seen,    // from clk_ring, synchronized here

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_opcode,
  output logic [5:0]  cmd_index,
  output logic [10:0] cmd_station,
  output logic [3:0]  cmd_tid,
  output logic [8:0]  cmd_window_size,
  output logic [3:0]  cmd_retry_limit,
  output logic [9:0]  cmd_lifetime,
  output logic [11:0] cmd_ssn,
  input  logic        cmd_done,
  input  logic [2:0]  cmd_result,

  output logic [5:0]  agr_select,
  input  logic [25:0] agr_window,
  input  logic [23:0] agr_queue,
  input  logic [4:0]  credits_free,
  input  logic [4:0]  credits_in_flight,

  input  logic        ev_enq_accepted,
  input  logic        ev_enq_refused_miss,
  input  logic        ev_enq_refused_full,
  input  logic        ev_ba_accepted,
  input  logic        ev_ba_miss,
  input  logic        ev_ba_error,
  input  logic        ev_offer,
  input  logic        ev_retry_offer,
  input  logic        ev_credit_error,
  input  logic        ev_sent_error,
  input  logic [3:0]  count_acked,
  input  logic [3:0]  count_lifetime,
  input  logic [3:0]  count_retry_limit,
  input  logic [3:0]  count_flushed
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  localparam int COUNTERS = 14;

  // register numbers, (address - 0x100) / 4
  localparam logic [5:0] REG_CMD_STATION = 6'd0;
  localparam logic [5:0] REG_CMD_PARAMS = 6'd1;
  localparam logic [5:0] REG_CMD_SSN = 6'd2;
  localparam logic [5:0] REG_CMD = 6'd3;
  localparam logic [5:0] REG_AGR_SELECT = 6'd4;
  localparam logic [5:0] REG_AGR_WINDOW = 6'd5;
  localparam logic [5:0] REG_AGR_QUEUE = 6'd6;
  localparam logic [5:0] REG_CREDITS = 6'd7;
  localparam logic [5:0] REG_FIRST_COUNTER = 6'd8;

  // SYNCHRONIZERS
  logic request_seen;
  logic ring_reset_seen;

  baqm_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xfer_req),
    .q     (request_seen)
  );

  baqm_sync u_ring_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset_seen),
    .q     (ring_reset_seen)
  );

  // HANDSHAKE
  // The acknowledge side is left out of the core reset and answers status 1 while the reset lasts, so the ring side can
  // wait for every answer and the status always tells whether the access was done. The flops clear while the request
  // is low. The ring side learns of a core reset some ring cycles late and may raise a request for an access that it
  // took before the reset until then. After the reset a request is therefore taken only once the ring side has shown
  // the reset and its end, and the request has been seen low after that. One that comes earlier gets status 1.
  logic        reset_shown;
  logic        armed;
  logic        pending;
  logic        access_step;
  logic        capture;
  logic        refuse;
  logic        capture_clock;
  logic        access_write;
  logic [15:0] access_address;
  logic [22:0] access_wdata;                 // widest written field

  assign pending = request_seen & ~xfer_ack & ~access_step;
  assign capture = pending & rst_n & armed;
  assign refuse = pending & ~(rst_n & armed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_shown <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (ring_reset_seen) begin
        reset_shown <= 1'b1;
      end
      if (reset_shown && !ring_reset_seen && !request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    access_step <= capture;
    if (access_step || refuse) begin
      xfer_ack <= 1'b1;
    end else if (!request_seen) begin
      xfer_ack <= 1'b0;
    end
  end

  baqm_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_write <= xfer_write;
    access_address <= xfer_address;
    access_wdata <= xfer_wdata[22:0];
  end

  // DECODE
  logic [5:0] register_number;
  logic       listed;
  logic       writing;

  assign register_number = access_address[7:2];
  assign listed = (access_address[15:8] == 8'h01) & (access_address[1:0] == 2'd0) & (register_number <= 6'd21);
  assign writing = access_step & listed & access_write;

  // COMMAND REGISTERS
  logic [14:0] station_register;
  logic [22:0] params_register;
  logic [11:0] ssn_register;
  logic [5:0]  select_register;
  logic        params_clock;
  logic        params_write;

  assign params_write = writing & (register_number == REG_CMD_PARAMS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_register <= 15'd0;
      ssn_register <= 12'd0;
      select_register <= 6'd0;
    end else if (writing) begin
      if (register_number == REG_CMD_STATION) begin
        station_register <= access_wdata[14:0];
      end
      if (register_number == REG_CMD_SSN) begin
        ssn_register <= access_wdata[11:0];
      end
      if (register_number == REG_AGR_SELECT) begin
        select_register <= access_wdata[5:0];
      end
    end
  end

  baqm_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (params_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (params_clock)
  );

  always_ff @(posedge params_clock) begin
    if (!rst_n) begin
      params_register <= 23'd0;
    end else begin
      params_register <= access_wdata[22:0];
    end
  end

  assign agr_select = select_register;

  // COMMAND
  // The command takes a copy of the command registers, which software may rewrite while it runs.
  logic       command_busy;
  logic [5:0] command_index;
  logic [2:0] command_result;
  logic       command_write;
  logic       command_start;
  logic       command_clock;

  assign command_write = writing & (register_number == REG_CMD);
  assign command_start = command_write & ~command_busy & (access_wdata[1:0] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
      command_index <= 6'd0;
      command_result <= 3'd0;
      cmd_valid <= 1'b0;
    end else begin
      if (command_start) begin
        command_busy <= 1'b1;
        command_index <= access_wdata[13:8];
        cmd_valid <= 1'b1;
      end else begin
        if (cmd_ready) begin
          cmd_valid <= 1'b0;
        end
        if (cmd_done && command_busy) begin
          command_busy <= 1'b0;
          command_result <= cmd_result;
        end
      end
    end
  end

  baqm_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_start),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    cmd_opcode <= access_wdata[1:0];
    cmd_index <= access_wdata[13:8];
    cmd_station <= station_register[10:0];
    cmd_tid <= station_register[14:11];
    cmd_window_size <= params_register[8:0];
    cmd_retry_limit <= params_register[12:9];
    cmd_lifetime <= params_register[22:13];
    cmd_ssn <= ssn_register;
  end

  // COUNTERS
  // Events are registered first, because they come from units across the block.
  logic [3:0]  increment_q [COUNTERS];
  logic [31:0] counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < COUNTERS; c++) begin
        increment_q[c] <= 4'd0;
      end
    end else begin
      increment_q[0] <= 4'(ev_enq_accepted);
      increment_q[1] <= 4'(ev_enq_refused_miss);
      increment_q[2] <= 4'(ev_enq_refused_full);
      increment_q[3] <= 4'(ev_ba_accepted);
      increment_q[4] <= 4'(ev_ba_miss);
      increment_q[5] <= 4'(ev_ba_error);
      increment_q[6] <= 4'(ev_offer);
      increment_q[7] <= 4'(ev_retry_offer);
      increment_q[8] <= 4'(ev_credit_error);
      increment_q[9] <= count_acked;
      increment_q[10] <= count_lifetime;
      increment_q[11] <= count_retry_limit;
      increment_q[12] <= count_flushed;
      increment_q[13] <= 4'(ev_sent_error);
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count_q;

    baqm_clock_gate u_gate (
      .clk       (clk),
      .enable    ((increment_q[c] != 4'd0) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + 32'(increment_q[c]);
      end
    end

    assign counter[c] = count_q;
  end

  // ACCESS
  logic [31:0] read_data;
  logic [1:0]  access_status;
  logic        answer_clock;

  always_comb begin
    read_data = 32'd0;
    access_status = STATUS_DONE;
    if (!listed) begin
      access_status = STATUS_NO_REGISTER;
    end else if (access_write) begin
      if (register_number == REG_CMD) begin
        if (command_busy) begin
          access_status = STATUS_BUSY;
        end
      end else if (register_number > REG_AGR_SELECT) begin
        access_status = STATUS_NO_REGISTER;
      end
    end else begin
      case (register_number)
        REG_CMD_STATION: read_data = {17'd0, station_register};
        REG_CMD_PARAMS: read_data = {9'd0, params_register};
        REG_CMD_SSN: read_data = {20'd0, ssn_register};
        REG_CMD: read_data = {command_busy, 12'd0, command_result, 2'd0, command_index, 8'd0};
        REG_AGR_SELECT: read_data = {26'd0, select_register};
        REG_AGR_WINDOW: read_data = {6'd0, agr_window};
        REG_AGR_QUEUE: read_data = {8'd0, agr_queue};
        REG_CREDITS: read_data = {19'd0, credits_in_flight, 3'd0, credits_free};
        default: read_data = counter[4'(register_number - REG_FIRST_COUNTER)];
      endcase
    end
  end

  baqm_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (access_step | refuse),
    .scan_en   (scan_en),
    .gated_clk (answer_clock)
  );

  // An access whose second cycle meets the reset is not done, because the reset wins over the write.
  always_ff @(posedge answer_clock) begin
    if (refuse || !rst_n) begin
      xfer_rdata <= 32'd0;
      xfer_status <= STATUS_CORE_RESET;
    end else begin
      xfer_rdata <= read_data;
      xfer_status <= access_status;
    end
  end

endmodule
