// Per-ID state of the 512 local indexes in two banks interleaved on the
// index LSB. After reset both banks are cleared in parallel, and until then
// the rest of the partition stays in reset. Updates come from the head of the
// grant window through a queue in each bank, and DBRu updates come straight
// from the DBRu path. Plain reads (state_ port and repeated reports) wait for
// a free read port and are tried again if an older update of their word is
// still pending, so they always return the newest word.
module alloc_state #(
  parameter int WINDOW_SLOTS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  output logic                            init_done,

  // DBRu read-modify-write
  input  logic                            dbru_read,
  input  logic [8:0]                      dbru_read_index,
  input  logic                            dbru_commit,
  input  logic [23:0]                     dbru_bufocc,
  input  logic                            dbru_crc_error,
  input  logic                            dbru_overlap,
  input  logic                            dbru_late,
  output logic                            dbru_missed_before,
  output logic [1:0]                      bank_queued,

  // updates from the grant window
  input  logic                            head_op_valid,
  input  logic                            head_op_missing,
  input  logic [8:0]                      head_op_index,
  input  logic                            head_op_overlap,
  output logic                            head_op_taken,
  input  logic [WINDOW_SLOTS-1:0][8:0] entry_index,
  input  logic [WINDOW_SLOTS-1:0]      entry_missing,
  input  logic [WINDOW_SLOTS-1:0]      entry_ended,
  input  logic [WINDOW_SLOTS-1:0]      entry_overlapped,
  input  logic [WINDOW_SLOTS-1:0]      started_upto,
  input  logic [WINDOW_SLOTS-1:0]      started_upto_late,
  output logic [WINDOW_SLOTS-1:0]      absorb,

  // repeated reports
  input  logic                            repeat_req,
  input  logic [8:0]                      repeat_index,
  output logic                            repeat_ack,
  output logic [23:0]                     repeat_bufocc,
  output logic                            repeat_crc_error,
  output logic                            repeat_missed,

  // state read port
  input  logic                            state_req,
  input  logic [8:0]                      state_index,
  output logic                            state_ack,
  output logic [63:0]                     state_data
);

  localparam int DEPTH = WINDOW_SLOTS;

  // Clear after reset
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clearing      <= clear_address != 8'hff;
      clear_address <= clear_address + 8'd1;
    end
  end

  assign init_done = !clearing;

  // DBRu read in flight
  logic       dbru_data;
  logic [8:0] dbru_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      dbru_data <= 1'b0;
    else
      dbru_data <= dbru_read;
  end

  always_ff @(posedge clk) begin
    dbru_index <= dbru_read_index;
  end

  // Window entries with an update still to hand over, older than the DBRu's
  // own grant. A read issued at edge 3 commits two edges after its match.
  logic [DEPTH-1:0] entry_pending;
  logic [DEPTH-1:0] entry_older;
  logic [DEPTH-1:0] window_hit;
  logic [4:0]       window_missing_add;
  logic [4:0]       window_overlap_add;
  logic             window_newest_valid;
  logic             window_newest_missing;

  assign entry_pending = entry_missing | entry_ended;
  assign entry_older   = dbru_late ? started_upto_late : started_upto;

  always_comb begin
    window_missing_add    = 5'd0;
    window_overlap_add    = 5'd0;
    window_newest_valid   = 1'b0;
    window_newest_missing = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      window_hit[i]      = entry_pending[i] & entry_older[i] & (entry_index[i] == dbru_index);
      window_missing_add = window_missing_add + 5'(window_hit[i] & entry_missing[i]);
      window_overlap_add = window_overlap_add + 5'(window_hit[i] & entry_ended[i] & entry_overlapped[i]);
      if (window_hit[i]) begin
        window_newest_valid   = 1'b1;
        window_newest_missing = entry_missing[i];
      end
    end
  end

  assign absorb = (dbru_data & dbru_commit) ? window_hit : '0;

  // Plain reads, state_ port first
  logic       state_waiting;
  logic [8:0] state_index_held;
  logic       plain_data;
  logic       plain_from_state;
  logic [8:0] plain_index_held;
  logic       plain_request;
  logic [8:0] plain_index;
  logic       plain_issue;
  logic       plain_conflict;
  logic       plain_done;
  logic [63:0] plain_word;

  assign plain_request = init_done & !plain_data & (state_waiting | repeat_req);
  assign plain_index   = state_waiting ? state_index_held : repeat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_waiting <= 1'b0;
      plain_data    <= 1'b0;
    end else begin
      if (state_req)
        state_waiting <= 1'b1;
      else if (plain_done && plain_from_state)
        state_waiting <= 1'b0;
      plain_data <= plain_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (state_req)
      state_index_held <= state_index;
    if (plain_issue) begin
      plain_from_state <= state_waiting;
      plain_index_held <= plain_index;
    end
  end

  // Banks
  logic [1:0]       bank_missed_before;
  logic [1:0]       bank_full;
  logic [1:0]       bank_plain_issue;
  logic [1:0]       bank_queue_hit;
  logic [1:0][63:0] bank_word;

  assign head_op_taken = head_op_valid & init_done & !bank_full[head_op_index[0]];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    state_bank u_bank (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .clearing              (clearing),
      .clear_address         (clear_address),
      .dbru_read             (dbru_read & (dbru_read_index[0] == 1'(b))),
      .dbru_read_address     (dbru_read_index[8:1]),
      .dbru_data             (dbru_data & (dbru_index[0] == 1'(b))),
      .dbru_address          (dbru_index[8:1]),
      .dbru_commit           (dbru_commit),
      .dbru_bufocc           (dbru_bufocc),
      .dbru_crc_error        (dbru_crc_error),
      .dbru_overlap          (dbru_overlap),
      .window_missing_add    (window_missing_add),
      .window_overlap_add    (window_overlap_add),
      .window_newest_valid   (window_newest_valid),
      .window_newest_missing (window_newest_missing),
      .dbru_missed_before    (bank_missed_before[b]),
      .push                  (head_op_taken & (head_op_index[0] == 1'(b))),
      .push_address          (head_op_index[8:1]),
      .push_missing          (head_op_missing),
      .push_overlap          (head_op_overlap),
      .push_valid            (!absorb[0]),
      .full                  (bank_full[b]),
      .queued                (bank_queued[b]),
      .plain_request         (plain_request & (plain_index[0] == 1'(b))),
      .plain_address         (plain_index[8:1]),
      .plain_issue           (bank_plain_issue[b]),
      .plain_check_address   (plain_index_held[8:1]),
      .plain_queue_hit       (bank_queue_hit[b]),
      .read_word             (bank_word[b])
    );
  end

  assign dbru_missed_before = bank_missed_before[dbru_index[0]];
  assign plain_issue        = |bank_plain_issue;

  // A plain read that finds an older update of its word still pending is
  // dropped and issued again, so it never returns a stale word.
  always_comb begin
    plain_conflict = bank_queue_hit[plain_index_held[0]];
    for (int i = 0; i < DEPTH; i++)
      plain_conflict = plain_conflict | (entry_pending[i] & (entry_index[i] == plain_index_held));
  end

  assign plain_done       = plain_data & !plain_conflict;
  assign plain_word       = bank_word[plain_index_held[0]];
  assign repeat_ack       = plain_done & !plain_from_state;
  assign repeat_bufocc    = plain_word[23:0];
  assign repeat_crc_error = plain_word[48];
  assign repeat_missed    = plain_word[49];

  // State read result
  logic state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (plain_done & plain_from_state),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_data <= plain_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state_ack <= 1'b0;
    else
      state_ack <= plain_done & plain_from_state;
  end

endmodule
