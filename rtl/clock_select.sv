// Test clock select for the clk_fab domain
module clock_select #(
  parameter int DELAY_STAGES = 2
) (
  input  logic clk_fab,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // In shift the clk_fab tree is about 1.8 ns shorter than the PLL trees,
  // which run through their controllers. We delay scan_clk here to bring its
  // registers level with them, and the stage count is set from placed skew.
  logic scan_clock_delayed;

  delay_line #(
    .STAGES (DELAY_STAGES)
  ) u_scan_delay (
    .clk_in  (scan_clk),
    .clk_out (scan_clock_delayed)
  );

  clock_mux u_mode_mux (
    .clk_0   (clk_fab),
    .clk_1   (scan_clock_delayed),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
