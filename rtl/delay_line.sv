// Chain of kit clock delay cells
module delay_line #(
  parameter int STAGES = 2
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [STAGES:0] stage;

  assign stage[0] = clk_in;

  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    sky130_fd_sc_hd__clkdlybuf4s50_1 u_cell (
      .A (stage[i]),
      .X (stage[i+1])
    );
  end

  assign clk_out = stage[STAGES];

endmodule
