// Checks the HEC of the burst header and of every XGEM header, and follows
// the header positions through each allocation to mark which halves belong
// to a forwarded frame. A word waits in the hold stage until the next word
// of its burst arrives, because a header that starts in half 1 ends there.
// Two decoder stages follow, then the frame tracker, whose loop takes one cycle.
module header_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lane from the front end
  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  input  logic        lane_burst_first,
  input  logic        lane_burst_last,
  input  logic [1:0]  lane_keep,
  input  logic [1:0]  lane_alloc_first,
  input  logic [1:0]  lane_alloc_last,
  input  logic [13:0] lane_alloc_id0,
  input  logic [13:0] lane_alloc_id1,
  input  logic        lane_cut,

  // checked words to the frame stage
  output logic        checked_valid,
  output logic [63:0] checked_data,
  output logic [1:0]  checked_sop,
  output logic [1:0]  checked_eop,
  output logic        checked_error,
  output logic [13:0] checked_alloc_id,

  // status events
  output logic [1:0]  ev_hec_corrected,
  output logic [1:0]  ev_hec_uncorrectable
);

  // Hold stage
  logic        hold_clk;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_burst_first;
  logic        hold_burst_last;
  logic [1:0]  hold_keep;
  logic [1:0]  hold_alloc_first;
  logic [1:0]  hold_alloc_last;
  logic [13:0] hold_alloc_id;
  logic        release_word;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // A header in half 0 takes the Alloc-ID of half 0 unless half 1 starts a
  // new allocation. Half 0 can then only be padding, so one ID a word is enough.
  always_ff @(posedge hold_clk) begin
    hold_data        <= lane_data;
    hold_burst_first <= lane_burst_first;
    hold_burst_last  <= lane_burst_last;
    hold_keep        <= lane_keep;
    hold_alloc_first <= lane_alloc_first;
    hold_alloc_last  <= lane_alloc_last;
    hold_alloc_id    <= lane_alloc_first[1] ? lane_alloc_id1 : lane_alloc_id0;
  end

  // A cut ends the held word's burst, and its last kept half ends the allocation.
  logic [1:0] cut_last;

  assign cut_last     = !lane_cut ? 2'b00 : hold_keep[1] ? 2'b10 : {1'b0, hold_keep[0]};
  assign release_word = hold_valid & (lane_valid | hold_burst_last | lane_cut);

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= lane_valid | (hold_valid & !release_word);
  end

  // Decoders, one for each header alignment and one for the burst header
  logic       half0_corrected;
  logic       half0_uncorrectable;
  logic [5:0] half0_error_bit;
  logic       half1_corrected;
  logic       half1_uncorrectable;
  logic [5:0] half1_error_bit;
  logic       burst_corrected;
  logic       burst_uncorrectable;

  hec_decoder #(.WIDTH(64)) u_hec_half0 (
    .clk           (clk),
    .header        (hold_data),
    .corrected     (half0_corrected),
    .uncorrectable (half0_uncorrectable),
    .error_bit     (half0_error_bit)
  );

  // The second half of this header is half 0 of the next lane word, which
  // is on the lane whenever the held word is released inside its burst.
  hec_decoder #(.WIDTH(64)) u_hec_half1 (
    .clk           (clk),
    .header        ({hold_data[31:0], lane_data[63:32]}),
    .corrected     (half1_corrected),
    .uncorrectable (half1_uncorrectable),
    .error_bit     (half1_error_bit)
  );

  // The burst header is not forwarded, so its error position goes unused.
  /* verilator lint_off PINCONNECTEMPTY */
  hec_decoder #(.WIDTH(32)) u_hec_burst (
    .clk           (clk),
    .header        (hold_data[63:32]),
    .corrected     (burst_corrected),
    .uncorrectable (burst_uncorrectable),
    .error_bit     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Syndrome stage
  logic        syndrome_clk;
  logic        syndrome_valid;
  logic [63:0] syndrome_data;
  logic        syndrome_burst_first;
  logic [1:0]  syndrome_keep;
  logic [1:0]  syndrome_alloc_first;
  logic [1:0]  syndrome_alloc_last;
  logic [13:0] syndrome_alloc_id;

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (release_word),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_data        <= hold_data;
    syndrome_burst_first <= hold_burst_first;
    syndrome_keep        <= hold_keep;
    syndrome_alloc_first <= hold_alloc_first;
    syndrome_alloc_last  <= hold_alloc_last | cut_last;
    syndrome_alloc_id    <= hold_alloc_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      syndrome_valid <= 1'b0;
    else
      syndrome_valid <= release_word;
  end

  // Result stage
  logic        result_clk;
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_burst_first;
  logic [1:0]  result_keep;
  logic [1:0]  result_alloc_first;
  logic [1:0]  result_alloc_last;
  logic [13:0] result_alloc_id;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (syndrome_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data        <= syndrome_data;
    result_burst_first <= syndrome_burst_first;
    result_keep        <= syndrome_keep;
    result_alloc_first <= syndrome_alloc_first;
    result_alloc_last  <= syndrome_alloc_last;
    result_alloc_id    <= syndrome_alloc_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= syndrome_valid;
  end

  // Corrected headers and payload lengths
  logic [63:0] half0_flip;
  logic [63:32] half1_flip;
  logic [13:0] half0_length;
  logic [13:0] half1_length;
  logic [12:0] half0_payload;
  logic [12:0] half1_next_offset;
  logic        half0_idle;
  logic        half1_idle;

  assign half0_flip = half0_corrected ? (64'd1 << half0_error_bit) : 64'd0;
  assign half1_flip = (half1_corrected & half1_error_bit[5]) ? (32'd1 << half1_error_bit[4:0]) : 32'd0;

  assign half0_length = result_data[63:50] ^ half0_flip[63:50];
  assign half1_length = result_data[31:18] ^ half1_flip[63:50];

  // A header in half 1 ends one half into the next word, so its next header
  // lies (PLI + 7) / 4 halves past that word's half 0.
  assign half0_payload     = 13'((15'(half0_length) + 15'd3) >> 2);
  assign half1_next_offset = 13'((15'(half1_length) + 15'd7) >> 2);

  assign half0_idle = half0_length == 14'd0;
  assign half1_idle = half1_length == 14'd0;

  // Frame tracker state
  logic [12:0] offset;
  logic        frame_open;
  logic        alloc_drop;
  logic        burst_drop;
  logic        fix_pending;
  logic [4:0]  fix_bit;

  // Frame tracker, half 0
  logic burst_dropped;
  logic start0;
  logic header0;
  logic frame0;
  logic body0;
  logic end0;
  logic cut0;
  logic open_after0;
  logic drop_after0;

  assign burst_dropped = result_burst_first ? burst_uncorrectable : burst_drop;

  assign start0  = result_keep[0] & !burst_dropped & !(alloc_drop & !result_alloc_first[0])
                 & (result_alloc_first[0] | (offset == 13'd0));
  assign header0 = start0 & !result_alloc_last[0];
  assign frame0  = header0 & !half0_uncorrectable & !half0_idle;
  assign body0   = result_keep[0] & !burst_dropped & !result_alloc_first[0] & !start0 & frame_open;
  assign end0    = body0 & ((offset == 13'd1) | result_alloc_last[0]);
  assign cut0    = body0 & result_alloc_last[0] & (offset != 13'd1);

  assign open_after0 = start0 ? frame0
                              : frame_open & !result_alloc_first[0] & !end0 & !result_alloc_last[0];
  assign drop_after0 = ((alloc_drop & !result_alloc_first[0]) | (header0 & half0_uncorrectable))
                     & !result_alloc_last[0];

  // Frame tracker, half 1
  logic start1;
  logic header1;
  logic frame1;
  logic body1;
  logic normal_end1;
  logic end1;
  logic cut1;

  assign start1  = result_keep[1] & !burst_dropped & !(drop_after0 & !result_alloc_first[1])
                 & (result_alloc_first[1]
                    | (!result_alloc_first[0] & !start0 & (offset == 13'd1)));
  assign header1 = start1 & !result_alloc_last[1];
  assign frame1  = header1 & !half1_uncorrectable & !half1_idle;
  assign body1   = result_keep[1] & !burst_dropped & !result_alloc_first[1] & !start1 & open_after0;

  assign normal_end1 = !start0 & (offset == 13'd2);
  assign end1        = body1 & (normal_end1 | result_alloc_last[1]);
  assign cut1        = body1 & result_alloc_last[1] & !normal_end1;

  // Next-header arithmetic
  logic [12:0] offset_next;
  logic        open_next;
  logic        drop_next;

  always_comb begin
    if (header1)
      offset_next = half1_next_offset;
    else if (header0)
      offset_next = half0_payload;
    else
      offset_next = offset - 13'd2;
  end

  assign open_next = start1 ? frame1
                            : open_after0 & !result_alloc_first[1] & !end1 & !result_alloc_last[1];
  assign drop_next = ((drop_after0 & !result_alloc_first[1]) | (header1 & half1_uncorrectable))
                   & !result_alloc_last[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset      <= 13'd0;
      frame_open  <= 1'b0;
      alloc_drop  <= 1'b0;
      burst_drop  <= 1'b0;
      fix_pending <= 1'b0;
      fix_bit     <= 5'd0;
    end else if (result_valid) begin
      offset      <= offset_next;
      frame_open  <= open_next;
      alloc_drop  <= drop_next;
      burst_drop  <= burst_dropped;
      fix_pending <= header1 & half1_corrected & !half1_error_bit[5];
      fix_bit     <= half1_error_bit[4:0];
    end
  end

  // Corrected data
  logic [63:0] correction;

  always_comb begin
    correction = 64'd0;
    if (header0)
      correction = half0_flip;
    if (header1)
      correction[31:0] = half1_flip[63:32];
    if (fix_pending)
      correction[63:32] = correction[63:32] | (32'd1 << fix_bit);
  end

  // Checked word
  logic forwarded;
  logic output_clk;

  assign forwarded = frame0 | body0 | frame1 | body1;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    checked_data     <= result_data ^ correction;
    checked_alloc_id <= result_alloc_id;
  end

  // HEC events
  logic xgem_corrected;
  logic xgem_uncorrectable;
  logic first_corrected;
  logic first_uncorrectable;

  assign xgem_corrected      = (header0 & half0_corrected) | (header1 & half1_corrected);
  assign xgem_uncorrectable  = (header0 & half0_uncorrectable) | (header1 & half1_uncorrectable);
  assign first_corrected     = result_burst_first & burst_corrected;
  assign first_uncorrectable = result_burst_first & burst_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid        <= 1'b0;
      checked_sop          <= 2'b00;
      checked_eop          <= 2'b00;
      checked_error        <= 1'b0;
      ev_hec_corrected     <= 2'd0;
      ev_hec_uncorrectable <= 2'd0;
    end else if (result_valid) begin
      checked_valid        <= forwarded;
      checked_sop          <= {frame1, frame0};
      checked_eop          <= {end1, end0};
      checked_error        <= cut0 | cut1;
      ev_hec_corrected     <= {1'b0, xgem_corrected} + {1'b0, first_corrected};
      ev_hec_uncorrectable <= {1'b0, xgem_uncorrectable} + {1'b0, first_uncorrectable};
    end else begin
      checked_valid        <= 1'b0;
      checked_sop          <= 2'b00;
      checked_eop          <= 2'b00;
      checked_error        <= 1'b0;
      ev_hec_corrected     <= 2'd0;
      ev_hec_uncorrectable <= 2'd0;
    end
  end

endmodule
