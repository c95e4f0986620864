// REGISTER MAP
localparam int R_ID = 'h000;
localparam int R_SCRATCH = 'h004;
localparam int R_RING_STATUS = 'h008;
localparam int R_CMD_STATION = 'h100;
localparam int R_CMD_PARAMS = 'h104;
localparam int R_CMD_SSN = 'h108;
localparam int R_CMD = 'h10C;
localparam int R_AGR_SELECT = 'h110;
localparam int R_AGR_WINDOW = 'h114;
localparam int R_AGR_QUEUE = 'h118;
localparam int R_CREDITS = 'h11C;
localparam int R_COUNTERS = 'h120;

// status codes
localparam int ST_DONE = 0;
localparam int ST_RESET = 1;
localparam int ST_NO_REGISTER = 2;
localparam int ST_BUSY = 3;

function automatic logic [63:0] ring_frame(bit response, bit write, int hop, int status, int tag, int address,
                                          logic [31:0] data);
  return {response, write, 6'(hop), 2'(status), 6'(tag), 16'(address), data};
endfunction

// RING DRIVER
typedef struct {
  logic [63:0] data;
  bit valid;
  int gap;
} ring_tx_t;

ring_tx_t ring_q[$];

always @(negedge clk_ring) begin
  ring_in_valid = 0;
  ring_in_data = {$urandom, $urandom};
  if (ring_q.size() > 0) begin
    if (ring_q[0].gap > 0)
      ring_q[0].gap--;
    else begin
      automatic ring_tx_t f = ring_q.pop_front();
      ring_in_valid = f.valid;
      ring_in_data = f.data;
    end
  end
end

// RING MONITOR
bit ring_window = 1;
bit ring_grace = 0;
int ring_grace_edges = 0;
realtime ring_edge_time = -1.0;
int ring_rise_edges = 0;
bit ring_prev_valid = 0;
logic [63:0] ring_prev_data;
bit node_busy = 0;
logic [63:0] node_request;
longint node_take = 0;
int node_bound = 0;
int node_occupied = 0;
bit node_late = 0;
bit ring_got [64];
logic [63:0] ring_answer [64];
longint ring_answer_cycle [64];
longint ring_take_cycle [64];
longint ring_forwarded = 0;
longint ring_empty_slots = 0;        // empty output slots seen while an answer was due
int ring_max_latency = 0;

function automatic void deliver(logic [63:0] frame, logic [63:0] request);
  int tag = request[53:48];
  if (!frame[63] || frame[62] != request[62] || frame[53:48] != request[53:48] || frame[47:32] != request[47:32])
    fail($sformatf("ring answer %h does not match request %h", frame, request));
  ring_got[tag] = 1;
  ring_answer[tag] = frame;
  ring_answer_cycle[tag] = ring_cycle;
endfunction

always @(posedge clk_ring) begin
  ring_cycle++;
  if (ring_grace) begin
    ring_grace_edges++;
    if (ring_grace_edges > 3)
      ring_grace = 0;
  end
  if (!rst_ring_n || ring_grace) begin
    ring_window = 1;
    ring_rise_edges = 0;
  end else if (ring_rise_edges < 3) begin
    ring_window = 1;
    ring_rise_edges++;
  end else
    ring_window = 0;

  if (ring_window) begin
    if (ring_out_valid && !ring_grace)
      fail("ring_out_valid high in ring reset");
    ring_prev_valid = 0;
    node_busy = 0;
  end else begin
    automatic bit forward = ring_prev_valid && (ring_prev_data[63] || ring_prev_data[61:56] != 0);
    automatic bit taken = ring_prev_valid && !forward;
    if (forward) begin
      automatic logic [63:0] expected = ring_prev_data;
      if (!ring_prev_data[63])
        expected[61:56] = ring_prev_data[61:56] - 1;
      if (!ring_out_valid || ring_out_data != expected)
        fail($sformatf("ring frame %h not passed on as %h (valid %b, %h)", ring_prev_data, expected,
                       ring_out_valid, ring_out_data));
      ring_forwarded++;
      if (node_busy)
        node_occupied++;
    end else if (taken && node_busy) begin
      if (!ring_out_valid || ring_out_data[55:54] != ST_BUSY || ring_out_data[31:0] != 0)
        fail($sformatf("request %h taken while busy not answered at once with status 3 (valid %b, %h)",
                       ring_prev_data, ring_out_valid, ring_out_data));
      if (ring_out_valid)
        deliver(ring_out_data, ring_prev_data);
      ring_take_cycle[ring_prev_data[53:48]] = ring_cycle - 1;
    end else if (taken) begin
      if (ring_out_valid)
        fail($sformatf("slot of a taken request not left empty: %h", ring_out_data));
      node_busy = 1;
      node_request = ring_prev_data;
      node_take = ring_cycle - 1;
      ring_take_cycle[ring_prev_data[53:48]] = ring_cycle - 1;
      node_bound = ring_prev_data[47:32] < 'h100 ? 4 : 20;
      node_occupied = 0;
      node_late = 0;
    end else if (ring_out_valid) begin
      if (!node_busy)
        fail($sformatf("ring frame %h sent with no request taken", ring_out_data));
      else begin
        deliver(ring_out_data, node_request);
        if (ring_cycle - node_take - node_occupied > ring_max_latency)
          ring_max_latency = ring_cycle - node_take - node_occupied;
        node_busy = 0;
      end
    end else if (node_busy)
      ring_empty_slots++;
    if (node_busy && !node_late && ring_cycle - node_take > node_bound + node_occupied) begin
      fail($sformatf("ring request %h not answered within %0d cycles", node_request, node_bound));
      node_late = 1;
    end
    ring_prev_valid = ring_in_valid;
    ring_prev_data = ring_in_data;
  end
