module acs_tb_lane_driver (
  input  logic       run,
  input  logic       start,
  input  logic       pause,
  input  int         words,
  input  var real    period_ns,
  input  var real    phase_ns,
  input  logic [7:0] word,
  output logic       clk = 1'b0,
  output logic [3:0] data,
  output logic       valid,
  output logic       marker,
  output int         sent,
  output logic       done
);

  timeunit 1ns;
  timeprecision 1ps;

  // inputs change this long after the lane edge, the port budget of the lane pins
  localparam real INPUT_DELAY_NS = 2.8;

  logic sending;

  initial begin
    clk = 1'b0;
    data = 4'h0;
    valid = 1'b0;
    marker = 1'b0;
    sent = 0;
    done = 1'b0;
    sending = 1'b0;

    wait (run && period_ns > 2.0 * INPUT_DELAY_NS);
    #(phase_ns);

    forever begin
      if (pause) begin
        wait (!pause);
      end
      clk = 1'b1;
      if (sending) begin
        sent = sent + 1;
      end

      #(INPUT_DELAY_NS);
      sending = start && sent < words;
      {marker, valid, data} = sending ? word[5:0] : 6'h00;

      #(period_ns / 2.0 - INPUT_DELAY_NS);
      clk = 1'b0;
      if (start && !sending && sent >= words) begin
        break;
      end
      #(period_ns / 2.0);
    end

    done = 1'b1;
  end

endmodule
