module acs_window_fetch
  import acs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             slot,
  input  logic                   plan_reference,
  input  logic [1:0]             plan_reference_bank,
  input  logic [6:0]             plan_reference_word,
  input  logic [1:0]             plan_delayed_bank,
  input  logic [6:0]             plan_delayed_word,
  input  logic                   plan_prime,
  input  logic                   plan_prime_first,
  input  logic [1:0]             plan_prime_bank,
  input  logic [6:0]             plan_prime_word,
  input  logic                   plan_chain_select,
  input  logic [1:0]             plan_chain_serve,
  input  logic [1:0]             plan_chain_prime,
  input  logic                   plan_window_last,
  input  logic                   plan_block_last,
  output logic                   read_valid,
  output logic [1:0]             read_bank,
  output logic [6:0]             read_address,
  input  logic [63:0]            read_data,
  output logic [SAMPLE_BITS-1:0] head_reference,
  output logic                   head_tag,
  output logic                   head_chain_select,
  output logic                   head_window_last,
  output logic [SAMPLE_BITS-1:0] head_delayed [2],
  output logic [1:0]             chain_shift,
  output logic                   busy,
  output logic                   block_end
);

  localparam logic [3:0] REFERENCE_SLOT = 4'd0;
  localparam logic [3:0] DELAYED_SLOT = 4'd5;
  localparam logic [3:0] PRIME_SLOT = 4'd10;
  localparam logic [3:0] PRIME_OFFSET = 4'(PRIME_START % WORD_SAMPLES);

  logic        frame_edge;
  logic        load_reference;
  logic        load_delayed;
  logic        load_prime;
  logic        advance_reference;
  logic        advance_prime;
  logic [63:0] capture_reference;
  logic [63:0] capture_delayed;
  logic [63:0] capture_prime;
  logic [63:0] word_reference;
  logic [63:0] word_delayed;
  logic [63:0] word_prime;
  logic        frame_reference;
  logic        frame_chain_select;
  logic        frame_window_last;
  logic        frame_block_last;
  logic        frame_prime_first;
  logic [1:0]  frame_chain_serve;
  logic [1:0]  frame_chain_prime;

  logic [SAMPLE_BITS-1:0] sample_reference;
  logic [SAMPLE_BITS-1:0] sample_delayed;
  logic [SAMPLE_BITS-1:0] sample_prime;
  logic                   prime_started;
  logic                   stream_tag;
  logic                   stream_chain_select;
  logic                   stream_window_last;
  logic                   stream_block_end;
  logic [SAMPLE_BITS-1:0] stream_reference;
  logic [SAMPLE_BITS-1:0] stream_delayed [2];

  assign frame_edge = slot == 4'd15;

  // one read slot per stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (plan_reference && (slot == REFERENCE_SLOT || slot == DELAYED_SLOT)) || (plan_prime && slot == PRIME_SLOT);
    end
  end

  always_ff @(posedge clk) begin
    case (slot)
      REFERENCE_SLOT: begin
        read_bank <= plan_reference_bank;
        read_address <= plan_reference_word;
      end
      DELAYED_SLOT: begin
        read_bank <= plan_delayed_bank;
        read_address <= plan_delayed_word;
      end
      default: begin
        read_bank <= plan_prime_bank;
        read_address <= plan_prime_word;
      end
    endcase
  end

  // decode the load enables a cycle early, because each drives 64 or more registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_reference <= 1'b0;
      load_delayed <= 1'b0;
      load_prime <= 1'b0;
      advance_reference <= 1'b0;
      advance_prime <= 1'b0;
    end else begin
      load_reference <= plan_reference && slot == REFERENCE_SLOT + 4'd1;
      load_delayed <= plan_reference && slot == DELAYED_SLOT + 4'd1;
      load_prime <= plan_prime && slot == PRIME_SLOT + 4'd1;
      advance_reference <= plan_reference && slot == 4'd14;
      advance_prime <= plan_prime && slot == 4'd14;
    end
  end

  // prefetch, first word
  always_ff @(posedge clk) begin
    if (load_reference) begin
      capture_reference <= read_data;
    end
    if (load_delayed) begin
      capture_delayed <= read_data;
    end
    if (load_prime) begin
      capture_prime <= read_data;
    end
  end

  // prefetch, second word for the next frame
  always_ff @(posedge clk) begin
    if (advance_reference) begin
      word_reference <= capture_reference;
      word_delayed <= capture_delayed;
    end
    if (advance_prime) begin
      word_prime <= capture_prime;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_reference <= 1'b0;
      frame_chain_serve <= '0;
      frame_chain_prime <= '0;
    end else if (frame_edge) begin
      frame_reference <= plan_reference;
      frame_chain_serve <= plan_chain_serve;
      frame_chain_prime <= plan_chain_prime;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_edge) begin
      frame_chain_select <= plan_chain_select;
      frame_window_last <= plan_window_last;
      frame_block_last <= plan_block_last;
      frame_prime_first <= plan_prime_first;
    end
  end

  // sample streams
  assign sample_reference = word_reference[SAMPLE_BITS*slot +: SAMPLE_BITS];
  assign sample_delayed = word_delayed[SAMPLE_BITS*slot +: SAMPLE_BITS];
  assign sample_prime = word_prime[SAMPLE_BITS*slot +: SAMPLE_BITS];
  assign prime_started = !frame_prime_first || slot >= PRIME_OFFSET;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_tag <= 1'b0;
      stream_window_last <= 1'b0;
      stream_block_end <= 1'b0;
      chain_shift <= '0;
    end else begin
      stream_tag <= frame_reference;
      stream_window_last <= frame_reference && frame_window_last && frame_edge;
      stream_block_end <= frame_reference && frame_block_last && frame_edge;
      chain_shift <= frame_chain_serve | (frame_chain_prime & {2{prime_started}});
    end
  end

  always_ff @(posedge clk) begin
    stream_reference <= sample_reference;
    stream_chain_select <= frame_chain_select;
  end

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    always_ff @(posedge clk) begin
      stream_delayed[chain] <= frame_chain_prime[chain] ? sample_prime : sample_delayed;
    end
  end

  // head of the engine chain, a cycle behind the shift enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tag <= 1'b0;
      head_window_last <= 1'b0;
      busy <= 1'b0;
      block_end <= 1'b0;
    end else begin
      head_tag <= stream_tag;
      head_window_last <= stream_window_last;
      busy <= stream_tag;
      block_end <= stream_block_end;
    end
  end

  always_ff @(posedge clk) begin
    head_reference <= stream_reference;
    head_chain_select <= stream_chain_select;
    head_delayed <= stream_delayed;
  end

endmodule
