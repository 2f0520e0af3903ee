module ccf_tile
  import ccf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                bcast_valid,
  input  logic                bcast_frame,
  input  logic [5:0]          bcast_beat,
  input  logic [127:0]        bcast_data,

  input  logic [15:0]         thr_s,
  input  logic [15:0]         thr_c,
  input  logic [3:0]          tile_id,
  input  logic                stall,

  output logic                clu_valid,
  input  logic                clu_ready,
  output logic [RECORD_W-1:0] clu_data,

  output logic [3:0]              north_seed,
  output logic [3:0][SUM_W-1:0]   north_sum,
  output logic [3:0]              south_seed,
  output logic [3:0][SUM_W-1:0]   south_sum,
  output logic [3:0]              west_seed,
  output logic [3:0][SUM_W-1:0]   west_sum,
  output logic [3:0]              east_seed,
  output logic [3:0][SUM_W-1:0]   east_sum,

  input  logic [5:0]              ring_north_seed,
  input  logic [5:0][SUM_W-1:0]   ring_north_sum,
  input  logic [5:0]              ring_south_seed,
  input  logic [5:0][SUM_W-1:0]   ring_south_sum,
  input  logic [3:0]              ring_west_seed,
  input  logic [3:0][SUM_W-1:0]   ring_west_sum,
  input  logic [3:0]              ring_east_seed,
  input  logic [3:0][SUM_W-1:0]   ring_east_sum,

  input  logic                scan_en,
  // scan_in is joined at scan insertion; test_mode has no use here because every tile reset is synchronous
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                test_mode,
  input  logic [1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]          scan_out
);

  logic                             rst_n_q;
  logic                             go;
  logic                             first_valid;
  logic                             control_enable;
  logic                             control_clk;
  logic                             load_first;
  logic                             load_second;
  logic [5:0][5:0][CAL_W-1:0]       window_s;
  logic [5:0][5:0][CAL_W-1:0]       window_c;
  logic [CAL_W-1:0]                 threshold_s;
  logic [CAL_W-1:0]                 threshold_c;
  logic [15:0]                      seed_s;
  logic [15:0]                      seed_c;
  logic [15:0][SUM_W-1:0]           sum_s;
  logic [15:0][SUM_W-1:0]           sum_c;
  logic                             bcast_valid_q;
  logic [5:0]                       bcast_beat_q;
  logic [1:0]                       tile_row_q;
  logic [5:0]                       ring_beat;
  logic                             ring_start;
  logic                             ring_go;
  logic                             ring_first_valid;
  logic                             ring_second_valid;
  logic                             pair_valid;
  logic                             ring_enable;
  logic                             ring_clk;
  logic [5:0]                       ring_north_seed_q;
  logic [5:0][SUM_W-1:0]            ring_north_sum_q;
  logic [5:0]                       ring_south_seed_q;
  logic [5:0][SUM_W-1:0]            ring_south_sum_q;
  logic [3:0]                       ring_west_seed_q;
  logic [3:0][SUM_W-1:0]            ring_west_sum_q;
  logic [3:0]                       ring_east_seed_q;
  logic [3:0][SUM_W-1:0]            ring_east_sum_q;
  logic [35:0]                      region_seed;
  logic [35:0][SUM_W-1:0]           region_sum;
  logic [3:0][RECORD_W-3:0]         slot_data;
  logic [3:0]                       slot_valid;
  logic                             empty;

  assign scan_out = '0;

  // reset register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // input register, banks and window
  ccf_tile_capture u_capture (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .stall       (stall),
    .bcast_valid (bcast_valid),
    .bcast_frame (bcast_frame),
    .bcast_beat  (bcast_beat),
    .bcast_data  (bcast_data),
    .thr_s       (thr_s),
    .thr_c       (thr_c),
    .tile_id     (tile_id),
    .go          (go),
    .window_s    (window_s),
    .window_c    (window_c),
    .threshold_s (threshold_s),
    .threshold_c (threshold_c)
  );

  // processing valids
  assign control_enable = !stall || !rst_n_q;

  ccf_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n_q) begin
      first_valid <= 1'b0;
      bcast_valid_q <= 1'b0;
      ring_go <= 1'b0;
      ring_first_valid <= 1'b0;
      ring_second_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      first_valid <= go;
      bcast_valid_q <= bcast_valid;
      ring_go <= ring_start;
      ring_first_valid <= ring_go;
      ring_second_valid <= ring_first_valid;
      pair_valid <= ring_second_valid;
    end
  end

  assign load_first = go && !stall;
  assign load_second = first_valid && !stall;

  // seeds
  ccf_tile_seed u_seed_s (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_first  (load_first),
    .load_second (load_second),
    .window      (window_s),
    .threshold   (threshold_s),
    .seed        (seed_s)
  );

  ccf_tile_seed u_seed_c (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_first  (load_first),
    .load_second (load_second),
    .window      (window_c),
    .threshold   (threshold_c),
    .seed        (seed_c)
  );

  // 3 x 3 sums
  ccf_tile_sum u_sum_s (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_first  (load_first),
    .load_second (load_second),
    .window      (window_s),
    .sum         (sum_s)
  );

  ccf_tile_sum u_sum_c (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_first  (load_first),
    .load_second (load_second),
    .window      (window_c),
    .sum         (sum_c)
  );

  // border exports
  assign north_seed = seed_c[3:0];
  assign north_sum = sum_c[3:0];
  assign south_seed = seed_c[15:12];
  assign south_sum = sum_c[15:12];
  assign west_seed = {seed_c[12], seed_c[8], seed_c[4], seed_c[0]};
  assign west_sum = {sum_c[12], sum_c[8], sum_c[4], sum_c[0]};
  assign east_seed = {seed_c[15], seed_c[11], seed_c[7], seed_c[3]};
  assign east_sum = {sum_c[15], sum_c[11], sum_c[7], sum_c[3]};

  // The ring registers load in the cycle in which the tile row below holds its second-stage
  // values (the last row its own). The rows above and beside keep theirs until their next
  // frame's loads, at least 16 beats later.
  always_ff @(posedge control_clk) begin
    bcast_beat_q <= bcast_beat;
    tile_row_q <= tile_id[3:2];
  end

  assign ring_beat = (tile_row_q >= 2'(TILE_ROWS - 2)) ? 6'(BEATS - 1) : {tile_row_q, 4'd0} + 6'd35;
  assign ring_start = bcast_valid_q && bcast_beat_q == ring_beat;
  assign ring_enable = ring_second_valid && !stall;

  ccf_clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (ring_enable),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_north_seed_q <= ring_north_seed;
    ring_north_sum_q <= ring_north_sum;
    ring_south_seed_q <= ring_south_seed;
    ring_south_sum_q <= ring_south_sum;
    ring_west_seed_q <= ring_west_seed;
    ring_west_sum_q <= ring_west_sum;
    ring_east_seed_q <= ring_east_seed;
    ring_east_sum_q <= ring_east_sum;
  end

  // C region of 6 x 6 towers, 6 x row + column, own towers in rows and columns 1 to 4
  // The region is written out rather than generated, because the top reads the tile as a black box and
  // takes a generate scope's names for parameters of the instance.
  assign region_seed = {
    ring_south_seed_q,
    ring_east_seed_q[3], seed_c[15:12], ring_west_seed_q[3],
    ring_east_seed_q[2], seed_c[11:8], ring_west_seed_q[2],
    ring_east_seed_q[1], seed_c[7:4], ring_west_seed_q[1],
    ring_east_seed_q[0], seed_c[3:0], ring_west_seed_q[0],
    ring_north_seed_q
  };

  assign region_sum = {
    ring_south_sum_q,
    ring_east_sum_q[3], sum_c[15:12], ring_west_sum_q[3],
    ring_east_sum_q[2], sum_c[11:8], ring_west_sum_q[2],
    ring_east_sum_q[1], sum_c[7:4], ring_west_sum_q[1],
    ring_east_sum_q[0], sum_c[3:0], ring_west_sum_q[0],
    ring_north_sum_q
  };

  // pairing
  ccf_tile_pair u_pair (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .valid      (pair_valid),
    .seed_s     (seed_s),
    .seed_c     (region_seed),
    .sum_s      (sum_s),
    .sum_c      (region_sum),
    .slot_data  (slot_data),
    .slot_valid (slot_valid),
    .empty      (empty)
  );

  // record buffer and output
  ccf_tile_record u_record (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .stall      (stall),
    .load       (pair_valid),
    .slot_data  (slot_data),
    .slot_valid (slot_valid),
    .empty      (empty),
    .clu_valid  (clu_valid),
    .clu_ready  (clu_ready),
    .clu_data   (clu_data)
  );

endmodule
