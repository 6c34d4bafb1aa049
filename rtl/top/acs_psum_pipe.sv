module acs_psum_pipe
  import acs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        psum_valid,
  input  logic [PAIR_BITS-1:0]        psum_pair,
  input  logic [2*PARTIAL_BITS-1:0]   psum_data,
  input  logic                        psum_first,
  input  logic                        psum_last,

  output logic                        beat_valid,
  output logic [PAIR_BITS-1:0]        beat_pair,
  output logic [2*PARTIAL_BITS-1:0]   beat_data,
  output logic                        beat_first,
  output logic                        beat_last
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= psum_valid;
      beat_last <= psum_valid & psum_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_pair <= psum_pair;
    beat_data <= psum_data;
    beat_first <= psum_first;
  end

endmodule
