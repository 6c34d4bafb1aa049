module acs_apb_bridge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  output logic          request_toggle,
  output logic [9:0]    request_address,
  output logic          request_write,
  output logic [31:0]   request_data,
  input  logic          acknowledge_toggle,
  input  logic [31:0]   response_data,
  input  logic          response_error,

  input  logic          core_reset_flag,
  input  logic          apb_reset_seen,
  output logic          apb_reset_flag,
  output logic          core_reset_seen
);

  // an access waits this long for the handshake to leave reset, about twice the recovery after either reset
  localparam int WAKE_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  state_t        state;
  logic [2:0]    wake_count;
  logic          acknowledge_sync;
  logic          core_reset_sync;
  logic          reset_echo;
  logic          handshake_hold;

  // handshake crossings
  acs_sync u_sync_acknowledge (
    .clk(clk),
    .d  (acknowledge_toggle),
    .q  (acknowledge_sync)
  );

  acs_sync u_sync_core_reset (
    .clk(clk),
    .d  (core_reset_flag),
    .q  (core_reset_sync)
  );

  acs_sync u_sync_apb_reset_echo (
    .clk(clk),
    .d  (apb_reset_seen),
    .q  (reset_echo)
  );

  acs_test_mux u_bypass_core_reset (
    .test_mode (test_mode),
    .test_value(core_reset_flag),
    .func_value(core_reset_sync),
    .selected  (core_reset_seen)
  );

  // apb end of the handshake
  // the reset flag stays set until the core end echoes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_reset_flag <= 1'b1;
    end else if (reset_echo) begin
      apb_reset_flag <= 1'b0;
    end
  end

  // held while either reset is seen, then until both toggles read zero
  always_ff @(posedge clk) begin
    if (!rst_n || core_reset_seen) begin
      handshake_hold <= 1'b1;
    end else if (!apb_reset_flag && !reset_echo && !acknowledge_sync && !request_toggle) begin
      handshake_hold <= 1'b0;
    end
  end

  // the request toggle is cleared only once the core end is held, because clearing it earlier would post a request
  // there
  always_ff @(posedge clk) begin
    if (core_reset_seen || reset_echo) begin
      request_toggle <= 1'b0;
    end else if (state == ISSUE && !handshake_hold) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && psel && penable) begin
      request_address <= paddr[11:2];
      request_write <= pwrite;
      request_data <= pwdata;
    end
  end

  // access sequence
  // a read that loses the handshake to a reset is issued again once the handshake is back, while a write ends with
  // pslverr because it may already have taken effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wake_count <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && penable) begin
            state <= ISSUE;
            wake_count <= '0;
          end
        end
        ISSUE: begin
          if (!handshake_hold) begin
            state <= WAIT;
          end else if (wake_count == 3'(WAKE_CYCLES - 1)) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else begin
            wake_count <= wake_count + 1'b1;
          end
        end
        WAIT: begin
          if (handshake_hold && !request_write) begin
            state <= ISSUE;
          end else if (handshake_hold) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (acknowledge_sync == request_toggle) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= response_error;
            prdata <= response_data;
          end
        end
        default: begin
          state <= IDLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
          prdata <= '0;
        end
      endcase
    end
  end

endmodule
