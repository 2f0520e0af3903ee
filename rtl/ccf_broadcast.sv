module ccf_broadcast
  import ccf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        stall,

  input  logic                        cal_valid,
  input  logic                        cal_frame,
  input  logic [5:0]                  cal_beat,
  input  logic [127:0]                cal_data,

  output logic [3:0]                  bcast_valid,
  output logic [3:0]                  bcast_frame,
  output logic [3:0][5:0]             bcast_beat,
  output logic [3:0][127:0]           bcast_data
);

  // one register at the foot of each tile column, kept apart in synthesis
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic           valid_clk;
    logic           data_clk;
    logic           valid_q;
    logic           frame_q;
    logic [5:0]     beat_q;
    logic [127:0]   data_q;

    ccf_clock_gate u_valid_gate (
      .clk     (clk),
      .enable  (!stall || !rst_n),
      .scan_en (scan_en),
      .gclk    (valid_clk)
    );

    (* keep *)
    always_ff @(posedge valid_clk) begin
      valid_q <= rst_n && cal_valid;
    end

    ccf_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (!stall && cal_valid),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    (* keep *)
    always_ff @(posedge data_clk) begin
      frame_q <= cal_frame;
      beat_q <= cal_beat;
      data_q <= cal_data;
    end

    assign bcast_valid[column] = valid_q;
    assign bcast_frame[column] = frame_q;
    assign bcast_beat[column] = beat_q;
    assign bcast_data[column] = data_q;
  end

endmodule
