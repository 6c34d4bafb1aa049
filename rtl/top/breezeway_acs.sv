module breezeway_acs
  import acs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [3:0]  lane0_data,
  input  logic        lane0_valid,
  input  logic        lane0_marker,

  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [3:0]  lane1_data,
  input  logic        lane1_valid,
  input  logic        lane1_marker,

  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [3:0]  lane2_data,
  input  logic        lane2_valid,
  input  logic        lane2_marker,

  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [3:0]  lane3_data,
  input  logic        lane3_valid,
  input  logic        lane3_marker,

  input  logic        lane4_clk,
  input  logic        lane4_rst_n,
  input  logic [3:0]  lane4_data,
  input  logic        lane4_valid,
  input  logic        lane4_marker,

  input  logic        lane5_clk,
  input  logic        lane5_rst_n,
  input  logic [3:0]  lane5_data,
  input  logic        lane5_valid,
  input  logic        lane5_marker,

  input  logic        lane6_clk,
  input  logic        lane6_rst_n,
  input  logic [3:0]  lane6_data,
  input  logic        lane6_valid,
  input  logic        lane6_marker,

  input  logic        lane7_clk,
  input  logic        lane7_rst_n,
  input  logic [3:0]  lane7_data,
  input  logic        lane7_valid,
  input  logic        lane7_marker,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [63:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                                        core_rst_n_sync;
  logic                                        apb_rst_n_sync;

  logic [CHANNELS-1:0]                         psum_valid;
  logic [CHANNELS-1:0][PAIR_BITS-1:0]          psum_pair;
  logic [CHANNELS-1:0][2*PARTIAL_BITS-1:0]     psum_data;
  logic [CHANNELS-1:0]                         psum_first;
  logic [CHANNELS-1:0]                         psum_last;
  logic [CHANNELS-1:0]                         channel_enable;
  logic [CHANNELS-1:0]                         status_aligned;
  logic [CHANNELS-1:0]                         status_marker_error;
  logic [CHANNELS-1:0]                         status_block_drop;
  logic [CHANNELS-1:0]                         status_ring_overrun;
  logic [CHANNELS-1:0]                         status_busy;
  logic [CHANNELS-1:0]                         status_block_end;

  logic [CHANNELS-1:0]                         beat_valid;
  logic [CHANNELS-1:0][PAIR_BITS-1:0]          beat_pair;
  logic [CHANNELS-1:0][2*PARTIAL_BITS-1:0]     beat_data;
  logic [CHANNELS-1:0]                         beat_first;
  logic [CHANNELS-1:0]                         beat_last;

  logic [CHANNELS-1:0]                         active_buffer;
  logic [CHANNELS-1:0]                         first_block;
  logic [CHANNELS-1:0][INTEGRATION_BITS-1:0]   blocks_done;
  logic [CHANNELS-1:0][15:0]                   sequence_next;
  logic [CHANNELS-1:0]                         dump_ready;
  logic [CHANNELS-1:0]                         dump_dropped;
  logic [CHANNELS-1:0]                         dump_buffer;
  logic [CHANNELS-1:0][15:0]                   dump_sequence;
  logic [CHANNELS-1:0][INTEGRATION_BITS-1:0]   dump_blocks;
  logic [CHANNELS-1:0]                         dump_overrun;
  logic [CHANNELS-1:0]                         dump_released;
  logic [CHANNELS-1:0]                         read_enable;
  logic [PAIR_BITS-1:0]                        read_pair;
  logic [CHANNELS-1:0][2*SUM_BITS-1:0]         read_data;
  logic [INTEGRATION_BITS-1:0]                 integration_blocks;

  logic                                        request_toggle;
  logic [9:0]                                  request_address;
  logic                                        request_write;
  logic [31:0]                                 request_data;
  logic                                        acknowledge_toggle;
  logic [31:0]                                 response_data;
  logic                                        response_error;
  logic                                        apb_reset_flag;
  logic                                        apb_reset_seen;
  logic                                        core_reset_flag;
  logic                                        core_reset_seen;

  // domain resets
  acs_reset_sync u_reset_sync_core (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  acs_reset_sync u_reset_sync_apb (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n_sync)
  );

  // channel partitions
  // each partition takes the raw resets and synchronizes them in its own domains
  acs_channel u_channel0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .even_clk           (lane0_clk),
    .even_rst_n         (lane0_rst_n),
    .odd_clk            (lane1_clk),
    .odd_rst_n          (lane1_rst_n),
    .even_data          (lane0_data),
    .odd_data           (lane1_data),
    .even_valid         (lane0_valid),
    .even_marker        (lane0_marker),
    .odd_valid          (lane1_valid),
    .odd_marker         (lane1_marker),
    .psum_valid         (psum_valid[0]),
    .psum_pair          (psum_pair[0]),
    .psum_data          (psum_data[0]),
    .psum_first         (psum_first[0]),
    .psum_last          (psum_last[0]),
    .cfg_enable         (channel_enable[0]),
    .status_aligned     (status_aligned[0]),
    .status_marker_error(status_marker_error[0]),
    .status_block_drop  (status_block_drop[0]),
    .status_ring_overrun(status_ring_overrun[0]),
    .status_busy        (status_busy[0]),
    .status_block_end   (status_block_end[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0])
  );

  acs_channel u_channel1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .even_clk           (lane2_clk),
    .even_rst_n         (lane2_rst_n),
    .odd_clk            (lane3_clk),
    .odd_rst_n          (lane3_rst_n),
    .even_data          (lane2_data),
    .odd_data           (lane3_data),
    .even_valid         (lane2_valid),
    .even_marker        (lane2_marker),
    .odd_valid          (lane3_valid),
    .odd_marker         (lane3_marker),
    .psum_valid         (psum_valid[1]),
    .psum_pair          (psum_pair[1]),
    .psum_data          (psum_data[1]),
    .psum_first         (psum_first[1]),
    .psum_last          (psum_last[1]),
    .cfg_enable         (channel_enable[1]),
    .status_aligned     (status_aligned[1]),
    .status_marker_error(status_marker_error[1]),
    .status_block_drop  (status_block_drop[1]),
    .status_ring_overrun(status_ring_overrun[1]),
    .status_busy        (status_busy[1]),
    .status_block_end   (status_block_end[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2])
  );

  acs_channel u_channel2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .even_clk           (lane4_clk),
    .even_rst_n         (lane4_rst_n),
    .odd_clk            (lane5_clk),
    .odd_rst_n          (lane5_rst_n),
    .even_data          (lane4_data),
    .odd_data           (lane5_data),
    .even_valid         (lane4_valid),
    .even_marker        (lane4_marker),
    .odd_valid          (lane5_valid),
    .odd_marker         (lane5_marker),
    .psum_valid         (psum_valid[2]),
    .psum_pair          (psum_pair[2]),
    .psum_data          (psum_data[2]),
    .psum_first         (psum_first[2]),
    .psum_last          (psum_last[2]),
    .cfg_enable         (channel_enable[2]),
    .status_aligned     (status_aligned[2]),
    .status_marker_error(status_marker_error[2]),
    .status_block_drop  (status_block_drop[2]),
    .status_ring_overrun(status_ring_overrun[2]),
    .status_busy        (status_busy[2]),
    .status_block_end   (status_block_end[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4])
  );

  acs_channel u_channel3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .even_clk           (lane6_clk),
    .even_rst_n         (lane6_rst_n),
    .odd_clk            (lane7_clk),
    .odd_rst_n          (lane7_rst_n),
    .even_data          (lane6_data),
    .odd_data           (lane7_data),
    .even_valid         (lane6_valid),
    .even_marker        (lane6_marker),
    .odd_valid          (lane7_valid),
    .odd_marker         (lane7_marker),
    .psum_valid         (psum_valid[3]),
    .psum_pair          (psum_pair[3]),
    .psum_data          (psum_data[3]),
    .psum_first         (psum_first[3]),
    .psum_last          (psum_last[3]),
    .cfg_enable         (channel_enable[3]),
    .status_aligned     (status_aligned[3]),
    .status_marker_error(status_marker_error[3]),
    .status_block_drop  (status_block_drop[3]),
    .status_ring_overrun(status_ring_overrun[3]),
    .status_busy        (status_busy[3]),
    .status_block_end   (status_block_end[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6])
  );

  // accumulator slices
  for (genvar c = 0; c < CHANNELS; c++) begin : slice
    acs_psum_pipe u_psum_pipe (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .psum_valid(psum_valid[c]),
      .psum_pair (psum_pair[c]),
      .psum_data (psum_data[c]),
      .psum_first(psum_first[c]),
      .psum_last (psum_last[c]),
      .beat_valid(beat_valid[c]),
      .beat_pair (beat_pair[c]),
      .beat_data (beat_data[c]),
      .beat_first(beat_first[c]),
      .beat_last (beat_last[c])
    );

    acs_dump_control u_dump_control (
      .clk               (core_clk),
      .rst_n             (core_rst_n_sync),
      .beat_valid        (beat_valid[c]),
      .beat_last         (beat_last[c]),
      .integration_blocks(integration_blocks),
      .active_buffer     (active_buffer[c]),
      .first_block       (first_block[c]),
      .blocks_done       (blocks_done[c]),
      .sequence_next     (sequence_next[c]),
      .dump_ready        (dump_ready[c]),
      .dump_dropped      (dump_dropped[c]),
      .dump_buffer       (dump_buffer[c]),
      .dump_sequence     (dump_sequence[c]),
      .dump_blocks       (dump_blocks[c]),
      .dump_overrun      (dump_overrun[c]),
      .dump_released     (dump_released[c])
    );

    acs_accumulator u_accumulator (
      .clk             (core_clk),
      .rst_n           (core_rst_n_sync),
      .beat_valid      (beat_valid[c]),
      .beat_pair       (beat_pair[c]),
      .beat_data       (beat_data[c]),
      .beat_first      (beat_first[c]),
      .active_buffer   (active_buffer[c]),
      .first_block     (first_block[c]),
      .dump_read_enable(read_enable[c]),
      .dump_read_buffer(dump_buffer[c]),
      .dump_read_pair  (read_pair),
      .dump_read_data  (read_data[c])
    );
  end

  // readout
  acs_readout u_readout (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .dump_ready   (dump_ready),
    .dump_sequence(dump_sequence),
    .dump_blocks  (dump_blocks),
    .dump_overrun (dump_overrun),
    .dump_released(dump_released),
    .read_enable  (read_enable),
    .read_pair    (read_pair),
    .read_data    (read_data),
    .readout_data (readout_data),
    .readout_valid(readout_valid),
    .readout_last (readout_last),
    .readout_ready(readout_ready)
  );

  // register access
  acs_apb_bridge u_apb_bridge (
    .clk               (apb_clk),
    .rst_n             (apb_rst_n_sync),
    .test_mode         (test_mode),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data     (response_data),
    .response_error    (response_error),
    .core_reset_flag   (core_reset_flag),
    .apb_reset_seen    (apb_reset_seen),
    .apb_reset_flag    (apb_reset_flag),
    .core_reset_seen   (core_reset_seen)
  );

  acs_register_file u_register_file (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .test_mode          (test_mode),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .apb_reset_flag     (apb_reset_flag),
    .core_reset_seen    (core_reset_seen),
    .core_reset_flag    (core_reset_flag),
    .apb_reset_seen     (apb_reset_seen),
    .status_aligned     (status_aligned),
    .status_marker_error(status_marker_error),
    .status_block_drop  (status_block_drop),
    .status_ring_overrun(status_ring_overrun),
    .status_busy        (status_busy),
    .status_block_end   (status_block_end),
    .dump_dropped       (dump_dropped),
    .sequence_next      (sequence_next),
    .blocks_done        (blocks_done),
    .channel_enable     (channel_enable),
    .integration_blocks (integration_blocks)
  );

endmodule
