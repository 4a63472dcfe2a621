// Slot order of the grant window, and its first-live search with positions
// 0 and 1 dropped from position 3 on, as the surviving mutant has it
module window_order (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                word_valid,
  input  logic                word_start,
  input  logic                word_end,
  input  logic [31:0]         word_time,
  input  logic [31:0]         phy_time,
  input  logic                refill_valid,
  input  logic [31:0]         refill_lower,
  input  logic [31:0]         refill_upper,
  input  logic [13:0]         refill_alloc_id,
  input  logic [8:0]          refill_index,
  input  logic [16:0]         refill_size,
  input  logic                refill_dbru,
  input  logic                refill_continuation,
  input  logic                refill_overlapped,
  input  logic                take,
  input  logic                take_cut,
  input  logic                end_current,
  input  logic                head_op_taken,
  input  logic [7:0]          absorb
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] matched;
  logic [DEPTH-1:0] missing;
  logic [DEPTH-1:0] ended;
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] first_live;

  // Status registers are ports of the window only in the proof's netlist
  grant_window dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_start          (word_start),
    .word_end            (word_end),
    .word_time           (word_time),
    .phy_time            (phy_time),
    .refill_valid        (refill_valid),
    .refill_lower        (refill_lower),
    .refill_upper        (refill_upper),
    .refill_alloc_id     (refill_alloc_id),
    .refill_index        (refill_index),
    .refill_size         (refill_size),
    .refill_dbru         (refill_dbru),
    .refill_continuation (refill_continuation),
    .refill_overlapped   (refill_overlapped),
    .take                (take),
    .take_cut            (take_cut),
    .end_current         (end_current),
    .head_op_taken       (head_op_taken),
    .absorb              (absorb),
    .live                (live),
    .matched             (matched),
    .missing             (missing),
    .ended               (ended),
    .done                (done),
    .first_live          (first_live)
  );

  // Reset in the first cycle, every input free after it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    reset_seen <= 1'b1;

  always_comb
    if (!reset_seen)
      assume (!rst_n);

  // Slot order
  logic [DEPTH-1:0] occupied;

  assign occupied = live | matched | missing | ended | done;

  logic gap_before_occupied;
  logic marked_behind_live;
  logic live_split;

  always_comb begin
    gap_before_occupied = 1'b0;
    marked_behind_live  = 1'b0;
    live_split          = 1'b0;
    for (int i = 0; i + 1 < DEPTH; i++) begin
      gap_before_occupied = gap_before_occupied | (!occupied[i] & occupied[i+1]);
      marked_behind_live  = marked_behind_live | (live[i] & occupied[i+1] & !live[i+1]);
    end
    for (int i = 0; i < DEPTH; i++)
      for (int j = i + 1; j < DEPTH; j++)
        for (int k = j + 1; k < DEPTH; k++)
          live_split = live_split | (live[i] & !live[j] & live[k]);
  end

  // Mutated search
  // The mutant cuts live[0] | live[1] out of the running OR where position 2
  // joins it, so positions 0 to 2 keep their term and later ones lose it.
  logic [DEPTH-1:0] first_live_mutant;

  always_comb begin
    logic live_seen;
    live_seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first_live_mutant[i] = live[i] & !live_seen;
      live_seen            = (i == 2 ? 1'b0 : live_seen) | live[i];
    end
  end

  always_comb begin
    if (reset_seen) begin
      occupied_prefix: assert (!gap_before_occupied);
      live_last: assert (!marked_behind_live);
      live_together: assert (!live_split);
      mutant_same: assert (first_live_mutant == first_live);
    end
  end

endmodule
