`timescale 1ns/1ps

// Four-state reset check of the top level
module reset_xcheck_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int PRESET_CYCLES = 2;
  localparam int READY_LIMIT = 270;
  localparam int AFTER_READY_CYCLES = 64;
  localparam int APB_WAIT_LIMIT = 200;
  localparam logic [31:0] BLOCK_ID = 32'h4243_0100;
  localparam logic [31:0] GUARD_RESET = 32'h0000_0004;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Inputs at idle
  logic [511:0]  phy_data = '0;
  logic [7:0]    phy_valid = '0;
  logic [7:0]    phy_start = '0;
  logic [7:0]    phy_end = '0;
  logic [255:0]  phy_time = '0;
  logic [1151:0] ds_in = '0;
  logic          bwmap_valid = 1'b0;
  logic [2:0]    bwmap_port = '0;
  logic [7:0]    bwmap_index = '0;
  logic [63:0]   bwmap_entry = '0;
  logic          bwmap_last = 1'b0;
  logic          bwmap_frame = 1'b0;
  logic [31:0]   bwmap_time = '0;
  logic [7:0]    frame_ready = '1;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;

  // Outputs
  logic [1151:0] ds_out;
  logic [7:0]    bwmap_ready;
  logic          dbru_valid;
  logic [2:0]    dbru_port;
  logic [8:0]    dbru_index;
  logic [23:0]   dbru_bufocc;
  logic [3:0]    dbru_status;
  logic [511:0]  frame_data;
  logic [7:0]    frame_valid;
  logic [15:0]   frame_sop;
  logic [15:0]   frame_eop;
  logic [7:0]    frame_error;
  logic [111:0]  frame_alloc_id;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [33:0]   scan_out;

  burst_correlator dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .phy_data       (phy_data),
    .phy_valid      (phy_valid),
    .phy_start      (phy_start),
    .phy_end        (phy_end),
    .phy_time       (phy_time),
    .ds_in          (ds_in),
    .ds_out         (ds_out),
    .bwmap_valid    (bwmap_valid),
    .bwmap_ready    (bwmap_ready),
    .bwmap_port     (bwmap_port),
    .bwmap_index    (bwmap_index),
    .bwmap_entry    (bwmap_entry),
    .bwmap_last     (bwmap_last),
    .bwmap_frame    (bwmap_frame),
    .bwmap_time     (bwmap_time),
    .dbru_valid     (dbru_valid),
    .dbru_port      (dbru_port),
    .dbru_index     (dbru_index),
    .dbru_bufocc    (dbru_bufocc),
    .dbru_status    (dbru_status),
    .frame_data     (frame_data),
    .frame_valid    (frame_valid),
    .frame_ready    (frame_ready),
    .frame_sop      (frame_sop),
    .frame_eop      (frame_eop),
    .frame_error    (frame_error),
    .frame_alloc_id (frame_alloc_id),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (34'b0),
    .scan_out       (scan_out)
  );

  // Clocks, offset so that no edges meet
  initial begin
    #0.3;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // PON time runs from the start, as the DBA engine drives it
  always @(posedge clk) begin
    bwmap_time <= bwmap_time + 32'd1;
  end

  // Checks
  int failures = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  string phase = "in reset";

  // An unknown output repeats in every cycle, so each problem is printed
  // once for each signal and phase, and counted every time.
  bit printed[string];

  task automatic report(string message, string key = "");
    failures++;
    if (key == "")
      key = message;
    if (!printed.exists(key)) begin
      printed[key] = 1'b1;
      $error("reset X check: %s", message);
    end
  endtask

  // Data outputs (frame_data, frame_alloc_id, dbru_port, dbru_index,
  // dbru_bufocc, dbru_status, apb_prdata) may be unknown while their valid
  // is low, and ds_out follows ds_in with no reset, so none is checked here.
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(bwmap_ready))
        report($sformatf("bwmap_ready is %b %s", bwmap_ready, phase), {"bwmap_ready ", phase});
      if ($isunknown(dbru_valid))
        report($sformatf("dbru_valid is %b %s", dbru_valid, phase), {"dbru_valid ", phase});
      if ($isunknown(frame_valid))
        report($sformatf("frame_valid is %b %s", frame_valid, phase), {"frame_valid ", phase});
      if ($isunknown(frame_sop))
        report($sformatf("frame_sop is %b %s", frame_sop, phase), {"frame_sop ", phase});
      if ($isunknown(frame_eop))
        report($sformatf("frame_eop is %b %s", frame_eop, phase), {"frame_eop ", phase});
      if ($isunknown(frame_error))
        report($sformatf("frame_error is %b %s", frame_error, phase), {"frame_error ", phase});
      if (dbru_valid === 1'b1 || |frame_valid === 1'b1)
        report($sformatf("dbru_valid %b, frame_valid %b %s, with no map and no PHY word given",
                         dbru_valid, frame_valid, phase), {"valid ", phase});
      if (phase == "after reset" && bwmap_ready !== '1)
        report($sformatf("bwmap_ready is %b after reset, with no map written", bwmap_ready),
               "bwmap_ready high");
      if (!rst_n && |bwmap_ready === 1'b1)
        report($sformatf("bwmap_ready is %b while rst_n is low", bwmap_ready), "bwmap_ready low");
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      if ($isunknown(apb_pready))
        report($sformatf("apb_pready is %b after presetn", apb_pready), "apb_pready");
      if ($isunknown(apb_pslverr))
        report($sformatf("apb_pslverr is %b after presetn", apb_pslverr), "apb_pslverr");
    end
  end

  // One APB read; the access phase lasts until apb_pready
  task automatic apb_read(logic [11:0] address, string name, logic [31:0] expected);
    int waited = 0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1)
      report($sformatf("read of %s got no apb_pready in %0d pclk cycles", name, APB_WAIT_LIMIT));
    else if (apb_pslverr !== 1'b0)
      report($sformatf("read of %s ended with apb_pslverr %b", name, apb_pslverr));
    else if ($isunknown(apb_prdata))
      report($sformatf("read of %s returned %h", name, apb_prdata));
    else if (apb_prdata !== expected)
      report($sformatf("read of %s returned %h, expected %h", name, apb_prdata, expected));
    else
      $display("reset X check: %s reads %h", name, apb_prdata);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Resets at their minimum lengths, both from an unknown start
  int cycle = 0;
  int release_cycle = -1;
  int ready_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (release_cycle >= 0 && ready_cycle < 0 && bwmap_ready === '1)
      ready_cycle = cycle;
  end

  initial begin
    repeat (3) @(posedge clk);

    // A simulator that starts registers at 0 would make this check pass on
    // anything, so an unknown output is required before the first reset.
    @(negedge clk);
    if (!$isunknown({bwmap_ready, dbru_valid, frame_valid, frame_sop, frame_eop, frame_error}))
      report("every control output is known before reset, so the start was not unknown");

    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        @(posedge clk);
        @(posedge clk);
        core_checked = 1'b1;
        repeat (RESET_CYCLES - 2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        @(posedge pclk);
        apb_checked = 1'b1;
        repeat (PRESET_CYCLES - 1) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // bwmap_ready is low while the core is in reset and rises for every port
    // once the state words are clear.
    while (ready_cycle < 0 && cycle - release_cycle < READY_LIMIT) begin
      @(negedge clk);
    end
    if (ready_cycle < 0) begin
      report($sformatf("bwmap_ready is %b %0d clk cycles after rst_n rose", bwmap_ready, READY_LIMIT));
    end else begin
      $display("reset X check: bwmap_ready rose for every port %0d clk cycles after rst_n rose",
               ready_cycle - release_cycle);
    end
    phase = "after reset";

    apb_read(12'h000, "ID", BLOCK_ID);
    apb_read(12'h004, "GUARD", GUARD_RESET);
    repeat (AFTER_READY_CYCLES) @(posedge clk);

    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d problems in %0d kinds", failures, printed.num());
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10000;
    $error("reset X check: watchdog expired");
    $display("RESET XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
