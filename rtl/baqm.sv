// Transmit block-ack and retry queue manager of one radio.
module baqm #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         ba_valid,
  output logic         ba_ready,
  input  logic [127:0] ba_data,
  input  logic         ba_last,

  output logic         agg_valid,
  output logic [63:0]  agg_data,
  output logic         agg_flush,
  input  logic         agg_credit,
  input  logic         agg_sent_valid,
  input  logic [31:0]  agg_sent_data,

  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [63:0]  enq_data,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [255:0] rel_data,

  input  logic [9:0]   time_base,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic core_port_rst_n;
  logic ring_rst_n;
  logic ring_port_rst_n;

  baqm_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_rst_n),
    .port_rst_n (core_port_rst_n)
  );

  baqm_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_in_n   (rst_ring_n),
    .scan_mode  (scan_mode),
    .rst_n      (ring_rst_n),
    .port_rst_n (ring_port_rst_n)
  );

  // PORT REGISTERS
  logic [9:0] time_now;
  logic       credit;

  always_ff @(posedge clk_core) begin
    time_now <= time_base;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= agg_credit;
    end
  end

  // The chains are stitched after placement and drive scan_out there.
  assign scan_out = 8'd0;

  // CORE SIGNALS
  logic         cam_a_search;
  logic [10:0]  cam_a_station;
  logic [3:0]   cam_a_tid;
  logic         cam_a_hit;
  logic [5:0]   cam_a_index;
  logic         cam_b_search;
  logic [10:0]  cam_b_station;
  logic [3:0]   cam_b_tid;
  logic         cam_b_hit;
  logic [5:0]   cam_b_index;
  logic         cam_set;
  logic         cam_clear;
  logic [5:0]   cam_index;
  logic [10:0]  cam_station;
  logic [3:0]   cam_tid;
  logic         cam_dup;

  logic [5:0]   ws_index;
  logic [11:0]  ws_value;
  logic         op_valid;
  logic         op_ready;
  logic [5:0]   op_agreement;
  logic [11:0]  op_start;
  logic [255:0] op_ack;
  logic [255:0] op_charge;

  logic [5:0]   enq_index;
  logic [11:0]  enq_nseq;
  logic [11:0]  enq_reclaim;
  logic         enq_active;
  logic         enq_advance;
  logic [5:0]   enq_advance_index;
  logic         rec_valid;
  logic         rec_ready;
  logic [5:0]   rec_agreement;
  logic [7:0]   rec_slot;
  logic [31:0]  rec_record;
  logic         rec_done;
  logic [5:0]   rec_done_agreement;
  logic         hold_valid;
  logic [5:0]   hold_index;
  logic         refuse_valid;
  logic         refuse_ready;
  logic [17:0]  refuse_handle;

  logic         walk_valid;
  logic         walk_ready;
  logic [255:0] walk_slots;
  logic         late_valid;
  logic         late_ready;
  logic [31:0]  late_slot;
  logic [3:0]   late_reserve;
  logic [4:0]   late_free;

  logic         ev_enq_accepted;
  logic         ev_enq_refused_miss;
  logic         ev_enq_refused_full;
  logic         ev_ba_accepted;
  logic         ev_ba_miss;
  logic         ev_ba_error;
  logic         ev_offer;
  logic         ev_retry_offer;
  logic         ev_credit_error;
  logic         ev_sent_error;
  logic [3:0]   count_acked;
  logic [3:0]   count_lifetime;
  logic [3:0]   count_retry_limit;
  logic [3:0]   count_flushed;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_opcode;
  logic [5:0]   cmd_index;
  logic [10:0]  cmd_station;
  logic [3:0]   cmd_tid;
  logic [8:0]   cmd_window_size;
  logic [3:0]   cmd_retry_limit;
  logic [9:0]   cmd_lifetime;
  logic [11:0]  cmd_ssn;
  logic         cmd_done;
  logic [2:0]   cmd_result;
  logic [5:0]   agr_select;
  logic [25:0]  agr_window;
  logic [23:0]  agr_queue;
  logic [4:0]   credits_free;
  logic [4:0]   credits_in_flight;

  // INGEST AND AGREEMENT CAM
  baqm_ingest u_ingest (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .scan_en        (scan_en),
    .ba_valid       (ba_valid),
    .ba_ready       (ba_ready),
    .ba_data        (ba_data),
    .ba_last        (ba_last),
    .cam_search     (cam_a_search),
    .cam_station    (cam_a_station),
    .cam_tid        (cam_a_tid),
    .cam_hit        (cam_a_hit),
    .cam_index      (cam_a_index),
    .ws_index       (ws_index),
    .ws_value       (ws_value),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_agreement   (op_agreement),
    .op_start       (op_start),
    .op_ack         (op_ack),
    .op_charge      (op_charge),
    .ev_ba_accepted (ev_ba_accepted),
    .ev_ba_miss     (ev_ba_miss),
    .ev_ba_error    (ev_ba_error)
  );

  baqm_agreement_cam u_cam (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .a_search   (cam_a_search),
    .a_station  (cam_a_station),
    .a_tid      (cam_a_tid),
    .a_hit      (cam_a_hit),
    .a_index    (cam_a_index),
    .b_search   (cam_b_search),
    .b_station  (cam_b_station),
    .b_tid      (cam_b_tid),
    .b_hit      (cam_b_hit),
    .b_index    (cam_b_index),
    .wr_set     (cam_set),
    .wr_clear   (cam_clear),
    .wr_index   (cam_index),
    .wr_station (cam_station),
    .wr_tid     (cam_tid),
    .wr_dup     (cam_dup)
  );

  // ENQUEUE
  baqm_enqueue u_enqueue (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .port_rst_n          (core_port_rst_n),
    .scan_en             (scan_en),
    .time_now            (time_now),
    .enq_valid           (enq_valid),
    .enq_ready           (enq_ready),
    .enq_data            (enq_data),
    .cam_search          (cam_b_search),
    .cam_station         (cam_b_station),
    .cam_tid             (cam_b_tid),
    .cam_hit             (cam_b_hit),
    .cam_index           (cam_b_index),
    .ptr_index           (enq_index),
    .ptr_nseq            (enq_nseq),
    .ptr_reclaim         (enq_reclaim),
    .ptr_active          (enq_active),
    .ptr_advance         (enq_advance),
    .ptr_advance_index   (enq_advance_index),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_agreement       (rec_agreement),
    .rec_slot            (rec_slot),
    .rec_record          (rec_record),
    .rec_done            (rec_done),
    .rec_done_agreement  (rec_done_agreement),
    .hold_valid          (hold_valid),
    .hold_index          (hold_index),
    .refuse_valid        (refuse_valid),
    .refuse_ready        (refuse_ready),
    .refuse_handle       (refuse_handle),
    .ev_enq_accepted     (ev_enq_accepted),
    .ev_enq_refused_miss (ev_enq_refused_miss),
    .ev_enq_refused_full (ev_enq_refused_full)
  );

  // POINTER TABLE
  logic         snap_valid;
  logic [5:0]   snap_index;
  logic [11:0]  snap_ntx;
  logic [11:0]  snap_nseq;
  logic [1:0]   snap_state;
  logic         upd_valid;
  logic [5:0]   upd_index;
  logic [11:0]  upd_ws;
  logic [11:0]  upd_reclaim;
  logic         upd_setup;
  logic         setup_ahead;
  logic         upd_param;
  logic [8:0]   upd_window_size;
  logic [9:0]   upd_lifetime;
  logic         upd_state_en;
  logic [1:0]   upd_state;
  logic         tear_valid;
  logic [5:0]   tear_index;
  logic [5:0]   state_index;
  logic [1:0]   state_value;
  logic [63:0]  sel_select;
  logic [11:0]  sel_ntx;
  logic [9:0]   sel_lifetime;
  logic         sel_advance;
  logic [5:0]   sel_advance_index;
  logic [63:0]  active;
  logic [63:0]  offer_ready;
  logic [63:0]  held_any;

  baqm_pointer_table u_pointer_table (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ws_index          (ws_index),
    .ws_value          (ws_value),
    .enq_index         (enq_index),
    .enq_nseq          (enq_nseq),
    .enq_reclaim       (enq_reclaim),
    .enq_active        (enq_active),
    .enq_advance       (enq_advance),
    .enq_advance_index (enq_advance_index),
    .read_index        (agr_select),
    .read_window       (agr_window),
    .read_queue        (agr_queue),
    .snap_valid        (snap_valid),
    .snap_index        (snap_index),
    .snap_ntx          (snap_ntx),
    .snap_nseq         (snap_nseq),
    .snap_state        (snap_state),
    .upd_valid         (upd_valid),
    .upd_index         (upd_index),
    .upd_ws            (upd_ws),
    .upd_reclaim       (upd_reclaim),
    .upd_setup         (upd_setup),
    .upd_param         (upd_param),
    .upd_window_size   (upd_window_size),
    .upd_lifetime      (upd_lifetime),
    .upd_state_en      (upd_state_en),
    .upd_state         (upd_state),
    .tear_valid        (tear_valid),
    .tear_index        (tear_index),
    .state_index       (state_index),
    .state_value       (state_value),
    .sel_select        (sel_select),
    .sel_ntx           (sel_ntx),
    .sel_lifetime      (sel_lifetime),
    .sel_advance       (sel_advance),
    .sel_advance_index (sel_advance_index),
    .active            (active),
    .offer_ready       (offer_ready),
    .held_any          (held_any)
  );

  // SENT REPORTS
  logic        sent_valid;
  logic        sent_ready;
  logic [5:0]  sent_index;
  logic [11:0] done_high;
  logic [8:0]  done_retries;

  baqm_sent u_sent (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .agg_sent_valid (agg_sent_valid),
    .agg_sent_data  (agg_sent_data),
    .sent_valid     (sent_valid),
    .sent_ready     (sent_ready),
    .sent_index     (sent_index),
    .done_high      (done_high),
    .done_retries   (done_retries)
  );

  // WINDOW UNIT
  logic              complete_valid;
  logic              complete_ready;
  logic [5:0]        complete_agreement;
  logic [7:0]        complete_slot;
  logic [3:0]        complete_entry;
  logic              complete_skip;
  logic              complete_done;
  logic              rt_valid;
  logic              rt_ready;
  logic [5:0]        rt_agreement;
  logic [7:0]        rt_slot;
  logic [15:0]       fifo_live;
  logic [15:0][5:0]  fifo_agreement;
  logic [15:0][7:0]  fifo_slot;
  logic [15:0]       flag_set;
  logic [15:0]       entry_present;
  logic [15:0]       create_flight;
  logic [15:0]       create_flight_flag;
  logic [15:0]       fifo_flag;
  logic [15:0][7:0]  create_flight_slot;
  logic              retry_write;
  logic [5:0]        retry_index;
  logic              retry_valid;
  logic [11:0]       retry_sn;
  logic              retry_release;
  logic [63:0]       op_block;
  logic              cfg_valid;
  logic              cfg_ready;
  logic [1:0]        cfg_kind;
  logic [5:0]        cfg_index;
  logic [11:0]       cfg_ssn;
  logic [8:0]        cfg_window_size;
  logic [3:0]        cfg_retry_limit;
  logic [9:0]        cfg_lifetime;
  logic              cfg_done;
  logic              ctx_available;
  logic [1:0]        ctx_free_index;
  logic              reserve;
  logic [5:0]        reserve_agreement;
  logic [63:0]       agr_busy;
  logic              walks_idle;
  logic              lr_valid;
  logic              lr_ready;
  logic [1:0]        lr_ctx;
  logic [5:0]        lr_agreement;
  logic [1:0]        result_ctx;
  logic [511:0]      result_outcome;
  logic              result_flush;
  logic [5:0]        start_query;
  logic              start_found;
  logic [11:0]       start_value;
  logic              codes_valid;
  logic [1:0]        codes_ctx;
  logic [511:0]      codes;
  logic              create_valid;
  logic [1:0]        create_ctx;
  logic              create_empty;
  logic [11:0]       create_start_sn;
  logic [7:0]        create_start;
  logic [7:0]        create_last;
  logic [8:0]        create_sent;
  logic [8:0]        create_air;
  logic [3:0]        create_limit;
  logic [9:0]        create_lifetime;
  logic              create_flush;
  logic              free_valid;
  logic [1:0]        free_ctx;

  baqm_window u_window (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_agreement    (op_agreement),
    .op_start        (op_start),
    .op_ack          (op_ack),
    .op_charge       (op_charge),
    .sent_valid      (sent_valid),
    .sent_ready      (sent_ready),
    .sent_index      (sent_index),
    .done_high       (done_high),
    .done_retries    (done_retries),
    .ev_sent_error   (ev_sent_error),
    .complete_valid  (complete_valid),
    .complete_ready  (complete_ready),
    .complete_agreement (complete_agreement),
    .complete_slot   (complete_slot),
    .complete_entry  (complete_entry),
    .complete_skip   (complete_skip),
    .complete_done   (complete_done),
    .rt_valid        (rt_valid),
    .rt_ready        (rt_ready),
    .rt_agreement    (rt_agreement),
    .rt_slot         (rt_slot),
    .fifo_live       (fifo_live),
    .fifo_agreement  (fifo_agreement),
    .fifo_slot       (fifo_slot),
    .fifo_flag       (fifo_flag),
    .retry_write     (retry_write),
    .retry_index     (retry_index),
    .retry_valid     (retry_valid),
    .retry_sn        (retry_sn),
    .retry_release   (retry_release),
    .op_block        (op_block),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_kind        (cfg_kind),
    .cfg_index       (cfg_index),
    .cfg_ssn         (cfg_ssn),
    .cfg_window_size (cfg_window_size),
    .cfg_retry_limit (cfg_retry_limit),
    .cfg_lifetime    (cfg_lifetime),
    .cfg_done        (cfg_done),
    .ctx_available   (ctx_available),
    .ctx_free_index  (ctx_free_index),
    .reserve         (reserve),
    .reserve_agreement (reserve_agreement),
    .agr_busy        (agr_busy),
    .walks_idle      (walks_idle),
    .lr_valid        (lr_valid),
    .lr_ready        (lr_ready),
    .lr_ctx          (lr_ctx),
    .lr_agreement    (lr_agreement),
    .result_ctx      (result_ctx),
    .result_outcome  (result_outcome),
    .result_flush    (result_flush),
    .start_query     (start_query),
    .start_found     (start_found),
    .start_value     (start_value),
    .codes_valid     (codes_valid),
    .codes_ctx       (codes_ctx),
    .codes           (codes),
    .create_valid    (create_valid),
    .create_ctx      (create_ctx),
    .create_empty    (create_empty),
    .create_start_sn (create_start_sn),
    .create_start    (create_start),
    .create_last     (create_last),
    .create_sent     (create_sent),
    .create_air      (create_air),
    .create_limit    (create_limit),
    .create_lifetime (create_lifetime),
    .create_flush    (create_flush),
    .create_flight   (create_flight),
    .create_flight_flag (create_flight_flag),
    .create_flight_slot (create_flight_slot),
    .free_valid      (free_valid),
    .free_ctx        (free_ctx),
    .snap_valid      (snap_valid),
    .snap_index      (snap_index),
    .snap_ntx        (snap_ntx),
    .snap_nseq       (snap_nseq),
    .snap_state      (snap_state),
    .upd_valid       (upd_valid),
    .upd_index       (upd_index),
    .upd_ws          (upd_ws),
    .upd_reclaim     (upd_reclaim),
    .upd_setup       (upd_setup),
    .setup_ahead     (setup_ahead),
    .upd_param       (upd_param),
    .upd_window_size (upd_window_size),
    .upd_lifetime    (upd_lifetime),
    .upd_state_en    (upd_state_en),
    .upd_state       (upd_state),
    .held_any        (held_any)
  );

  // WALK, LANES AND RECORD STORE
  logic                      walk_go;
  logic                      walk_room;
  logic                      words_ready;
  logic                      q_valid;
  logic [LANES/4-1:0][3:0]   q_bank;
  logic [LANES/4-1:0][7:0]   q_addr;
  logic [LANES/4-1:0][127:0] walk_word;
  logic [LANES/4-1:0]        wb_push;
  logic [LANES/4-1:0][3:0]   wb_bank;
  logic [LANES/4-1:0][7:0]   wb_addr;
  logic [LANES/4-1:0][3:0]   wb_mask;
  logic [LANES/4-1:0][15:0]  wb_count;
  logic [LANES/4-1:0][3:0]   wb_age_mask;
  logic [2:0][9:0]           hold_time;
  logic [LANES/4-1:0][1:0]   wb_ctx;
  logic [15:0]               wb_full;
  logic [3:0]                wb_ctx_pending;

  baqm_walk #(
    .LANES (LANES)
  ) u_walk (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .time_now          (time_now),
    .ctx_available     (ctx_available),
    .ctx_free_index    (ctx_free_index),
    .reserve           (reserve),
    .reserve_agreement (reserve_agreement),
    .agr_busy          (agr_busy),
    .walks_idle        (walks_idle),
    .codes_valid       (codes_valid),
    .codes_ctx         (codes_ctx),
    .codes             (codes),
    .create_valid      (create_valid),
    .create_ctx        (create_ctx),
    .create_empty      (create_empty),
    .create_start_sn   (create_start_sn),
    .create_start      (create_start),
    .create_last       (create_last),
    .create_sent       (create_sent),
    .create_air        (create_air),
    .create_limit      (create_limit),
    .create_lifetime   (create_lifetime),
    .create_flush      (create_flush),
    .create_flight     (create_flight),
    .create_flight_flag (create_flight_flag),
    .create_flight_slot (create_flight_slot),
    .entry_present     (entry_present),
    .flag_set          (flag_set),
    .late_free         (late_free),
    .late_reserve      (late_reserve),
    .lr_valid          (lr_valid),
    .lr_ready          (lr_ready),
    .lr_ctx            (lr_ctx),
    .lr_agreement      (lr_agreement),
    .result_ctx        (result_ctx),
    .result_outcome    (result_outcome),
    .result_flush      (result_flush),
    .start_query       (start_query),
    .start_found       (start_found),
    .start_value       (start_value),
    .free_valid        (free_valid),
    .free_ctx          (free_ctx),
    .walk_go           (walk_go),
    .walk_room         (walk_room),
    .words_ready       (words_ready),
    .q_valid           (q_valid),
    .q_bank            (q_bank),
    .q_addr            (q_addr),
    .walk_word         (walk_word),
    .wb_push           (wb_push),
    .wb_bank           (wb_bank),
    .wb_addr           (wb_addr),
    .wb_mask           (wb_mask),
    .wb_count          (wb_count),
    .wb_age_mask       (wb_age_mask),
    .hold_time         (hold_time),
    .wb_ctx            (wb_ctx),
    .wb_full           (wb_full),
    .wb_ctx_pending    (wb_ctx_pending),
    .walk_valid        (walk_valid),
    .walk_ready        (walk_ready),
    .walk_slots        (walk_slots)
  );

  logic              rd_valid;
  logic              rd_ready;
  logic [5:0]        rd_agreement;
  logic [7:0]        rd_slot;
  logic [3:0]        rd_tag;
  logic              ret_valid;
  logic [3:0]        ret_tag;
  logic [31:0]       ret_record;
  logic [5:0]        flush_query;
  logic              enq_query_busy;

  baqm_record_store #(
    .LANES (LANES)
  ) u_record_store (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .walk_go            (walk_go),
    .walk_room          (walk_room),
    .words_ready        (words_ready),
    .q_valid            (q_valid),
    .q_bank             (q_bank),
    .q_addr             (q_addr),
    .walk_word          (walk_word),
    .wb_push            (wb_push),
    .wb_bank            (wb_bank),
    .wb_addr            (wb_addr),
    .wb_mask            (wb_mask),
    .wb_count           (wb_count),
    .wb_age_mask        (wb_age_mask),
    .hold_time          (hold_time),
    .wb_ctx             (wb_ctx),
    .wb_full            (wb_full),
    .wb_ctx_pending     (wb_ctx_pending),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_agreement      (rec_agreement),
    .rec_slot           (rec_slot),
    .rec_record         (rec_record),
    .rec_done           (rec_done),
    .rec_done_agreement (rec_done_agreement),
    .done_hold          (upd_valid & upd_setup),
    .enq_query          (flush_query),
    .enq_query_busy     (enq_query_busy),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_agreement       (rd_agreement),
    .rd_slot            (rd_slot),
    .rd_tag             (rd_tag),
    .ret_valid          (ret_valid),
    .ret_tag            (ret_tag),
    .ret_record         (ret_record)
  );

  // SELECTOR
  logic        offer_valid;
  logic [63:0] offer_data;
  logic        query_busy;

  baqm_selector u_selector (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .time_now          (time_now),
    .active            (active),
    .offer_ready       (offer_ready),
    .ptr_select        (sel_select),
    .ptr_ntx           (sel_ntx),
    .ptr_lifetime      (sel_lifetime),
    .ptr_advance       (sel_advance),
    .ptr_advance_index (sel_advance_index),
    .op_block          (op_block),
    .walk_busy         (agr_busy),
    .pick_hold         (setup_ahead),
    .retry_write       (retry_write),
    .retry_index       (retry_index),
    .retry_valid       (retry_valid),
    .retry_sn          (retry_sn),
    .retry_release     (retry_release),
    .rt_valid          (rt_valid),
    .rt_ready          (rt_ready),
    .rt_agreement      (rt_agreement),
    .rt_slot           (rt_slot),
    .fifo_live         (fifo_live),
    .fifo_agreement    (fifo_agreement),
    .fifo_slot         (fifo_slot),
    .fifo_flag         (fifo_flag),
    .flag_set          (flag_set),
    .entry_present     (entry_present),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_agreement      (rd_agreement),
    .rd_slot           (rd_slot),
    .rd_tag            (rd_tag),
    .ret_valid         (ret_valid),
    .ret_tag           (ret_tag),
    .ret_record        (ret_record),
    .credit            (credit),
    .agg_valid         (offer_valid),
    .agg_data          (offer_data),
    .late_valid        (late_valid),
    .late_ready        (late_ready),
    .late_slot         (late_slot),
    .complete_valid    (complete_valid),
    .complete_ready    (complete_ready),
    .complete_agreement (complete_agreement),
    .complete_slot     (complete_slot),
    .complete_entry    (complete_entry),
    .complete_skip     (complete_skip),
    .complete_done     (complete_done),
    .query_index       (flush_query),
    .query_busy        (query_busy),
    .credits_free      (credits_free),
    .credits_in_flight (credits_in_flight),
    .ev_offer          (ev_offer),
    .ev_retry_offer    (ev_retry_offer),
    .ev_credit_error   (ev_credit_error)
  );

  // The offer outputs are gated by the reset synchronizer's port copy, which changes only on a clock edge.
  assign agg_valid = offer_valid & core_port_rst_n;
  assign agg_data = offer_data;
  assign agg_flush = ~core_port_rst_n;

  // RELEASE
  baqm_release u_release (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .port_rst_n        (core_port_rst_n),
    .scan_en           (scan_en),
    .walk_valid        (walk_valid),
    .walk_ready        (walk_ready),
    .walk_slots        (walk_slots),
    .late_valid        (late_valid),
    .late_ready        (late_ready),
    .late_slot         (late_slot),
    .late_reserve      (late_reserve),
    .late_free         (late_free),
    .refuse_valid      (refuse_valid),
    .refuse_ready      (refuse_ready),
    .refuse_handle     (refuse_handle),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_data          (rel_data),
    .count_acked       (count_acked),
    .count_lifetime    (count_lifetime),
    .count_retry_limit (count_retry_limit),
    .count_flushed     (count_flushed)
  );

  // AGREEMENT COMMANDS
  logic flush_blocked;

  assign flush_blocked = agr_busy[flush_query] | query_busy | enq_query_busy
                       | (hold_valid & (hold_index == flush_query));

  baqm_agreement_ctrl u_agreement_ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_opcode      (cmd_opcode),
    .cmd_index       (cmd_index),
    .cmd_station     (cmd_station),
    .cmd_tid         (cmd_tid),
    .cmd_window_size (cmd_window_size),
    .cmd_retry_limit (cmd_retry_limit),
    .cmd_lifetime    (cmd_lifetime),
    .cmd_ssn         (cmd_ssn),
    .cmd_done        (cmd_done),
    .cmd_result      (cmd_result),
    .cam_set         (cam_set),
    .cam_clear       (cam_clear),
    .cam_index       (cam_index),
    .cam_station     (cam_station),
    .cam_tid         (cam_tid),
    .cam_dup         (cam_dup),
    .state_index     (state_index),
    .state_value     (state_value),
    .tear_valid      (tear_valid),
    .tear_index      (tear_index),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_kind        (cfg_kind),
    .cfg_index       (cfg_index),
    .cfg_ssn         (cfg_ssn),
    .cfg_window_size (cfg_window_size),
    .cfg_retry_limit (cfg_retry_limit),
    .cfg_lifetime    (cfg_lifetime),
    .cfg_done        (cfg_done),
    .flush_query     (flush_query),
    .flush_blocked   (flush_blocked)
  );

  // REGISTERS AND RING
  logic        xfer_req;
  logic        xfer_write;
  logic [15:0] xfer_address;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic [1:0]  xfer_status;
  logic        core_reset_seen;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        answer_valid;
  logic [31:0] answer_rdata;
  logic [1:0]  answer_status;

  baqm_core_regs u_core_regs (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .xfer_req            (xfer_req),
    .xfer_write          (xfer_write),
    .xfer_address        (xfer_address),
    .xfer_wdata          (xfer_wdata),
    .xfer_ack            (xfer_ack),
    .xfer_rdata          (xfer_rdata),
    .xfer_status         (xfer_status),
    .core_reset_seen     (core_reset_seen),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_opcode          (cmd_opcode),
    .cmd_index           (cmd_index),
    .cmd_station         (cmd_station),
    .cmd_tid             (cmd_tid),
    .cmd_window_size     (cmd_window_size),
    .cmd_retry_limit     (cmd_retry_limit),
    .cmd_lifetime        (cmd_lifetime),
    .cmd_ssn             (cmd_ssn),
    .cmd_done            (cmd_done),
    .cmd_result          (cmd_result),
    .agr_select          (agr_select),
    .agr_window          (agr_window),
    .agr_queue           (agr_queue),
    .credits_free        (credits_free),
    .credits_in_flight   (credits_in_flight),
    .ev_enq_accepted     (ev_enq_accepted),
    .ev_enq_refused_miss (ev_enq_refused_miss),
    .ev_enq_refused_full (ev_enq_refused_full),
    .ev_ba_accepted      (ev_ba_accepted),
    .ev_ba_miss          (ev_ba_miss),
    .ev_ba_error         (ev_ba_error),
    .ev_offer            (ev_offer),
    .ev_retry_offer      (ev_retry_offer),
    .ev_credit_error     (ev_credit_error),
    .ev_sent_error       (ev_sent_error),
    .count_acked         (count_acked),
    .count_lifetime      (count_lifetime),
    .count_retry_limit   (count_retry_limit),
    .count_flushed       (count_flushed)
  );

  baqm_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .port_rst_n     (ring_port_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .answer_valid   (answer_valid),
    .answer_rdata   (answer_rdata),
    .answer_status  (answer_status)
  );

  baqm_regs u_regs (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .answer_valid    (answer_valid),
    .answer_rdata    (answer_rdata),
    .answer_status   (answer_status),
    .core_rst_n      (core_rst_n),
    .core_reset_seen (core_reset_seen),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_address    (xfer_address),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .xfer_status     (xfer_status)
  );

endmodule
