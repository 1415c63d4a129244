// LMS error of the sampled words (stages 16 to 26).
// At the stage 16 edge of a sampled word we copy its eight corrected samples
// and the five on either side into a window. The window then shifts by one
// sample a cycle, and each cycle the tenth difference around its centre is
// formed modulo 2^16 in two register stages, with dither added ahead of
// its sign. The eight signs go to the tiles together at stage 26.
module nlc_lms_error
  import nlc_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst,
  input  logic                                 lms_sample,
  input  logic [NUM_TILES-1:0][OUT_BITS-1:0]   collect_data,
  input  logic [NUM_TILES-1:0]                 collect_valid,
  input  logic [NUM_TILES-1:0][OUT_BITS-1:0]   transport_data,
  input  logic                                 transport_valid,
  output logic [NUM_TILES-1:0][1:0]            lms_error
);

  localparam int ERROR_REACH = 5;
  localparam int ERROR_BITS = 16;
  localparam int WINDOW_SIZE = PHASES + 2 * ERROR_REACH;

  // previous word, stage 16
  logic [ERROR_REACH-1:0][OUT_BITS-1:0] previous_data;
  logic                                   previous_valid;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ERROR_REACH; i++) begin
      previous_data[i] <= transport_data[PHASES-ERROR_REACH+i];
    end
  end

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

  // window
  logic [WINDOW_SIZE-1:0][OUT_BITS-1:0] window;
  logic                                 window_shift;

  assign window_shift = |error_stage[22:16];

  always_ff @(posedge core_clk) begin
    if (sample_stage[15]) begin
      for (int i = 0; i < ERROR_REACH; i++) begin
        window[i] <= previous_data[i];
        window[ERROR_REACH+PHASES+i] <= collect_data[i];
      end
      for (int p = 0; p < PHASES; p++) begin
        window[ERROR_REACH+p] <= transport_data[p];
      end
    end else if (window_shift) begin
      for (int i = 0; i < WINDOW_SIZE - 1; i++) begin
        window[i] <= window[i+1];
      end
      window[WINDOW_SIZE-1] <= '0;
    end
  end

  // tenth difference, first stage
  logic signed [ERROR_BITS-1:0] center;
  logic signed [ERROR_BITS-1:0] pair [1:ERROR_REACH];
  logic signed [ERROR_BITS-1:0] near_sum;
  logic signed [ERROR_BITS-1:0] far_sum;

  assign center = ERROR_BITS'($signed(window[ERROR_REACH]));

  for (genvar k = 1; k <= ERROR_REACH; k++) begin : g_pair
    assign pair[k] = ERROR_BITS'($signed(window[ERROR_REACH-k])) + ERROR_BITS'($signed(window[ERROR_REACH+k]));
  end

  // The taps (252, -210, 120, -45, 10, -1) are written as shifts, which
  // synthesis maps to a third less area than constant products.
  always_ff @(posedge core_clk) begin
    near_sum <= (center <<< 8) - (center <<< 2) - (pair[1] <<< 8) + (pair[1] <<< 5) + (pair[1] <<< 4) - (pair[1] <<< 1) + (pair[2] <<< 7) - (pair[2] <<< 3);
    far_sum <= (pair[4] <<< 3) + (pair[4] <<< 1) - (pair[3] <<< 5) - (pair[3] <<< 3) - (pair[3] <<< 2) - pair[3] - pair[5];
  end

  // dither
  // A sign-error update on a skewed error drifts, because the mean of the
  // sign times the basis's mean pushes it. Uniform dither of +-512 ahead of
  // the sign removes that bias. The LFSR steps every cycle from its seed.
  localparam logic [15:0] DITHER_SEED = 16'hACE1;

  logic [15:0] dither_state;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dither_state <= DITHER_SEED;
    end else begin
      dither_state <= {dither_state[14:0], dither_state[15] ^ dither_state[13] ^ dither_state[12] ^ dither_state[10]};
    end
  end

  // second stage and sign
  logic signed [ERROR_BITS-1:0] error;
  logic [NUM_TILES-1:0][1:0]    error_code;

  assign error = near_sum + far_sum + ERROR_BITS'($signed(dither_state[9:0]));

  always_ff @(posedge core_clk) begin
    error_code <= {{error[ERROR_BITS-1], |error}, error_code[NUM_TILES-1:1]};
  end

  // stage 26, toward the tiles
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
