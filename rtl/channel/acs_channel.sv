module acs_channel
  import acs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        even_clk,
  input  logic        even_rst_n,
  input  logic [3:0]  even_data,
  input  logic        even_valid,
  input  logic        even_marker,

  input  logic        odd_clk,
  input  logic        odd_rst_n,
  input  logic [3:0]  odd_data,
  input  logic        odd_valid,
  input  logic        odd_marker,

  output logic        psum_valid,
  output logic [7:0]  psum_pair,
  output logic [27:0] psum_data,
  output logic        psum_first,
  output logic        psum_last,

  input  logic        cfg_enable,
  output logic        status_aligned,
  output logic        status_marker_error,
  output logic        status_block_drop,
  output logic        status_ring_overrun,
  output logic        status_busy,
  output logic        status_block_end,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic        core_reset_n;
  logic        even_reset_n;
  logic        odd_reset_n;

  logic        even_present;
  logic [3:0]  even_sample;
  logic        even_sample_valid;
  logic        even_head_marker;
  logic        even_in_reset;
  logic        even_pop;

  logic        odd_present;
  logic [3:0]  odd_sample;
  logic        odd_sample_valid;
  logic        odd_head_marker;
  logic        odd_in_reset;
  logic        odd_pop;

  logic        pair_valid;
  logic [7:0]  pair_data;
  logic        pair_first;
  logic        block_complete;
  logic        complete_history;
  logic        block_drop;
  logic        marker_error;

  logic        write_valid;
  logic [1:0]  write_bank;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        block_done;
  logic [1:0]  block_bank;
  logic        block_history;
  logic        replay_pending;

  // reset synchronizers

  acs_reset_sync u_reset_sync_core (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  acs_reset_sync u_reset_sync_even (
    .clk      (even_clk),
    .rst_n_in (even_rst_n),
    .test_mode(test_mode),
    .rst_n_out(even_reset_n)
  );

  acs_reset_sync u_reset_sync_odd (
    .clk      (odd_clk),
    .rst_n_in (odd_rst_n),
    .test_mode(test_mode),
    .rst_n_out(odd_reset_n)
  );

  // lane inputs

  acs_elastic_buffer u_even_buffer (
    .lane_clk    (even_clk),
    .lane_rst_n  (even_reset_n),
    .lane_sample (even_data),
    .lane_valid  (even_valid),
    .lane_marker (even_marker),
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .pop         (even_pop),
    .head_present(even_present),
    .head_sample (even_sample),
    .head_valid  (even_sample_valid),
    .head_marker (even_head_marker),
    .in_reset    (even_in_reset)
  );

  acs_elastic_buffer u_odd_buffer (
    .lane_clk    (odd_clk),
    .lane_rst_n  (odd_reset_n),
    .lane_sample (odd_data),
    .lane_valid  (odd_valid),
    .lane_marker (odd_marker),
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .pop         (odd_pop),
    .head_present(odd_present),
    .head_sample (odd_sample),
    .head_valid  (odd_sample_valid),
    .head_marker (odd_head_marker),
    .in_reset    (odd_in_reset)
  );

  acs_deskew u_deskew (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .cfg_enable      (cfg_enable),
    .ring_overrun    (status_ring_overrun),
    .even_present    (even_present),
    .even_sample     (even_sample),
    .even_valid      (even_sample_valid),
    .even_marker     (even_head_marker),
    .even_in_reset   (even_in_reset),
    .even_pop        (even_pop),
    .odd_present     (odd_present),
    .odd_sample      (odd_sample),
    .odd_valid       (odd_sample_valid),
    .odd_marker      (odd_head_marker),
    .odd_in_reset    (odd_in_reset),
    .odd_pop         (odd_pop),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_first      (pair_first),
    .block_complete  (block_complete),
    .complete_history(complete_history),
    .block_drop      (block_drop),
    .marker_error    (marker_error),
    .aligned         (status_aligned)
  );

  acs_ring_writer u_ring_writer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .pair_first         (pair_first),
    .block_complete     (block_complete),
    .complete_history   (complete_history),
    .block_drop         (block_drop),
    .marker_error       (marker_error),
    .replay_pending     (replay_pending),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_data         (write_data),
    .block_done         (block_done),
    .block_bank         (block_bank),
    .block_history      (block_history),
    .status_marker_error(status_marker_error),
    .status_block_drop  (status_block_drop),
    .status_ring_overrun(status_ring_overrun)
  );

  // correlator

  acs_correlator u_correlator (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .block_done    (block_done),
    .block_bank    (block_bank),
    .block_history (block_history),
    .replay_pending(replay_pending),
    .psum_valid    (psum_valid),
    .psum_pair     (psum_pair),
    .psum_data     (psum_data),
    .psum_first    (psum_first),
    .psum_last     (psum_last),
    .busy          (status_busy),
    .block_end     (status_block_end)
  );

  // scan chains are stitched into the netlist after the floorplan
  assign scan_out = '0;

endmodule
