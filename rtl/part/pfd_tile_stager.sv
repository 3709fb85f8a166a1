// Input registers, beat counting and tile acceptance checks of the partition stream.
module pfd_tile_stager #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] s_tdata,
  input  logic [23:0] s_tuser,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  output logic        s_tready,
  input  logic        port_rst_n,       // rst_n and bist_en at the partition's pins, before their registers
  input  logic        port_bist_en,
  input  logic        accept,
  output logic        beat_valid,       // a beat of a tile, not one flushed after a missing tlast
  output logic [5:0]  beat_position,
  output logic [39:0] beat_pixels,
  output logic        tile_end,         // cycle after the last beat of a tile
  output logic        tile_good,
  output logic [4:0]  tile_channel,
  output logic        tile_channel_ok,
  output logic [6:0]  tile_row,
  output logic [6:0]  tile_col,
  output logic        tile_first,
  output logic        tile_last
);

  localparam logic [6:0] LAST_COL = 7'd119;
  localparam logic [6:0] LAST_ROW = 7'd67;

  logic        in_valid;
  logic [39:0] in_data;
  logic [23:0] in_user;
  logic        in_last;
  logic [5:0]  beat;
  logic        flushing;          // dropping beats up to the next tlast
  logic        header_ok;
  logic        first_beat;
  logic        final_beat;
  logic        user_channel_ok;
  logic        user_header_ok;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
      in_valid <= 1'b0;
      in_data  <= '0;
      in_user  <= '0;
      in_last  <= 1'b0;
    end else begin
      s_tready <= accept && port_rst_n && !port_bist_en;
      in_valid <= s_tvalid && s_tready;
      in_data  <= s_tdata;
      in_user  <= s_tuser;
      in_last  <= s_tlast;
    end
  end

  // HEADER CHECKS
  assign user_channel_ok = int'(in_user[4:0]) < CHANNELS;
  assign user_header_ok  = user_channel_ok
                        && (in_user[13:7] <= LAST_COL)
                        && (in_user[20:14] <= LAST_ROW)
                        && !in_user[23];

  assign beat_valid     = in_valid && !flushing;
  assign beat_position  = beat;
  assign beat_pixels    = in_data;
  assign first_beat     = beat == 6'd0;
  assign final_beat     = in_last || (beat == 6'd63);

  // BEAT COUNT
  // A tile that reaches beat 63 without tlast ends there as a drop, and the beats up to
  // the next tlast are flushed with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat      <= 6'd0;
      flushing  <= 1'b0;
      tile_end  <= 1'b0;
      tile_good <= 1'b0;
    end else begin
      tile_end  <= beat_valid && final_beat;
      tile_good <= beat_valid && in_last && (beat == 6'd63) && header_ok;
      if (in_valid) begin
        if (flushing) begin
          flushing <= !in_last;
        end else if (final_beat) begin
          beat     <= 6'd0;
          flushing <= !in_last;
        end else begin
          beat <= beat + 6'd1;
        end
      end
    end
  end

  // TILE HEADER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_channel    <= 5'd0;
      tile_channel_ok <= 1'b0;
      tile_col        <= 7'd0;
      tile_row        <= 7'd0;
      tile_first      <= 1'b0;
      tile_last       <= 1'b0;
      header_ok       <= 1'b0;
    end else if (beat_valid && first_beat) begin
      tile_channel    <= in_user[4:0];
      tile_channel_ok <= user_channel_ok;
      tile_col        <= in_user[13:7];
      tile_row        <= in_user[20:14];
      tile_first      <= in_user[21];
      tile_last       <= in_user[22];
      header_ok       <= user_header_ok;
    end
  end

endmodule
