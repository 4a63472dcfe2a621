// HEC decoder for one header position, two register stages deep
module hec_decoder #(
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic [WIDTH-1:0]         header,
  output logic                     corrected,
  output logic                     uncorrectable,
  output logic [$clog2(WIDTH)-1:0] error_bit
);

  localparam int          POSITION_BITS = $clog2(WIDTH);
  localparam logic [12:0] GENERATOR     = 13'h1539;

  function automatic logic [11:0] power_remainder(input int exponent);
    logic [12:0] partial;
    partial = 13'd1;
    for (int k = 0; k < exponent; k++) begin
      partial = partial << 1;
      if (partial[12])
        partial = partial ^ GENERATOR;
    end
    return partial[11:0];
  endfunction

  // Header bits that feed syndrome bit j, where header bit k is codeword term x^(k-1)
  function automatic logic [WIDTH-1:0] syndrome_mask(input int j);
    logic [WIDTH-1:0] mask;
    mask = '0;
    for (int k = 1; k < WIDTH; k++)
      mask[k] = |(power_remainder(k - 1) & (12'd1 << j));
    return mask;
  endfunction

  // Syndrome stage
  logic [11:0] syndrome_next;
  logic [11:0] syndrome;
  logic        parity;

  // Each syndrome bit is written as one parity of header bits, so that it
  // builds as a balanced tree and not as the chain of a serial division.
  for (genvar j = 0; j < 12; j++) begin : g_syndrome
    localparam logic [WIDTH-1:0] MASK = syndrome_mask(j);
    assign syndrome_next[j] = ^(header & MASK);
  end

  always_ff @(posedge clk) begin
    syndrome <= syndrome_next;
    parity   <= ^header;
  end

  // Error position
  logic [WIDTH-1:1]         match;
  logic [POSITION_BITS-1:0] position;

  for (genvar k = 1; k < WIDTH; k++) begin : g_match
    localparam logic [11:0] PATTERN = power_remainder(k - 1);
    assign match[k] = syndrome == PATTERN;
  end

  always_comb begin
    position = '0;
    for (int k = 1; k < WIDTH; k++) begin
      if (match[k])
        position = position | POSITION_BITS'(k);
    end
  end

  // Result stage
  logic syndrome_zero;
  logic single_error;

  assign syndrome_zero = syndrome == 12'd0;
  assign single_error  = parity & (syndrome_zero | (|match));

  always_ff @(posedge clk) begin
    corrected     <= single_error;
    uncorrectable <= !syndrome_zero & !single_error;
    error_bit     <= position;
  end

endmodule
