// Host register block of the partition with forwarding of memory reads to the tile update.
module pfd_host_regs #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,               // memory test: no access is served
  input  logic        port_rst_n,         // rst_n and bist_en at the partition's pins, an edge ahead of rst_n and hold
  input  logic        port_bist_en,
  input  logic        req,
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        mem_req,
  output logic [15:0] mem_addr,
  input  logic        mem_ack,
  input  logic [31:0] mem_rdata,
  output logic [9:0]  cfg_edge_threshold,
  output logic [7:0]  cfg_tolerance,
  output logic [8:0]  cfg_expected,
  output logic [31:0] cfg_enable,
  input  logic        tile_taken,
  input  logic        tile_dropped,
  input  logic        tile_discarded,
  input  logic        record_pushed
);

  localparam logic [31:0] PART_ID      = 32'h5046_4402;
  localparam logic [26:0] CONFIG_RESET = 27'h07F_81040;
  localparam logic [31:0] CHANNEL_MASK = (CHANNELS >= 32) ? '1 : ((32'd1 << CHANNELS) - 32'd1);

  logic [26:0] config_word;
  logic [31:0] channel_enable;
  logic [31:0] tile_count;
  logic [31:0] drop_count;
  logic [31:0] discard_count;
  logic [31:0] record_count;
  logic        stale;
  logic        start;
  logic        local_access;
  logic        memory_access;
  logic [31:0] local_rdata;

  // ADDRESS DECODE
  assign local_access  = (addr[15:3] == 13'd0);
  assign memory_access = (addr[15:8] == 8'h01) | (addr[15:12] == 4'h1) | (addr[15:10] == 6'b001000);

  always_comb begin
    case (addr[2:0])
      3'd0:    local_rdata = PART_ID;
      3'd1:    local_rdata = {5'd0, config_word};
      3'd2:    local_rdata = channel_enable;
      3'd3:    local_rdata = tile_count;
      3'd4:    local_rdata = drop_count;
      3'd5:    local_rdata = discard_count;
      3'd6:    local_rdata = record_count;
      default: local_rdata = '0;
    endcase
  end

  // HANDSHAKE
  // The request arrives through an input register, so it still shows the finished
  // access in the cycle after host_ack. That cycle is skipped (stale).
  assign start    = req & !hold & !ack & !stale & !mem_req;
  assign mem_addr = addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack     <= 1'b0;
      stale   <= 1'b0;
      mem_req <= 1'b0;
      rdata   <= '0;
    end else begin
      ack   <= 1'b0;
      stale <= ack;

      // A local access is performed in the cycle that rst_n or bist_en arrives but not
      // acknowledged, and performed again once both have ended. Only the acknowledge and the
      // memory request read the pins, since the port leaves the partition 40% of the period.
      if (start) begin
        if (memory_access && !we) begin
          mem_req <= port_rst_n && !port_bist_en;
        end else begin
          ack <= port_rst_n && !port_bist_en;
          if (local_access && !we) begin
            rdata <= local_rdata;
          end else begin
            rdata <= '0;
          end
        end
      end

      // A reset or memory test drops the read, and it is issued again once it ends.
      if (mem_req) begin
        if (hold || !port_rst_n || port_bist_en) begin
          mem_req <= 1'b0;
        end else if (mem_ack) begin
          mem_req <= 1'b0;
          ack     <= 1'b1;
          rdata   <= mem_rdata;
        end
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_word    <= CONFIG_RESET;
      channel_enable <= CHANNEL_MASK;
    end else if (start && we && local_access) begin
      if (addr[2:0] == 3'd1) begin
        config_word <= wdata[26:0];
      end
      if (addr[2:0] == 3'd2) begin
        channel_enable <= wdata & CHANNEL_MASK;
      end
    end
  end

  assign cfg_edge_threshold = config_word[9:0];
  assign cfg_tolerance      = config_word[17:10];
  assign cfg_expected       = config_word[26:18];
  assign cfg_enable         = channel_enable;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count    <= '0;
      drop_count    <= '0;
      discard_count <= '0;
      record_count  <= '0;
    end else begin
      if (tile_taken) begin
        tile_count <= tile_count + 32'd1;
      end
      if (tile_dropped) begin
        drop_count <= drop_count + 32'd1;
      end
      if (tile_discarded) begin
        discard_count <= discard_count + 32'd1;
      end
      if (record_pushed) begin
        record_count <= record_count + 32'd1;
      end
    end
  end

endmodule
