module acs_deskew
  import acs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_enable,
  input  logic       ring_overrun,

  input  logic       even_present,
  input  logic [3:0] even_sample,
  input  logic       even_valid,
  input  logic       even_marker,
  input  logic       even_in_reset,
  output logic       even_pop,

  input  logic       odd_present,
  input  logic [3:0] odd_sample,
  input  logic       odd_valid,
  input  logic       odd_marker,
  input  logic       odd_in_reset,
  output logic       odd_pop,

  output logic       pair_valid,
  output logic [7:0] pair_data,
  output logic       pair_first,
  output logic       block_complete,
  output logic       complete_history,
  output logic       block_drop,
  output logic       marker_error,
  output logic       aligned
);

  localparam int INDEX_BITS = $clog2(LANE_BLOCK_WORDS);
  localparam int HOLD_BITS = $clog2(MARKER_HOLD_WORDS + 1);

  logic                  enable;
  logic [INDEX_BITS-1:0] pair_index;
  logic                  history;
  logic                  lane_down;
  logic                  both_present;
  logic                  both_markers;
  logic                  expect_marker;
  logic                  markers_match;
  logic                  pair_accept;
  logic                  pair_reject;
  logic                  search_start;
  logic                  searching;
  logic                  even_holding;
  logic                  odd_holding;
  logic [HOLD_BITS-1:0]  hold_count;
  logic                  hold_expired;

  // the enable comes from the register file across the die, so it is taken
  // into a flip-flop at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
    end
  end

  // pair decision
  assign lane_down = even_in_reset || odd_in_reset;
  assign both_present = even_present && odd_present;
  assign both_markers = both_present && even_marker && odd_marker;
  assign expect_marker = pair_index == '0;
  assign markers_match = even_marker == expect_marker && odd_marker == expect_marker;
  assign pair_accept = enable && !lane_down && aligned && both_present && markers_match;
  assign pair_reject = enable && !lane_down && aligned && both_present && !markers_match;
  assign search_start = enable && !lane_down && !aligned && both_markers;
  assign searching = enable && !lane_down && !aligned;
  assign even_holding = even_present && even_marker;
  assign odd_holding = odd_present && odd_marker;
  assign hold_expired = hold_count == HOLD_BITS'(MARKER_HOLD_WORDS);

  // a marker that fails the check stays at the head for the search
  always_comb begin
    if (!enable) begin
      even_pop = even_present;
      odd_pop = odd_present;
    end else if (aligned && !lane_down) begin
      even_pop = both_present && (markers_match || !even_marker);
      odd_pop = both_present && (markers_match || !odd_marker);
    end else begin
      even_pop = even_present && (!even_marker || both_markers || hold_expired);
      odd_pop = odd_present && (!odd_marker || both_markers || hold_expired);
    end
  end

  // a marker whose partner has not come within twice the specified skew is
  // stale (its partner was lost), so it is dropped before the buffer fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!searching || both_markers || hold_expired) begin
      hold_count <= '0;
    end else if ((even_holding && odd_pop) || (odd_holding && even_pop)) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      pair_index <= '0;
      history <= 1'b0;
    end else begin
      if (!enable || lane_down || pair_reject) begin
        aligned <= 1'b0;
      end else if (search_start) begin
        aligned <= 1'b1;
      end

      if (search_start) begin
        pair_index <= INDEX_BITS'(1);
      end else if (pair_accept) begin
        pair_index <= pair_index + 1'b1;
      end

      if (search_start || ring_overrun) begin
        history <= 1'b1;
      end else if (pair_accept && expect_marker) begin
        history <= 1'b0;
      end
    end
  end

  // events to the ring writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      block_complete <= 1'b0;
      block_drop <= 1'b0;
      marker_error <= 1'b0;
    end else begin
      pair_valid <= search_start || pair_accept;
      pair_first <= search_start || (pair_accept && expect_marker);
      block_complete <= pair_accept && expect_marker;
      block_drop <= aligned && (!enable || lane_down || pair_reject);
      marker_error <= pair_reject;
    end
  end

  always_ff @(posedge clk) begin
    complete_history <= history;
    pair_data[3:0] <= even_valid ? even_sample : 4'd0;
    pair_data[7:4] <= odd_valid ? odd_sample : 4'd0;
  end

endmodule
