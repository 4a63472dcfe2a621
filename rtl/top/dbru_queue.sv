// Four-entry report queue above one partition
module dbru_queue #(
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             report_valid,
  input  logic [WIDTH-1:0] report,
  output logic             report_ready,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       push;

  assign push = report_valid && report_ready;

  // report_ready comes from the count before this edge, so one report may
  // still be in flight when it is seen high: two free entries cover it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      report_ready  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= count + 3'(push) - 3'(pop);
      report_ready  <= count <= 3'd2;
    end
  end

  // Entries
  logic [3:0][WIDTH-1:0] entry;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .enable  (push && write_pointer == 2'(slot)),
      .scan_en (scan_en),
      .d       (report),
      .q       (entry[slot])
    );
  end

  assign head_valid = count != 3'd0;
  assign head       = entry[read_pointer];

  no_overflow: assert property (
    @(posedge clk) disable iff (!reset_n)
    count == 3'd4 |-> !push
  );

  no_underflow: assert property (
    @(posedge clk) disable iff (!reset_n)
    pop |-> head_valid
  );

endmodule
