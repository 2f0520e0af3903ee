module ccf_sram_cal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

  input  logic        read,
  input  logic [5:0]  read_address,
  input  logic        read_valid,
  output logic [27:0] read_data,

  input  logic        table_enable,
  input  logic        table_write,
  input  logic [5:0]  table_address,
  input  logic [27:0] table_wdata
);

  logic [5:0]  address;
  logic [5:0]  address_q;
  logic        chip_enable;

  // a frozen stage repeats the read whose data is on rd_out
  always_comb begin
    if (table_enable) begin
      address = table_address;
    end else if (stall) begin
      address = address_q;
    end else begin
      address = read_address;
    end
  end

  assign chip_enable = table_enable || stall || read;

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  fakeram7_64x28 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (table_enable && table_write),
    .wd_in   (table_wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // freeze
  assert property (@(posedge clk) disable iff (!rst_n)
    !stall || table_enable || ((address == address_q) && chip_enable));

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(stall && !table_enable) || !$past(read_valid) || (read_data == $past(read_data)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !stall || !read_valid || ((^read_data) !== 1'bx));

endmodule
