module mutant_miter
  import ccf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             stall,
  input  logic [N_TILES-1:0]               clu_valid,
  input  logic [N_TILES-1:0][RECORD_W-1:0] clu_data,
  input  logic                             scan_en
);

  logic [N_TILES-1:0] gold_ready;
  logic               gold_valid;
  logic [SUM_W-1:7]   gold_s_sum;
  logic [SUM_W-1:7]   gold_c_sum;
  logic [3:0]         gold_row;
  logic [3:0]         gold_col;
  logic [7:0]         gold_frame;
  logic               gold_empty;
  logic               gold_last;
  logic [N_TILES-1:0] gate_ready;
  logic               gate_valid;
  logic [SUM_W-1:7]   gate_s_sum;
  logic [SUM_W-1:7]   gate_c_sum;
  logic [3:0]         gate_row;
  logic [3:0]         gate_col;
  logic [7:0]         gate_frame;
  logic               gate_empty;
  logic               gate_last;

  // the central and east stall copies share one next state
  ccf_collect u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stall_central (stall),
    .stall_east    (stall),
    .clu_valid     (clu_valid),
    .clu_ready     (gold_ready),
    .clu_data      (clu_data),
    .cluster_valid (gold_valid),
    .cluster_s_sum (gold_s_sum),
    .cluster_c_sum (gold_c_sum),
    .cluster_row   (gold_row),
    .cluster_col   (gold_col),
    .cluster_frame (gold_frame),
    .cluster_empty (gold_empty),
    .cluster_last  (gold_last)
  );

  ccf_collect_gate u_gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stall_central (stall),
    .stall_east    (stall),
    .clu_valid     (clu_valid),
    .clu_ready     (gate_ready),
    .clu_data      (clu_data),
    .cluster_valid (gate_valid),
    .cluster_s_sum (gate_s_sum),
    .cluster_c_sum (gate_c_sum),
    .cluster_row   (gate_row),
    .cluster_col   (gate_col),
    .cluster_frame (gate_frame),
    .cluster_empty (gate_empty),
    .cluster_last  (gate_last)
  );

  always_comb begin
    assume (!scan_en);
  end

  // handshakes in every cycle, cluster fields while cluster_valid is high
  always_comb begin
    assert (gold_ready == gate_ready);
    assert (gold_valid == gate_valid);
    if (gold_valid) begin
      assert (gold_s_sum == gate_s_sum);
      assert (gold_c_sum == gate_c_sum);
      assert (gold_row == gate_row);
      assert (gold_col == gate_col);
      assert (gold_frame == gate_frame);
      assert (gold_empty == gate_empty);
      assert (gold_last == gate_last);
    end
  end

endmodule
