// Core reset: synchronizer, one shared stage for the top, one stage per partition
module reset_pipeline #(
  parameter int PORTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             top_reset_n,
  output logic [PORTS-1:0] port_reset_n
);

  logic sync_reset_n;

  reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (sync_reset_n)
  );

  // The top's own logic takes its reset one edge before the partitions, so
  // its ports close before the logic behind them enters reset.
  always_ff @(posedge clk) begin
    top_reset_n <= sync_reset_n;
  end

  // one register above each partition
  always_ff @(posedge clk) begin
    port_reset_n <= {PORTS{top_reset_n}};
  end

endmodule