end

// the ring node runs on for up to three cycles after rst_ring_n falls
always @(negedge rst_ring_n) begin
  ring_grace = 1;
  ring_grace_edges = 0;
end

always @(posedge clk_ring)
  ring_edge_time = $realtime;

always @(ring_out_valid)
  if (ring_cycle > 0 && $realtime != ring_edge_time)
    fail("ring_out_valid changed between clock edges");

// RING ACCESS
int ring_tag = 0;

function automatic int ring_send(bit write, int address, logic [31:0] data, int hop = 0, int gap = 0);
  ring_tx_t f;
  int tag = ring_tag;
  ring_tag = (ring_tag + 1) & 63;
  ring_got[tag] = 0;
  f.valid = 1;
  f.gap = gap;
  f.data = ring_frame(0, write, hop, 0, tag, address, data);
  ring_q.push_back(f);
  return tag;
endfunction

function automatic string reg_name(int address);
  case (address)
    R_ID: return "ID";
    R_SCRATCH: return "SCRATCH";
    R_RING_STATUS: return "RING_STATUS";
    R_CMD_STATION: return "CMD_STATION";
    R_CMD_PARAMS: return "CMD_PARAMS";
    R_CMD_SSN: return "CMD_SSN";
    R_CMD: return "CMD";
    R_AGR_SELECT: return "AGR_SELECT";
    R_AGR_WINDOW: return "AGR_WINDOW";
    R_AGR_QUEUE: return "AGR_QUEUE";
    R_CREDITS: return "CREDITS";
    default: return $sformatf("register %h", address);
  endcase
endfunction

task automatic ring_wait(int tag, output int status, output logic [31:0] data);
  int waited = 0;
  while (!ring_got[tag] && waited <= 400) begin
    @(posedge clk_ring);
    waited++;
  end
  if (!ring_got[tag]) begin
    fail($sformatf("no ring answer for tag %0d", tag));
    status = -1;
    data = 0;
  end else begin
    status = ring_answer[tag][55:54];
    data = ring_answer[tag][31:0];
    if ((ring_answer[tag][62] || status != ST_DONE) && data != 0)
      fail($sformatf("ring answer %h carries data", ring_answer[tag]));
  end
  @(negedge clk_ring);
endtask

// RING SERVER: every register access of the tests runs here, one at a time
localparam int K_ACCESS = 0;
localparam int K_SETUP = 1;
localparam int K_PARAMS = 2;
localparam int K_TEARDOWN = 3;
localparam int K_IDLE = 4;
localparam int K_AGR_READ = 5;
localparam int K_AGR_COMPARE = 6;
localparam int K_COUNTERS = 7;
localparam int K_CREDITS = 8;
localparam int K_REGISTERS = 9;

typedef struct {
  int kind;
  int id;
  int index;
  int station;
  int tid;
  int window;
  int limit;
  int life;
  int ssn;
  int expected;                      // status of an access, result of a command; -1 for none
  bit write;
  bit compare;                       // access: compare the read data with data
  int address;
  logic [31:0] data;
  int status;
  logic [31:0] value;
  logic [31:0] value2;
} ring_op_t;

ring_op_t ring_ops[$];
ring_op_t ring_results[int];
int ring_issued = 0;
int ring_completed = 0;

logic [31:0] shadow_station = 0;
logic [31:0] shadow_params = 0;
logic [31:0] shadow_ssn = 0;

