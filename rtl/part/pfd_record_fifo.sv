// Picture record queue with a registered output stage on the res_* port.
module pfd_record_fifo #(
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,    // empties the output stage an edge ahead of rst_n
  input  logic                         port_bist_en,
  input  logic                         push,
  input  logic [63:0]                  push_data,
  output logic                         out_valid,
  output logic [63:0]                  out_data,
  input  logic                         out_ready,
  output logic [$clog2(DEPTH+1)-1:0]   count          // records held, output stage included
);

  localparam int SLOTS      = DEPTH - 1;              // entries behind the output stage
  localparam int PTR_BITS   = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [63:0]         slot_data [SLOTS];
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS:0]   slot_count;
  logic                pop;
  logic                out_load;
  logic                slots_empty;
  logic                slot_read;
  logic                slot_write;
  logic [63:0]         slot_head;

  // OUTPUT STAGE CONTROL
  // out_ready comes straight from the port into this stage. A registered copy would
  // arrive a cycle after the transfer and repeat the record, so the path is kept to
  // the load enable of the output register and the pointers.
  assign pop         = out_valid & out_ready;
  assign out_load    = !out_valid | out_ready;
  assign slots_empty = (slot_count == '0);
  assign slot_read   = out_load & !slots_empty;
  assign slot_write  = push & !(out_load & slots_empty);

  // HEAD SLOT
  // The pointers count to SLOTS - 1 only. A code past the last slot reads zero, as the netlist
  // always did, rather than an X from beyond the end of the array.
  always_comb begin
    slot_head = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_ptr == PTR_BITS'(s)) begin
        slot_head = slot_data[s];
      end
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n || port_bist_en) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= !slots_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_load) begin
      if (!slots_empty) begin
        out_data <= slot_head;
      end else if (push) begin
        out_data <= push_data;
      end
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (slot_write) begin
      slot_data[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      slot_count <= '0;
    end else begin
      if (slot_read) begin
        read_ptr <= (read_ptr == PTR_BITS'(SLOTS - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (slot_write) begin
        write_ptr <= (write_ptr == PTR_BITS'(SLOTS - 1)) ? '0 : write_ptr + 1'b1;
      end
      slot_count <= slot_count + (PTR_BITS+1)'(slot_write) - (PTR_BITS+1)'(slot_read);
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // A push into a full queue would lose a record. The accept rule in front of the
  // pipeline prevents it. The check starts at the first reset, because a simulation can
  // start from any state.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(push && (count == COUNT_BITS'(DEPTH)) && !pop));

endmodule
