// Test-mode control point that replaces a synchronizer output with a scan register.
module pfd_control_point (
  input  logic clk,
  input  logic test_mode,
  input  logic d,              // synchronizer output
  output logic q
);

  logic value;

  // The register toggles at every capture pulse in test_mode, so launch on capture always
  // launches a transition from the loaded value. In functional mode it holds and is unused.
  always_ff @(posedge clk) begin
    value <= value ^ test_mode;
  end

  assign q = test_mode ? value : d;

endmodule
