// Register slice with a skid buffer, registered in both directions.
module pfd_skid_slice #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             take;
  logic             advance;

  assign take            = in_valid & in_ready;
  assign advance         = out_ready | ~out_valid;
  assign skid_valid_next = ~advance & (skid_valid | take);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // DATA
  // The skid register loads on every cycle in which it is empty, and is read only once skid_valid
  // is set. Its load enable is then the registered in_ready, so in_valid, which comes from a pin,
  // no longer fans out to the enable of every data bit.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
