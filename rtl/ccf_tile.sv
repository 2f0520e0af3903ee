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
  logic                             second_valid;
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
      second_valid <= 1'b0;
    end else begin
      first_valid <= go;
      second_valid <= first_valid;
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

  // pairing
  ccf_tile_pair u_pair (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .valid      (second_valid),
    .seed_s     (seed_s),
    .seed_c     (seed_c),
    .sum_s      (sum_s),
    .sum_c      (sum_c),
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
    .load       (second_valid),
    .slot_data  (slot_data),
    .slot_valid (slot_valid),
    .empty      (empty),
    .clu_valid  (clu_valid),
    .clu_ready  (clu_ready),
    .clu_data   (clu_data)
  );

endmodule
