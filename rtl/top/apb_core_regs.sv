// Core-domain side of the register file. It takes one access at a time from
// the synchronized request, once every partition is out of reset, and answers
// with the acknowledge while the read data stays held. It keeps the
// configuration that drives cfg_ of every partition, and serves STAT and
// STATE_SEL through each partition's stat_ and state_ read ports.
module apb_core_regs (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,
  input  logic           core_ready,

  input  logic           request,
  input  logic           request_write,
  input  logic [9:0]     request_address,
  input  logic [15:0]    request_wdata,
  output logic           acknowledge,
  output logic [31:0]    response_rdata,

  output logic [7:0]     cfg_guard,
  output logic [15:0]    cfg_phy_latency,
  output logic [7:0]     cfg_fec_ratio,

  output logic [7:0]     stat_read,
  output logic [3:0]     stat_addr,
  input  logic [8*16-1:0] stat_data,
  output logic [7:0]     state_req,
  output logic [8:0]     state_index,
  input  logic [7:0]     state_ack,
  input  logic [8*64-1:0] state_data
);

  localparam int PORTS = 8;

  localparam logic [9:0] WORD_GUARD       = 10'h001;
  localparam logic [9:0] WORD_PHY_LATENCY = 10'h002;
  localparam logic [9:0] WORD_FEC_RATIO   = 10'h003;
  localparam logic [9:0] WORD_STATE_SEL   = 10'h004;
  localparam logic [9:0] WORD_STATE_LO    = 10'h005;
  localparam logic [9:0] WORD_STATE_HI    = 10'h006;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    STAT_READ,
    STAT_TAKE,
    STATE_WAIT,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   dropped;
  logic   start;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (request),
    .q     (request_sync)
  );

  assign start = state == IDLE && request_sync && core_ready;

  // Access fields, taken once the request is seen
  logic        access_write;
  logic [9:0]  access_address;
  logic [15:0] access_wdata;

  gated_register #(
    .WIDTH (27)
  ) u_access (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .d       ({request_write, request_address, request_wdata}),
    .q       ({access_write, access_address, access_wdata})
  );

  logic       access_stat;
  logic [2:0] access_port;
  logic [3:0] access_counter;

  assign access_stat    = access_address[9:7] == 3'b010;
  assign access_port    = access_address[6:4];
  assign access_counter = access_address[3:0];

  // Per-port read returns, registered above each partition
  logic [PORTS-1:0][2:0]  stat_pending;
  logic [PORTS-1:0]       stat_take;
  logic [PORTS-1:0][15:0] stat_capture;
  logic [PORTS-1:0]       state_ack_seen;
  logic [PORTS-1:0][63:0] state_capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_pending   <= '0;
      stat_take      <= '0;
      state_ack_seen <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        stat_pending[port] <= {stat_pending[port][1:0], stat_read[port]};
        stat_take[port]    <= stat_pending[port][2];
      end
      state_ack_seen <= state_ack;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (stat_take[port]) begin
        stat_capture[port] <= stat_data[port*16 +: 16];
      end
    end

    gated_register #(
      .WIDTH (64)
    ) u_state_capture (
      .clk     (clk),
      .enable  (state_ack[port]),
      .scan_en (scan_en),
      .d       (state_data[port*64 +: 64]),
      .q       (state_capture[port])
    );
  end

  // STATE_LO and STATE_HI
  logic [11:0] state_select;
  logic [63:0] state_word;
  logic        state_take;

  assign state_take = state == STATE_WAIT && state_ack_seen[state_select[11:9]];

  // The gate is also opened in reset so that the word takes its reset value.
  gated_register #(
    .WIDTH (64)
  ) u_state_word (
    .clk     (clk),
    .enable  (state_take || !reset_n),
    .scan_en (scan_en),
    .d       (reset_n ? state_capture[state_select[11:9]] : 64'd0),
    .q       (state_word)
  );

  // Register read
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      WORD_GUARD:       read_value = {24'd0, cfg_guard};
      WORD_PHY_LATENCY: read_value = {16'd0, cfg_phy_latency};
      WORD_FEC_RATIO:   read_value = {24'd0, cfg_fec_ratio};
      WORD_STATE_SEL:   read_value = {20'd0, state_select};
      WORD_STATE_LO:    read_value = state_word[31:0];
      WORD_STATE_HI:    read_value = state_word[63:32];
      default:          read_value = '0;
    endcase
  end

  // Read data has no reset: it must stay held for the pclk side even when
  // rst_n cuts an acknowledge that is already on its way.
  always_ff @(posedge clk) begin
    if (state == DECODE && !access_stat && !access_write) begin
      response_rdata <= read_value;
    end else if (state == STAT_TAKE) begin
      response_rdata <= {16'd0, stat_capture[access_port]};
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= IDLE;
      dropped         <= 1'b0;
      acknowledge     <= 1'b0;
      stat_read       <= '0;
      stat_addr       <= '0;
      state_req       <= '0;
      state_index     <= '0;
      state_select    <= '0;
      cfg_guard       <= 8'd4;
      cfg_phy_latency <= '0;
      cfg_fec_ratio   <= '0;
    end else begin
      stat_read <= '0;
      state_req <= '0;

      if (state == IDLE) begin
        dropped <= 1'b0;
      end else if (!request_sync) begin
        dropped <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (access_stat) begin
            stat_read[access_port] <= 1'b1;
            stat_addr              <= access_counter;
            state                  <= STAT_READ;
          end else if (access_write && access_address == WORD_STATE_SEL) begin
            state_select                  <= access_wdata[11:0];
            state_req[access_wdata[11:9]] <= 1'b1;
            state_index                   <= access_wdata[8:0];
            state                         <= STATE_WAIT;
          end else begin
            if (access_write && access_address == WORD_GUARD) begin
              cfg_guard <= access_wdata[7:0];
            end
            if (access_write && access_address == WORD_PHY_LATENCY) begin
              cfg_phy_latency <= access_wdata[15:0];
            end
            if (access_write && access_address == WORD_FEC_RATIO) begin
              cfg_fec_ratio <= access_wdata[7:0];
            end
            state <= FINISH;
          end
        end

        // The request takes one stage above the partition, stat_data follows
        // two cycles after that, and the top registers it one edge later.
        STAT_READ: begin
          if (stat_take[access_port]) begin
            state <= STAT_TAKE;
          end
        end

        STAT_TAKE: begin
          state <= FINISH;
        end

        STATE_WAIT: begin
          if (state_take) begin
            state <= FINISH;
          end
        end

        // An access whose request fell before it was acknowledged was cut by
        // presetn, and its pclk side no longer waits for it.
        FINISH: begin
          if (dropped || !request_sync) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state       <= ACKNOWLEDGE;
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data stable while acknowledged
  response_stable: assert property (
    @(posedge clk) disable iff (!reset_n)
    acknowledge && $past(acknowledge) |-> $stable(response_rdata)
  );

endmodule
