// Ring hub: packet parser and forwarder on ring_clk, register access handshake into clk.
module pfd_ring_hub (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,      // synchronized ring reset
  input  logic        test_mode,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // CLK SIDE
  input  logic        clk,
  input  logic        rst_n,           // synchronized clk reset
  output logic        acc_valid,       // held until acc_done
  output logic        acc_we,
  output logic        acc_bad,         // address from 0x50000 up
  output logic [18:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata
);

  localparam logic [2:0] T_READ     = 3'd0;
  localparam logic [2:0] T_WRITE    = 3'd1;
  localparam logic [2:0] T_READ_RSP = 3'd2;
  localparam logic [2:0] T_WRITE_RSP = 3'd3;
  localparam logic [2:0] T_ASSIGN   = 3'd4;

  // ======================= RING SIDE =======================

  logic [3:0]  node;
  logic [2:0]  position;          // word of the packet expected next, 0 for a header
  logic [2:0]  last_position;
  logic        packet_forward;
  logic        packet_assign;
  logic        packet_accept;

  logic [2:0]  header_type;
  logic [2:0]  header_last;
  logic        header_assign;
  logic        header_mine;
  logic        header_request;
  logic        is_header;

  logic        forward_valid;
  logic [15:0] forward_word;
  logic        forward_last;

  // access and response
  logic        access_open;
  logic        ring_req;
  logic        ring_ack;
  logic        ring_ack_sync;
  logic        busy;
  logic [3:0]  reply_node;
  logic [3:0]  reply_tag;
  logic        reply_write;
  logic        reply_pending;
  logic        reply_active;
  logic [1:0]  reply_position;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        reply_start;
  logic        reply_send;
  logic        reply_last;
  logic [15:0] reply_word;

  // held request, loaded only while the handshake is idle
  logic [18:0] hold_addr;
  logic        hold_bad;
  logic        hold_we;
  logic [31:0] hold_wdata;

  // forward buffer
  logic [16:0] buffer [8];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [3:0]  buffer_count;
  logic        buffer_empty;
  logic        buffer_push;
  logic        buffer_pop;
  logic        out_in_packet;

  // clk side registers read by the ring side
  logic        ack;
  logic        done_error;
  logic [31:0] done_rdata;

  // PARSER
  assign is_header      = position == 3'd0;
  assign header_type    = ring_in_data[7:5];
  assign header_assign  = header_type == T_ASSIGN;
  assign header_mine    = ~header_assign & (ring_in_data[15:12] == node);
  assign header_request = header_mine & ((header_type == T_READ) | (header_type == T_WRITE));

  always_comb begin
    case (header_type)
      T_READ:     header_last = 3'd2;
      T_WRITE:    header_last = 3'd4;
      T_READ_RSP: header_last = 3'd2;
      T_ASSIGN:   header_last = 3'd1;
      default:    header_last = 3'd0;
    endcase
  end

  assign busy = access_open | ring_req | ring_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node           <= 4'd0;
      position       <= 3'd0;
      last_position  <= 3'd0;
      packet_forward <= 1'b0;
      packet_assign  <= 1'b0;
      packet_accept  <= 1'b0;
    end else if (ring_in_valid) begin
      if (is_header) begin
        last_position  <= header_last;
        packet_forward <= ~header_mine;
        packet_assign  <= header_assign;
        packet_accept  <= header_request & ~busy;
        if (header_last != 3'd0) begin
          position <= 3'd1;
        end
      end else begin
        if (packet_assign && position == 3'd1) begin
          node <= ring_in_data[3:0];
        end
        if (position == last_position) begin
          position <= 3'd0;
        end else begin
          position <= position + 3'd1;
        end
      end
    end else begin
      // An idle word ends every packet, so a packet cut short (by a ring reset upstream,
      // or the words lost while this hub left reset) cannot shift the framing of later ones.
      position      <= 3'd0;
      packet_accept <= 1'b0;
    end
  end

  // HELD REQUEST
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && is_header && header_request && !busy) begin
      hold_we <= header_type == T_WRITE;
    end
    if (ring_in_valid && !is_header && packet_accept) begin
      case (position)
        3'd1: begin
          hold_bad          <= ring_in_data > 16'd4;
          hold_addr[18:16]  <= ring_in_data[2:0];
        end
        3'd2:    hold_addr[15:0]   <= ring_in_data;
        3'd3:    hold_wdata[31:16] <= ring_in_data;
        default: hold_wdata[15:0]  <= ring_in_data;
      endcase
    end
  end

  // ACCESS AND REPLY
  pfd_sync2 #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ring_ack_sync)
  );

  pfd_control_point u_ack_control (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .d         (ring_ack_sync),
    .q         (ring_ack)
  );

  assign reply_start = reply_pending & buffer_empty & ~out_in_packet;
  assign reply_send  = reply_active | reply_start;
  assign reply_last  = reply_write | (reply_position == 2'd2);

  always_comb begin
    case (reply_position)
      2'd0:    reply_word = {reply_node, node, reply_write ? T_WRITE_RSP : T_READ_RSP, reply_error, reply_tag};
      2'd1:    reply_word = reply_data[31:16];
      default: reply_word = reply_data[15:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_open    <= 1'b0;
      ring_req       <= 1'b0;
      reply_pending  <= 1'b0;
      reply_active   <= 1'b0;
      reply_position <= 2'd0;
    end else begin
      if (ring_in_valid && is_header && header_request && !busy) begin
        access_open <= 1'b1;
      end
      if (!ring_in_valid && !is_header && packet_accept) begin
        access_open <= 1'b0;
      end
      if (ring_in_valid && !is_header && packet_accept && position == last_position) begin
        ring_req <= 1'b1;
      end
      if (ring_req && ring_ack) begin
        ring_req      <= 1'b0;
        reply_pending <= 1'b1;
      end
      if (reply_send) begin
        reply_pending <= 1'b0;
        reply_active  <= ~reply_last;
        reply_position <= reply_last ? 2'd0 : reply_position + 2'd1;
        if (reply_last) begin
          access_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_req && ring_ack) begin
      reply_data  <= done_rdata;
      reply_error <= done_error;
    end
    if (ring_in_valid && is_header && header_request && !busy) begin
      reply_node  <= ring_in_data[11:8];
      reply_tag   <= ring_in_data[3:0];
      reply_write <= header_type == T_WRITE;
    end
  end

  // FORWARDING
  assign forward_valid = ring_in_valid & (is_header ? ~header_mine : packet_forward);
  assign forward_word  = (packet_assign && position == 3'd1) ? ring_in_data + 16'd1 : ring_in_data;
  assign forward_last  = is_header ? (header_last == 3'd0) : (position == last_position);

  assign buffer_empty = buffer_count == 4'd0;
  assign buffer_pop   = ~reply_send & ~buffer_empty;
  assign buffer_push  = forward_valid & (reply_send | ~buffer_empty);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      buffer_write  <= 3'd0;
      buffer_read   <= 3'd0;
      buffer_count  <= 4'd0;
      out_in_packet <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + 4'(buffer_push) - 4'(buffer_pop);
      ring_out_valid <= reply_send | buffer_pop | forward_valid;
      if (buffer_pop) begin
        out_in_packet <= ~buffer[buffer_read][16];
      end else if (!reply_send && forward_valid) begin
        out_in_packet <= ~forward_last;
      end else if (!reply_send) begin
        out_in_packet <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (buffer_push) begin
      buffer[buffer_write] <= {forward_last, forward_word};
    end
    if (reply_send) begin
      ring_out_data <= reply_word;
    end else if (buffer_pop) begin
      ring_out_data <= buffer[buffer_read][15:0];
    end else begin
      ring_out_data <= forward_word;
    end
  end

  // ======================= CLK SIDE =======================

  typedef enum logic [1:0] {
    C_IDLE,
    C_ACCESS,
    C_ACKED
  } clk_state_t;

  clk_state_t  clk_state;
  logic        clk_req;
  logic        clk_req_sync;
  logic        abandoned;
  logic [2:0]  fresh;            // cycles since reset in which a request counts as left over

  pfd_sync2 #(.WIDTH(1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (clk_req_sync)
  );

  pfd_control_point u_req_control (
    .clk       (clk),
    .test_mode (test_mode),
    .d         (clk_req_sync),
    .q         (clk_req)
  );

  // A request already high when the clk side leaves reset may have been
  // performed before the reset, so it is answered with an error instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_state <= C_IDLE;
      acc_valid <= 1'b0;
      ack       <= 1'b0;
      abandoned <= 1'b0;
      fresh     <= 3'd5;
    end else begin
      if (fresh != 3'd0) begin
        fresh <= fresh - 3'd1;
      end
      case (clk_state)
        C_IDLE: begin
          if (clk_req) begin
            if (fresh != 3'd0) begin
              ack       <= 1'b1;
              clk_state <= C_ACKED;
            end else begin
              acc_valid <= 1'b1;
              abandoned <= 1'b0;
              clk_state <= C_ACCESS;
            end
          end
        end
        C_ACCESS: begin
          if (!clk_req) begin
            abandoned <= 1'b1;
          end
          if (acc_done) begin
            acc_valid <= 1'b0;
            if (abandoned || !clk_req) begin
              clk_state <= C_IDLE;
            end else begin
              ack       <= 1'b1;
              clk_state <= C_ACKED;
            end
          end
        end
        default: begin
          if (!clk_req) begin
            ack       <= 1'b0;
            clk_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // request copy and answer, loaded only while ack is low
  always_ff @(posedge clk) begin
    if (clk_state == C_IDLE && clk_req) begin
      acc_addr  <= hold_addr;
      acc_bad   <= hold_bad;
      acc_we    <= hold_we;
      acc_wdata <= hold_wdata;
      if (fresh != 3'd0) begin
        done_error <= 1'b1;
      end
    end
    if (clk_state == C_ACCESS && acc_done) begin
      done_error <= acc_error;
      done_rdata <= acc_rdata;
    end
  end

endmodule
