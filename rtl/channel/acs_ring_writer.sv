module acs_ring_writer
  import acs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pair_valid,
  input  logic [7:0]  pair_data,
  input  logic        pair_first,
  input  logic        block_complete,
  input  logic        complete_history,
  input  logic        block_drop,
  input  logic        marker_error,
  input  logic        replay_pending,

  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic        block_done,
  output logic [1:0]  block_bank,
  output logic        block_history,

  output logic        status_marker_error,
  output logic        status_block_drop,
  output logic        status_ring_overrun
);

  localparam int WORD_PAIRS = WORD_SAMPLES / 2;
  localparam int COUNT_BITS = $clog2(WORD_PAIRS);

  logic [COUNT_BITS-1:0]      pair_count;
  logic [6:0]                 word_address;
  logic [1:0]                 bank;
  logic [COUNT_BITS-1:0]      slot;
  logic [WORD_PAIRS-2:0][7:0] pack;
  logic                       word_complete;
  logic                       overrun;

  assign word_complete = pair_valid && !pair_first && pair_count == COUNT_BITS'(WORD_PAIRS - 1);
  assign overrun = block_complete && replay_pending;

  // word packing, pair k of a word in byte k
  assign slot = pair_first ? '0 : pair_count;

  always_ff @(posedge clk) begin
    if (pair_valid && slot != COUNT_BITS'(WORD_PAIRS - 1)) begin
      pack[slot] <= pair_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= '0;
      word_address <= '0;
    end else if (pair_valid && pair_first) begin
      pair_count <= COUNT_BITS'(1);
      word_address <= '0;
    end else if (pair_valid) begin
      pair_count <= pair_count + 1'b1;
      if (word_complete) begin
        word_address <= word_address + 1'b1;
      end
    end
  end

  // bank numbers advance only for kept blocks, so an overrun or a dropped
  // block is rewritten into the same bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= '0;
    end else if (block_complete && !replay_pending) begin
      bank <= bank + 1'b1;
    end
  end

  // ring write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_complete;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= bank;
    write_address <= word_address;
    write_data <= {pair_data, pack};
  end

  // block handover
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_done <= 1'b0;
      block_bank <= '0;
      block_history <= 1'b0;
    end else begin
      block_done <= block_complete && !replay_pending;
      block_bank <= bank;
      block_history <= complete_history;
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_marker_error <= 1'b0;
      status_block_drop <= 1'b0;
      status_ring_overrun <= 1'b0;
    end else begin
      status_marker_error <= marker_error;
      status_block_drop <= block_drop || overrun;
      status_ring_overrun <= overrun;
    end
  end

  // checks start after time zero, before which a simulator may see a clock edge from the start state
  complete_or_drop: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) !(block_complete && block_drop));

endmodule
