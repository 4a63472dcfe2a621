// Takes each DBRu out of half 1 of its word, checks its CRC-8, reads the
// state word and registers the report. A DBRu in the first word of a burst is
// read speculatively for the oldest window entry while the compare runs, and
// read again one cycle later when another entry wins or when the speculative
// read gave way to a queued update of its bank. A report that the top
// refuses marks its index pending, and pending indexes are reported again
// from their state words, lowest index first, whenever no new report is due.
module dbru_extract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // words at the input and classified registers
  input  logic        word_first,
  input  logic [31:0] word_half1,
  input  logic [23:0] staged_bufocc,

  // grant window
  input  logic        oldest_dbru,
  input  logic [8:0]  oldest_index,
  input  logic        take_dbru,
  input  logic [8:0]  next_index,
  input  logic        next_overlapped,
  input  logic        match_valid,
  input  logic        match_oldest,
  input  logic        current_dbru,
  input  logic [8:0]  current_index,
  input  logic        current_overlapped,

  // state banks
  output logic        update_read,
  output logic [8:0]  update_read_index,
  output logic        update_commit,
  output logic [23:0] update_bufocc,
  output logic        update_crc_error,
  output logic        update_overlap,
  output logic        update_late,
  input  logic [1:0]  bank_queued,
  input  logic        missed_before,
  output logic        repeat_req,
  output logic [8:0]  repeat_index,
  input  logic        repeat_ack,
  input  logic [23:0] repeat_bufocc,
  input  logic        repeat_crc_error,
  input  logic        repeat_missed,

  // report to the top
  output logic        report_valid,
  output logic [8:0]  report_index,
  output logic [23:0] report_bufocc,
  output logic [3:0]  report_status,
  input  logic        report_ready,

  // status events
  output logic        ev_crc_error,
  output logic        ev_refused
);

  // CRC-8, x^8 + x^2 + x + 1, first byte and most significant bit first
  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'd0;
    for (int k = 23; k >= 0; k--) begin
      feedback = crc[7] ^ data[k];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  logic crc_ok_word;
  logic crc_ok_staged;

  assign crc_ok_word = crc8(word_half1[31:8]) == word_half1[7:0];

  always_ff @(posedge clk) begin
    crc_ok_staged <= crc_ok_word;
  end

  // Read requests. The resolved read of a first word (edge 3) and a
  // continuation read (edge 2) never come together, because no allocation
  // ends in the second word of a burst. A speculative read gives way to
  // either, and to a queued update of its bank, since a read for a grant that
  // the burst skips would take that update's cycle. The resolved read then
  // follows one cycle later. Each state bank takes a read in every cycle and
  // DBRu reads go first, so a resolved read never waits.
  logic        speculative_issued;
  logic        speculative_request;
  logic        continuation_request;
  logic        resolved_request;
  logic        definite_request;
  logic        new_request;
  logic [8:0]  new_index;
  logic [23:0] new_bufocc;
  logic        new_crc_ok;
  logic        new_overlap;

  assign speculative_request  = word_first & oldest_dbru & !bank_queued[oldest_index[0]];
  assign continuation_request = take_dbru;
  assign resolved_request     = match_valid & current_dbru & !(speculative_issued & match_oldest);
  assign definite_request     = continuation_request | resolved_request;
  assign new_request          = speculative_request | definite_request;

  always_comb begin
    if (resolved_request) begin
      new_index   = current_index;
      new_bufocc  = staged_bufocc;
      new_crc_ok  = crc_ok_staged;
      new_overlap = current_overlapped;
    end else if (continuation_request) begin
      new_index   = next_index;
      new_bufocc  = word_half1[31:8];
      new_crc_ok  = crc_ok_word;
      new_overlap = next_overlapped;
    end else begin
      new_index   = oldest_index;
      new_bufocc  = word_half1[31:8];
      new_crc_ok  = crc_ok_word;
      new_overlap = 1'b0;
    end
  end

  // Read in flight
  logic        flight_valid;
  logic        flight_speculative;
  logic [8:0]  flight_index;
  logic [23:0] flight_bufocc;
  logic        flight_crc_ok;
  logic        flight_overlap;
  logic        flight_late;
  logic        commit;

  assign commit = flight_valid & (!flight_speculative | match_oldest);

  assign update_read       = new_request;
  assign update_read_index = new_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid       <= 1'b0;
      flight_speculative <= 1'b0;
      flight_late        <= 1'b0;
      speculative_issued <= 1'b0;
    end else begin
      flight_valid       <= new_request;
      flight_speculative <= new_request & !definite_request;
      flight_late        <= resolved_request;
      speculative_issued <= new_request & !definite_request;
    end
  end

  logic flight_clk;

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (new_request),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_index   <= new_index;
    flight_bufocc  <= new_bufocc;
    flight_crc_ok  <= new_crc_ok;
    flight_overlap <= new_overlap;
  end

  // Write back with the DBRu
  assign update_commit    = commit;
  assign update_bufocc    = flight_bufocc;
  assign update_crc_error = !flight_crc_ok;
  assign update_overlap   = flight_speculative ? current_overlapped : flight_overlap;
  assign update_late      = flight_late;

  // Repeated reports
  localparam logic [1:0] REPEAT_IDLE  = 2'd0;
  localparam logic [1:0] REPEAT_READ  = 2'd1;
  localparam logic [1:0] REPEAT_OFFER = 2'd2;

  logic [511:0] pending;
  logic [1:0]   repeat_state;
  logic         pending_found;
  logic [8:0]   pending_lowest;
  logic         repeat_deliver;

  // Lowest pending index, in groups of 16
  logic [31:0]      group_any;
  logic [31:0][3:0] group_lowest;
  logic [4:0]       group_first;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_any[g]    = |pending[g*16 +: 16];
      group_lowest[g] = 4'd0;
      for (int k = 15; k >= 0; k--) begin
        if (pending[g*16+k])
          group_lowest[g] = 4'(k);
      end
    end
    group_first = 5'd0;
    for (int g = 31; g >= 0; g--) begin
      if (group_any[g])
        group_first = 5'(g);
    end
  end

  assign pending_found  = |group_any;
  assign pending_lowest = {group_first, group_lowest[group_first]};

  assign repeat_req     = repeat_state == REPEAT_READ;
  assign repeat_deliver = repeat_ack & !commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_state <= REPEAT_IDLE;
    end else begin
      case (repeat_state)
        REPEAT_IDLE:
          if (pending_found && report_ready)
            repeat_state <= REPEAT_READ;
        REPEAT_READ:
          if (repeat_deliver)
            repeat_state <= REPEAT_OFFER;
          else if (repeat_ack)
            repeat_state <= REPEAT_IDLE;
        default:
          repeat_state <= REPEAT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (repeat_state == REPEAT_IDLE)
      repeat_index <= pending_lowest;
  end

  // Report register
  logic        report_load;
  logic        report_clk;
  logic [8:0]  report_index_in;
  logic [23:0] report_bufocc_in;
  logic [3:0]  report_status_in;

  assign report_load = commit | repeat_deliver;

  always_comb begin
    if (commit) begin
      report_index_in  = flight_index;
      report_bufocc_in = flight_bufocc;
      report_status_in = {missed_before, update_overlap, 1'b0, !flight_crc_ok};
    end else begin
      report_index_in  = repeat_index;
      report_bufocc_in = repeat_bufocc;
      report_status_in = {repeat_missed, 1'b0, 1'b1, repeat_crc_error};
    end
  end

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_load),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_index  <= report_index_in;
    report_bufocc <= report_bufocc_in;
    report_status <= report_status_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_refused   <= 1'b0;
    end else begin
      report_valid <= report_load;
      ev_crc_error <= commit & !flight_crc_ok;
      // A repeated report that is refused stays pending and is not counted again.
      ev_refused   <= report_valid & !report_ready & !report_status[1];
    end
  end

  // Pending marks: set by a refusal, cleared by a report that is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (report_valid) begin
      pending[report_index] <= !report_ready;
    end
  end

endmodule
