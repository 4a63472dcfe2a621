// Two schedule banks that take turns: the top writes the next map into one
// while the prefetch reads the grants of the active one into the window. A
// closed map is armed by the frame strobe with its frame base, and becomes
// active once the last grant of the active bank has entered the window. The
// overlap mark of each grant is worked out as it is written, against the
// previous grant of the same map, and stored in a reserved bit of its entry.
module sched_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,

  // schedule writes from the top
  input  logic        sched_valid,
  input  logic [7:0]  sched_index,
  input  logic [63:0] sched_entry,
  input  logic        sched_last,
  output logic        sched_ready,

  // PON time and configuration
  input  logic [31:0] pon_time,
  input  logic        pon_frame,
  input  logic [7:0]  cfg_guard,
  input  logic [15:0] cfg_phy_latency,
  input  logic [7:0]  cfg_fec_ratio,
  output logic [31:0] phy_time,

  // prefetch register to the window
  output logic        prefetch_valid,
  output logic [31:0] prefetch_lower,
  output logic [31:0] prefetch_upper,
  output logic [13:0] prefetch_alloc_id,
  output logic [8:0]  prefetch_index,
  output logic [16:0] prefetch_size,
  output logic        prefetch_dbru,
  output logic        prefetch_continuation,
  output logic        prefetch_overlapped,
  input  logic        prefetch_take,

  // status events
  output logic        ev_map_error,
  output logic        ev_frame_without_map
);

  localparam logic [2:0] EMPTY  = 3'd0;
  localparam logic [2:0] OPEN   = 3'd1;
  localparam logic [2:0] CLOSED = 3'd2;
  localparam logic [2:0] ARMED  = 3'd3;
  localparam logic [2:0] ACTIVE = 3'd4;

  // Input registers
  logic        write_valid;
  logic [7:0]  write_index;
  logic [58:0] write_entry;
  logic        write_last;
  logic        strobe;
  logic [31:0] strobe_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
      strobe      <= 1'b0;
    end else begin
      write_valid <= sched_valid;
      write_last  <= sched_last;
      strobe      <= pon_frame;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= sched_index;
    write_entry <= sched_entry[58:0];
    strobe_time <= pon_time;
  end

  // Configuration is quasi-static, so a register at the pins costs nothing
  // but a cycle after a change.
  logic [7:0]  guard;
  logic [15:0] phy_latency;
  logic [7:0]  fec_ratio;

  always_ff @(posedge clk) begin
    guard       <= cfg_guard;
    phy_latency <= cfg_phy_latency;
    fec_ratio   <= cfg_fec_ratio;
  end

  always_ff @(posedge clk) begin
    phy_time <= strobe_time - {16'd0, phy_latency};
  end

  // Bank state
  logic [1:0][2:0]  bank_state;
  logic [1:0][8:0]  bank_count;
  logic [1:0][31:0] bank_base;
  logic             write_bank;
  logic             active_bank;

  // Write checks
  logic [16:0] write_offset;
  logic [16:0] write_size;
  logic [16:0] last_offset;
  logic        writable;
  logic        in_order;
  logic        accept;
  logic        closing;
  logic        map_error;

  assign write_offset = write_entry[39:23];
  assign write_size   = write_entry[56:40];
  assign writable     = (bank_state[write_bank] == EMPTY) | (bank_state[write_bank] == OPEN);
  assign in_order     = (bank_count[write_bank] == 9'd0) | (write_offset >= last_offset);
  assign accept       = write_valid & init_done & writable & in_order
                      & ({1'b0, write_index} == bank_count[write_bank]) & (write_size >= 17'd2);
  assign closing      = write_valid & init_done & writable & write_last;
  assign map_error    = write_valid & init_done & !accept;

  // Prefetch progress
  logic [8:0] read_address;
  logic       read_flight;
  logic       read_issue;
  logic       exhausted;
  logic       activate;

  logic       second_valid;

  assign exhausted = (bank_state[active_bank] != ACTIVE)
                   | ((read_address == bank_count[active_bank]) & !read_flight & !prefetch_valid & !second_valid);
  assign activate  = (bank_state[!active_bank] == ARMED) & exhausted;

  // Next bank state: writes first, then the strobe, then activation
  logic [1:0][2:0] state_next;
  logic [1:0][8:0] count_next;
  logic            write_bank_next;
  logic            active_bank_next;
  logic            arm;
  logic            frame_without_map;

  always_comb begin
    state_next        = bank_state;
    count_next        = bank_count;
    write_bank_next   = write_bank;
    active_bank_next  = active_bank;
    arm               = 1'b0;
    frame_without_map = 1'b0;

    if (accept) begin
      state_next[write_bank] = OPEN;
      count_next[write_bank] = bank_count[write_bank] + 9'd1;
    end
    if (closing)
      state_next[write_bank] = CLOSED;

    if (strobe && init_done) begin
      if (state_next[write_bank] == OPEN || state_next[write_bank] == CLOSED) begin
        state_next[write_bank] = ARMED;
        write_bank_next        = !write_bank;
        arm                    = 1'b1;
      end else begin
        frame_without_map = 1'b1;
      end
    end

    if (activate) begin
      if (bank_state[active_bank] == ACTIVE) begin
        state_next[active_bank] = EMPTY;
        count_next[active_bank] = 9'd0;
      end
      state_next[!active_bank] = ACTIVE;
      active_bank_next         = !active_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state   <= {EMPTY, EMPTY};
      bank_count   <= '0;
      write_bank   <= 1'b0;
      active_bank  <= 1'b1;
      sched_ready  <= 1'b0;
      ev_map_error <= 1'b0;
      ev_frame_without_map <= 1'b0;
    end else begin
      bank_state   <= state_next;
      bank_count   <= count_next;
      write_bank   <= write_bank_next;
      active_bank  <= active_bank_next;
      sched_ready  <= init_done
                    & ((state_next[write_bank_next] == EMPTY) | (state_next[write_bank_next] == OPEN));
      ev_map_error <= map_error;
      ev_frame_without_map <= frame_without_map;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      last_offset <= write_offset;
  end

  for (genvar b = 0; b < 2; b++) begin : g_base
    logic base_clk;

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (arm & (write_bank == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    logic [31:0] base_q;

    always_ff @(posedge base_clk) begin
      base_q <= strobe_time;
    end

    assign bank_base[b] = base_q;
  end

  // Line length and overlap, one stage after the checks
  logic        store_valid;
  logic        store_bank;
  logic        store_first;
  logic [7:0]  store_address;
  logic [58:0] store_entry;
  logic [24:0] store_product;
  logic        store_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_valid <= 1'b0;
    else
      store_valid <= accept;
  end

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_bank    <= write_bank;
    store_first   <= bank_count[write_bank] == 9'd0;
    store_address <= write_index;
    store_entry   <= write_entry;
    store_product <= write_size * fec_ratio;
  end

  logic [16:0] store_offset;
  logic [17:0] line_length;
  logic [18:0] store_end;
  logic [18:0] last_end;
  logic        store_overlapped;
  logic [63:0] store_word;

  assign store_offset     = store_entry[39:23];
  assign line_length      = 18'(store_entry[56:40]) + 18'((26'(store_product) + 26'd255) >> 8);
  assign store_end        = 19'(store_offset) + 19'(line_length);
  assign store_overlapped = !store_entry[58] & !store_first & (19'(store_offset) < last_end);
  assign store_word       = {4'd0, store_overlapped, store_entry};

  always_ff @(posedge clk) begin
    if (store_valid)
      last_end <= store_end;
  end

  // Prefetch, one read at a time
  logic [31:0] base_lower;
  logic [31:0] base_upper;
  logic        bounds_clk;

  clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    base_lower <= bank_base[!active_bank] - {24'd0, guard};
    base_upper <= bank_base[!active_bank] + {24'd0, guard};
  end

  // Reads stream at one a cycle: a grant in flight lands in the prefetch
  // register, or behind it in the second register while the window is full,
  // so a read may issue whenever at most one grant will be held after this
  // cycle's take.
  logic [1:0] held;
  logic       head_free;
  logic       head_load;
  logic       second_load;

  assign held        = 2'(prefetch_valid) + 2'(second_valid) + 2'(read_flight) - 2'(prefetch_take);
  assign head_free   = !prefetch_valid | prefetch_take;
  assign head_load   = head_free & (second_valid | read_flight);
  assign second_load = read_flight & !(head_free & !second_valid);
  assign read_issue  = (bank_state[active_bank] == ACTIVE) & (read_address != bank_count[active_bank])
                     & (held < 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address   <= 9'd0;
      read_flight    <= 1'b0;
      prefetch_valid <= 1'b0;
      second_valid   <= 1'b0;
    end else begin
      if (activate)
        read_address <= 9'd0;
      else if (read_issue)
        read_address <= read_address + 9'd1;
      read_flight    <= read_issue;
      prefetch_valid <= head_load | (prefetch_valid & !prefetch_take);
      second_valid   <= second_load | (second_valid & !head_free);
    end
  end

  // Banks
  logic [1:0][63:0] read_word;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = store_valid & (store_bank == 1'(b));
    assign bank_read  = read_issue & (active_bank == 1'(b));

    sram_sp_256x64 u_ram (
      .clk    (clk),
      .enable (bank_write | bank_read),
      .write  (bank_write),
      .addr   (bank_write ? store_address : read_address[7:0]),
      .wdata  (store_word),
      .rdata  (read_word[b])
    );
  end

  // Prefetch register
  logic        prefetch_clk;
  logic [59:0] fetched;

  assign fetched = read_word[active_bank][59:0];

  // Grant fields as they land from the bank
  logic [106:0] landed;
  logic [106:0] second;

  assign landed = {
    base_lower + 32'(fetched[39:23]),
    base_upper + 32'(fetched[39:23]),
    fetched[13:0],
    fetched[22:14],
    fetched[56:40],
    fetched[57],
    fetched[58],
    fetched[59]
  };

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    {prefetch_lower, prefetch_upper, prefetch_alloc_id, prefetch_index, prefetch_size,
     prefetch_dbru, prefetch_continuation, prefetch_overlapped} <= second_valid ? second : landed;
  end

  // Second register, behind the prefetch register
  logic second_clk;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= landed;
  end

  // A bank is never written while the prefetch reads it.
  property write_apart_from_read;
    @(posedge clk) disable iff (!rst_n)
      store_valid & read_issue |-> store_bank != active_bank;
  endproperty

  assert property (write_apart_from_read);

endmodule
