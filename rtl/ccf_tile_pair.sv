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
  function automatic int distance(int first, int second);
    int row_step;
    int col_step;
    row_step = first / 6 - second / 6;
    col_step = first % 6 - second % 6;
    if (row_step < 0) begin
      row_step = -row_step;
    end
    if (col_step < 0) begin
      col_step = -col_step;
    end
    return (row_step > col_step) ? row_step : col_step;
  endfunction

  function automatic int region(int tower);
    return 6 * (tower / 4 + 1) + tower % 4 + 1;
  endfunction

  function automatic int far_count();
    int count;
    count = 0;
    for (int first = 0; first < 36; first++) begin
      for (int second = first + 1; second < 36; second++) begin
        if (distance(first, second) == 2) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // position of the pair (first, second), first < second, in the list of far pairs
  function automatic int far_index(int first, int second);
    int count;
    count = 0;
    for (int a = 0; a < first; a++) begin
      for (int b = a + 1; b < 36; b++) begin
        if (distance(a, b) == 2) begin
          count++;
        end
      end
    end
    for (int b = first + 1; b < second; b++) begin
      if (distance(first, b) == 2) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int quadrant_tower(int quadrant, int seat);
    return 4 * (2 * (quadrant / 2) + seat / 2) + 2 * (quadrant % 2) + seat % 2;
  endfunction

  localparam int FAR_PAIRS = far_count();

  logic [FAR_PAIRS-1:0]     later_wins;
  logic [15:0]              alone;
  logic [3:0][RECORD_W-3:0] record;
  logic [3:0]               present;
  logic                     swap_top;
  logic                     swap_bottom;

  // C seeds are never neighbours, so only towers two apart need a sum comparison
  for (genvar first = 0; first < 36; first++) begin : g_first
    for (genvar second = first + 1; second < 36; second++) begin : g_second
      if (distance(first, second) == 2) begin : g_far
        localparam int INDEX = far_index(first, second);
        assign later_wins[INDEX] = sum_c[second] > sum_c[first];
      end
    end
  end

  // no C seed around an own tower
  for (genvar center = 0; center < 16; center++) begin : g_alone
    logic [35:0] near;
    for (genvar tower = 0; tower < 36; tower++) begin : g_tower
      if (distance(region(center), tower) <= 1) begin : g_near
        assign near[tower] = seed_c[tower];
      end else begin : g_away
        assign near[tower] = 1'b0;
      end
    end
    assign alone[center] = !(|near);
  end

  // one record per quadrant
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    logic [3:0]  seat;
    logic [35:0] pick;

    logic [3:0][SUM_W-1:0] seat_sum;
    logic [3:0][3:0]       seat_place;
    logic [SUM_W-1:0]      paired_sum;
    logic [SUM_W-1:0]      seed_sum;
    logic [3:0]            place;

    for (genvar index = 0; index < 4; index++) begin : g_seat
      localparam int TOWER = quadrant_tower(quadrant, index);
      assign seat[index] = seed_s[TOWER];
      assign seat_sum[index] = sum_s[TOWER];
      assign seat_place[index] = 4'(TOWER);
    end

    for (genvar tower = 0; tower < 36; tower++) begin : g_tower
      logic [3:0] chosen;

      for (genvar index = 0; index < 4; index++) begin : g_seat
        localparam int SEED = quadrant_tower(quadrant, index);
        localparam int CENTER = region(SEED);

        if (distance(CENTER, tower) <= 1) begin : g_near
          logic [35:0] clear;
          logic        wins;

          for (genvar other = 0; other < 36; other++) begin : g_other
            if (distance(CENTER, other) <= 1 && distance(tower, other) == 2) begin : g_far
              if (tower < other) begin : g_later
                localparam int INDEX = far_index(tower, other);
                assign clear[other] = !seed_c[other] || !later_wins[INDEX];
              end else begin : g_earlier
                localparam int INDEX = far_index(other, tower);
                assign clear[other] = !seed_c[other] || later_wins[INDEX];
              end
            end else begin : g_pass
              assign clear[other] = 1'b1;
            end
          end

          if (CENTER == tower) begin : g_self
            assign wins = (seed_c[tower] && &clear) || alone[SEED];
          end else begin : g_other_tower
            assign wins = seed_c[tower] && &clear;
          end

          assign chosen[index] = seat[index] && wins;
        end else begin : g_away
          assign chosen[index] = 1'b0;
        end
      end

      assign pick[tower] = |chosen;
    end

    always_comb begin
      paired_sum = '0;
      for (int tower = 0; tower < 36; tower++) begin
        if (pick[tower]) begin
          paired_sum = paired_sum | sum_c[tower];
        end
      end
    end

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
