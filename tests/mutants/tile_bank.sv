module mutant_miter
  import ccf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stall,
  input  logic                  bcast_valid,
  input  logic                  gold_bcast_frame,
  input  logic                  gate_bcast_frame,
  input  logic [5:0]            bcast_beat,
  input  logic [127:0]          bcast_data,
  input  logic [15:0]           thr_s,
  input  logic [15:0]           thr_c,
  input  logic [3:0]            tile_id,
  input  logic                  clu_ready,
  input  logic [5:0]            ring_north_seed,
  input  logic [5:0][SUM_W-1:0] ring_north_sum,
  input  logic [5:0]            ring_south_seed,
  input  logic [5:0][SUM_W-1:0] ring_south_sum,
  input  logic [3:0]            ring_west_seed,
  input  logic [3:0][SUM_W-1:0] ring_west_sum,
  input  logic [3:0]            ring_east_seed,
  input  logic [3:0][SUM_W-1:0] ring_east_sum,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in
);

  logic                  gold_valid;
  logic [RECORD_W-1:0]   gold_data;
  logic [1:0]            gold_scan_out;
  logic [3:0]            gold_north_seed;
  logic [3:0][SUM_W-1:0] gold_north_sum;
  logic [3:0]            gold_south_seed;
  logic [3:0][SUM_W-1:0] gold_south_sum;
  logic [3:0]            gold_west_seed;
  logic [3:0][SUM_W-1:0] gold_west_sum;
  logic [3:0]            gold_east_seed;
  logic [3:0][SUM_W-1:0] gold_east_sum;
  logic                  gate_valid;
  logic [RECORD_W-1:0]   gate_data;
  logic [1:0]            gate_scan_out;
  logic [3:0]            gate_north_seed;
  logic [3:0][SUM_W-1:0] gate_north_sum;
  logic [3:0]            gate_south_seed;
  logic [3:0][SUM_W-1:0] gate_south_sum;
  logic [3:0]            gate_west_seed;
  logic [3:0][SUM_W-1:0] gate_west_sum;
  logic [3:0]            gate_east_seed;
  logic [3:0][SUM_W-1:0] gate_east_sum;
  logic                  rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // the two copies see the same beats with bank bits of their own
  tile_rules u_rules (
    .clk             (clk),
    .rst_n           (rst_n),
    .capture_rst_n   (rst_n_q),
    .stall           (stall),
    .valid           (bcast_valid),
    .beat            (bcast_beat),
    .frame           ({gate_bcast_frame, gold_bcast_frame}),
    .tile_id         (tile_id),
    .scan_en         (scan_en)
  );

  ccf_tile u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .bcast_valid     (bcast_valid),
    .bcast_frame     (gold_bcast_frame),
    .bcast_beat      (bcast_beat),
    .bcast_data      (bcast_data),
    .thr_s           (thr_s),
    .thr_c           (thr_c),
    .tile_id         (tile_id),
    .stall           (stall),
    .clu_valid       (gold_valid),
    .clu_ready       (clu_ready),
    .clu_data        (gold_data),
    .north_seed      (gold_north_seed),
    .north_sum       (gold_north_sum),
    .south_seed      (gold_south_seed),
    .south_sum       (gold_south_sum),
    .west_seed       (gold_west_seed),
    .west_sum        (gold_west_sum),
    .east_seed       (gold_east_seed),
    .east_sum        (gold_east_sum),
    .ring_north_seed (ring_north_seed),
    .ring_north_sum  (ring_north_sum),
    .ring_south_seed (ring_south_seed),
    .ring_south_sum  (ring_south_sum),
    .ring_west_seed  (ring_west_seed),
    .ring_west_sum   (ring_west_sum),
    .ring_east_seed  (ring_east_seed),
    .ring_east_sum   (ring_east_sum),
    .scan_en         (scan_en),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (gold_scan_out)
  );

  ccf_tile_gate u_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .bcast_valid     (bcast_valid),
    .bcast_frame     (gate_bcast_frame),
    .bcast_beat      (bcast_beat),
    .bcast_data      (bcast_data),
    .thr_s           (thr_s),
    .thr_c           (thr_c),
    .tile_id         (tile_id),
    .stall           (stall),
    .clu_valid       (gate_valid),
    .clu_ready       (clu_ready),
    .clu_data        (gate_data),
    .north_seed      (gate_north_seed),
    .north_sum       (gate_north_sum),
    .south_seed      (gate_south_seed),
    .south_sum       (gate_south_sum),
    .west_seed       (gate_west_seed),
    .west_sum        (gate_west_sum),
    .east_seed       (gate_east_seed),
    .east_sum        (gate_east_sum),
    .ring_north_seed (ring_north_seed),
    .ring_north_sum  (ring_north_sum),
    .ring_south_seed (ring_south_seed),
    .ring_south_sum  (ring_south_sum),
    .ring_west_seed  (ring_west_seed),
    .ring_west_sum   (ring_west_sum),
    .ring_east_seed  (ring_east_seed),
    .ring_east_sum   (ring_east_sum),
    .scan_en         (scan_en),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (gate_scan_out)
  );

  // every output in every cycle
  always_comb begin
    assert (gold_valid == gate_valid);
    assert (gold_data == gate_data);
    assert (gold_scan_out == gate_scan_out);
    assert (gold_north_seed == gate_north_seed);
    assert (gold_north_sum == gate_north_sum);
    assert (gold_south_seed == gate_south_seed);
    assert (gold_south_sum == gate_south_sum);
    assert (gold_west_seed == gate_west_seed);
    assert (gold_west_sum == gate_west_sum);
    assert (gold_east_seed == gate_east_seed);
    assert (gold_east_sum == gate_east_sum);
  end

  // Helper invariants for induction. The input registers match but for the bank bit, each tower of
  // the frame in progress that is already written holds the same value in either copy's bank, and
  // the banks read at go match, so every stage behind the capture matches. Each pair of banks is
  // checked on its own, which lets the solver drop the bank selection.
  logic       t0_valid;
  logic [5:0] t0_beat;
  logic [1:0] tile_row;
  logic [1:0] tile_col;
  logic       go;
  logic [1:0] read_bank;
  logic [1:0] frame;
  logic       open;
  logic [5:0] last;

  assign t0_valid = u_gold.u_capture.valid_q;
  assign t0_beat = u_gold.u_capture.beat_q;
  assign tile_row = u_gold.u_capture.tile_id_q[3:2];
  assign tile_col = u_gold.u_capture.tile_id_q[1:0];
  assign go = u_gold.go;
  assign read_bank = {u_gate.u_capture.read_bank, u_gold.u_capture.read_bank};
  assign frame = u_rules.frame_q;
  assign open = u_rules.open_q;
  assign last = u_rules.last_q;

  always_comb begin
    assert (u_gold.u_capture.valid_q == u_gate.u_capture.valid_q);
    assert (u_gold.u_capture.beat_q == u_gate.u_capture.beat_q);
    assert (u_gold.u_capture.data_q == u_gate.u_capture.data_q);
    assert (u_gold.u_capture.thr_s_q == u_gate.u_capture.thr_s_q);
    assert (u_gold.u_capture.thr_c_q == u_gate.u_capture.thr_c_q);
    assert (u_gold.u_capture.tile_id_q == u_gate.u_capture.tile_id_q);
    assert (u_gold.go == u_gate.go);
    if (open) begin
      assert (u_gold.u_capture.tile_id_q == tile_id);
    end
    if (go) begin
      assert (open);
    end
    if (t0_valid) begin
      assert (open && t0_beat == last);
      assert (u_gold.u_capture.frame_q == frame[0] && u_gate.u_capture.frame_q == frame[1]);
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        if (open && (last != 6'd0 || !t0_valid) && frame == {1'(b), 1'(a)}) begin
          assert (u_gold.u_capture.store_threshold[a] == u_gate.u_capture.store_threshold[b]);
        end
        if (go && read_bank == {1'(b), 1'(a)}) begin
          assert (u_gold.u_capture.store_threshold[a] == u_gate.u_capture.store_threshold[b]);
          assert (u_gold.window_s == u_gate.window_s);
          assert (u_gold.window_c == u_gate.window_c);
          assert (u_gold.threshold_s == u_gate.threshold_s);
          assert (u_gold.threshold_c == u_gate.threshold_c);
        end
      end
    end
  end

  for (genvar row = 0; row < 6; row++) begin : g_row
    for (genvar col = 0; col < 6; col++) begin : g_col
      logic       in_frame;
      logic [7:0] writer;
      logic       written;

      // the beat that writes this tower, and whether the frame in progress has written it yet
      assign in_frame = !(row == 0 && tile_row == 2'd0) && !(row == 5 && tile_row == 2'(TILE_ROWS - 1)) &&
                        !(col == 0 && tile_col == 2'd0) && !(col == 5 && tile_col == 2'd3);
      assign writer = 8'd16 * tile_row + 8'd4 * 8'(row) + 8'(tile_col) + 8'(col > 0) + 8'(col == 5) - 8'd5;
      assign written = open && (writer < 8'(last) || (writer == 8'(last) && !t0_valid));

      always_comb begin
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            if (in_frame && written && frame == {1'(b), 1'(a)}) begin
              assert (u_gold.u_capture.store[a][row][col] == u_gate.u_capture.store[b][row][col]);
            end
            if (in_frame && go && read_bank == {1'(b), 1'(a)}) begin
              assert (u_gold.u_capture.store[a][row][col] == u_gate.u_capture.store[b][row][col]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    assert (u_gold.rst_n_q == rst_n_q);
    assert (u_gate.rst_n_q == rst_n_q);
    assert (u_gold.first_valid == u_gate.first_valid);
    assert (u_gold.bcast_valid_q == u_gate.bcast_valid_q);
    assert (u_gold.bcast_beat_q == u_gate.bcast_beat_q);
    assert (u_gold.tile_row_q == u_gate.tile_row_q);
    assert (u_gold.ring_go == u_gate.ring_go);
    assert (u_gold.ring_first_valid == u_gate.ring_first_valid);
    assert (u_gold.ring_second_valid == u_gate.ring_second_valid);
    assert (u_gold.pair_valid == u_gate.pair_valid);
    assert (u_gold.ring_north_seed_q == u_gate.ring_north_seed_q);
    assert (u_gold.ring_north_sum_q == u_gate.ring_north_sum_q);
    assert (u_gold.ring_south_seed_q == u_gate.ring_south_seed_q);
    assert (u_gold.ring_south_sum_q == u_gate.ring_south_sum_q);
    assert (u_gold.ring_west_seed_q == u_gate.ring_west_seed_q);
    assert (u_gold.ring_west_sum_q == u_gate.ring_west_sum_q);
    assert (u_gold.ring_east_seed_q == u_gate.ring_east_seed_q);
    assert (u_gold.ring_east_sum_q == u_gate.ring_east_sum_q);
    assert (u_gold.u_seed_s.seed_first == u_gate.u_seed_s.seed_first);
    assert (u_gold.u_seed_c.seed_first == u_gate.u_seed_c.seed_first);
    assert (u_gold.u_sum_s.row_sum == u_gate.u_sum_s.row_sum);
    assert (u_gold.u_sum_c.row_sum == u_gate.u_sum_c.row_sum);
    assert (u_gold.u_seed_s.seed == u_gate.u_seed_s.seed);
    assert (u_gold.u_seed_c.seed == u_gate.u_seed_c.seed);
    assert (u_gold.u_sum_s.sum == u_gate.u_sum_s.sum);
    assert (u_gold.u_sum_c.sum == u_gate.u_sum_c.sum);
    assert (u_gold.u_record.buffer == u_gate.u_record.buffer);
    assert (u_gold.u_record.buffer_empty == u_gate.u_record.buffer_empty);
    assert (u_gold.u_record.pending == u_gate.u_record.pending);
  end

endmodule
