// One bank of per-ID state words with its update queue. Every update reads
// its word and writes it back in the next cycle, and the two-port memory
// takes a read and a write in each cycle, so the bank takes one update a
// cycle. A DBRu update reads straight away and takes in every older update of
// its word that still waits in the queue or in the window. A read of the word
// that is written in the same cycle gets the written word from a bypass.
module state_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // clear after reset
  input  logic        clearing,
  input  logic [7:0]  clear_address,

  // DBRu read-modify-write
  input  logic        dbru_read,
  input  logic [7:0]  dbru_read_address,
  input  logic        dbru_data,
  input  logic [7:0]  dbru_address,
  input  logic        dbru_commit,
  input  logic [23:0] dbru_bufocc,
  input  logic        dbru_crc_error,
  input  logic        dbru_overlap,
  input  logic [4:0]  window_missing_add,
  input  logic [4:0]  window_overlap_add,
  input  logic        window_newest_valid,
  input  logic        window_newest_missing,
  output logic        dbru_missed_before,

  // updates from the window head
  input  logic        push,
  input  logic [7:0]  push_address,
  input  logic        push_missing,
  input  logic        push_overlap,
  input  logic        push_valid,
  output logic        full,
  output logic        queued,

  // plain reads
  input  logic        plain_request,
  input  logic [7:0]  plain_address,
  output logic        plain_issue,
  input  logic [7:0]  plain_check_address,
  output logic        plain_queue_hit,
  output logic [63:0] read_word
);

  function automatic logic [11:0] saturate(input logic [11:0] value, input logic [4:0] increment);
    logic [12:0] sum;
    sum = {1'b0, value} + 13'(increment);
    return sum[12] ? 12'hfff : sum[11:0];
  endfunction

  // Update queue, oldest entry first
  logic [3:0]      queue_used;
  logic [3:0]      queue_valid;
  logic [3:0][7:0] queue_address;
  logic [3:0]      queue_missing;
  logic [3:0]      queue_overlap;

  assign full   = queue_used[3];
  assign queued = queue_used[0];

  // Queue update in flight
  logic       update_data;
  logic [7:0] update_address;
  logic       update_missing;
  logic       update_overlap;

  // Read port: DBRu read, queue read, plain read. Each read's write comes in
  // the next cycle, so writes never meet. A queue head that the DBRu write
  // of this cycle takes in is not read, and is skipped once it is cleared.
  logic dbru_write;
  logic head_taken_in;
  logic update_issue;
  logic skip_head;

  assign dbru_write    = dbru_data & dbru_commit;
  assign head_taken_in = dbru_write & (queue_address[0] == dbru_address);
  assign update_issue  = !dbru_read & queue_used[0] & queue_valid[0] & !head_taken_in;
  assign skip_head     = queue_used[0] & !queue_valid[0];
  assign plain_issue   = !dbru_read & !update_issue & plain_request & !queue_used[0];

  // Newest word
  logic [63:0] ram_word;
  logic        bypass_hit;
  logic [63:0] bypass_word;

  assign read_word = bypass_hit ? bypass_word : ram_word;

  // Queue update
  logic [63:0] update_word;

  always_comb begin
    update_word = read_word;
    if (update_missing) begin
      update_word[35:24] = saturate(read_word[35:24], 5'd1);
      update_word[49]    = 1'b1;
    end else begin
      update_word[47:36] = saturate(read_word[47:36], 5'(update_overlap));
      update_word[49]    = 1'b0;
    end
  end

  // DBRu update, after every older update of the same word
  logic [11:0] base_missing;
  logic [11:0] base_overlap;
  logic        base_missed;
  logic [3:0]  queue_hit;
  logic [4:0]  missing_add;
  logic [4:0]  overlap_add;
  logic        newest_valid;
  logic        newest_missing;
  logic [63:0] dbru_word;

  assign base_missing = read_word[35:24];
  assign base_overlap = read_word[47:36];
  assign base_missed  = read_word[49];

  always_comb begin
    missing_add    = window_missing_add;
    overlap_add    = window_overlap_add + 5'(dbru_overlap);
    newest_valid   = 1'b0;
    newest_missing = 1'b0;
    for (int k = 0; k < 4; k++) begin
      queue_hit[k] = queue_valid[k] & (queue_address[k] == dbru_address);
      missing_add  = missing_add + 5'(queue_hit[k] & queue_missing[k]);
      overlap_add  = overlap_add + 5'(queue_hit[k] & !queue_missing[k] & queue_overlap[k]);
      if (queue_hit[k]) begin
        newest_valid   = 1'b1;
        newest_missing = queue_missing[k];
      end
    end
    if (window_newest_valid) begin
      newest_valid   = 1'b1;
      newest_missing = window_newest_missing;
    end
  end

  assign dbru_missed_before = newest_valid ? newest_missing : base_missed;

  always_comb begin
    dbru_word        = 64'd0;
    dbru_word[23:0]  = dbru_bufocc;
    dbru_word[35:24] = saturate(base_missing, missing_add);
    dbru_word[47:36] = saturate(base_overlap, overlap_add);
    dbru_word[48]    = dbru_crc_error;
    dbru_word[50]    = 1'b1;
  end

  // Queue registers
  logic            pop;
  logic [3:0]      valid_kept;
  logic [3:0]      used_next;
  logic [3:0]      valid_next;
  logic [3:0][7:0] address_next;
  logic [3:0]      missing_next;
  logic [3:0]      overlap_next;

  assign pop        = update_issue | skip_head;
  assign valid_kept = dbru_write ? queue_valid & ~queue_hit : queue_valid;

  always_comb begin
    logic placed;
    used_next    = pop ? {1'b0, queue_used[3:1]} : queue_used;
    valid_next   = pop ? {1'b0, valid_kept[3:1]} : valid_kept;
    address_next = pop ? {8'd0, queue_address[3:1]} : queue_address;
    missing_next = pop ? {1'b0, queue_missing[3:1]} : queue_missing;
    overlap_next = pop ? {1'b0, queue_overlap[3:1]} : queue_overlap;
    placed       = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (push && !placed && !used_next[k]) begin
        used_next[k]    = 1'b1;
        valid_next[k]   = push_valid;
        address_next[k] = push_address;
        missing_next[k] = push_missing;
        overlap_next[k] = push_overlap;
        placed          = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used  <= 4'd0;
      queue_valid <= 4'd0;
    end else begin
      queue_used  <= used_next;
      queue_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_address <= address_next;
    queue_missing <= missing_next;
    queue_overlap <= overlap_next;
  end

  // Update in flight
  always_ff @(posedge clk) begin
    if (!rst_n)
      update_data <= 1'b0;
    else
      update_data <= update_issue;
  end

  always_ff @(posedge clk) begin
    if (update_issue) begin
      update_address <= queue_address[0];
      update_missing <= queue_missing[0];
      update_overlap <= queue_overlap[0];
    end
  end

  // Plain read check: an update of the word that is still queued
  always_comb begin
    plain_queue_hit = 1'b0;
    for (int k = 0; k < 4; k++)
      plain_queue_hit = plain_queue_hit | (queue_valid[k] & (queue_address[k] == plain_check_address));
  end

  // Memory
  logic        ram_write;
  logic [7:0]  ram_write_address;
  logic [63:0] ram_wdata;
  logic        ram_read;
  logic [7:0]  ram_read_address;

  always_comb begin
    ram_write = clearing | dbru_write | update_data;
    if (clearing)
      ram_write_address = clear_address;
    else if (dbru_write)
      ram_write_address = dbru_address;
    else
      ram_write_address = update_address;
    if (clearing)
      ram_wdata = 64'd0;
    else if (dbru_write)
      ram_wdata = dbru_word;
    else
      ram_wdata = update_word;
    ram_read = dbru_read | update_issue | plain_issue;
    if (dbru_read)
      ram_read_address = dbru_read_address;
    else if (update_issue)
      ram_read_address = queue_address[0];
    else
      ram_read_address = plain_address;
  end

  sram_2p_256x64 u_ram (
    .clk        (clk),
    .write      (ram_write),
    .write_addr (ram_write_address),
    .wdata      (ram_wdata),
    .read       (ram_read),
    .read_addr  (ram_read_address),
    .rdata      (ram_word)
  );

  // Bypass of a write to the word read in the same cycle
  logic bypass_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bypass_hit <= 1'b0;
    else
      bypass_hit <= ram_read & ram_write & (ram_read_address == ram_write_address);
  end

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (ram_write),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_word <= ram_wdata;
  end

  // One write a cycle
  property writes_never_meet;
    @(posedge clk) disable iff (!rst_n)
      $onehot0({clearing, dbru_write, update_data});
  endproperty

  assert property (writes_never_meet);

endmodule
