// One basis term of a tile, from the factor selects to the delayed basis.
// We select three factors from the 20 sources, form the basis with one or two
// rounded products and multiply it by the Q1.15 coefficient. Every stage sits
// behind its own clock gate, opened by the term enable that travels ungated
// beside the data, so words already in flight drain when the term is disabled.
module nlc_tile_term
  import nlc_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic [FEED_BITS-1:0]                        sources,
  input  logic                                        source_enable,
  input  logic [FACTORS*SELECT_BITS-1:0]              select,
  input  logic                                        order,
  input  logic [COEF_BITS-1:0]                        coefficient,
  output logic signed [SAMPLE_BITS+COEF_BITS-1:0]     product,
  output logic                                        product_enable,
  output logic signed [SAMPLE_BITS-1:0]               basis,
  output logic                                        basis_enable
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + COEF_BITS;
  localparam int HALF_BITS = COEF_BITS / 2;

  // enable pipeline, indexed by stage
  logic [11:4] enable;
  logic [11:4] gate_enable;
  logic [11:4] stage_clock;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      enable <= '0;
    end else begin
      enable <= {enable[10:4], source_enable};
    end
  end

  assign gate_enable = {enable[10:4], source_enable};

  for (genvar stage = 4; stage <= 11; stage++) begin : gates
    nlc_clock_gate u_gate (
      .clock(core_clk),
      .enable(gate_enable[stage]),
      .test_enable(scan_en),
      .gated_clock(stage_clock[stage])
    );
  end

  assign product_enable = enable[10];
  assign basis_enable = enable[11];

  // factor selects
  logic signed [SAMPLE_BITS-1:0] source [SOURCES];
  logic signed [SAMPLE_BITS-1:0] selected [FACTORS];
  logic [SELECT_BITS-1:0]        factor_select [FACTORS];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source[s] = sources[s*SAMPLE_BITS +: SAMPLE_BITS];
    end
    for (int f = 0; f < FACTORS; f++) begin
      factor_select[f] = select[f*SELECT_BITS +: SELECT_BITS];
      selected[f] = (factor_select[f] < SELECT_BITS'(SOURCES)) ? source[factor_select[f]] : '0;
    end
  end

  logic signed [SAMPLE_BITS-1:0] stage4_factor [FACTORS];
  logic                          stage4_order;

  always_ff @(posedge stage_clock[4]) begin
    for (int f = 0; f < FACTORS; f++) begin
      stage4_factor[f] <= selected[f];
    end
    stage4_order <= order;
  end

  // first product
  logic signed [2*SAMPLE_BITS-1:0] stage5_product;
  logic signed [SAMPLE_BITS-1:0]   stage5_factor;
  logic                            stage5_order;

  always_ff @(posedge stage_clock[5]) begin
    stage5_product <= (2*SAMPLE_BITS)'(stage4_factor[0]) * (2*SAMPLE_BITS)'(stage4_factor[1]);
    stage5_factor <= stage4_factor[2];
    stage5_order <= stage4_order;
  end

  logic signed [SAMPLE_BITS-1:0] first_rounded;

  nlc_tile_round u_first_round (
    .product(stage5_product),
    .rounded(first_rounded)
  );

  logic signed [SAMPLE_BITS-1:0] stage6_rounded;
  logic signed [SAMPLE_BITS-1:0] stage6_factor;
  logic                          stage6_order;

  always_ff @(posedge stage_clock[6]) begin
    stage6_rounded <= first_rounded;
    stage6_factor <= stage5_factor;
    stage6_order <= stage5_order;
  end

  // second product
  // A two-factor term stores its first product scaled by 2^11, so the second
  // rounding returns it unchanged and no separate delay register is needed.
  logic signed [2*SAMPLE_BITS-1:0] second_product;
  logic signed [2*SAMPLE_BITS-1:0] first_scaled;

  assign second_product = (2*SAMPLE_BITS)'(stage6_rounded) * (2*SAMPLE_BITS)'(stage6_factor);
  assign first_scaled = {stage6_rounded[SAMPLE_BITS-1], stage6_rounded, {(SAMPLE_BITS-1){1'b0}}};

  logic signed [2*SAMPLE_BITS-1:0] stage7_product;

  always_ff @(posedge stage_clock[7]) begin
    stage7_product <= stage6_order ? second_product : first_scaled;
  end

  logic signed [SAMPLE_BITS-1:0] second_rounded;

  nlc_tile_round u_second_round (
    .product(stage7_product),
    .rounded(second_rounded)
  );

  logic signed [SAMPLE_BITS-1:0] stage8_basis;

  always_ff @(posedge stage_clock[8]) begin
    stage8_basis <= second_rounded;
  end

  // coefficient product
  // The coefficient is split into a signed upper and an unsigned lower byte,
  // so stage 9 holds two 12 x 8 products and stage 10 adds them.
  localparam int PARTIAL_BITS = SAMPLE_BITS + HALF_BITS;

  logic signed [HALF_BITS-1:0]    coefficient_high;
  logic signed [HALF_BITS:0]      coefficient_low;
  logic signed [PARTIAL_BITS-1:0] stage9_high;
  logic signed [PARTIAL_BITS-1:0] stage9_low;
  logic signed [SAMPLE_BITS-1:0]  stage9_basis;

  assign coefficient_high = coefficient[COEF_BITS-1:HALF_BITS];
  assign coefficient_low = {1'b0, coefficient[HALF_BITS-1:0]};

  always_ff @(posedge stage_clock[9]) begin
    stage9_high <= PARTIAL_BITS'(stage8_basis) * PARTIAL_BITS'(coefficient_high);
    stage9_low <= PARTIAL_BITS'(stage8_basis) * PARTIAL_BITS'(coefficient_low);
    stage9_basis <= stage8_basis;
  end

  logic signed [SAMPLE_BITS-1:0] stage10_basis;

  always_ff @(posedge stage_clock[10]) begin
    product <= (PRODUCT_BITS'(stage9_high) <<< HALF_BITS) + PRODUCT_BITS'(stage9_low);
    stage10_basis <= stage9_basis;
  end

  // basis toward the hold register of the sampled word
  always_ff @(posedge stage_clock[11]) begin
    basis <= stage10_basis;
  end

endmodule
