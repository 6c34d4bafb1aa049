module acs_replay_sequencer
  import acs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       block_done,
  input  logic [1:0] block_bank,
  input  logic       block_history,
  output logic       replay_pending,
  output logic [3:0] slot,
  output logic       plan_reference,
  output logic [1:0] plan_reference_bank,
  output logic [6:0] plan_reference_word,
  output logic [1:0] plan_delayed_bank,
  output logic [6:0] plan_delayed_word,
  output logic       plan_prime,
  output logic       plan_prime_first,
  output logic [1:0] plan_prime_bank,
  output logic [6:0] plan_prime_word,
  output logic       plan_chain_select,
  output logic [1:0] plan_chain_serve,
  output logic [1:0] plan_chain_prime,
  output logic       plan_window_last,
  output logic       plan_block_last
);

  localparam logic [6:0] LAST_WORD = 7'(BLOCK_WORDS - 1);
  localparam logic [6:0] REPLAY_WORDS = 7'(REPLAY_LAGS / WORD_SAMPLES);
  localparam logic [6:0] PRIME_FIRST_WORD = 7'(PRIME_START / WORD_SAMPLES);
  localparam logic [6:0] WINDOW_WORDS = 7'(WINDOW / WORD_SAMPLES);
  localparam logic [2:0] TAIL_FRAMES = 3'((PAIRS + WORD_SAMPLES - 2) / WORD_SAMPLES);

  logic       frame_edge;
  logic       pending_valid;
  logic [1:0] pending_bank;
  logic       pending_history;
  logic       job_active;
  logic       job_prime;
  logic [1:0] job_bank;
  logic [1:0] replay;
  logic [6:0] frame;
  logic       serve_chain;
  logic [2:0] tail_frames;
  logic       tail_chain;

  logic       job_final;
  logic       job_continues;
  logic       replay_active;
  logic       replay_final;
  logic [6:0] delayed_base;
  logic       prime_from_block;

  // frame counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  assign frame_edge = slot == 4'd15;

  // pending slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (block_done) begin
      pending_valid <= 1'b1;
    end else if (frame_edge && !job_continues) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      pending_bank <= block_bank;
      pending_history <= block_history;
    end
  end

  assign replay_pending = pending_valid;

  // job and replay position
  assign job_final = frame == LAST_WORD && (job_prime || replay == 2'(REPLAYS - 1));
  assign job_continues = job_active && !job_final;
  assign replay_active = job_active && !job_prime;
  assign replay_final = replay_active && frame == LAST_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_prime <= 1'b0;
      replay <= '0;
      frame <= '0;
      serve_chain <= 1'b0;
    end else if (frame_edge) begin
      if (job_continues) begin
        frame <= frame + 7'd1;
        if (frame == LAST_WORD) begin
          replay <= replay + 2'd1;
          serve_chain <= !serve_chain;
        end
      end else if (pending_valid) begin
        job_active <= 1'b1;
        job_prime <= pending_history;
        replay <= '0;
        frame <= pending_history ? PRIME_FIRST_WORD : '0;
        if (!pending_history) begin
          serve_chain <= !serve_chain;
        end
      end else begin
        job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_edge && !job_continues && pending_valid) begin
      job_bank <= pending_bank;
    end
  end

  // keep a finished replay's chain shifting until its last pair is done with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_frames <= '0;
      tail_chain <= 1'b0;
    end else if (frame_edge) begin
      if (replay_final) begin
        tail_frames <= TAIL_FRAMES;
        tail_chain <= serve_chain;
      end else if (tail_frames != 3'd0) begin
        tail_frames <= tail_frames - 3'd1;
      end
    end
  end

  // reference stream
  assign plan_reference = replay_active;
  assign plan_reference_bank = job_bank;
  assign plan_reference_word = frame;
  assign plan_chain_select = serve_chain;
  assign plan_window_last = frame % WINDOW_WORDS == WINDOW_WORDS - 7'd1;
  assign plan_block_last = frame == LAST_WORD && replay == 2'(REPLAYS - 1);

  // delayed stream, from the previous bank below the base lag
  assign delayed_base = 7'(replay) * REPLAY_WORDS;
  assign plan_delayed_word = frame - delayed_base;
  assign plan_delayed_bank = frame < delayed_base ? job_bank - 2'd1 : job_bank;

  // priming stream for the next replay
  assign prime_from_block = job_prime || replay == 2'(REPLAYS - 1);
  assign plan_prime = job_active && frame >= PRIME_FIRST_WORD;
  assign plan_prime_first = frame == PRIME_FIRST_WORD;
  assign plan_prime_word = prime_from_block ? frame : frame - delayed_base - REPLAY_WORDS;
  assign plan_prime_bank = prime_from_block ? job_bank : job_bank - 2'd1;

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    assign plan_chain_serve[chain] = (replay_active && serve_chain == chain) || (tail_frames != 3'd0 && tail_chain == chain);
    assign plan_chain_prime[chain] = plan_prime && serve_chain != chain;
  end

  // checks start after time zero, before which a simulator may see a clock edge from the start state
  block_done_while_pending: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) !(block_done && pending_valid));
  chain_shift_overlap: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) (plan_chain_serve & plan_chain_prime) == 2'b00);

endmodule
