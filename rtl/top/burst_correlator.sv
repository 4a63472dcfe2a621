// Upstream burst correlator: eight port partitions under the top logic
module burst_correlator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic [511:0]  phy_data,
  input  logic [7:0]    phy_valid,
  input  logic [7:0]    phy_start,
  input  logic [7:0]    phy_end,
  input  logic [255:0]  phy_time,

  input  logic [1151:0] ds_in,
  output logic [1151:0] ds_out,

  input  logic          bwmap_valid,
  output logic [7:0]    bwmap_ready,
  input  logic [2:0]    bwmap_port,
  input  logic [7:0]    bwmap_index,
  input  logic [63:0]   bwmap_entry,
  input  logic          bwmap_last,
  input  logic          bwmap_frame,
  input  logic [31:0]   bwmap_time,

  output logic          dbru_valid,
  output logic [2:0]    dbru_port,
  output logic [8:0]    dbru_index,
  output logic [23:0]   dbru_bufocc,
  output logic [3:0]    dbru_status,

  output logic [511:0]  frame_data,
  output logic [7:0]    frame_valid,
  input  logic [7:0]    frame_ready,
  output logic [15:0]   frame_sop,
  output logic [15:0]   frame_eop,
  output logic [7:0]    frame_error,
  output logic [111:0]  frame_alloc_id,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [33:0]   scan_in,
  output logic [33:0]   scan_out
);

  // Resets
  logic       top_reset_n;
  logic [7:0] port_reset_n;

  reset_pipeline u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .top_reset_n  (top_reset_n),
    .port_reset_n (port_reset_n)
  );

  // Register file
  logic         apb_request;
  logic         request_write;
  logic [9:0]   request_address;
  logic [15:0]  request_wdata;
  logic         apb_acknowledge;
  logic [31:0]  response_rdata;
  logic         ports_ready;
  logic [7:0]   cfg_guard;
  logic [15:0]  cfg_phy_latency;
  logic [7:0]   cfg_fec_ratio;
  logic [7:0]   stat_read;
  logic [3:0]   stat_addr;
  logic [127:0] stat_data;
  logic [7:0]   state_req;
  logic [8:0]   state_index;
  logic [7:0]   state_ack;
  logic [511:0] state_data;

  apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (apb_request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (apb_acknowledge),
    .response_rdata  (response_rdata)
  );

  apb_core_regs u_apb_core_regs (
    .clk             (clk),
    .reset_n         (top_reset_n),
    .scan_en         (scan_en),
    .core_ready      (ports_ready),
    .request         (apb_request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (apb_acknowledge),
    .response_rdata  (response_rdata),
    .cfg_guard       (cfg_guard),
    .cfg_phy_latency (cfg_phy_latency),
    .cfg_fec_ratio   (cfg_fec_ratio),
    .stat_read       (stat_read),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data),
    .state_req       (state_req),
    .state_index     (state_index),
    .state_ack       (state_ack),
    .state_data      (state_data)
  );

  // Per-port configuration and read requests
  logic [63:0]  port_cfg_guard;
  logic [127:0] port_cfg_phy_latency;
  logic [63:0]  port_cfg_fec_ratio;
  logic [7:0]   port_stat_read;
  logic [31:0]  port_stat_addr;
  logic [7:0]   port_state_req;
  logic [71:0]  port_state_index;

  control_fanout u_control_fanout (
    .clk                  (clk),
    .reset_n              (top_reset_n),
    .cfg_guard            (cfg_guard),
    .cfg_phy_latency      (cfg_phy_latency),
    .cfg_fec_ratio        (cfg_fec_ratio),
    .stat_read            (stat_read),
    .stat_addr            (stat_addr),
    .state_req            (state_req),
    .state_index          (state_index),
    .port_cfg_guard       (port_cfg_guard),
    .port_cfg_phy_latency (port_cfg_phy_latency),
    .port_cfg_fec_ratio   (port_cfg_fec_ratio),
    .port_stat_read       (port_stat_read),
    .port_stat_addr       (port_stat_addr),
    .port_state_req       (port_state_req),
    .port_state_index     (port_state_index)
  );

  // Map writes and PON time
  logic [7:0]   sched_valid;
  logic [63:0]  sched_index;
  logic [511:0] sched_entry;
  logic [7:0]   sched_last;
  logic [7:0]   sched_ready;
  logic [255:0] pon_time;
  logic [7:0]   pon_frame;

  bwmap_fanout u_bwmap_fanout (
    .clk         (clk),
    .reset_n     (top_reset_n),
    .scan_en     (scan_en),
    .bwmap_valid (bwmap_valid),
    .bwmap_ready (bwmap_ready),
    .bwmap_port  (bwmap_port),
    .bwmap_index (bwmap_index),
    .bwmap_entry (bwmap_entry),
    .bwmap_last  (bwmap_last),
    .sched_valid (sched_valid),
    .sched_index (sched_index),
    .sched_entry (sched_entry),
    .sched_last  (sched_last),
    .sched_ready (sched_ready),
    .ports_ready (ports_ready)
  );

  pon_broadcast u_pon_broadcast (
    .clk         (clk),
    .reset_n     (top_reset_n),
    .bwmap_time  (bwmap_time),
    .bwmap_frame (bwmap_frame),
    .pon_time    (pon_time),
    .pon_frame   (pon_frame)
  );

  // DBRu reports
  logic [7:0]   port_dbru_valid;
  logic [71:0]  port_dbru_index;
  logic [191:0] port_dbru_bufocc;
  logic [31:0]  port_dbru_status;
  logic [7:0]   port_dbru_ready;

  dbru_collect u_dbru_collect (
    .clk         (clk),
    .reset_n     (top_reset_n),
    .scan_en     (scan_en),
    .port_valid  (port_dbru_valid),
    .port_index  (port_dbru_index),
    .port_bufocc (port_dbru_bufocc),
    .port_status (port_dbru_status),
    .port_ready  (port_dbru_ready),
    .dbru_valid  (dbru_valid),
    .dbru_port   (dbru_port),
    .dbru_index  (dbru_index),
    .dbru_bufocc (dbru_bufocc),
    .dbru_status (dbru_status)
  );

  // Frame streams
  logic [511:0] port_frame_data;
  logic [7:0]   port_frame_valid;
  logic [7:0]   port_frame_ready;
  logic [15:0]  port_frame_sop;
  logic [15:0]  port_frame_eop;
  logic [7:0]   port_frame_error;
  logic [111:0] port_frame_alloc_id;

  frame_out u_frame_out (
    .clk                 (clk),
    .reset_n             (top_reset_n),
    .scan_en             (scan_en),
    .port_frame_data     (port_frame_data),
    .port_frame_valid    (port_frame_valid),
    .port_frame_ready    (port_frame_ready),
    .port_frame_sop      (port_frame_sop),
    .port_frame_eop      (port_frame_eop),
    .port_frame_error    (port_frame_error),
    .port_frame_alloc_id (port_frame_alloc_id),
    .frame_data          (frame_data),
    .frame_valid         (frame_valid),
    .frame_ready         (frame_ready),
    .frame_sop           (frame_sop),
    .frame_eop           (frame_eop),
    .frame_error         (frame_error),
    .frame_alloc_id      (frame_alloc_id)
  );

  // Scan chains 32 (clk) and 33 (pclk) of the top are stitched after
  // placement, so the RTL leaves them open.
  logic unused_scan_in;

  assign unused_scan_in  = ^scan_in[33:32];
  assign scan_out[33:32] = 2'b00;

  // Partitions
  port_correlator u_port0 (
    .clk             (clk),
    .rst_n           (port_reset_n[0]),
    .phy_data        (phy_data[63:0]),
    .phy_valid       (phy_valid[0]),
    .phy_start       (phy_start[0]),
    .phy_end         (phy_end[0]),
    .phy_time        (phy_time[31:0]),
    .ds_in           (ds_in[143:0]),
    .ds_out          (ds_out[143:0]),
    .sched_valid     (sched_valid[0]),
    .sched_index     (sched_index[7:0]),
    .sched_entry     (sched_entry[63:0]),
    .sched_last      (sched_last[0]),
    .sched_ready     (sched_ready[0]),
    .pon_time        (pon_time[31:0]),
    .pon_frame       (pon_frame[0]),
    .cfg_guard       (port_cfg_guard[7:0]),
    .cfg_phy_latency (port_cfg_phy_latency[15:0]),
    .cfg_fec_ratio   (port_cfg_fec_ratio[7:0]),
    .dbru_valid      (port_dbru_valid[0]),
    .dbru_index      (port_dbru_index[8:0]),
    .dbru_bufocc     (port_dbru_bufocc[23:0]),
    .dbru_status     (port_dbru_status[3:0]),
    .dbru_ready      (port_dbru_ready[0]),
    .frame_data      (port_frame_data[63:0]),
    .frame_valid     (port_frame_valid[0]),
    .frame_ready     (port_frame_ready[0]),
    .frame_sop       (port_frame_sop[1:0]),
    .frame_eop       (port_frame_eop[1:0]),
    .frame_error     (port_frame_error[0]),
    .frame_alloc_id  (port_frame_alloc_id[13:0]),
    .stat_read       (port_stat_read[0]),
    .stat_addr       (port_stat_addr[3:0]),
    .stat_data       (stat_data[15:0]),
    .state_req       (port_state_req[0]),
    .state_index     (port_state_index[8:0]),
    .state_ack       (state_ack[0]),
    .state_data      (state_data[63:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  port_correlator u_port1 (
    .clk             (clk),
    .rst_n           (port_reset_n[1]),
    .phy_data        (phy_data[127:64]),
    .phy_valid       (phy_valid[1]),
    .phy_start       (phy_start[1]),
    .phy_end         (phy_end[1]),
    .phy_time        (phy_time[63:32]),
    .ds_in           (ds_in[287:144]),
    .ds_out          (ds_out[287:144]),
    .sched_valid     (sched_valid[1]),
    .sched_index     (sched_index[15:8]),
    .sched_entry     (sched_entry[127:64]),
    .sched_last      (sched_last[1]),
    .sched_ready     (sched_ready[1]),
    .pon_time        (pon_time[63:32]),
    .pon_frame       (pon_frame[1]),
    .cfg_guard       (port_cfg_guard[15:8]),
    .cfg_phy_latency (port_cfg_phy_latency[31:16]),
    .cfg_fec_ratio   (port_cfg_fec_ratio[15:8]),
    .dbru_valid      (port_dbru_valid[1]),
    .dbru_index      (port_dbru_index[17:9]),
    .dbru_bufocc     (port_dbru_bufocc[47:24]),
    .dbru_status     (port_dbru_status[7:4]),
    .dbru_ready      (port_dbru_ready[1]),
    .frame_data      (port_frame_data[127:64]),
    .frame_valid     (port_frame_valid[1]),
    .frame_ready     (port_frame_ready[1]),
    .frame_sop       (port_frame_sop[3:2]),
    .frame_eop       (port_frame_eop[3:2]),
    .frame_error     (port_frame_error[1]),
    .frame_alloc_id  (port_frame_alloc_id[27:14]),
    .stat_read       (port_stat_read[1]),
    .stat_addr       (port_stat_addr[7:4]),
    .stat_data       (stat_data[31:16]),
    .state_req       (port_state_req[1]),
    .state_index     (port_state_index[17:9]),
    .state_ack       (state_ack[1]),
    .state_data      (state_data[127:64]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  port_correlator u_port2 (
    .clk             (clk),
    .rst_n           (port_reset_n[2]),
    .phy_data        (phy_data[191:128]),
    .phy_valid       (phy_valid[2]),
    .phy_start       (phy_start[2]),
    .phy_end         (phy_end[2]),
    .phy_time        (phy_time[95:64]),
    .ds_in           (ds_in[431:288]),
    .ds_out          (ds_out[431:288]),
    .sched_valid     (sched_valid[2]),
    .sched_index     (sched_index[23:16]),
    .sched_entry     (sched_entry[191:128]),
    .sched_last      (sched_last[2]),
    .sched_ready     (sched_ready[2]),
    .pon_time        (pon_time[95:64]),
    .pon_frame       (pon_frame[2]),
    .cfg_guard       (port_cfg_guard[23:16]),
    .cfg_phy_latency (port_cfg_phy_latency[47:32]),
    .cfg_fec_ratio   (port_cfg_fec_ratio[23:16]),
    .dbru_valid      (port_dbru_valid[2]),
    .dbru_index      (port_dbru_index[26:18]),
    .dbru_bufocc     (port_dbru_bufocc[71:48]),
    .dbru_status     (port_dbru_status[11:8]),
    .dbru_ready      (port_dbru_ready[2]),
    .frame_data      (port_frame_data[191:128]),
    .frame_valid     (port_frame_valid[2]),
    .frame_ready     (port_frame_ready[2]),
    .frame_sop       (port_frame_sop[5:4]),
    .frame_eop       (port_frame_eop[5:4]),
    .frame_error     (port_frame_error[2]),
    .frame_alloc_id  (port_frame_alloc_id[41:28]),
    .stat_read       (port_stat_read[2]),
    .stat_addr       (port_stat_addr[11:8]),
    .stat_data       (stat_data[47:32]),
    .state_req       (port_state_req[2]),
    .state_index     (port_state_index[26:18]),
    .state_ack       (state_ack[2]),
    .state_data      (state_data[191:128]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  port_correlator u_port3 (
    .clk             (clk),
    .rst_n           (port_reset_n[3]),
    .phy_data        (phy_data[255:192]),
    .phy_valid       (phy_valid[3]),
    .phy_start       (phy_start[3]),
    .phy_end         (phy_end[3]),
    .phy_time        (phy_time[127:96]),
    .ds_in           (ds_in[575:432]),
    .ds_out          (ds_out[575:432]),
    .sched_valid     (sched_valid[3]),
    .sched_index     (sched_index[31:24]),
    .sched_entry     (sched_entry[255:192]),
    .sched_last      (sched_last[3]),
    .sched_ready     (sched_ready[3]),
    .pon_time        (pon_time[127:96]),
    .pon_frame       (pon_frame[3]),
    .cfg_guard       (port_cfg_guard[31:24]),
    .cfg_phy_latency (port_cfg_phy_latency[63:48]),
    .cfg_fec_ratio   (port_cfg_fec_ratio[31:24]),
    .dbru_valid      (port_dbru_valid[3]),
    .dbru_index      (port_dbru_index[35:27]),
    .dbru_bufocc     (port_dbru_bufocc[95:72]),
    .dbru_status     (port_dbru_status[15:12]),
    .dbru_ready      (port_dbru_ready[3]),
    .frame_data      (port_frame_data[255:192]),
    .frame_valid     (port_frame_valid[3]),
    .frame_ready     (port_frame_ready[3]),
    .frame_sop       (port_frame_sop[7:6]),
    .frame_eop       (port_frame_eop[7:6]),
    .frame_error     (port_frame_error[3]),
    .frame_alloc_id  (port_frame_alloc_id[55:42]),
    .stat_read       (port_stat_read[3]),
    .stat_addr       (port_stat_addr[15:12]),
    .stat_data       (stat_data[63:48]),
    .state_req       (port_state_req[3]),
    .state_index     (port_state_index[35:27]),
    .state_ack       (state_ack[3]),
    .state_data      (state_data[255:192]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  port_correlator u_port4 (
    .clk             (clk),
    .rst_n           (port_reset_n[4]),
    .phy_data        (phy_data[319:256]),
    .phy_valid       (phy_valid[4]),
    .phy_start       (phy_start[4]),
    .phy_end         (phy_end[4]),
    .phy_time        (phy_time[159:128]),
    .ds_in           (ds_in[719:576]),
    .ds_out          (ds_out[719:576]),
    .sched_valid     (sched_valid[4]),
    .sched_index     (sched_index[39:32]),
    .sched_entry     (sched_entry[319:256]),
    .sched_last      (sched_last[4]),
    .sched_ready     (sched_ready[4]),
    .pon_time        (pon_time[159:128]),
    .pon_frame       (pon_frame[4]),
    .cfg_guard       (port_cfg_guard[39:32]),
    .cfg_phy_latency (port_cfg_phy_latency[79:64]),
    .cfg_fec_ratio   (port_cfg_fec_ratio[39:32]),
    .dbru_valid      (port_dbru_valid[4]),
    .dbru_index      (port_dbru_index[44:36]),
    .dbru_bufocc     (port_dbru_bufocc[119:96]),
    .dbru_status     (port_dbru_status[19:16]),
    .dbru_ready      (port_dbru_ready[4]),
    .frame_data      (port_frame_data[319:256]),
    .frame_valid     (port_frame_valid[4]),
    .frame_ready     (port_frame_ready[4]),
    .frame_sop       (port_frame_sop[9:8]),
    .frame_eop       (port_frame_eop[9:8]),
    .frame_error     (port_frame_error[4]),
    .frame_alloc_id  (port_frame_alloc_id[69:56]),
    .stat_read       (port_stat_read[4]),
    .stat_addr       (port_stat_addr[19:16]),
    .stat_data       (stat_data[79:64]),
    .state_req       (port_state_req[4]),
    .state_index     (port_state_index[44:36]),
    .state_ack       (state_ack[4]),
    .state_data      (state_data[319:256]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  port_correlator u_port5 (
    .clk             (clk),
    .rst_n           (port_reset_n[5]),
    .phy_data        (phy_data[383:320]),
    .phy_valid       (phy_valid[5]),
    .phy_start       (phy_start[5]),
    .phy_end         (phy_end[5]),
    .phy_time        (phy_time[191:160]),
    .ds_in           (ds_in[863:720]),
    .ds_out          (ds_out[863:720]),
    .sched_valid     (sched_valid[5]),
    .sched_index     (sched_index[47:40]),
    .sched_entry     (sched_entry[383:320]),
    .sched_last      (sched_last[5]),
    .sched_ready     (sched_ready[5]),
    .pon_time        (pon_time[191:160]),
    .pon_frame       (pon_frame[5]),
    .cfg_guard       (port_cfg_guard[47:40]),
    .cfg_phy_latency (port_cfg_phy_latency[95:80]),
    .cfg_fec_ratio   (port_cfg_fec_ratio[47:40]),
    .dbru_valid      (port_dbru_valid[5]),
    .dbru_index      (port_dbru_index[53:45]),
    .dbru_bufocc     (port_dbru_bufocc[143:120]),
    .dbru_status     (port_dbru_status[23:20]),
    .dbru_ready      (port_dbru_ready[5]),
    .frame_data      (port_frame_data[383:320]),
    .frame_valid     (port_frame_valid[5]),
    .frame_ready     (port_frame_ready[5]),
    .frame_sop       (port_frame_sop[11:10]),
    .frame_eop       (port_frame_eop[11:10]),
    .frame_error     (port_frame_error[5]),
    .frame_alloc_id  (port_frame_alloc_id[83:70]),
    .stat_read       (port_stat_read[5]),
    .stat_addr       (port_stat_addr[23:20]),
    .stat_data       (stat_data[95:80]),
    .state_req       (port_state_req[5]),
    .state_index     (port_state_index[53:45]),
    .state_ack       (state_ack[5]),
    .state_data      (state_data[383:320]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  port_correlator u_port6 (
    .clk             (clk),
    .rst_n           (port_reset_n[6]),
    .phy_data        (phy_data[447:384]),
    .phy_valid       (phy_valid[6]),
    .phy_start       (phy_start[6]),
    .phy_end         (phy_end[6]),
    .phy_time        (phy_time[223:192]),
    .ds_in           (ds_in[1007:864]),
    .ds_out          (ds_out[1007:864]),
    .sched_valid     (sched_valid[6]),
    .sched_index     (sched_index[55:48]),
    .sched_entry     (sched_entry[447:384]),
    .sched_last      (sched_last[6]),
    .sched_ready     (sched_ready[6]),
    .pon_time        (pon_time[223:192]),
    .pon_frame       (pon_frame[6]),
    .cfg_guard       (port_cfg_guard[55:48]),
    .cfg_phy_latency (port_cfg_phy_latency[111:96]),
    .cfg_fec_ratio   (port_cfg_fec_ratio[55:48]),
    .dbru_valid      (port_dbru_valid[6]),
    .dbru_index      (port_dbru_index[62:54]),
    .dbru_bufocc     (port_dbru_bufocc[167:144]),
    .dbru_status     (port_dbru_status[27:24]),
    .dbru_ready      (port_dbru_ready[6]),
    .frame_data      (port_frame_data[447:384]),
    .frame_valid     (port_frame_valid[6]),
    .frame_ready     (port_frame_ready[6]),
    .frame_sop       (port_frame_sop[13:12]),
    .frame_eop       (port_frame_eop[13:12]),
    .frame_error     (port_frame_error[6]),
    .frame_alloc_id  (port_frame_alloc_id[97:84]),
    .stat_read       (port_stat_read[6]),
    .stat_addr       (port_stat_addr[27:24]),
    .stat_data       (stat_data[111:96]),
    .state_req       (port_state_req[6]),
    .state_index     (port_state_index[62:54]),
    .state_ack       (state_ack[6]),
    .state_data      (state_data[447:384]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  port_correlator u_port7 (
    .clk             (clk),
    .rst_n           (port_reset_n[7]),
    .phy_data        (phy_data[511:448]),
    .phy_valid       (phy_valid[7]),
    .phy_start       (phy_start[7]),
    .phy_end         (phy_end[7]),
    .phy_time        (phy_time[255:224]),
    .ds_in           (ds_in[1151:1008]),
    .ds_out          (ds_out[1151:1008]),
    .sched_valid     (sched_valid[7]),
    .sched_index     (sched_index[63:56]),
    .sched_entry     (sched_entry[511:448]),
    .sched_last      (sched_last[7]),
    .sched_ready     (sched_ready[7]),
    .pon_time        (pon_time[255:224]),
    .pon_frame       (pon_frame[7]),
    .cfg_guard       (port_cfg_guard[63:56]),
    .cfg_phy_latency (port_cfg_phy_latency[127:112]),
    .cfg_fec_ratio   (port_cfg_fec_ratio[63:56]),
    .dbru_valid      (port_dbru_valid[7]),
    .dbru_index      (port_dbru_index[71:63]),
    .dbru_bufocc     (port_dbru_bufocc[191:168]),
    .dbru_status     (port_dbru_status[31:28]),
    .dbru_ready      (port_dbru_ready[7]),
    .frame_data      (port_frame_data[511:448]),
    .frame_valid     (port_frame_valid[7]),
    .frame_ready     (port_frame_ready[7]),
    .frame_sop       (port_frame_sop[15:14]),
    .frame_eop       (port_frame_eop[15:14]),
    .frame_error     (port_frame_error[7]),
    .frame_alloc_id  (port_frame_alloc_id[111:98]),
    .stat_read       (port_stat_read[7]),
    .stat_addr       (port_stat_addr[31:28]),
    .stat_data       (stat_data[127:112]),
    .state_req       (port_state_req[7]),
    .state_index     (port_state_index[71:63]),
    .state_ack       (state_ack[7]),
    .state_data      (state_data[511:448]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

endmodule
