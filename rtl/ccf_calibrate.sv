module ccf_calibrate
  import ccf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             stall,

  input  logic                             beat_valid,
  input  logic                             beat_frame,
  input  logic [5:0]                       beat_index,
  input  logic [3:0][1:0][SAMPLE_W-1:0]    beat_sample,

  output logic                             cal_valid,
  output logic                             cal_frame,
  output logic [5:0]                       cal_beat,
  output logic [3:0][1:0][CAL_W-1:0]       cal_data,

  input  logic [7:0]                       tbl_en,
  input  logic                             tbl_we,
  input  logic [5:0]                       tbl_addr,
  input  logic [27:0]                      tbl_wdata,
  output logic [27:0]                      tbl_rdata
);

  logic [5:1]                        valid_q;
  logic                              valid_clk;
  logic [5:1]                        data_clk;

  logic                              i1_frame_q;
  logic [5:0]                        i1_beat_q;
  logic                              i2_frame_q;
  logic [5:0]                        i2_beat_q;
  logic                              i3_frame_q;
  logic [5:0]                        i3_beat_q;
  logic                              i4_frame_q;
  logic [5:0]                        i4_beat_q;
  logic                              i5_frame_q;
  logic [5:0]                        i5_beat_q;
  logic [3:0][1:0][CAL_W-1:0]        i5_cal;
  logic [7:0][27:0]                  bank_word;

  logic [7:0]                        table_select_q;
  logic [27:0]                       table_word;
  logic                              table_clk;

  // stage valids
  ccf_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (!stall || !rst_n),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    valid_q[1] <= rst_n && beat_valid;
    valid_q[2] <= rst_n && valid_q[1];
    valid_q[3] <= rst_n && valid_q[2];
    valid_q[4] <= rst_n && valid_q[3];
    valid_q[5] <= rst_n && valid_q[4];
  end

  // stage data loads only behind a valid
  ccf_clock_gate u_i1_gate (
    .clk     (clk),
    .enable  (!stall && beat_valid),
    .scan_en (scan_en),
    .gclk    (data_clk[1])
  );

  for (genvar stage = 2; stage <= 5; stage++) begin : g_gate
    ccf_clock_gate u_gate (
      .clk     (clk),
      .enable  (!stall && valid_q[stage-1]),
      .scan_en (scan_en),
      .gclk    (data_clk[stage])
    );
  end

  // I1: calibration reads
  always_ff @(posedge data_clk[1]) begin
    i1_frame_q <= beat_frame;
    i1_beat_q <= beat_index;
  end

  always_ff @(posedge data_clk[2]) begin
    i2_frame_q <= i1_frame_q;
    i2_beat_q <= i1_beat_q;
  end

  always_ff @(posedge data_clk[3]) begin
    i3_frame_q <= i2_frame_q;
    i3_beat_q <= i2_beat_q;
  end

  always_ff @(posedge data_clk[4]) begin
    i4_frame_q <= i3_frame_q;
    i4_beat_q <= i3_beat_q;
  end

  always_ff @(posedge data_clk[5]) begin
    i5_frame_q <= i4_frame_q;
    i5_beat_q <= i4_beat_q;
  end

  // one sample per bank, bank = 4 x channel + lane
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [SAMPLE_W-1:0]  sample_q;
      logic [27:0]          word;
      logic [SAMPLE_W-1:0]  pedestal;
      logic [SAMPLE_W-1:0]  level_q;
      logic [15:0]          gain_q;
      logic [3:0][17:0]     partial_q;
      logic [29:0]          product;
      logic [16:0]          product_q;
      logic [CAL_W-1:0]     cal_q;

      always_ff @(posedge data_clk[1]) begin
        sample_q <= beat_sample[lane][channel];
      end

      ccf_sram_cal u_sram (
        .clk           (clk),
        .rst_n         (rst_n),
        .stall         (stall),
        .read          (beat_valid),
        .read_address  (beat_index),
        .read_valid    (valid_q[1]),
        .read_data     (word),
        .table_enable  (tbl_en[4*channel + lane]),
        .table_write   (tbl_we),
        .table_address (tbl_addr),
        .table_wdata   (tbl_wdata)
      );

      assign bank_word[4*channel + lane] = word;

      // I2: pedestal and clamp
      assign pedestal = SAMPLE_W'(word[11:0]);

      always_ff @(posedge data_clk[2]) begin
        if (sample_q > pedestal) begin
          level_q <= sample_q - pedestal;
        end else begin
          level_q <= '0;
        end
        gain_q <= word[27:12];
      end

      // I3: gain multiply, one partial product per gain nibble
      always_ff @(posedge data_clk[3]) begin
        partial_q[0] <= 18'(level_q) * 18'(gain_q[3:0]);
        partial_q[1] <= 18'(level_q) * 18'(gain_q[7:4]);
        partial_q[2] <= 18'(level_q) * 18'(gain_q[11:8]);
        partial_q[3] <= 18'(level_q) * 18'(gain_q[15:12]);
      end

      // I4: product bits 29:13, all that the rounding needs
      assign product = 30'(partial_q[0]) + (30'(partial_q[1]) << 4) + (30'(partial_q[2]) << 8) + (30'(partial_q[3]) << 12);

      always_ff @(posedge data_clk[4]) begin
        product_q <= 17'(product >> 13);
      end

      // I5: round half up
      always_ff @(posedge data_clk[5]) begin
        cal_q <= product_q[16:1] + CAL_W'(product_q[0]);
      end

      assign i5_cal[lane][channel] = cal_q;
    end
  end

  assign cal_valid = valid_q[5];
  assign cal_frame = i5_frame_q;
  assign cal_beat = i5_beat_q;
  assign cal_data = i5_cal;

  // table read data
  // The word is registered beside the memories, one cycle after the read, because the register block
  // that takes it lies across the die.
  always_ff @(posedge clk) begin
    table_select_q <= tbl_en;
  end

  always_comb begin
    table_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      table_word = table_word | (bank_word[bank] & {28{table_select_q[bank]}});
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
