module ccf_tile_pair
  import ccf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     valid,
  input  logic [15:0]              seed_s,
  input  logic [35:0]              seed_c,
  input  logic [15:0][SUM_W-1:0]   sum_s,
  input  logic [35:0][SUM_W-1:0]   sum_c,
  output logic [3:0][RECORD_W-3:0] slot_data,
  output logic [3:0]               slot_valid,
  output logic                     empty
);

  // C towers are numbered 6 x row + column over the own towers and their ring, with the ring in row and
  // column 0 and 5; own towers are numbered 4 x row + column
  function automatic int region(int tower);
    return 6 * (tower / 4 + 1) + tower % 4 + 1;
  endfunction

  function automatic int quadrant_tower(int quadrant, int seat);
    return 4 * (2 * (quadrant / 2) + seat / 2) + 2 * (quadrant % 2) + seat % 2;
  endfunction

  logic [5:0][3:0][SUM_W-1:0] triple;
  logic [15:0]                alone;
  logic [3:0][RECORD_W-3:0]   record;
  logic [3:0]                 present;
  logic                       swap_top;
  logic                       swap_bottom;

  // largest C seed sum of each row triple, centred on own columns
  for (genvar row = 0; row < 6; row++) begin : g_triple_row
    for (genvar col = 0; col < 4; col++) begin : g_triple_col
      localparam int MIDDLE = 6 * row + col + 1;
      localparam int LEFT = MIDDLE - 1;
      localparam int RIGHT = MIDDLE + 1;

      logic left_ahead;
      logic take_left;
      logic take_right;

      // C seeds are never neighbours, so the middle excludes both ends and one comparison is enough
      assign left_ahead = sum_c[LEFT] >= sum_c[RIGHT];
      assign take_left = seed_c[LEFT] && (!seed_c[RIGHT] || left_ahead);
      assign take_right = seed_c[RIGHT] && (!seed_c[LEFT] || !left_ahead);

      assign triple[row][col] = ({SUM_W{take_left}} & sum_c[LEFT])
                              | ({SUM_W{take_right}} & sum_c[RIGHT])
                              | ({SUM_W{seed_c[MIDDLE]}} & sum_c[MIDDLE]);
    end
  end

  // no C seed around an own tower
  for (genvar center = 0; center < 16; center++) begin : g_alone
    localparam int MIDDLE = region(center);

    logic [8:0] near;

    for (genvar index = 0; index < 9; index++) begin : g_near
      assign near[index] = seed_c[MIDDLE + 6 * (index / 3 - 1) + index % 3 - 1];
    end

    assign alone[center] = !(|near);
  end

  // one record per quadrant
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    logic [3:0] seat;

    logic [3:0][SUM_W-1:0]      seat_sum;
    logic [3:0][3:0]            seat_place;
    logic [3:0][2:0][SUM_W-1:0] seat_row;
    logic [3:0][SUM_W-1:0]      seat_center;
    logic [2:0][SUM_W-1:0]      row_best;
    logic [SUM_W-1:0]      center_sum;
    logic                  first_ahead_second;
    logic                  first_ahead_third;
    logic                  second_ahead_third;
    logic                  take_first;
    logic                  take_second;
    logic                  take_third;
    logic [SUM_W-1:0]      paired_sum;
    logic [SUM_W-1:0]      seed_sum;
    logic [3:0]            place;

    for (genvar index = 0; index < 4; index++) begin : g_seat
      localparam int TOWER = quadrant_tower(quadrant, index);
      assign seat[index] = seed_s[TOWER];
      assign seat_sum[index] = sum_s[TOWER];
      assign seat_place[index] = 4'(TOWER);

      // row triples of the seed's window, and the centre when the window holds no C seed
      for (genvar row = 0; row < 3; row++) begin : g_row
        assign seat_row[index][row] = {SUM_W{seat[index]}} & triple[TOWER / 4 + row][TOWER % 4];
      end

      assign seat_center[index] = {SUM_W{seat[index] && alone[TOWER]}} & sum_c[region(TOWER)];
    end

    for (genvar row = 0; row < 3; row++) begin : g_best
      assign row_best[row] = seat_row[0][row] | seat_row[1][row] | seat_row[2][row] | seat_row[3][row];
    end

    assign center_sum = seat_center[0] | seat_center[1] | seat_center[2] | seat_center[3];

    // largest of the three rows
    assign first_ahead_second = row_best[0] >= row_best[1];
    assign first_ahead_third = row_best[0] >= row_best[2];
    assign second_ahead_third = row_best[1] >= row_best[2];
    assign take_first = first_ahead_second && first_ahead_third;
    assign take_second = !first_ahead_second && second_ahead_third;
    assign take_third = !take_first && !take_second;

    // every row is zero when the window holds no C seed, so the centre's sum is merged with an or
    assign paired_sum = ({SUM_W{take_first}} & row_best[0])
                      | ({SUM_W{take_second}} & row_best[1])
                      | ({SUM_W{take_third}} & row_best[2])
                      | center_sum;

    always_comb begin
      seed_sum = '0;
      place = '0;
      for (int index = 0; index < 4; index++) begin
        if (seat[index]) begin
          seed_sum = seed_sum | seat_sum[index];
          place = place | seat_place[index];
        end
      end
    end

    assign record[quadrant] = {place, paired_sum, seed_sum};
    assign present[quadrant] = |seat;
  end

  // scan order: a seed in row 0 of the right quadrant comes before one in row 1 of the left
  assign swap_top = present[0] && present[1] && record[0][2*SUM_W+2] && !record[1][2*SUM_W+2];
  assign swap_bottom = present[2] && present[3] && record[2][2*SUM_W+2] && !record[3][2*SUM_W+2];

  assign slot_data[0] = swap_top ? record[1] : record[0];
  assign slot_data[1] = swap_top ? record[0] : record[1];
  assign slot_data[2] = swap_bottom ? record[3] : record[2];
  assign slot_data[3] = swap_bottom ? record[2] : record[3];

  assign empty = !(|present);
  assign slot_valid = {present[3:1], present[0] || empty};

  // checks start after the first reset, so the flag alone has an initial value
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_check
    localparam logic [15:0] MASK = 16'h0033 << (8 * (quadrant / 2) + 2 * (quadrant % 2));

    seed_s_per_quadrant: assert property (@(posedge clk)
      !(reset_seen && rst_n && valid) || $countones(seed_s & MASK) <= 1);
  end

  // two C seeds are never neighbours
  for (genvar row = 0; row < 5; row++) begin : g_check_row
    for (genvar col = 0; col < 5; col++) begin : g_col
      localparam logic [35:0] MASK = 36'h0c3 << (6 * row + col);

      seed_c_per_block: assert property (@(posedge clk)
        !(reset_seen && rst_n && valid) || $countones(seed_c & MASK) <= 1);
    end
  end

endmodule
