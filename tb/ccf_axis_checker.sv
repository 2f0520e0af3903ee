// handshake properties after the note "systemverilog assertion"
module ccf_axis_checker #(
  parameter int WIDTH = 64,
  parameter bit DESIGN_DRIVES_VALID = 1'b1
) (
  input  logic             sample_clk,
  input  logic             rst_n,
  input  logic             armed,
  input  logic             tvalid,
  input  logic             tready,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tlast,
  output int               failures
);

  initial failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("ERROR %0.3f ns %m: %s", $realtime, message);
  endfunction

  // a word on offer stays, unchanged, until it moves
  valid_held: assert property (@(posedge sample_clk) disable iff (!armed || !rst_n)
    tvalid && !tready |=> tvalid)
    else fail("tvalid withdrawn before the transfer");

  data_held: assert property (@(posedge sample_clk) disable iff (!armed || !rst_n)
    tvalid && !tready |=> $stable(tdata) && $stable(tlast))
    else fail("tdata or tlast changed while waiting for tready");

  // no unknowns once reset has acted
  control_known: assert property (@(posedge sample_clk) disable iff (!armed)
    !$isunknown({tvalid, tready}))
    else fail("tvalid or tready unknown");

  payload_known: assert property (@(posedge sample_clk) disable iff (!armed)
    tvalid |-> !$isunknown({tdata, tlast}))
    else fail("tdata or tlast unknown while tvalid");

  // tready is low once the reset has passed its two synchronizer flops, and tvalid, a register, one
  // edge later
  quiet_in_reset: assert property (@(posedge sample_clk) disable iff (!armed)
    !$past(rst_n, DESIGN_DRIVES_VALID ? 3 : 2) |-> !(DESIGN_DRIVES_VALID ? tvalid : tready))
    else fail(DESIGN_DRIVES_VALID ? "tvalid high during a core reset" : "tready high during a core reset");

endmodule
