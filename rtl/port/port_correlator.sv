// Upstream burst correlator partition for one PON port
module port_correlator #(
  parameter int GRANT_LOOKAHEAD = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // PHY lane
  input  logic [63:0]  phy_data,
  input  logic         phy_valid,
  input  logic         phy_start,
  input  logic         phy_end,
  input  logic [31:0]  phy_time,

  // downstream pass-through
  input  logic [143:0] ds_in,
  output logic [143:0] ds_out,

  // schedule writes
  input  logic         sched_valid,
  input  logic [7:0]   sched_index,
  input  logic [63:0]  sched_entry,
  input  logic         sched_last,
  output logic         sched_ready,

  // PON time and configuration
  input  logic [31:0]  pon_time,
  input  logic         pon_frame,
  input  logic [7:0]   cfg_guard,
  input  logic [15:0]  cfg_phy_latency,
  input  logic [7:0]   cfg_fec_ratio,

  // DBRu reports
  output logic         dbru_valid,
  output logic [8:0]   dbru_index,
  output logic [23:0]  dbru_bufocc,
  output logic [3:0]   dbru_status,
  input  logic         dbru_ready,

  // frames
  output logic [63:0]  frame_data,
  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [1:0]   frame_sop,
  output logic [1:0]   frame_eop,
  output logic         frame_error,
  output logic [13:0]  frame_alloc_id,

  // status counters
  input  logic         stat_read,
  input  logic [3:0]   stat_addr,
  output logic [15:0]  stat_data,

  // per-ID state reads
  input  logic         state_req,
  input  logic [8:0]   state_index,
  output logic         state_ack,
  output logic [63:0]  state_data,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // window slots: the window and its read-ahead
  localparam int DEPTH = 2 * GRANT_LOOKAHEAD;

  // Reset, registered once at the partition
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = 4'd0;

  // Front end
  logic        init_done;
  logic        word_valid;
  logic        word_start;
  logic        word_end;
  logic [31:0] word_time;
  logic [31:0] word_half1;
  logic [23:0] staged_bufocc;
  logic [31:0] phy_time_now;

  logic        take;
  logic        take_cut;
  logic        end_current;
  logic        arrival_matched;
  logic        next_continuation;
  logic [13:0] next_alloc_id;
  logic [8:0]  next_index;
  logic        next_dbru;
  logic        next_overlapped;
  logic [13:0] current_alloc_id;
  logic [8:0]  current_index;
  logic [16:0] current_size;
  logic        current_dbru;
  logic        current_overlapped;

  logic        lane_valid;
  logic [63:0] lane_data;
  logic        lane_burst_first;
  logic        lane_burst_last;
  logic [1:0]  lane_keep;
  logic [1:0]  lane_alloc_first;
  logic [1:0]  lane_alloc_last;
  logic [13:0] lane_alloc_id0;
  logic [13:0] lane_alloc_id1;
  logic        lane_cut;
  logic        alloc_open;

  logic        ev_words_dropped;
  logic [1:0]  ev_bursts_short;

  phy_input u_phy_input (
    .clk               (clk),
    .rst_n             (reset_n),
    .enable            (init_done),
    .phy_data          (phy_data),
    .phy_valid         (phy_valid),
    .phy_start         (phy_start),
    .phy_end           (phy_end),
    .phy_time          (phy_time),
    .word_valid        (word_valid),
    .word_start        (word_start),
    .word_end          (word_end),
    .word_time         (word_time),
    .word_half1        (word_half1),
    .staged_bufocc     (staged_bufocc),
    .arrival_matched   (arrival_matched),
    .next_continuation (next_continuation),
    .next_alloc_id     (next_alloc_id),
    .next_dbru         (next_dbru),
    .current_alloc_id  (current_alloc_id),
    .current_size      (current_size),
    .current_dbru      (current_dbru),
    .take              (take),
    .take_cut          (take_cut),
    .end_current       (end_current),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_burst_first  (lane_burst_first),
    .lane_burst_last   (lane_burst_last),
    .lane_keep         (lane_keep),
    .lane_alloc_first  (lane_alloc_first),
    .lane_alloc_last   (lane_alloc_last),
    .lane_alloc_id0    (lane_alloc_id0),
    .lane_alloc_id1    (lane_alloc_id1),
    .lane_cut          (lane_cut),
    .alloc_open        (alloc_open),
    .ev_words_dropped  (ev_words_dropped),
    .ev_bursts_short   (ev_bursts_short)
  );

  // Schedule banks
  logic        prefetch_valid;
  logic [31:0] prefetch_lower;
  logic [31:0] prefetch_upper;
  logic [13:0] prefetch_alloc_id;
  logic [8:0]  prefetch_index;
  logic [16:0] prefetch_size;
  logic        prefetch_dbru;
  logic        prefetch_continuation;
  logic        prefetch_overlapped;
  logic        prefetch_take;
  logic        ev_map_error;
  logic        ev_frame_without_map;

  sched_store u_sched_store (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .sched_valid           (sched_valid),
    .sched_index           (sched_index),
    .sched_entry           (sched_entry),
    .sched_last            (sched_last),
    .sched_ready           (sched_ready),
    .pon_time              (pon_time),
    .pon_frame             (pon_frame),
    .cfg_guard             (cfg_guard),
    .cfg_phy_latency       (cfg_phy_latency),
    .cfg_fec_ratio         (cfg_fec_ratio),
    .phy_time              (phy_time_now),
    .prefetch_valid        (prefetch_valid),
    .prefetch_lower        (prefetch_lower),
    .prefetch_upper        (prefetch_upper),
    .prefetch_alloc_id     (prefetch_alloc_id),
    .prefetch_index        (prefetch_index),
    .prefetch_size         (prefetch_size),
    .prefetch_dbru         (prefetch_dbru),
    .prefetch_continuation (prefetch_continuation),
    .prefetch_overlapped   (prefetch_overlapped),
    .prefetch_take         (prefetch_take),
    .ev_map_error          (ev_map_error),
    .ev_frame_without_map  (ev_frame_without_map)
  );

  // Grant window
  logic                  oldest_dbru;
  logic [8:0]            oldest_index;
  logic                  match_valid;
  logic                  match_oldest;
  logic                  head_op_valid;
  logic                  head_op_missing;
  logic [8:0]            head_op_index;
  logic                  head_op_overlap;
  logic                  head_op_taken;
  logic [DEPTH-1:0][8:0] entry_index;
  logic [DEPTH-1:0]      entry_missing;
  logic [DEPTH-1:0]      entry_ended;
  logic [DEPTH-1:0]      entry_overlapped;
  logic [DEPTH-1:0]      started_upto;
  logic [DEPTH-1:0]      started_upto_late;
  logic [DEPTH-1:0]      absorb;
  logic                  ev_matched;
  logic                  ev_early;
  logic                  ev_late;
  logic [2:0]            ev_missing;
  logic [1:0]            ev_overlaps;

  grant_window #(
    .GRANT_LOOKAHEAD (GRANT_LOOKAHEAD)
  ) u_grant_window (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_start          (word_start),
    .word_end            (word_end),
    .word_time           (word_time),
    .phy_time            (phy_time_now),
    .refill_valid        (prefetch_valid),
    .refill_lower        (prefetch_lower),
    .refill_upper        (prefetch_upper),
    .refill_alloc_id     (prefetch_alloc_id),
    .refill_index        (prefetch_index),
    .refill_size         (prefetch_size),
    .refill_dbru         (prefetch_dbru),
    .refill_continuation (prefetch_continuation),
    .refill_overlapped   (prefetch_overlapped),
    .refill_take         (prefetch_take),
    .take                (take),
    .take_cut            (take_cut),
    .end_current         (end_current),
    .alloc_open          (alloc_open),
    .arrival_matched     (arrival_matched),
    .next_continuation   (next_continuation),
    .next_alloc_id       (next_alloc_id),
    .next_index          (next_index),
    .next_dbru           (next_dbru),
    .next_overlapped     (next_overlapped),
    .current_alloc_id    (current_alloc_id),
    .current_index       (current_index),
    .current_size        (current_size),
    .current_dbru        (current_dbru),
    .current_overlapped  (current_overlapped),
    .oldest_dbru         (oldest_dbru),
    .oldest_index        (oldest_index),
    .match_valid         (match_valid),
    .match_oldest        (match_oldest),
    .head_op_valid       (head_op_valid),
    .head_op_missing     (head_op_missing),
    .head_op_index       (head_op_index),
    .head_op_overlap     (head_op_overlap),
    .head_op_taken       (head_op_taken),
    .entry_index         (entry_index),
    .entry_missing       (entry_missing),
    .entry_ended         (entry_ended),
    .entry_overlapped    (entry_overlapped),
    .started_upto        (started_upto),
    .started_upto_late   (started_upto_late),
    .absorb              (absorb),
    .ev_matched          (ev_matched),
    .ev_early            (ev_early),
    .ev_late             (ev_late),
    .ev_missing          (ev_missing),
    .ev_overlaps         (ev_overlaps)
  );

  // DBRu path
  logic        update_read;
  logic [8:0]  update_read_index;
  logic        update_commit;
  logic [23:0] update_bufocc;
  logic        update_crc_error;
  logic        update_overlap;
  logic        update_late;
  logic [1:0]  bank_queued;
  logic        missed_before;
  logic        repeat_req;
  logic [8:0]  repeat_index;
  logic        repeat_ack;
  logic [23:0] repeat_bufocc;
  logic        repeat_crc_error;
  logic        repeat_missed;
  logic        ev_crc_error;
  logic        ev_refused;

  dbru_extract u_dbru_extract (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .word_first         (word_valid & word_start),
    .word_half1         (word_half1),
    .staged_bufocc      (staged_bufocc),
    .oldest_dbru        (oldest_dbru),
    .oldest_index       (oldest_index),
    .take_dbru          (take & next_dbru),
    .next_index         (next_index),
    .next_overlapped    (next_overlapped),
    .match_valid        (match_valid),
    .match_oldest       (match_oldest),
    .current_dbru       (current_dbru),
    .current_index      (current_index),
    .current_overlapped (current_overlapped),
    .update_read        (update_read),
    .update_read_index  (update_read_index),
    .update_commit      (update_commit),
    .update_bufocc      (update_bufocc),
    .update_crc_error   (update_crc_error),
    .update_overlap     (update_overlap),
    .update_late        (update_late),
    .bank_queued        (bank_queued),
    .missed_before      (missed_before),
    .repeat_req         (repeat_req),
    .repeat_index       (repeat_index),
    .repeat_ack         (repeat_ack),
    .repeat_bufocc      (repeat_bufocc),
    .repeat_crc_error   (repeat_crc_error),
    .repeat_missed      (repeat_missed),
    .report_valid       (dbru_valid),
    .report_index       (dbru_index),
    .report_bufocc      (dbru_bufocc),
    .report_status      (dbru_status),
    .report_ready       (dbru_ready),
    .ev_crc_error       (ev_crc_error),
    .ev_refused         (ev_refused)
  );

  // Per-ID state
  alloc_state #(
    .WINDOW_SLOTS (DEPTH)
  ) u_alloc_state (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .dbru_read          (update_read),
    .dbru_read_index    (update_read_index),
    .dbru_commit        (update_commit),
    .dbru_bufocc        (update_bufocc),
    .dbru_crc_error     (update_crc_error),
    .dbru_overlap       (update_overlap),
    .dbru_late          (update_late),
    .dbru_missed_before (missed_before),
    .bank_queued        (bank_queued),
    .head_op_valid      (head_op_valid),
    .head_op_missing    (head_op_missing),
    .head_op_index      (head_op_index),
    .head_op_overlap    (head_op_overlap),
    .head_op_taken      (head_op_taken),
    .entry_index        (entry_index),
    .entry_missing      (entry_missing),
    .entry_ended        (entry_ended),
    .entry_overlapped   (entry_overlapped),
    .started_upto       (started_upto),
    .started_upto_late  (started_upto_late),
    .absorb             (absorb),
    .repeat_req         (repeat_req),
    .repeat_index       (repeat_index),
    .repeat_ack         (repeat_ack),
    .repeat_bufocc      (repeat_bufocc),
    .repeat_crc_error   (repeat_crc_error),
    .repeat_missed      (repeat_missed),
    .state_req          (state_req),
    .state_index        (state_index),
    .state_ack          (state_ack),
    .state_data         (state_data)
  );

  // Header check and frame staging
  logic        checked_valid;
  logic [63:0] checked_data;
  logic [1:0]  checked_sop;
  logic [1:0]  checked_eop;
  logic        checked_error;
  logic [13:0] checked_alloc_id;
  logic [1:0]  ev_hec_corrected;
  logic [1:0]  ev_hec_uncorrectable;
  logic [1:0]  ev_frames_forwarded;
  logic [1:0]  ev_frames_cut;
  logic [1:0]  ev_frames_dropped;

  header_check u_header_check (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .lane_valid           (lane_valid),
    .lane_data            (lane_data),
    .lane_burst_first     (lane_burst_first),
    .lane_burst_last      (lane_burst_last),
    .lane_keep            (lane_keep),
    .lane_alloc_first     (lane_alloc_first),
    .lane_alloc_last      (lane_alloc_last),
    .lane_alloc_id0       (lane_alloc_id0),
    .lane_alloc_id1       (lane_alloc_id1),
    .lane_cut             (lane_cut),
    .checked_valid        (checked_valid),
    .checked_data         (checked_data),
    .checked_sop          (checked_sop),
    .checked_eop          (checked_eop),
    .checked_error        (checked_error),
    .checked_alloc_id     (checked_alloc_id),
    .ev_hec_corrected     (ev_hec_corrected),
    .ev_hec_uncorrectable (ev_hec_uncorrectable)
  );

  frame_stage u_frame_stage (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .checked_valid       (checked_valid),
    .checked_data        (checked_data),
    .checked_sop         (checked_sop),
    .checked_eop         (checked_eop),
    .checked_error       (checked_error),
    .checked_alloc_id    (checked_alloc_id),
    .frame_data          (frame_data),
    .frame_valid         (frame_valid),
    .frame_sop           (frame_sop),
    .frame_eop           (frame_eop),
    .frame_error         (frame_error),
    .frame_alloc_id      (frame_alloc_id),
    .frame_ready         (frame_ready),
    .ev_frames_forwarded (ev_frames_forwarded),
    .ev_frames_cut       (ev_frames_cut),
    .ev_frames_dropped   (ev_frames_dropped)
  );

  ds_pass u_ds_pass (
    .clk    (clk),
    .ds_in  (ds_in),
    .ds_out (ds_out)
  );

  // Status counters, numbered as in the register map
  logic [15:0][2:0] events;

  assign events[0]  = 3'(ev_matched);
  assign events[1]  = ev_missing;
  assign events[2]  = 3'(ev_early);
  assign events[3]  = 3'(ev_late);
  assign events[4]  = 3'(ev_overlaps);
  assign events[5]  = 3'(ev_hec_corrected);
  assign events[6]  = 3'(ev_hec_uncorrectable);
  assign events[7]  = 3'(ev_crc_error);
  assign events[8]  = 3'(ev_refused);
  assign events[9]  = 3'(ev_frames_forwarded);
  assign events[10] = 3'(ev_frames_cut);
  assign events[11] = 3'(ev_frames_dropped);
  assign events[12] = 3'(ev_map_error);
  assign events[13] = 3'(ev_words_dropped);
  assign events[14] = 3'(ev_frame_without_map);
  assign events[15] = 3'(ev_bursts_short);

  status_counters u_status_counters (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .events    (events),
    .stat_read (stat_read),
    .stat_addr (stat_addr),
    .stat_data (stat_data)
  );

endmodule
