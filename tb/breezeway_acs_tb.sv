module breezeway_acs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import acs_pkg::*;

  localparam int LANE_COUNT = 2 * CHANNELS;
  localparam int MAX_LANE_WORDS = 65536;
  localparam int MAX_CHANNEL_WORDS = 16384;
  localparam int MAX_EVENTS = 256;
  localparam int SETTINGS = 16;

  localparam logic [7:0] LANE_SENTINEL = 8'hFF;
  localparam logic [31:0] WORD_SENTINEL = 32'hFFFF_FFFF;
  localparam logic [63:0] FRAME_SENTINEL = 64'hFFFF_FFFF_FFFF_FFFF;

  // params.hex lines
  localparam int SETTING_LANE_PERIOD_PS = 0;
  localparam int SETTING_CORE_PERIOD_PS = 1;
  localparam int SETTING_APB_PERIOD_PS = 2;
  localparam int SETTING_READY_MODE = 3;
  localparam int SETTING_INTEGRATION = 4;
  localparam int SETTING_FIGURE = 5;
  localparam int SETTING_SEED = 6;
  localparam int SETTING_LANE_WORDS = 7;
  localparam int SETTING_BEFORE_WORDS = 8;
  localparam int SETTING_AFTER_WORDS = 12;

  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_LANE_RESET = 2;
  localparam int EVENT_APB_RESET = 3;
  localparam int EVENT_PAUSE = 4;
  localparam int EVENT_READY_LOW = 5;
  localparam int EVENT_APB_WRITE = 6;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PARAM = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_INTEG = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_CHANNELS = 12'h100;
  localparam logic [11:0] OFFSET_BLOCKS = 12'h000;
  localparam logic [11:0] OFFSET_BUSY = 12'h004;
  localparam logic [11:0] OFFSET_DUMP = 12'h008;
  localparam logic [11:0] OFFSET_ERRORS = 12'h00C;

  localparam logic [31:0] CTRL_RESET = 32'h0000_000F;
  localparam logic [31:0] INTEG_RESET = 32'h0000_0001;
  localparam logic [31:0] PARAM_VALUE = {12'h000, 4'(CHANNELS), 16'(LAGS)};
  localparam logic [31:0] BLOCK_BUSY_CYCLES = REPLAYS * BLOCK_SAMPLES;

  localparam real INITIAL_RESET_NS = 60.0;
  localparam real APB_INPUT_DELAY_NS = 4.5;
  localparam real READY_INPUT_DELAY_NS = 0.4;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam int RESET_LEAD_WORDS = 5;
  localparam int SETTLE_APB_CYCLES = 12;
  localparam real CLOSING_CORE_RESET_NS = 500.0;
  localparam real CLOSING_APB_RESET_NS = 100.0;
  localparam real CLOSING_LANE_RESET_NS = 20.0;
  localparam int DRAIN_CYCLES = 512;
  localparam int RETRY_LIMIT = 8;

  // design ports
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic [LANE_COUNT-1:0] lane_clk;
  logic [LANE_COUNT-1:0] lane_rst_n;
  logic [3:0]  lane_data [LANE_COUNT];
  logic [LANE_COUNT-1:0] lane_valid;
  logic [LANE_COUNT-1:0] lane_marker;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] readout_data;
  logic        readout_valid;
  logic        readout_last;
  logic        readout_ready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // case data
  string       test_name;
  string       case_path;
  logic [31:0] settings [SETTINGS + 1];
  logic [31:0] event_words [1 + 4 * MAX_EVENTS + 1];
  logic [7:0]  lane_words [LANE_COUNT * MAX_LANE_WORDS];
  logic [63:0] expected_words [CHANNELS * MAX_CHANNEL_WORDS];
  int          lane_word_count;
  int          before_words [CHANNELS];
  int          after_words [CHANNELS];
  int          event_count;
  int          event_kind [MAX_EVENTS];
  int          event_when [MAX_EVENTS];
  int          event_value [MAX_EVENTS];
  int          event_target [MAX_EVENTS];
  int          event_ordinal [MAX_EVENTS];
  int          core_reset_events;
  logic        regmap_run;

  // timing
  real         core_period_ns;
  real         lane_period_ns;
  real         apb_period_ns;
  real         lane_phase_ns [LANE_COUNT];
  real         apb_phase_ns;
  // set in its declaration, because the clock processes read it at time zero, and the gate-level runs start
  // every variable without one from a random value
  logic        clocks_running = 1'b0;
  logic [31:0] phase_seed;
  logic [31:0] random_state;
  logic [31:0] ready_random;
  int          ready_mode;

  // lanes
  logic        lanes_start;
  int          lanes_paused;
  int          lane_sent [LANE_COUNT];
  logic [LANE_COUNT-1:0] lane_done;
  logic [7:0]  lane_next_word [LANE_COUNT];
  realtime     lanes_done_time;

  // events and resets
  int          events_open;
  int          ready_holds;
  int          core_resets_begun;
  int          core_resets_ended;
  int          apb_resets_ended;
  int          lane_resets_ended;
  realtime     core_assert_time;
  realtime     core_release_time;

  // apb master state
  logic        apb_busy;
  int          apb_reset_count;
  realtime     apb_completion_time;
  logic [31:0] ctrl_value;
  logic [31:0] integ_value;

  // readout checking
  logic        after_last_reset;
  int          received [CHANNELS];
  int          frames_received [CHANNELS];
  int          words_compared [CHANNELS];
  int          frames_compared [CHANNELS];
  int          blocks_reported [CHANNELS];
  int          next_sequence [CHANNELS];
  logic        dump_gap [CHANNELS];
  int          frame_index;
  int          frame_channel;
  logic        monitor_on;
  int          reset_edges;
  logic        ready_forced;
  logic        offered_valid;
  logic [63:0] offered_data;
  logic        offered_last;
  logic        holding;
  logic [63:0] held_data;
  logic        held_last;
  realtime     last_word_time;
  logic        figure_requested;
  logic        readout_closed;

  logic        failed;
  real         watchdog_ns;

  breezeway_acs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_data    (lane_data[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_marker  (lane_marker[0]),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_data    (lane_data[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_marker  (lane_marker[1]),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_data    (lane_data[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_marker  (lane_marker[2]),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_data    (lane_data[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_marker  (lane_marker[3]),
    .lane4_clk     (lane_clk[4]),
    .lane4_rst_n   (lane_rst_n[4]),
    .lane4_data    (lane_data[4]),
    .lane4_valid   (lane_valid[4]),
    .lane4_marker  (lane_marker[4]),
    .lane5_clk     (lane_clk[5]),
    .lane5_rst_n   (lane_rst_n[5]),
    .lane5_data    (lane_data[5]),
    .lane5_valid   (lane_valid[5]),
    .lane5_marker  (lane_marker[5]),
    .lane6_clk     (lane_clk[6]),
    .lane6_rst_n   (lane_rst_n[6]),
    .lane6_data    (lane_data[6]),
    .lane6_valid   (lane_valid[6]),
    .lane6_marker  (lane_marker[6]),
    .lane7_clk     (lane_clk[7]),
    .lane7_rst_n   (lane_rst_n[7]),
    .lane7_data    (lane_data[7]),
    .lane7_valid   (lane_valid[7]),
    .lane7_marker  (lane_marker[7]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .readout_data  (readout_data),
    .readout_valid (readout_valid),
    .readout_last  (readout_last),
    .readout_ready (readout_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : gen_lane
    assign lane_next_word[lane] = lane_words[lane * MAX_LANE_WORDS + lane_sent[lane]];

    acs_tb_lane_driver u_driver (
      .run       (clocks_running),
      .start     (lanes_start),
      .pause     (lanes_paused != 0),
      .words     (lane_word_count),
      .period_ns (lane_period_ns),
      .phase_ns  (lane_phase_ns[lane]),
      .word      (lane_next_word[lane]),
      .clk       (lane_clk[lane]),
      .data      (lane_data[lane]),
      .valid     (lane_valid[lane]),
      .marker    (lane_marker[lane]),
      .sent      (lane_sent[lane]),
      .done      (lane_done[lane])
    );
  end

  // verdict

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    end
    $finish;
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [11:0] channel_address(input int channel, input logic [11:0] offset);
    return ADDRESS_CHANNELS + 12'(16 * channel) + offset;
  endfunction

  // case loading

  task automatic load_case();
    int lane_limit;
    int total;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    case_path = {"tests/cases/", test_name, "/"};
    regmap_run = (test_name == "regmap");

    for (int i = 0; i <= SETTINGS; i++) begin
      settings[i] = WORD_SENTINEL;
    end
    for (int i = 0; i < $size(event_words); i++) begin
      event_words[i] = WORD_SENTINEL;
    end
    for (int i = 0; i < $size(lane_words); i++) begin
      lane_words[i] = LANE_SENTINEL;
    end
    for (int i = 0; i < $size(expected_words); i++) begin
      expected_words[i] = FRAME_SENTINEL;
    end

    $readmemh({case_path, "params.hex"}, settings);
    if (settings[SETTINGS - 1] === WORD_SENTINEL || settings[SETTINGS] !== WORD_SENTINEL) begin
      fail({case_path, "params.hex does not hold exactly 16 lines"});
    end
    lane_word_count = int'(settings[SETTING_LANE_WORDS]);
    if (lane_word_count >= MAX_LANE_WORDS) begin
      fail($sformatf("%0d lane words exceed the bench's %0d", lane_word_count, MAX_LANE_WORDS - 1));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      before_words[c] = int'(settings[SETTING_BEFORE_WORDS + c]);
      after_words[c] = int'(settings[SETTING_AFTER_WORDS + c]);
      if (before_words[c] + after_words[c] >= MAX_CHANNEL_WORDS) begin
        fail($sformatf("channel %0d expects more words than the bench holds", c));
      end
    end

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      $readmemh($sformatf("%slane%0d.hex", case_path, lane), lane_words, lane * MAX_LANE_WORDS);
      lane_limit = lane * MAX_LANE_WORDS + lane_word_count;
      if (lane_words[lane_limit] !== LANE_SENTINEL) begin
        fail($sformatf("lane%0d.hex holds more than %0d words", lane, lane_word_count));
      end
      for (int i = lane * MAX_LANE_WORDS; i < lane_limit; i++) begin
        if (lane_words[i][7:6] !== 2'b00) begin
          fail($sformatf("lane%0d.hex is short or holds a bad word at line %0d", lane, i - lane * MAX_LANE_WORDS + 1));
        end
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      total = before_words[c] + after_words[c];
      if (total > 0) begin
        $readmemh($sformatf("%sframes%0d.hex", case_path, c), expected_words, c * MAX_CHANNEL_WORDS);
      end
      if (expected_words[c * MAX_CHANNEL_WORDS + total] !== FRAME_SENTINEL) begin
        fail($sformatf("frames%0d.hex holds more than %0d words", c, total));
      end
    end

    $readmemh({case_path, "events.hex"}, event_words);
    event_count = int'(event_words[0]);
    if (event_count > MAX_EVENTS || event_words[1 + 4 * event_count] !== WORD_SENTINEL
        || (event_count > 0 && event_words[4 * event_count] === WORD_SENTINEL)) begin
      fail("events.hex does not hold 1 + 4 * E lines");
    end
    core_reset_events = 0;
    for (int e = 0; e < event_count; e++) begin
      event_kind[e] = int'(event_words[1 + 4 * e]);
      event_when[e] = int'(event_words[2 + 4 * e]);
      event_value[e] = int'(event_words[3 + 4 * e]);
      event_target[e] = int'(event_words[4 + 4 * e]);
      event_ordinal[e] = 0;
      if (event_kind[e] < EVENT_CORE_RESET || event_kind[e] > EVENT_APB_WRITE || event_when[e] >= lane_word_count) begin
        fail($sformatf("event %0d has kind %0d at word %0d", e, event_kind[e], event_when[e]));
      end
      if (e > 0 && event_when[e] < event_when[e - 1]) begin
        fail("events.hex is not in word order");
      end
      if (event_kind[e] == EVENT_LANE_RESET && event_target[e] >= LANE_COUNT) begin
        fail($sformatf("event %0d resets lane %0d", e, event_target[e]));
      end
      if (event_kind[e] == EVENT_READY_LOW && event_value[e] <= event_when[e]) begin
        fail($sformatf("event %0d holds ready low until word %0d", e, event_value[e]));
      end
      for (int earlier = 0; earlier < e; earlier++) begin
        if (event_kind[earlier] == event_kind[e]) begin
          event_ordinal[e]++;
        end
      end
      if (event_kind[e] == EVENT_CORE_RESET) begin
        core_reset_events++;
      end
    end
  endtask

  // clocks

  initial begin
    core_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    wait (clocks_running);
    #(apb_phase_ns);
    forever begin
      apb_clk = 1'b1;
      #(apb_period_ns / 2.0);
      apb_clk = 1'b0;
      #(apb_period_ns / 2.0);
    end
  end

  // apb master

  task automatic acquire_apb();
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1'b1;
  endtask

  task automatic release_apb();
    apb_busy = 1'b0;
  endtask

  // the master shares apb_rst_n, so it drops a transfer at once
  always @(negedge apb_rst_n) begin
    apb_reset_count++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output logic aborted);
    int resets;
    int cycles;

    read_data = 32'h0;
    error = 1'b0;
    aborted = 1'b0;
    resets = apb_reset_count;

    @(posedge apb_clk);
    #(APB_INPUT_DELAY_NS);
    if (!apb_rst_n || apb_reset_count != resets) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'h0;

    @(posedge apb_clk);
    #(APB_INPUT_DELAY_NS);
    if (apb_reset_count != resets) begin
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;

    cycles = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_reset_count != resets) begin
        aborted = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b during an access to 0x%03h", apb_pready, address));
      end
      cycles++;
      if (cycles > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("no apb_pready within %0d cycles of an access to 0x%03h", APB_TIMEOUT_CYCLES, address));
      end
    end
    apb_completion_time = $realtime;
    read_data = apb_prdata;
    error = apb_pslverr;
    if (error !== 1'b0 && error !== 1'b1) begin
      fail($sformatf("apb_pslverr is %b at the end of an access to 0x%03h", error, address));
    end

    #(APB_INPUT_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted);
    if (aborted || error) begin
      fail($sformatf("read of 0x%03h ended with pslverr %b, aborted %b", address, error, aborted));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%03h returned %h", address, data));
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    logic aborted;
    apb_transfer(1'b1, address, data, ignored, error, aborted);
    if (aborted || error) begin
      fail($sformatf("write of %h to 0x%03h ended with pslverr %b, aborted %b", data, address, error, aborted));
    end
    if (address == ADDRESS_CTRL) begin
      ctrl_value = {28'h0, data[3:0]};
    end
    if (address == ADDRESS_INTEG && data[INTEGRATION_BITS-1:0] != 0) begin
      integ_value = {18'h0, data[INTEGRATION_BITS-1:0]};
    end
  endtask

  task automatic register_expect(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%03h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  task automatic register_refuse(input string name, input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    logic aborted;
    apb_transfer(write, address, data, read_data, error, aborted);
    if (aborted || error !== 1'b1) begin
      fail($sformatf("%s of 0x%03h completed without pslverr", name, address));
    end
    if (!write && read_data !== 32'h0) begin
      fail($sformatf("%s of 0x%03h returned %h with pslverr, expected 0", name, address, read_data));
    end
  endtask

  // the handshake may still be in reset for a few cycles, where pslverr with data 0 is the right answer
  task automatic register_expect_after_reset(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    logic aborted;
    int attempts;

    attempts = 0;
    do begin
      apb_transfer(1'b0, address, 32'h0, data, error, aborted);
      if (aborted) begin
        fail($sformatf("access after %s was cut by a reset", what));
      end
      if (error && data !== 32'h0) begin
        fail($sformatf("access after %s ended with pslverr and data %h", what, data));
      end
      attempts++;
      if (error && attempts >= RETRY_LIMIT) begin
        fail($sformatf("%0d accesses after %s all ended with pslverr", RETRY_LIMIT, what));
      end
    end while (error);
    if (data !== expected) begin
      fail($sformatf("read of 0x%03h after %s gave %h, expected %h", address, what, data, expected));
    end
  endtask

  // resets

  // readout_ready stays high through a core reset, so that the word on the port at the assertion is taken if the
  // readout still offers it
  task automatic core_reset_pulse(input real duration_ns);
    core_assert_time = $realtime;
    core_release_time = $realtime + duration_ns;
    offered_valid = readout_valid;
    offered_data = readout_data;
    offered_last = readout_last;
    core_rst_n = 1'b0;
    core_resets_begun++;
    ready_forced = 1'b1;
    if (ready_holds == 0) begin
      readout_ready = 1'b1;
    end
    ctrl_value = CTRL_RESET;
    integ_value = INTEG_RESET;
    #(duration_ns);
    core_rst_n = 1'b1;
    ready_forced = 1'b0;
    core_resets_ended++;
  endtask

  task automatic apb_reset_pulse(input real duration_ns);
    apb_rst_n = 1'b0;
    #(duration_ns);
    apb_rst_n = 1'b1;
    apb_resets_ended++;
  endtask

  // starts a few lane words ahead of the reset so that the write is in flight when it lands
  task automatic core_reset_access(input int ordinal);
    logic [31:0] data;
    logic error;
    logic aborted;
    string what;

    what = $sformatf("core reset %0d", ordinal);
    acquire_apb();
    apb_transfer(1'b1, ADDRESS_INTEG, integ_value, data, error, aborted);
    if (error && (core_resets_begun == ordinal || apb_completion_time < core_assert_time)) begin
      fail($sformatf("write before %s ended with pslverr", what));
    end

    wait (core_resets_ended > ordinal);
    register_expect_after_reset(what, ADDRESS_CTRL, CTRL_RESET);
    register_expect({"INTEG after ", what}, ADDRESS_INTEG, INTEG_RESET);
    release_apb();
  endtask

  task automatic apb_reset_access(input int ordinal);
    logic [31:0] data;
    logic error;
    logic aborted;
    string what;

    what = $sformatf("APB reset %0d", ordinal);
    acquire_apb();
    apb_transfer(1'b1, ADDRESS_INTEG, integ_value, data, error, aborted);
    if (!aborted && error) begin
      fail($sformatf("write before %s ended with pslverr", what));
    end

    wait (apb_resets_ended > ordinal);
    register_expect_after_reset(what, ADDRESS_CTRL, ctrl_value);
    register_expect({"INTEG after ", what}, ADDRESS_INTEG, integ_value);
    release_apb();
  endtask

  task automatic lane_reset(input int lane, input real duration_ns);
    int releases;
    releases = lane_resets_ended;
    lane_rst_n[lane] = 1'b0;
    fork
      begin
        #(duration_ns);
        lane_rst_n[lane] = 1'b1;
        lane_resets_ended++;
      end
    join_none
    acquire_apb();
    wait (lane_resets_ended > releases);
    register_expect_after_reset($sformatf("lane %0d reset", lane), ADDRESS_CTRL, ctrl_value);
    release_apb();
  endtask

  // events

  task automatic run_event(input int index);
    events_open++;
    case (event_kind[index])
      EVENT_CORE_RESET: begin
        if (event_ordinal[index] == core_reset_events - 1) begin
          after_last_reset = 1'b1;
        end
        core_reset_pulse(real'(event_value[index]));
      end
      EVENT_LANE_RESET: begin
        lane_reset(event_target[index], real'(event_value[index]));
      end
      EVENT_APB_RESET: begin
        apb_reset_pulse(real'(event_value[index]));
      end
      EVENT_PAUSE: begin
        lanes_paused++;
        #(real'(event_value[index]));
        lanes_paused--;
      end
      EVENT_READY_LOW: begin
        ready_holds++;
      end
      EVENT_APB_WRITE: begin
        acquire_apb();
        register_write(12'(event_target[index]), event_value[index]);
        if (event_target[index] == 32'(ADDRESS_CTRL)) begin
          register_expect("CTRL", ADDRESS_CTRL, ctrl_value);
        end
        if (event_target[index] == 32'(ADDRESS_INTEG)) begin
          register_expect("INTEG", ADDRESS_INTEG, integ_value);
        end
        release_apb();
      end
      default: begin
      end
    endcase
    events_open--;
  endtask

  task automatic run_reset_access(input int index);
    events_open++;
    if (event_kind[index] == EVENT_CORE_RESET) begin
      core_reset_access(event_ordinal[index]);
    end else begin
      apb_reset_access(event_ordinal[index]);
    end
    events_open--;
  endtask

  always @(lane_sent[0]) begin
    int word;
    int lead;
    word = lane_sent[0] - 1;
    if (word >= 0) begin
      for (int e = 0; e < event_count; e++) begin
        lead = event_when[e] - RESET_LEAD_WORDS;
        if (lead < 0) begin
          lead = 0;
        end
        if ((event_kind[e] == EVENT_CORE_RESET || event_kind[e] == EVENT_APB_RESET) && word == lead) begin
          fork
            automatic int index = e;
            run_reset_access(index);
          join_none
        end
        if (event_when[e] == word) begin
          fork
            automatic int index = e;
            run_event(index);
          join_none
        end
        if (event_kind[e] == EVENT_READY_LOW && event_value[e] == word) begin
          ready_holds--;
        end
      end
    end
  end

  // readout

  always @(posedge core_clk) begin
    #(READY_INPUT_DELAY_NS);
    ready_random = next_random(ready_random);
    readout_ready = ready_holds == 0 && (ready_mode == 0 || ready_forced || ready_random[1:0] != 2'b00);
  end

  task automatic cut_readout();
    if (frame_index != 0) begin
      $display("BENCH CUT core reset %0d: channel %0d frame cut after %0d words", core_resets_begun, frame_channel,
               frame_index);
    end
    frame_index = 0;
    holding = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      next_sequence[c] = 0;
    end
    if (after_last_reset) begin
      for (int c = 0; c < CHANNELS; c++) begin
        received[c] = before_words[c];
        frames_received[c] = 0;
        blocks_reported[c] = 0;
        dump_gap[c] = 1'b0;
      end
    end
  endtask

  task automatic check_header(input logic [63:0] header);
    int channel;
    int sequence_number;
    if (header[63:48] !== FRAME_SYNC) begin
      fail($sformatf("frame header %h lacks the sync pattern %h", header, FRAME_SYNC));
    end
    channel = int'(header[31:30]);
    sequence_number = int'(header[47:32]);
    if (sequence_number < next_sequence[channel]) begin
      fail($sformatf("channel %0d sent dump %0d after dump %0d", channel, sequence_number, next_sequence[channel] - 1));
    end
    if (header[0] !== (sequence_number != next_sequence[channel])) begin
      fail($sformatf("channel %0d dump %0d has overrun flag %b after dump %0d", channel, sequence_number, header[0],
                     next_sequence[channel] - 1));
    end
    if (sequence_number != next_sequence[channel]) begin
      dump_gap[channel] = 1'b1;
    end
    next_sequence[channel] = sequence_number + 1;
    blocks_reported[channel] += int'(header[29:16]);
    frame_channel = channel;
  endtask

  task automatic accept_word();
    int limit;
    int channel;
    logic [63:0] expected;

    if (readout_closed) begin
      fail($sformatf("readout word %h after the last expected frame", readout_data));
    end
    if (frame_index == 0) begin
      check_header(readout_data);
    end
    channel = frame_channel;
    limit = before_words[channel] + (after_last_reset ? after_words[channel] : 0);
    if (received[channel] >= limit) begin
      fail($sformatf("channel %0d sent a word beyond the %0d expected: %h", channel, limit, readout_data));
    end
    expected = expected_words[channel * MAX_CHANNEL_WORDS + received[channel]];
    if (readout_data !== expected) begin
      fail($sformatf("channel %0d word %0d (frame word %0d) is %h, expected %h", channel, received[channel],
                     frame_index, readout_data, expected));
    end
    if (readout_last !== (frame_index == FRAME_PAIRS)) begin
      fail($sformatf("readout_last is %b on frame word %0d of channel %0d", readout_last, frame_index, channel));
    end
    received[channel]++;
    words_compared[channel]++;
    last_word_time = $realtime;

    if (frame_index == FRAME_PAIRS) begin
      frame_index = 0;
      frames_received[channel]++;
      frames_compared[channel]++;
      if (channel == 0 && !figure_requested && settings[SETTING_FIGURE] != 0) begin
        figure_requested = 1'b1;
        fork
          report_figure();
        join_none
      end
    end else begin
      frame_index++;
    end
  endtask

  task automatic watch_port();
    if (readout_valid !== 1'b0 && readout_valid !== 1'b1) begin
      fail($sformatf("readout_valid is %b", readout_valid));
    end
    if (holding && (readout_valid !== 1'b1 || readout_data !== held_data || readout_last !== held_last)) begin
      fail($sformatf("readout word %h changed to %h (valid %b) while readout_ready was low", held_data,
                     readout_data, readout_valid));
    end
    if (readout_valid && readout_ready) begin
      accept_word();
    end
    holding = readout_valid && !readout_ready;
    held_data = readout_data;
    held_last = readout_last;
  endtask

  // the synchronized reset clears the output register at the first edge after the assertion, so a word offered
  // before it may still move at that edge and none moves later
  always @(posedge core_clk) begin
    if (!monitor_on) begin
      reset_edges = 0;
    end else if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        if (core_resets_begun > 0) begin
          if (readout_valid !== offered_valid
              || (offered_valid && (readout_data !== offered_data || readout_last !== offered_last))) begin
            fail($sformatf("the readout offered %h (valid %b) at the core reset and %h (valid %b) at the next edge",
                           offered_data, offered_valid, readout_data, readout_valid));
          end
          watch_port();
        end
        cut_readout();
      end else if (readout_valid !== 1'b0) begin
        fail($sformatf("readout_valid is %b at core_clk edge %0d of a core reset", readout_valid, reset_edges));
      end
    end else begin
      if (reset_edges != 0 && readout_valid !== 1'b0) begin
        fail($sformatf("readout_valid is %b at the first core_clk edge after a core reset", readout_valid));
      end
      reset_edges = 0;
      watch_port();
    end
  end

  task automatic report_figure();
    logic [31:0] data;
    events_open++;
    acquire_apb();
    register_read(channel_address(0, OFFSET_BUSY), data);
    release_apb();
    $display("FIGURE block_cycles %0d", data[15:0]);
    if (data[15:0] != BLOCK_BUSY_CYCLES[15:0]) begin
      fail($sformatf("CH_BUSY of channel 0 is %0d after a correlated block, expected %0d", data[15:0],
                     BLOCK_BUSY_CYCLES));
    end
    events_open--;
  endtask

  // register map

  task automatic regmap_reset_values();
    register_expect("ID", ADDRESS_ID, BLOCK_ID);
    register_expect("PARAM", ADDRESS_PARAM, PARAM_VALUE);
    register_expect("CTRL", ADDRESS_CTRL, CTRL_RESET);
    register_expect("INTEG", ADDRESS_INTEG, INTEG_RESET);
    register_expect("STATUS", ADDRESS_STATUS, 32'h0);
    for (int c = 0; c < CHANNELS; c++) begin
      register_expect($sformatf("CH_BLOCKS %0d", c), channel_address(c, OFFSET_BLOCKS), 32'h0);
      register_expect($sformatf("CH_BUSY %0d", c), channel_address(c, OFFSET_BUSY), 32'h0);
      register_expect($sformatf("CH_DUMP %0d", c), channel_address(c, OFFSET_DUMP), 32'h0);
      register_expect($sformatf("CH_ERRORS %0d", c), channel_address(c, OFFSET_ERRORS), 32'h0);
    end
  endtask

  task automatic regmap_access_rules();
    logic [11:0] read_only [18];
    logic [31:0] read_only_value [18];
    logic [11:0] unmapped [8];

    // read-write
    register_write(ADDRESS_CTRL, 32'h0000_0005);
    register_expect("CTRL", ADDRESS_CTRL, 32'h0000_0005);
    register_write(ADDRESS_CTRL, 32'hFFFF_FFFA);
    register_expect("CTRL", ADDRESS_CTRL, 32'h0000_000A);
    register_write(ADDRESS_CTRL, CTRL_RESET);
    register_write(ADDRESS_INTEG, 32'h0000_3FFF);
    register_expect("INTEG", ADDRESS_INTEG, 32'h0000_3FFF);

    // integration length of zero
    register_refuse("write of 0 to INTEG", 1'b1, ADDRESS_INTEG, 32'h0);
    register_expect("INTEG after a write of 0", ADDRESS_INTEG, 32'h0000_3FFF);
    register_write(ADDRESS_INTEG, 32'h0000_0005);
    register_expect("INTEG", ADDRESS_INTEG, 32'h0000_0005);

    // paddr[1:0] ignored
    register_expect("CTRL at 0x00B", 12'h00B, CTRL_RESET);
    register_expect("INTEG at 0x00E", 12'h00E, 32'h0000_0005);

    // read-only
    read_only[0] = ADDRESS_ID;
    read_only_value[0] = BLOCK_ID;
    read_only[1] = ADDRESS_PARAM;
    read_only_value[1] = PARAM_VALUE;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < 4; r++) begin
        read_only[2 + 4 * c + r] = channel_address(c, 12'(4 * r));
        read_only_value[2 + 4 * c + r] = 32'h0;
      end
    end
    for (int i = 0; i < 18; i++) begin
      register_refuse("write", 1'b1, read_only[i], ~read_only_value[i]);
      register_expect("read-only register after a write", read_only[i], read_only_value[i]);
    end

    // write-1-to-clear with nothing pending
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_expect("STATUS", ADDRESS_STATUS, 32'h0);

    // unmapped
    unmapped[0] = 12'h014;
    unmapped[1] = 12'h018;
    unmapped[2] = 12'h0FC;
    unmapped[3] = 12'h140;
    unmapped[4] = 12'h14C;
    unmapped[5] = 12'h200;
    unmapped[6] = 12'h808;
    unmapped[7] = 12'hFFC;
    for (int i = 0; i < 8; i++) begin
      register_refuse("read", 1'b0, unmapped[i], 32'h0);
      register_refuse("write", 1'b1, unmapped[i], 32'h0000_0003);
    end
    register_expect("CTRL after unmapped writes", ADDRESS_CTRL, CTRL_RESET);
    register_expect("INTEG after unmapped writes", ADDRESS_INTEG, 32'h0000_0005);
    register_expect("STATUS after unmapped writes", ADDRESS_STATUS, 32'h0);
  endtask

  // disabling an aligned channel drops its block in progress and leaves the others alone
  task automatic regmap_channel_enable();
    logic [31:0] status;
    logic [31:0] blocks_before;
    logic [31:0] blocks_after;
    logic [3:0] aligned;
    logic any_aligned;

    register_read(ADDRESS_STATUS, status);
    aligned = status[3:0];
    any_aligned = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (aligned[c]) begin
        any_aligned = 1'b1;
        register_read(channel_address(c, OFFSET_BLOCKS), blocks_before);
        register_write(ADDRESS_CTRL, CTRL_RESET & ~(32'h1 << c));
        register_expect("CTRL", ADDRESS_CTRL, CTRL_RESET & ~(32'h1 << c));
        register_read(ADDRESS_STATUS, status);
        if (status[3:0] !== (aligned & ~(4'h1 << c))) begin
          fail($sformatf("STATUS aligned bits are %b after disabling channel %0d, expected %b", status[3:0], c,
                         aligned & ~(4'h1 << c)));
        end
        register_read(channel_address(c, OFFSET_BLOCKS), blocks_after);
        if (blocks_after[31:16] != blocks_before[31:16] + 16'd1 || blocks_after[15:0] != blocks_before[15:0]) begin
          fail($sformatf("CH_BLOCKS of channel %0d went from %h to %h on disable, expected one more drop", c,
                         blocks_before, blocks_after));
        end
        register_write(ADDRESS_CTRL, CTRL_RESET);
        register_expect("CTRL", ADDRESS_CTRL, CTRL_RESET);
        aligned[c] = 1'b0;
        register_read(ADDRESS_STATUS, status);
        if (status[3:0] !== aligned) begin
          fail($sformatf("STATUS aligned bits are %b after enabling channel %0d with no lane words, expected %b",
                         status[3:0], c, aligned));
        end
      end
    end
    if (!any_aligned) begin
      fail("no channel is aligned at the end of the regmap run, so channel disable is not checked");
    end
  endtask

  // the reset bypasses pass the reset ports straight through, so with every reset high test mode changes nothing
  task automatic test_mode_entry();
    logic [31:0] status;

    register_read(ADDRESS_STATUS, status);
    test_mode = 1'b1;
    repeat (SETTLE_APB_CYCLES) @(posedge apb_clk);
    register_expect("STATUS in test mode", ADDRESS_STATUS, status);
    register_expect("CTRL in test mode", ADDRESS_CTRL, ctrl_value);
    register_expect("INTEG in test mode", ADDRESS_INTEG, integ_value);
    test_mode = 1'b0;
    repeat (SETTLE_APB_CYCLES) @(posedge apb_clk);
    register_expect("STATUS after test mode", ADDRESS_STATUS, status);
  endtask

  // the core side sees a lane reset through its own synchronizer, so this works with the lane clock stopped
  task automatic closing_lane_resets();
    logic [31:0] status;
    logic [31:0] blocks_before;
    logic [31:0] blocks_after;
    logic [3:0] aligned;
    int lane;

    register_read(ADDRESS_STATUS, status);
    aligned = status[3:0];
    for (int c = 0; c < CHANNELS; c++) begin
      if (!aligned[c]) begin
        fail($sformatf("channel %0d is not aligned at the end of the lane words, so its lane reset is not checked", c));
      end
      lane = 2 * c + int'(settings[SETTING_SEED][0]);
      register_read(channel_address(c, OFFSET_BLOCKS), blocks_before);

      lane_rst_n[lane] = 1'b0;
      #(CLOSING_LANE_RESET_NS);
      lane_rst_n[lane] = 1'b1;
      register_expect_after_reset($sformatf("the closing reset of lane %0d", lane), ADDRESS_CTRL, ctrl_value);

      aligned[c] = 1'b0;
      register_read(ADDRESS_STATUS, status);
      if (status[3:0] !== aligned) begin
        fail($sformatf("STATUS aligned bits are %b after a reset of lane %0d, expected %b", status[3:0], lane, aligned));
      end
      register_read(channel_address(c, OFFSET_BLOCKS), blocks_after);
      if (blocks_after[31:16] != blocks_before[31:16] + 16'd1 || blocks_after[15:0] != blocks_before[15:0]) begin
        fail($sformatf("CH_BLOCKS of channel %0d went from %h to %h on a reset of lane %0d, expected one more drop", c,
                       blocks_before, blocks_after, lane));
      end
    end
  endtask

  // counters and sticky flags against what the frames showed
  task automatic audit_registers();
    logic [31:0] status;
    logic [31:0] blocks;
    logic [31:0] busy;
    logic [31:0] dump;
    logic [31:0] errors;
    logic [31:0] sticky;
    logic [31:0] lowest;

    register_read(ADDRESS_STATUS, status);
    for (int c = 0; c < CHANNELS; c++) begin
      register_read(channel_address(c, OFFSET_BLOCKS), blocks);
      register_read(channel_address(c, OFFSET_BUSY), busy);
      register_read(channel_address(c, OFFSET_DUMP), dump);
      register_read(channel_address(c, OFFSET_ERRORS), errors);

      if (status[4 + c] !== (errors[15:0] != 0)) begin
        fail($sformatf("STATUS marker error bit of channel %0d is %b with %0d marker errors counted", c,
                       status[4 + c], errors[15:0]));
      end
      if (status[8 + c] !== (errors[31:16] != 0)) begin
        fail($sformatf("STATUS ring overrun bit of channel %0d is %b with %0d overruns counted", c, status[8 + c],
                       errors[31:16]));
      end
      if (int'(dump[15:0]) < frames_received[c]) begin
        fail($sformatf("CH_DUMP of channel %0d counts %0d dumps, but %0d frames came out", c, dump[15:0],
                       frames_received[c]));
      end
      if (status[12 + c] !== (int'(dump[15:0]) != frames_received[c])) begin
        fail($sformatf("STATUS dump overrun bit of channel %0d is %b with %0d dumps and %0d frames", c,
                       status[12 + c], dump[15:0], frames_received[c]));
      end
      if (!dump_gap[c] && int'(dump[15:0]) == frames_received[c]
          && int'(blocks[15:0]) != blocks_reported[c] + int'(dump[29:16])) begin
        fail($sformatf("CH_BLOCKS of channel %0d counts %0d correlated blocks, frames and CH_DUMP give %0d", c,
                       blocks[15:0], blocks_reported[c] + int'(dump[29:16])));
      end
      if (int'(blocks[31:16]) < int'(errors[15:0]) + int'(errors[31:16])) begin
        fail($sformatf("CH_BLOCKS of channel %0d counts %0d drops, fewer than its %0d marker errors and overruns", c,
                       blocks[31:16], errors[15:0] + errors[31:16]));
      end
      if (busy[15:0] != (blocks[15:0] != 0 ? BLOCK_BUSY_CYCLES[15:0] : 16'd0)) begin
        fail($sformatf("CH_BUSY of channel %0d is %0d after %0d correlated blocks", c, busy[15:0], blocks[15:0]));
      end
    end

    // write-1-to-clear, one bit first
    sticky = status & 32'h0000_FFF0;
    register_write(ADDRESS_STATUS, 32'h0);
    register_expect("STATUS after writing 0", ADDRESS_STATUS, status);
    if (sticky != 0) begin
      lowest = sticky & (~sticky + 32'h1);
      register_write(ADDRESS_STATUS, lowest);
      register_expect("STATUS after clearing one bit", ADDRESS_STATUS, status & ~lowest);
      register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
      register_expect("STATUS after clearing all", ADDRESS_STATUS, status & 32'h0000_000F);
    end
  endtask

  // runs whose case gives the expected counters of each channel in counters.hex
  task automatic check_counters();
    logic [31:0] expected [4 * CHANNELS + 1];
    logic [31:0] blocks;
    logic [31:0] errors;

    if (test_name != "skew_range") begin
      return;
    end
    for (int i = 0; i <= 4 * CHANNELS; i++) begin
      expected[i] = WORD_SENTINEL;
    end
    $readmemh({case_path, "counters.hex"}, expected);
    if (expected[4 * CHANNELS - 1] === WORD_SENTINEL || expected[4 * CHANNELS] !== WORD_SENTINEL) begin
      fail({case_path, "counters.hex does not hold exactly 16 lines"});
    end

    for (int c = 0; c < CHANNELS; c++) begin
      register_read(channel_address(c, OFFSET_BLOCKS), blocks);
      register_read(channel_address(c, OFFSET_ERRORS), errors);
      if ({16'h0, blocks[15:0]} !== expected[4 * c] || {16'h0, blocks[31:16]} !== expected[4 * c + 1]
          || {16'h0, errors[15:0]} !== expected[4 * c + 2] || {16'h0, errors[31:16]} !== expected[4 * c + 3]) begin
        fail($sformatf("channel %0d counts %0d correlated, %0d dropped, %0d marker errors, %0d overruns, expected %0d, %0d, %0d, %0d",
                       c, blocks[15:0], blocks[31:16], errors[15:0], errors[31:16], expected[4 * c],
                       expected[4 * c + 1], expected[4 * c + 2], expected[4 * c + 3]));
      end
    end
  endtask

  // resets of the bench's own once the frames are in, long enough for accesses during them
  task automatic closing_resets();
    logic [31:0] data;
    logic error;
    logic aborted;
    int resets;

    readout_closed = 1'b1;

    // fork and join inside this long process do not build under split functions, so the pulses run detached
    resets = core_resets_ended;
    fork
      begin
        repeat (3) @(posedge apb_clk);
        core_reset_pulse(CLOSING_CORE_RESET_NS);
      end
    join_none
    apb_transfer(1'b0, ADDRESS_PARAM, 32'h0, data, error, aborted);
    if (error ? data !== 32'h0 : data !== PARAM_VALUE) begin
      fail($sformatf("read in flight at the closing core reset gave %h with pslverr %b", data, error));
    end
    wait (core_resets_begun > resets);
    while ($realtime < core_assert_time + 3.0 * apb_period_ns) begin
      @(posedge apb_clk);
    end
    register_refuse("write during core reset", 1'b1, ADDRESS_INTEG, INTEG_RESET + 1);
    register_refuse("read during core reset", 1'b0, ADDRESS_CTRL, 32'h0);
    if (apb_completion_time >= core_release_time) begin
      fail("accesses during the closing core reset completed only after it");
    end
    wait (core_resets_ended > resets);
    register_expect_after_reset("the closing core reset", ADDRESS_CTRL, CTRL_RESET);
    regmap_reset_values();

    register_write(ADDRESS_INTEG, 32'h0000_0003);
    resets = apb_resets_ended;
    fork
      begin
        repeat (3) @(posedge apb_clk);
        #(APB_INPUT_DELAY_NS);
        apb_reset_pulse(CLOSING_APB_RESET_NS);
      end
    join_none
    apb_transfer(1'b0, ADDRESS_ID, 32'h0, data, error, aborted);
    if (!aborted && (error || data !== BLOCK_ID)) begin
      fail($sformatf("read in flight at the closing APB reset gave %h with pslverr %b", data, error));
    end
    wait (apb_resets_ended > resets);
    register_expect_after_reset("the closing APB reset", ADDRESS_INTEG, 32'h0000_0003);
  endtask

  // main sequence

  function automatic logic all_received();
    for (int c = 0; c < CHANNELS; c++) begin
      if (received[c] < before_words[c] + after_words[c]) begin
        return 1'b0;
      end
    end
    return after_last_reset;
  endfunction

  initial begin
    real period;
    real extra_ns;

    failed = 1'b0;
    clocks_running = 1'b0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    lane_rst_n = '1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    readout_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    lanes_start = 1'b0;
    lanes_paused = 0;
    lanes_done_time = 0;
    events_open = 0;
    ready_holds = 0;
    core_resets_begun = 0;
    core_resets_ended = 0;
    apb_resets_ended = 0;
    lane_resets_ended = 0;
    core_assert_time = 0;
    core_release_time = 0;
    apb_busy = 1'b0;
    apb_reset_count = 0;
    apb_completion_time = 0;
    ctrl_value = CTRL_RESET;
    integ_value = INTEG_RESET;
    frame_index = 0;
    frame_channel = 0;
    monitor_on = 1'b0;
    reset_edges = 0;
    ready_forced = 1'b0;
    offered_valid = 1'b0;
    offered_data = 64'h0;
    offered_last = 1'b0;
    holding = 1'b0;
    held_data = 64'h0;
    held_last = 1'b0;
    last_word_time = 0;
    figure_requested = 1'b0;
    readout_closed = 1'b0;
    watchdog_ns = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      received[c] = 0;
      frames_received[c] = 0;
      words_compared[c] = 0;
      frames_compared[c] = 0;
      blocks_reported[c] = 0;
      next_sequence[c] = 0;
      dump_gap[c] = 1'b0;
    end

    load_case();
    after_last_reset = core_reset_events == 0;

    // clocks
    lane_period_ns = real'(settings[SETTING_LANE_PERIOD_PS]) / 1000.0;
    apb_period_ns = real'(settings[SETTING_APB_PERIOD_PS]) / 1000.0;
    core_period_ns = real'(settings[SETTING_CORE_PERIOD_PS]) / 1000.0;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    if (core_period_ns <= 0.0 || apb_period_ns <= 0.0 || lane_period_ns <= 0.0) begin
      fail("params.hex gives a clock period of zero");
    end
    random_state = settings[SETTING_SEED];
    if ($value$plusargs("seed=%d", random_state)) begin
      $display("note: seed %0d from the command line", random_state);
    end
    phase_seed = random_state;
    random_state = random_state ^ 32'h9E37_79B9;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      random_state = next_random(random_state);
      lane_phase_ns[lane] = real'(random_state % settings[SETTING_LANE_PERIOD_PS]) / 1000.0;
    end
    random_state = next_random(random_state);
    apb_phase_ns = real'(random_state % settings[SETTING_APB_PERIOD_PS]) / 1000.0;
    ready_random = next_random(random_state);
    ready_mode = int'(settings[SETTING_READY_MODE]);

    // watchdog from the case length
    extra_ns = 0.0;
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] != EVENT_READY_LOW && event_kind[e] != EVENT_APB_WRITE) begin
        extra_ns += real'(event_value[e]);
      end
    end
    watchdog_ns = 20000.0 + extra_ns + real'(lane_word_count) * lane_period_ns
                  + real'(8 * BLOCK_BUSY_CYCLES) * core_period_ns;

    // power-on reset, a falling edge on every reset before the first clock edge, so that the reset
    // synchronizers clear at once from any start state
    #0.5;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    lane_rst_n = '0;
    monitor_on = 1'b1;
    #1.0;
    clocks_running = 1'b1;
    #(INITIAL_RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    lane_rst_n = '1;
    repeat (SETTLE_APB_CYCLES) @(posedge apb_clk);

    acquire_apb();
    if (regmap_run) begin
      regmap_reset_values();
      regmap_access_rules();
    end
    register_write(ADDRESS_INTEG, settings[SETTING_INTEGRATION]);
    register_expect("INTEG", ADDRESS_INTEG, settings[SETTING_INTEGRATION]);
    release_apb();

    lanes_start = 1'b1;
    wait (&lane_done);
    lanes_done_time = $realtime;

    while (!all_received() || events_open != 0) begin
      @(posedge core_clk);
    end

    // a block that completed at the end of the lane words may still be replaying
    while ($realtime < lanes_done_time + real'(BLOCK_BUSY_CYCLES + 2 * DRAIN_CYCLES) * core_period_ns
           || $realtime < last_word_time + real'(DRAIN_CYCLES) * core_period_ns) begin
      @(posedge core_clk);
    end

    acquire_apb();
    audit_registers();
    check_counters();
    test_mode_entry();
    if (regmap_run) begin
      regmap_channel_enable();
    end else begin
      closing_lane_resets();
    end
    closing_resets();
    release_apb();

    // the words of a frame cut by a core reset count, the frame does not
    $display("BENCH COMPARED seed %0d words %0d %0d %0d %0d frames %0d %0d %0d %0d", phase_seed,
             words_compared[0], words_compared[1], words_compared[2], words_compared[3],
             frames_compared[0], frames_compared[1], frames_compared[2], frames_compared[3]);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: words received %0d %0d %0d %0d, lanes done %b, open events %0d", received[0],
                   received[1], received[2], received[3], lane_done, events_open));
  end

endmodule
