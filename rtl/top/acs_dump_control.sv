module acs_dump_control
  import acs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          beat_valid,
  input  logic                          beat_last,
  input  logic [INTEGRATION_BITS-1:0]   integration_blocks,

  output logic                          active_buffer,
  output logic                          first_block,
  output logic [INTEGRATION_BITS-1:0]   blocks_done,
  output logic [15:0]                   sequence_next,

  output logic                          dump_ready,
  output logic                          dump_dropped,
  output logic                          dump_buffer,
  output logic [15:0]                   dump_sequence,
  output logic [INTEGRATION_BITS-1:0]   dump_blocks,
  output logic                          dump_overrun,
  input  logic                          dump_released
);

  logic                          integrating;
  logic [INTEGRATION_BITS-1:0]   blocks_target;
  logic                          dump_held;
  logic                          overrun_pending;
  logic                          block_end;
  logic                          integration_end;
  logic                          keep;

  assign block_end = beat_valid & beat_last;
  assign integration_end = block_end & (blocks_done + 1'b1 == blocks_target);
  assign keep = integration_end & ~dump_held;
  assign first_block = (blocks_done == '0);

  // blocks of the running integration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integrating <= 1'b0;
      blocks_done <= '0;
    end else begin
      if (beat_valid && !integrating) begin
        integrating <= 1'b1;
      end
      if (integration_end) begin
        integrating <= 1'b0;
        blocks_done <= '0;
      end else if (block_end) begin
        blocks_done <= blocks_done + 1'b1;
      end
    end
  end

  // integration length taken at its first beat
  always_ff @(posedge clk) begin
    if (beat_valid && !integrating) begin
      blocks_target <= integration_blocks;
    end
  end

  // swap, queue or drop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_buffer <= 1'b0;
      dump_held <= 1'b0;
      overrun_pending <= 1'b0;
      sequence_next <= '0;
      dump_ready <= 1'b0;
      dump_dropped <= 1'b0;
    end else begin
      dump_ready <= keep;
      dump_dropped <= integration_end & dump_held;
      if (integration_end) begin
        sequence_next <= sequence_next + 1'b1;
      end
      if (keep) begin
        active_buffer <= ~active_buffer;
        dump_held <= 1'b1;
        overrun_pending <= 1'b0;
      end else if (integration_end) begin
        overrun_pending <= 1'b1;
      end
      if (dump_released) begin
        dump_held <= 1'b0;
      end
    end
  end

  // header fields of the held dump
  always_ff @(posedge clk) begin
    if (keep) begin
      dump_buffer <= active_buffer;
      dump_sequence <= sequence_next;
      dump_blocks <= blocks_target;
      dump_overrun <= overrun_pending;
    end
  end

  // checks start after time zero, before which a simulator may see a clock edge from the start state
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($realtime == 0 || !(dump_released && !dump_held))
        else $error("readout released a buffer that holds no dump");
      assert ($realtime == 0 || !(beat_valid && !integrating && blocks_done != '0))
        else $error("integration started with blocks already counted");
    end
  end

endmodule
