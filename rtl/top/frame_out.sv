// Frame output of every port: a two-entry skid buffer between the partition's
// frame_ stream and the north pins. The output entry drives the pins, and the
// skid entry catches the word that the partition sent in the cycle the pins
// stalled. frame_ready into the partition is a register that is high while
// the skid entry is empty, so the stream runs at one word a cycle.
module frame_out #(
  parameter int PORTS = 8
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic [PORTS*64-1:0] port_frame_data,
  input  logic [PORTS-1:0]    port_frame_valid,
  output logic [PORTS-1:0]    port_frame_ready,
  input  logic [PORTS*2-1:0]  port_frame_sop,
  input  logic [PORTS*2-1:0]  port_frame_eop,
  input  logic [PORTS-1:0]    port_frame_error,
  input  logic [PORTS*14-1:0] port_frame_alloc_id,

  output logic [PORTS*64-1:0] frame_data,
  output logic [PORTS-1:0]    frame_valid,
  input  logic [PORTS-1:0]    frame_ready,
  output logic [PORTS*2-1:0]  frame_sop,
  output logic [PORTS*2-1:0]  frame_eop,
  output logic [PORTS-1:0]    frame_error,
  output logic [PORTS*14-1:0] frame_alloc_id
);

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic        in_valid;
    logic        take;
    logic        out_free;
    logic        out_load;
    logic        skid_load;
    logic        skid_valid;
    logic [77:0] in_word;
    logic [4:0]  in_flags;
    logic [77:0] skid_word;
    logic [4:0]  skid_flags;
    logic [77:0] out_word;
    logic [4:0]  out_flags;

    assign in_valid  = port_frame_valid[port];
    assign in_word   = {port_frame_alloc_id[port*14 +: 14], port_frame_data[port*64 +: 64]};
    assign in_flags  = {port_frame_error[port], port_frame_eop[port*2 +: 2], port_frame_sop[port*2 +: 2]};
    assign take      = in_valid && port_frame_ready[port];
    assign out_free  = !frame_valid[port] || frame_ready[port];
    assign out_load  = out_free && (skid_valid || take);
    assign skid_load = !out_free && take;

    // Occupancy and ready
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        frame_valid[port]      <= 1'b0;
        skid_valid             <= 1'b0;
        port_frame_ready[port] <= 1'b0;
      end else begin
        if (out_free) begin
          frame_valid[port] <= skid_valid || take;
          skid_valid        <= 1'b0;
          port_frame_ready[port] <= 1'b1;
        end else if (take) begin
          skid_valid             <= 1'b1;
          port_frame_ready[port] <= 1'b0;
        end
      end
    end

    // Skid entry
    gated_register #(
      .WIDTH (83)
    ) u_skid (
      .clk     (clk),
      .enable  (skid_load),
      .scan_en (scan_en),
      .d       ({in_flags, in_word}),
      .q       ({skid_flags, skid_word})
    );

    // Output entry; the flags have a reset so that no output is unknown
    gated_register #(
      .WIDTH (78)
    ) u_out (
      .clk     (clk),
      .enable  (out_load),
      .scan_en (scan_en),
      .d       (skid_valid ? skid_word : in_word),
      .q       (out_word)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        out_flags <= '0;
      end else if (out_load) begin
        out_flags <= skid_valid ? skid_flags : in_flags;
      end
    end

    assign frame_data[port*64 +: 64]     = out_word[63:0];
    assign frame_alloc_id[port*14 +: 14] = out_word[77:64];
    assign frame_sop[port*2 +: 2]        = out_flags[1:0];
    assign frame_eop[port*2 +: 2]        = out_flags[3:2];
    assign frame_error[port]             = out_flags[4];

    // A word is never taken while the skid entry is full
    no_skid_overrun: assert property (
      @(posedge clk) disable iff (!reset_n)
      skid_valid |-> !take
    );
  end

endmodule
