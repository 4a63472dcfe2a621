// APB slave on pclk. ID and accesses that end in an error are answered here,
// and every other access goes to the core domain by a four-phase request and
// acknowledge handshake, with its fields held while the request is up. After
// presetn we wait for the acknowledge to fall before the next request, so the
// end of an access cut by the reset is never taken for the next one.
module apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4243_0100;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  logic       sync_reset_n;
  logic       reset_n;
  logic       acknowledge_sync;
  logic [1:0] settled;
  state_t     state;

  // pclk reset
  // One register after the synchronizer, so the raw reset reaches only the
  // synchronizer's own flops, as on the core side.
  reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (sync_reset_n)
  );

  always_ff @(posedge pclk) begin
    reset_n <= sync_reset_n;
  end

  sync_bit u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (reset_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Address decode
  logic is_id;
  logic is_config;
  logic is_state_word;
  logic is_stat;
  logic answer_here;
  logic access_error;

  always_comb begin
    is_id         = apb_paddr == 12'h000;
    is_config     = apb_paddr == 12'h004
                 || apb_paddr == 12'h008
                 || apb_paddr == 12'h00C
                 || apb_paddr == 12'h010;
    is_state_word = apb_paddr == 12'h014
                 || apb_paddr == 12'h018;
    is_stat       = apb_paddr[11:9] == 3'b010
                 && apb_paddr[1:0] == 2'b00;
    access_error  = !(is_id || is_config || is_state_word || is_stat)
                 || (apb_pwrite && !is_config);
    answer_here   = is_id || access_error;
  end

  // An access starts in its first access cycle rather than in its setup
  // cycle, so an access whose setup cycle fell in presetn is still served.
  logic access_start;
  logic load_request;

  assign access_start = state == IDLE && apb_psel && apb_penable && !apb_pready;
  assign load_request = access_start && !answer_here;

  // Held request fields; no core register has more than 16 bits
  logic unused_wdata;

  assign unused_wdata = ^apb_pwdata[31:16];

  gated_register #(
    .WIDTH (27)
  ) u_request (
    .clk     (pclk),
    .enable  (load_request),
    .scan_en (scan_en),
    .d       ({apb_pwrite, apb_paddr[11:2], apb_pwdata[15:0]}),
    .q       ({request_write, request_address, request_wdata})
  );

  // Handshake and APB response
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state       <= RELEASE;
      settled     <= 2'b00;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      settled     <= {settled[0], 1'b1};
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      case (state)
        IDLE: begin
          if (access_start && answer_here) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= access_error;
            apb_prdata  <= access_error ? '0 : BLOCK_ID;
          end else if (load_request) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end

        REQUEST: begin
          if (acknowledge_sync) begin
            request    <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= request_write ? '0 : response_rdata;
            state      <= RELEASE;
          end
        end

        // The synchronizer reads 0 for two cycles after reset whatever the
        // core drives, so the acknowledge is trusted only once it has refilled.
        default: begin
          if (settled[1] && !acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held fields stable while the request is up
  held_fields_stable: assert property (
    @(posedge pclk) disable iff (!reset_n)
    request && $past(request) |-> $stable(request_write) && $stable(request_address) && $stable(request_wdata)
  );

endmodule
