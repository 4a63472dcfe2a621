// Two-port 256x64 memory from two of the kit's 128x64 register files, one
// for bits [31:0] of every word and one for bits [63:32]. A row of either
// file holds its half of two words, the even address in columns [31:0], and
// the write mask picks the column. One write and one read a cycle on one
// clock. Read data is valid in the cycle after a read, and a read of the
// word being written in the same cycle returns the old word.
module sram_2p_256x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [63:0] rdata
);

  logic [63:0] column_mask;
  logic        read_odd;

  assign column_mask = write_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar s = 0; s < 2; s++) begin : g_slice
    logic [63:0] row_data;

    sram_2p_128x64 u_ram (
      .clk        (clk),
      .write      (write),
      .write_addr (write_addr[7:1]),
      .wdata      ({2{wdata[s*32 +: 32]}}),
      .write_mask (column_mask),
      .read       (read),
      .read_addr  (read_addr[7:1]),
      .rdata      (row_data)
    );

    assign rdata[s*32 +: 32] = read_odd ? row_data[63:32] : row_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (read)
      read_odd <= read_addr[0];
  end

endmodule
