// Single-port 256x64 SRAM of the kit. Read data is valid in the cycle after
// a read (enable high, write low) and must not be used in any other cycle.
module sram_sp_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // The macro books energy on every clock edge, enabled or not, so its
  // clock runs only in cycles where it is enabled.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Gated clock against the enable
  // At each falling edge of clk the gated clock must be high exactly when
  // the enable was high at the rising edge before. Unknown values must
  // match too, so an open gate shows while the enable is still unknown.
  gate_follows_enable: assert property (@(clk) $sampled(clk) |-> gated_clk === $past(enable));

endmodule
