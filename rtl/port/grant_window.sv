// Keeps the next GRANT_LOOKAHEAD grants (the window) and up to as many again
// behind them (the read-ahead) in 2 * GRANT_LOOKAHEAD entries, and matches
// the first word of each burst against the window in one cycle. Each entry
// holds its bounds start - guard and start + guard, so the compare is two
// signed differences an entry. A grant that leaves is only marked, and marked
// entries retire one a cycle from position 0, handing their state updates to
// the state banks. They stay ahead of the live entries, so the window is the
// first GRANT_LOOKAHEAD live entries wherever they stand.
module grant_window #(
  parameter int GRANT_LOOKAHEAD = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // PHY word at the input registers
  input  logic                            word_valid,
  input  logic                            word_start,
  input  logic                            word_end,
  input  logic [31:0]                     word_time,
  input  logic [31:0]                     phy_time,

  // refill from the schedule
  input  logic                            refill_valid,
  input  logic [31:0]                     refill_lower,
  input  logic [31:0]                     refill_upper,
  input  logic [13:0]                     refill_alloc_id,
  input  logic [8:0]                      refill_index,
  input  logic [16:0]                     refill_size,
  input  logic                            refill_dbru,
  input  logic                            refill_continuation,
  input  logic                            refill_overlapped,
  output logic                            refill_take,

  // allocation tracking
  input  logic                            take,
  input  logic                            take_cut,
  input  logic                            end_current,
  input  logic                            alloc_open,
  output logic                            arrival_matched,
  output logic                            next_continuation,
  output logic [13:0]                     next_alloc_id,
  output logic [8:0]                      next_index,
  output logic                            next_dbru,
  output logic                            next_overlapped,
  output logic [13:0]                     current_alloc_id,
  output logic [8:0]                      current_index,
  output logic [16:0]                     current_size,
  output logic                            current_dbru,
  output logic                            current_overlapped,

  // speculative state read for a DBRu in the first word
  output logic                            oldest_dbru,
  output logic [8:0]                      oldest_index,
  output logic                            match_valid,
  output logic                            match_oldest,

  // state updates
  output logic                            head_op_valid,
  output logic                            head_op_missing,
  output logic [8:0]                      head_op_index,
  output logic                            head_op_overlap,
  input  logic                            head_op_taken,
  output logic [2*GRANT_LOOKAHEAD-1:0][8:0] entry_index,
  output logic [2*GRANT_LOOKAHEAD-1:0]      entry_missing,
  output logic [2*GRANT_LOOKAHEAD-1:0]      entry_ended,
  output logic [2*GRANT_LOOKAHEAD-1:0]      entry_overlapped,
  output logic [2*GRANT_LOOKAHEAD-1:0]      started_upto,
  output logic [2*GRANT_LOOKAHEAD-1:0]      started_upto_late,
  input  logic [2*GRANT_LOOKAHEAD-1:0]      absorb,

  // status events
  output logic                            ev_matched,
  output logic                            ev_early,
  output logic                            ev_late,
  output logic [2:0]                      ev_missing,
  output logic [1:0]                      ev_overlaps
);

  localparam int WINDOW = GRANT_LOOKAHEAD;
  localparam int DEPTH  = 2 * GRANT_LOOKAHEAD;
  localparam int COUNT  = $clog2(DEPTH + 1);

  // Times wrap, so a is before b when a - b is negative as a signed number.
  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    return signed'(a - b) < 0;
  endfunction

  // Entry fields
  logic [DEPTH-1:0][31:0] lower;
  logic [DEPTH-1:0][31:0] upper;
  logic [DEPTH-1:0][13:0] alloc_id;
  logic [DEPTH-1:0][8:0]  index;
  logic [DEPTH-1:0][16:0] size;
  logic [DEPTH-1:0]       dbru;
  logic [DEPTH-1:0]       continuation;

  // Entry status
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] matched;
  logic [DEPTH-1:0] missing;
  logic [DEPTH-1:0] ended;
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] overlapped;
  logic [DEPTH-1:0] occupied;

  assign occupied = live | matched | missing | ended | done;

  // Burst tracking for expiry and overlap
  logic        arrival;
  logic        burst_open;
  logic        burst_seen;
  logic [31:0] last_time;
  logic        burst_overlap;
  logic        late_credit;

  assign arrival       = word_valid & word_start;
  assign burst_overlap = burst_seen & !precedes(last_time, word_time);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      burst_seen <= 1'b0;
    end else if (word_valid) begin
      burst_open <= (word_start | burst_open) & !word_end;
      burst_seen <= burst_seen | word_start;
    end
  end

  logic last_time_clk;

  clock_gate u_last_time_gate (
    .clk         (clk),
    .enable      (word_valid & (word_start | burst_open)),
    .test_enable (scan_en),
    .gated_clk   (last_time_clk)
  );

  always_ff @(posedge last_time_clk) begin
    last_time <= word_time;
  end

  // The window: live slots with fewer than WINDOW live slots before them.
  // Live slots are contiguous, so that is a live slot whose slot WINDOW
  // places earlier is not live.
  logic [DEPTH-1:0] in_window;

  for (genvar i = 0; i < DEPTH; i++) begin : g_window
    if (i < WINDOW) begin : g_front
      assign in_window[i] = live[i];
    end else begin : g_back
      assign in_window[i] = live[i] & !live[i-WINDOW];
    end
  end

  // Arrival compare
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] hit;

  assign candidate = in_window & ~continuation;

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign hit[i] = candidate[i] & !precedes(word_time, lower[i]) & !precedes(upper[i], word_time);
  end

  // Oldest match wins, older live grants are skipped
  logic [DEPTH-1:0] winner;
  logic [DEPTH-1:0] skip;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] first_live;
  logic             any_hit;

  assign any_hit = |hit;

  always_comb begin
    logic hit_seen;
    logic candidate_seen;
    logic live_seen;
    hit_seen       = 1'b0;
    candidate_seen = 1'b0;
    live_seen      = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      winner[i]      = hit[i] & !hit_seen;
      hit_seen       = hit_seen | hit[i];
      skip[i]        = live[i] & !hit_seen & any_hit;
      oldest[i]      = candidate[i] & !candidate_seen;
      candidate_seen = candidate_seen | candidate[i];
      first_live[i]  = live[i] & !live_seen;
      live_seen      = live_seen | live[i];
    end
  end

  assign arrival_matched = arrival & any_hit;

  // Head expiry on PHY time. The head is the first live entry, which need
  // not stand in position 0 while marked entries still wait to retire, so
  // every position has its compare. Only a continuation that the allocation
  // in progress can still take is kept back, so that a long or overrunning
  // burst does not hold the grants of other ONUs in the window.
  logic [DEPTH-1:0] passed;
  logic             head_continuation;
  logic             expire;
  logic [DEPTH-1:0] expire_head;

  for (genvar i = 0; i < DEPTH; i++) begin : g_expiry
    assign passed[i] = precedes(upper[i], phy_time);
  end

  assign head_continuation = |(first_live & continuation);
  assign expire            = |(first_live & passed) & !(alloc_open & head_continuation) & !arrival;
  assign expire_head = expire ? first_live : '0;

  // Grants that begin an allocation this cycle
  logic [DEPTH-1:0] win_select;
  logic [DEPTH-1:0] take_select;
  logic [DEPTH-1:0] start_select;
  logic [DEPTH-1:0] skip_select;
  logic             start_cut;

  assign win_select   = arrival ? winner : '0;
  assign take_select  = take ? first_live : '0;
  assign start_select = win_select | take_select;
  assign skip_select  = arrival ? skip : '0;
  assign start_cut    = arrival ? word_end : take_cut;

  // Status before the shift
  logic [DEPTH-1:0] live_marked;
  logic [DEPTH-1:0] matched_marked;
  logic [DEPTH-1:0] missing_marked;
  logic [DEPTH-1:0] ended_marked;
  logic [DEPTH-1:0] done_marked;
  logic [DEPTH-1:0] overlapped_marked;
  logic [DEPTH-1:0] ending;

  assign ending            = end_current ? matched : '0;
  assign live_marked       = live & ~start_select & ~skip_select & ~expire_head;
  assign matched_marked    = (matched & ~ending) | (start_select & ~dbru & ~{DEPTH{start_cut}});
  assign ended_marked      = (ended & ~absorb) | ending | (start_select & ~dbru & {DEPTH{start_cut}});
  assign missing_marked    = (missing & ~absorb) | skip_select | expire_head;
  assign done_marked       = done | (absorb & (missing | ended)) | (start_select & dbru);
  assign overlapped_marked = overlapped | (burst_overlap ? win_select : '0);

  // Retire the head, refill at the first free place
  logic             retire;
  logic [DEPTH-1:0] occupied_after;
  logic [DEPTH-1:0] refill_at;

  assign retire      = done[0] | ((missing[0] | ended[0]) & head_op_taken);
  assign refill_take = refill_valid & !occupied[DEPTH-1];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1)
        occupied_after[i] = occupied[i] & !retire;
      else
        occupied_after[i] = retire ? occupied[i+1] : occupied[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0)
        refill_at[i] = refill_take & !occupied_after[i];
      else
        refill_at[i] = refill_take & !occupied_after[i] & occupied_after[i-1];
    end
  end

  // Status registers
  logic [DEPTH-1:0] live_next;
  logic [DEPTH-1:0] matched_next;
  logic [DEPTH-1:0] missing_next;
  logic [DEPTH-1:0] ended_next;
  logic [DEPTH-1:0] done_next;
  logic [DEPTH-1:0] overlapped_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (retire && i < DEPTH - 1) begin
        live_next[i]       = live_marked[i+1];
        matched_next[i]    = matched_marked[i+1];
        missing_next[i]    = missing_marked[i+1];
        ended_next[i]      = ended_marked[i+1];
        done_next[i]       = done_marked[i+1];
        overlapped_next[i] = overlapped_marked[i+1];
      end else if (retire) begin
        live_next[i]       = 1'b0;
        matched_next[i]    = 1'b0;
        missing_next[i]    = 1'b0;
        ended_next[i]      = 1'b0;
        done_next[i]       = 1'b0;
        overlapped_next[i] = 1'b0;
      end else begin
        live_next[i]       = live_marked[i];
        matched_next[i]    = matched_marked[i];
        missing_next[i]    = missing_marked[i];
        ended_next[i]      = ended_marked[i];
        done_next[i]       = done_marked[i];
        overlapped_next[i] = overlapped_marked[i];
      end
      if (refill_at[i]) begin
        live_next[i]       = 1'b1;
        overlapped_next[i] = refill_overlapped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live       <= '0;
      matched    <= '0;
      missing    <= '0;
      ended      <= '0;
      done       <= '0;
      overlapped <= '0;
    end else begin
      live       <= live_next;
      matched    <= matched_next;
      missing    <= missing_next;
      ended      <= ended_next;
      done       <= done_next;
      overlapped <= overlapped_next;
    end
  end

  // Entry fields move only on a retire or a refill
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] lower_in;
    logic [31:0] upper_in;
    logic [13:0] alloc_id_in;
    logic [8:0]  index_in;
    logic [16:0] size_in;
    logic        dbru_in;
    logic        continuation_in;

    if (i == DEPTH - 1) begin : g_last
      assign lower_in        = refill_lower;
      assign upper_in        = refill_upper;
      assign alloc_id_in     = refill_alloc_id;
      assign index_in        = refill_index;
      assign size_in         = refill_size;
      assign dbru_in         = refill_dbru;
      assign continuation_in = refill_continuation;
    end else begin : g_inner
      assign lower_in        = refill_at[i] ? refill_lower : lower[i+1];
      assign upper_in        = refill_at[i] ? refill_upper : upper[i+1];
      assign alloc_id_in     = refill_at[i] ? refill_alloc_id : alloc_id[i+1];
      assign index_in        = refill_at[i] ? refill_index : index[i+1];
      assign size_in         = refill_at[i] ? refill_size : size[i+1];
      assign dbru_in         = refill_at[i] ? refill_dbru : dbru[i+1];
      assign continuation_in = refill_at[i] ? refill_continuation : continuation[i+1];
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (refill_at[i] | (retire & (i < DEPTH - 1))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] lower_q;
    logic [31:0] upper_q;
    logic [13:0] alloc_id_q;
    logic [8:0]  index_q;
    logic [16:0] size_q;
    logic        dbru_q;
    logic        continuation_q;

    always_ff @(posedge entry_clk) begin
      lower_q        <= lower_in;
      upper_q        <= upper_in;
      alloc_id_q     <= alloc_id_in;
      index_q        <= index_in;
      size_q         <= size_in;
      dbru_q         <= dbru_in;
      continuation_q <= continuation_in;
    end

    assign lower[i]        = lower_q;
    assign upper[i]        = upper_q;
    assign alloc_id[i]     = alloc_id_q;
    assign index[i]        = index_q;
    assign size[i]         = size_q;
    assign dbru[i]         = dbru_q;
    assign continuation[i] = continuation_q;
  end

  // Grant whose allocation is in progress
  logic        current_clk;
  logic [13:0] select_alloc_id;
  logic [8:0]  select_index;
  logic [16:0] select_size;
  logic        select_dbru;
  logic        select_overlapped;

  always_comb begin
    select_alloc_id   = '0;
    select_index      = '0;
    select_size       = '0;
    select_dbru       = 1'b0;
    select_overlapped = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      select_alloc_id   = select_alloc_id | (start_select[i] ? alloc_id[i] : '0);
      select_index      = select_index | (start_select[i] ? index[i] : '0);
      select_size       = select_size | (start_select[i] ? size[i] : '0);
      select_dbru       = select_dbru | (start_select[i] & dbru[i]);
      select_overlapped = select_overlapped | (start_select[i] & overlapped_marked[i]);
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (|start_select),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_alloc_id   <= select_alloc_id;
    current_index      <= select_index;
    current_size       <= select_size;
    current_dbru       <= select_dbru;
    current_overlapped <= select_overlapped;
  end

  // First live grant, for a continuation
  always_comb begin
    next_continuation = 1'b0;
    next_alloc_id     = '0;
    next_index        = '0;
    next_dbru         = 1'b0;
    next_overlapped   = 1'b0;
    oldest_dbru       = 1'b0;
    oldest_index      = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_continuation = next_continuation | (first_live[i] & continuation[i]);
      next_alloc_id     = next_alloc_id | (first_live[i] ? alloc_id[i] : '0);
      next_index        = next_index | (first_live[i] ? index[i] : '0);
      next_dbru         = next_dbru | (first_live[i] & dbru[i]);
      next_overlapped   = next_overlapped | (first_live[i] & overlapped[i]);
      oldest_dbru       = oldest_dbru | (oldest[i] & dbru[i]);
      oldest_index      = oldest_index | (oldest[i] ? index[i] : '0);
    end
  end

  // Head update and pending entries for the state banks
  assign head_op_valid    = missing[0] | ended[0];
  assign head_op_missing  = missing[0];
  assign head_op_index    = index[0];
  assign head_op_overlap  = overlapped[0];
  assign entry_index      = index;
  assign entry_missing    = missing;
  assign entry_ended      = ended;
  assign entry_overlapped = overlapped;

  // Entries at or before the grant that began an allocation, one and two
  // edges later. A DBRu update takes in only these, because a later burst
  // can mark a younger grant of the same index while its read is in flight.
  logic [DEPTH-1:0] start_upto;
  logic [DEPTH-1:0] started_upto_q;
  logic [DEPTH-1:0] started_upto_late_q;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      seen          = seen | start_select[i];
      start_upto[i] = seen;
    end
  end

  always_ff @(posedge clk) begin
    started_upto_q      <= retire ? start_upto >> 1 : start_upto;
    started_upto_late_q <= retire ? started_upto_q >> 1 : started_upto_q;
  end

  assign started_upto      = started_upto_q;
  assign started_upto_late = started_upto_late_q;

  // Classification
  logic [2:0] skip_count;

  always_comb begin
    skip_count = 3'(expire);
    for (int i = 0; i < DEPTH; i++)
      skip_count = skip_count + 3'(skip_select[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_credit  <= 1'b0;
      match_valid  <= 1'b0;
      match_oldest <= 1'b0;
      ev_matched   <= 1'b0;
      ev_early     <= 1'b0;
      ev_late      <= 1'b0;
      ev_missing   <= 3'd0;
      ev_overlaps  <= 2'd0;
    end else begin
      if (arrival)
        late_credit <= 1'b0;
      else if (expire)
        late_credit <= 1'b1;
      match_valid  <= arrival_matched;
      match_oldest <= arrival & |(winner & oldest);
      ev_matched   <= arrival_matched;
      ev_early     <= arrival & !any_hit & !late_credit;
      ev_late      <= arrival & !any_hit & late_credit;
      ev_missing   <= skip_count;
      ev_overlaps  <= 2'(arrival & burst_overlap) + 2'(refill_take & refill_overlapped);
    end
  end

  // A matched burst takes its grant and every older live grant out of the
  // live set at the next edge, whatever else the window does in that cycle.
  logic [COUNT-1:0] live_count;
  logic [COUNT-1:0] leaving_count;

  always_comb begin
    live_count    = '0;
    leaving_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      live_count    = live_count + COUNT'(live[i]);
      leaving_count = leaving_count + COUNT'(win_select[i] | skip_select[i]);
    end
  end

  property match_leaves_in_one_cycle;
    @(posedge clk) disable iff (!rst_n)
      arrival_matched |=> live_count == $past(live_count - leaving_count + COUNT'(refill_take));
  endproperty

  assert property (match_leaves_in_one_cycle);

  // The window rule above rests on the slot order: occupied slots form a
  // prefix, and no marked slot follows a live one.
  logic order_broken;

  always_comb begin
    order_broken = 1'b0;
    for (int i = 0; i + 1 < DEPTH; i++)
      order_broken = order_broken | (!occupied[i] & occupied[i+1]) | (live[i] & occupied[i+1] & !live[i+1]);
  end

  // Status registers are unknown until the first reset, which the
  // four-state reset check leaves out on purpose, so only a known break fails.
  property slots_in_order;
    @(posedge clk) disable iff (!rst_n) order_broken !== 1'b1;
  endproperty

  assert property (slots_in_order);

endmodule
