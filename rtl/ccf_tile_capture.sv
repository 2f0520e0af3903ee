module ccf_tile_capture
  import ccf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       stall,

  input  logic                       bcast_valid,
  input  logic                       bcast_frame,
  input  logic [5:0]                 bcast_beat,
  input  logic [127:0]               bcast_data,
  input  logic [15:0]                thr_s,
  input  logic [15:0]                thr_c,
  input  logic [3:0]                 tile_id,

  output logic                       go,
  output logic [5:0][5:0][CAL_W-1:0] window_s,
  output logic [5:0][5:0][CAL_W-1:0] window_c,
  output logic [CAL_W-1:0]           threshold_s,
  output logic [CAL_W-1:0]           threshold_c
);

  logic                       input_enable;
  logic                       input_clk;
  logic                       control_enable;
  logic                       control_clk;
  logic                       valid_q;
  logic                       frame_q;
  logic [5:0]                 beat_q;
  logic [127:0]               data_q;
  logic [15:0]                thr_s_q;
  logic [15:0]                thr_c_q;
  logic [3:0]                 tile_id_q;
  logic [1:0]                 tile_row;
  logic [1:0]                 tile_col;
  logic [3:0]                 beat_row;
  logic [1:0]                 beat_col;
  logic [5:0]                 row_hit;
  logic                       left_hit;
  logic                       own_hit;
  logic                       right_hit;
  logic [1:0]                 bank_hit;
  logic                       first_beat;
  logic [5:0]                 last_beat;
  logic                       start;
  logic                       read_bank;
  logic [1:0][5:0][5:0][31:0] store;
  logic [1:0][31:0]           store_threshold;
  logic [31:0]                threshold;
  logic                       top_outside;
  logic                       bottom_outside;
  logic                       left_outside;
  logic                       right_outside;

  // input register (T0)
  assign input_enable = !stall;

  ccf_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (input_enable),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    frame_q <= bcast_frame;
    beat_q <= bcast_beat;
    data_q <= bcast_data;
    thr_s_q <= thr_s;
    thr_c_q <= thr_c;
    tile_id_q <= tile_id;
  end

  // beat decode
  assign tile_row = tile_id_q[3:2];
  assign tile_col = tile_id_q[1:0];
  assign beat_row = beat_q[5:2];
  assign beat_col = beat_q[1:0];

  // window row k holds tower row 4R-1+k; rows -1 and N_TILES never match
  for (genvar row = 0; row < 6; row++) begin : g_row_hit
    assign row_hit[row] = {1'b0, beat_row} == {1'b0, tile_row, 2'b00} + 5'(row) - 5'd1;
  end

  assign left_hit = {1'b0, beat_col} + 3'd1 == {1'b0, tile_col};
  assign own_hit = beat_col == tile_col;
  assign right_hit = {1'b0, beat_col} == {1'b0, tile_col} + 3'd1;

  assign bank_hit[0] = valid_q && !stall && !frame_q;
  assign bank_hit[1] = valid_q && !stall && frame_q;
  assign first_beat = beat_q == 6'd0;

  // start of processing
  assign last_beat = (tile_row == 2'(TILE_ROWS - 1)) ? 6'(BEATS - 1) : {tile_row, 4'd0} + 6'd19;
  assign start = valid_q && beat_q == last_beat;

  assign control_enable = !stall || !rst_n;

  ccf_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      go <= 1'b0;
    end else begin
      valid_q <= bcast_valid;
      go <= start;
    end
  end

  always_ff @(posedge control_clk) begin
    read_bank <= frame_q;
  end

  // banks (T1)
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic threshold_enable;
    logic threshold_clk;

    assign threshold_enable = bank_hit[bank] && first_beat;

    ccf_clock_gate u_threshold_gate (
      .clk     (clk),
      .enable  (threshold_enable),
      .scan_en (scan_en),
      .gclk    (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      store_threshold[bank] <= {thr_c_q, thr_s_q};
    end

    for (genvar row = 0; row < 6; row++) begin : g_row
      logic            left_enable;
      logic            own_enable;
      logic            right_enable;
      logic            left_clk;
      logic            own_clk;
      logic            right_clk;
      logic [31:0]     left_q;
      logic [3:0][31:0] own_q;
      logic [31:0]     right_q;

      assign left_enable = bank_hit[bank] && row_hit[row] && left_hit;
      assign own_enable = bank_hit[bank] && row_hit[row] && own_hit;
      assign right_enable = bank_hit[bank] && row_hit[row] && right_hit;

      ccf_clock_gate u_left_gate (
        .clk     (clk),
        .enable  (left_enable),
        .scan_en (scan_en),
        .gclk    (left_clk)
      );

      ccf_clock_gate u_own_gate (
        .clk     (clk),
        .enable  (own_enable),
        .scan_en (scan_en),
        .gclk    (own_clk)
      );

      ccf_clock_gate u_right_gate (
        .clk     (clk),
        .enable  (right_enable),
        .scan_en (scan_en),
        .gclk    (right_clk)
      );

      // halo column 4C-1 is lane 3, halo column 4C+4 is lane 0
      always_ff @(posedge left_clk) begin
        left_q <= data_q[127:96];
      end

      always_ff @(posedge own_clk) begin
        own_q <= data_q;
      end

      always_ff @(posedge right_clk) begin
        right_q <= data_q[31:0];
      end

      assign store[bank][row] = {right_q, own_q, left_q};
    end
  end

  // window of the bank in processing
  assign top_outside = tile_row == 2'd0;
  assign bottom_outside = tile_row == 2'(TILE_ROWS - 1);
  assign left_outside = tile_col == 2'd0;
  assign right_outside = tile_col == 2'd3;

  for (genvar row = 0; row < 6; row++) begin : g_window_row
    for (genvar col = 0; col < 6; col++) begin : g_window_col
      logic        outside;
      logic [31:0] tower;

      // halo towers outside the frame were never written, so they are forced to zero here
      if (row == 0 && col == 0) begin : g_top_left
        assign outside = top_outside || left_outside;
      end else if (row == 0 && col == 5) begin : g_top_right
        assign outside = top_outside || right_outside;
      end else if (row == 5 && col == 0) begin : g_bottom_left
        assign outside = bottom_outside || left_outside;
      end else if (row == 5 && col == 5) begin : g_bottom_right
        assign outside = bottom_outside || right_outside;
      end else if (row == 0) begin : g_top
        assign outside = top_outside;
      end else if (row == 5) begin : g_bottom
        assign outside = bottom_outside;
      end else if (col == 0) begin : g_left
        assign outside = left_outside;
      end else if (col == 5) begin : g_right
        assign outside = right_outside;
      end else begin : g_own
        assign outside = 1'b0;
      end

      assign tower = read_bank ? store[1][row][col] : store[0][row][col];
      assign window_s[row][col] = outside ? '0 : tower[15:0];
      assign window_c[row][col] = outside ? '0 : tower[31:16];
    end
  end

  assign threshold = read_bank ? store_threshold[1] : store_threshold[0];
  assign threshold_s = threshold[15:0];
  assign threshold_c = threshold[31:16];

  // checks start after the first reset, so the flag alone has an initial value
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // input register holds while stalled
  stall_holds_input: assert property (@(posedge clk)
    !$past(reset_seen && stall && rst_n) ||
    (valid_q == $past(valid_q) && frame_q == $past(frame_q) && beat_q == $past(beat_q) &&
     data_q == $past(data_q) && thr_s_q == $past(thr_s_q) && thr_c_q == $past(thr_c_q) &&
     tile_id_q == $past(tile_id_q)));

endmodule
