module ccf_tile_seed
  import ccf_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       load_first,
  input  logic                       load_second,
  input  logic [5:0][5:0][CAL_W-1:0] window,
  input  logic [CAL_W-1:0]           threshold,
  output logic [15:0]                seed
);

  // later neighbours: right, lower left, below, lower right
  function automatic int row_step(int step);
    return (step == 0) ? 0 : 1;
  endfunction

  function automatic int col_step(int step);
    return (step == 0) ? 1 : step - 2;
  endfunction

  logic [3:0][3:0][3:0] later_test;
  logic [3:0][3:0][3:0] earlier_test;
  logic [15:0]          seed_next;
  logic [15:0]          seed_first;
  logic                 first_clk;
  logic                 second_clk;

  // one comparator per neighbour pair
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar col = 0; col < 4; col++) begin : g_col
      logic above;

      for (genvar step = 0; step < 4; step++) begin : g_step
        localparam int LATER_ROW = row + row_step(step);
        localparam int LATER_COL = col + col_step(step);
        localparam int EARLIER_ROW = row - row_step(step);
        localparam int EARLIER_COL = col - col_step(step);

        assign later_test[row][col][step] = window[row + 1][col + 1] >= window[LATER_ROW + 1][LATER_COL + 1];

        if (EARLIER_ROW >= 0 && EARLIER_COL >= 0 && EARLIER_COL < 4) begin : g_own
          assign earlier_test[row][col][step] = !later_test[EARLIER_ROW][EARLIER_COL][step];
        end else begin : g_halo
          assign earlier_test[row][col][step] =
            window[row + 1][col + 1] > window[EARLIER_ROW + 1][EARLIER_COL + 1];
        end
      end

      assign above = window[row + 1][col + 1] > threshold;
      assign seed_next[4 * row + col] = above && &later_test[row][col] && &earlier_test[row][col];
    end
  end

  // P1 and P2 registers
  ccf_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (load_first),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    seed_first <= seed_next;
  end

  ccf_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (load_second),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    seed <= seed_first;
  end

endmodule
