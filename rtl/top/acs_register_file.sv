module acs_register_file
  import acs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,

  input  logic                                        request_toggle,
  input  logic [9:0]                                  request_address,
  input  logic                                        request_write,
  input  logic [31:0]                                 request_data,
  output logic                                        acknowledge_toggle,
  output logic [31:0]                                 response_data,
  output logic                                        response_error,

  input  logic                                        apb_reset_flag,
  input  logic                                        core_reset_seen,
  output logic                                        core_reset_flag,
  output logic                                        apb_reset_seen,

  input  logic [CHANNELS-1:0]                         status_aligned,
  input  logic [CHANNELS-1:0]                         status_marker_error,
  input  logic [CHANNELS-1:0]                         status_block_drop,
  input  logic [CHANNELS-1:0]                         status_ring_overrun,
  input  logic [CHANNELS-1:0]                         status_busy,
  input  logic [CHANNELS-1:0]                         status_block_end,

  input  logic [CHANNELS-1:0]                         dump_dropped,
  input  logic [CHANNELS-1:0][15:0]                   sequence_next,
  input  logic [CHANNELS-1:0][INTEGRATION_BITS-1:0]   blocks_done,

  output logic [CHANNELS-1:0]                         channel_enable,
  output logic [INTEGRATION_BITS-1:0]                 integration_blocks
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_PARAM = 10'h001;
  localparam logic [9:0] ADDRESS_CTRL = 10'h002;
  localparam logic [9:0] ADDRESS_INTEG = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [5:0] ADDRESS_CHANNELS = 6'h04;
  localparam logic [31:0] PARAM_VALUE = {12'b0, 4'(CHANNELS), 16'(LAGS)};

  logic                                  request_sync;
  logic                                  apb_reset_sync;
  logic                                  reset_echo;
  logic                                  handshake_hold;

  logic                                  command_valid;
  logic [9:0]                            command_address;
  logic                                  command_write;
  logic [31:0]                           command_data;
  logic [1:0]                            command_channel;
  logic                                  command_in_channels;
  logic                                  write_ctrl;
  logic                                  write_integ;
  logic                                  write_status;
  logic [31:0]                           read_value;
  logic                                  read_error;
  logic                                  write_error;

  logic [CHANNELS-1:0]                   aligned;
  logic [CHANNELS-1:0]                   marker_error_event;
  logic [CHANNELS-1:0]                   block_drop_event;
  logic [CHANNELS-1:0]                   ring_overrun_event;
  logic [CHANNELS-1:0]                   busy;
  logic [CHANNELS-1:0]                   block_end_event;
  logic [CHANNELS-1:0]                   dump_overrun_event;

  logic [CHANNELS-1:0]                   marker_error_flag;
  logic [CHANNELS-1:0]                   ring_overrun_flag;
  logic [CHANNELS-1:0]                   dump_overrun_flag;
  logic [CHANNELS-1:0][15:0]             blocks_correlated;
  logic [CHANNELS-1:0][15:0]             blocks_dropped;
  logic [CHANNELS-1:0][15:0]             busy_count;
  logic [CHANNELS-1:0][15:0]             busy_cycles;
  logic [CHANNELS-1:0][15:0]             marker_errors;
  logic [CHANNELS-1:0][15:0]             ring_overruns;

  // handshake crossings
  acs_sync u_sync_request (
    .clk(clk),
    .d  (request_toggle),
    .q  (request_sync)
  );

  acs_sync u_sync_apb_reset (
    .clk(clk),
    .d  (apb_reset_flag),
    .q  (apb_reset_sync)
  );

  acs_sync u_sync_core_reset_echo (
    .clk(clk),
    .d  (core_reset_seen),
    .q  (reset_echo)
  );

  acs_test_mux u_bypass_apb_reset (
    .test_mode (test_mode),
    .test_value(apb_reset_flag),
    .func_value(apb_reset_sync),
    .selected  (apb_reset_seen)
  );

  // core end of the handshake
  // the reset flag stays set until the apb end echoes it, so that a core reset shorter than an apb_clk cycle still
  // reaches that end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (reset_echo) begin
      core_reset_flag <= 1'b0;
    end
  end

  // held while either reset is seen, then until both toggles read zero
  always_ff @(posedge clk) begin
    if (!rst_n || apb_reset_seen) begin
      handshake_hold <= 1'b1;
    end else if (!core_reset_flag && !reset_echo && !request_sync && !acknowledge_toggle) begin
      handshake_hold <= 1'b0;
    end
  end

  // the acknowledge toggle is cleared only once the apb end is held, because clearing it earlier would look like an
  // acknowledge there
  always_ff @(posedge clk) begin
    if (apb_reset_seen || reset_echo) begin
      acknowledge_toggle <= 1'b0;
    end else if (command_valid && !handshake_hold) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= ~handshake_hold & ~command_valid & (request_sync ^ acknowledge_toggle);
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_hold && !command_valid && (request_sync ^ acknowledge_toggle)) begin
      command_address <= request_address;
      command_write <= request_write;
      command_data <= request_data;
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= '0;
      marker_error_event <= '0;
      block_drop_event <= '0;
      ring_overrun_event <= '0;
      busy <= '0;
      block_end_event <= '0;
      dump_overrun_event <= '0;
    end else begin
      aligned <= status_aligned;
      marker_error_event <= status_marker_error;
      block_drop_event <= status_block_drop;
      ring_overrun_event <= status_ring_overrun;
      busy <= status_busy;
      block_end_event <= status_block_end;
      dump_overrun_event <= dump_dropped;
    end
  end

  // address decode
  assign command_in_channels = command_address[9:4] == ADDRESS_CHANNELS;
  assign command_channel = command_address[3:2];
  assign write_ctrl = command_valid & command_write & (command_address == ADDRESS_CTRL);
  assign write_integ = command_valid & command_write & (command_address == ADDRESS_INTEG)
                     & (command_data[INTEGRATION_BITS-1:0] != '0);
  assign write_status = command_valid & command_write & (command_address == ADDRESS_STATUS);

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    write_error = 1'b1;
    if (command_in_channels) begin
      case (command_address[1:0])
        2'd0: read_value = {blocks_dropped[command_channel], blocks_correlated[command_channel]};
        2'd1: read_value = {16'b0, busy_cycles[command_channel]};
        2'd2: read_value = {2'b0, blocks_done[command_channel], sequence_next[command_channel]};
        default: read_value = {ring_overruns[command_channel], marker_errors[command_channel]};
      endcase
    end else begin
      case (command_address)
        ADDRESS_ID: read_value = BLOCK_ID;
        ADDRESS_PARAM: read_value = PARAM_VALUE;
        ADDRESS_CTRL: begin
          read_value = {28'b0, channel_enable};
          write_error = 1'b0;
        end
        ADDRESS_INTEG: begin
          read_value = {18'b0, integration_blocks};
          write_error = command_data[INTEGRATION_BITS-1:0] == '0;
        end
        ADDRESS_STATUS: begin
          read_value = {16'b0, dump_overrun_flag, ring_overrun_flag, marker_error_flag, aligned};
          write_error = 1'b0;
        end
        default: begin
          read_error = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      response_error <= command_write ? write_error : read_error;
      response_data <= (command_write || read_error) ? '0 : read_value;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_enable <= '1;
      integration_blocks <= INTEGRATION_BITS'(1);
    end else begin
      if (write_ctrl) begin
        channel_enable <= command_data[CHANNELS-1:0];
      end
      if (write_integ) begin
        integration_blocks <= command_data[INTEGRATION_BITS-1:0];
      end
    end
  end

  // sticky flags keep an event that meets a write-1-to-clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_error_flag <= '0;
      ring_overrun_flag <= '0;
      dump_overrun_flag <= '0;
    end else begin
      marker_error_flag <= (marker_error_flag & ~({CHANNELS{write_status}} & command_data[7:4])) | marker_error_event;
      ring_overrun_flag <= (ring_overrun_flag & ~({CHANNELS{write_status}} & command_data[11:8])) | ring_overrun_event;
      dump_overrun_flag <= (dump_overrun_flag & ~({CHANNELS{write_status}} & command_data[15:12])) | dump_overrun_event;
    end
  end

  // channel counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_correlated <= '0;
      blocks_dropped <= '0;
      busy_count <= '0;
      busy_cycles <= '0;
      marker_errors <= '0;
      ring_overruns <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        blocks_correlated[c] <= blocks_correlated[c] + block_end_event[c];
        blocks_dropped[c] <= blocks_dropped[c] + block_drop_event[c];
        marker_errors[c] <= marker_errors[c] + marker_error_event[c];
        ring_overruns[c] <= ring_overruns[c] + ring_overrun_event[c];
        if (block_end_event[c]) begin
          busy_count[c] <= '0;
          busy_cycles[c] <= busy_count[c] + busy[c];
        end else begin
          busy_count[c] <= busy_count[c] + busy[c];
        end
      end
    end
  end

endmodule
