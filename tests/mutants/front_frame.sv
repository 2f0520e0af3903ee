module mutant_miter
  import ccf_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              stall_next,
  input  logic              run,
  input  logic [127:0]      s_axis_tdata,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  input  logic [7:0]        tbl_en,
  input  logic              tbl_we,
  input  logic [5:0]        tbl_addr,
  input  logic [27:0]       tbl_wdata,
  input  logic [7:0][27:0]  ram_word,
  input  logic [7:0][27:0]  ram_other_word,
  input  logic              scan_en
);

  // top registers: one stall state for the west and central copies, the tiles' reset stage
  logic stall_q;
  logic tile_rst_n_q;
  logic capture_rst_n_q;

  logic started_q;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    stall_q <= core_rst_n && stall_next;
    tile_rst_n_q <= core_rst_n;
    capture_rst_n_q <= tile_rst_n_q;
  end

  always_comb begin
    assume (!scan_en);
  end

  // the original front end
  logic                           gold_tready;
  logic                           gold_beat_valid;
  logic                           gold_beat_frame;
  logic [5:0]                     gold_beat_index;
  logic [3:0][1:0][SAMPLE_W-1:0]  gold_beat_sample;
  logic                           gold_frame_start;
  logic                           gold_frame_end;
  logic                           gold_framing_error;
  logic                           gold_boundary;
  logic                           gold_cal_valid;
  logic                           gold_cal_frame;
  logic [5:0]                     gold_cal_beat;
  logic [3:0][1:0][CAL_W-1:0]     gold_cal_words;
  logic [27:0]                    gold_tbl_rdata;
  logic [3:0]                     gold_valid;
  logic [3:0]                     gold_frame;
  logic [3:0][5:0]                gold_beat;
  logic [3:0][127:0]              gold_data;

  ccf_input u_gold_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .stall             (stall_q),
    .stall_next        (stall_next),
    .run               (run),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (gold_tready),
    .s_axis_tlast      (s_axis_tlast),
    .beat_valid        (gold_beat_valid),
    .beat_frame        (gold_beat_frame),
    .beat_index        (gold_beat_index),
    .beat_sample       (gold_beat_sample),
    .frame_start       (gold_frame_start),
    .frame_end         (gold_frame_end),
    .framing_error     (gold_framing_error),
    .input_at_boundary (gold_boundary)
  );

  ccf_calibrate u_gold_calibrate (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stall       (stall_q),
    .beat_valid  (gold_beat_valid),
    .beat_frame  (gold_beat_frame),
    .beat_index  (gold_beat_index),
    .beat_sample (gold_beat_sample),
    .cal_valid   (gold_cal_valid),
    .cal_frame   (gold_cal_frame),
    .cal_beat    (gold_cal_beat),
    .cal_data    (gold_cal_words),
    .tbl_en      (tbl_en),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (gold_tbl_rdata)
  );

  ccf_broadcast u_gold_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stall       (stall_q),
    .cal_valid   (gold_cal_valid),
    .cal_frame   (gold_cal_frame),
    .cal_beat    (gold_cal_beat),
    .cal_data    (gold_cal_words),
    .bcast_valid (gold_valid),
    .bcast_frame (gold_frame),
    .bcast_beat  (gold_beat),
    .bcast_data  (gold_data)
  );

  // the mutant front end
  logic                           gate_tready;
  logic                           gate_beat_valid;
  logic                           gate_beat_frame;
  logic [5:0]                     gate_beat_index;
  logic [3:0][1:0][SAMPLE_W-1:0]  gate_beat_sample;
  logic                           gate_frame_start;
  logic                           gate_frame_end;
  logic                           gate_framing_error;
  logic                           gate_boundary;
  logic                           gate_cal_valid;
  logic                           gate_cal_frame;
  logic [5:0]                     gate_cal_beat;
  logic [3:0][1:0][CAL_W-1:0]     gate_cal_words;
  logic [27:0]                    gate_tbl_rdata;
  logic [3:0]                     gate_valid;
  logic [3:0]                     gate_frame;
  logic [3:0][5:0]                gate_beat;
  logic [3:0][127:0]              gate_data;

  ccf_input_gate u_gate_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .stall             (stall_q),
    .stall_next        (stall_next),
    .run               (run),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (gate_tready),
    .s_axis_tlast      (s_axis_tlast),
    .beat_valid        (gate_beat_valid),
    .beat_frame        (gate_beat_frame),
    .beat_index        (gate_beat_index),
    .beat_sample       (gate_beat_sample),
    .frame_start       (gate_frame_start),
    .frame_end         (gate_frame_end),
    .framing_error     (gate_framing_error),
    .input_at_boundary (gate_boundary)
  );

  ccf_calibrate_gate u_gate_calibrate (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stall       (stall_q),
    .beat_valid  (gate_beat_valid),
    .beat_frame  (gate_beat_frame),
    .beat_index  (gate_beat_index),
    .beat_sample (gate_beat_sample),
    .cal_valid   (gate_cal_valid),
    .cal_frame   (gate_cal_frame),
    .cal_beat    (gate_cal_beat),
    .cal_data    (gate_cal_words),
    .tbl_en      (tbl_en),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (gate_tbl_rdata)
  );

  ccf_broadcast_gate u_gate_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stall       (stall_q),
    .cal_valid   (gate_cal_valid),
    .cal_frame   (gate_cal_frame),
    .cal_beat    (gate_cal_beat),
    .cal_data    (gate_cal_words),
    .bcast_valid (gate_valid),
    .bcast_frame (gate_frame),
    .bcast_beat  (gate_beat),
    .bcast_data  (gate_data)
  );

  // every output but the bank bits in every cycle
  always_comb begin
    assert (gold_tready == gate_tready);
    assert (gold_frame_start == gate_frame_start);
    assert (gold_frame_end == gate_frame_end);
    assert (gold_framing_error == gate_framing_error);
    assert (gold_boundary == gate_boundary);
    assert (gold_tbl_rdata == gate_tbl_rdata);
    assert (gold_valid == gate_valid);
    assert (gold_beat == gate_beat);
    assert (gold_data == gate_data);
  end

  // the broadcast rules that the tile proofs assume, for either copy's bank bits, at every column
  for (genvar column = 0; column < 4; column++) begin : g_column
    beat_rules #(.CHECK(1'b1)) u_rules (
      .clk           (clk),
      .rst_n         (tile_rst_n_q),
      .capture_rst_n (capture_rst_n_q),
      .stall         (stall_q),
      .valid         (gold_valid[column]),
      .beat          (gold_beat[column]),
      .frame         ({gate_frame[column], gold_frame[column]})
    );
  end

  // Calibration memory pair. The two copies drive every memory pin alike in every cycle, which is
  // checked below, so their memories return the same words. A read after the pins first differ
  // returns a word of its own.
  (* keep *) logic [7:0][27:0] gold_cal_data;
  (* keep *) logic [7:0][27:0] gate_cal_data;

  logic [7:0] alike;
  logic [7:0] alike_q;
  logic [7:0] twin;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [35:0] gold_pins;
    logic [35:0] gate_pins;

    // address, chip enable, write enable and write data
    assign gold_pins = {u_gold_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.address,
                        u_gold_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.chip_enable,
                        u_gold_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.table_enable &&
                        u_gold_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.table_write,
                        u_gold_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.table_wdata};
    assign gate_pins = {u_gate_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.address,
                        u_gate_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.chip_enable,
                        u_gate_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.table_enable &&
                        u_gate_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.table_write,
                        u_gate_calibrate.g_channel[bank / 4].g_lane[bank % 4].u_sram.table_wdata};
    assign alike[bank] = gold_pins == gate_pins;

    assign twin[bank] = !started_q || alike_q[bank];

    always_ff @(posedge clk) begin
      alike_q[bank] <= twin[bank] && alike[bank];
    end

    always_comb begin
      assert (alike[bank]);
    end

    assign gold_cal_data[bank] = ram_word[bank];
    assign gate_cal_data[bank] = twin[bank] ? ram_word[bank] : ram_other_word[bank];
  end

endmodule
