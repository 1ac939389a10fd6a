// On-chip clock controller for one PLL clock.
// In capture mode it passes exactly two PLL clock pulses each time scan_en
// falls, through a latch-based gate whose enable comes from a small counter
// on the PLL clock. The output mux takes the PLL clock in functional mode and
// scan_clk while scan_en is high.
module clock_controller (
  input  logic clk_pll,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  // scan_en into the PLL clock
  // The flops are held in reset outside test mode, so the controller is idle
  // in functional mode.
  logic scan_en_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk      (clk_pll),
    .reset_n  (test_mode),
    .data_in  (scan_en),
    .data_out (scan_en_sync)
  );

  // pulse counter
  // 0 waits for scan_en, 1 is armed, 2 and 3 open the gate. We start at 0 so
  // that entering test mode with scan_en low gives no pulse.
  logic [1:0] count;

  always_ff @(posedge clk_pll or negedge test_mode) begin
    if (!test_mode) begin
      count <= 2'd0;
    end else begin
      case (count)
        2'd0: begin
          if (scan_en_sync) begin
            count <= 2'd1;
          end
        end
        2'd1: begin
          if (!scan_en_sync) begin
            count <= 2'd2;
          end
        end
        default: begin
          count <= count + 2'd1;
        end
      endcase
    end
  end

  // capture gate
  logic gate_enable;
  logic gated_clock;

  assign gate_enable = count[1] & ~scan_en_sync;

  clock_gate #(
    .TEST_ENABLE (1'b0)
  ) u_capture_gate (
    .clk         (clk_pll),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clock)
  );

  // output muxes
  // Both selects change only while both of their inputs are low: the tester
  // keeps scan_clk low around each scan_en edge and the gate is shut then.
  logic test_clock;

  clock_mux u_scan_mux (
    .clk_0   (gated_clock),
    .clk_1   (scan_clk),
    .select  (scan_en),
    .clk_out (test_clock)
  );

  clock_mux u_mode_mux (
    .clk_0   (clk_pll),
    .clk_1   (test_clock),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
