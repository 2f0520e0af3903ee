// slave response properties after the note "systemverilog assertion"
module ccf_ahb_checker #(
  parameter int WAIT_LIMIT = 256
) (
  input  logic        sample_clk,
  input  logic        hresetn,
  input  logic        armed,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          failures
);

  logic read_in_data_phase = 1'b0;
  int waits = 0;

  initial failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("ERROR %0.3f ns %m: %s", $realtime, message);
  endfunction

  // idle, busy or unselected address phases get a zero-wait okay
  idle_okay: assert property (@(posedge sample_clk) disable iff (!armed || !hresetn)
    hready && !(hsel && htrans[1]) |=> hreadyout && !hresp)
    else fail("no zero-wait OKAY after an IDLE, BUSY or unselected address phase");

  // an error takes two cycles, the first with hreadyout low
  error_second_cycle: assert property (@(posedge sample_clk) disable iff (!armed || !hresetn)
    hresp && !hreadyout |=> hresp && hreadyout)
    else fail("ERROR response not completed in its second cycle");

  error_first_cycle: assert property (@(posedge sample_clk) disable iff (!armed || !hresetn)
    hresp && hreadyout |-> $past(hresp && !hreadyout))
    else fail("ERROR response without its first cycle");

  // no unknowns once reset has acted
  response_known: assert property (@(posedge sample_clk) disable iff (!armed)
    !$isunknown({hreadyout, hresp}))
    else fail("hreadyout or hresp unknown");

  // the slave's own reset arrives through two synchronizer flops, and once hresetn has risen the
  // slave may hold a transfer taken in the last cycles of that reset with hreadyout low
  ready_in_reset: assert property (@(posedge sample_clk) disable iff (!armed)
    !hresetn && !$past(hresetn, 3) |-> hreadyout && !hresp)
    else fail("hreadyout low or hresp high during a bus reset");

  // read data and wait states
  always @(posedge sample_clk) begin
    if (!hresetn) begin
      read_in_data_phase <= 1'b0;
      waits <= 0;
    end else begin
      if (armed && read_in_data_phase && hready && !hresp)
        assert (!$isunknown(hrdata))
        else fail("hrdata unknown at the end of a read");
      if (hready) begin
        read_in_data_phase <= hsel && htrans[1] && !hwrite;
        waits <= 0;
      end else begin
        waits <= waits + 1;
        if (armed && waits == WAIT_LIMIT)
          fail($sformatf("hreadyout low for %0d cycles", WAIT_LIMIT));
      end
    end
  end

endmodule
