// LMS reduction and coefficient update.
// A 10-bit counter marks an epoch boundary every 1,024 cycles unless a set
// change holds it off, and a restart after a set change zeroes it. After a
// boundary the tiles are read one term per cycle, the eight snapshots of a
// term are summed in two stages, shifted right by CTRL.STEP and added to the
// coefficient with saturation. All updated coefficients commit to the working
// copy together at the sixteenth edge after the boundary.
module nlc_lms
  import nlc_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst,
  input  logic                                 set_change_busy,
  input  logic                                 restart,
  input  logic                                 ctrl_adapt,
  input  logic [STEP_BITS-1:0]                 ctrl_step,
  input  logic [MAX_TERMS*COEF_FULL_BITS-1:0]  working_coef,
  input  logic [MAX_TERMS-1:0]                 working_enable,
  output logic                                 lms_pending,
  output logic                                 lms_epoch_last,
  output logic                                 lms_commit,
  output logic [MAX_TERMS*COEF_FULL_BITS-1:0]  lms_coef,
  output logic                                 lms_epoch,
  output logic                                 lms_sample,
  output logic                                 lms_adapt,
  output logic [2:0]                           lms_term,
  input  logic [NUM_TILES*ACC_BITS-1:0]        lms_snapshot
);

  localparam int EPOCH_BITS = 10;
  localparam int SAMPLE_SPACING = 16;
  localparam int HALF_SUM_BITS = ACC_BITS + 2;
  localparam int SUM_BITS = ACC_BITS + 3;

  // The snapshot of term k is captured at readout step k+3 and takes four
  // more registers to reach its update register.
  localparam int SHIFT_STEP = 6;
  localparam int UPDATE_STEP = 7;
  localparam int COMMIT_STEP = 15;

  // epoch counter
  logic [EPOCH_BITS-1:0] epoch_count;
  logic epoch_last;

  // epoch_last is high while the counter holds 1023. We decode it a cycle
  // early to keep the wide compare off the kernel controller's start path.
  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      epoch_count <= '0;
      epoch_last <= 1'b0;
    end else begin
      epoch_count <= epoch_count + 1'b1;
      epoch_last <= epoch_count == EPOCH_BITS'((1 << EPOCH_BITS) - 2);
    end
  end

  logic lms_boundary;

  assign lms_boundary = epoch_last && !set_change_busy;
  assign lms_epoch_last = epoch_last;

  // readout sequence
  logic [3:0] readout_step;
  logic [STEP_BITS-1:0] step_shift;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lms_pending <= 1'b0;
      readout_step <= '0;
      step_shift <= '0;
      lms_term <= '0;
    end else begin
      if (lms_boundary) begin
        lms_pending <= 1'b1;
        step_shift <= ctrl_step;
      end else if (lms_commit) begin
        lms_pending <= 1'b0;
      end

      if (lms_pending) begin
        readout_step <= readout_step + 4'd1;
      end

      if (lms_pending && !readout_step[3]) begin
        lms_term <= readout_step[2:0];
      end
    end
  end

  assign lms_commit = lms_pending && (readout_step == 4'(COMMIT_STEP));

  // sample counter
  // One word in sixteen is sampled for the accumulators, so that one error
  // filter serves all eight phases. The counter runs through restarts, which
  // keeps the sampled words exactly 16 cycles apart. lms_sample marks the
  // word at stage 10.
  logic [$clog2(SAMPLE_SPACING)-1:0] sample_count;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 1'b1;
    end
  end

  // tile controls
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lms_epoch <= 1'b0;
      lms_sample <= 1'b0;
      lms_adapt <= 1'b0;
    end else begin
      lms_epoch <= lms_boundary || restart;
      lms_sample <= sample_count == '0;
      lms_adapt <= ctrl_adapt;
    end
  end

  // snapshot capture
  logic signed [ACC_BITS-1:0] snapshot [NUM_TILES];

  always_ff @(posedge core_clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      snapshot[tile] <= lms_snapshot[ACC_BITS*tile +: ACC_BITS];
    end
  end

  // sum over the tiles
  // Tile k and tile k+4 share a column of the floorplan, so each half sum
  // takes the two columns of one half of the die, west or east, and its
  // inputs come from nearby tiles.
  logic signed [HALF_SUM_BITS-1:0] half_sum [2];
  logic signed [SUM_BITS-1:0] term_sum;

  always_ff @(posedge core_clk) begin
    half_sum[0] <= HALF_SUM_BITS'(snapshot[0]) + HALF_SUM_BITS'(snapshot[1]) + HALF_SUM_BITS'(snapshot[4]) + HALF_SUM_BITS'(snapshot[5]);
    half_sum[1] <= HALF_SUM_BITS'(snapshot[2]) + HALF_SUM_BITS'(snapshot[3]) + HALF_SUM_BITS'(snapshot[6]) + HALF_SUM_BITS'(snapshot[7]);
    term_sum <= SUM_BITS'(half_sum[0]) + SUM_BITS'(half_sum[1]);
  end

  // step shift and coefficient operand
  logic signed [SUM_BITS-1:0] shifted_sum;
  logic signed [COEF_FULL_BITS-1:0] coef_operand;
  logic [2:0] shift_term;

  assign shift_term = 3'(readout_step - 4'(SHIFT_STEP));

  always_ff @(posedge core_clk) begin
    shifted_sum <= term_sum >>> step_shift;
    coef_operand <= working_coef[COEF_FULL_BITS*shift_term +: COEF_FULL_BITS];
  end

  // saturating update
  logic signed [SUM_BITS:0] update_sum;
  logic update_overflow;
  logic [COEF_FULL_BITS-1:0] update_value;

  assign update_sum = (SUM_BITS+1)'(coef_operand) + (SUM_BITS+1)'(shifted_sum);
  assign update_overflow = (update_sum[SUM_BITS:COEF_FULL_BITS-1] != '0) && (update_sum[SUM_BITS:COEF_FULL_BITS-1] != '1);

  assign update_value = !update_overflow ? update_sum[COEF_FULL_BITS-1:0]
                      : update_sum[SUM_BITS] ? {1'b1, {(COEF_FULL_BITS-1){1'b0}}}
                      : {1'b0, {(COEF_FULL_BITS-1){1'b1}}};

  // updated coefficients, held until the commit
  for (genvar term = 0; term < MAX_TERMS; term++) begin : g_update
    if (term < NUM_TERMS) begin : g_adapted
      logic [COEF_FULL_BITS-1:0] updated_coef;

      always_ff @(posedge core_clk) begin
        if (lms_pending && readout_step == 4'(UPDATE_STEP + term)) begin
          updated_coef <= working_enable[term] ? update_value : coef_operand;
        end
      end

      assign lms_coef[COEF_FULL_BITS*term +: COEF_FULL_BITS] = updated_coef;
    end else begin : g_fixed
      assign lms_coef[COEF_FULL_BITS*term +: COEF_FULL_BITS] = working_coef[COEF_FULL_BITS*term +: COEF_FULL_BITS];
    end
  end

endmodule
