// Quarter-wave table macro for two targets, port 0 shared with the host
module sine_table
  import oakengates_pkg::*;
(
  input  logic                           clk,
  input  logic                           read_0,
  input  logic [TABLE_ADDRESS_WIDTH-1:0] address_0,
  output logic [31:0]                    data_0,
  input  logic                           read_1,
  input  logic [TABLE_ADDRESS_WIDTH-1:0] address_1,
  output logic [31:0]                    data_1,
  input  logic                           host_write,
  input  logic                           host_read,
  input  logic [TABLE_ADDRESS_WIDTH-1:0] host_address,
  input  logic [31:0]                    host_wdata,
  output logic [31:0]                    host_rdata
);

  // port selects
  // The host only gets a cycle in which no target reads, so port 0 needs no
  // arbitration, only the address mux.
  logic                           host_access;
  logic                           select_0;
  logic                           select_1;
  logic [TABLE_ADDRESS_WIDTH-1:0] port_address_0;
  logic [31:0]                    macro_data_0;
  logic [31:0]                    macro_data_1;

  assign host_access = host_write || host_read;
  assign select_0 = read_0 || host_access;
  assign select_1 = read_1;
  assign port_address_0 = host_access ? host_address : address_0;

  table_ram u_table_ram (
    .clk0   (clk),
    .csb0   (!select_0),
    .web0   (!host_write),
    .wmask0 (4'hF),
    .addr0  (port_address_0),
    .din0   (host_wdata),
    .dout0  (macro_data_0),
    .clk1   (clk),
    .csb1   (!select_1),
    .addr1  (address_1),
    .dout1  (macro_data_1)
  );

  // face registers
  always_ff @(posedge clk) begin
    data_0 <= macro_data_0;
    data_1 <= macro_data_1;
  end

  assign host_rdata = data_0;

endmodule
