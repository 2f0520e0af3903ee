module ccf_scan_tb;

  parameter bit TOP = 1'b0;
  parameter int CYCLES = 64;
  localparam int CHAINS = TOP ? 25 : 2;

  logic                clock;
  logic                bus_clock;
  logic                bus;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   pattern [CYCLES];
  string               pattern_file;
  string               result_file;
  int                  result;

  if (TOP) begin : g_top
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        s_axis_tready;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    ccf_top u_dut (
      .clk           (clock),
      .rst_n         (1'b1),
      .s_axis_tdata  (128'd0),
      .s_axis_tvalid (1'b0),
      .s_axis_tready (s_axis_tready),
      .s_axis_tlast  (1'b0),
      .m_axis_tdata  (m_axis_tdata),
      .m_axis_tvalid (m_axis_tvalid),
      .m_axis_tready (1'b1),
      .m_axis_tlast  (m_axis_tlast),
      .hclk          (bus_clock),
      .hresetn       (1'b1),
      .hsel          (1'b0),
      .haddr         (16'd0),
      .htrans        (2'd0),
      .hwrite        (1'b0),
      .hsize         (3'd0),
      .hburst        (3'd0),
      .hprot         (4'd0),
      .hwdata        (32'd0),
      .hready        (1'b1),
      .hreadyout     (hreadyout),
      .hrdata        (hrdata),
      .hresp         (hresp),
      .scan_en       (1'b1),
      .test_mode     (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_tile
    logic        clu_valid;
    logic [45:0] clu_data;

    ccf_tile u_dut (
      .clk         (clock),
      .rst_n       (1'b1),
      .bcast_valid (1'b0),
      .bcast_frame (1'b0),
      .bcast_beat  (6'd0),
      .bcast_data  (128'd0),
      .thr_s       (16'd0),
      .thr_c       (16'd0),
      .tile_id     (4'd0),
      .stall       (1'b0),
      .clu_valid   (clu_valid),
      .clu_ready   (1'b1),
      .clu_data    (clu_data),
      .scan_en     (1'b1),
      .test_mode   (1'b1),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end

  // Each cycle applies one pattern word, records scan_out after as many rising edges as words applied so
  // far, then clocks. The input changes at the falling edge, away from the capturing edge. Only one clock
  // runs in a simulation (+bus for hclk), so a chain shifts only if every flop on it has that clock.
  initial begin
    bus = $test$plusargs("bus");
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "ccf_scan_tb: +pattern= and +result= are required");
    end
    $readmemb(pattern_file, pattern);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $fatal(1, "ccf_scan_tb: cannot write %s", result_file);
    end
    clock = 1'b0;
    bus_clock = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #2;
      $fwrite(result, "%b\n", scan_out);
      #3;
      clock = !bus;
      bus_clock = bus;
      #5;
      clock = 1'b0;
      bus_clock = 1'b0;
    end
    $fclose(result);
    $finish;
  end

endmodule
