// Boylebrook-NLC corrector, one polarization.
// ADC words pass the input register and the window (stages 0 and 1), and the
// four rings and the feed register (stage 2) hand every tile its 20 factor
// sources. The eight tiles return one corrected phase each at stage 13, and
// three top registers bring the word to chan_data 16 cycles after it arrived.
// The kernel controller, the LMS unit and the AXI registers set the
// coefficients, lags, enables and factor selects that each word uses, and the
// LMS error unit returns to the tiles the error sign of every sixteenth word.
module nlc_top
  import nlc_pkg::*;
  import nlc_top_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            axi_clk,
  input  logic                            axi_rst_n,

  input  logic [RING_WORD_BITS-1:0]       adc_data,
  input  logic                            adc_valid,
  output logic [PHASES*OUT_BITS-1:0]      chan_data,
  output logic                            chan_valid,

  input  logic [PHASES*OUT_BITS-1:0]      peer_in_data,
  input  logic                            peer_in_valid,
  output logic [PHASES*OUT_BITS-1:0]      peer_out_data,
  output logic                            peer_out_valid,

  input  logic [KERNEL_INDEX_BITS-1:0]    gain_state,

  input  logic [AXI_ADDR_BITS-1:0]        s_axi_awaddr,
  input  logic [2:0]                      s_axi_awprot,
  input  logic                            s_axi_awvalid,
  output logic                            s_axi_awready,
  input  logic [AXI_DATA_BITS-1:0]        s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]      s_axi_wstrb,
  input  logic                            s_axi_wvalid,
  output logic                            s_axi_wready,
  output logic [1:0]                      s_axi_bresp,
  output logic                            s_axi_bvalid,
  input  logic                            s_axi_bready,
  input  logic [AXI_ADDR_BITS-1:0]        s_axi_araddr,
  input  logic [2:0]                      s_axi_arprot,
  input  logic                            s_axi_arvalid,
  output logic                            s_axi_arready,
  output logic [AXI_DATA_BITS-1:0]        s_axi_rdata,
  output logic [1:0]                      s_axi_rresp,
  output logic                            s_axi_rvalid,
  input  logic                            s_axi_rready,

  input  logic                            scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]      scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]      scan_out
);

  // resets
  logic core_rst;
  logic tile_rst_n;
  logic axi_rst;
  logic axi_open;
  logic core_rst_axi;
  logic axi_rst_core;

  nlc_reset u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .core_rst     (core_rst),
    .tile_rst_n   (tile_rst_n),
    .axi_rst      (axi_rst),
    .axi_open     (axi_open),
    .core_rst_axi (core_rst_axi),
    .axi_rst_core (axi_rst_core)
  );

  // AXI registers
  logic [NUM_TERMS-1:0][FACTORS-1:0][SELECT_BITS-1:0] cfg_select;
  logic [NUM_TERMS-1:0]                cfg_order;
  logic                                ctrl_correct;
  logic                                ctrl_adapt;
  logic [STEP_BITS-1:0]                ctrl_step;
  logic [ERROR_SECTIONS*ERROR_A_BITS-1:0] error_filter;
  logic                                kernel_request;
  logic                                kernel_write;
  logic [KERNEL_INDEX_BITS-1:0]        kernel_index;
  logic [KERNEL_WORD_BITS-1:0]         kernel_staging;
  logic                                kernel_done;
  logic                                kernel_error;
  logic [KERNEL_WORD_BITS-1:0]         kernel_read_word;
  logic                                status_loaded;
  logic [KERNEL_INDEX_BITS-1:0]        status_index;
  logic [KERNEL_INDEX_BITS-1:0]        status_gain;

  nlc_axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .axi_rst          (axi_rst),
    .axi_open         (axi_open),
    .core_rst_axi     (core_rst_axi),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .cfg_select       (cfg_select),
    .cfg_order        (cfg_order),
    .ctrl_correct     (ctrl_correct),
    .ctrl_adapt       (ctrl_adapt),
    .ctrl_step        (ctrl_step),
    .error_filter     (error_filter),
    .kernel_request   (kernel_request),
    .kernel_write     (kernel_write),
    .kernel_index     (kernel_index),
    .kernel_staging   (kernel_staging),
    .kernel_done      (kernel_done),
    .kernel_error     (kernel_error),
    .kernel_read_word (kernel_read_word),
    .status_loaded    (status_loaded),
    .status_index     (status_index),
    .status_gain      (status_gain)
  );

  // kernel controller and working copy
  logic [MAX_TERMS-1:0][COEF_FULL_BITS-1:0] working_coef;
  logic [NUM_RINGS-1:0][LAG_BITS-1:0]       working_lag;
  logic [NUM_TERMS-1:0]                     set_enable;
  logic [MAX_TERMS-1:0]                     working_enable;
  logic                                     lms_pending;
  logic                                     lms_epoch_last;
  logic                                     lms_commit;
  logic [MAX_TERMS*COEF_FULL_BITS-1:0]      lms_coef;
  logic                                     set_change_busy;
  logic                                     restart;

  nlc_kernel_ctrl u_kernel_ctrl (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .axi_rst_core     (axi_rst_core),
    .gain_state       (gain_state),
    .kernel_request   (kernel_request),
    .kernel_write     (kernel_write),
    .kernel_index     (kernel_index),
    .kernel_staging   (kernel_staging),
    .kernel_done      (kernel_done),
    .kernel_error     (kernel_error),
    .kernel_read_word (kernel_read_word),
    .status_loaded    (status_loaded),
    .status_index     (status_index),
    .status_gain      (status_gain),
    .working_coef     (working_coef),
    .working_lag      (working_lag),
    .set_enable       (set_enable),
    .working_enable   (working_enable),
    .lms_pending      (lms_pending),
    .lms_epoch_last   (lms_epoch_last),
    .lms_commit       (lms_commit),
    .lms_coef         (lms_coef),
    .set_change_busy  (set_change_busy),
    .restart          (restart)
  );

  // LMS update
  logic                                lms_epoch;
  logic                                lms_sample;
  logic                                lms_adapt;
  logic [2:0]                          lms_term;
  logic [NUM_TILES-1:0][ACC_BITS-1:0]  tile_snapshot;

  nlc_lms u_lms (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .set_change_busy (set_change_busy),
    .restart         (restart),
    .ctrl_adapt      (ctrl_adapt),
    .ctrl_step       (ctrl_step),
    .working_coef    (working_coef),
    .working_enable  (working_enable),
    .lms_pending     (lms_pending),
    .lms_epoch_last  (lms_epoch_last),
    .lms_commit      (lms_commit),
    .lms_coef        (lms_coef),
    .lms_epoch       (lms_epoch),
    .lms_sample      (lms_sample),
    .lms_adapt       (lms_adapt),
    .lms_term        (lms_term),
    .lms_snapshot    (tile_snapshot)
  );

  // input register and window
  logic [PHASES-1:0][SAMPLE_BITS-1:0]         input_word;
  logic                                       input_valid;
  logic [WINDOW_SAMPLES-1:0][SAMPLE_BITS-1:0] window;
  logic                                       window_valid;
  logic [RING_ADDR_BITS:0]                    word_count;

  nlc_input_window u_input_window (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .input_word   (input_word),
    .input_valid  (input_valid),
    .window       (window),
    .window_valid (window_valid),
    .word_count   (word_count)
  );

  // rings
  logic [NUM_RINGS-1:0]                                 offset_word;
  logic [NUM_RINGS-1:0][PHASES-1:0][SAMPLE_BITS-1:0]    ring_word;

  nlc_ring u_ring0 (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .input_word   (input_word),
    .input_valid  (input_valid),
    .lag          (working_lag[0]),
    .word_count   (word_count),
    .offset_word  (offset_word[0]),
    .ring_word    (ring_word[0])
  );

  nlc_ring u_ring1 (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .input_word   (input_word),
    .input_valid  (input_valid),
    .lag          (working_lag[1]),
    .word_count   (word_count),
    .offset_word  (offset_word[1]),
    .ring_word    (ring_word[1])
  );

  nlc_ring u_ring2 (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .input_word   (input_word),
    .input_valid  (input_valid),
    .lag          (working_lag[2]),
    .word_count   (word_count),
    .offset_word  (offset_word[2]),
    .ring_word    (ring_word[2])
  );

  nlc_ring u_ring3 (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .input_word   (input_word),
    .input_valid  (input_valid),
    .lag          (working_lag[3]),
    .word_count   (word_count),
    .offset_word  (offset_word[3]),
    .ring_word    (ring_word[3])
  );

  // feed register
  logic [NUM_TILES-1:0][FEED_SAMPLES-1:0][SAMPLE_BITS-1:0] feed_data;
  logic                                                    feed_valid;
  logic [NUM_TERMS-1:0]                                    feed_enable;
  logic [NUM_TERMS-1:0][FACTORS-1:0][SELECT_BITS-1:0]      tile_select;
  logic [NUM_TERMS-1:0]                                    tile_order;

  nlc_feed u_feed (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .window       (window),
    .window_valid (window_valid),
    .ring_word    (ring_word),
    .offset_word  (offset_word),
    .set_enable   (set_enable),
    .ctrl_correct (ctrl_correct),
    .cfg_select   (cfg_select),
    .cfg_order    (cfg_order),
    .feed_data    (feed_data),
    .feed_valid   (feed_valid),
    .feed_enable  (feed_enable),
    .tile_select  (tile_select),
    .tile_order   (tile_order)
  );

  // coefficients toward the tiles
  logic [NUM_TERMS-1:0][COEF_BITS-1:0] coef_source;
  logic [NUM_TERMS-1:0][COEF_BITS-1:0] coef_data;

  for (genvar term = 0; term < NUM_TERMS; term++) begin : g_coef
    assign coef_source[term] = working_coef[term][COEF_FULL_BITS-1 -: COEF_BITS];
  end

  nlc_coef_delay u_coef_delay (
    .core_clk  (core_clk),
    .coef_in   (coef_source),
    .coef_data (coef_data)
  );

  // tiles
  logic [NUM_TILES-1:0][OUT_BITS-1:0] tile_data;
  logic [NUM_TILES-1:0]               tile_valid;
  logic [NUM_TILES-1:0][1:0]          lms_error;

  nlc_tile u_tile0 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n),
    .feed_data    (feed_data[0]),
    .feed_valid   (feed_valid),
    .coef_data    (coef_data),
    .coef_enable  (feed_enable),
    .cfg_select   (tile_select),
    .cfg_order    (tile_order),
    .lms_epoch    (lms_epoch),
    .lms_sample   (lms_sample),
    .lms_error    (lms_error[0]),
    .lms_adapt    (lms_adapt),
    .lms_term     (lms_term),
    .lms_snapshot (tile_snapshot[0]),
    .out_data     (tile_data[0]),
    .out_valid    (tile_valid[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  nlc_tile u_tile1 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n),
    .feed_data    (feed_data[1]),
    .feed_valid   (feed_valid),
    .coef_data    (coef_data),
    .coef_enable  (feed_enable),
    .cfg_select   (tile_select),
    .cfg_order    (tile_order),
    .lms_epoch    (lms_epoch),
    .lms_sample   (lms_sample),
    .lms_error    (lms_error[1]),
    .lms_adapt    (lms_adapt),
    .lms_term     (lms_term),
    .lms_snapshot (tile_snapshot[1]),
    .out_data     (tile_data[1]),
    .out_valid    (tile_valid[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  nlc_tile u_tile2 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n),
    .feed_data    (feed_data[2]),
    .feed_valid   (feed_valid),
    .coef_data    (coef_data),
    .coef_enable  (feed_enable),
    .cfg_select   (tile_select),
    .cfg_order    (tile_order),
    .lms_epoch    (lms_epoch),
    .lms_sample   (lms_sample),
    .lms_error    (lms_error[2]),
    .lms_adapt    (lms_adapt),
    .lms_term     (lms_term),
    .lms_snapshot (tile_snapshot[2]),
    .out_data     (tile_data[2]),
    .out_valid    (tile_valid[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  nlc_tile u_tile3 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n),
    .feed_data    (feed_data[3]),
    .feed_valid   (feed_valid),
    .coef_data    (coef_data),
    .coef_enable  (feed_enable),
    .cfg_select   (tile_select),
    .cfg_order    (tile_order),
    .lms_epoch    (lms_epoch),
    .lms_sample   (lms_sample),
    .lms_error    (lms_error[3]),
    .lms_adapt    (lms_adapt),
    .lms_term     (lms_term),
    .lms_snapshot (tile_snapshot[3]),
    .out_data     (tile_data[3]),
    .out_valid    (tile_valid[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  nlc_tile u_tile4 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n),
    .feed_data    (feed_data[4]),
    .feed_valid   (feed_valid),
    .coef_data    (coef_data),
    .coef_enable  (feed_enable),
    .cfg_select   (tile_select),
    .cfg_order    (tile_order),
    .lms_epoch    (lms_epoch),
    .lms_sample   (lms_sample),
    .lms_error    (lms_error[4]),
    .lms_adapt    (lms_adapt),
    .lms_term     (lms_term),
    .lms_snapshot (tile_snapshot[4]),
    .out_data     (tile_data[4]),
    .out_valid    (tile_valid[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  nlc_tile u_tile5 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n),
    .feed_data    (feed_data[5]),
    .feed_valid   (feed_valid),
    .coef_data    (coef_data),
    .coef_enable  (feed_enable),
    .cfg_select   (tile_select),
    .cfg_order    (tile_order),
    .lms_epoch    (lms_epoch),
    .lms_sample   (lms_sample),
    .lms_error    (lms_error[5]),
    .lms_adapt    (lms_adapt),
    .lms_term     (lms_term),
    .lms_snapshot (tile_snapshot[5]),
    .out_data     (tile_data[5]),
    .out_valid    (tile_valid[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  nlc_tile u_tile6 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n),
    .feed_data    (feed_data[6]),
    .feed_valid   (feed_valid),
    .coef_data    (coef_data),
    .coef_enable  (feed_enable),
    .cfg_select   (tile_select),
    .cfg_order    (tile_order),
    .lms_epoch    (lms_epoch),
    .lms_sample   (lms_sample),
    .lms_error    (lms_error[6]),
    .lms_adapt    (lms_adapt),
    .lms_term     (lms_term),
    .lms_snapshot (tile_snapshot[6]),
    .out_data     (tile_data[6]),
    .out_valid    (tile_valid[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  nlc_tile u_tile7 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n),
    .feed_data    (feed_data[7]),
    .feed_valid   (feed_valid),
    .coef_data    (coef_data),
    .coef_enable  (feed_enable),
    .cfg_select   (tile_select),
    .cfg_order    (tile_order),
    .lms_epoch    (lms_epoch),
    .lms_sample   (lms_sample),
    .lms_error    (lms_error[7]),
    .lms_adapt    (lms_adapt),
    .lms_term     (lms_term),
    .lms_snapshot (tile_snapshot[7]),
    .out_data     (tile_data[7]),
    .out_valid    (tile_valid[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  // Chains 32 to 39 are the top's own, which the flow stitches.
  assign scan_out[TOP_SCAN_CHAINS-1:NUM_TILES*TILE_SCAN_CHAINS] = '0;

  // output registers
  logic [NUM_TILES-1:0][OUT_BITS-1:0] collect_data;
  logic [NUM_TILES-1:0]               collect_valid;
  logic [NUM_TILES-1:0][OUT_BITS-1:0] transport_data;
  logic                               transport_valid;

  nlc_output u_output (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .tile_data       (tile_data),
    .tile_valid      (tile_valid),
    .collect_data    (collect_data),
    .collect_valid   (collect_valid),
    .transport_data  (transport_data),
    .transport_valid (transport_valid),
    .chan_data       (chan_data),
    .chan_valid      (chan_valid)
  );

  // LMS error
  nlc_lms_error u_lms_error (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .lms_sample      (lms_sample),
    .error_filter    (error_filter),
    .collect_data    (collect_data),
    .collect_valid   (collect_valid),
    .transport_data  (transport_data),
    .transport_valid (transport_valid),
    .lms_error       (lms_error)
  );

  // pass-through stages A and B
  logic [PHASES*OUT_BITS-1:0] pass_data;
  logic                       pass_valid;

  nlc_passthrough u_pass_a (
    .core_clk    (core_clk),
    .bus_data    (peer_in_data),
    .bus_valid   (peer_in_valid),
    .stage_data  (pass_data),
    .stage_valid (pass_valid)
  );

  nlc_passthrough u_pass_b (
    .core_clk    (core_clk),
    .bus_data    (pass_data),
    .bus_valid   (pass_valid),
    .stage_data  (peer_out_data),
    .stage_valid (peer_out_valid)
  );

endmodule
