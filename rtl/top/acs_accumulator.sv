module acs_accumulator
  import acs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        beat_valid,
  input  logic [PAIR_BITS-1:0]        beat_pair,
  input  logic [2*PARTIAL_BITS-1:0]   beat_data,
  input  logic                        beat_first,
  input  logic                        active_buffer,
  input  logic                        first_block,

  input  logic                        dump_read_enable,
  input  logic                        dump_read_buffer,
  input  logic [PAIR_BITS-1:0]        dump_read_pair,
  output logic [2*SUM_BITS-1:0]       dump_read_data
);

  localparam int BANKS = 4;
  localparam int WORD_BITS = 7;

  logic [1:0]                  beat_bank;
  logic                        beat_fresh;

  logic                        sum_valid;
  logic [1:0]                  sum_bank;
  logic [BANKS-1:0]            sum_select;
  logic [WORD_BITS-1:0]        sum_address;
  logic [2*PARTIAL_BITS-1:0]   sum_data;

  logic                        write_valid;
  logic [1:0]                  write_bank;
  logic [WORD_BITS-1:0]        write_address;
  logic [2*SUM_BITS-1:0]       write_data;

  logic [1:0]                  dump_bank;
  logic [1:0]                  dump_data_bank;

  logic [BANKS-1:0]            accumulate_read;
  logic [BANKS-1:0]            dump_read;
  logic [BANKS-1:0]            bank_read_enable;
  logic [WORD_BITS-1:0]        bank_read_address [BANKS];
  logic [2*SUM_BITS-1:0]       bank_read_data [BANKS];
  logic [BANKS-1:0]            bank_write_enable;

  logic [2*SUM_BITS-1:0]       old_sums;
  logic [SUM_BITS-1:0]         low_partial;
  logic [SUM_BITS-1:0]         high_partial;

  // read address issued from the channel pipeline register, in parallel with the input register
  // a fresh beat, the first of its pair in an integration, is written without reading the bank
  assign beat_bank = {active_buffer, beat_pair[WORD_BITS]};
  assign beat_fresh = first_block & beat_first;
  assign dump_bank = {dump_read_buffer, dump_read_pair[WORD_BITS]};

  for (genvar k = 0; k < BANKS; k++) begin : bank
    assign accumulate_read[k] = beat_valid & ~beat_fresh & (beat_bank == k);
    assign dump_read[k] = dump_read_enable & (dump_bank == k);
    assign bank_read_enable[k] = accumulate_read[k] | dump_read[k];
    assign bank_read_address[k] = accumulate_read[k] ? beat_pair[WORD_BITS-1:0] : dump_read_pair[WORD_BITS-1:0];
    assign bank_write_enable[k] = write_valid & (write_bank == k);

    acs_regfile_2p u_lag_memory (
      .clk          (clk),
      .read_enable  (bank_read_enable[k]),
      .read_address (bank_read_address[k]),
      .read_data    (bank_read_data[k]),
      .write_enable (bank_write_enable[k]),
      .write_address(write_address),
      .write_data   (write_data)
    );
  end

  // input register, aligned with the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat_valid;
    end
  end

  // the bank select is registered one-hot to keep its decode out of the add cycle, and is all zero for a fresh beat
  always_ff @(posedge clk) begin
    sum_bank <= beat_bank;
    sum_select <= accumulate_read;
    sum_address <= beat_pair[WORD_BITS-1:0];
    sum_data <= beat_data;
  end

  always_comb begin
    old_sums = '0;
    for (int k = 0; k < BANKS; k++) begin
      old_sums = old_sums | ({2*SUM_BITS{sum_select[k]}} & bank_read_data[k]);
    end
  end

  assign low_partial = {{(SUM_BITS-PARTIAL_BITS){sum_data[PARTIAL_BITS-1]}}, sum_data[PARTIAL_BITS-1:0]};
  assign high_partial = {{(SUM_BITS-PARTIAL_BITS){sum_data[2*PARTIAL_BITS-1]}}, sum_data[2*PARTIAL_BITS-1:PARTIAL_BITS]};

  // sum register drives the write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= sum_bank;
    write_address <= sum_address;
    write_data[SUM_BITS-1:0] <= old_sums[SUM_BITS-1:0] + low_partial;
    write_data[2*SUM_BITS-1:SUM_BITS] <= old_sums[2*SUM_BITS-1:SUM_BITS] + high_partial;
  end

  // readout data
  always_ff @(posedge clk) begin
    if (dump_read_enable) begin
      dump_data_bank <= dump_bank;
    end
  end

  assign dump_read_data = bank_read_data[dump_data_bank];

  // read-modify-write hazards, checked after time zero, before which a simulator may see a clock edge
  // from the start state
  always_ff @(posedge clk) begin
    if (rst_n && beat_valid) begin
      assert ($realtime == 0 || !(sum_valid && sum_bank == beat_bank && sum_address == beat_pair[WORD_BITS-1:0]))
        else $error("lag pair %0d of bank %0d read while its write is pending", beat_pair, beat_bank);
      assert ($realtime == 0 || !(write_valid && write_bank == beat_bank && write_address == beat_pair[WORD_BITS-1:0]))
        else $error("lag pair %0d of bank %0d read while its write is pending", beat_pair, beat_bank);
    end
    if (rst_n && dump_read_enable) begin
      assert ($realtime == 0 || (accumulate_read & dump_read) == '0)
        else $error("readout and accumulator read bank %0d in one cycle", dump_bank);
      assert ($realtime == 0 || !(beat_valid && beat_bank == dump_bank && beat_pair[WORD_BITS-1:0] == dump_read_pair[WORD_BITS-1:0]))
        else $error("readout reads a lag pair that is still being accumulated");
      assert ($realtime == 0 || !(sum_valid && sum_bank == dump_bank && sum_address == dump_read_pair[WORD_BITS-1:0]))
        else $error("readout reads a lag pair that is still being accumulated");
      assert ($realtime == 0 || !(write_valid && write_bank == dump_bank && write_address == dump_read_pair[WORD_BITS-1:0]))
        else $error("readout reads a lag pair that is still being accumulated");
    end
  end

endmodule
