`timescale 1ns / 1ps

module ccf_xcheck_tb;
  import ccf_pkg::*;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_THR_S = 16'h0008;
  localparam logic [15:0] ADDR_THR_C = 16'h000C;
  localparam logic [15:0] ADDR_CLUSTERS = 16'h0014;
  localparam logic [15:0] ADDR_CAL = 16'h1000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  assign hready = hreadyout;

  ccf_top dut (.*);

  // clocks
  always begin
    #0.4705 clk = 1'b1;
    #0.4705 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
      #2.0;
    end
  end

  // control outputs, sampled on both clocks once the first reset has acted
  logic checking = 1'b0;
  int unknown_count = 0;
  longint samples = 0;

  task automatic check_controls(string clock_name);
    logic [4:0] controls;
    controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp};
    samples++;
    if ($isunknown(controls)) begin
      unknown_count++;
      $display("ERROR %0.3f ns (%s): s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b hreadyout %b hresp %b",
               $realtime, clock_name, s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp);
      if (unknown_count == 20) begin
        $display("XCHECK FAIL: stopped after %0d samples with an unknown control output", unknown_count);
        $finish;
      end
    end
  endtask

  always @(negedge clk)
    if (checking)
      check_controls("clk");

  always @(negedge hclk)
    if (checking)
      check_controls("hclk");

  // output sink
  int words_out = 0;
  int frames_out = 0;
  int ready_mode = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = 1'b0;
      default: m_axis_tready = 1'($urandom_range(0, 1));
    endcase
  end

  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words_out++;
      if (m_axis_tlast === 1'b1)
        frames_out++;
    end
  end

  // bus master, one transfer at a time
  int errors = 0;

  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    @(posedge hclk);
    while (hready !== 1'b1)
      @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < 200) begin
      waited++;
      @(posedge hclk);
    end
    rdata = hrdata;
    error = hresp;
    if (waited >= 200 || !hresetn) begin
      rdata = 'x;
      error = 1'b1;
    end
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data, int attempts = 1);
    logic [31:0] rdata;
    logic error;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      transfer(1'b1, addr, data, rdata, error);
      if (error === 1'b0)
        return;
    end
    errors++;
    $display("ERROR %0.3f ns: write of %h to %h refused", $realtime, data, addr);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    transfer(1'b0, addr, '0, data, error);
    if (error !== 1'b0) begin
      errors++;
      $display("ERROR %0.3f ns: read of %h refused", $realtime, addr);
    end
  endtask

  // input stream of random towers
  task automatic send_frame(int length = BEATS);
    for (int beat = 0; beat < length; beat++) begin
      @(negedge clk);
      s_axis_tdata = {4{$urandom}};
      s_axis_tlast = beat == length - 1;
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1)
        @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // calibration words for every beat of a frame, gains 0.5 to 2.0 and small pedestals
  task automatic load_calibration();
    for (int bank = 0; bank < 8; bank++)
      for (int beat = 0; beat < BEATS; beat++)
        write_register(ADDR_CAL + 16'(4 * (64 * bank + beat)),
                       {4'h0, 16'($urandom_range(8192, 32768)), 12'($urandom_range(0, 300))});
  endtask

  initial begin
    logic [31:0] clusters;

    // both resets from an unknown start
    repeat (16)
      @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    checking = 1'b1;

    write_register(ADDR_THR_C, 32'd2000, 40);
    load_calibration();
    write_register(ADDR_THR_S, 32'd3000);
    write_register(ADDR_CTRL, 32'h1);

    // plain frames, then held output and random ready
    send_frame();
    send_frame();
    fork
      send_frame();
      begin
        ready_mode = 1;
        repeat (300)
          @(posedge clk);
        ready_mode = 2;
      end
    join
    send_frame();
    send_frame(20);

    // core reset in mid-frame
    fork
      send_frame();
      begin
        repeat (30)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        write_register(ADDR_THR_S, 32'd3000, 40);
        write_register(ADDR_CTRL, 32'h1);
      end
    join
    send_frame();

    // bus reset in the middle of an access
    fork
      begin
        logic [31:0] rdata;
        logic error;
        transfer(1'b0, ADDR_CLUSTERS, '0, rdata, error);
      end
      begin
        repeat (3)
          @(negedge hclk);
        hresetn = 1'b0;
        repeat (8)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    send_frame();
    ready_mode = 0;
    repeat (300)
      @(posedge clk);
    read_register(ADDR_CLUSTERS, clusters);

    $display("%0d samples, %0d words and %0d frames out, CLUSTERS %0d since the core reset",
             samples, words_out, frames_out, clusters);
    if (frames_out < 4 || clusters == 0) begin
      errors++;
      $display("ERROR: the stream did not run, so the outputs were not exercised");
    end
    if (unknown_count == 0 && errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d samples with an unknown control output, %0d other errors", unknown_count, errors);
    $finish;
  end

  initial begin
    #100_000.0;
    $display("XCHECK FAIL: watchdog at 100 us");
    $finish;
  end

endmodule