function automatic logic [31:0] params_word(int window, int limit, int life);
  return 32'(window & 511) | (32'(limit & 15) << 9) | (32'(life & 1023) << 13);
endfunction

task automatic server_access(bit write, int address, logic [31:0] wdata, output int status,
                             output logic [31:0] rdata);
  int tag;
  while (ring_q.size() > 0 || node_busy || ring_window || ring_grace)
    @(negedge clk_ring);
  tag = ring_send(write, address, wdata);
  ring_wait(tag, status, rdata);
endtask

task automatic server_write(int address, logic [31:0] value);
  int status;
  logic [31:0] unused;
  server_access(1, address, value, status, unused);
  if (status != ST_DONE)
    fail($sformatf("write of %s answered with status %0d", reg_name(address), status));
endtask

task automatic server_read(int address, output logic [31:0] value);
  int status;
  server_access(0, address, 0, status, value);
  if (status != ST_DONE)
    fail($sformatf("read of %s answered with status %0d", reg_name(address), status));
endtask

task automatic server_command(int opcode, int index, output int result);
  logic [31:0] value;
  int polls = 0;
  server_write(R_CMD, (index << 8) | opcode);
  do begin
    server_read(R_CMD, value);
    polls++;
  end while (value[31] && polls < 40);
  if (value[31])
    fail("CMD stays busy");
  if (value[13:8] != index)
    fail($sformatf("CMD reads index %0d after a command for %0d", value[13:8], index));
  result = value[18:16];
endtask

task automatic server_registers(int station, int tid, int window, int limit, int life, int ssn);
  logic [31:0] word = 32'(station & 2047) | (32'(tid & 15) << 11);
  if (word != shadow_station) begin
    server_write(R_CMD_STATION, word);
    shadow_station = word;
  end
  word = params_word(window, limit, life);
  if (word != shadow_params) begin
    server_write(R_CMD_PARAMS, word);
    shadow_params = word;
  end
  word = 32'(ssn & 4095);
  if (word != shadow_ssn) begin
    server_write(R_CMD_SSN, word);
    shadow_ssn = word;
  end
endtask

function automatic void finish_params(int index, int window, int limit, int life);
  if (index == trace_agreement)
    trace(index, $sformatf("parameters: window %0d, retry limit %0d, lifetime %0d", window, limit, life));
  a_window[index] = window;
  a_limit[index] = limit;
  a_life[index] = life;
endfunction

initial begin : ring_server
  forever begin
    ring_op_t op;
    int result;
    logic [31:0] value;
    while (ring_ops.size() == 0)
      @(negedge clk_ring);
    op = ring_ops[0];
    case (op.kind)
      K_ACCESS: begin
        server_access(op.write, op.address, op.data, op.status, op.value);
        if (op.expected >= 0 && op.status != op.expected)
          fail($sformatf("%s of %s answered with status %0d, expected %0d", op.write ? "write" : "read",
                         reg_name(op.address), op.status, op.expected));
        if (op.compare && op.status == ST_DONE && op.value !== op.data)
          fail($sformatf("%s reads %h, expected %h", reg_name(op.address), op.value, op.data));
      end
      K_REGISTERS:
        server_registers(op.station, op.tid, op.window, op.limit, op.life, op.ssn);
      K_SETUP: begin
        server_registers(op.station, op.tid, op.window, op.limit, op.life, op.ssn);
        server_command(1, op.index, result);
        if (result != op.expected)
          fail($sformatf("set-up of agreement %0d gave result %0d, expected %0d", op.index, result, op.expected));
        if (result == 0)
          model_setup(op.index, op.station, op.tid, op.window, op.limit, op.life, op.ssn);
        op.status = result;
      end
      K_PARAMS: begin
        server_registers(a_station[op.index], a_tid[op.index], op.window, op.limit, op.life, shadow_ssn);
        if (op.expected == 0 && op.window > a_window_wide[op.index])
          a_window_wide[op.index] = op.window;
        server_command(2, op.index, result);
        if (result != op.expected)
          fail($sformatf("set parameters of agreement %0d gave result %0d, expected %0d", op.index, result,
                         op.expected));
        if (result == 0)
          finish_params(op.index, op.window, op.limit, op.life);
        op.status = result;
      end
      K_TEARDOWN: begin
        if (a_state[op.index] == 1) begin
          a_race[op.index] = 1;
          race_unapplied(op.index);
        end
        server_command(3, op.index, result);
        a_race[op.index] = 0;
        if (result != op.expected)
          fail($sformatf("tear-down of agreement %0d gave result %0d, expected %0d", op.index, result,
                         op.expected));
        if (result == 0)
          a_state[op.index] = 2;
        op.status = result;
      end
      K_IDLE: begin
        automatic int polls = 0;
        server_write(R_AGR_SELECT, op.index);
        do begin
          server_read(R_AGR_WINDOW, value);
          polls++;
        end while (value[25:24] != 0 && polls < 400);
        if (value[25:24] != 0)
          fail($sformatf("agreement %0d does not become idle after its tear-down (state %0d, %0d held)",
                         op.index, value[25:24], a_held[op.index]));
        repeat (64) @(negedge clk_core);
        if (a_held[op.index] != 0)
          fail($sformatf("agreement %0d idle with %0d MPDUs not released", op.index, a_held[op.index]));
        a_state[op.index] = 0;
      end
      K_AGR_READ, K_AGR_COMPARE: begin
        server_write(R_AGR_SELECT, op.index);
        server_read(R_AGR_WINDOW, op.value);
        server_read(R_AGR_QUEUE, op.value2);
        if (op.kind == K_AGR_COMPARE)
          agr_check(op.index, op.value, op.value2);
      end
      K_COUNTERS: begin
        logic [31:0] counts [COUNTERS];
        for (int c = 0; c < COUNTERS; c++)
          server_read(R_COUNTERS + 4 * c, counts[c]);
        counters_check(counts);
      end
      default: begin
        server_read(R_CREDITS, value);
        if (value[4:0] != credits_granted - flight_q.size() || value[12:8] != flight_q.size())
          fail($sformatf("CREDITS reads %0d free and %0d in flight, expected %0d and %0d", value[4:0],
                         value[12:8], credits_granted - flight_q.size(), flight_q.size()));
      end
    endcase
    ring_results[op.id] = op;
    void'(ring_ops.pop_front());
    ring_completed = op.id;
  end
