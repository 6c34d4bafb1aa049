module acs_correlator
  import acs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        block_done,
  input  logic [1:0]  block_bank,
  input  logic        block_history,
  output logic        replay_pending,
  output logic        psum_valid,
  output logic [7:0]  psum_pair,
  output logic [27:0] psum_data,
  output logic        psum_first,
  output logic        psum_last,
  output logic        busy,
  output logic        block_end
);

  logic [3:0]  slot;
  logic        plan_reference;
  logic [1:0]  plan_reference_bank;
  logic [6:0]  plan_reference_word;
  logic [1:0]  plan_delayed_bank;
  logic [6:0]  plan_delayed_word;
  logic        plan_prime;
  logic        plan_prime_first;
  logic [1:0]  plan_prime_bank;
  logic [6:0]  plan_prime_word;
  logic        plan_chain_select;
  logic [1:0]  plan_chain_serve;
  logic [1:0]  plan_chain_prime;
  logic        plan_window_last;
  logic        plan_block_last;

  logic        read_valid;
  logic [1:0]  read_bank;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  logic [1:0]  chain_shift;

  // links between engines, index e is the input of engine e
  logic [SAMPLE_BITS-1:0]    link_reference [ENGINES+1];
  logic [ENGINES:0]          link_tag;
  logic [ENGINES:0]          link_chain_select;
  logic [ENGINES:0]          link_window_last;
  logic [SAMPLE_BITS-1:0]    link_delayed [ENGINES+1][2];
  logic [ENGINES-1:0]        drain_valid;
  logic [2*PARTIAL_BITS-1:0] drain_data [ENGINES];

  acs_replay_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .block_done         (block_done),
    .block_bank         (block_bank),
    .block_history      (block_history),
    .replay_pending     (replay_pending),
    .slot               (slot),
    .plan_reference     (plan_reference),
    .plan_reference_bank(plan_reference_bank),
    .plan_reference_word(plan_reference_word),
    .plan_delayed_bank  (plan_delayed_bank),
    .plan_delayed_word  (plan_delayed_word),
    .plan_prime         (plan_prime),
    .plan_prime_first   (plan_prime_first),
    .plan_prime_bank    (plan_prime_bank),
    .plan_prime_word    (plan_prime_word),
    .plan_chain_select  (plan_chain_select),
    .plan_chain_serve   (plan_chain_serve),
    .plan_chain_prime   (plan_chain_prime),
    .plan_window_last   (plan_window_last),
    .plan_block_last    (plan_block_last)
  );

  acs_ring_buffer u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_address(write_address),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_data    (read_data)
  );

  acs_window_fetch u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .slot               (slot),
    .plan_reference     (plan_reference),
    .plan_reference_bank(plan_reference_bank),
    .plan_reference_word(plan_reference_word),
    .plan_delayed_bank  (plan_delayed_bank),
    .plan_delayed_word  (plan_delayed_word),
    .plan_prime         (plan_prime),
    .plan_prime_first   (plan_prime_first),
    .plan_prime_bank    (plan_prime_bank),
    .plan_prime_word    (plan_prime_word),
    .plan_chain_select  (plan_chain_select),
    .plan_chain_serve   (plan_chain_serve),
    .plan_chain_prime   (plan_chain_prime),
    .plan_window_last   (plan_window_last),
    .plan_block_last    (plan_block_last),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .read_data          (read_data),
    .head_reference     (link_reference[0]),
    .head_tag           (link_tag[0]),
    .head_chain_select  (link_chain_select[0]),
    .head_window_last   (link_window_last[0]),
    .head_delayed       (link_delayed[0]),
    .chain_shift        (chain_shift),
    .busy               (busy),
    .block_end          (block_end)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    acs_lag_engine #(
      .INDEX(e)
    ) u_engine (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .reference_in    (link_reference[e]),
      .tag_in          (link_tag[e]),
      .chain_select_in (link_chain_select[e]),
      .window_last_in  (link_window_last[e]),
      .reference_out   (link_reference[e+1]),
      .tag_out         (link_tag[e+1]),
      .chain_select_out(link_chain_select[e+1]),
      .window_last_out (link_window_last[e+1]),
      .delayed_in      (link_delayed[e]),
      .delayed_out     (link_delayed[e+1]),
      .chain_shift     (chain_shift),
      .drain_valid     (drain_valid[e]),
      .drain_data      (drain_data[e])
    );
  end

  acs_drain_collector u_drain (
    .clk        (clk),
    .rst_n      (rst_n),
    .drain_valid(drain_valid),
    .drain_data (drain_data),
    .psum_valid (psum_valid),
    .psum_pair  (psum_pair),
    .psum_data  (psum_data),
    .psum_first (psum_first),
    .psum_last  (psum_last)
  );

endmodule
