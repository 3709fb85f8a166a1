// Wrapper of one fakeram_256x64 macro with its BIST multiplexers, fail flag and scan observe register.
module pfd_sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,        // valid the cycle after a read, held otherwise
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,    // written to every bit of the word
  input  logic         bist_check,   // compare rdata in this cycle
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  (* keep *) logic [7:0]   macro_addr;
  (* keep *) logic         macro_ce;
  (* keep *) logic         macro_we;
  (* keep *) logic [63:0]  macro_wd;
  logic [63:0]  macro_rd;
  logic [63:0]  observe;
  (* keep *) logic [63:0]  read_word;   // drives rdata and the compare

  // BIST MULTIPLEXERS
  assign macro_ce   = bist_en ? bist_ce : ce;
  assign macro_we   = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wd   = bist_en ? {64{bist_wbit}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rd),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // STICKY FAIL FLAG
  // The flag has no reset, so that it survives a pipeline reset held through the test.
  // The engine holds bist_clear high while it is in reset, which clears it instead.
  // The compare reads the test-mode multiplexer's output, so that March C- also tests the
  // multiplexer's memory-side inputs, which scan capture cannot reach. read_word is kept through
  // synthesis, because ABC otherwise builds a second multiplexer for the compare and leaves the
  // memory side of the one that drives rdata untested.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (read_word != {64{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

  // SCAN OBSERVE REGISTER
  // In test_mode the macro is replaced by this register, so scan capture sees the logic
  // in front of the macro and controls the logic behind it. The register has no reset, and the
  // macro's inputs are kept through synthesis, so that it reads the multiplexers that drive the
  // macro. With the pipeline reset, which is low through the memory test, synthesis dropped the BIST
  // side from its input and built a copy of the multiplexers, which left those that drive the macro
  // unobserved.
  always_ff @(posedge clk) begin
    observe <= macro_wd ^ {54'd0, macro_addr, macro_we, macro_ce};
  end

  assign read_word = test_mode ? observe : macro_rd;
  assign rdata     = read_word;

endmodule
