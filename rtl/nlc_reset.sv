// Reset pin registers and their carry into the other clock domain
module nlc_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  output logic core_rst,
  output logic tile_rst_n,
  output logic axi_rst,
  output logic axi_open,
  output logic core_rst_axi,
  output logic axi_rst_core
);

  // core reset
  logic core_rst_pin;

  always_ff @(posedge core_clk) begin
    core_rst_pin <= core_rst_n;
  end

  // The tiles get their own register at the level of core_rst, to let the
  // two reset trees be placed and buffered apart.
  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_pin;
    tile_rst_n <= core_rst_pin;
  end

  // AXI reset
  logic axi_rst_pin;

  always_ff @(posedge axi_clk) begin
    axi_rst_pin <= axi_rst_n;
    axi_rst <= !axi_rst_pin;
  end

  // The ready and response valid outputs close one edge before the register
  // block resets. No transfer is then taken at the edge after axi_rst_n is
  // sampled low.
  assign axi_open = axi_rst_pin && !axi_rst;

  // crossings, timed as one core_clk cycle
  always_ff @(posedge axi_clk) begin
    core_rst_axi <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    axi_rst_core <= axi_rst;
  end

endmodule
