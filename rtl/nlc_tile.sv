// Correction tile for one output phase.
// Each word from the top selects its factors at stage 4, forms the basis
// products, coefficient products and adder tree of every term, and leaves as
// the saturated difference at stage 13. The basis of every sixteenth word is
// held until the top returns the sign of its error, and then goes into the
// LMS accumulators, which the top copies and clears at each epoch and reads
// back one term per cycle.
module nlc_tile
  import nlc_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,
  input  logic [FEED_BITS-1:0]                    feed_data,
  input  logic                                    feed_valid,
  input  logic [NUM_TERMS*COEF_BITS-1:0]          coef_data,
  input  logic [NUM_TERMS-1:0]                    coef_enable,
  input  logic [NUM_TERMS*FACTORS*SELECT_BITS-1:0] cfg_select,
  input  logic [NUM_TERMS-1:0]                    cfg_order,
  input  logic                                    lms_epoch,
  input  logic                                    lms_sample,
  input  logic [1:0]                              lms_error,
  input  logic                                    lms_adapt,
  input  logic [2:0]                              lms_term,
  output logic [ACC_BITS-1:0]                     lms_snapshot,
  output logic [OUT_BITS-1:0]                     out_data,
  output logic                                    out_valid,
  input  logic                                    scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]             scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]             scan_out
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + COEF_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + $clog2(NUM_TERMS);
  localparam int SELECT_WIDTH = FACTORS * SELECT_BITS;

  // pin registers
  logic                                    rst;
  logic [NUM_TERMS*SELECT_WIDTH-1:0]       pin_select;
  logic [NUM_TERMS-1:0]                    pin_order;
  logic [NUM_TERMS*COEF_BITS-1:0]          pin_coefficient;
  logic                                    pin_epoch;
  logic                                    pin_sample;
  logic [1:0]                              pin_error;
  logic                                    pin_adapt;
  logic [2:0]                              pin_term;

  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
    pin_select <= cfg_select;
    pin_order <= cfg_order;
    pin_coefficient <= coef_data;
    pin_epoch <= lms_epoch;
    pin_sample <= lms_sample;
    pin_error <= lms_error;
    pin_adapt <= lms_adapt;
    pin_term <= lms_term;
  end

  // input register
  logic [FEED_BITS-1:0] stage3_feed;
  logic [NUM_TERMS-1:0] stage3_enable;

  always_ff @(posedge core_clk) begin
    stage3_feed <= feed_data;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage3_enable <= '0;
    end else begin
      stage3_enable <= coef_enable;
    end
  end

  // valid and sample delay, indexed by stage
  logic [12:3]                   valid;
  logic signed [SAMPLE_BITS-1:0] sample [4:12];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:3], feed_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    sample[4] <= stage3_feed[SAMPLE_BITS-1:0];
    for (int stage = 5; stage <= 12; stage++) begin
      sample[stage] <= sample[stage-1];
    end
  end

  // terms
  logic signed [PRODUCT_BITS-1:0] product [NUM_TERMS];
  logic [NUM_TERMS-1:0]           product_enable;
  logic signed [SAMPLE_BITS-1:0]  basis [NUM_TERMS];
  logic [NUM_TERMS-1:0]           basis_enable;
  logic signed [ACC_BITS-1:0]     accumulator [NUM_TERMS];
  logic signed [SAMPLE_BITS-1:0]  held_basis [NUM_TERMS];
  logic [NUM_TERMS-1:0]           held_enable;

  for (genvar k = 0; k < NUM_TERMS; k++) begin : terms
    nlc_tile_term u_term (
      .core_clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .sources(stage3_feed),
      .source_enable(stage3_enable[k]),
      .select(pin_select[k*SELECT_WIDTH +: SELECT_WIDTH]),
      .order(pin_order[k]),
      .coefficient(pin_coefficient[k*COEF_BITS +: COEF_BITS]),
      .product(product[k]),
      .product_enable(product_enable[k]),
      .basis(basis[k]),
      .basis_enable(basis_enable[k])
    );

    nlc_tile_accumulator u_accumulator (
      .core_clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .epoch(pin_epoch),
      .adapt(pin_adapt),
      .valid(pin_error[0]),
      .enable(held_enable[k]),
      .negative(pin_error[1]),
      .basis(held_basis[k]),
      .accumulator(accumulator[k])
    );
  end

  // sampled word
  // The basis of a sampled word waits here from stage 12 for its error sign,
  // which comes back from the top at stage 27.
  logic sample_clock;

  nlc_clock_gate u_sample_gate (
    .clock(core_clk),
    .enable(pin_sample),
    .test_enable(scan_en),
    .gated_clock(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    for (int k = 0; k < NUM_TERMS; k++) begin
      held_basis[k] <= basis[k];
    end
    held_enable <= basis_enable;
  end

  // adder tree
  logic signed [SUM_BITS-1:0] sum;

  nlc_tile_adder u_adder (
    .core_clk(core_clk),
    .products(product),
    .enables(product_enable),
    .sum(sum)
  );

  // subtract, round and saturate
  // The sum carries 15 fraction bits from the Q1.15 coefficient.
  localparam int ROUND_SHIFT = COEF_BITS - 1;
  localparam int CORRECTION_BITS = SUM_BITS - ROUND_SHIFT + 1;
  localparam logic signed [CORRECTION_BITS:0] LARGEST = 2**(OUT_BITS-1) - 1;
  localparam logic signed [CORRECTION_BITS:0] SMALLEST = -(2**(OUT_BITS-1));

  logic signed [CORRECTION_BITS-1:0] quotient;
  logic                              round_up;
  logic signed [CORRECTION_BITS-1:0] correction;
  logic signed [CORRECTION_BITS:0]   difference;
  logic signed [OUT_BITS-1:0]        corrected;

  assign quotient = CORRECTION_BITS'($signed(sum[SUM_BITS-1:ROUND_SHIFT]));
  assign round_up = sum[ROUND_SHIFT-1] & ((|sum[ROUND_SHIFT-2:0]) | sum[ROUND_SHIFT]);
  assign correction = quotient + $signed(CORRECTION_BITS'(round_up));
  assign difference = (CORRECTION_BITS+1)'(sample[12]) - (CORRECTION_BITS+1)'(correction);

  assign corrected = (difference > LARGEST) ? LARGEST[OUT_BITS-1:0]
                   : (difference < SMALLEST) ? SMALLEST[OUT_BITS-1:0]
                   : difference[OUT_BITS-1:0];

  // output register
  // out_data is cleared together with out_valid, so it is zero whenever
  // out_valid is low, also in the first cycle of a reset.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= valid[12];
      out_data <= valid[12] ? corrected : '0;
    end
  end

  // snapshot bank
  logic                       snapshot_clock;
  logic signed [ACC_BITS-1:0] snapshot [NUM_TERMS];

  nlc_clock_gate u_snapshot_gate (
    .clock(core_clk),
    .enable(pin_epoch),
    .test_enable(scan_en),
    .gated_clock(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    for (int k = 0; k < NUM_TERMS; k++) begin
      snapshot[k] <= accumulator[k];
    end
  end

  // snapshot readout
  logic signed [ACC_BITS-1:0] selected_snapshot;

  always_comb begin
    selected_snapshot = '0;
    for (int k = 0; k < NUM_TERMS; k++) begin
      if (pin_term == 3'(k)) begin
        selected_snapshot = snapshot[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    lms_snapshot <= selected_snapshot;
  end

  // The flow stitches the scan chains, so scan_in stays unread here.
  assign scan_out = '0;

endmodule
