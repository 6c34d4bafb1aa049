module acs_elastic_buffer (
  input  logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic [3:0] lane_sample,
  input  logic       lane_valid,
  input  logic       lane_marker,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       pop,
  output logic       head_present,
  output logic [3:0] head_sample,
  output logic       head_valid,
  output logic       head_marker,
  output logic       in_reset
);

  localparam int DEPTH = 32;

  logic [5:0]            input_word;
  logic                  input_open;
  logic [DEPTH-1:0][5:0] storage;
  logic [5:0]            write_binary;
  logic [5:0]            write_gray;
  logic [5:0]            write_binary_next;
  logic [5:0]            write_gray_next;
  logic                  write_ack;
  logic                  write_open;
  logic                  full;
  logic                  push;
  logic                  flush_synced;
  logic [5:0]            read_gray_synced;

  logic                  flush;
  logic                  request;
  logic                  release_ready;
  logic                  lane_reset_synced;
  logic                  write_ack_synced;
  logic [5:0]            write_gray_synced;
  logic [5:0]            read_binary;
  logic [5:0]            read_gray;
  logic [5:0]            follow_binary;
  logic [5:0]            follow_gray;
  logic [5:0]            read_binary_next;
  logic [5:0]            read_gray_next;
  logic [5:0]            follow_binary_next;
  logic [5:0]            follow_gray_next;
  logic                  available;
  logic                  follow_available;
  logic                  load;
  logic [4:0]            load_address;
  logic [5:0]            head_word;

  // lane side

  acs_sync #(.WIDTH(1)) u_sync_flush (
    .clk(lane_clk),
    .d  (flush),
    .q  (flush_synced)
  );

  acs_sync #(.WIDTH(6)) u_sync_read_pointer (
    .clk(lane_clk),
    .d  (read_gray),
    .q  (read_gray_synced)
  );

  assign write_open = lane_rst_n && !flush_synced && !write_ack;
  assign full = write_gray == {~read_gray_synced[5:4], read_gray_synced[3:0]};
  assign push = input_open && write_open && !full;

  always_ff @(posedge lane_clk) begin
    input_word <= {lane_marker, lane_valid, lane_sample};
    input_open <= write_open;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
    always_ff @(posedge lane_clk) begin
      if (push && write_binary[4:0] == entry) begin
        storage[entry] <= input_word;
      end
    end
  end

  // the pointer is cleared only while the core side holds flush, so the
  // core side never reads a multi-bit jump
  always_comb begin
    if (flush_synced) begin
      write_binary_next = '0;
      write_gray_next = '0;
    end else if (push) begin
      write_binary_next = write_binary + 6'd1;
      write_gray_next = write_binary_next ^ (write_binary_next >> 1);
    end else begin
      write_binary_next = write_binary;
      write_gray_next = write_gray;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_binary <= write_binary_next;
    write_gray <= write_gray_next;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      write_ack <= 1'b0;
    end else if (flush_synced) begin
      write_ack <= 1'b1;
    end else if (read_gray_synced == '0) begin
      write_ack <= 1'b0;
    end
  end

  // core side

  acs_sync #(.WIDTH(1)) u_sync_lane_reset (
    .clk(clk),
    .d  (lane_rst_n),
    .q  (lane_reset_synced)
  );

  acs_sync #(.WIDTH(1)) u_sync_write_ack (
    .clk(clk),
    .d  (write_ack),
    .q  (write_ack_synced)
  );

  acs_sync #(.WIDTH(6)) u_sync_write_pointer (
    .clk(clk),
    .d  (write_gray),
    .q  (write_gray_synced)
  );

  assign request = !rst_n || !lane_reset_synced;
  assign release_ready = in_reset && flush && write_ack_synced && !request && write_gray_synced == '0;

  always_ff @(posedge clk) begin
    if (request) begin
      in_reset <= 1'b1;
    end else if (release_ready) begin
      in_reset <= 1'b0;
    end
  end

  // flush rises only after the lane side has dropped its last acknowledge,
  // so an acknowledge left over from the previous reset cannot release this one
  always_ff @(posedge clk) begin
    if (release_ready) begin
      flush <= 1'b0;
    end else if ((request || in_reset) && !write_ack_synced) begin
      flush <= 1'b1;
    end
  end

  // read pointers and head register
  assign available = read_gray != write_gray_synced;
  assign follow_available = follow_gray != write_gray_synced;
  assign load_address = head_present ? follow_binary[4:0] : read_binary[4:0];
  assign load = !request && !in_reset && (pop ? follow_available : !head_present && available);

  always_comb begin
    if (request || in_reset) begin
      read_binary_next = 6'd0;
      read_gray_next = 6'd0;
      follow_binary_next = 6'd1;
      follow_gray_next = 6'd1;
    end else if (pop) begin
      read_binary_next = follow_binary;
      read_gray_next = follow_gray;
      follow_binary_next = follow_binary + 6'd1;
      follow_gray_next = follow_binary_next ^ (follow_binary_next >> 1);
    end else begin
      read_binary_next = read_binary;
      read_gray_next = read_gray;
      follow_binary_next = follow_binary;
      follow_gray_next = follow_gray;
    end
  end

  always_ff @(posedge clk) begin
    read_binary <= read_binary_next;
    read_gray <= read_gray_next;
    follow_binary <= follow_binary_next;
    follow_gray <= follow_gray_next;
  end

  always_ff @(posedge clk) begin
    if (request || in_reset) begin
      head_present <= 1'b0;
    end else if (pop || !head_present) begin
      head_present <= load;
    end
  end

  // the storage flip-flops run on the lane clock and are read here without a
  // synchronizer, only in slots that the synchronized write pointer has passed,
  // so this path takes the same maximum delay as the pointer bits
  always_ff @(posedge clk) begin
    if (load) begin
      head_word <= storage[load_address];
    end
  end

  assign head_sample = head_word[3:0];
  assign head_valid = head_word[4];
  assign head_marker = head_word[5];

  // pointer checks
  // checks start after time zero, before which a simulator may see a clock edge from the start state
  write_gray_step: assert property (@(posedge lane_clk) disable iff (!lane_rst_n || $realtime == 0) flush_synced || ((write_gray ^ write_gray_next) & ((write_gray ^ write_gray_next) - 1'b1)) == '0);
  read_gray_step: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) request || in_reset || ((read_gray ^ read_gray_next) & ((read_gray ^ read_gray_next) - 1'b1)) == '0);
  flush_in_reset: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) !flush || in_reset);
  pop_present: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) !pop || head_present);

endmodule
