// Oakengates-RTE radar target emulator core
module oakengates
  import oakengates_pkg::*;
#(
  parameter int NUM_TARGETS = 5
) (
  input  logic        clk_dsp,
  input  logic        clk_smp,
  input  logic        clk_fab,
  input  logic        scan_clk,
  input  logic        rst_dsp_n,
  input  logic        rst_smp_n,
  input  logic        rst_fab_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_gate,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  output logic        dac_valid,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata
);

  localparam int NUM_TABLES = (NUM_TARGETS + 1) / 2;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clocks
  logic dsp_clock;
  logic smp_clock;
  logic fab_clock;

  clock_controller u_clock_controller_dsp (
    .clk_pll   (clk_dsp),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (dsp_clock)
  );

  clock_controller u_clock_controller_smp (
    .clk_pll   (clk_smp),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (smp_clock)
  );

  clock_select u_clock_select (
    .clk_fab   (clk_fab),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clock)
  );

  // reset handshake; clk_smp and clk_fab share no crossing, so each of them
  // shakes hands with clk_dsp alone and its unused far end mirrors its own request
  logic dsp_request;
  logic smp_request;
  logic fab_request;
  logic dsp_acknowledge_smp;
  logic dsp_acknowledge_fab;
  logic smp_acknowledge_dsp;
  logic smp_acknowledge_fab;
  logic fab_acknowledge_dsp;
  logic fab_acknowledge_smp;
  logic dsp_hold_smp;
  logic dsp_hold_fab;
  logic smp_hold_dsp;
  logic smp_hold_fab;
  logic fab_hold_dsp;
  logic fab_hold_smp;
  logic dsp_crossing_hold;
  logic smp_crossing_hold;
  logic fab_crossing_hold;
  logic dsp_reset_n;
  logic smp_reset_n;
  logic fab_reset_n;

  reset_sync u_reset_sync_dsp (
    .clk             (dsp_clock),
    .reset_n_in      (rst_dsp_n),
    .test_mode       (test_mode),
    .far_request     ({fab_request, smp_request}),
    .far_acknowledge ({fab_acknowledge_dsp, smp_acknowledge_dsp}),
    .request         (dsp_request),
    .acknowledge     ({dsp_acknowledge_fab, dsp_acknowledge_smp}),
    .far_hold        ({dsp_hold_fab, dsp_hold_smp}),
    .crossing_hold   (dsp_crossing_hold),
    .reset_n         (dsp_reset_n)
  );

  reset_sync u_reset_sync_smp (
    .clk             (smp_clock),
    .reset_n_in      (rst_smp_n),
    .test_mode       (test_mode),
    .far_request     ({1'b0, dsp_request}),
    .far_acknowledge ({smp_request, dsp_acknowledge_smp}),
    .request         (smp_request),
    .acknowledge     ({smp_acknowledge_fab, smp_acknowledge_dsp}),
    .far_hold        ({smp_hold_fab, smp_hold_dsp}),
    .crossing_hold   (smp_crossing_hold),
    .reset_n         (smp_reset_n)
  );

  reset_sync u_reset_sync_fab (
    .clk             (fab_clock),
    .reset_n_in      (rst_fab_n),
    .test_mode       (test_mode),
    .far_request     ({1'b0, dsp_request}),
    .far_acknowledge ({fab_request, dsp_acknowledge_fab}),
    .request         (fab_request),
    .acknowledge     ({fab_acknowledge_smp, fab_acknowledge_dsp}),
    .far_hold        ({fab_hold_smp, fab_hold_dsp}),
    .crossing_hold   (fab_crossing_hold),
    .reset_n         (fab_reset_n)
  );

  // capture to estimator
  logic [INDEX_WIDTH-1:0]         read_count;
  logic                           dac_running;
  logic                           record_write;
  logic                           record_write_bank;
  logic [RECORD_ADDRESS_WIDTH-1:0] record_write_address;
  logic [31:0]                    record_write_data;
  logic [1:0]                     ready_toggle;
  logic [1:0][DESCRIPTOR_WIDTH-1:0] bank_descriptor;
  logic [1:0]                     free_toggle;
  logic                           start_toggle;
  logic [INDEX_WIDTH-1:0]         start_stamp;
  logic                           hold_request;
  logic                           hold_grant;
  logic                           held_bank;
  logic [15:0]                    held_pulse;
  logic [LENGTH_WIDTH-1:0]        held_length;

  adc_capture u_adc_capture (
    .clk             (smp_clock),
    .reset_n         (smp_reset_n),
    .crossing_hold   (smp_crossing_hold),
    .dsp_hold        (smp_hold_dsp),
    .adc_i           (adc_i),
    .adc_q           (adc_q),
    .adc_gate        (adc_gate),
    .read_count      (read_count),
    .dac_running     (dac_running),
    .record_write    (record_write),
    .record_bank     (record_write_bank),
    .record_address  (record_write_address),
    .record_data     (record_write_data),
    .ready_toggle    (ready_toggle),
    .bank_descriptor (bank_descriptor),
    .free_toggle     (free_toggle),
    .start_toggle    (start_toggle),
    .start_stamp     (start_stamp),
    .hold_request    (hold_request),
    .hold_grant      (hold_grant),
    .held_bank       (held_bank),
    .held_pulse      (held_pulse),
    .held_length     (held_length)
  );

  // record banks
  logic                            estimator_read;
  logic                            estimator_bank;
  logic [RECORD_ADDRESS_WIDTH-1:0] estimator_address;
  logic [31:0]                     estimator_data;
  logic                            host_record_read;
  logic                            host_record_bank;
  logic [RECORD_ADDRESS_WIDTH-1:0] host_record_address;
  logic                            host_record_accept;
  logic [31:0]                     host_record_data;

  record_store u_record_store (
    .clk_smp           (smp_clock),
    .clk_dsp           (dsp_clock),
    .write_enable      (record_write),
    .write_bank        (record_write_bank),
    .write_address     (record_write_address),
    .write_data        (record_write_data),
    .estimator_read    (estimator_read),
    .estimator_bank    (estimator_bank),
    .estimator_address (estimator_address),
    .estimator_data    (estimator_data),
    .host_read         (host_record_read),
    .host_bank         (host_record_bank),
    .host_address      (host_record_address),
    .host_accept       (host_record_accept),
    .host_data         (host_record_data)
  );

  // estimator
  logic                    fit_load;
  logic [PHASE_WIDTH-1:0]  fit_start;
  logic [PHASE_WIDTH-1:0]  fit_slope;
  logic [LENGTH_WIDTH-1:0] fit_length;
  logic                    estimator_busy;
  logic                    estimator_busy_bank;
  logic                    fit_valid;
  logic [31:0]             fit_count;
  logic [31:0]             fit_record;
  logic [15:0]             fit_latency;
  logic [7:0]              drop_count;

  estimator u_estimator (
    .clk             (dsp_clock),
    .reset_n         (dsp_reset_n),
    .crossing_hold   (dsp_crossing_hold),
    .smp_hold        (dsp_hold_smp),
    .scan_en         (scan_en),
    .ready_toggle    (ready_toggle),
    .bank_descriptor (bank_descriptor),
    .free_toggle     (free_toggle),
    .read_enable     (estimator_read),
    .read_bank       (estimator_bank),
    .read_address    (estimator_address),
    .read_data       (estimator_data),
    .fit_load        (fit_load),
    .fit_start       (fit_start),
    .fit_slope       (fit_slope),
    .fit_length      (fit_length),
    .busy            (estimator_busy),
    .busy_bank       (estimator_busy_bank),
    .fit_valid       (fit_valid),
    .fit_count       (fit_count),
    .fit_record      (fit_record),
    .fit_latency     (fit_latency),
    .drop_count      (drop_count)
  );

  // host port
  logic [NUM_TARGETS-1:0]                   target_enable;
  logic [NUM_TARGETS-1:0]                   param_write;
  logic [1:0]                               param_select;
  logic [31:0]                              param_data;
  logic [NUM_TARGETS-1:0][15:0]             target_delay;
  logic [NUM_TARGETS-1:0][15:0]             target_gain;
  logic [NUM_TARGETS-1:0][PHASE_WIDTH-1:0]  target_doppler;
  logic                                     table_busy;
  logic                                     host_table_write;
  logic                                     host_table_read;
  logic [TABLE_ADDRESS_WIDTH-1:0]           host_table_address;
  logic [31:0]                              host_table_wdata;
  logic [31:0]                              host_table_rdata;
  logic [31:0]                              pulse_count;
  logic [15:0]                              underrun_gray;

  ahb_slave #(
    .NUM_TARGETS (NUM_TARGETS)
  ) u_ahb_slave (
    .clk_fab           (fab_clock),
    .fab_reset_n       (fab_reset_n),
    .fab_crossing_hold (fab_crossing_hold),
    .fab_hold_dsp      (fab_hold_dsp),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .clk_dsp           (dsp_clock),
    .dsp_reset_n       (dsp_reset_n),
    .dsp_crossing_hold (dsp_crossing_hold),
    .dsp_hold_fab      (dsp_hold_fab),
    .scan_en           (scan_en),
    .target_enable     (target_enable),
    .hold_request      (hold_request),
    .param_write       (param_write),
    .param_select      (param_select),
    .param_data        (param_data),
    .target_delay      (target_delay),
    .target_gain       (target_gain),
    .target_doppler    (target_doppler),
    .table_busy        (table_busy),
    .table_write       (host_table_write),
    .table_read        (host_table_read),
    .table_address     (host_table_address),
    .table_wdata       (host_table_wdata),
    .table_rdata       (host_table_rdata),
    .record_read       (host_record_read),
    .record_bank       (host_record_bank),
    .record_address    (host_record_address),
    .record_accept     (host_record_accept),
    .record_data       (host_record_data),
    .estimator_busy    (estimator_busy),
    .estimator_bank    (estimator_busy_bank),
    .fit_valid         (fit_valid),
    .fit_count         (fit_count),
    .fit_start         (fit_start),
    .fit_slope         (fit_slope),
    .fit_record        (fit_record),
    .fit_latency       (fit_latency),
    .drop_count        (drop_count),
    .pulse_count       (pulse_count),
    .hold_grant        (hold_grant),
    .held_bank         (held_bank),
    .held_pulse        (held_pulse),
    .held_length       (held_length),
    .underrun_gray     (underrun_gray)
  );

  // issue, pulse start and combining
  logic                                   issue;
  logic [INDEX_WIDTH-1:0]                 issue_index;
  logic                                   start_event;
  logic [INDEX_WIDTH-1:0]                 start_index;
  logic [NUM_TARGETS-1:0][SAMPLE_WIDTH-1:0] sample_i;
  logic [NUM_TARGETS-1:0][SAMPLE_WIDTH-1:0] sample_q;
  logic [FIFO_POINTER_WIDTH-1:0]          fifo_level;
  logic                                   fifo_write;
  logic [FIFO_WIDTH-1:0]                  fifo_write_data;

  combiner #(
    .NUM_TARGETS (NUM_TARGETS)
  ) u_combiner (
    .clk           (dsp_clock),
    .reset_n       (dsp_reset_n),
    .crossing_hold (dsp_crossing_hold),
    .clear         (dsp_hold_smp),
    .start_toggle  (start_toggle),
    .start_stamp   (start_stamp),
    .start_event   (start_event),
    .start_index   (start_index),
    .pulse_count   (pulse_count),
    .fifo_level    (fifo_level),
    .issue         (issue),
    .issue_index   (issue_index),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_write_data)
  );

  // target synthesizers and their tables
  logic [NUM_TABLES*2-1:0]                          table_read;
  logic [NUM_TABLES*2-1:0][TABLE_ADDRESS_WIDTH-1:0] table_address;
  logic [NUM_TABLES*2-1:0][31:0]                    table_data;

  for (genvar target = 0; target < NUM_TARGETS; target++) begin : gen_target
    target_synth u_target_synth (
      .clk          (dsp_clock),
      .reset_n      (dsp_reset_n),
      .clear        (dsp_hold_smp),
      .scan_en      (scan_en),
      .enable       (target_enable[target]),
      .param_write  (param_write[target]),
      .param_select (param_select),
      .param_data   (param_data),
      .delay        (target_delay[target]),
      .gain         (target_gain[target]),
      .doppler      (target_doppler[target]),
      .fit_load     (fit_load),
      .fit_start    (fit_start),
      .fit_slope    (fit_slope),
      .fit_length   (fit_length),
      .start_event  (start_event),
      .start_index  (start_index),
      .issue        (issue),
      .issue_index  (issue_index),
      .table_read   (table_read[target]),
      .table_address(table_address[target]),
      .table_data   (table_data[target]),
      .sample_i     (sample_i[target]),
      .sample_q     (sample_q[target])
    );
  end

  // an odd count leaves the last table's port 1 idle
  for (genvar spare = NUM_TARGETS; spare < NUM_TABLES * 2; spare++) begin : gen_idle_port
    assign table_read[spare] = 1'b0;
    assign table_address[spare] = '0;
  end

  assign table_busy = |table_read;

  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : gen_table
    logic [31:0] host_rdata;

    sine_table u_sine_table (
      .clk          (dsp_clock),
      .read_0       (table_read[2 * table_index]),
      .address_0    (table_address[2 * table_index]),
      .data_0       (table_data[2 * table_index]),
      .read_1       (table_read[2 * table_index + 1]),
      .address_1    (table_address[2 * table_index + 1]),
      .data_1       (table_data[2 * table_index + 1]),
      .host_write   (host_table_write),
      .host_read    (host_table_read && table_index == 0),
      .host_address (host_table_address),
      .host_wdata   (host_table_wdata),
      .host_rdata   (host_rdata)
    );

    if (table_index == 0) begin : gen_host_read
      assign host_table_rdata = host_rdata;
    end
  end

  // FIFO to the DAC
  logic                  fifo_read;
  logic                  fifo_empty;
  logic [FIFO_WIDTH-1:0] fifo_read_data;

  async_fifo u_async_fifo (
    .write_clk     (dsp_clock),
    .write_reset_n (dsp_reset_n),
    .write_clear   (dsp_hold_smp),
    .write_enable  (fifo_write),
    .write_data    (fifo_write_data),
    .write_level   (fifo_level),
    .scan_en       (scan_en),
    .read_clk      (smp_clock),
    .read_reset_n  (smp_reset_n),
    .read_clear    (smp_hold_dsp),
    .read_enable   (fifo_read),
    .read_data     (fifo_read_data),
    .read_empty    (fifo_empty)
  );

  dac_output u_dac_output (
    .clk           (smp_clock),
    .reset_n       (smp_reset_n),
    .crossing_hold (smp_crossing_hold),
    .clear         (smp_hold_dsp),
    .fifo_empty    (fifo_empty),
    .fifo_data     (fifo_read_data),
    .fifo_read     (fifo_read),
    .read_count    (read_count),
    .running       (dac_running),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .underrun_gray (underrun_gray)
  );

endmodule
