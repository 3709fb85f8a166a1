// Tile pipeline partition for CHANNELS channels of one pixel stream.
module pfd_part #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] s_tdata,
  input  logic [23:0] s_tuser,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  output logic        s_tready,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [8:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // PORT REGISTERS
  // The stream inputs are registered in the front end. res_ready alone goes straight
  // to the output stage of the record queue, which needs it within the cycle.
  logic        rst_n_q;
  logic        bist_en_q;
  logic        bist_start_q;
  logic        host_req_q;
  logic        host_we_q;
  logic [15:0] host_addr_q;
  logic [31:0] host_wdata_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_en_q    <= 1'b0;
      bist_start_q <= 1'b0;
      host_req_q   <= 1'b0;
      host_we_q    <= 1'b0;
      host_addr_q  <= '0;
      host_wdata_q <= '0;
    end else begin
      bist_en_q    <= bist_en;
      bist_start_q <= bist_start;
      host_req_q   <= host_req;
      host_we_q    <= host_we;
      host_addr_q  <= host_addr;
      host_wdata_q <= host_wdata;
    end
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // PIPELINE RESET
  logic pipe_rst_n;

  assign pipe_rst_n = rst_n_q & !bist_en_q;

  // The stream, record and host ports close at the edge that first samples rst_n low or
  // bist_en high, an edge before the registered copies reset the logic behind them, so
  // those three units also take both inputs as they arrive.

  // HOST REGISTERS
  logic [9:0]  cfg_edge_threshold;
  logic [7:0]  cfg_tolerance;
  logic [8:0]  cfg_expected;
  logic [31:0] cfg_enable;
  logic        hm_req;
  logic [15:0] hm_addr;
  logic        hm_ack;
  logic [31:0] hm_rdata;
  logic        tile_taken;
  logic        tile_discarded;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        drop_valid;

  pfd_host_regs #(
    .CHANNELS (CHANNELS)
  ) u_host_regs (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .hold               (bist_en_q),
    .port_rst_n         (rst_n),
    .port_bist_en       (bist_en),
    .req                (host_req_q),
    .we                 (host_we_q),
    .addr               (host_addr_q),
    .wdata              (host_wdata_q),
    .ack                (host_ack),
    .rdata              (host_rdata),
    .mem_req            (hm_req),
    .mem_addr           (hm_addr),
    .mem_ack            (hm_ack),
    .mem_rdata          (hm_rdata),
    .cfg_edge_threshold (cfg_edge_threshold),
    .cfg_tolerance      (cfg_tolerance),
    .cfg_expected       (cfg_expected),
    .cfg_enable         (cfg_enable),
    .tile_taken         (tile_taken),
    .tile_dropped       (drop_valid),
    .tile_discarded     (tile_discarded),
    .record_pushed      (rec_valid)
  );

  // FRONT END
  logic        accept;
  logic        head_valid;
  logic [4:0]  head_channel;
  logic [6:0]  head_row;
  logic [6:0]  head_col;
  logic        head_first;
  logic        head_last;
  logic [7:0]  head_mean;
  logic        sums_valid;
  logic [17:0] sums_luma;
  logic [14:0] sums_boundary;
  logic [18:0] sums_interior;
  logic [7:0]  sums_width;
  logic [4:0]  sums_edges;
  logic [4:0]  drop_channel;
  logic        drop_channel_ok;

  pfd_tile_front #(
    .CHANNELS (CHANNELS)
  ) u_front (
    .clk             (clk),
    .rst_n           (pipe_rst_n),
    .s_tdata         (s_tdata),
    .s_tuser         (s_tuser),
    .s_tvalid        (s_tvalid),
    .s_tlast         (s_tlast),
    .s_tready        (s_tready),
    .port_rst_n      (rst_n),
    .port_bist_en    (bist_en),
    .accept          (accept),
    .edge_threshold  (cfg_edge_threshold),
    .head_valid      (head_valid),
    .head_channel    (head_channel),
    .head_row        (head_row),
    .head_col        (head_col),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_mean       (head_mean),
    .sums_valid      (sums_valid),
    .sums_luma       (sums_luma),
    .sums_boundary   (sums_boundary),
    .sums_interior   (sums_interior),
    .sums_width      (sums_width),
    .sums_edges      (sums_edges),
    .drop_valid      (drop_valid),
    .drop_channel    (drop_channel),
    .drop_channel_ok (drop_channel_ok)
  );

  // TILE UPDATE
  logic       busy;
  logic       clearing;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;
  logic [8:0] macro_fail;

  pfd_tile_update #(
    .CHANNELS (CHANNELS)
  ) u_update (
    .clk             (clk),
    .rst_n           (pipe_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_channel    (head_channel),
    .head_row        (head_row),
    .head_col        (head_col),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_mean       (head_mean),
    .sums_valid      (sums_valid),
    .sums_luma       (sums_luma),
    .sums_boundary   (sums_boundary),
    .sums_interior   (sums_interior),
    .sums_width      (sums_width),
    .sums_edges      (sums_edges),
    .drop_valid      (drop_valid),
    .drop_channel    (drop_channel),
    .drop_channel_ok (drop_channel_ok),
    .cfg_tolerance   (cfg_tolerance),
    .cfg_expected    (cfg_expected),
    .cfg_enable      (cfg_enable),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .busy            (busy),
    .clearing        (clearing),
    .tile_taken      (tile_taken),
    .tile_discarded  (tile_discarded),
    .hm_req          (hm_req),
    .hm_addr         (hm_addr),
    .hm_ack          (hm_ack),
    .hm_rdata        (hm_rdata),
    .bist_en         (bist_en_q),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wbit       (bist_wbit),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (macro_fail)
  );

  // RECORD FIFO
  logic [2:0] fifo_count;

  pfd_record_fifo #(
    .DEPTH (4)
  ) u_record_fifo (
    .clk       (clk),
    .rst_n     (pipe_rst_n),
    .port_rst_n   (rst_n),
    .port_bist_en (bist_en),
    .push      (rec_valid),
    .push_data (rec_data),
    .out_valid (res_valid),
    .out_data  (res_data),
    .out_ready (res_ready),
    .count     (fifo_count)
  );

  // BEAT ACCEPT
  // A tile in update holds two entries, and the next tile may close two pictures.
  // Records that the tile has already pushed are released from its hold, because busy
  // falls a cycle after the last push and would otherwise cost a beat per picture.
  logic [1:0] tile_records;
  logic [2:0] fifo_held;
  logic [2:0] fifo_claimed;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n || head_valid) begin
      tile_records <= '0;
    end else if (rec_valid && (tile_records != 2'd2)) begin
      tile_records <= tile_records + 2'd1;
    end
  end

  assign fifo_held    = busy ? (3'd2 - {1'b0, tile_records}) : 3'd0;
  assign fifo_claimed = fifo_count + fifo_held;
  assign accept       = pipe_rst_n & !clearing & (fifo_claimed <= 3'd2);

  // MEMORY TEST
  // The engine is held in reset outside the test, which also keeps the wrappers' fail
  // flags cleared. The flags are copied while done is high and kept here afterwards.
  logic bist_rst_n;
  logic engine_start;
  logic engine_done;

  assign bist_rst_n   = rst_n_q & bist_en_q;
  assign engine_start = bist_start_q & bist_en_q;

  pfd_bist_engine #(
    .ADDR_BITS (8)
  ) u_bist (
    .clk        (clk),
    .rst_n      (bist_rst_n),
    .start      (engine_start),
    .busy       (),
    .done       (engine_done),
    .mem_ce     (bist_ce),
    .mem_we     (bist_we),
    .mem_addr   (bist_addr),
    .mem_wbit   (bist_wbit),
    .mem_check  (bist_check),
    .mem_expect (bist_expect),
    .mem_clear  (bist_clear)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= engine_done & bist_en_q;
      if (engine_start) begin
        bist_fail <= '0;
      end else if (engine_done && bist_en_q) begin
        bist_fail <= macro_fail;
      end
    end
  end

endmodule
