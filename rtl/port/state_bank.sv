// One bank of per-ID state words with its update queue and parked write.
// Every update is a read-modify-write that holds the port for two cycles.
// A DBRu update reads straight away and writes in the next cycle, taking in
// every older update of its word that still waits in the queue, in the
// parked write or in the window. A queue update whose write slot is taken by
// a DBRu read is parked and written in the next free cycle.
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

  assign full = queue_used[3];

  // Parked write
  logic        parked;
  logic [7:0]  parked_address;
  logic [63:0] parked_word;

  // Queue update in flight
  logic       update_data;
  logic [7:0] update_address;
  logic       update_missing;
  logic       update_overlap;

  // Port schedule: clear, DBRu write, DBRu read, parked write, queue write,
  // queue read, plain read
  logic dbru_write;
  logic port_taken;
  logic update_write;
  logic update_park;
  logic parked_write;
  logic port_free;
  logic update_issue;
  logic skip_head;

  assign dbru_write   = dbru_data & dbru_commit;
  assign port_taken   = clearing | dbru_write | dbru_read;
  assign update_write = update_data & !port_taken;
  assign update_park  = update_data & port_taken;
  assign parked_write = parked & !port_taken;
  assign port_free    = !port_taken & !update_data & !parked;
  assign update_issue = port_free & queue_used[0] & queue_valid[0];
  assign skip_head    = queue_used[0] & !queue_valid[0];
  assign plain_issue  = port_free & plain_request & !queue_used[0];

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
  logic        parked_hit;
  logic [11:0] base_missing;
  logic [11:0] base_overlap;
  logic        base_missed;
  logic [3:0]  queue_hit;
  logic [4:0]  missing_add;
  logic [4:0]  overlap_add;
  logic        newest_valid;
  logic        newest_missing;
  logic [63:0] dbru_word;

  assign parked_hit = parked & (parked_address == dbru_address);
  assign base_missing = parked_hit ? parked_word[35:24] : read_word[35:24];
  assign base_overlap = parked_hit ? parked_word[47:36] : read_word[47:36];
  assign base_missed  = parked_hit ? parked_word[49] : read_word[49];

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

  // Update in flight and parked write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_data <= 1'b0;
      parked      <= 1'b0;
    end else begin
      update_data <= update_issue;
      if (update_park)
        parked <= 1'b1;
      else if (parked_write || (dbru_write && parked_hit))
        parked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_issue) begin
      update_address <= queue_address[0];
      update_missing <= queue_missing[0];
      update_overlap <= queue_overlap[0];
    end
  end

  logic parked_clk;

  clock_gate u_parked_gate (
    .clk         (clk),
    .enable      (update_park),
    .test_enable (scan_en),
    .gated_clk   (parked_clk)
  );

  always_ff @(posedge parked_clk) begin
    parked_address <= update_address;
    parked_word    <= update_word;
  end

  // Plain read check: an update of the word that is still queued
  always_comb begin
    plain_queue_hit = 1'b0;
    for (int k = 0; k < 4; k++)
      plain_queue_hit = plain_queue_hit | (queue_valid[k] & (queue_address[k] == plain_check_address));
  end

  // Memory
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_wdata;

  always_comb begin
    ram_enable = clearing | dbru_write | dbru_read | parked_write | update_write | update_issue | plain_issue;
    ram_write  = clearing | dbru_write | parked_write | update_write;
    if (clearing)
      ram_address = clear_address;
    else if (dbru_write)
      ram_address = dbru_address;
    else if (dbru_read)
      ram_address = dbru_read_address;
    else if (parked_write)
      ram_address = parked_address;
    else if (update_write)
      ram_address = update_address;
    else if (update_issue)
      ram_address = queue_address[0];
    else
      ram_address = plain_address;
    if (clearing)
      ram_wdata = 64'd0;
    else if (dbru_write)
      ram_wdata = dbru_word;
    else if (parked_write)
      ram_wdata = parked_word;
    else
      ram_wdata = update_word;
  end

  sram_sp_256x64 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_address),
    .wdata  (ram_wdata),
    .rdata  (read_word)
  );

endmodule
