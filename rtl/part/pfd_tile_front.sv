// Tile front end: stream input, tile checks and the per-tile figures.
module pfd_tile_front #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] s_tdata,
  input  logic [23:0] s_tuser,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  output logic        s_tready,
  input  logic        port_rst_n,
  input  logic        port_bist_en,
  input  logic        accept,
  input  logic [9:0]  edge_threshold,
  output logic        head_valid,
  output logic [4:0]  head_channel,
  output logic [6:0]  head_row,
  output logic [6:0]  head_col,
  output logic        head_first,
  output logic        head_last,
  output logic [7:0]  head_mean,
  output logic        sums_valid,
  output logic [17:0] sums_luma,
  output logic [14:0] sums_boundary,
  output logic [18:0] sums_interior,
  output logic [7:0]  sums_width,
  output logic [4:0]  sums_edges,
  output logic        drop_valid,
  output logic [4:0]  drop_channel,
  output logic        drop_channel_ok
);

  logic        beat_valid;
  logic [5:0]  beat_position;
  logic [39:0] beat_pixels;
  logic        tile_end;
  logic        tile_good;
  logic [4:0]  tile_channel;
  logic        tile_channel_ok;
  logic [6:0]  tile_row;
  logic [6:0]  tile_col;
  logic        tile_first;
  logic        tile_last;
  logic        step_valid;
  logic [5:0]  step_position;
  logic [39:0] step_size;
  logic [3:0]  step_rising;
  logic [3:0]  step_falling;
  logic [4:0]  channel;
  logic [5:0]  sums_delay;           // head_valid to the last blur sum

  // UNITS
  pfd_tile_stager #(.CHANNELS(CHANNELS)) u_stager (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_tdata         (s_tdata),
    .s_tuser         (s_tuser),
    .s_tvalid        (s_tvalid),
    .s_tlast         (s_tlast),
    .s_tready        (s_tready),
    .port_rst_n      (port_rst_n),
    .port_bist_en    (port_bist_en),
    .accept          (accept),
    .beat_valid      (beat_valid),
    .beat_position   (beat_position),
    .beat_pixels     (beat_pixels),
    .tile_end        (tile_end),
    .tile_good       (tile_good),
    .tile_channel    (tile_channel),
    .tile_channel_ok (tile_channel_ok),
    .tile_row        (tile_row),
    .tile_col        (tile_col),
    .tile_first      (tile_first),
    .tile_last       (tile_last)
  );

  pfd_tile_mean u_mean (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_position (beat_position),
    .beat_pixels   (beat_pixels),
    .luma          (sums_luma)
  );

  pfd_gradient u_gradient (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_position (beat_position),
    .beat_pixels   (beat_pixels),
    .step_valid    (step_valid),
    .step_position (step_position),
    .step_size     (step_size),
    .step_rising   (step_rising),
    .step_falling  (step_falling),
    .boundary      (sums_boundary),
    .interior      (sums_interior)
  );

  pfd_blur u_blur (
    .clk            (clk),
    .rst_n          (rst_n),
    .edge_threshold (edge_threshold),
    .step_valid     (step_valid),
    .step_position  (step_position),
    .step_size      (step_size),
    .step_rising    (step_rising),
    .step_falling   (step_falling),
    .width          (sums_width),
    .edges          (sums_edges)
  );

  // TILE RESULTS
  // The unit sums are loaded only at beat 63, so they hold for a whole tile time after
  // sums_valid. Head and drop share one channel register because they never coincide.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      drop_valid      <= 1'b0;
      sums_delay      <= 6'd0;
      sums_valid      <= 1'b0;
      channel         <= 5'd0;
      drop_channel_ok <= 1'b0;
      head_row        <= 7'd0;
      head_col        <= 7'd0;
      head_first      <= 1'b0;
      head_last       <= 1'b0;
    end else begin
      head_valid <= tile_end && tile_good;
      drop_valid <= tile_end && !tile_good;
      sums_delay <= {sums_delay[4:0], tile_end && tile_good};
      sums_valid <= sums_delay[5];
      if (tile_end) begin
        channel         <= tile_channel;
        drop_channel_ok <= tile_channel_ok;
        head_row        <= tile_row;
        head_col        <= tile_col;
        head_first      <= tile_first;
        head_last       <= tile_last;
      end
    end
  end

  assign head_channel = channel;
  assign drop_channel = channel;
  assign head_mean    = sums_luma[17:10];

endmodule
