// Kernel controller and working copy of the active set.
// The controller runs one store operation at a time: the load after reset, a
// switch when the registered gain state leaves the loaded index, or an AXI
// kernel command. A set change replaces the working copy whole at its install
// edge and keeps the controller busy for 27 more cycles, until the LMS epoch
// restarts. An AXI command is captured whole at its start edge, and an AXI
// reset that clears the register block later cannot change what it does.
module nlc_kernel_ctrl
  import nlc_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst,
  input  logic                                 axi_rst_core,
  input  logic [KERNEL_INDEX_BITS-1:0]         gain_state,
  input  logic                                 kernel_request,
  input  logic                                 kernel_write,
  input  logic [KERNEL_INDEX_BITS-1:0]         kernel_index,
  input  logic [KERNEL_WORD_BITS-1:0]          kernel_staging,
  output logic                                 kernel_done,
  output logic                                 kernel_error,
  output logic [KERNEL_WORD_BITS-1:0]          kernel_read_word,
  output logic                                 status_loaded,
  output logic [KERNEL_INDEX_BITS-1:0]         status_index,
  output logic [KERNEL_INDEX_BITS-1:0]         status_gain,
  output logic [MAX_TERMS*COEF_FULL_BITS-1:0]  working_coef,
  output logic [NUM_RINGS*LAG_BITS-1:0]        working_lag,
  output logic [NUM_TERMS-1:0]                 set_enable,
  output logic [MAX_TERMS-1:0]                 working_enable,
  input  logic                                 lms_pending,
  input  logic                                 lms_epoch_last,
  input  logic                                 lms_commit,
  input  logic [MAX_TERMS*COEF_FULL_BITS-1:0]  lms_coef,
  output logic                                 set_change_busy,
  output logic                                 restart
);

  // Bits 255:240 of a set are always zero, so they are not stored here.
  localparam int SET_BITS = KERNEL_ENABLE_BASE + MAX_TERMS;
  localparam int COEF_FIELD_BITS = MAX_TERMS * COEF_FULL_BITS;
  localparam int SETTLE_CYCLES = 27;

  typedef enum logic [3:0] {
    IDLE,
    LOAD_READ,
    LOAD_INSTALL,
    SWITCH_WRITE_BACK,
    SWITCH_READ,
    SWITCH_INSTALL,
    COMMAND_READ,
    COMMAND_CAPTURE,
    COMMAND_WRITE,
    SETTLE
  } state_t;

  state_t state;
  logic [4:0] settle_count;
  logic loaded;
  logic [KERNEL_INDEX_BITS-1:0] loaded_index;
  logic [KERNEL_INDEX_BITS-1:0] target_index;
  logic [KERNEL_INDEX_BITS-1:0] store_address;
  logic write_to_loaded;
  logic aborted;
  logic [SET_BITS-1:0] working_copy;
  logic [SET_BITS-1:0] data_word;
  logic [KERNEL_WORD_BITS-1:0] read_word;

  // gain pin register
  logic [KERNEL_INDEX_BITS-1:0] gain;

  always_ff @(posedge core_clk) begin
    gain <= gain_state;
  end

  // staged lag check
  logic [NUM_RINGS-1:0] staged_lag_low;

  for (genvar ring = 0; ring < NUM_RINGS; ring++) begin : g_lag_check
    assign staged_lag_low[ring] = kernel_staging[KERNEL_LAG_BASE + LAG_BITS*ring +: LAG_BITS] < LAG_BITS'(MIN_RING_LAG);
  end

  // start decision
  logic start_allowed;
  logic start_load;
  logic start_switch;
  logic start_command;
  logic command_loaded;
  logic command_refused;

  // The LMS boundary is epoch_last gated by set_change_busy, which is low in
  // every cycle the state is IDLE. The start test takes epoch_last alone, so
  // the path from set_change_busy does not leave the controller.
  assign start_allowed = (state == IDLE) && !lms_pending && !lms_epoch_last;
  assign start_load = start_allowed && !loaded;
  assign start_switch = start_allowed && loaded && (gain != loaded_index);

  // A request seen together with an AXI reset starts nothing, because the
  // register block drops it at its next edge.
  assign start_command = start_allowed && loaded && (gain == loaded_index)
                      && kernel_request && !kernel_done && !axi_rst_core;

  assign command_loaded = kernel_index == loaded_index;
  assign command_refused = kernel_write && (|staged_lag_low);

  // operation sequence
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      set_change_busy <= 1'b0;
      settle_count <= '0;
      loaded <= 1'b0;
      loaded_index <= '0;
      target_index <= '0;
      store_address <= '0;
      write_to_loaded <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_load) begin
            state <= LOAD_READ;
            set_change_busy <= 1'b1;
            target_index <= gain;
            store_address <= gain;
          end else if (start_switch) begin
            state <= SWITCH_WRITE_BACK;
            set_change_busy <= 1'b1;
            target_index <= gain;
            store_address <= loaded_index;
          end else if (start_command) begin
            store_address <= kernel_index;
            write_to_loaded <= command_loaded;
            if (kernel_write && !command_refused) begin
              state <= COMMAND_WRITE;
              set_change_busy <= command_loaded;
            end else if (!kernel_write && !command_loaded) begin
              state <= COMMAND_READ;
            end
          end
        end

        LOAD_READ: begin
          state <= LOAD_INSTALL;
        end

        SWITCH_WRITE_BACK: begin
          state <= SWITCH_READ;
          store_address <= target_index;
        end

        SWITCH_READ: begin
          state <= SWITCH_INSTALL;
        end

        LOAD_INSTALL,
        SWITCH_INSTALL: begin
          state <= SETTLE;
          settle_count <= 5'(SETTLE_CYCLES - 1);
          loaded <= 1'b1;
          loaded_index <= target_index;
        end

        COMMAND_READ: begin
          state <= COMMAND_CAPTURE;
        end

        COMMAND_CAPTURE: begin
          state <= IDLE;
        end

        COMMAND_WRITE: begin
          if (write_to_loaded) begin
            state <= SETTLE;
            settle_count <= 5'(SETTLE_CYCLES - 1);
          end else begin
            state <= IDLE;
          end
        end

        SETTLE: begin
          if (settle_count == '0) begin
            state <= IDLE;
            set_change_busy <= 1'b0;
          end else begin
            settle_count <= settle_count - 5'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign restart = (state == SETTLE) && (settle_count == '0);

  // store port
  logic store_enable;
  logic store_write;
  logic [KERNEL_WORD_BITS-1:0] store_data;

  // The chip enable is gated with core_rst as well as the state, because the
  // store must not be touched at an edge where the core is in reset.
  assign store_enable = !core_rst
                     && (state == LOAD_READ
                      || state == SWITCH_WRITE_BACK
                      || state == SWITCH_READ
                      || state == COMMAND_READ
                      || state == COMMAND_WRITE);
  assign store_write = (state == SWITCH_WRITE_BACK) || (state == COMMAND_WRITE);
  assign store_data = KERNEL_WORD_BITS'((state == SWITCH_WRITE_BACK) ? working_copy : data_word);

  nlc_kernel_store u_kernel (
    .clk        (core_clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_data),
    .read_data  (read_word)
  );

  // command data register, staging word in and read word out
  always_ff @(posedge core_clk) begin
    if (start_command && kernel_write) begin
      data_word <= kernel_staging[SET_BITS-1:0];
    end else if (start_command && command_loaded) begin
      data_word <= working_copy;
    end else if (state == COMMAND_CAPTURE) begin
      data_word <= read_word[SET_BITS-1:0];
    end
  end

  assign kernel_read_word = KERNEL_WORD_BITS'(data_word);

  // completion toward the register block
  logic completion;

  assign completion = (start_command && (kernel_write ? command_refused : command_loaded))
                   || (state == COMMAND_CAPTURE)
                   || (state == COMMAND_WRITE);

  // An AXI reset seen at any edge of a command drops its completion. The first
  // command after that reset then gets its own answer.
  always_ff @(posedge core_clk) begin
    if (core_rst || start_command) begin
      aborted <= 1'b0;
    end else if (axi_rst_core) begin
      aborted <= 1'b1;
    end
  end

  // A core reset keeps a completion that the register block has not taken
  // yet, so an operation that finished before the reset gets its own answer.
  always_ff @(posedge core_clk) begin
    if (axi_rst_core) begin
      kernel_done <= 1'b0;
      kernel_error <= 1'b0;
    end else if (!core_rst && completion && (start_command || !aborted)) begin
      kernel_done <= 1'b1;
      kernel_error <= start_command && command_refused;
    end else if (!kernel_request) begin
      kernel_done <= 1'b0;
    end
  end

  // working copy
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      working_copy <= '0;
    end else if (state == LOAD_INSTALL || state == SWITCH_INSTALL) begin
      working_copy <= read_word[SET_BITS-1:0];
    end else if (state == COMMAND_WRITE && write_to_loaded) begin
      working_copy <= data_word;
    end else if (lms_commit) begin
      working_copy[COEF_FIELD_BITS-1:0] <= lms_coef;
    end
  end

  assign working_coef = working_copy[COEF_FIELD_BITS-1:0];
  assign working_lag = working_copy[KERNEL_LAG_BASE +: NUM_RINGS*LAG_BITS];
  assign working_enable = working_copy[KERNEL_ENABLE_BASE +: MAX_TERMS];
  assign set_enable = working_enable[NUM_TERMS-1:0] & {NUM_TERMS{loaded}};

  // status
  assign status_loaded = loaded;
  assign status_index = loaded_index;
  assign status_gain = gain;

endmodule
