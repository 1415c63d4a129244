// LMS error of the sampled words (stages 16 to 26).
// At the stage 16 edge of a sampled word we copy its eight corrected samples
// and the five on either side into an 18-sample window. The error filter is a
// cascade of five sections with software-set zeros, and eight section units
// apply it in place, one section in two edges (first the window's low half,
// then its high half). The signs of the word's eight errors go to the tiles
// at stage 26.
module nlc_lms_error
  import nlc_pkg::*;
  import nlc_top_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       core_rst,
  input  logic                                       lms_sample,
  input  logic [ERROR_SECTIONS-1:0][ERROR_A_BITS-1:0] error_filter,
  input  logic [NUM_TILES-1:0][OUT_BITS-1:0]         collect_data,
  input  logic [NUM_TILES-1:0]                       collect_valid,
  input  logic [NUM_TILES-1:0][OUT_BITS-1:0]         transport_data,
  input  logic                                       transport_valid,
  output logic [NUM_TILES-1:0][1:0]                  lms_error
);

  localparam int REACH = ERROR_SECTIONS;
  localparam int WINDOW_SIZE = PHASES + 2 * REACH;
  localparam int UNITS = PHASES;
  localparam int FRACTION_BITS = 5;
  localparam int WINDOW_BITS = OUT_BITS + FRACTION_BITS + 1;
  localparam int SUM_BITS = WINDOW_BITS + 4;
  localparam logic signed [ERROR_A_BITS-1:0] A_MOST = 8;
  localparam logic signed [ERROR_A_BITS-1:0] A_LEAST = -8;

  // previous word's valid, stage 16
  logic previous_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= transport_valid;
    end
  end

  // sample strobe, stages 11 to 15
  logic [15:11] sample_stage;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sample_stage <= '0;
    end else begin
      sample_stage <= {sample_stage[14:11], lms_sample};
    end
  end

  // The error needs the word before and the word after, so a sampled word
  // counts only when its neighbours arrived in the cycles next to it.
  logic capture;

  assign capture = sample_stage[15] && previous_valid && transport_valid && (&collect_valid);

  // error pipeline, indexed by stage
  logic [25:16] error_stage;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_stage <= '0;
    end else begin
      error_stage <= {error_stage[24:16], capture};
    end
  end

  // filter setting, taken one edge ahead of the window and clipped to -8..8
  logic [ERROR_SECTIONS-1:0][ERROR_A_BITS-1:0] section_a;

  always_ff @(posedge core_clk) begin
    if (sample_stage[14]) begin
      for (int k = 0; k < ERROR_SECTIONS; k++) begin
        if ($signed(error_filter[k]) > A_MOST) begin
          section_a[k] <= A_MOST;
        end else if ($signed(error_filter[k]) < A_LEAST) begin
          section_a[k] <= A_LEAST;
        end else begin
          section_a[k] <= error_filter[k];
        end
      end
    end
  end

  // schedule: section k on the low half at stage 16+2k, high half at 17+2k
  // The section's controls are decoded from the stages that the next edge
  // loads and are registered, so that the units start from flip-flops.
  logic [25:16]                   next_stage;
  logic                           next_low;
  logic                           next_high;
  logic signed [ERROR_A_BITS-1:0] next_a;

  assign next_stage = {error_stage[24:16], capture};

  always_comb begin
    next_low = 1'b0;
    next_high = 1'b0;
    next_a = '0;
    for (int k = 0; k < ERROR_SECTIONS; k++) begin
      if (next_stage[16+2*k]) begin
        next_low = 1'b1;
        next_a = section_a[k];
      end
      if (next_stage[17+2*k]) begin
        next_high = 1'b1;
        next_a = section_a[k];
      end
    end
  end

  // a * u as two terms: |a| = first + second, 7 as 8 - 1
  logic [3:0] magnitude;
  logic [2:0] next_first_shift;
  logic       next_first_used;
  logic [1:0] next_second_shift;
  logic       next_second_used;
  logic       next_second_negative;

  assign magnitude = next_a[ERROR_A_BITS-1] ? 4'(-next_a) : 4'(next_a);

  always_comb begin
    next_first_used = 1'b1;
    next_second_used = 1'b0;
    next_second_negative = 1'b0;
    next_first_shift = '0;
    next_second_shift = '0;
    case (magnitude)
      4'd0: next_first_used = 1'b0;
      4'd1: next_first_shift = 3'd0;
      4'd2: next_first_shift = 3'd1;
      4'd3: begin next_first_shift = 3'd1; next_second_used = 1'b1; end
      4'd4: next_first_shift = 3'd2;
      4'd5: begin next_first_shift = 3'd2; next_second_used = 1'b1; end
      4'd6: begin next_first_shift = 3'd2; next_second_used = 1'b1; next_second_shift = 2'd1; end
      4'd7: begin next_first_shift = 3'd3; next_second_used = 1'b1; next_second_negative = 1'b1; end
      default: next_first_shift = 3'd3;
    endcase
  end

  logic       low_half;
  logic       high_half;
  logic       last_section;
  logic [2:0] first_shift;
  logic       first_used;
  logic [1:0] second_shift;
  logic       second_used;
  logic       invert_first;
  logic       invert_second;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      low_half <= 1'b0;
      high_half <= 1'b0;
      last_section <= 1'b0;
    end else begin
      low_half <= next_low;
      high_half <= next_high;
      last_section <= next_stage[16+2*ERROR_SECTIONS-2] || next_stage[16+2*ERROR_SECTIONS-1];
    end
  end

  always_ff @(posedge core_clk) begin
    first_shift <= next_first_shift;
    first_used <= next_first_used;
    second_shift <= next_second_shift;
    second_used <= next_second_used;
    invert_first <= next_a[ERROR_A_BITS-1];
    invert_second <= next_a[ERROR_A_BITS-1] ^ next_second_negative;
  end

  // dither
  // A sign-error update on a skewed error drifts, because the mean of the
  // sign times the basis's mean pushes it. The last section rounds down and
  // adds 0 or 1 from the LFSR in place of the rounding, which has a mean of
  // zero against the exact quotient. Dither any larger slows the odd-order
  // terms, whose products leave little in the filter's band. The LFSR steps
  // every cycle from its seed.
  localparam logic [15:0] DITHER_SEED = 16'hACE1;

  logic [15:0] dither_state;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dither_state <= DITHER_SEED;
    end else begin
      dither_state <= {dither_state[14:0], dither_state[15] ^ dither_state[13] ^ dither_state[12] ^ dither_state[10]};
    end
  end

  // Phase p takes bit 0 of the state after stage 17+p. Phases 0 to 3 are
  // finished in the last low half (units 4 to 7) and phases 4 to 7 in the
  // last high half (units 0 to 3), so the bit is read where the LFSR has
  // shifted it by then.
  localparam int LOW_PHASES = UNITS - REACH + 1;

  logic [UNITS-1:0] dither;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      dither[u] = 1'b0;
      if (last_section && low_half && u >= REACH - 1) begin
        dither[u] = dither_state[11-u];
      end else if (last_section && high_half && u < PHASES - LOW_PHASES) begin
        dither[u] = dither_state[4-u];
      end
    end
  end

  // Rounding adds 8 in every section but the last, where the dither takes its
  // place, and each inverted term or side needs its +1.
  logic [3:0] offset;

  assign offset = (last_section ? 4'd2 : 4'd10) + 4'(invert_first) + 4'(invert_second);

  // The last add of a section is a Kogge-Stone prefix adder, written out
  // because the synthesized adder left the units 200 ps short at placement.
  function automatic logic [SUM_BITS-1:0] prefix_sum(input logic [SUM_BITS-1:0] first,
                                                     input logic [SUM_BITS-1:0] second);
    logic [SUM_BITS-1:0] half;
    logic [SUM_BITS-1:0] carry_out;
    logic [SUM_BITS-1:0] carry_through;

    half = first ^ second;
    carry_out = first & second;
    carry_through = half;
    for (int distance = 1; distance < SUM_BITS; distance = distance * 2) begin
      for (int i = SUM_BITS - 1; i >= distance; i--) begin
        carry_out[i] = carry_out[i] | (carry_through[i] & carry_out[i-distance]);
        carry_through[i] = carry_through[i] & carry_through[i-distance];
      end
    end
    return half ^ {carry_out[SUM_BITS-2:0], 1'b0};
  endfunction

  // window
  // The window's 16 inner positions sit in two banks of eight, and the
  // banks swap at every section edge: the units read the low bank and their
  // results go to the high bank while the high bank moves down. So the low
  // half's results wait while the high half is worked on, and each half is
  // in front of the units in turn without input multiplexers. The ends of
  // the window never change. The high half's first unit needs position 8 as
  // it was before the low half, so that value waits in boundary.
  logic signed [WINDOW_BITS-1:0]            first_end;
  logic signed [WINDOW_BITS-1:0]            last_end;
  logic signed [UNITS-1:0][WINDOW_BITS-1:0] low_bank;
  logic signed [UNITS-1:0][WINDOW_BITS-1:0] high_bank;
  logic signed [WINDOW_BITS-1:0]            boundary;
  logic signed [UNITS-1:0][WINDOW_BITS-1:0] unit_result;

  // Each section forms (a u[i] - 4 u[i-1] - 4 u[i+1]) / 16, rounded half up
  // (the last rounds down and adds the dither).
  // Its gain is at most one, so the window never overflows. Positions that a
  // section leaves outside its valid span take garbage that no later
  // section reads.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic signed [WINDOW_BITS-1:0] left;
    logic signed [WINDOW_BITS-1:0] centre;
    logic signed [WINDOW_BITS-1:0] right;
    logic signed [SUM_BITS-1:0]    first_term;
    logic signed [SUM_BITS-1:0]    second_term;
    logic signed [SUM_BITS-1:0]    total;

    if (u == 0) begin : g_left_end
      assign left = high_half ? boundary : first_end;
    end else begin : g_left
      assign left = low_bank[u-1];
    end
    if (u == UNITS - 1) begin : g_right_end
      assign right = high_half ? last_end : high_bank[0];
    end else begin : g_right
      assign right = low_bank[u+1];
    end
    assign centre = low_bank[u];

    // Negated terms are inverted here and get their +1 in the constant. The
    // five terms go through three carry-save stages to one adder, because
    // as a chain of adds they took 730 ps of the cycle after placement.
    logic signed [SUM_BITS-1:0] scaled_first;
    logic signed [SUM_BITS-1:0] scaled_second;
    logic signed [SUM_BITS-1:0] left_side;
    logic signed [SUM_BITS-1:0] right_side;
    logic signed [SUM_BITS-1:0] constant;
    logic signed [SUM_BITS-1:0] sum_one;
    logic signed [SUM_BITS-1:0] carry_one;
    logic signed [SUM_BITS-1:0] sum_two;
    logic signed [SUM_BITS-1:0] carry_two;
    logic signed [SUM_BITS-1:0] sum_three;
    logic signed [SUM_BITS-1:0] carry_three;

    assign first_term = first_used ? SUM_BITS'(centre) <<< first_shift : '0;
    assign second_term = second_used ? SUM_BITS'(centre) <<< second_shift : '0;
    assign scaled_first = first_term ^ {SUM_BITS{invert_first}};
    assign scaled_second = second_term ^ {SUM_BITS{invert_second}};
    assign left_side = ~(SUM_BITS'(left) <<< 2);
    assign right_side = ~(SUM_BITS'(right) <<< 2);
    assign constant = SUM_BITS'({dither[u], offset});

    assign sum_one = scaled_first ^ scaled_second ^ left_side;
    assign carry_one = ((scaled_first & scaled_second) | (scaled_first & left_side)
                        | (scaled_second & left_side)) <<< 1;
    assign sum_two = sum_one ^ carry_one ^ right_side;
    assign carry_two = ((sum_one & carry_one) | (sum_one & right_side) | (carry_one & right_side)) <<< 1;
    assign sum_three = sum_two ^ carry_two ^ constant;
    assign carry_three = ((sum_two & carry_two) | (sum_two & constant) | (carry_two & constant)) <<< 1;
    assign total = prefix_sum(sum_three, carry_three);
    assign unit_result[u] = WINDOW_BITS'(total >>> 4);
  end

  // The previous word's samples are taken one edge early, straight from the
  // transport register, which saves a register for them.
  always_ff @(posedge core_clk) begin
    if (sample_stage[14]) begin
      first_end <= WINDOW_BITS'($signed({transport_data[PHASES-REACH], FRACTION_BITS'(0)}));
      for (int i = 1; i < REACH; i++) begin
        low_bank[i-1] <= WINDOW_BITS'($signed({transport_data[PHASES-REACH+i], FRACTION_BITS'(0)}));
      end
    end
    if (sample_stage[15]) begin
      for (int p = 0; p < PHASES; p++) begin
        if (p < UNITS - REACH + 1) begin
          low_bank[REACH-1+p] <= WINDOW_BITS'($signed({transport_data[p], FRACTION_BITS'(0)}));
        end else begin
          high_bank[p-(UNITS-REACH+1)] <= WINDOW_BITS'($signed({transport_data[p], FRACTION_BITS'(0)}));
        end
      end
      for (int i = 0; i < REACH - 1; i++) begin
        high_bank[PHASES-(UNITS-REACH+1)+i] <= WINDOW_BITS'($signed({collect_data[i], FRACTION_BITS'(0)}));
      end
      last_end <= WINDOW_BITS'($signed({collect_data[REACH-1], FRACTION_BITS'(0)}));
    end else if (low_half || high_half) begin
      low_bank <= high_bank;
      high_bank <= unit_result;
    end
  end

  always_ff @(posedge core_clk) begin
    if (low_half) begin
      boundary <= low_bank[UNITS-1];
    end
  end

  // stage 26, toward the tiles
  logic [NUM_TILES-1:0][1:0] error_code;

  for (genvar p = 0; p < PHASES; p++) begin : g_code
    if (p < LOW_PHASES) begin : g_low
      assign error_code[p] = {high_bank[REACH-1+p][WINDOW_BITS-1], |high_bank[REACH-1+p]};
    end else begin : g_high
      assign error_code[p] = {unit_result[p-LOW_PHASES][WINDOW_BITS-1], |unit_result[p-LOW_PHASES]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lms_error <= '0;
    end else if (error_stage[25]) begin
      lms_error <= error_code;
    end else begin
      lms_error <= '0;
    end
  end

endmodule
