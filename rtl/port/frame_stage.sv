// Stages checked words in the 128-word two-port buffer and sends them on as
// frames, cut-through and in arrival order. A queue of frame descriptors
// gives each word its sop, eop, error and Alloc-ID as it is read, so the
// buffer holds data alone. When the buffer is full the frame being stored is
// closed on its last stored half, and a frame that finds no room is dropped.
module frame_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // checked words from the header check
  input  logic        checked_valid,
  input  logic [63:0] checked_data,
  input  logic [1:0]  checked_sop,
  input  logic [1:0]  checked_eop,
  input  logic        checked_error,
  input  logic [13:0] checked_alloc_id,

  // frame output
  output logic [63:0] frame_data,
  output logic        frame_valid,
  output logic [1:0]  frame_sop,
  output logic [1:0]  frame_eop,
  output logic        frame_error,
  output logic [13:0] frame_alloc_id,
  input  logic        frame_ready,

  // status events
  output logic [1:0]  ev_frames_forwarded,
  output logic [1:0]  ev_frames_cut,
  output logic [1:0]  ev_frames_dropped
);

  localparam int FRAMES = 16;

  // Buffer occupancy
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored_words;
  logic       room_one;
  logic       room_two;

  assign room_one = stored_words < 8'd128;
  assign room_two = stored_words < 8'd127;

  // Descriptor queue
  logic [3:0]  frame_head;
  logic [3:0]  frame_tail;
  logic [3:0]  frame_newest;
  logic [3:0]  frame_after;
  logic [4:0]  frame_count;
  logic        descriptor_free;
  logic [13:0] frame_ids          [FRAMES];
  logic        frame_start_half   [FRAMES];
  logic        frame_shared       [FRAMES];
  logic        frame_closed       [FRAMES];
  logic [6:0]  frame_end_address  [FRAMES];
  logic        frame_end_half     [FRAMES];
  logic        frame_cut          [FRAMES];

  assign frame_newest    = frame_tail - 4'd1;
  assign frame_after     = frame_head + 4'd1;
  assign descriptor_free = frame_count < 5'(FRAMES);

  // Write side
  logic writing;
  logic discarding;
  logic old_ends;
  logic old_stored;
  logic old_lost;
  logic new_starts;
  logic new_accepted;
  logic new_dropped;
  logic new_ends;
  logic buffer_write;

  // eop in half 0 always ends the frame that came before this word, and eop
  // in half 1 does too unless a frame starts in half 0.
  assign old_ends     = checked_eop[0] | (checked_eop[1] & !checked_sop[0]);
  assign old_stored   = checked_valid & writing & room_one;
  assign old_lost     = checked_valid & writing & !room_one;
  assign new_starts   = checked_valid & (|checked_sop);
  assign new_accepted = new_starts & descriptor_free & (checked_sop[1] ? room_two : room_one);
  assign new_dropped  = new_starts & !new_accepted;
  assign new_ends     = checked_sop[0] & checked_eop[1];
  assign buffer_write = old_stored | new_accepted;

  logic writing_next;
  logic discarding_next;

  always_comb begin
    writing_next    = writing;
    discarding_next = discarding;
    if (checked_valid && (writing || discarding)) begin
      if (old_ends) begin
        writing_next    = 1'b0;
        discarding_next = 1'b0;
      end else if (!room_one) begin
        writing_next    = 1'b0;
        discarding_next = writing | discarding;
      end
    end
    if (new_accepted) begin
      writing_next    = !new_ends;
      discarding_next = 1'b0;
    end
    if (new_dropped) begin
      writing_next    = 1'b0;
      discarding_next = !new_ends;
    end
  end

  // A frame cut by a full buffer ends on half 1 of the last word stored,
  // because it went on into the word that found no room.
  logic       close_old;
  logic [6:0] close_address;
  logic       close_half;
  logic       close_error;

  assign close_old     = (old_stored & old_ends) | old_lost;
  assign close_address = old_lost ? write_pointer - 7'd1 : write_pointer;
  assign close_half    = old_lost | !checked_eop[0];
  assign close_error   = old_lost | checked_error;

  for (genvar entry = 0; entry < FRAMES; entry++) begin : g_frame
    logic        open_write;
    logic        end_write;
    logic        open_clk;
    logic        end_clk;
    logic [13:0] alloc_id;
    logic        start_half;
    logic        shared;
    logic        closed;
    logic [6:0]  end_address;
    logic        end_half;
    logic        cut;

    assign open_write = new_accepted & (frame_tail == 4'(entry));
    assign end_write  = (open_write & new_ends) | (close_old & (frame_newest == 4'(entry)));

    clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_write),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (end_write),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge open_clk) begin
      alloc_id   <= checked_alloc_id;
      start_half <= checked_sop[1];
      shared     <= checked_sop[1] & old_stored;
    end

    always_ff @(posedge end_clk) begin
      end_address <= open_write ? write_pointer : close_address;
      end_half    <= open_write | close_half;
      cut         <= open_write ? checked_error : close_error;
    end

    always_ff @(posedge clk) begin
      if (open_write)
        closed <= new_ends;
      else if (end_write)
        closed <= 1'b1;
    end

    assign frame_ids[entry]         = alloc_id;
    assign frame_start_half[entry]  = start_half;
    assign frame_shared[entry]      = shared;
    assign frame_closed[entry]      = closed;
    assign frame_end_address[entry] = end_address;
    assign frame_end_half[entry]    = end_half;
    assign frame_cut[entry]         = cut;
  end

  // Read side
  logic        issue;
  logic        pop;
  logic        room_ahead;
  logic        head_started;
  logic        head_ends;
  logic        next_shared;
  logic [1:0]  issue_sop;
  logic [1:0]  issue_eop;
  logic        issue_error;
  logic [13:0] issue_alloc_id;
  logic [63:0] buffer_rdata;
  logic        inflight;
  logic        skid_valid;

  // Frame buffer
  sram_2p_128x64 u_buffer (
    .clk        (clk),
    .write      (buffer_write),
    .write_addr (write_pointer),
    .wdata      (checked_data),
    .write_mask ('1),
    .read       (issue),
    .read_addr  (read_pointer),
    .rdata      (buffer_rdata)
  );

  // The two ports have gated clocks of their own, so a word must never be
  // read in the cycle it is written. A write needs a free word and a read
  // an unread one, so the addresses always differ.
  property write_apart_from_read;
    @(posedge clk) disable iff (!rst_n)
      buffer_write & issue |-> write_pointer != read_pointer;
  endproperty

  assert property (write_apart_from_read);

  // A read needs a free place among the output, the skid and the read in
  // flight. A place that frame_ready frees in this cycle counts.
  assign pop        = frame_valid & frame_ready;
  assign room_ahead = !(frame_valid & skid_valid) & !(frame_valid & inflight) & !(skid_valid & inflight);
  assign issue      = (stored_words != 8'd0) & (room_ahead | pop);

  assign head_ends   = frame_closed[frame_head] & (frame_end_address[frame_head] == read_pointer);
  assign next_shared = head_ends & (frame_count > 5'd1) & frame_shared[frame_after];

  assign issue_sop[0]   = !head_started & !frame_start_half[frame_head];
  assign issue_sop[1]   = (!head_started & frame_start_half[frame_head]) | next_shared;
  assign issue_eop[0]   = head_ends & !frame_end_half[frame_head];
  assign issue_eop[1]   = head_ends & frame_end_half[frame_head];
  assign issue_error    = head_ends & frame_cut[frame_head];
  assign issue_alloc_id = next_shared ? frame_ids[frame_after] : frame_ids[frame_head];

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      stored_words  <= 8'd0;
      frame_head    <= 4'd0;
      frame_tail    <= 4'd0;
      frame_count   <= 5'd0;
      head_started  <= 1'b0;
      writing       <= 1'b0;
      discarding    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(buffer_write);
      read_pointer  <= read_pointer + 7'(issue);
      stored_words  <= stored_words + 8'(buffer_write) - 8'(issue);
      frame_head    <= frame_head + 4'(issue & head_ends);
      frame_tail    <= frame_tail + 4'(new_accepted);
      frame_count   <= frame_count + 5'(new_accepted) - 5'(issue & head_ends);
      writing       <= writing_next;
      discarding    <= discarding_next;
      if (issue)
        head_started <= !head_ends | next_shared;
    end
  end

  // Read in flight
  logic [1:0]  inflight_sop;
  logic [1:0]  inflight_eop;
  logic        inflight_error;
  logic [13:0] inflight_alloc_id;

  always_ff @(posedge clk) begin
    if (!rst_n)
      inflight <= 1'b0;
    else
      inflight <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      inflight_sop      <= issue_sop;
      inflight_eop      <= issue_eop;
      inflight_error    <= issue_error;
      inflight_alloc_id <= issue_alloc_id;
    end
  end

  // Output and skid registers
  logic        output_free;
  logic        output_load;
  logic        skid_load;
  logic        output_clk;
  logic        skid_clk;
  logic [63:0] skid_data;
  logic [1:0]  skid_sop;
  logic [1:0]  skid_eop;
  logic        skid_error;
  logic [13:0] skid_alloc_id;

  assign output_free = !frame_valid | frame_ready;
  assign output_load = output_free & (skid_valid | inflight);
  assign skid_load   = inflight & (skid_valid ? output_free : !output_free);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data     <= buffer_rdata;
    skid_sop      <= inflight_sop;
    skid_eop      <= inflight_eop;
    skid_error    <= inflight_error;
    skid_alloc_id <= inflight_alloc_id;
  end

  always_ff @(posedge output_clk) begin
    frame_data     <= skid_valid ? skid_data : buffer_rdata;
    frame_alloc_id <= skid_valid ? skid_alloc_id : inflight_alloc_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_sop   <= 2'b00;
      frame_eop   <= 2'b00;
      frame_error <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (output_free)
        frame_valid <= skid_valid | inflight;
      if (output_load) begin
        frame_sop   <= skid_valid ? skid_sop : inflight_sop;
        frame_eop   <= skid_valid ? skid_eop : inflight_eop;
        frame_error <= skid_valid ? skid_error : inflight_error;
      end
      if (skid_valid ? output_free : !output_free)
        skid_valid <= skid_load;
    end
  end

  // Frame events
  logic frame_ends;

  assign frame_ends = pop & (|frame_eop);

  assign ev_frames_forwarded[1] = 1'b0;
  assign ev_frames_cut[1]       = 1'b0;
  assign ev_frames_dropped[1]   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_frames_forwarded[0] <= 1'b0;
      ev_frames_cut[0]       <= 1'b0;
      ev_frames_dropped[0]   <= 1'b0;
    end else begin
      ev_frames_forwarded[0] <= frame_ends & !frame_error;
      ev_frames_cut[0]       <= frame_ends & frame_error;
      ev_frames_dropped[0]   <= new_dropped;
    end
  end

endmodule
