// AHB-Lite slave: the clk_fab front end and the clk_dsp host registers
module ahb_slave
  import oakengates_pkg::*;
#(
  parameter int NUM_TARGETS = 6
) (
  input  logic                                    clk_fab,
  input  logic                                    fab_reset_n,
  input  logic                                    fab_crossing_hold,
  input  logic                                    fab_hold_dsp,
  input  logic                                    hsel,
  input  logic [15:0]                             haddr,
  input  logic [1:0]                              htrans,
  input  logic                                    hwrite,
  input  logic [2:0]                              hsize,
  input  logic [31:0]                             hwdata,
  input  logic                                    hready,
  output logic                                    hreadyout,
  output logic                                    hresp,
  output logic [31:0]                             hrdata,

  input  logic                                    clk_dsp,
  input  logic                                    dsp_reset_n,
  input  logic                                    dsp_crossing_hold,
  input  logic                                    dsp_hold_fab,
  input  logic                                    scan_en,
  output logic [NUM_TARGETS-1:0]                  target_enable,
  output logic                                    hold_request,
  output logic [NUM_TARGETS-1:0]                  param_write,
  output logic [1:0]                              param_select,
  output logic [31:0]                             param_data,
  input  logic [NUM_TARGETS-1:0][15:0]            target_delay,
  input  logic [NUM_TARGETS-1:0][15:0]            target_gain,
  input  logic [NUM_TARGETS-1:0][PHASE_WIDTH-1:0] target_doppler,
  input  logic                                    table_busy,
  output logic                                    table_write,
  output logic                                    table_read,
  output logic [TABLE_ADDRESS_WIDTH-1:0]          table_address,
  output logic [31:0]                             table_wdata,
  input  logic [31:0]                             table_rdata,
  output logic                                    record_read,
  output logic                                    record_bank,
  output logic [RECORD_ADDRESS_WIDTH-1:0]         record_address,
  input  logic                                    record_accept,
  input  logic [31:0]                             record_data,
  input  logic                                    estimator_busy,
  input  logic                                    estimator_bank,
  input  logic                                    fit_valid,
  input  logic [31:0]                             fit_count,
  input  logic [PHASE_WIDTH-1:0]                  fit_start,
  input  logic [PHASE_WIDTH-1:0]                  fit_slope,
  input  logic [31:0]                             fit_record,
  input  logic [15:0]                             fit_latency,
  input  logic [7:0]                              drop_count,
  input  logic [31:0]                             pulse_count,
  input  logic                                    hold_grant,
  input  logic                                    held_bank,
  input  logic [15:0]                             held_pulse,
  input  logic [LENGTH_WIDTH-1:0]                 held_length,
  input  logic [15:0]                             underrun_gray
);

  // request and response crossing
  logic        request;
  logic [15:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;

  ahb_front_end #(
    .NUM_TARGETS (NUM_TARGETS)
  ) u_front_end (
    .clk             (clk_fab),
    .reset_n         (fab_reset_n),
    .crossing_hold   (fab_crossing_hold),
    .dsp_hold        (fab_hold_dsp),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  host_registers #(
    .NUM_TARGETS (NUM_TARGETS)
  ) u_host_registers (
    .clk             (clk_dsp),
    .reset_n         (dsp_reset_n),
    .crossing_hold   (dsp_crossing_hold),
    .fab_hold        (dsp_hold_fab),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .target_enable   (target_enable),
    .hold_request    (hold_request),
    .param_write     (param_write),
    .param_select    (param_select),
    .param_data      (param_data),
    .target_delay    (target_delay),
    .target_gain     (target_gain),
    .target_doppler  (target_doppler),
    .table_busy      (table_busy),
    .table_write     (table_write),
    .table_read      (table_read),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .record_read     (record_read),
    .record_bank     (record_bank),
    .record_address  (record_address),
    .record_accept   (record_accept),
    .record_data     (record_data),
    .estimator_busy  (estimator_busy),
    .estimator_bank  (estimator_bank),
    .fit_valid       (fit_valid),
    .fit_count       (fit_count),
    .fit_start       (fit_start),
    .fit_slope       (fit_slope),
    .fit_record      (fit_record),
    .fit_latency     (fit_latency),
    .drop_count      (drop_count),
    .pulse_count     (pulse_count),
    .hold_grant      (hold_grant),
    .held_bank       (held_bank),
    .held_pulse      (held_pulse),
    .held_length     (held_length),
    .underrun_gray   (underrun_gray)
  );

endmodule
