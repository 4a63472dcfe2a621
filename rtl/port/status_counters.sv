// Sixteen saturating 16-bit status counters with a clear-on-read port.
// The read request is registered at the pins, the value is taken in the next
// cycle, and the clear follows one cycle later from registered address bits,
// so the read port has no path into the counters. The clear loads the events
// of the read's cycle and of its own.
module status_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0][2:0] events,
  input  logic             stat_read,
  input  logic [3:0]       stat_addr,
  output logic [15:0]      stat_data
);

  logic [15:0][15:0] count;

  // Read request at the pins
  logic       read;
  logic [3:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read <= 1'b0;
    else
      read <= stat_read;
  end

  always_ff @(posedge clk) begin
    if (stat_read)
      read_addr <= stat_addr;
  end

  // Read and delayed clear
  logic       clear;
  logic [3:0] clear_addr;
  logic [2:0] read_events;
  logic       read_again;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear <= 1'b0;
    else
      clear <= read;
  end

  always_ff @(posedge clk) begin
    if (read) begin
      clear_addr  <= read_addr;
      read_events <= events[read_addr];
    end
  end

  // A second read of a counter whose clear is still on its way sees the
  // value that the clear will leave before this cycle's events.
  assign read_again = clear & (clear_addr == read_addr);

  always_ff @(posedge clk) begin
    if (read)
      stat_data <= read_again ? 16'(read_events) : count[read_addr];
  end

  for (genvar c = 0; c < 16; c++) begin : g_counter
    logic        clear_hit;
    logic        counter_clk;
    logic [16:0] sum;
    logic [15:0] count_next;
    logic [15:0] count_q;

    assign clear_hit  = clear & (clear_addr == 4'(c));
    assign sum        = {1'b0, clear_hit ? 16'(read_events) : count_q} + 17'(events[c]);
    assign count_next = sum[16] ? 16'hffff : sum[15:0];

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (!rst_n | clear_hit | (events[c] != 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n)
        count_q <= 16'd0;
      else
        count_q <= count_next;
    end

    assign count[c] = count_q;
  end

endmodule
