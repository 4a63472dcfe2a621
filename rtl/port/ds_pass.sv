// Downstream framer bus, one register stage on the way to the SerDes
module ds_pass (
  input  logic         clk,
  input  logic [143:0] ds_in,
  output logic [143:0] ds_out
);

  always_ff @(posedge clk) begin
    ds_out <= ds_in;
  end

endmodule
