module acs_ring_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [1:0]  read_bank,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [3:0]  write_hit;
  logic [3:0]  read_hit;
  logic [63:0] bank_data [4];
  logic [1:0]  return_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       chip_enable;
    logic [6:0] address;

    assign write_hit[bank] = write_valid && write_bank == bank;
    assign read_hit[bank] = read_valid && read_bank == bank;
    assign chip_enable = write_hit[bank] || read_hit[bank];
    assign address = write_hit[bank] ? write_address : read_address;

    acs_sram_sp u_bank (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_hit[bank]),
      .address     (address),
      .write_data  (write_data),
      .read_data   (bank_data[bank])
    );
  end

  // read data returns one cycle after the access
  always_ff @(posedge clk) begin
    if (read_valid) begin
      return_bank <= read_bank;
    end
  end

  assign read_data = bank_data[return_bank];

  // the writer owns its bank for the whole block
  // checks start after time zero, before which a simulator may see a clock edge from the start state
  bank_port_conflict: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) (write_hit & read_hit) == 4'b0000);

endmodule
