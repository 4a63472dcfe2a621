// Two-port 128x64 register file of the kit, one write and one read port on
// one clock. Read data is valid in the cycle after a read.
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (rdata)
  );

endmodule
