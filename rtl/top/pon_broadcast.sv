// PON time and frame strobe to every partition, three registers deep like the map writes
module pon_broadcast #(
  parameter int PORTS = 8
) (
  input  logic                clk,
  input  logic                reset_n,

  input  logic [31:0]         bwmap_time,
  input  logic                bwmap_frame,

  output logic [PORTS*32-1:0] pon_time,
  output logic [PORTS-1:0]    pon_frame
);

  // Pin and central stages
  logic [31:0] pin_time;
  logic        pin_frame;
  logic [31:0] centre_time;
  logic        centre_frame;

  always_ff @(posedge clk) begin
    pin_time    <= bwmap_time;
    centre_time <= pin_time;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_frame    <= 1'b0;
      centre_frame <= 1'b0;
    end else begin
      pin_frame    <= bwmap_frame;
      centre_frame <= pin_frame;
    end
  end

  // One register above each partition
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      pon_time[port*32 +: 32] <= centre_time;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pon_frame[port] <= 1'b0;
      end else begin
        pon_frame[port] <= centre_frame;
      end
    end
  end

endmodule
