// Per-tile update of the channel state, thumbnails and region sums, with picture close.
module pfd_tile_update #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // front end
  input  logic        head_valid,
  input  logic [4:0]  head_channel,
  input  logic [6:0]  head_row,
  input  logic [6:0]  head_col,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [7:0]  head_mean,
  input  logic        sums_valid,
  input  logic [17:0] sums_luma,
  input  logic [14:0] sums_boundary,
  input  logic [18:0] sums_interior,
  input  logic [7:0]  sums_width,
  input  logic [4:0]  sums_edges,
  input  logic        drop_valid,
  input  logic [4:0]  drop_channel,
  input  logic        drop_channel_ok,

  // configuration
  input  logic [7:0]  cfg_tolerance,
  input  logic [8:0]  cfg_expected,
  input  logic [31:0] cfg_enable,

  // records and status
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        busy,
  output logic        clearing,
  output logic        tile_taken,
  output logic        tile_discarded,

  // host reads
  input  logic        hm_req,
  input  logic [15:0] hm_addr,
  output logic        hm_ack,
  output logic [31:0] hm_rdata,

  // memory test
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [8:0]  bist_fail
);

  localparam int BANKS = (CHANNELS + 3) / 4;

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD,
    S_DECIDE,
    S_ENTRY_CHECK,
    S_ENTRY_SUM,
    S_ENTRY_WRITE,
    S_ENTRY_WAIT,
    S_CLOSE_READ,
    S_CLOSE_CLEAR,
    S_TILE_WRITE,
    S_WRITEBACK,
    S_FINISH
  } state_t;

  state_t      state;

  // tile
  logic [4:0]  tile_channel;
  logic [2:0]  tile_region;
  logic        tile_first;
  logic        tile_last;
  logic        tile_enabled;
  logic [2:0]  head_region;
  logic        sums_ready;
  logic [17:0] tile_luma;
  logic [14:0] tile_boundary;
  logic [18:0] tile_interior;
  logic [7:0]  tile_width;
  logic [4:0]  tile_edges;

  // working copy of the channel state
  logic        open;
  logic        reference;
  logic        no_reference;
  logic        damaged;
  logic [8:0]  sampled_count;
  logic [8:0]  changed_count;

  // sequencing
  logic        discard;
  logic        close_truncated;
  logic        close_reopen;
  logic [2:0]  index;
  logic        entry_summed;
  logic        new_reference;
  logic        add_tile;
  logic        read_entry;
  logic        write_sum;
  logic        write_tile;
  logic        read_close;
  logic        clear_entry;
  logic        region_busy;

  // units
  logic        sampled;
  logic        changed;
  logic        thumb_active;
  logic        thumb_write;
  logic        full;
  logic        total_valid;
  logic [30:0] total_luma;
  logic [27:0] total_boundary;
  logic [31:0] total_interior;
  logic [20:0] total_width;
  logic [16:0] total_edges;
  logic [12:0] total_tiles;
  logic        format_busy;
  logic        state_read_open;
  logic        state_read_reference;
  logic        state_read_no_reference;
  logic        state_read_damaged;
  logic [8:0]  state_read_sampled;
  logic [8:0]  state_read_changed;
  logic        select_load;
  logic [4:0]  select_channel;

  // host
  logic        host_free;
  logic        host_state;
  logic        host_thumb;
  logic        host_region;
  logic        thumb_read;
  logic        region_read;
  logic        state_read;
  logic        wait_thumb;
  logic        wait_region;
  logic        wait_state;
  logic        wait_counts;
  logic [31:0] thumb_latch;
  logic [95:0] region_latch;
  logic [63:0] thumb_data;
  logic [127:0] region_data;

  // HEAD
  // Region = 4 (row / 34) + column / 30.
  always_comb begin
    head_region[2] = (head_row >= 7'd34);
    if (head_col >= 7'd90) begin
      head_region[1:0] = 2'd3;
    end else if (head_col >= 7'd60) begin
      head_region[1:0] = 2'd2;
    end else if (head_col >= 7'd30) begin
      head_region[1:0] = 2'd1;
    end else begin
      head_region[1:0] = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_channel <= '0;
      tile_region  <= '0;
      tile_first   <= 1'b0;
      tile_last    <= 1'b0;
      tile_enabled <= 1'b0;
    end else if (head_valid) begin
      tile_channel <= head_channel;
      tile_region  <= head_region;
      tile_first   <= head_first;
      tile_last    <= head_last;
      tile_enabled <= cfg_enable[head_channel];
    end
  end

  // TILE SUMS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_ready    <= 1'b0;
      tile_luma     <= '0;
      tile_boundary <= '0;
      tile_interior <= '0;
      tile_width    <= '0;
      tile_edges    <= '0;
    end else if (head_valid) begin
      sums_ready <= 1'b0;
    end else if (sums_valid) begin
      sums_ready    <= 1'b1;
      tile_luma     <= sums_luma;
      tile_boundary <= sums_boundary;
      tile_interior <= sums_interior;
      tile_width    <= sums_width;
      tile_edges    <= sums_edges;
    end
  end

  // SEQUENCER
  // Memory operations depend only on flops, so the host arbitration can follow them.
  // The close index wraps to 0 at the end of every close and is 0 between closes.
  assign discard       = !tile_enabled | (!open & !tile_first);
  assign thumb_write   = (state == S_DECIDE) & !discard;
  assign read_entry    = ((state == S_DECIDE) & !(tile_first & open))
                       | ((state == S_ENTRY_WAIT) & sums_ready);
  assign write_sum     = (state == S_ENTRY_WRITE) & !full & entry_summed;
  assign write_tile    = (state == S_TILE_WRITE) & sums_ready;
  assign read_close    = (state == S_CLOSE_READ) | ((state == S_ENTRY_WRITE) & full);
  assign clear_entry   = (state == S_CLOSE_CLEAR);
  assign region_busy   = read_entry | write_sum | write_tile | read_close | clear_entry;
  assign add_tile      = write_sum | write_tile;
  assign new_reference = !close_truncated & !damaged & (sampled_count == cfg_expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= S_IDLE;
      close_truncated <= 1'b0;
      close_reopen    <= 1'b0;
      index           <= '0;
      entry_summed    <= 1'b0;
      tile_taken      <= 1'b0;
      tile_discarded  <= 1'b0;
    end else begin
      tile_taken     <= 1'b0;
      tile_discarded <= 1'b0;

      case (state)
        S_IDLE: begin
          if (head_valid) begin
            state <= S_LOAD;
          end
        end

        S_LOAD: begin
          state <= S_DECIDE;
        end

        // The tile entry is read here before the outcome is known, to save a cycle. It
        // is summed with the tile only if the sums have arrived, else read again later.
        S_DECIDE: begin
          entry_summed <= sums_ready;
          if (discard) begin
            tile_discarded <= 1'b1;
            state          <= S_WRITEBACK;
          end else begin
            tile_taken <= 1'b1;
            if (tile_first && open) begin
              close_truncated <= 1'b1;
              close_reopen    <= 1'b1;
              state           <= S_CLOSE_READ;
            end else begin
              state <= S_ENTRY_CHECK;
            end
          end
        end

        S_ENTRY_CHECK: begin
          state <= S_ENTRY_SUM;
        end

        S_ENTRY_SUM: begin
          state <= S_ENTRY_WRITE;
        end

        // A full entry starts the close at once with the read of entry 0.
        S_ENTRY_WRITE: begin
          if (full) begin
            close_truncated <= 1'b1;
            close_reopen    <= 1'b1;
            index           <= 3'd1;
            state           <= S_CLOSE_READ;
          end else if (!entry_summed) begin
            state <= S_ENTRY_WAIT;
          end else if (tile_last) begin
            close_truncated <= 1'b0;
            close_reopen    <= 1'b0;
            state           <= S_CLOSE_READ;
          end else begin
            state <= S_WRITEBACK;
          end
        end

        S_ENTRY_WAIT: begin
          if (sums_ready) begin
            entry_summed <= 1'b1;
            state        <= S_ENTRY_CHECK;
          end
        end

        S_CLOSE_READ: begin
          index <= index + 3'd1;
          if (index == 3'd7) begin
            state <= S_CLOSE_CLEAR;
          end
        end

        S_CLOSE_CLEAR: begin
          index <= index + 3'd1;
          if (index == 3'd7) begin
            state <= close_reopen ? S_TILE_WRITE : S_WRITEBACK;
          end
        end

        S_TILE_WRITE: begin
          if (sums_ready) begin
            if (tile_last) begin
              close_truncated <= 1'b0;
              close_reopen    <= 1'b0;
              state           <= S_CLOSE_READ;
            end else begin
              state <= S_WRITEBACK;
            end
          end
        end

        S_WRITEBACK: begin
          state <= S_FINISH;
        end

        // busy may fall with the last push, because the FIFO counts it from the next cycle.
        S_FINISH: begin
          if (!format_busy || rec_valid) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign busy = head_valid | (state != S_IDLE);

  // WORKING STATE
  // The channel context is loaded once, follows the steps of the tile, and is written
  // back once. A close keeps the old picture's fields until its clears end, because
  // the record takes them while the clears run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open          <= 1'b0;
      reference     <= 1'b0;
      no_reference  <= 1'b0;
      damaged       <= 1'b0;
      sampled_count <= '0;
      changed_count <= '0;
    end else if (state == S_LOAD) begin
      open          <= state_read_open;
      reference     <= state_read_reference;
      no_reference  <= state_read_no_reference;
      damaged       <= state_read_damaged;
      sampled_count <= state_read_sampled;
      changed_count <= state_read_changed;
    end else if ((state == S_DECIDE) && !discard && !open) begin
      open         <= 1'b1;
      no_reference <= !reference;
    end else if ((state == S_CLOSE_CLEAR) && (index == 3'd7)) begin
      open          <= close_reopen;
      reference     <= new_reference;
      no_reference  <= close_reopen & !new_reference;
      damaged       <= 1'b0;
      sampled_count <= '0;
      changed_count <= '0;
    end else if (add_tile) begin
      if (sampled && (sampled_count != 9'd511)) begin
        sampled_count <= sampled_count + 9'd1;
      end
      if (sampled && changed && !no_reference && (changed_count != 9'd511)) begin
        changed_count <= changed_count + 9'd1;
      end
    end
  end

  // CHANNEL STATE
  // The host uses the read select in any cycle without a head.
  assign select_load    = head_valid | state_read;
  assign select_channel = head_valid ? head_channel : hm_addr[6:2];

  pfd_channel_state #(
    .CHANNELS (CHANNELS)
  ) u_channel_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .select_load        (select_load),
    .select_channel     (select_channel),
    .read_open          (state_read_open),
    .read_reference     (state_read_reference),
    .read_no_reference  (state_read_no_reference),
    .read_damaged       (state_read_damaged),
    .read_sampled       (state_read_sampled),
    .read_changed       (state_read_changed),
    .lock               ((state != S_IDLE) && (state != S_FINISH)),
    .lock_channel       (tile_channel),
    .write              (state == S_WRITEBACK),
    .write_open         (open),
    .write_reference    (reference),
    .write_no_reference (no_reference),
    .write_damaged      (damaged),
    .write_sampled      (sampled_count),
    .write_changed      (changed_count),
    .drop_valid         (drop_valid),
    .drop_channel       (drop_channel),
    .drop_channel_ok    (drop_channel_ok)
  );

  // THUMBNAILS
  pfd_thumb_compare #(
    .CHANNELS (CHANNELS)
  ) u_thumb (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .head_valid    (head_valid),
    .head_channel  (head_channel),
    .head_row      (head_row),
    .head_col      (head_col),
    .head_mean     (head_mean),
    .tile_write    (thumb_write),
    .cfg_tolerance (cfg_tolerance),
    .sampled       (sampled),
    .changed       (changed),
    .pipe_active   (thumb_active),
    .host_read     (thumb_read),
    .host_bank     (hm_addr[11:9]),
    .host_word     (hm_addr[8:1]),
    .host_data     (thumb_data),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[7:0])
  );

  // REGION SUMS
  pfd_region_accum u_region (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .channel        (tile_channel),
    .region         (tile_region),
    .index          (index),
    .read_entry     (read_entry),
    .write_sum      (write_sum),
    .write_tile     (write_tile),
    .read_close     (read_close),
    .clear_entry    (clear_entry),
    .tile_luma      (tile_luma),
    .tile_boundary  (tile_boundary),
    .tile_interior  (tile_interior),
    .tile_width     (tile_width),
    .tile_edges     (tile_edges),
    .full           (full),
    .clearing       (clearing),
    .total_valid    (total_valid),
    .total_luma     (total_luma),
    .total_boundary (total_boundary),
    .total_interior (total_interior),
    .total_width    (total_width),
    .total_edges    (total_edges),
    .total_tiles    (total_tiles),
    .host_read      (region_read),
    .host_entry     (hm_addr[9:2]),
    .host_data      (region_data),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[8])
  );

  // RECORD
  pfd_record_format u_format (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (total_valid),
    .channel        (tile_channel),
    .no_reference   (no_reference),
    .truncated      (close_truncated),
    .damaged        (damaged),
    .sampled        (sampled_count),
    .changed        (changed_count),
    .total_luma     (total_luma),
    .total_boundary (total_boundary),
    .total_interior (total_interior),
    .total_width    (total_width),
    .total_edges    (total_edges),
    .total_tiles    (total_tiles),
    .busy           (format_busy),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data)
  );

  // HOST READS
  // The tile has priority on every memory. A read of the low part latches the rest of
  // the word. While the region memory is being cleared its entries read as zero.
  assign host_free   = hm_req & !hm_ack & !wait_thumb & !wait_region & !wait_state;
  assign host_state  = (hm_addr[15:7] == 9'h002) & !hm_addr[1];
  assign host_thumb  = (hm_addr[15:12] == 4'h1) & (int'(hm_addr[11:9]) < BANKS);
  assign host_region = (hm_addr[15:10] == 6'b001000);
  assign thumb_read  = host_free & host_thumb & !hm_addr[0] & !thumb_active;
  assign region_read = host_free & host_region & (hm_addr[1:0] == 2'd0) & !clearing & !region_busy;
  assign state_read  = host_free & host_state & !head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hm_ack       <= 1'b0;
      hm_rdata     <= '0;
      wait_thumb   <= 1'b0;
      wait_region  <= 1'b0;
      wait_state   <= 1'b0;
      wait_counts  <= 1'b0;
      thumb_latch  <= '0;
      region_latch <= '0;
    end else begin
      hm_ack      <= 1'b0;
      wait_thumb  <= thumb_read;
      wait_region <= region_read;
      wait_state  <= state_read;
      if (state_read) begin
        wait_counts <= hm_addr[0];
      end

      if (wait_thumb) begin
        hm_ack      <= 1'b1;
        hm_rdata    <= thumb_data[31:0];
        thumb_latch <= thumb_data[63:32];
      end else if (wait_region) begin
        hm_ack       <= 1'b1;
        hm_rdata     <= region_data[31:0];
        region_latch <= region_data[127:32];
      end else if (wait_state) begin
        hm_ack <= 1'b1;
        if (wait_counts) begin
          hm_rdata <= {7'd0, state_read_changed, 7'd0, state_read_sampled};
        end else begin
          hm_rdata <= {28'd0, state_read_damaged, state_read_no_reference,
                       state_read_reference, state_read_open};
        end
      end else if (host_free) begin
        if (host_thumb && hm_addr[0]) begin
          hm_ack   <= 1'b1;
          hm_rdata <= thumb_latch;
        end else if (host_region && (hm_addr[1:0] != 2'd0)) begin
          hm_ack <= 1'b1;
          case (hm_addr[1:0])
            2'd1:    hm_rdata <= region_latch[31:0];
            2'd2:    hm_rdata <= region_latch[63:32];
            default: hm_rdata <= region_latch[95:64];
          endcase
        end else if (host_region && clearing) begin
          hm_ack       <= 1'b1;
          hm_rdata     <= '0;
          region_latch <= '0;
        end else if (!host_thumb && !host_region && !host_state) begin
          hm_ack   <= 1'b1;
          hm_rdata <= '0;
        end
      end
    end
  end

  // CHECKS
  // A simulation can start from any state, and the checks read up to 45 cycles of history, so
  // they run only from 63 cycles after a reset. No tile can arrive earlier, because the region
  // memory is cleared for 256 cycles after every reset.
  logic       reset_seen = 1'b0;
  logic [5:0] since_reset = 6'd0;
  logic       checks_on;
  logic [1:0] records;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen  <= 1'b1;
      since_reset <= 6'd0;
    end else if (since_reset != 6'd63) begin
      since_reset <= since_reset + 6'd1;
    end
  end

  assign checks_on = reset_seen & (since_reset == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n || head_valid) begin
      records <= '0;
    end else if (rec_valid) begin
      records <= records + 2'd1;
    end
  end

  // The front end gives head_valid at most three edges after the last beat, so a byte
  // written two cycles after head_valid lands at most six edges after the last beat.
  a_thumb_due: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $past(head_valid, 2) |-> (state == S_DECIDE));
  a_thumb_written: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (state == S_DECIDE) && !discard && sampled |-> (|u_thumb.ram_we));
  a_thumb_only_then: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (|u_thumb.ram_we) |-> $past(head_valid, 2));

  // 45 cycles after head_valid is at most 48 after the last beat.
  a_update_ends: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $past(head_valid, 45) |-> !busy);
  a_no_overlap: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    head_valid |-> (state == S_IDLE));

  a_two_records: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    rec_valid |-> (records < 2'd2));
  a_busy_covers: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    rec_valid |-> busy);
  a_format_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    total_valid |-> !format_busy);
  a_no_head_in_clear: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    head_valid |-> !clearing);

endmodule
