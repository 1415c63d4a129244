// Boylebrook-NLC top-level testbench
`timescale 1ns/1ps

module nlc_tb;

  import nlc_pkg::*;

  localparam int MAX_CYCLES = 262144;
  localparam int VECTOR_BITS = 560;
  localparam int LATENCY = 16;
  localparam int PRINT_LIMIT = 20;
  localparam int IN_FLIGHT_DEPTH = 64;
  localparam int WATCHDOG_MARGIN = 100;

  localparam int IN_DATA_BITS = PHASES * SAMPLE_BITS;
  localparam int OUT_DATA_BITS = PHASES * OUT_BITS;

  // vector line, most significant field first
  typedef struct packed {
    logic core_rst_n;
    logic axi_rst_n;
    logic adc_valid;
    logic [IN_DATA_BITS-1:0] adc_data;
    logic peer_in_valid;
    logic [OUT_DATA_BITS-1:0] peer_in_data;
    logic [KERNEL_INDEX_BITS-1:0] gain_state;
    logic [AXI_ADDR_BITS-1:0] s_axi_awaddr;
    logic s_axi_awvalid;
    logic [AXI_DATA_BITS-1:0] s_axi_wdata;
    logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb;
    logic s_axi_wvalid;
    logic s_axi_bready;
    logic [AXI_ADDR_BITS-1:0] s_axi_araddr;
    logic s_axi_arvalid;
    logic s_axi_rready;
  } stimulus_t;

  typedef struct packed {
    logic chan_valid;
    logic [OUT_DATA_BITS-1:0] chan_data;
    logic peer_out_valid;
    logic [OUT_DATA_BITS-1:0] peer_out_data;
    logic s_axi_awready;
    logic s_axi_wready;
    logic s_axi_bvalid;
    logic [1:0] s_axi_bresp;
    logic s_axi_arready;
    logic s_axi_rvalid;
    logic [1:0] s_axi_rresp;
    logic [AXI_DATA_BITS-1:0] s_axi_rdata;
  } response_t;

  typedef struct packed {
    logic [6:0] unused;
    logic check_chan;
    logic check_peer;
    logic check_axi;
    stimulus_t stimulus;
    response_t expected;
  } vector_t;

  // clocks and stimulus
  logic core_clk;
  logic axi_clk;
  stimulus_t drive;

  // design outputs
  wire chan_valid;
  wire [OUT_DATA_BITS-1:0] chan_data;
  wire peer_out_valid;
  wire [OUT_DATA_BITS-1:0] peer_out_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [1:0] s_axi_rresp;
  wire [AXI_DATA_BITS-1:0] s_axi_rdata;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

  nlc_top dut (
    .core_clk(core_clk),
    .core_rst_n(drive.core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(drive.axi_rst_n),
    .adc_data(drive.adc_data),
    .adc_valid(drive.adc_valid),
    .chan_data(chan_data),
    .chan_valid(chan_valid),
    .peer_in_data(drive.peer_in_data),
    .peer_in_valid(drive.peer_in_valid),
    .peer_out_data(peer_out_data),
    .peer_out_valid(peer_out_valid),
    .gain_state(drive.gain_state),
    .s_axi_awaddr(drive.s_axi_awaddr),
    .s_axi_awprot(3'b000),
    .s_axi_awvalid(drive.s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(drive.s_axi_wdata),
    .s_axi_wstrb(drive.s_axi_wstrb),
    .s_axi_wvalid(drive.s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(drive.s_axi_bready),
    .s_axi_araddr(drive.s_axi_araddr),
    .s_axi_arprot(3'b000),
    .s_axi_arvalid(drive.s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(drive.s_axi_rready),
    .scan_en(1'b0),
    .scan_in({TOP_SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // test case
  string test_name;
  real period_ns;
  int period_ps;
  logic [31:0] header [0:1];
  logic [VECTOR_BITS-1:0] vectors [0:MAX_CYCLES-1];
  int cycles;
  int phase;
  int core_edges;
  bit finished;

  // results
  int printed;
  int mismatches;
  int format_errors;
  int latency_errors;
  int idle_errors;
  int handshake_errors;

  // words in flight, by the edge at which each was taken
  int in_flight [0:IN_FLIGHT_DEPTH-1];
  int in_flight_head;
  int in_flight_count;
  bit core_reset_seen;
  int output_words;
  int first_output_edge;
  int last_output_edge;
  int latency_min;
  int latency_max;

  // AXI responses after the previous axi_clk edge
  bit axi_reset_seen;
  logic last_bvalid;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic [1:0] last_rresp;
  logic [AXI_DATA_BITS-1:0] last_rdata;

  task automatic report(input string kind, input string text);
    if (printed < PRINT_LIMIT)
      $display("%s %s", kind, text);
    printed++;
  endtask

  task automatic compare(input int cycle, input string name, input logic [OUT_DATA_BITS-1:0] expected, input logic [OUT_DATA_BITS-1:0] got);
    if (got !== expected) begin
      mismatches++;
      report("MISMATCH", $sformatf("cycle %0d %s expected %0h got %0h", cycle, name, expected, got));
    end
  endtask

  task automatic compare_line(input int cycle, input vector_t line);
    response_t expected;
    expected = line.expected;

    if (line.check_chan) begin
      compare(cycle, "chan_valid", expected.chan_valid, chan_valid);
      compare(cycle, "chan_data", expected.chan_data, chan_data);
    end

    if (line.check_peer) begin
      compare(cycle, "peer_out_valid", expected.peer_out_valid, peer_out_valid);
      compare(cycle, "peer_out_data", expected.peer_out_data, peer_out_data);
    end

    if (line.check_axi) begin
      compare(cycle, "s_axi_awready", expected.s_axi_awready, s_axi_awready);
      compare(cycle, "s_axi_wready", expected.s_axi_wready, s_axi_wready);
      compare(cycle, "s_axi_arready", expected.s_axi_arready, s_axi_arready);
      compare(cycle, "s_axi_bvalid", expected.s_axi_bvalid, s_axi_bvalid);
      compare(cycle, "s_axi_rvalid", expected.s_axi_rvalid, s_axi_rvalid);
      if (expected.s_axi_bvalid)
        compare(cycle, "s_axi_bresp", expected.s_axi_bresp, s_axi_bresp);
      if (expected.s_axi_rvalid) begin
        compare(cycle, "s_axi_rresp", expected.s_axi_rresp, s_axi_rresp);
        compare(cycle, "s_axi_rdata", expected.s_axi_rdata, s_axi_rdata);
      end
    end
  endtask

  // The top is in reset at edge c when core_rst_n was sampled low at edge
  // c-2, and a reset drops every word in flight. Edges before 2 have no
  // known reset state, so nothing is taken or judged there.
  task automatic track_words(input int cycle, input vector_t line);
    vector_t earlier;
    bit in_reset;
    int taken;
    int latency;

    in_reset = 1'b1;
    if (cycle >= 2) begin
      earlier = vectors[cycle-2];
      in_reset = !earlier.stimulus.core_rst_n;
      if (in_reset)
        core_reset_seen = 1'b1;
    end
    if (in_reset)
      in_flight_count = 0;

    if (core_reset_seen) begin
      if (chan_valid !== 1'b0 && chan_valid !== 1'b1) begin
        latency_errors++;
        report("LATENCY", $sformatf("cycle %0d chan_valid unknown", cycle));
      end

      if (chan_valid === 1'b0 && chan_data !== '0) begin
        idle_errors++;
        report("IDLE", $sformatf("cycle %0d chan_data %0h while chan_valid is low", cycle, chan_data));
      end

      if (chan_valid === 1'b1) begin
        if (output_words == 0)
          first_output_edge = cycle;
        last_output_edge = cycle;
        output_words++;

        if (in_flight_count == 0) begin
          latency_errors++;
          report("LATENCY", $sformatf("cycle %0d chan_valid with no word in flight", cycle));
        end else begin
          taken = in_flight[in_flight_head];
          in_flight_head = (in_flight_head + 1) % IN_FLIGHT_DEPTH;
          in_flight_count--;
          latency = cycle - taken;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (latency != LATENCY) begin
            latency_errors++;
            report("LATENCY", $sformatf("cycle %0d word taken at edge %0d out after %0d edges", cycle, taken, latency));
          end
        end
      end else if (in_flight_count > 0 && cycle - in_flight[in_flight_head] == LATENCY) begin
        latency_errors++;
        report("LATENCY", $sformatf("cycle %0d word taken at edge %0d missing", cycle, in_flight[in_flight_head]));
      end
    end

    if (!in_reset && line.stimulus.adc_valid) begin
      if (in_flight_count == IN_FLIGHT_DEPTH) begin
        latency_errors++;
        report("LATENCY", $sformatf("cycle %0d more than %0d words in flight", cycle, IN_FLIGHT_DEPTH));
        in_flight_count = 0;
      end
      in_flight[(in_flight_head + in_flight_count) % IN_FLIGHT_DEPTH] = cycle;
      in_flight_count++;
    end
  endtask

  // The register block is in reset at axi_clk edge c when axi_rst_n was
  // sampled low two axi_clk edges earlier, and may drop a response then.
  // Its response valids already close at the edge that samples axi_rst_n
  // low, together with the ready outputs.
  task automatic track_handshake(input int cycle, input vector_t line);
    vector_t earlier;
    bit in_reset;
    bit closing;

    if (cycle % 2 != phase)
      return;

    in_reset = 1'b1;
    if (cycle >= 4) begin
      earlier = vectors[cycle-4];
      in_reset = !earlier.stimulus.axi_rst_n;
      if (in_reset)
        axi_reset_seen = 1'b1;
    end

    closing = !line.stimulus.axi_rst_n;

    if (axi_reset_seen && !in_reset && !closing) begin
      if (last_bvalid === 1'b1 && !line.stimulus.s_axi_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp)) begin
        handshake_errors++;
        report("HANDSHAKE", $sformatf("cycle %0d write response changed before bready", cycle));
      end
      if (last_rvalid === 1'b1 && !line.stimulus.s_axi_rready && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata)) begin
        handshake_errors++;
        report("HANDSHAKE", $sformatf("cycle %0d read response changed before rready", cycle));
      end
    end

    last_bvalid = s_axi_bvalid;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
  endtask

  task automatic apply(input int cycle);
    vector_t line;
    line = vectors[cycle];
    drive = line.stimulus;
  endtask

  task automatic finish_run(input string problem);
    int failures;
    real throughput;

    if (finished)
      return;
    finished = 1'b1;

    failures = mismatches + format_errors + latency_errors + idle_errors + handshake_errors;
    if (core_edges > 0)
      $display("bench %s: %0d of %0d cycles, %0d mismatches, %0d format, %0d latency, %0d idle, %0d handshake errors",
               test_name, core_edges, cycles, mismatches, format_errors, latency_errors, idle_errors, handshake_errors);

    if (output_words > 0) begin
      throughput = PHASES * output_words / ((last_output_edge - first_output_edge + 1) * period_ps / 1000.0);
      $display("bench %s: %0d output words, latency %0d to %0d edges, %0.4f GS/s",
               test_name, output_words, latency_min, latency_max, throughput);
      if (test_name == "workload") begin
        $display("FIGURE throughput_gsps %0.4f", throughput);
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end

    if (problem != "")
      $display("BENCH FAIL %s", problem);
    else if (failures > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic load_case(output string problem);
    vector_t line;
    problem = "";

    if ($bits(vector_t) != VECTOR_BITS) begin
      problem = "vector layout does not match the package sizes";
      return;
    end

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      problem = "no +test=NAME";
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2) begin
      problem = "period too short";
      return;
    end

    // header
    header[0] = '0;
    header[1] = '1;
    $readmemh({"tests/cases/", test_name, ".hdr"}, header);
    if ($isunknown(header[0]) || header[0] == 0 || header[0] > MAX_CYCLES) begin
      problem = $sformatf("cycle count %0h not in 1 to %0d", header[0], MAX_CYCLES);
      return;
    end
    if ($isunknown(header[1]) || header[1] > 1) begin
      problem = $sformatf("divider phase %0h not 0 or 1", header[1]);
      return;
    end
    cycles = header[0];
    phase = header[1];

    // vectors
    // The all-ones sentinel in the last line shows a missing or short file,
    // because every real line has its unused bits at zero.
    vectors[cycles-1] = '1;
    $readmemh({"tests/cases/", test_name, ".vec"}, vectors, 0, cycles - 1);
    line = vectors[cycles-1];
    if ($isunknown(line.unused) || line.unused != 0)
      problem = $sformatf("fewer than %0d lines in %s.vec", cycles, test_name);
  endtask

  // clocks
  // Both clocks change in this one process, so every axi_clk edge falls in
  // the same time step as its core_clk edge and the domains never race.
  task automatic run_clocks();
    int high_ps;
    int low_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 0.001);
      core_clk = 1'b1;
      axi_clk = (core_edges % 2 == phase);
      core_edges++;
      #(high_ps * 0.001);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_watchdog();
    #((cycles + WATCHDOG_MARGIN) * period_ps * 0.001);
    finish_run($sformatf("watchdog after %0d of %0d cycles", core_edges, cycles));
  endtask

  initial begin
    string problem;
    vector_t line;

    core_clk = 1'b0;
    axi_clk = 1'b0;
    drive = '0;
    test_name = "";
    period_ns = 0.941;
    period_ps = 941;
    cycles = 0;
    phase = 0;
    core_edges = 0;
    finished = 1'b0;
    printed = 0;
    mismatches = 0;
    format_errors = 0;
    latency_errors = 0;
    idle_errors = 0;
    handshake_errors = 0;
    in_flight_head = 0;
    in_flight_count = 0;
    core_reset_seen = 1'b0;
    output_words = 0;
    first_output_edge = 0;
    last_output_edge = 0;
    latency_min = MAX_CYCLES;
    latency_max = 0;
    axi_reset_seen = 1'b0;
    last_bvalid = 1'b0;
    last_bresp = 2'b00;
    last_rvalid = 1'b0;
    last_rresp = 2'b00;
    last_rdata = '0;

    load_case(problem);

    if (problem != "") begin
      finish_run(problem);
    end else begin
      apply(0);
      fork
        run_clocks();
        run_watchdog();
      join_none

      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge core_clk);
        line = vectors[cycle];
        if ($isunknown(line) || line.unused != 0) begin
          format_errors++;
          report("FORMAT", $sformatf("cycle %0d line is not a valid vector", cycle));
        end
        compare_line(cycle, line);
        track_words(cycle, line);
        track_handshake(cycle, line);
        if (cycle + 1 < cycles)
          apply(cycle + 1);
      end

      finish_run("");
    end
  end

endmodule
