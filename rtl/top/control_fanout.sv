// One register stage above each partition for the configuration and the
// read-port requests, which start at the centre of the die
module control_fanout #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [7:0]             cfg_guard,
  input  logic [15:0]            cfg_phy_latency,
  input  logic [7:0]             cfg_fec_ratio,
  input  logic [PORTS-1:0]       stat_read,
  input  logic [3:0]             stat_addr,
  input  logic [PORTS-1:0]       state_req,
  input  logic [8:0]             state_index,
  output logic [PORTS*8-1:0]     port_cfg_guard,
  output logic [PORTS*16-1:0]    port_cfg_phy_latency,
  output logic [PORTS*8-1:0]     port_cfg_fec_ratio,
  output logic [PORTS-1:0]       port_stat_read,
  output logic [PORTS*4-1:0]     port_stat_addr,
  output logic [PORTS-1:0]       port_state_req,
  output logic [PORTS*9-1:0]     port_state_index
);

  // Requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_stat_read <= '0;
      port_state_req <= '0;
    end else begin
      port_stat_read <= stat_read;
      port_state_req <= state_req;
    end
  end

  // Configuration and addresses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_cfg_guard       <= {PORTS{8'd4}};
      port_cfg_phy_latency <= '0;
      port_cfg_fec_ratio   <= '0;
    end else begin
      port_cfg_guard       <= {PORTS{cfg_guard}};
      port_cfg_phy_latency <= {PORTS{cfg_phy_latency}};
      port_cfg_fec_ratio   <= {PORTS{cfg_fec_ratio}};
    end
  end

  always_ff @(posedge clk) begin
    port_stat_addr   <= {PORTS{stat_addr}};
    port_state_index <= {PORTS{state_index}};
  end

endmodule
