module mutant_miter
  import ccf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stall,
  input  logic                  cluster_valid,
  input  logic [SUM_W-1:7]      gold_s_sum,
  input  logic [SUM_W-1:7]      gold_c_sum,
  input  logic [3:0]            gold_row,
  input  logic [3:0]            gold_col,
  input  logic [7:0]            gold_frame,
  input  logic                  gold_empty,
  input  logic                  gold_last,
  input  logic [SUM_W-1:7]      gate_s_sum,
  input  logic [SUM_W-1:7]      gate_c_sum,
  input  logic [3:0]            gate_row,
  input  logic [3:0]            gate_col,
  input  logic [7:0]            gate_frame,
  input  logic                  gate_empty,
  input  logic                  gate_last,
  input  logic [3:0]            tbl_en,
  input  logic                  tbl_we,
  input  logic [7:0]            tbl_addr,
  input  logic [31:0]           tbl_wdata,
  input  logic [3:0][31:0]      ram_word,
  input  logic [3:0][31:0]      ram_other_word,
  input  logic                  scan_en
);

  logic        gold_word_valid;
  logic [48:0] gold_word_data;
  logic        gold_word_last;
  logic [31:0] gold_tbl_rdata;
  logic        gate_word_valid;
  logic [48:0] gate_word_data;
  logic        gate_word_last;
  logic [31:0] gate_tbl_rdata;

  // the grid memories' read data, driven in place of the memories
  (* keep *) logic [3:0][31:0] gold_ram_data;
  (* keep *) logic [3:0][31:0] gate_ram_data;

  // cluster fields may differ only while cluster_valid is low; functional mode
  always_comb begin
    assume (!scan_en);
    if (cluster_valid) begin
      assume (gold_s_sum == gate_s_sum);
      assume (gold_c_sum == gate_c_sum);
      assume (gold_row == gate_row);
      assume (gold_col == gate_col);
      assume (gold_frame == gate_frame);
      assume (gold_empty == gate_empty);
      assume (gold_last == gate_last);
    end
  end

  ccf_correct u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stall         (stall),
    .cluster_valid (cluster_valid),
    .cluster_s_sum (gold_s_sum),
    .cluster_c_sum (gold_c_sum),
    .cluster_row   (gold_row),
    .cluster_col   (gold_col),
    .cluster_frame (gold_frame),
    .cluster_empty (gold_empty),
    .cluster_last  (gold_last),
    .word_valid    (gold_word_valid),
    .word_data     (gold_word_data),
    .word_last     (gold_word_last),
    .tbl_en        (tbl_en),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (gold_tbl_rdata)
  );

  ccf_correct_gate u_gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stall         (stall),
    .cluster_valid (cluster_valid),
    .cluster_s_sum (gate_s_sum),
    .cluster_c_sum (gate_c_sum),
    .cluster_row   (gate_row),
    .cluster_col   (gate_col),
    .cluster_frame (gate_frame),
    .cluster_empty (gate_empty),
    .cluster_last  (gate_last),
    .word_valid    (gate_word_valid),
    .word_data     (gate_word_data),
    .word_last     (gate_word_last),
    .tbl_en        (tbl_en),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (gate_tbl_rdata)
  );

  // every output in every cycle
  always_comb begin
    assert (gold_word_valid == gate_word_valid);
    assert (gold_word_data == gate_word_data);
    assert (gold_word_last == gate_word_last);
    assert (gold_tbl_rdata == gate_tbl_rdata);
  end

  // Memory pair. Both copies write the same words at the same addresses, so the two memories hold
  // the same contents, and a read of one address with the chip enabled in both returns one word in
  // both. Any other read, including one with the chip disabled, returns a word of its own.
  logic [3:0]      gold_enable_q;
  logic [3:0]      gate_enable_q;
  logic [3:0][7:0] gold_address_q;
  logic [3:0][7:0] gate_address_q;
  logic [3:0]      same_read;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      gold_enable_q[bank] <= u_gold.g_bank[bank].u_sram.chip_enable;
      gate_enable_q[bank] <= u_gate.g_bank[bank].u_sram.chip_enable;
      gold_address_q[bank] <= u_gold.g_bank[bank].u_sram.address;
      gate_address_q[bank] <= u_gate.g_bank[bank].u_sram.address;
    end

    assign same_read[bank] = gold_enable_q[bank] && gate_enable_q[bank] &&
                             gold_address_q[bank] == gate_address_q[bank];
    assign gold_ram_data[bank] = ram_word[bank];
    assign gate_ram_data[bank] = same_read[bank] ? ram_word[bank] : ram_other_word[bank];

    always_comb begin
      assert ((u_gold.g_bank[bank].u_sram.table_enable && u_gold.g_bank[bank].u_sram.table_write) ==
              (u_gate.g_bank[bank].u_sram.table_enable && u_gate.g_bank[bank].u_sram.table_write));
      if (u_gold.g_bank[bank].u_sram.table_enable && u_gold.g_bank[bank].u_sram.table_write) begin
        assert (u_gold.g_bank[bank].u_sram.address == u_gate.g_bank[bank].u_sram.address);
        assert (u_gold.g_bank[bank].u_sram.table_wdata == u_gate.g_bank[bank].u_sram.table_wdata);
      end
    end

    // helper invariants: a read whose data a stage takes was made alike in both copies
    always_comb begin
      assert (u_gold.g_bank[bank].u_sram.address_q == gold_address_q[bank]);
      assert (u_gate.g_bank[bank].u_sram.address_q == gate_address_q[bank]);
      if (u_gold.valid_q[1] || u_gold.table_select_q[bank]) begin
        assert (same_read[bank]);
      end
    end
  end

  // helper invariants: every stage register matches
  always_comb begin
    assert (u_gold.valid_q == u_gate.valid_q);
    assert (u_gold.table_select_q == u_gate.table_select_q);
    assert (u_gold.k1_meta_q == u_gate.k1_meta_q);
    assert (u_gold.k1_ws_q == u_gate.k1_ws_q);
    assert (u_gold.k1_wc_q == u_gate.k1_wc_q);
    assert (u_gold.k1_i_odd_q == u_gate.k1_i_odd_q);
    assert (u_gold.k1_j_odd_q == u_gate.k1_j_odd_q);
    assert (u_gold.k2_meta_q == u_gate.k2_meta_q);
    assert (u_gold.k2_wc_q == u_gate.k2_wc_q);
    assert (u_gold.k2_corner_q == u_gate.k2_corner_q);
    assert (u_gold.k3_meta_q == u_gate.k3_meta_q);
    assert (u_gold.k3_wc_q == u_gate.k3_wc_q);
    assert (u_gold.k4_meta_q == u_gate.k4_meta_q);
    assert (u_gold.k5_meta_q == u_gate.k5_meta_q);
    assert (u_gold.k6_meta_q == u_gate.k6_meta_q);
    assert (u_gold.k7_word_q == u_gate.k7_word_q);
    assert (u_gold.k7_last_q == u_gate.k7_last_q);
  end

  for (genvar field = 0; field < 2; field++) begin : g_field
    always_comb begin
      assert (u_gold.g_field[field].base0_q == u_gate.g_field[field].base0_q);
      assert (u_gold.g_field[field].base1_q == u_gate.g_field[field].base1_q);
      assert (u_gold.g_field[field].a0_q == u_gate.g_field[field].a0_q);
      assert (u_gold.g_field[field].a1_q == u_gate.g_field[field].a1_q);
      assert (u_gold.g_field[field].wc_q == u_gate.g_field[field].wc_q);
      assert (u_gold.g_field[field].c_part_q == u_gate.g_field[field].c_part_q);
      assert (u_gold.g_field[field].a0_k5_q == u_gate.g_field[field].a0_k5_q);
      assert (u_gold.g_field[field].out_q == u_gate.g_field[field].out_q);
    end

    for (genvar corner = 0; corner < 4; corner++) begin : g_corner
      always_comb begin
        assert (u_gold.g_field[field].g_corner[corner].ws_q == u_gate.g_field[field].g_corner[corner].ws_q);
        assert (u_gold.g_field[field].g_corner[corner].part_q == u_gate.g_field[field].g_corner[corner].part_q);
      end
    end
  end

endmodule
