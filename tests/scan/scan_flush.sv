module scan_flush #(
  parameter int CHAINS = 2
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // 0011 repeated, then random bits up to the end of the flush
  localparam int HEAD_BITS = 32;
  localparam int PATTERN_BITS = 64;

  int   length [CHAINS];
  bit   inverted [CHAINS];
  int   shifts;
  bit   stream [CHAINS][];
  logic observed [CHAINS][];
  int   failures = 0;

  function automatic bit arrives(int chain, int delay, bit polarity);
    for (int shift = delay; shift <= shifts; shift++) begin
      if (observed[chain][shift] !== (stream[chain][shift - delay] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // where the pattern did show up, for the failure message
  function automatic string search(int chain);
    for (int delay = 0; delay <= shifts - PATTERN_BITS; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (arrives(chain, delay, polarity[0])) begin
          return $sformatf("the pattern arrives %sinverted after %0d shifts", polarity[0] ? "" : "not ", delay);
        end
      end
    end
    return "the pattern never arrives intact";
  endfunction

  initial begin
    automatic int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $fatal(1, "no +length%0d or +inverted%0d from the chain trace", chain, chain);
      end
      inverted[chain] = value[0];
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = longest + PATTERN_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[shifts];
      observed[chain] = new[shifts + 1];
      for (int shift = 0; shift < shifts; shift++) begin
        stream[chain][shift] = shift < HEAD_BITS ? shift % 4 >= 2 : 1'($urandom);
      end
    end

    // scan_in changes and scan_out is sampled on the falling edge, half a cycle from the shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    for (int shift = 1; shift <= shifts; shift++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        if (shift < shifts) begin
          scan_in[chain] = stream[chain][shift];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;

      for (int shift = length[chain]; shift <= shifts; shift++) begin
        automatic logic expected = stream[chain][shift - length[chain]] ^ inverted[chain];

        if ($isunknown(observed[chain][shift])) begin
          unknown++;
        end else if (observed[chain][shift] !== expected) begin
          wrong++;
        end
      end

      if (wrong > 0 || unknown > 0) begin
        $error("chain %0d: %0d wrong and %0d unknown bits at scan_out[%0d] from shift %0d on (traced %0d flip-flops, %s), so %s",
               chain, wrong, unknown, chain, length[chain], length[chain], inverted[chain] ? "inverted" : "not inverted",
               search(chain));
        failures++;
      end else begin
        $display("chain %0d: scan_out[%0d] shows the pattern %s after %0d shifts, as traced, and %0d bits match",
                 chain, chain, inverted[chain] ? "inverted" : "not inverted", length[chain], shifts - length[chain] + 1);
      end
    end

    if (failures == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains flushed in %0d shifts", CHAINS, shifts);
    end
    $finish;
  end

endmodule
