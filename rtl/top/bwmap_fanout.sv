// Bandwidth-map fan-out. A write is taken at the pins when bwmap_valid meets
// bwmap_ready of its port, decoded to its port one edge later, and held in a
// register above that partition's sched_ pins one edge after that. A port's
// bwmap_ready falls on the edge that takes its bwmap_last write and rises no
// earlier than eight edges later, when sched_ready has had time to show the
// closed map and shows an open bank again.
module bwmap_fanout #(
  parameter int PORTS      = 8,
  parameter int READY_HOLD = 6
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               bwmap_valid,
  output logic [PORTS-1:0]   bwmap_ready,
  input  logic [2:0]         bwmap_port,
  input  logic [7:0]         bwmap_index,
  input  logic [63:0]        bwmap_entry,
  input  logic               bwmap_last,

  output logic [PORTS-1:0]   sched_valid,
  output logic [PORTS*8-1:0] sched_index,
  output logic [PORTS*64-1:0] sched_entry,
  output logic [PORTS-1:0]   sched_last,
  input  logic [PORTS-1:0]   sched_ready,

  output logic               ports_ready
);

  // Pin stage
  logic       write_taken;
  logic       pin_valid;
  logic       pin_last;
  logic [2:0] pin_port;
  logic [7:0] pin_index;
  logic [63:0] pin_entry;

  assign write_taken = bwmap_valid && bwmap_ready[bwmap_port];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= write_taken;
    end
  end

  gated_register #(
    .WIDTH (76)
  ) u_pin (
    .clk     (clk),
    .enable  (bwmap_valid),
    .scan_en (scan_en),
    .d       ({bwmap_last, bwmap_port, bwmap_index, bwmap_entry}),
    .q       ({pin_last, pin_port, pin_index, pin_entry})
  );

  // Decode stage
  logic [PORTS-1:0] decode_valid;
  logic             decode_last;
  logic [7:0]       decode_index;
  logic [63:0]      decode_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= '0;
    end else begin
      decode_valid <= pin_valid ? PORTS'(1) << pin_port : '0;
    end
  end

  gated_register #(
    .WIDTH (73)
  ) u_decode (
    .clk     (clk),
    .enable  (pin_valid),
    .scan_en (scan_en),
    .d       ({pin_last, pin_index, pin_entry}),
    .q       ({decode_last, decode_index, decode_entry})
  );

  // Per-port stage and ready
  logic [PORTS-1:0] sched_ready_seen;
  logic [PORTS-1:0] shown_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sched_ready_seen <= '0;
      ports_ready      <= 1'b0;
    end else begin
      sched_ready_seen <= sched_ready;
      ports_ready      <= &shown_ready;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic       last_taken;
    logic       closing;
    logic [2:0] hold_count;

    // Only the fall of bwmap_ready works straight from the pins; the hold
    // starts from the pin stage one edge later.
    assign last_taken = bwmap_valid && bwmap_last && bwmap_port == 3'(port) && bwmap_ready[port];
    assign closing    = pin_valid && pin_last && pin_port == 3'(port);

    // The hold also runs after reset, so a sched_ready that has not yet
    // fallen in the partition's reset pipeline is never taken as open.
    always_ff @(posedge clk) begin
      if (!reset_n || closing) begin
        hold_count <= 3'(READY_HOLD);
      end else if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        shown_ready[port] <= 1'b0;
      end else if (hold_count == 3'd0 && sched_ready_seen[port]) begin
        shown_ready[port] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || last_taken || closing || hold_count != 3'd0) begin
        bwmap_ready[port] <= 1'b0;
      end else begin
        bwmap_ready[port] <= sched_ready_seen[port];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sched_valid[port] <= 1'b0;
        sched_last[port]  <= 1'b0;
      end else begin
        sched_valid[port] <= decode_valid[port];
        sched_last[port]  <= decode_valid[port] && decode_last;
      end
    end

    gated_register #(
      .WIDTH (72)
    ) u_sched (
      .clk     (clk),
      .enable  (decode_valid[port]),
      .scan_en (scan_en),
      .d       ({decode_index, decode_entry}),
      .q       ({sched_index[port*8 +: 8], sched_entry[port*64 +: 64]})
    );

    // Never open while the hold runs. The hold is compared one edge late
    // with a register of its own, so both sides of the check are sampled at
    // the same edge.
    logic held;

    always_ff @(posedge clk) begin
      held <= reset_n && hold_count != 3'd0;
    end

    ready_held: assert property (
      @(posedge clk) disable iff (!reset_n)
      held |-> !bwmap_ready[port]
    );
  end

endmodule
