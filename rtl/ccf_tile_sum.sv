module ccf_tile_sum
  import ccf_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       load_first,
  input  logic                       load_second,
  input  logic [5:0][5:0][CAL_W-1:0] window,
  output logic [15:0][SUM_W-1:0]     sum
);

  logic [5:0][3:0][CAL_W+1:0] row_sum_next;
  logic [5:0][3:0][CAL_W+1:0] row_sum;
  logic [15:0][SUM_W-1:0]     sum_next;
  logic                       first_clk;
  logic                       second_clk;

  // horizontal sums of three
  for (genvar row = 0; row < 6; row++) begin : g_row_sum
    for (genvar col = 0; col < 4; col++) begin : g_col
      assign row_sum_next[row][col] =
        (CAL_W + 2)'(window[row][col]) + (CAL_W + 2)'(window[row][col + 1]) +
        (CAL_W + 2)'(window[row][col + 2]);
    end
  end

  ccf_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (load_first),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    row_sum <= row_sum_next;
  end

  // vertical sums of three
  for (genvar row = 0; row < 4; row++) begin : g_sum
    for (genvar col = 0; col < 4; col++) begin : g_col
      assign sum_next[4 * row + col] =
        SUM_W'(row_sum[row][col]) + SUM_W'(row_sum[row + 1][col]) + SUM_W'(row_sum[row + 2][col]);
    end
  end

  ccf_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (load_second),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    sum <= sum_next;
  end

endmodule
