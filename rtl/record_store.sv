// Record banks: six record macros with their face registers and read mux.
// Capture writes port 0 on clk_smp. Port 1 is read on clk_dsp by the
// estimator and the host, and the estimator wins a bank that both want in the
// same cycle. Read data is registered at every macro face and again after the
// bank and macro mux, three cycles after the request.
module record_store
  import oakengates_pkg::*;
(
  input  logic                            clk_smp,
  input  logic                            clk_dsp,
  input  logic                            write_enable,
  input  logic                            write_bank,
  input  logic [RECORD_ADDRESS_WIDTH-1:0] write_address,
  input  logic [31:0]                     write_data,
  input  logic                            estimator_read,
  input  logic                            estimator_bank,
  input  logic [RECORD_ADDRESS_WIDTH-1:0] estimator_address,
  output logic [31:0]                     estimator_data,
  input  logic                            host_read,
  input  logic                            host_bank,
  input  logic [RECORD_ADDRESS_WIDTH-1:0] host_address,
  output logic                            host_accept,
  output logic [31:0]                     host_data
);

  localparam int MACROS = 3;
  localparam int WORD_WIDTH = RECORD_ADDRESS_WIDTH - 2;

  // write selects
  logic [1:0][MACROS-1:0] write_select;

  for (genvar b = 0; b < 2; b++) begin : gen_write_bank
    for (genvar m = 0; m < MACROS; m++) begin : gen_write_macro
      assign write_select[b][m] = write_enable
                                  & (write_bank == b[0])
                                  & (write_address[RECORD_ADDRESS_WIDTH-1:WORD_WIDTH] == 2'(m));
    end
  end

  // read port arbitration
  logic [1:0]                             estimator_owns;
  logic [1:0]                             bank_read;
  logic [1:0][RECORD_ADDRESS_WIDTH-1:0]   bank_address;
  logic [1:0][MACROS-1:0]                 read_select;

  assign host_accept = host_read & ~(estimator_read & (estimator_bank == host_bank));

  for (genvar b = 0; b < 2; b++) begin : gen_read_bank
    assign estimator_owns[b] = estimator_read & (estimator_bank == b[0]);
    assign bank_read[b] = estimator_owns[b] | (host_read & (host_bank == b[0]));
    assign bank_address[b] = estimator_owns[b] ? estimator_address : host_address;
    for (genvar m = 0; m < MACROS; m++) begin : gen_read_macro
      assign read_select[b][m] = bank_read[b]
                                 & (bank_address[b][RECORD_ADDRESS_WIDTH-1:WORD_WIDTH] == 2'(m));
    end
  end

  // macros, bank b and macro m holding samples 512m to 512m+511
  logic [1:0][MACROS-1:0][31:0] macro_data;

  record_ram u_record_b0_0 (
    .write_clk     (clk_smp),
    .write_enable  (write_select[0][0]),
    .write_address (write_address[WORD_WIDTH-1:0]),
    .write_data    (write_data),
    .read_clk      (clk_dsp),
    .read_enable   (read_select[0][0]),
    .read_address  (bank_address[0][WORD_WIDTH-1:0]),
    .read_data     (macro_data[0][0])
  );

  record_ram u_record_b0_1 (
    .write_clk     (clk_smp),
    .write_enable  (write_select[0][1]),
    .write_address (write_address[WORD_WIDTH-1:0]),
    .write_data    (write_data),
    .read_clk      (clk_dsp),
    .read_enable   (read_select[0][1]),
    .read_address  (bank_address[0][WORD_WIDTH-1:0]),
    .read_data     (macro_data[0][1])
  );

  record_ram u_record_b0_2 (
    .write_clk     (clk_smp),
    .write_enable  (write_select[0][2]),
    .write_address (write_address[WORD_WIDTH-1:0]),
    .write_data    (write_data),
    .read_clk      (clk_dsp),
    .read_enable   (read_select[0][2]),
    .read_address  (bank_address[0][WORD_WIDTH-1:0]),
    .read_data     (macro_data[0][2])
  );

  record_ram u_record_b1_0 (
    .write_clk     (clk_smp),
    .write_enable  (write_select[1][0]),
    .write_address (write_address[WORD_WIDTH-1:0]),
    .write_data    (write_data),
    .read_clk      (clk_dsp),
    .read_enable   (read_select[1][0]),
    .read_address  (bank_address[1][WORD_WIDTH-1:0]),
    .read_data     (macro_data[1][0])
  );

  record_ram u_record_b1_1 (
    .write_clk     (clk_smp),
    .write_enable  (write_select[1][1]),
    .write_address (write_address[WORD_WIDTH-1:0]),
    .write_data    (write_data),
    .read_clk      (clk_dsp),
    .read_enable   (read_select[1][1]),
    .read_address  (bank_address[1][WORD_WIDTH-1:0]),
    .read_data     (macro_data[1][1])
  );

  record_ram u_record_b1_2 (
    .write_clk     (clk_smp),
    .write_enable  (write_select[1][2]),
    .write_address (write_address[WORD_WIDTH-1:0]),
    .write_data    (write_data),
    .read_clk      (clk_dsp),
    .read_enable   (read_select[1][2]),
    .read_address  (bank_address[1][WORD_WIDTH-1:0]),
    .read_data     (macro_data[1][2])
  );

  // face registers
  logic [1:0][MACROS-1:0][31:0] face;

  always_ff @(posedge clk_dsp) begin
    face <= macro_data;
  end

  // read routing, delayed to meet the face registers
  logic       estimator_bank_delayed;
  logic [1:0] estimator_macro_delayed;
  logic       estimator_bank_face;
  logic [1:0] estimator_macro_face;
  logic       host_bank_delayed;
  logic [1:0] host_macro_delayed;
  logic       host_bank_face;
  logic [1:0] host_macro_face;

  // The host's bank and address come from clk_fab request registers, so they are taken only
  // while host_read, which follows the request's synchronizer, says they are settled.
  always_ff @(posedge clk_dsp) begin
    estimator_bank_delayed <= estimator_bank;
    estimator_macro_delayed <= estimator_address[RECORD_ADDRESS_WIDTH-1:WORD_WIDTH];
    estimator_bank_face <= estimator_bank_delayed;
    estimator_macro_face <= estimator_macro_delayed;
    if (host_read) begin
      host_bank_delayed <= host_bank;
      host_macro_delayed <= host_address[RECORD_ADDRESS_WIDTH-1:WORD_WIDTH];
    end
    host_bank_face <= host_bank_delayed;
    host_macro_face <= host_macro_delayed;
  end

  // output mux registers
  function automatic logic [31:0] select_face(
    input logic [1:0][MACROS-1:0][31:0] words,
    input logic                         bank,
    input logic [1:0]                   macro
  );
    case (macro)
      2'd0: return words[bank][0];
      2'd1: return words[bank][1];
      default: return words[bank][2];
    endcase
  endfunction

  always_ff @(posedge clk_dsp) begin
    estimator_data <= select_face(face, estimator_bank_face, estimator_macro_face);
    host_data <= select_face(face, host_bank_face, host_macro_face);
  end

endmodule
