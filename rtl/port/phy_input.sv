// Registers the PHY lane at the pins and follows each matched burst through
// its allocations by counting words against the grant sizes. Allocations
// start in half 1 and end in half 0 because the burst header takes half 0 of
// the first word and grants are whole words, so a word holds at most one
// boundary. The first word of a burst is classified one stage later, when
// the window has registered its match.
module phy_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // PHY lane pins
  input  logic [63:0] phy_data,
  input  logic        phy_valid,
  input  logic        phy_start,
  input  logic        phy_end,
  input  logic [31:0] phy_time,

  // word at the input registers
  output logic        word_valid,
  output logic        word_start,
  output logic        word_end,
  output logic [31:0] word_time,
  output logic [31:0] word_half1,
  output logic [23:0] staged_bufocc,

  // grant window
  input  logic        arrival_matched,
  input  logic        next_continuation,
  input  logic [13:0] next_alloc_id,
  input  logic        next_dbru,
  input  logic [13:0] current_alloc_id,
  input  logic [16:0] current_size,
  input  logic        current_dbru,
  output logic        take,
  output logic        take_cut,
  output logic        end_current,

  // lane to the header check
  output logic        lane_valid,
  output logic [63:0] lane_data,
  output logic        lane_burst_first,
  output logic        lane_burst_last,
  output logic [1:0]  lane_keep,
  output logic [1:0]  lane_alloc_first,
  output logic [1:0]  lane_alloc_last,
  output logic [13:0] lane_alloc_id0,
  output logic [13:0] lane_alloc_id1,
  output logic        lane_cut,
  output logic        alloc_open,

  // status events
  output logic        ev_words_dropped,
  output logic [1:0]  ev_bursts_short
);

  // Pin registers, with nothing in front of them
  logic        pin_valid;
  logic        pin_start;
  logic        pin_end;
  logic [31:0] pin_time;
  logic [63:0] pin_data;

  always_ff @(posedge clk) begin
    pin_valid <= phy_valid;
    pin_start <= phy_start;
    pin_end   <= phy_end;
    pin_time  <= phy_time;
    pin_data  <= phy_data;
  end

  assign word_valid = pin_valid & enable;
  assign word_start = pin_start;
  assign word_end   = pin_end;
  assign word_time  = pin_time;
  assign word_half1 = pin_data[31:0];

  // Allocation tracker
  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] ALLOC = 2'd1;
  localparam logic [1:0] TAIL  = 2'd2;

  logic [1:0]  track;
  logic [16:0] word_number;
  logic        second_word;
  logic        ends_here;

  assign ends_here  = (track == ALLOC) & (word_number == current_size);
  assign alloc_open = track == ALLOC;

  logic [1:0]  track_next;
  logic [16:0] number_next;
  logic        second_next;
  logic        present;
  logic        first;
  logic        last;
  logic [1:0]  keep;
  logic [1:0]  alloc_first;
  logic [1:0]  alloc_last;
  logic [13:0] alloc_id1;
  logic        cut_by_start;
  logic        cut_inside;

  always_comb begin
    track_next   = track;
    number_next  = word_number;
    second_next  = second_word;
    take         = 1'b0;
    take_cut     = 1'b0;
    end_current  = 1'b0;
    present      = 1'b0;
    first        = 1'b0;
    last         = 1'b0;
    keep         = 2'b00;
    alloc_first  = 2'b00;
    alloc_last   = 2'b00;
    alloc_id1    = current_alloc_id;
    cut_by_start = 1'b0;
    cut_inside   = 1'b0;

    if (word_valid && word_start) begin
      // A start inside a burst ends the burst before it.
      end_current  = track == ALLOC;
      cut_by_start = track == ALLOC;
      track_next   = IDLE;
      if (arrival_matched) begin
        present     = 1'b1;
        first       = 1'b1;
        last        = word_end;
        cut_inside  = word_end;
        number_next = 17'd1;
        second_next = 1'b1;
        track_next  = word_end ? IDLE : ALLOC;
      end
    end else if (word_valid && track == ALLOC) begin
      present        = 1'b1;
      keep[0]        = 1'b1;
      alloc_first[0] = second_word & current_dbru;
      alloc_last[0]  = ends_here;
      if (ends_here) begin
        end_current = 1'b1;
        if (next_continuation) begin
          take           = 1'b1;
          take_cut       = word_end;
          keep[1]        = !next_dbru;
          alloc_first[1] = !next_dbru;
          alloc_last[1]  = word_end;
          alloc_id1      = next_alloc_id;
          last           = word_end;
          cut_inside     = word_end;
          number_next    = 17'd1;
          second_next    = 1'b1;
          track_next     = word_end ? IDLE : ALLOC;
        end else begin
          last       = 1'b1;
          track_next = word_end ? IDLE : TAIL;
        end
      end else begin
        keep[1]       = 1'b1;
        alloc_last[1] = word_end;
        last          = word_end;
        cut_inside    = word_end;
        end_current   = word_end;
        number_next   = word_number + 17'd1;
        second_next   = 1'b0;
        track_next    = word_end ? IDLE : ALLOC;
      end
    end else if (word_valid && word_end) begin
      track_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track            <= IDLE;
      word_number      <= 17'd0;
      second_word      <= 1'b0;
      ev_words_dropped <= 1'b0;
      ev_bursts_short  <= 2'd0;
    end else begin
      track            <= track_next;
      word_number      <= number_next;
      second_word      <= second_next;
      ev_words_dropped <= word_valid & !present;
      ev_bursts_short  <= 2'(cut_by_start) + 2'(cut_inside);
    end
  end

  // Classified word
  logic        staged_valid;
  logic        staged_first;
  logic        staged_last;
  logic [1:0]  staged_keep;
  logic [1:0]  staged_alloc_first;
  logic [1:0]  staged_alloc_last;
  logic [63:0] staged_data;
  logic [13:0] staged_alloc_id0;
  logic [13:0] staged_alloc_id1;

  always_ff @(posedge clk) begin
    staged_data      <= pin_data;
    staged_alloc_id0 <= current_alloc_id;
    staged_alloc_id1 <= alloc_id1;
  end

  // A phy_start inside a burst ends the word before it, which is then in the
  // lane registers or held in the header check. Two stages on, the marker
  // meets that word in the hold stage, with the new burst's first word, if
  // any, on the lane.
  logic staged_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_cut <= 1'b0;
      lane_cut   <= 1'b0;
    end else begin
      staged_cut <= cut_by_start;
      lane_cut   <= staged_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid       <= 1'b0;
      staged_first       <= 1'b0;
      staged_last        <= 1'b0;
      staged_keep        <= 2'b00;
      staged_alloc_first <= 2'b00;
      staged_alloc_last  <= 2'b00;
    end else begin
      staged_valid       <= present;
      staged_first       <= first;
      staged_last        <= last;
      staged_keep        <= keep;
      staged_alloc_first <= alloc_first;
      staged_alloc_last  <= alloc_last;
    end
  end

  // Lane registers. Half 1 of a first word takes the grant that the window
  // registered with the match, which stays in place for this cycle because
  // no allocation ends in its second word.
  assign staged_bufocc = staged_data[31:8];

  always_ff @(posedge clk) begin
    lane_data      <= staged_data;
    lane_alloc_id0 <= staged_alloc_id0;
    lane_alloc_id1 <= staged_first ? current_alloc_id : staged_alloc_id1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid       <= 1'b0;
      lane_burst_first <= 1'b0;
      lane_burst_last  <= 1'b0;
      lane_keep        <= 2'b00;
      lane_alloc_first <= 2'b00;
      lane_alloc_last  <= 2'b00;
    end else begin
      lane_valid       <= staged_valid;
      lane_burst_first <= staged_first;
      lane_burst_last  <= staged_last;
      if (staged_first) begin
        lane_keep        <= {!current_dbru, 1'b0};
        lane_alloc_first <= {!current_dbru, 1'b0};
        lane_alloc_last  <= {staged_last, 1'b0};
      end else begin
        lane_keep        <= staged_keep;
        lane_alloc_first <= staged_alloc_first;
        lane_alloc_last  <= staged_alloc_last;
      end
    end
  end

endmodule