end

// quiet agreement: window and queue words as the model has them
function automatic void agr_check(int index, logic [31:0] window, logic [31:0] queue);
  if (window[11:0] != a_ws[index] || window[23:12] != a_ntx[index] || window[25:24] != a_state[index])
    fail($sformatf("AGR_WINDOW of %0d reads start %0d next %0d state %0d, expected %0d %0d %0d", index,
                   window[11:0], window[23:12], window[25:24], a_ws[index], a_ntx[index], a_state[index]));
  if (queue[11:0] != a_nseq[index]
      || sn_offset(queue[23:12], a_reclaim[index]) > sn_offset(a_ws[index], a_reclaim[index]))
    fail($sformatf("AGR_QUEUE of %0d reads next sequence %0d reclaim %0d, expected %0d and %0d to %0d", index,
                   queue[11:0], queue[23:12], a_nseq[index], a_reclaim[index], a_ws[index]));
endfunction

function automatic void counters_check(logic [31:0] value [COUNTERS]);
  string names [COUNTERS] = '{"ENQ_ACCEPTED", "ENQ_REFUSED_MISS", "ENQ_REFUSED_FULL", "BA_ACCEPTED", "BA_MISSES",
                              "BA_ERRORS", "OFFERS", "RETRY_OFFERS", "CREDIT_ERRORS", "REL_ACKED", "REL_LIFETIME",
                              "REL_RETRY_LIMIT", "REL_FLUSHED", "SENT_ERRORS"};
  for (int c = 0; c < COUNTERS; c++) begin
    longint expected = expect_count[c] & 32'hFFFF_FFFF;
    if (c == BA_ACCEPTED || c == BA_MISSES) begin
      if (value[c] < expected || value[c] > expected + race_ba)
        fail($sformatf("%s reads %0d, expected %0d to %0d", names[c], value[c], expected, expected + race_ba));
    end else if (value[c] != expected)
      fail($sformatf("%s reads %0d, expected %0d", names[c], value[c], expected));
  end
  if (race_ba != 0 && value[BA_ACCEPTED] + value[BA_MISSES]
                      != expect_count[BA_ACCEPTED] + expect_count[BA_MISSES] + race_ba)
    fail("BA_ACCEPTED and BA_MISSES do not add up");
endfunction

function automatic ring_op_t new_op(int kind, int index = 0);
  ring_op_t op;
  op.kind = kind;
  op.id = 0;
  op.index = index;
  op.station = 0;
  op.tid = 0;
  op.window = 0;
  op.limit = 0;
  op.life = 0;
  op.ssn = 0;
  op.expected = -1;
  op.write = 0;
  op.compare = 0;
  op.address = 0;
  op.data = 0;
  op.status = 0;
  op.value = 0;
  op.value2 = 0;
  return op;
endfunction
