module acs_lag_engine
  import acs_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SAMPLE_BITS-1:0]    reference_in,
  input  logic                      tag_in,
  input  logic                      chain_select_in,
  input  logic                      window_last_in,
  output logic [SAMPLE_BITS-1:0]    reference_out,
  output logic                      tag_out,
  output logic                      chain_select_out,
  output logic                      window_last_out,
  input  logic [SAMPLE_BITS-1:0]    delayed_in [2],
  output logic [SAMPLE_BITS-1:0]    delayed_out [2],
  input  logic [1:0]                chain_shift,
  output logic                      drain_valid,
  output logic [2*PARTIAL_BITS-1:0] drain_data
);

  localparam int PAIR_COUNT = PAIRS / ENGINES;
  localparam int FULL_TAPS = 3 * PAIR_COUNT;
  localparam int REMAINING_TAPS = CHAIN_LENGTH - FULL_TAPS * INDEX;
  localparam int TAPS = REMAINING_TAPS < FULL_TAPS ? REMAINING_TAPS : FULL_TAPS;

  logic [1:0] shift;
  logic       clock_enable;
  logic       gated_clk;

  logic signed [SAMPLE_BITS-1:0]  reference [PAIR_COUNT];
  logic [PAIR_COUNT-1:0]          tag;
  logic [PAIR_COUNT-1:0]          chain_select;
  logic [PAIR_COUNT-1:0]          window_last;
  logic [PAIR_COUNT-1:0]          window_open;
  logic [PAIR_COUNT-1:0]          window_done;
  logic signed [SAMPLE_BITS-1:0]  tap [2][TAPS];
  logic signed [SAMPLE_BITS-1:0]  tap_next [2][TAPS];
  logic [PAIR_COUNT-1:0]          chain_select_next;
  logic signed [PARTIAL_BITS-1:0] partial [PAIR_COUNT][2];
  logic [2*PARTIAL_BITS-1:0]      drain_next;

  // keep the shift enables on the free-running clock, because the gate reads them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= chain_shift;
    end
  end

  // hold the gate open during reset, so the reset reaches every register
  assign clock_enable = !rst_n || tag_in || (|tag) || (|window_done) || drain_valid || (|shift);

  acs_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // reference pipeline, one register per pair
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= {tag[PAIR_COUNT-2:0], tag_in};
    end
  end

  assign chain_select_next = {chain_select[PAIR_COUNT-2:0], chain_select_in};

  always_ff @(posedge gated_clk) begin
    reference[0] <= reference_in;
    for (int pair = 1; pair < PAIR_COUNT; pair++) begin
      reference[pair] <= reference[pair-1];
    end
    chain_select <= chain_select_next;
    window_last <= {window_last[PAIR_COUNT-2:0], window_last_in};
  end

  assign reference_out = reference[PAIR_COUNT-1];
  assign tag_out = tag[PAIR_COUNT-1];
  assign chain_select_out = chain_select[PAIR_COUNT-1];
  assign window_last_out = window_last[PAIR_COUNT-1];

  // delay chains, three registers per pair
  for (genvar c = 0; c < 2; c++) begin : g_chain
    always_comb begin
      tap_next[c][0] = shift[c] ? delayed_in[c] : tap[c][0];
      for (int position = 1; position < TAPS; position++) begin
        tap_next[c][position] = shift[c] ? tap[c][position-1] : tap[c][position];
      end
    end

    always_ff @(posedge gated_clk) begin
      tap[c] <= tap_next[c];
    end

    assign delayed_out[c] = tap[c][TAPS-1];
  end

  // window state per pair
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window_open <= '0;
      window_done <= '0;
    end else begin
      window_open <= tag & ~window_last;
      window_done <= tag & window_last;
    end
  end

  // product lanes, lag B + 2j + i
  for (genvar k = 0; k < PAIR_COUNT; k++) begin : g_pair
    for (genvar i = 0; i < 2; i++) begin : g_lane
      logic signed [SAMPLE_BITS-1:0]  operand;
      logic signed [PRODUCT_BITS-1:0] product;
      logic signed [PARTIAL_BITS-1:0] base;

      // select the chain a cycle early to keep the mux out of the multiply
      always_ff @(posedge gated_clk) begin
        operand <= chain_select_next[k] ? tap_next[1][3*k+i] : tap_next[0][3*k+i];
      end

      assign product = reference[k] * operand;
      assign base = window_open[k] ? partial[k][i] : PARTIAL_BITS'(0);

      always_ff @(posedge gated_clk) begin
        partial[k][i] <= base + PARTIAL_BITS'(product);
      end
    end
  end

  // drain register, zero while no pair finishes
  always_comb begin
    drain_next = '0;
    for (int pair = 0; pair < PAIR_COUNT; pair++) begin
      drain_next = drain_next | {partial[pair][1], partial[pair][0]} & {2*PARTIAL_BITS{window_done[pair]}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_data <= '0;
    end else begin
      drain_valid <= |window_done;
      drain_data <= drain_next;
    end
  end

  // checks start after time zero, before which a simulator may see a clock edge from the start state
  one_pair_per_cycle: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) (window_done & (window_done - 1'b1)) == '0);

endmodule
