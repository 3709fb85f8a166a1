// Thumbnail banks with the byte merge and the compare of sampled tiles.
module pfd_thumb_compare #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // tile head; the word is read in the next cycle and written in the one after
  input  logic        head_valid,
  input  logic [4:0]  head_channel,
  input  logic [6:0]  head_row,
  input  logic [6:0]  head_col,
  input  logic [7:0]  head_mean,
  input  logic        tile_write,       // two cycles after head_valid, tile kept
  input  logic [7:0]  cfg_tolerance,
  output logic        sampled,
  output logic        changed,          // valid from four cycles after head_valid
  output logic        pipe_active,      // banks taken by the tile in this cycle

  // host read, data valid the next cycle
  input  logic        host_read,
  input  logic [2:0]  host_bank,
  input  logic [7:0]  host_word,
  output logic [63:0] host_data,

  // memory test
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  localparam int BANKS = (CHANNELS + 3) / 4;

  logic [9:0]       position;
  logic             read_cycle;
  logic             merge_cycle;
  logic [2:0]       bank;
  logic [7:0]       word;
  logic [7:0]       byte_select;
  logic [7:0]       mean;
  logic [7:0]       stored;
  logic [2:0]       host_bank_q;
  logic [7:0]       ram_ce;
  logic [7:0]       ram_we;
  logic [7:0]       ram_addr;
  logic [7:0][63:0] ram_wdata;
  logic [7:0][63:0] ram_rdata;
  logic [63:0]      old_word;
  logic [8:0]       difference;
  logic [7:0]       distance;

  // POSITION
  // i = 30 (row / 4) + column / 4, formed as 32 r - 2 r + c.
  assign position = {head_row[6:2], 5'd0} - {4'd0, head_row[6:2], 1'b0} + {5'd0, head_col[6:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle  <= 1'b0;
      merge_cycle <= 1'b0;
      sampled     <= 1'b0;
      bank        <= '0;
      word        <= '0;
      byte_select <= '0;
      mean        <= '0;
    end else begin
      read_cycle  <= head_valid;
      merge_cycle <= read_cycle;
      if (head_valid) begin
        sampled     <= (head_row[1:0] == 2'd0) && (head_col[1:0] == 2'd0);
        bank        <= head_channel[4:2];
        word        <= {head_channel[1:0], position[8:3]};
        byte_select <= 8'd1 << position[2:0];
        mean        <= head_mean;
      end
    end
  end

  assign pipe_active = read_cycle | merge_cycle;

  // BANK PORTS
  // The new byte is merged straight from the macro output into the write data of the
  // same cycle, so that path holds only the byte multiplexer.
  assign ram_addr = pipe_active ? word : host_word;

  for (genvar b = 0; b < 8; b++) begin : g_port
    logic tile_bank;

    assign tile_bank = sampled & (bank == b);
    assign ram_ce[b] = (tile_bank & (read_cycle | tile_write)) | (host_read & (host_bank == b));
    assign ram_we[b] = tile_bank & tile_write;

    for (genvar k = 0; k < 8; k++) begin : g_byte
      assign ram_wdata[b][8*k +: 8] = byte_select[k] ? mean : ram_rdata[b][8*k +: 8];
    end
  end

  // BANKS
  // Bank b exists when CHANNELS is above 4b. The layout flow finds the banks by these names.
  pfd_sram_256x64 u_thumb_ram0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ram_ce[0]),
    .we          (ram_we[0]),
    .addr        (ram_addr),
    .wdata       (ram_wdata[0]),
    .rdata       (ram_rdata[0]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  pfd_sram_256x64 u_thumb_ram1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ram_ce[1]),
    .we          (ram_we[1]),
    .addr        (ram_addr),
    .wdata       (ram_wdata[1]),
    .rdata       (ram_rdata[1]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  pfd_sram_256x64 u_thumb_ram2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ram_ce[2]),
    .we          (ram_we[2]),
    .addr        (ram_addr),
    .wdata       (ram_wdata[2]),
    .rdata       (ram_rdata[2]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  pfd_sram_256x64 u_thumb_ram3 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ram_ce[3]),
    .we          (ram_we[3]),
    .addr        (ram_addr),
    .wdata       (ram_wdata[3]),
    .rdata       (ram_rdata[3]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  if (BANKS > 4) begin : g_bank4
    pfd_sram_256x64 u_thumb_ram4 (
      .clk         (clk),
      .test_mode   (test_mode),
      .ce          (ram_ce[4]),
      .we          (ram_we[4]),
      .addr        (ram_addr),
      .wdata       (ram_wdata[4]),
      .rdata       (ram_rdata[4]),
      .bist_en     (bist_en),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[4])
    );
  end else begin : g_no_bank4
    assign ram_rdata[4] = '0;
    assign bist_fail[4] = 1'b0;
  end

  if (BANKS > 5) begin : g_bank5
    pfd_sram_256x64 u_thumb_ram5 (
      .clk         (clk),
      .test_mode   (test_mode),
      .ce          (ram_ce[5]),
      .we          (ram_we[5]),
      .addr        (ram_addr),
      .wdata       (ram_wdata[5]),
      .rdata       (ram_rdata[5]),
      .bist_en     (bist_en),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[5])
    );
  end else begin : g_no_bank5
    assign ram_rdata[5] = '0;
    assign bist_fail[5] = 1'b0;
  end

  if (BANKS > 6) begin : g_bank6
    pfd_sram_256x64 u_thumb_ram6 (
      .clk         (clk),
      .test_mode   (test_mode),
      .ce          (ram_ce[6]),
      .we          (ram_we[6]),
      .addr        (ram_addr),
      .wdata       (ram_wdata[6]),
      .rdata       (ram_rdata[6]),
      .bist_en     (bist_en),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[6])
    );
  end else begin : g_no_bank6
    assign ram_rdata[6] = '0;
    assign bist_fail[6] = 1'b0;
  end

  if (BANKS > 7) begin : g_bank7
    pfd_sram_256x64 u_thumb_ram7 (
      .clk         (clk),
      .test_mode   (test_mode),
      .ce          (ram_ce[7]),
      .we          (ram_we[7]),
      .addr        (ram_addr),
      .wdata       (ram_wdata[7]),
      .rdata       (ram_rdata[7]),
      .bist_en     (bist_en),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[7])
    );
  end else begin : g_no_bank7
    assign ram_rdata[7] = '0;
    assign bist_fail[7] = 1'b0;
  end

  // COMPARE
  // The merge cycle never carries host data, so one bank multiplexer serves both.
  assign old_word = ram_rdata[merge_cycle ? bank : host_bank_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (merge_cycle) begin
      for (int k = 0; k < 8; k++) begin
        if (byte_select[k]) begin
          stored <= old_word[8*k +: 8];
        end
      end
    end
  end

  assign difference = {1'b0, mean} - {1'b0, stored};
  assign distance   = difference[8] ? (8'd0 - difference[7:0]) : difference[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed <= 1'b0;
    end else begin
      changed <= (distance > cfg_tolerance);
    end
  end

  // HOST READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_bank_q <= '0;
    end else if (host_read) begin
      host_bank_q <= host_bank;
    end
  end

  assign host_data = old_word;

endmodule
