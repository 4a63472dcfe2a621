// DBRu collection. Each partition's report is written into its own queue, a
// pair merge picks between two neighbouring queues by round robin, a central
// merge picks among the four pairs the same way, and an output register
// drives the north pins. An uncontended report takes four edges from the
// partition's pins to dbru_valid, which has no flow control.
module dbru_collect #(
  parameter int PORTS = 8
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic [PORTS-1:0]   port_valid,
  input  logic [PORTS*9-1:0] port_index,
  input  logic [PORTS*24-1:0] port_bufocc,
  input  logic [PORTS*4-1:0] port_status,
  output logic [PORTS-1:0]   port_ready,

  output logic               dbru_valid,
  output logic [2:0]         dbru_port,
  output logic [8:0]         dbru_index,
  output logic [23:0]        dbru_bufocc,
  output logic [3:0]         dbru_status
);

  localparam int WIDTH = 37;
  localparam int PAIRS = PORTS / 2;

  // Queues
  logic [PORTS-1:0]            head_valid;
  logic [PORTS-1:0][WIDTH-1:0] head;
  logic [PORTS-1:0]            pop;

  for (genvar port = 0; port < PORTS; port++) begin : g_queue
    dbru_queue #(
      .WIDTH (WIDTH)
    ) u_queue (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .report_valid (port_valid[port]),
      .report       ({port_status[port*4 +: 4], port_bufocc[port*24 +: 24], port_index[port*9 +: 9]}),
      .report_ready (port_ready[port]),
      .head_valid   (head_valid[port]),
      .head         (head[port]),
      .pop          (pop[port])
    );
  end

  // Pair merge, two entries for each pair of ports. The pair takes a report
  // whenever it has space as of the last edge, so the central grant, which
  // comes from the middle of the die, only moves the pair's read side.
  logic [PAIRS-1:0]            pair_valid;
  logic [PAIRS-1:0]            pair_upper;
  logic [PAIRS-1:0][WIDTH-1:0] pair_report;
  logic [PAIRS-1:0]            central_take;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic                  lower_valid;
    logic                  upper_valid;
    logic                  upper_last;
    logic                  load;
    logic                  pick_upper;
    logic                  pick_lower;
    logic                  push;
    logic [1:0]            count;
    logic                  write_slot;
    logic                  read_slot;
    logic [1:0][WIDTH:0]   slot;

    assign lower_valid = head_valid[2*pair];
    assign upper_valid = head_valid[2*pair+1];
    assign load        = count != 2'd2;
    assign pick_upper  = upper_valid && (!lower_valid || !upper_last);
    assign pick_lower  = lower_valid && !pick_upper;
    assign push        = load && (pick_lower || pick_upper);

    assign pop[2*pair]   = load && pick_lower;
    assign pop[2*pair+1] = load && pick_upper;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count      <= '0;
        write_slot <= 1'b0;
        read_slot  <= 1'b0;
        upper_last <= 1'b0;
      end else begin
        count      <= count + 2'(push) - 2'(central_take[pair]);
        write_slot <= write_slot ^ push;
        read_slot  <= read_slot ^ central_take[pair];
        if (push) begin
          upper_last <= pick_upper;
        end
      end
    end

    for (genvar index = 0; index < 2; index++) begin : g_slot
      always_ff @(posedge clk) begin
        if (push && write_slot == 1'(index)) begin
          slot[index] <= {pick_upper, pick_upper ? head[2*pair+1] : head[2*pair]};
        end
      end
    end

    assign pair_valid[pair]  = count != 2'd0;
    assign pair_upper[pair]  = slot[read_slot][WIDTH];
    assign pair_report[pair] = slot[read_slot][WIDTH-1:0];
  end

  // Central merge, rotating priority after the last pair served
  logic [1:0] central_last;
  logic [1:0] central_pick;
  logic       central_found;

  always_comb begin
    central_take  = '0;
    central_pick  = central_last;
    central_found = 1'b0;
    for (int step = 1; step <= PAIRS; step++) begin
      if (!central_found && pair_valid[2'(central_last + 2'(step))]) begin
        central_pick  = 2'(central_last + 2'(step));
        central_found = 1'b1;
      end
    end
    if (central_found) begin
      central_take[central_pick] = 1'b1;
    end
  end

  logic             central_valid;
  logic [2:0]       central_port;
  logic [WIDTH-1:0] central_report;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      central_valid <= 1'b0;
      central_last  <= '0;
    end else begin
      central_valid <= central_found;
      if (central_found) begin
        central_last <= central_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (central_found) begin
      central_port   <= {central_pick, pair_upper[central_pick]};
      central_report <= pair_report[central_pick];
    end
  end

  // Output register at the north pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dbru_valid  <= 1'b0;
      dbru_port   <= '0;
      dbru_index  <= '0;
      dbru_bufocc <= '0;
      dbru_status <= '0;
    end else begin
      dbru_valid <= central_valid;
      if (central_valid) begin
        dbru_port   <= central_port;
        dbru_index  <= central_report[8:0];
        dbru_bufocc <= central_report[32:9];
        dbru_status <= central_report[36:33];
      end
    end
  end

endmodule
