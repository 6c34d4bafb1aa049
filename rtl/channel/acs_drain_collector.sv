module acs_drain_collector
  import acs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [ENGINES-1:0]        drain_valid,
  input  logic [2*PARTIAL_BITS-1:0] drain_data [ENGINES],
  output logic                      psum_valid,
  output logic [PAIR_BITS-1:0]      psum_pair,
  output logic [2*PARTIAL_BITS-1:0] psum_data,
  output logic                      psum_first,
  output logic                      psum_last
);

  localparam int PAIR_INDEX_BITS = $clog2(PAIRS);
  localparam int WINDOW_BITS = $clog2(WINDOWS);

  logic                       beat;
  logic [2*PARTIAL_BITS-1:0]  merged_data;
  logic [PAIR_INDEX_BITS-1:0] pair;
  logic [WINDOW_BITS-1:0]     window;
  logic [1:0]                 replay;
  logic [PAIR_INDEX_BITS-1:0] pair_next;
  logic [WINDOW_BITS-1:0]     window_next;
  logic [1:0]                 replay_next;
  logic                       last_pair;
  logic                       last_window;

  // engines hold zero while they do not drain, so an OR selects the engine
  always_comb begin
    merged_data = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      merged_data = merged_data | drain_data[engine];
    end
  end

  assign beat = |drain_valid;

  // beats leave in order of pair, window and replay
  assign last_pair = pair == PAIR_INDEX_BITS'(PAIRS - 1);
  assign last_window = window == WINDOW_BITS'(WINDOWS - 1);

  // advance the count by the beat in the output register, so the engine valids stay off the counter path
  always_comb begin
    pair_next = pair;
    window_next = window;
    replay_next = replay;
    if (psum_valid) begin
      pair_next = last_pair ? '0 : pair + 1'b1;
      if (last_pair) begin
        window_next = window + 1'b1;
      end
      if (last_pair && last_window) begin
        replay_next = replay + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
      window <= '0;
      replay <= '0;
    end else begin
      pair <= pair_next;
      window <= window_next;
      replay <= replay_next;
    end
  end

  // partition output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_pair <= '0;
      psum_data <= '0;
      psum_first <= 1'b0;
      psum_last <= 1'b0;
    end else begin
      psum_valid <= beat;
      psum_pair <= PAIR_BITS'(replay_next) * PAIR_BITS'(PAIRS) + PAIR_BITS'(pair_next);
      psum_data <= merged_data;
      psum_first <= beat && window_next == '0;
      psum_last <= beat && pair_next == PAIR_INDEX_BITS'(PAIRS - 1) && window_next == WINDOW_BITS'(WINDOWS - 1) && replay_next == 2'(REPLAYS - 1);
    end
  end

  // checks start after time zero, before which a simulator may see a clock edge from the start state
  one_engine_per_cycle: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) (drain_valid & (drain_valid - 1'b1)) == '0);

endmodule
