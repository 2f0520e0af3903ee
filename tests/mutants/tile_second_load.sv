module mutant_miter
  import ccf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bcast_valid,
  input  logic         bcast_frame,
  input  logic [5:0]   bcast_beat,
  input  logic [127:0] bcast_data,
  input  logic [15:0]  thr_s,
  input  logic [15:0]  thr_c,
  input  logic [3:0]   tile_id,
  input  logic         stall,
  input  logic         clu_ready,
  input  logic         scan_en,
  input  logic [1:0]   scan_in
);

  logic                gold_valid;
  logic [RECORD_W-1:0] gold_data;
  logic [1:0]          gold_scan_out;
  logic                gate_valid;
  logic [RECORD_W-1:0] gate_data;
  logic [1:0]          gate_scan_out;

  logic                rst_n_q;

  // the capture sees the tile's reset a cycle late
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  tile_rules u_rules (
    .clk           (clk),
    .rst_n         (rst_n),
    .capture_rst_n (rst_n_q),
    .stall         (stall),
    .valid         (bcast_valid),
    .beat          (bcast_beat),
    .frame         ({bcast_frame, bcast_frame}),
    .tile_id       (tile_id),
    .scan_en       (scan_en)
  );

  ccf_tile u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .bcast_valid (bcast_valid),
    .bcast_frame (bcast_frame),
    .bcast_beat  (bcast_beat),
    .bcast_data  (bcast_data),
    .thr_s       (thr_s),
    .thr_c       (thr_c),
    .tile_id     (tile_id),
    .stall       (stall),
    .clu_valid   (gold_valid),
    .clu_ready   (clu_ready),
    .clu_data    (gold_data),
    .scan_en     (scan_en),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (gold_scan_out)
  );

  ccf_tile_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .bcast_valid (bcast_valid),
    .bcast_frame (bcast_frame),
    .bcast_beat  (bcast_beat),
    .bcast_data  (bcast_data),
    .thr_s       (thr_s),
    .thr_c       (thr_c),
    .tile_id     (tile_id),
    .stall       (stall),
    .clu_valid   (gate_valid),
    .clu_ready   (clu_ready),
    .clu_data    (gate_data),
    .scan_en     (scan_en),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (gate_scan_out)
  );

  // every output in every cycle
  always_comb begin
    assert (gold_valid == gate_valid);
    assert (gold_data == gate_data);
    assert (gold_scan_out == gate_scan_out);
  end

  // Helper invariants for induction. The mutant's second seed and sum registers may load while a stall
  // or a reset holds the first stage, and only then differ from the original's.
  logic       go;
  logic       start;
  logic       t0_valid;
  logic [5:0] t0_beat;
  logic       first_valid;
  logic       second_valid;

  assign go = u_gold.go;
  assign start = u_gold.u_capture.start;
  assign t0_valid = u_gold.u_capture.valid_q;
  assign t0_beat = u_gold.u_capture.beat_q;
  assign first_valid = u_gold.first_valid;
  assign second_valid = u_gold.second_valid;

  always_comb begin
    assert (u_gold.rst_n_q == u_gate.rst_n_q);
    assert (u_gold.u_capture.valid_q == u_gate.u_capture.valid_q);
    assert (u_gold.u_capture.frame_q == u_gate.u_capture.frame_q);
    assert (u_gold.u_capture.beat_q == u_gate.u_capture.beat_q);
    assert (u_gold.u_capture.data_q == u_gate.u_capture.data_q);
    assert (u_gold.u_capture.thr_s_q == u_gate.u_capture.thr_s_q);
    assert (u_gold.u_capture.thr_c_q == u_gate.u_capture.thr_c_q);
    assert (u_gold.u_capture.tile_id_q == u_gate.u_capture.tile_id_q);
    assert (u_gold.u_capture.go == u_gate.u_capture.go);
    assert (u_gold.u_capture.read_bank == u_gate.u_capture.read_bank);
    assert (u_gold.u_capture.store == u_gate.u_capture.store);
    assert (u_gold.u_capture.store_threshold == u_gate.u_capture.store_threshold);
    assert (u_gold.first_valid == u_gate.first_valid);
    assert (u_gold.second_valid == u_gate.second_valid);
    assert (u_gold.u_seed_s.seed_first == u_gate.u_seed_s.seed_first);
    assert (u_gold.u_seed_c.seed_first == u_gate.u_seed_c.seed_first);
    assert (u_gold.u_sum_s.row_sum == u_gate.u_sum_s.row_sum);
    assert (u_gold.u_sum_c.row_sum == u_gate.u_sum_c.row_sum);
    assert (u_gold.u_record.buffer == u_gate.u_record.buffer);
    assert (u_gold.u_record.buffer_empty == u_gate.u_record.buffer_empty);
    assert (u_gold.u_record.pending == u_gate.u_record.pending);
  end

  // the second stage is read only while second_valid is high, and then matches
  always_comb begin
    if (second_valid) begin
      assert (u_gold.u_seed_s.seed == u_gate.u_seed_s.seed);
      assert (u_gold.u_seed_c.seed == u_gate.u_seed_c.seed);
      assert (u_gold.u_sum_s.sum == u_gate.u_sum_s.sum);
      assert (u_gold.u_sum_c.sum == u_gate.u_sum_c.sum);
    end
  end

  // one frame's go pulse never meets the next one's, because the beat index moves on
  always_comb begin
    assert (u_gold.rst_n_q == rst_n_q);
    if (t0_valid) begin
      assert (u_rules.open_q && t0_beat == u_rules.last_q);
    end
    assert (!(go && start));
    assert (!(go && first_valid));
    assert (!(first_valid && second_valid));
  end

endmodule
