module mutant_miter
  import ccf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         bcast_valid,
  input  logic         bcast_frame,
  input  logic [5:0]   bcast_beat,
  input  logic [127:0] bcast_data,
  input  logic [15:0]  thr_s,
  input  logic [15:0]  thr_c,
  input  logic         scan_en
);

  logic                       gold_go;
  logic [5:0][5:0][CAL_W-1:0] gold_window_s;
  logic [5:0][5:0][CAL_W-1:0] gold_window_c;
  logic [CAL_W-1:0]           gold_threshold_s;
  logic [CAL_W-1:0]           gold_threshold_c;
  logic                       gate_go;
  logic [5:0][5:0][CAL_W-1:0] gate_window_s;
  logic [5:0][5:0][CAL_W-1:0] gate_window_c;
  logic [CAL_W-1:0]           gate_threshold_s;
  logic [CAL_W-1:0]           gate_threshold_c;

  // functional mode
  always_comb begin
    assume (!scan_en);
  end

  // tile 9, as the top ties it
  ccf_tile_capture u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stall       (stall),
    .bcast_valid (bcast_valid),
    .bcast_frame (bcast_frame),
    .bcast_beat  (bcast_beat),
    .bcast_data  (bcast_data),
    .thr_s       (thr_s),
    .thr_c       (thr_c),
    .tile_id     (4'd9),
    .go          (gold_go),
    .window_s    (gold_window_s),
    .window_c    (gold_window_c),
    .threshold_s (gold_threshold_s),
    .threshold_c (gold_threshold_c)
  );

  ccf_tile_capture_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stall       (stall),
    .bcast_valid (bcast_valid),
    .bcast_frame (bcast_frame),
    .bcast_beat  (bcast_beat),
    .bcast_data  (bcast_data),
    .thr_s       (thr_s),
    .thr_c       (thr_c),
    .tile_id     (4'd9),
    .go          (gate_go),
    .window_s    (gate_window_s),
    .window_c    (gate_window_c),
    .threshold_s (gate_threshold_s),
    .threshold_c (gate_threshold_c)
  );

  // every output in every cycle
  always_comb begin
    assert (gold_go == gate_go);
    assert (gold_window_s == gate_window_s);
    assert (gold_window_c == gate_window_c);
    assert (gold_threshold_s == gate_threshold_s);
    assert (gold_threshold_c == gate_threshold_c);
  end

endmodule
