// AXI4-Lite register block on axi_clk.
// The slave holds one write and one read at a time. A write is carried out at
// the axi_clk edge after both its address and data are held, and a KCMD write
// then raises kernel_request toward the core and answers only once the core
// completes it. The core signals are registers in the core_clk domain, timed
// as one core_clk cycle to the edge that uses them.
module nlc_axi_regs
  import nlc_pkg::*;
  import nlc_top_pkg::*;
(
  input  logic                                        axi_clk,
  input  logic                                        axi_rst,
  input  logic                                        axi_open,
  input  logic                                        core_rst_axi,
  input  logic [AXI_ADDR_BITS-1:0]                    s_axi_awaddr,
  input  logic [2:0]                                  s_axi_awprot,
  input  logic                                        s_axi_awvalid,
  output logic                                        s_axi_awready,
  input  logic [AXI_DATA_BITS-1:0]                    s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]                  s_axi_wstrb,
  input  logic                                        s_axi_wvalid,
  output logic                                        s_axi_wready,
  output logic [1:0]                                  s_axi_bresp,
  output logic                                        s_axi_bvalid,
  input  logic                                        s_axi_bready,
  input  logic [AXI_ADDR_BITS-1:0]                    s_axi_araddr,
  input  logic [2:0]                                  s_axi_arprot,
  input  logic                                        s_axi_arvalid,
  output logic                                        s_axi_arready,
  output logic [AXI_DATA_BITS-1:0]                    s_axi_rdata,
  output logic [1:0]                                  s_axi_rresp,
  output logic                                        s_axi_rvalid,
  input  logic                                        s_axi_rready,
  output logic [NUM_TERMS*FACTORS*SELECT_BITS-1:0]    cfg_select,
  output logic [NUM_TERMS-1:0]                        cfg_order,
  output logic                                        ctrl_correct,
  output logic                                        ctrl_adapt,
  output logic [STEP_BITS-1:0]                        ctrl_step,
  output logic [ERROR_SECTIONS*ERROR_A_BITS-1:0]      error_filter,
  output logic                                        kernel_request,
  output logic                                        kernel_write,
  output logic [KERNEL_INDEX_BITS-1:0]                kernel_index,
  output logic [KERNEL_WORD_BITS-1:0]                 kernel_staging,
  input  logic                                        kernel_done,
  input  logic                                        kernel_error,
  input  logic [KERNEL_WORD_BITS-1:0]                 kernel_read_word,
  input  logic                                        status_loaded,
  input  logic [KERNEL_INDEX_BITS-1:0]                status_index,
  input  logic [KERNEL_INDEX_BITS-1:0]                status_gain
);

  localparam int WORD_ADDR_BITS = AXI_ADDR_BITS - 2;
  localparam int STROBE_BITS = AXI_DATA_BITS / 8;

  // word addresses
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_ID = 10'h000;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_CTRL = 10'h001;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_STATUS = 10'h002;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_EFILT = 10'h003;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_TERM = 10'h004;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_KCOEF = 10'h010;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_KLAG = 10'h018;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_KEN = 10'h01C;
  localparam logic [WORD_ADDR_BITS-1:0] ADDR_KCMD = 10'h020;

  localparam logic [AXI_DATA_BITS-1:0] ID_VALUE = {16'h4E4C, 8'(NUM_TERMS), 8'h01};

  // every section of the error filter at a = 2, the tenth difference
  localparam logic [ERROR_SECTIONS*ERROR_A_BITS-1:0] EFILT_RESET = {ERROR_SECTIONS{ERROR_A_BITS'(8)}};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [AXI_DATA_BITS-1:0] merge_bytes(
    input logic [AXI_DATA_BITS-1:0] old_word,
    input logic [AXI_DATA_BITS-1:0] new_word,
    input logic [STROBE_BITS-1:0]   strobe
  );
    for (int lane = 0; lane < STROBE_BITS; lane++) begin
      merge_bytes[8*lane +: 8] = strobe[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
    end
  endfunction

  // register fields
  logic [NUM_TERMS-1:0][FACTORS-1:0][SELECT_BITS-1:0] term_select;
  logic [NUM_TERMS-1:0] term_order;
  logic [MAX_TERMS-1:0][COEF_FULL_BITS-1:0] staged_coef;
  logic [NUM_RINGS-1:0][LAG_BITS-1:0] staged_lag;
  logic [MAX_TERMS-1:0] staged_enable;

  // register images as read
  logic [AXI_DATA_BITS-1:0] ctrl_image;
  logic [AXI_DATA_BITS-1:0] efilt_image;
  logic [AXI_DATA_BITS-1:0] status_image;
  logic [AXI_DATA_BITS-1:0] kcmd_image;
  logic [AXI_DATA_BITS-1:0] ken_image;
  logic [MAX_TERMS-1:0][AXI_DATA_BITS-1:0] term_image;
  logic [MAX_TERMS-1:0][AXI_DATA_BITS-1:0] coef_image;
  logic [NUM_RINGS-1:0][AXI_DATA_BITS-1:0] lag_image;

  assign ctrl_image = {19'b0, ctrl_step, 6'b0, ctrl_adapt, ctrl_correct};
  assign efilt_image = AXI_DATA_BITS'(error_filter);
  assign status_image = {10'b0, status_gain, 2'b0, status_index, 7'b0, status_loaded};
  assign kcmd_image = {23'b0, kernel_write, 2'b0, kernel_index};
  assign ken_image = {24'b0, staged_enable};

  for (genvar term = 0; term < MAX_TERMS; term++) begin : g_term_image
    if (term < NUM_TERMS) begin : g_present
      assign term_image[term] = {7'b0, term_order[term],
                                 3'b0, term_select[term][2],
                                 3'b0, term_select[term][1],
                                 3'b0, term_select[term][0]};
    end else begin : g_absent
      assign term_image[term] = '0;
    end

    assign coef_image[term] = {8'b0, staged_coef[term]};
  end

  for (genvar ring = 0; ring < NUM_RINGS; ring++) begin : g_lag_image
    assign lag_image[ring] = {22'b0, staged_lag[ring]};
  end

  // write channel
  logic write_address_held;
  logic write_data_held;
  logic write_busy;
  logic [WORD_ADDR_BITS-1:0] write_address;
  logic [AXI_DATA_BITS-1:0] write_data;
  logic [STROBE_BITS-1:0] write_strobe;

  assign s_axi_awready = axi_open && !write_address_held;
  assign s_axi_wready = axi_open && !write_data_held;

  logic carry_out;

  assign carry_out = write_address_held && write_data_held && !write_busy;

  // write decode
  logic write_ctrl;
  logic write_efilt;
  logic write_kcmd;
  logic write_ken;
  logic write_mapped;
  logic [MAX_TERMS-1:0] write_term;
  logic [MAX_TERMS-1:0] write_coef;
  logic [NUM_RINGS-1:0] write_lag;

  assign write_ctrl = write_address == ADDR_CTRL;
  assign write_efilt = write_address == ADDR_EFILT;
  assign write_kcmd = write_address == ADDR_KCMD;
  assign write_ken = write_address == ADDR_KEN;

  for (genvar term = 0; term < MAX_TERMS; term++) begin : g_write_term
    assign write_term[term] = write_address == ADDR_TERM + WORD_ADDR_BITS'(term);
    assign write_coef[term] = write_address == ADDR_KCOEF + WORD_ADDR_BITS'(term);
  end

  for (genvar ring = 0; ring < NUM_RINGS; ring++) begin : g_write_lag
    assign write_lag[ring] = write_address == ADDR_KLAG + WORD_ADDR_BITS'(ring);
  end

  assign write_mapped = write_ctrl || write_efilt || write_ken || (|write_term) || (|write_coef) || (|write_lag);

  // merged write words
  logic [AXI_DATA_BITS-1:0] ctrl_merged;
  logic [AXI_DATA_BITS-1:0] efilt_merged;
  logic [AXI_DATA_BITS-1:0] kcmd_merged;
  logic [AXI_DATA_BITS-1:0] ken_merged;
  logic [NUM_TERMS-1:0][AXI_DATA_BITS-1:0] term_merged;
  logic [MAX_TERMS-1:0][AXI_DATA_BITS-1:0] coef_merged;
  logic [NUM_RINGS-1:0][AXI_DATA_BITS-1:0] lag_merged;

  assign ctrl_merged = merge_bytes(ctrl_image, write_data, write_strobe);
  assign efilt_merged = merge_bytes(efilt_image, write_data, write_strobe);
  assign kcmd_merged = merge_bytes(kcmd_image, write_data, write_strobe);
  assign ken_merged = merge_bytes(ken_image, write_data, write_strobe);

  for (genvar term = 0; term < NUM_TERMS; term++) begin : g_merge_term
    assign term_merged[term] = merge_bytes(term_image[term], write_data, write_strobe);
  end

  for (genvar term = 0; term < MAX_TERMS; term++) begin : g_merge_coef
    assign coef_merged[term] = merge_bytes(coef_image[term], write_data, write_strobe);
  end

  for (genvar ring = 0; ring < NUM_RINGS; ring++) begin : g_merge_lag
    assign lag_merged[ring] = merge_bytes(lag_image[ring], write_data, write_strobe);
  end

  // response valids
  // Both close with the ready outputs, one edge before the registers behind
  // them reset, so no response is handed over after axi_rst_n is sampled low.
  logic write_response_valid;
  logic read_response_valid;

  assign s_axi_bvalid = write_response_valid && axi_open;
  assign s_axi_rvalid = read_response_valid && axi_open;

  // kernel completion
  logic kernel_complete;
  logic read_completes;

  assign kernel_complete = kernel_request && (core_rst_axi || kernel_done);
  assign read_completes = kernel_request && kernel_done && !kernel_write;

  // write handshake and response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_busy <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
      kernel_request <= 1'b0;
      write_response_valid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
        write_address <= s_axi_awaddr[AXI_ADDR_BITS-1:2];
      end

      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end

      if (carry_out) begin
        write_busy <= 1'b1;
        if (write_kcmd && !core_rst_axi) begin
          kernel_request <= 1'b1;
        end else begin
          write_response_valid <= 1'b1;
          s_axi_bresp <= (write_mapped && !write_kcmd) ? RESP_OKAY : RESP_SLVERR;
        end
      end

      if (kernel_complete) begin
        kernel_request <= 1'b0;
        write_response_valid <= 1'b1;
        s_axi_bresp <= (!kernel_done || kernel_error) ? RESP_SLVERR : RESP_OKAY;
      end

      if (s_axi_bvalid && s_axi_bready) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        write_busy <= 1'b0;
        write_response_valid <= 1'b0;
      end
    end
  end

  // control register
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_correct <= 1'b0;
      ctrl_adapt <= 1'b0;
      ctrl_step <= '0;
    end else if (carry_out && write_ctrl) begin
      ctrl_correct <= ctrl_merged[0];
      ctrl_adapt <= ctrl_merged[1];
      ctrl_step <= ctrl_merged[12:8];
    end
  end

  // error filter register
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      error_filter <= EFILT_RESET;
    end else if (carry_out && write_efilt) begin
      error_filter <= efilt_merged[ERROR_SECTIONS*ERROR_A_BITS-1:0];
    end
  end

  // term registers
  for (genvar term = 0; term < NUM_TERMS; term++) begin : g_term_register
    always_ff @(posedge axi_clk) begin
      if (axi_rst) begin
        term_select[term] <= '0;
        term_order[term] <= 1'b0;
      end else if (carry_out && write_term[term]) begin
        term_select[term][0] <= term_merged[term][4:0];
        term_select[term][1] <= term_merged[term][12:8];
        term_select[term][2] <= term_merged[term][20:16];
        term_order[term] <= term_merged[term][24];
      end
    end
  end

  // staging word, loaded whole when a kernel read completes
  for (genvar term = 0; term < MAX_TERMS; term++) begin : g_staged_coef
    always_ff @(posedge axi_clk) begin
      if (axi_rst) begin
        staged_coef[term] <= '0;
      end else if (read_completes) begin
        staged_coef[term] <= kernel_read_word[COEF_FULL_BITS*term +: COEF_FULL_BITS];
      end else if (carry_out && write_coef[term]) begin
        staged_coef[term] <= coef_merged[term][COEF_FULL_BITS-1:0];
      end
    end
  end

  for (genvar ring = 0; ring < NUM_RINGS; ring++) begin : g_staged_lag
    always_ff @(posedge axi_clk) begin
      if (axi_rst) begin
        staged_lag[ring] <= '0;
      end else if (read_completes) begin
        staged_lag[ring] <= kernel_read_word[KERNEL_LAG_BASE + LAG_BITS*ring +: LAG_BITS];
      end else if (carry_out && write_lag[ring]) begin
        staged_lag[ring] <= lag_merged[ring][LAG_BITS-1:0];
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      staged_enable <= '0;
    end else if (read_completes) begin
      staged_enable <= kernel_read_word[KERNEL_ENABLE_BASE +: MAX_TERMS];
    end else if (carry_out && write_ken) begin
      staged_enable <= ken_merged[MAX_TERMS-1:0];
    end
  end

  // kernel command register
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      kernel_write <= 1'b0;
      kernel_index <= '0;
    end else if (carry_out && write_kcmd) begin
      kernel_write <= kcmd_merged[8];
      kernel_index <= kcmd_merged[KERNEL_INDEX_BITS-1:0];
    end
  end

  // configuration toward the core
  for (genvar term = 0; term < NUM_TERMS; term++) begin : g_cfg
    for (genvar factor = 0; factor < FACTORS; factor++) begin : g_factor
      assign cfg_select[FACTORS*SELECT_BITS*term + SELECT_BITS*factor +: SELECT_BITS] = term_select[term][factor];
    end
  end

  assign cfg_order = term_order;
  assign kernel_staging = {16'b0, staged_enable, staged_lag, staged_coef};

  // read decode
  logic [WORD_ADDR_BITS-1:0] read_address;
  logic [AXI_DATA_BITS-1:0] read_image;
  logic read_mapped;
  logic read_status;
  logic [WORD_ADDR_BITS-1:0] term_offset;

  assign term_offset = read_address - ADDR_TERM;

  always_comb begin
    read_image = '0;
    read_mapped = 1'b1;
    read_status = 1'b0;
    if (read_address == ADDR_ID) begin
      read_image = ID_VALUE;
    end else if (read_address == ADDR_CTRL) begin
      read_image = ctrl_image;
    end else if (read_address == ADDR_EFILT) begin
      read_image = efilt_image;
    end else if (read_address == ADDR_STATUS) begin
      read_image = status_image;
      read_status = 1'b1;
    end else if (read_address == ADDR_KEN) begin
      read_image = ken_image;
    end else if (read_address == ADDR_KCMD) begin
      read_image = kcmd_image;
    end else if (term_offset < WORD_ADDR_BITS'(MAX_TERMS)) begin
      read_image = term_image[term_offset[2:0]];
    end else if (read_address[WORD_ADDR_BITS-1:3] == ADDR_KCOEF[WORD_ADDR_BITS-1:3]) begin
      read_image = coef_image[read_address[2:0]];
    end else if (read_address[WORD_ADDR_BITS-1:2] == ADDR_KLAG[WORD_ADDR_BITS-1:2]) begin
      read_image = lag_image[read_address[1:0]];
    end else begin
      read_mapped = 1'b0;
    end
  end

  // read channel
  logic read_busy;

  assign s_axi_arready = axi_open && !read_busy;

  // While the core is in reset a STATUS read answers SLVERR and reads zero,
  // because the core registers behind it are being cleared.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_busy <= 1'b0;
      read_address <= '0;
      read_response_valid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        read_busy <= 1'b1;
        read_address <= s_axi_araddr[AXI_ADDR_BITS-1:2];
      end

      if (read_busy && !read_response_valid) begin
        read_response_valid <= 1'b1;
        if (!read_mapped || (read_status && core_rst_axi)) begin
          s_axi_rdata <= '0;
          s_axi_rresp <= RESP_SLVERR;
        end else begin
          s_axi_rdata <= read_image;
          s_axi_rresp <= RESP_OKAY;
        end
      end

      if (s_axi_rvalid && s_axi_rready) begin
        read_busy <= 1'b0;
        read_response_valid <= 1'b0;
      end
    end
  end

endmodule
