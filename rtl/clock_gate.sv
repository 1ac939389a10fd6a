// Latch-based clock gate from the cell kit
module clock_gate #(
    parameter bit TEST_ENABLE = 1'b1
) (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    if (TEST_ENABLE) begin : g_scan
        sky130_fd_sc_hd__sdlclkp_1 u_cell (
            .CLK (clk),
            .GATE(enable),
            .SCE (test_enable),
            .GCLK(gated_clk)
        );
    end else begin : g_plain
        // The clock controller's gate must stay shut in shift, so it has no test enable.
        logic unused_test_enable;

        assign unused_test_enable = test_enable;

        sky130_fd_sc_hd__dlclkp_1 u_cell (
            .CLK (clk),
            .GATE(enable),
            .GCLK(gated_clk)
        );
    end

endmodule
