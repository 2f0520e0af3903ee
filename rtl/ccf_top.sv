module ccf_top
  import ccf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [127:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,

  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // the hclk chain is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                              core_rst_n;
  logic                              bus_rst_n;
  logic                              tile_rst_n_q;

  logic                              stall_next;
  logic                              stall_west_q;
  logic                              stall_central_q;
  logic                              stall_east_q;

  logic                              bus_req;
  logic                              bus_write;
  logic [15:0]                       bus_addr;
  logic [31:0]                       bus_wdata;
  logic                              core_ack;
  logic                              core_ready;
  logic [31:0]                       rsp_rdata;
  logic                              rsp_error;

  logic                              run;
  logic [15:0]                       thr_s;
  logic [15:0]                       thr_c;
  logic                              frame_start;
  logic                              frame_end;
  logic                              frame_done;
  logic                              cluster_written;
  logic                              framing_error;
  logic                              input_at_boundary;

  logic [7:0]                        tbl_cal_en;
  logic [3:0]                        tbl_grid_en;
  logic                              tbl_we;
  logic [7:0]                        tbl_addr;
  logic [31:0]                       tbl_wdata;
  logic [27:0]                       tbl_cal_rdata;
  logic [31:0]                       tbl_grid_rdata;

  logic                              beat_valid;
  logic                              beat_frame;
  logic [5:0]                        beat_index;
  logic [3:0][1:0][SAMPLE_W-1:0]     beat_sample;

  logic                              cal_valid;
  logic                              cal_frame;
  logic [5:0]                        cal_beat;
  logic [3:0][1:0][CAL_W-1:0]        cal_data;

  logic [3:0]                        bcast_valid;
  logic [3:0]                        bcast_frame;
  logic [3:0][5:0]                   bcast_beat;
  logic [3:0][127:0]                 bcast_data;

  logic [N_TILES-1:0]                clu_valid;
  logic [N_TILES-1:0]                clu_ready;
  logic [N_TILES-1:0][RECORD_W-1:0]  clu_data;

  // the zero ring around the array and the outer borders of the edge tiles are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_ROWS+1:0][5:0][3:0]              north_seed;
  logic [TILE_ROWS+1:0][5:0][3:0][SUM_W-1:0]   north_sum;
  logic [TILE_ROWS+1:0][5:0][3:0]              south_seed;
  logic [TILE_ROWS+1:0][5:0][3:0][SUM_W-1:0]   south_sum;
  logic [TILE_ROWS+1:0][5:0][3:0]              west_seed;
  logic [TILE_ROWS+1:0][5:0][3:0][SUM_W-1:0]   west_sum;
  logic [TILE_ROWS+1:0][5:0][3:0]              east_seed;
  logic [TILE_ROWS+1:0][5:0][3:0][SUM_W-1:0]   east_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                              cluster_valid;
  logic [SUM_W-1:7]                  cluster_s_sum;
  logic [SUM_W-1:7]                  cluster_c_sum;
  logic [3:0]                        cluster_row;
  logic [3:0]                        cluster_col;
  logic [7:0]                        cluster_frame;
  logic                              cluster_empty;
  logic                              cluster_last;

  logic                              word_valid;
  logic [48:0]                       word_data;
  logic                              word_last;

  // resets
  ccf_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  ccf_reset_sync u_bus_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_n_sync (bus_rst_n)
  );

  always_ff @(posedge clk) begin
    tile_rst_n_q <= core_rst_n;
  end

  // Three copies of the stall with one next state: west for I0 to I5, central for the tiles,
  // B1 and C1, east for C2 and K1 to K7. The keep attribute stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    stall_west_q <= core_rst_n && stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_central_q <= core_rst_n && stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_east_q <= core_rst_n && stall_next;
  end

  // register access
  ccf_ahb_slave u_ahb_slave (
    .hclk        (hclk),
    .hresetn     (bus_rst_n),
    .hresetn_raw (hresetn),
    .scan_en     (scan_en),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .core_ack    (core_ack),
    .core_ready  (core_ready),
    .rsp_rdata   (rsp_rdata),
    .rsp_error   (rsp_error)
  );

  ccf_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .core_ack          (core_ack),
    .core_ready        (core_ready),
    .rsp_rdata         (rsp_rdata),
    .rsp_error         (rsp_error),
    .run               (run),
    .thr_s             (thr_s),
    .thr_c             (thr_c),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .frame_done        (frame_done),
    .cluster_written   (cluster_written),
    .framing_error     (framing_error),
    .input_at_boundary (input_at_boundary),
    .stall_q           (stall_central_q),
    .tbl_cal_en        (tbl_cal_en),
    .tbl_grid_en       (tbl_grid_en),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_cal_rdata     (tbl_cal_rdata),
    .tbl_grid_rdata    (tbl_grid_rdata)
  );

  // input and calibration
  ccf_input u_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .stall             (stall_west_q),
    .stall_next        (stall_next),
    .run               (run),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .beat_valid        (beat_valid),
    .beat_frame        (beat_frame),
    .beat_index        (beat_index),
    .beat_sample       (beat_sample),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .framing_error     (framing_error),
    .input_at_boundary (input_at_boundary)
  );

  ccf_calibrate u_calibrate (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stall       (stall_west_q),
    .beat_valid  (beat_valid),
    .beat_frame  (beat_frame),
    .beat_index  (beat_index),
    .beat_sample (beat_sample),
    .cal_valid   (cal_valid),
    .cal_frame   (cal_frame),
    .cal_beat    (cal_beat),
    .cal_data    (cal_data),
    .tbl_en      (tbl_cal_en),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr[5:0]),
    .tbl_wdata   (tbl_wdata[27:0]),
    .tbl_rdata   (tbl_cal_rdata)
  );

  // broadcast to the tile columns
  ccf_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stall       (stall_central_q),
    .cal_valid   (cal_valid),
    .cal_frame   (cal_frame),
    .cal_beat    (cal_beat),
    .cal_data    (cal_data),
    .bcast_valid (bcast_valid),
    .bcast_frame (bcast_frame),
    .bcast_beat  (bcast_beat),
    .bcast_data  (bcast_data)
  );

  // tile borders on a grid with a ring of zero tiles around the array
  for (genvar row = 0; row < TILE_ROWS + 2; row++) begin : g_border_row
    for (genvar col = 0; col < 6; col++) begin : g_border_col
      if (row == 0 || row == TILE_ROWS + 1 || col == 0 || col == 5) begin : g_zero
        assign north_seed[row][col] = '0;
        assign north_sum[row][col] = '0;
        assign south_seed[row][col] = '0;
        assign south_sum[row][col] = '0;
        assign west_seed[row][col] = '0;
        assign west_sum[row][col] = '0;
        assign east_seed[row][col] = '0;
        assign east_sum[row][col] = '0;
      end
    end
  end

  // tile array, tile = 4 x row + column
  for (genvar tile = 0; tile < N_TILES; tile++) begin : g_tile
    localparam int ROW = tile / 4 + 1;
    localparam int COL = tile % 4 + 1;

    ccf_tile u_tile (
      .clk             (clk),
      .rst_n           (tile_rst_n_q),
      .bcast_valid     (bcast_valid[tile % 4]),
      .bcast_frame     (bcast_frame[tile % 4]),
      .bcast_beat      (bcast_beat[tile % 4]),
      .bcast_data      (bcast_data[tile % 4]),
      .thr_s           (thr_s),
      .thr_c           (thr_c),
      .tile_id         (4'(tile)),
      .stall           (stall_central_q),
      .clu_valid       (clu_valid[tile]),
      .clu_ready       (clu_ready[tile]),
      .clu_data        (clu_data[tile]),
      .north_seed      (north_seed[ROW][COL]),
      .north_sum       (north_sum[ROW][COL]),
      .south_seed      (south_seed[ROW][COL]),
      .south_sum       (south_sum[ROW][COL]),
      .west_seed       (west_seed[ROW][COL]),
      .west_sum        (west_sum[ROW][COL]),
      .east_seed       (east_seed[ROW][COL]),
      .east_sum        (east_sum[ROW][COL]),
      .ring_north_seed ({south_seed[ROW-1][COL+1][0], south_seed[ROW-1][COL], south_seed[ROW-1][COL-1][3]}),
      .ring_north_sum  ({south_sum[ROW-1][COL+1][0], south_sum[ROW-1][COL], south_sum[ROW-1][COL-1][3]}),
      .ring_south_seed ({north_seed[ROW+1][COL+1][0], north_seed[ROW+1][COL], north_seed[ROW+1][COL-1][3]}),
      .ring_south_sum  ({north_sum[ROW+1][COL+1][0], north_sum[ROW+1][COL], north_sum[ROW+1][COL-1][3]}),
      .ring_west_seed  (east_seed[ROW][COL-1]),
      .ring_west_sum   (east_sum[ROW][COL-1]),
      .ring_east_seed  (west_seed[ROW][COL+1]),
      .ring_east_sum   (west_sum[ROW][COL+1]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[2*tile +: 2]),
      .scan_out        (scan_out[2*tile +: 2])
    );
  end

  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // collection, correction and output
  ccf_collect u_collect (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stall_central (stall_central_q),
    .stall_east    (stall_east_q),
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

  ccf_correct u_correct (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stall         (stall_east_q),
    .cluster_valid (cluster_valid),
    .cluster_s_sum (cluster_s_sum),
    .cluster_c_sum (cluster_c_sum),
    .cluster_row   (cluster_row),
    .cluster_col   (cluster_col),
    .cluster_frame (cluster_frame),
    .cluster_empty (cluster_empty),
    .cluster_last  (cluster_last),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .tbl_en        (tbl_grid_en),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (tbl_grid_rdata)
  );

  ccf_output u_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .stall           (stall_east_q),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .stall_next      (stall_next),
    .frame_done      (frame_done),
    .cluster_written (cluster_written)
  );

endmodule
