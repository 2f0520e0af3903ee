module ccf_correct
  import ccf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  stall,

  input  logic                  cluster_valid,
  input  logic [SUM_W-1:7]      cluster_s_sum,
  input  logic [SUM_W-1:7]      cluster_c_sum,
  input  logic [3:0]            cluster_row,
  input  logic [3:0]            cluster_col,
  input  logic [7:0]            cluster_frame,
  input  logic                  cluster_empty,
  input  logic                  cluster_last,

  output logic                  word_valid,
  output logic [48:0]           word_data,
  output logic                  word_last,

  input  logic [3:0]            tbl_en,
  input  logic                  tbl_we,
  input  logic [7:0]            tbl_addr,
  input  logic [31:0]           tbl_wdata,
  output logic [31:0]           tbl_rdata
);

  // seed position, frame number, empty and last travel with the cluster
  localparam int META_W = 18;

  logic [7:1]                  valid_q;
  logic                        valid_clk;
  logic [7:1]                  data_clk;
  logic [META_W-1:0]           meta;
  logic [4:0]                  grid_i;
  logic [4:0]                  grid_j;
  logic [3:0][31:0]            bank_word;
  logic [3:0]                  table_select_q;
  logic [31:0]                 table_word;
  logic                        table_clk;

  logic [META_W-1:0]           k1_meta_q;
  logic [7:0]                  k1_ws_q;
  logic [7:0]                  k1_wc_q;
  logic                        k1_i_odd_q;
  logic                        k1_j_odd_q;

  // corners 00, 10, 01, 11 in (i, j) order
  logic [META_W-1:0]           k2_meta_q;
  logic [7:0]                  k2_wc_q;
  logic [3:0][31:0]            k2_corner_q;

  logic [META_W-1:0]           k3_meta_q;
  logic [7:0]                  k3_wc_q;
  logic [META_W-1:0]           k4_meta_q;
  logic [META_W-1:0]           k5_meta_q;
  logic [META_W-1:0]           k6_meta_q;

  // per field: 0 energy, 1 emf
  logic [1:0][15:0]            corrected;

  logic [48:0]                 k7_word_q;
  logic                        k7_last_q;

  // stage valids
  ccf_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (!stall || !rst_n),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    valid_q[1] <= rst_n && cluster_valid;
    for (int stage = 2; stage <= 7; stage++) begin
      valid_q[stage] <= rst_n && valid_q[stage-1];
    end
  end

  ccf_clock_gate u_k1_gate (
    .clk     (clk),
    .enable  (!stall && cluster_valid),
    .scan_en (scan_en),
    .gclk    (data_clk[1])
  );

  for (genvar stage = 2; stage <= 7; stage++) begin : g_gate
    ccf_clock_gate u_gate (
      .clk     (clk),
      .enable  (!stall && valid_q[stage-1]),
      .scan_en (scan_en),
      .gclk    (data_clk[stage])
    );
  end

  // K1: grid address and read
  assign grid_i = cluster_s_sum[19:15];
  assign grid_j = cluster_c_sum[19:15];
  assign meta = {cluster_last, cluster_empty, cluster_frame, cluster_row, cluster_col};

  // an even bank holds row i + 1 when i is odd, and column j + 1 when j is odd
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic BANK_I = 1'(bank >> 1);
    localparam logic BANK_J = 1'(bank);
    logic [3:0] row;
    logic [3:0] column;

    assign row = grid_i[4:1] + 4'(grid_i[0] && !BANK_I);
    assign column = grid_j[4:1] + 4'(grid_j[0] && !BANK_J);

    ccf_sram_grid u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .stall         (stall),
      .read          (cluster_valid),
      .read_address  ({row, column}),
      .read_valid    (valid_q[1]),
      .read_data     (bank_word[bank]),
      .table_enable  (tbl_en[bank]),
      .table_write   (tbl_we),
      .table_address (tbl_addr),
      .table_wdata   (tbl_wdata)
    );
  end

  always_ff @(posedge data_clk[1]) begin
    k1_meta_q <= meta;
    k1_ws_q <= cluster_s_sum[14:7];
    k1_wc_q <= cluster_c_sum[14:7];
    k1_i_odd_q <= grid_i[0];
    k1_j_odd_q <= grid_j[0];
  end

  // K2: corners out of their banks
  always_ff @(posedge data_clk[2]) begin
    k2_meta_q <= k1_meta_q;
    k2_wc_q <= k1_wc_q;
    k2_corner_q[0] <= bank_word[{k1_i_odd_q, k1_j_odd_q}];
    k2_corner_q[1] <= bank_word[{!k1_i_odd_q, k1_j_odd_q}];
    k2_corner_q[2] <= bank_word[{k1_i_odd_q, !k1_j_odd_q}];
    k2_corner_q[3] <= bank_word[{!k1_i_odd_q, !k1_j_odd_q}];
  end

  always_ff @(posedge data_clk[3]) begin
    k3_meta_q <= k2_meta_q;
    k3_wc_q <= k2_wc_q;
  end

  always_ff @(posedge data_clk[4]) begin
    k4_meta_q <= k3_meta_q;
  end

  always_ff @(posedge data_clk[5]) begin
    k5_meta_q <= k4_meta_q;
  end

  always_ff @(posedge data_clk[6]) begin
    k6_meta_q <= k5_meta_q;
  end

  // Each product is split into partial products of 2-bit weight groups, summed in the next
  // stage with the base term. The sums are exact modulo 2^24, and every true value lies below 2^24.
  function automatic logic [23:0] weighted(input logic [3:0][17:0] part);
    return 24'(part[0]) + (24'(part[1]) << 2) + (24'(part[2]) << 4) + (24'(part[3]) << 6);
  endfunction

  for (genvar field = 0; field < 2; field++) begin : g_field
    logic [3:0][3:0][17:0]  s_part;
    logic [15:0]            base0_q;
    logic [15:0]            base1_q;
    logic [23:0]            sum0;
    logic [23:0]            sum1;
    logic [15:0]            a0_q;
    logic [15:0]            a1_q;
    logic [7:0]             wc_q;
    logic [1:0][3:0][17:0]  c_part_q;
    logic [15:0]            a0_k5_q;
    logic [23:0]            sum_c;
    logic [15:0]            out_q;

    // K3: partial products along S
    for (genvar corner = 0; corner < 4; corner++) begin : g_corner
      logic [7:0]        ws_q;
      logic [15:0]       grid;
      logic [3:0][17:0]  part_q;

      // one weight copy per corner, kept apart in synthesis, to cut the fanout
      (* keep *)
      always_ff @(posedge data_clk[2]) begin
        ws_q <= k1_ws_q;
      end

      assign grid = k2_corner_q[corner][16*field +: 16];

      always_ff @(posedge data_clk[3]) begin
        part_q[0] <= 18'(grid) * 18'(ws_q[1:0]);
        part_q[1] <= 18'(grid) * 18'(ws_q[3:2]);
        part_q[2] <= 18'(grid) * 18'(ws_q[5:4]);
        part_q[3] <= 18'(grid) * 18'(ws_q[7:6]);
      end

      assign s_part[corner] = part_q;
    end

    always_ff @(posedge data_clk[3]) begin
      base0_q <= k2_corner_q[0][16*field +: 16];
      base1_q <= k2_corner_q[2][16*field +: 16];
    end

    // K4: a0 and a1, truncated
    assign sum0 = (24'(base0_q) << 8) + weighted(s_part[1]) - weighted(s_part[0]);
    assign sum1 = (24'(base1_q) << 8) + weighted(s_part[3]) - weighted(s_part[2]);

    (* keep *)
    always_ff @(posedge data_clk[4]) begin
      wc_q <= k3_wc_q;
    end

    always_ff @(posedge data_clk[4]) begin
      a0_q <= 16'(sum0 >> 8);
      a1_q <= 16'(sum1 >> 8);
    end

    // K5: partial products along C
    always_ff @(posedge data_clk[5]) begin
      c_part_q[0][0] <= 18'(a0_q) * 18'(wc_q[1:0]);
      c_part_q[0][1] <= 18'(a0_q) * 18'(wc_q[3:2]);
      c_part_q[0][2] <= 18'(a0_q) * 18'(wc_q[5:4]);
      c_part_q[0][3] <= 18'(a0_q) * 18'(wc_q[7:6]);
      c_part_q[1][0] <= 18'(a1_q) * 18'(wc_q[1:0]);
      c_part_q[1][1] <= 18'(a1_q) * 18'(wc_q[3:2]);
      c_part_q[1][2] <= 18'(a1_q) * 18'(wc_q[5:4]);
      c_part_q[1][3] <= 18'(a1_q) * 18'(wc_q[7:6]);
      a0_k5_q <= a0_q;
    end

    // K6: interpolation along C, rounded half up
    assign sum_c = (24'(a0_k5_q) << 8) + weighted(c_part_q[1]) - weighted(c_part_q[0]) + 24'd128;

    always_ff @(posedge data_clk[6]) begin
      out_q <= 16'(sum_c >> 8);
    end

    assign corrected[field] = out_q;
  end

  // K7: output word, zero in bits 39:0 for an empty frame
  always_ff @(posedge data_clk[7]) begin
    if (k6_meta_q[16]) begin
      k7_word_q <= {1'b1, k6_meta_q[15:8], 40'd0};
    end else begin
      k7_word_q <= {1'b0, k6_meta_q[15:0], corrected};
    end
    k7_last_q <= k6_meta_q[17];
  end

  assign word_valid = valid_q[7];
  assign word_data = k7_word_q;
  assign word_last = k7_last_q;

  // table read data
  // The word is registered beside the memories, one cycle after the read, because the register block
  // that takes it lies across the die.
  always_ff @(posedge clk) begin
    table_select_q <= tbl_en;
  end

  always_comb begin
    table_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      table_word = table_word | (bank_word[bank] & {32{table_select_q[bank]}});
    end
  end

  ccf_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (|table_select_q),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_rdata <= table_word;
  end

endmodule
