module acs_readout
  import acs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic [CHANNELS-1:0]                         dump_ready,
  input  logic [CHANNELS-1:0][15:0]                   dump_sequence,
  input  logic [CHANNELS-1:0][INTEGRATION_BITS-1:0]   dump_blocks,
  input  logic [CHANNELS-1:0]                         dump_overrun,
  output logic [CHANNELS-1:0]                         dump_released,

  output logic [CHANNELS-1:0]                         read_enable,
  output logic [PAIR_BITS-1:0]                        read_pair,
  input  logic [CHANNELS-1:0][2*SUM_BITS-1:0]         read_data,

  output logic [63:0]                                 readout_data,
  output logic                                        readout_valid,
  output logic                                        readout_last,
  input  logic                                        readout_ready
);

  // a word takes five cycles from its read to the return of its credit, so five credits keep the port busy and
  // the skid buffer needs four entries beside the output register
  localparam int SKID_DEPTH = 4;
  localparam int CREDITS = SKID_DEPTH + 1;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  logic [CHANNEL_BITS-1:0]   queue_channel [CHANNELS];
  logic [CHANNEL_BITS:0]     queue_count;
  logic [CHANNEL_BITS-1:0]   queue_channel_next [CHANNELS];
  logic [CHANNEL_BITS:0]     queue_count_next;

  logic                      frame_active;
  logic                      frame_header;
  logic [CHANNEL_BITS-1:0]   frame_channel;
  logic [PAIR_BITS-1:0]      frame_pair;
  logic                      frame_start;
  logic                      issue;
  logic                      issue_last;

  logic [2:0]                credits_used;
  logic                      delivered;

  logic                      fetch_valid;
  logic                      fetch_header;
  logic                      fetch_last;
  logic [CHANNEL_BITS-1:0]   fetch_channel;
  logic [63:0]               fetch_word;
  logic [63:0]               header_word;

  logic [63:0]               skid_data [SKID_DEPTH];
  logic [SKID_DEPTH-1:0]     skid_last;
  logic [2:0]                skid_write_index;
  logic [2:0]                skid_read_index;
  logic                      skid_empty;
  logic                      advance;
  logic                      skid_pop;

  // finished dumps, oldest first
  assign frame_start = ~frame_active & (queue_count != '0);

  always_comb begin
    queue_channel_next = queue_channel;
    queue_count_next = queue_count;
    if (frame_start) begin
      for (int i = 0; i < CHANNELS - 1; i++) begin
        queue_channel_next[i] = queue_channel[i+1];
      end
      queue_count_next = queue_count - 1'b1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (dump_ready[c]) begin
        queue_channel_next[queue_count_next[CHANNEL_BITS-1:0]] = CHANNEL_BITS'(c);
        queue_count_next = queue_count_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_channel <= queue_channel_next;
  end

  // frame sequencing
  assign issue = frame_active & (credits_used < 3'(CREDITS));
  assign issue_last = ~frame_header & (frame_pair == PAIR_BITS'(FRAME_PAIRS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      dump_released <= '0;
    end else begin
      dump_released <= '0;
      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (issue && issue_last) begin
        frame_active <= 1'b0;
        dump_released[frame_channel] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_channel <= queue_channel[0];
      frame_header <= 1'b1;
      frame_pair <= '0;
    end else if (issue) begin
      frame_header <= 1'b0;
      if (!frame_header) begin
        frame_pair <= frame_pair + 1'b1;
      end
    end
  end

  always_comb begin
    read_enable = '0;
    read_enable[frame_channel] = issue & ~frame_header;
  end

  assign read_pair = frame_pair;

  // fetch stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_header <= frame_header;
    fetch_last <= issue_last;
    fetch_channel <= frame_channel;
  end

  assign header_word = {FRAME_SYNC,
                        dump_sequence[fetch_channel],
                        fetch_channel,
                        dump_blocks[fetch_channel],
                        15'b0,
                        dump_overrun[fetch_channel]};
  assign fetch_word = fetch_header ? header_word : read_data[fetch_channel];

  // skid buffer
  // readout_ready drives only the output register, the read index and the credit flip-flop, because the port leaves
  // less than half of the cycle
  assign skid_empty = skid_write_index == skid_read_index;
  assign advance = ~readout_valid | readout_ready;
  assign skid_pop = advance & ~skid_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_index <= '0;
      skid_read_index <= '0;
    end else begin
      if (fetch_valid) begin
        skid_write_index <= skid_write_index + 1'b1;
      end
      if (skid_pop) begin
        skid_read_index <= skid_read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      skid_data[skid_write_index[1:0]] <= fetch_word;
      skid_last[skid_write_index[1:0]] <= fetch_last;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
    end else if (advance) begin
      readout_valid <= ~skid_empty;
      readout_last <= ~skid_empty & skid_last[skid_read_index[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      readout_data <= skid_data[skid_read_index[1:0]];
    end
  end

  // credit count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 1'b0;
      credits_used <= '0;
    end else begin
      delivered <= readout_valid & readout_ready;
      credits_used <= credits_used + issue - delivered;
    end
  end

  // checks start after time zero, before which a simulator may see a clock edge from the start state
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($realtime == 0 || !(fetch_valid && skid_write_index - skid_read_index == 3'(SKID_DEPTH) && !skid_pop))
        else $error("readout skid buffer overflow");
      assert ($realtime == 0 || queue_count_next <= (CHANNEL_BITS+1)'(CHANNELS))
        else $error("readout queue overflow");
    end
  end

endmodule
