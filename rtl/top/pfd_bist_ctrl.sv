// Memory-test controller: runs March C- on every macro when MBIST_CTRL start rises.
module pfd_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,            // synchronized clk reset
  input  logic        test_mode,
  input  logic        start_request,    // MBIST_CTRL[0], tck domain

  output logic        bist_en,
  output logic        part_start,
  input  logic [3:0]  part_done,
  input  logic [35:0] part_fail,        // 9k + m for partition k, macro m
  output logic        top_start,
  input  logic        alarm_done,       // engine of the threshold and state memories
  input  logic        log_done,         // engine of the event log memory
  input  logic        thr_fail,
  input  logic        state_fail,
  input  logic        log_fail,

  output logic        status_done,
  output logic [38:0] status_fail
);

  typedef enum logic [1:0] {
    B_IDLE,
    B_SETUP,
    B_RUN,
    B_FINISH
  } bist_state_t;

  bist_state_t state;
  logic        start_seen;
  logic        start_sync;
  logic        armed;
  logic [2:0]  wait_count;
  logic [3:0]  part_done_seen;
  logic [1:0]  top_done_seen;
  logic        all_done;

  // The synchronizer resets to 1, so a start left high over a reset is
  // never taken for a rising edge.
  pfd_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_sync)
  );

  pfd_control_point u_start_control (
    .clk       (clk),
    .test_mode (test_mode),
    .d         (start_sync),
    .q         (start_seen)
  );

  assign all_done = (&part_done_seen) & (&top_done_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= B_IDLE;
      armed          <= 1'b0;
      bist_en        <= 1'b0;
      part_start     <= 1'b0;
      top_start      <= 1'b0;
      wait_count     <= 3'd0;
      part_done_seen <= 4'd0;
      top_done_seen  <= 2'd0;
      status_done    <= 1'b0;
      status_fail    <= 39'd0;
    end else begin
      part_start     <= 1'b0;
      top_start      <= 1'b0;
      part_done_seen <= part_done;
      top_done_seen  <= {log_done, alarm_done};
      case (state)
        B_IDLE: begin
          if (!start_seen) begin
            armed <= 1'b1;
          end else if (armed) begin
            armed       <= 1'b0;
            bist_en     <= 1'b1;
            status_done <= 1'b0;
            wait_count  <= 3'd7;
            state       <= B_SETUP;
          end
        end
        // let the pipelines enter reset before the engines start, and the
        // engines drop their old done before it is looked at
        B_SETUP: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd4) begin
            part_start <= 1'b1;
            top_start  <= 1'b1;
          end
          if (wait_count == 3'd0) begin
            state <= B_RUN;
          end
        end
        B_RUN: begin
          if (all_done) begin
            status_fail <= {log_fail, state_fail, thr_fail, part_fail};
            state       <= B_FINISH;
          end
        end
        default: begin
          status_done <= 1'b1;
          bist_en     <= 1'b0;
          state       <= B_IDLE;
        end
      endcase
    end
  end

endmodule
