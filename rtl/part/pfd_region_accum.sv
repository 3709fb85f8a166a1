// Region memory with the entry update, picture totals and the clear sweep.
module pfd_region_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // tile operations, one a cycle
  input  logic [4:0]   channel,
  input  logic [2:0]   region,
  input  logic [2:0]   index,
  input  logic         read_entry,      // tile entry, summed with the tile two cycles later
  input  logic         write_sum,       // tile entry = that sum
  input  logic         write_tile,      // tile entry = the tile alone
  input  logic         read_close,      // entry index of the channel into the totals
  input  logic         clear_entry,     // entry index of the channel = 0
  input  logic [17:0]  tile_luma,
  input  logic [14:0]  tile_boundary,
  input  logic [18:0]  tile_interior,
  input  logic [7:0]   tile_width,
  input  logic [4:0]   tile_edges,
  output logic         full,            // entry held 1,020 tiles, from two cycles after read_entry
  output logic         clearing,

  // picture totals, valid from total_valid until the next read_entry or read_close
  output logic         total_valid,
  output logic [30:0]  total_luma,
  output logic [27:0]  total_boundary,
  output logic [31:0]  total_interior,
  output logic [20:0]  total_width,
  output logic [16:0]  total_edges,
  output logic [12:0]  total_tiles,

  // host read, data valid the next cycle
  input  logic         host_read,
  input  logic [7:0]   host_entry,
  output logic [127:0] host_data,

  // memory test
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam logic [9:0] REGION_TILES = 10'd1020;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [7:0]   sweep_addr;
  logic         sweep;
  logic         after_entry;
  logic         after_close;
  logic         after_last;
  logic         sum_entry;
  logic         sum_close;
  logic         sum_last;
  logic [123:0] read_data;

  // CLEAR SWEEP
  // clearing is set in reset and drops after one write to each of the 256 entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      sweep_addr <= '0;
    end else if (clearing) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign sweep = clearing & rst_n;

  // MEMORY PORT
  always_comb begin
    ram_ce = sweep | read_entry | write_sum | write_tile | read_close | clear_entry | host_read;
    ram_we = sweep | write_sum | write_tile | clear_entry;

    if (sweep) begin
      ram_addr = sweep_addr;
    end else if (read_close || clear_entry) begin
      ram_addr = {channel, index};
    end else if (read_entry || write_sum || write_tile) begin
      ram_addr = {channel, region};
    end else begin
      ram_addr = host_entry;
    end

    if (write_sum) begin
      ram_wdata = {4'd0,
                   total_tiles[9:0],
                   total_edges[13:0],
                   total_width[17:0],
                   total_interior[28:0],
                   total_boundary[24:0],
                   total_luma[27:0]};
    end else if (write_tile) begin
      ram_wdata = {4'd0,
                   10'd1,
                   9'd0, tile_edges,
                   10'd0, tile_width,
                   10'd0, tile_interior,
                   10'd0, tile_boundary,
                   10'd0, tile_luma};
    end else begin
      ram_wdata = '0;
    end
  end

  pfd_sram_256x128 u_region_ram (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  assign host_data = ram_rdata;

  // TOTALS
  // The macro output is registered before the adders, because it arrives too late for a
  // 32-bit add in the same cycle. The adders then take that register and the totals
  // with no multiplexer in front. The totals are preset instead: to the tile for an
  // entry update, and to zero for the first entry of a close.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_entry <= 1'b0;
      after_close <= 1'b0;
      after_last  <= 1'b0;
      sum_entry   <= 1'b0;
      sum_close   <= 1'b0;
      sum_last    <= 1'b0;
      total_valid <= 1'b0;
      read_data   <= '0;
    end else begin
      after_entry <= read_entry;
      after_close <= read_close;
      after_last  <= read_close & (index == 3'd7);
      sum_entry   <= after_entry;
      sum_close   <= after_close;
      sum_last    <= after_last;
      total_valid <= sum_last;
      read_data   <= ram_rdata[123:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_luma     <= '0;
      total_boundary <= '0;
      total_interior <= '0;
      total_width    <= '0;
      total_edges    <= '0;
      total_tiles    <= '0;
    end else if (read_close && (index == 3'd0)) begin
      total_luma     <= '0;
      total_boundary <= '0;
      total_interior <= '0;
      total_width    <= '0;
      total_edges    <= '0;
      total_tiles    <= '0;
    end else if (read_entry) begin
      total_luma     <= {13'd0, tile_luma};
      total_boundary <= {13'd0, tile_boundary};
      total_interior <= {13'd0, tile_interior};
      total_width    <= {13'd0, tile_width};
      total_edges    <= {12'd0, tile_edges};
      total_tiles    <= 13'd1;
    end else if (sum_entry || sum_close) begin
      total_luma     <= {3'd0, read_data[27:0]} + total_luma;
      total_boundary <= {3'd0, read_data[52:28]} + total_boundary;
      total_interior <= {3'd0, read_data[81:53]} + total_interior;
      total_width    <= {3'd0, read_data[99:82]} + total_width;
      total_edges    <= {3'd0, read_data[113:100]} + total_edges;
      total_tiles    <= {3'd0, read_data[123:114]} + total_tiles;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (after_entry) begin
      full <= (ram_rdata[123:114] == REGION_TILES);
    end
  end

endmodule
