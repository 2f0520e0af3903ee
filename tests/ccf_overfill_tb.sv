`timescale 1ns / 1ps

// A deliberate overfill of column 0's two-entry queue in ccf_collect. With +overfill the bench
// forces the queue's ready register to tile 0 alone (one-hot, as its own assertion asks), so that
// tile 0 pushes a third record while the queue is full and the RTL assertion that no record is
// overwritten must fail. Without it, the same traffic must fill the queue, drop ready and pass
// every assertion. The bench reaches inside the unit, so it is no part of sign-off's bench.
module ccf_overfill_tb;
  import ccf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [N_TILES-1:0] clu_valid = '0;
  logic [N_TILES-1:0] clu_ready;
  logic [N_TILES-1:0][RECORD_W-1:0] clu_data = '0;
  logic cluster_valid;
  logic [SUM_W-1:7] cluster_s_sum;
  logic [SUM_W-1:7] cluster_c_sum;
  logic [3:0] cluster_row;
  logic [3:0] cluster_col;
  logic [7:0] cluster_frame;
  logic cluster_empty;
  logic cluster_last;

  ccf_collect dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stall_central (1'b0),
    .stall_east    (1'b1),
    .clu_valid     (clu_valid),
    .clu_ready     (clu_ready),
    .clu_data      (clu_data),
    .cluster_valid (cluster_valid),
    .cluster_s_sum (cluster_s_sum),
    .cluster_c_sum (cluster_c_sum),
    .cluster_row   (cluster_row),
    .cluster_col   (cluster_col),
    .cluster_frame (cluster_frame),
    .cluster_empty (cluster_empty),
    .cluster_last  (cluster_last)
  );

  always #5 clk = !clk;

  int accepted = 0;
  always @(posedge clk) begin
    if (rst_n && clu_valid[0] && clu_ready[0]) begin
      accepted <= accepted + 1;
    end
  end

  initial begin
    bit overfill;
    overfill = $test$plusargs("overfill");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (overfill) begin
      force dut.g_column[0].ready_q = TILE_ROWS'(1);
    end
    // tile 0 offers one record a cycle that is not its last, and stall_east holds the queue
    clu_data[0] <= {1'b0, 45'h1234};
    clu_valid[0] <= 1'b1;
    repeat (8) @(posedge clk);
    if (!overfill && dut.g_column[0].count_q != 2'd2) begin
      $display("OVERFILL FAIL: the queue holds %0d records, not 2", dut.g_column[0].count_q);
      $finish;
    end
    if (!overfill && accepted != 2) begin
      $display("OVERFILL FAIL: tile 0 handed over %0d records into a two-entry queue", accepted);
      $finish;
    end
    $display("OVERFILL END: %0d records handed over, queue count %0d", accepted, dut.g_column[0].count_q);
    $finish;
  end
endmodule

// behavioural clock gate, a stand-in for the kit's cell in this unit bench only
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
