// Output collect, transport and output registers (stages 14 to 16)
module nlc_output
  import nlc_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst,
  input  logic [NUM_TILES-1:0][OUT_BITS-1:0] tile_data,
  input  logic [NUM_TILES-1:0]               tile_valid,
  output logic [NUM_TILES-1:0][OUT_BITS-1:0] collect_data,
  output logic [NUM_TILES-1:0]               collect_valid,
  output logic [NUM_TILES-1:0][OUT_BITS-1:0] transport_data,
  output logic                               transport_valid,
  output logic [NUM_TILES-1:0][OUT_BITS-1:0] chan_data,
  output logic                               chan_valid
);

  // stage 14 collect

  always_ff @(posedge core_clk) begin
    collect_data <= tile_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      collect_valid <= '0;
    end else begin
      collect_valid <= tile_valid;
    end
  end

  // stage 15 transport

  always_ff @(posedge core_clk) begin
    transport_data <= collect_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= &collect_valid;
    end
  end

  // stage 16 output
  // We mask the data with the outgoing valid, because a core reset drops the
  // valid bits in flight but not their data, and the tiles clear out_data one
  // cycle after out_valid.
  logic release_word;

  assign release_word = transport_valid && !core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      chan_valid <= 1'b0;
    end else begin
      chan_valid <= transport_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (release_word) begin
      chan_data <= transport_data;
    end else begin
      chan_data <= '0;
    end
  end

endmodule
