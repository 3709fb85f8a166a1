// Top level of Telde-PFD: four partitions and the shared spine logic.
module pfd_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [39:0] pix0_tdata,
  input  logic [23:0] pix0_tuser,
  input  logic        pix0_tvalid,
  input  logic        pix0_tlast,
  output logic        pix0_tready,
  input  logic [39:0] pix1_tdata,
  input  logic [23:0] pix1_tuser,
  input  logic        pix1_tvalid,
  input  logic        pix1_tlast,
  output logic        pix1_tready,
  input  logic [39:0] pix2_tdata,
  input  logic [23:0] pix2_tuser,
  input  logic        pix2_tvalid,
  input  logic        pix2_tlast,
  output logic        pix2_tready,
  input  logic [39:0] pix3_tdata,
  input  logic [23:0] pix3_tuser,
  input  logic        pix3_tvalid,
  input  logic        pix3_tlast,
  output logic        pix3_tready,

  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // RESETS
  logic       clk_rst_n;         // synchronized rst_n
  logic       port_rst_n;        // the same without the scan bypass
  logic       ring_side_rst_n;   // synchronized ring_rst_n
  logic [3:0] part_rst_n;        // registered copies for the partitions
  logic [3:0] stream_rst_n;      // spine pipelines, also low in memory test
  logic       alarm_rst_n;
  logic       log_rst_n;
  logic [3:0] count_rst_n;       // tile and drop counters
  logic       regs_rst_n;
  logic       memory_rst_n;      // memory-test engines
  logic       bist_en;

  pfd_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (clk_rst_n),
    .rst_n_port (port_rst_n)
  );

  pfd_reset_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .rst_n_in   (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (ring_side_rst_n),
    .rst_n_port ()
  );

  // One registered copy per unit keeps each reset tree small.
  always_ff @(posedge clk) begin
    part_rst_n   <= {4{clk_rst_n}};
    stream_rst_n <= {4{clk_rst_n & ~bist_en}};
    alarm_rst_n  <= clk_rst_n & ~bist_en;
    log_rst_n    <= clk_rst_n & ~bist_en;
    count_rst_n  <= {4{clk_rst_n}};
    regs_rst_n   <= clk_rst_n;
    memory_rst_n <= clk_rst_n;
  end

  // STREAM DISTRIBUTION
  logic [3:0][39:0] s_tdata;
  logic [3:0][23:0] s_tuser;
  logic [3:0]       s_tvalid;
  logic [3:0]       s_tlast;
  logic [3:0]       s_tready;
  logic [3:0]       pix_ready;
  logic [3:0][31:0] tile_count;
  logic [3:0][31:0] drop_count;
  logic [4:0]       event_valid;
  logic [4:0][24:0] event_payload;

  pfd_stream_dist #(.STREAM(2'd0), .SLICES(1)) u_stream0 (
    .clk         (clk),
    .rst_n       (stream_rst_n[0]),
    .count_rst_n (count_rst_n[0]),
    .pix_tdata   (pix0_tdata),
    .pix_tuser   (pix0_tuser),
    .pix_tvalid  (pix0_tvalid),
    .pix_tlast   (pix0_tlast),
    .pix_tready  (pix_ready[0]),
    .s_tdata     (s_tdata[0]),
    .s_tuser     (s_tuser[0]),
    .s_tvalid    (s_tvalid[0]),
    .s_tlast     (s_tlast[0]),
    .s_tready    (s_tready[0]),
    .tile_count  (tile_count[0]),
    .drop_count  (drop_count[0]),
    .evt_valid   (event_valid[0]),
    .evt_payload (event_payload[0])
  );

  pfd_stream_dist #(.STREAM(2'd1), .SLICES(2)) u_stream1 (
    .clk         (clk),
    .rst_n       (stream_rst_n[1]),
    .count_rst_n (count_rst_n[1]),
    .pix_tdata   (pix1_tdata),
    .pix_tuser   (pix1_tuser),
    .pix_tvalid  (pix1_tvalid),
    .pix_tlast   (pix1_tlast),
    .pix_tready  (pix_ready[1]),
    .s_tdata     (s_tdata[1]),
    .s_tuser     (s_tuser[1]),
    .s_tvalid    (s_tvalid[1]),
    .s_tlast     (s_tlast[1]),
    .s_tready    (s_tready[1]),
    .tile_count  (tile_count[1]),
    .drop_count  (drop_count[1]),
    .evt_valid   (event_valid[1]),
    .evt_payload (event_payload[1])
  );

  pfd_stream_dist #(.STREAM(2'd2), .SLICES(1)) u_stream2 (
    .clk         (clk),
    .rst_n       (stream_rst_n[2]),
    .count_rst_n (count_rst_n[2]),
    .pix_tdata   (pix2_tdata),
    .pix_tuser   (pix2_tuser),
    .pix_tvalid  (pix2_tvalid),
    .pix_tlast   (pix2_tlast),
    .pix_tready  (pix_ready[2]),
    .s_tdata     (s_tdata[2]),
    .s_tuser     (s_tuser[2]),
    .s_tvalid    (s_tvalid[2]),
    .s_tlast     (s_tlast[2]),
    .s_tready    (s_tready[2]),
    .tile_count  (tile_count[2]),
    .drop_count  (drop_count[2]),
    .evt_valid   (event_valid[2]),
    .evt_payload (event_payload[2])
  );

  pfd_stream_dist #(.STREAM(2'd3), .SLICES(2)) u_stream3 (
    .clk         (clk),
    .rst_n       (stream_rst_n[3]),
    .count_rst_n (count_rst_n[3]),
    .pix_tdata   (pix3_tdata),
    .pix_tuser   (pix3_tuser),
    .pix_tvalid  (pix3_tvalid),
    .pix_tlast   (pix3_tlast),
    .pix_tready  (pix_ready[3]),
    .s_tdata     (s_tdata[3]),
    .s_tuser     (s_tuser[3]),
    .s_tvalid    (s_tvalid[3]),
    .s_tlast     (s_tlast[3]),
    .s_tready    (s_tready[3]),
    .tile_count  (tile_count[3]),
    .drop_count  (drop_count[3]),
    .evt_valid   (event_valid[3]),
    .evt_payload (event_payload[3])
  );

  // The ready and valid ports fall with the asynchronous reset itself, so no
  // transfer is shown in the cycle before the registers take the reset.
  assign pix0_tready = pix_ready[0] & port_rst_n;
  assign pix1_tready = pix_ready[1] & port_rst_n;
  assign pix2_tready = pix_ready[2] & port_rst_n;
  assign pix3_tready = pix_ready[3] & port_rst_n;

  // PARTITIONS
  logic [3:0][63:0] res_data;
  logic [3:0]       res_valid;
  logic [3:0]       res_ready;
  logic [3:0]       host_req;
  logic [3:0]       host_ack;
  logic [3:0][31:0] host_rdata;
  logic             host_we;
  logic [18:0]      host_addr;
  logic [31:0]      host_wdata;
  logic             part_start;
  logic [3:0]       part_done;
  logic [3:0][8:0]  part_fail;

  pfd_part u_part0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .s_tdata     (s_tdata[0]),
    .s_tuser     (s_tuser[0]),
    .s_tvalid    (s_tvalid[0]),
    .s_tlast     (s_tlast[0]),
    .s_tready    (s_tready[0]),
    .res_data    (res_data[0]),
    .res_valid   (res_valid[0]),
    .res_ready   (res_ready[0]),
    .host_req    (host_req[0]),
    .host_we     (host_we),
    .host_addr   (host_addr[15:0]),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack[0]),
    .host_rdata  (host_rdata[0]),
    .bist_en     (bist_en),
    .bist_start  (part_start),
    .bist_done   (part_done[0]),
    .bist_fail   (part_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:0]),
    .scan_out    ()
  );

  pfd_part u_part1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .s_tdata     (s_tdata[1]),
    .s_tuser     (s_tuser[1]),
    .s_tvalid    (s_tvalid[1]),
    .s_tlast     (s_tlast[1]),
    .s_tready    (s_tready[1]),
    .res_data    (res_data[1]),
    .res_valid   (res_valid[1]),
    .res_ready   (res_ready[1]),
    .host_req    (host_req[1]),
    .host_we     (host_we),
    .host_addr   (host_addr[15:0]),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack[1]),
    .host_rdata  (host_rdata[1]),
    .bist_en     (bist_en),
    .bist_start  (part_start),
    .bist_done   (part_done[1]),
    .bist_fail   (part_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:10]),
    .scan_out    ()
  );

  pfd_part u_part2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .s_tdata     (s_tdata[2]),
    .s_tuser     (s_tuser[2]),
    .s_tvalid    (s_tvalid[2]),
    .s_tlast     (s_tlast[2]),
    .s_tready    (s_tready[2]),
    .res_data    (res_data[2]),
    .res_valid   (res_valid[2]),
    .res_ready   (res_ready[2]),
    .host_req    (host_req[2]),
    .host_we     (host_we),
    .host_addr   (host_addr[15:0]),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack[2]),
    .host_rdata  (host_rdata[2]),
    .bist_en     (bist_en),
    .bist_start  (part_start),
    .bist_done   (part_done[2]),
    .bist_fail   (part_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:20]),
    .scan_out    ()
  );

  pfd_part u_part3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .s_tdata     (s_tdata[3]),
    .s_tuser     (s_tuser[3]),
    .s_tvalid    (s_tvalid[3]),
    .s_tlast     (s_tlast[3]),
    .s_tready    (s_tready[3]),
    .res_data    (res_data[3]),
    .res_valid   (res_valid[3]),
    .res_ready   (res_ready[3]),
    .host_req    (host_req[3]),
    .host_we     (host_we),
    .host_addr   (host_addr[15:0]),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack[3]),
    .host_rdata  (host_rdata[3]),
    .bist_en     (bist_en),
    .bist_start  (part_start),
    .bist_done   (part_done[3]),
    .bist_fail   (part_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:30]),
    .scan_out    ()
  );

  // Chains are stitched in the layout.
  assign scan_out = 40'd0;

  // ALARM HYSTERESIS
  logic        alarm_req;
  logic        alarm_ack;
  logic [31:0] alarm_rdata;
  logic [6:0]  alarm_addr;
  logic        thr_ce;
  logic        thr_we;
  logic [63:0] thr_wdata;
  logic [63:0] thr_rdata;
  logic        state_ce;
  logic        state_we;
  logic [63:0] state_wdata;
  logic [63:0] state_rdata;

  pfd_alarm u_alarm (
    .clk          (clk),
    .rst_n        (alarm_rst_n),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .host_req     (alarm_req),
    .host_we      (host_we),
    .host_state   (host_addr[13]),
    .host_channel (host_addr[7:1]),
    .host_high    (host_addr[0]),
    .host_wdata   (host_wdata),
    .host_ack     (alarm_ack),
    .host_rdata   (alarm_rdata),
    .mem_addr     (alarm_addr),
    .thr_ce       (thr_ce),
    .thr_we       (thr_we),
    .thr_wdata    (thr_wdata),
    .thr_rdata    (thr_rdata),
    .state_ce     (state_ce),
    .state_we     (state_we),
    .state_wdata  (state_wdata),
    .state_rdata  (state_rdata),
    .evt_valid    (event_valid[4]),
    .evt_payload  (event_payload[4])
  );

  // EVENT LOG
  logic        log_ce;
  logic        log_we;
  logic [7:0]  log_addr;
  logic [63:0] log_wdata;
  logic [63:0] log_rdata;
  logic [8:0]  log_count;
  logic        log_valid;

  pfd_event_log u_event_log (
    .clk         (clk),
    .rst_n       (log_rst_n),
    .src_valid   (event_valid),
    .src_payload (event_payload),
    .evt_valid   (log_valid),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready),
    .count       (log_count),
    .mem_ce      (log_ce),
    .mem_we      (log_we),
    .mem_addr    (log_addr),
    .mem_wdata   (log_wdata),
    .mem_rdata   (log_rdata)
  );

  assign evt_valid = log_valid & port_rst_n;

  // TOP MEMORIES AND THEIR TEST
  logic       top_start;
  logic       alarm_bist_done;
  logic       alarm_bist_ce;
  logic       alarm_bist_we;
  logic [6:0] alarm_bist_addr;
  logic       alarm_bist_wbit;
  logic       alarm_bist_check;
  logic       alarm_bist_expect;
  logic       alarm_bist_clear;
  logic       log_bist_done;
  logic       log_bist_ce;
  logic       log_bist_we;
  logic [7:0] log_bist_addr;
  logic       log_bist_wbit;
  logic       log_bist_check;
  logic       log_bist_expect;
  logic       log_bist_clear;
  logic       thr_fail;
  logic       state_fail;
  logic       log_fail;

  pfd_bist_engine #(.ADDR_BITS(7)) u_bist_alarm (
    .clk        (clk),
    .rst_n      (memory_rst_n),
    .start      (top_start),
    .busy       (),
    .done       (alarm_bist_done),
    .mem_ce     (alarm_bist_ce),
    .mem_we     (alarm_bist_we),
    .mem_addr   (alarm_bist_addr),
    .mem_wbit   (alarm_bist_wbit),
    .mem_check  (alarm_bist_check),
    .mem_expect (alarm_bist_expect),
    .mem_clear  (alarm_bist_clear)
  );

  pfd_bist_engine #(.ADDR_BITS(8)) u_bist_log (
    .clk        (clk),
    .rst_n      (memory_rst_n),
    .start      (top_start),
    .busy       (),
    .done       (log_bist_done),
    .mem_ce     (log_bist_ce),
    .mem_we     (log_bist_we),
    .mem_addr   (log_bist_addr),
    .mem_wbit   (log_bist_wbit),
    .mem_check  (log_bist_check),
    .mem_expect (log_bist_expect),
    .mem_clear  (log_bist_clear)
  );

  pfd_sram_128x64 u_thr_ram (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (thr_ce),
    .we          (thr_we),
    .addr        (alarm_addr),
    .wdata       (thr_wdata),
    .rdata       (thr_rdata),
    .bist_en     (bist_en),
    .bist_ce     (alarm_bist_ce),
    .bist_we     (alarm_bist_we),
    .bist_addr   (alarm_bist_addr),
    .bist_wbit   (alarm_bist_wbit),
    .bist_check  (alarm_bist_check),
    .bist_expect (alarm_bist_expect),
    .bist_clear  (alarm_bist_clear),
    .bist_fail   (thr_fail)
  );

  pfd_sram_128x64 u_state_ram (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (state_ce),
    .we          (state_we),
    .addr        (alarm_addr),
    .wdata       (state_wdata),
    .rdata       (state_rdata),
    .bist_en     (bist_en),
    .bist_ce     (alarm_bist_ce),
    .bist_we     (alarm_bist_we),
    .bist_addr   (alarm_bist_addr),
    .bist_wbit   (alarm_bist_wbit),
    .bist_check  (alarm_bist_check),
    .bist_expect (alarm_bist_expect),
    .bist_clear  (alarm_bist_clear),
    .bist_fail   (state_fail)
  );

  pfd_sram_256x64 u_log_ram (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (log_ce),
    .we          (log_we),
    .addr        (log_addr),
    .wdata       (log_wdata),
    .rdata       (log_rdata),
    .bist_en     (bist_en),
    .bist_ce     (log_bist_ce),
    .bist_we     (log_bist_we),
    .bist_addr   (log_bist_addr),
    .bist_wbit   (log_bist_wbit),
    .bist_check  (log_bist_check),
    .bist_expect (log_bist_expect),
    .bist_clear  (log_bist_clear),
    .bist_fail   (log_fail)
  );

  // RING HUB AND REGISTERS
  logic        acc_valid;
  logic        acc_bad;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_rdata;
  logic        ring_valid;

  pfd_ring_hub u_ring_hub (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_valid),
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .acc_valid      (acc_valid),
    .acc_we         (host_we),
    .acc_bad        (acc_bad),
    .acc_addr       (host_addr),
    .acc_wdata      (host_wdata),
    .acc_done       (acc_done),
    .acc_error      (acc_error),
    .acc_rdata      (acc_rdata)
  );

  assign ring_out_valid = ring_valid & ring_side_rst_n;

  pfd_top_regs u_top_regs (
    .clk         (clk),
    .rst_n       (regs_rst_n),
    .acc_valid   (acc_valid),
    .acc_we      (host_we),
    .acc_bad     (acc_bad),
    .acc_addr    (host_addr),
    .acc_done    (acc_done),
    .acc_error   (acc_error),
    .acc_rdata   (acc_rdata),
    .bist_en     (bist_en),
    .part_req    (host_req),
    .part_ack    (host_ack),
    .part_rdata  (host_rdata),
    .alarm_req   (alarm_req),
    .alarm_ack   (alarm_ack),
    .alarm_rdata (alarm_rdata),
    .tile_count  (tile_count),
    .drop_count  (drop_count),
    .log_count   (log_count)
  );

  // TAP AND MEMORY TEST
  logic        mbist_start;
  logic        status_done;
  logic [38:0] status_fail;

  pfd_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .status_done (status_done),
    .status_fail (status_fail)
  );

  pfd_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_mode     (test_mode),
    .start_request (mbist_start),
    .bist_en       (bist_en),
    .part_start    (part_start),
    .part_done     (part_done),
    .part_fail     (part_fail),
    .top_start     (top_start),
    .alarm_done    (alarm_bist_done),
    .log_done      (log_bist_done),
    .thr_fail      (thr_fail),
    .state_fail    (state_fail),
    .log_fail      (log_fail),
    .status_done   (status_done),
    .status_fail   (status_fail)
  );

endmodule
