// Two-port 128x64 register file of the kit, one write and one read port on
// one clock, with a bit mask on the write. Read data is valid in the cycle
// after a read.
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic [63:0] write_mask,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // The macro books energy on every edge of either clock, enabled or not,
  // so each port's clock runs only in cycles where that port is enabled.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  (write_mask),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (rdata)
  );

  // Gated clocks against the enables
  // At each falling edge of clk a gated clock must be high exactly when its
  // enable was high at the rising edge before.
  write_gate_follows_enable: assert property (@(clk) $sampled(clk) |-> write_clk === $past(write));
  read_gate_follows_enable: assert property (@(clk) $sampled(clk) |-> read_clk === $past(read));

endmodule
