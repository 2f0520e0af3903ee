module beat_rules
  import ccf_pkg::*;
#(
  parameter bit CHECK = 1'b0
)
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       capture_rst_n,
  input  logic       stall,
  input  logic       valid,
  input  logic [5:0] beat,
  input  logic [1:0] frame
);

  logic       open_q;
  logic [5:0] last_q;
  logic [1:0] frame_q;
  logic       taken;
  logic       quiet;
  logic       in_order;
  logic       same_frame;

  // a tile takes a beat in a cycle without stall
  assign taken = valid && !stall;

  always_ff @(posedge clk) begin
    if (!capture_rst_n) begin
      open_q <= 1'b0;
    end else if (taken) begin
      open_q <= 1'b1;
      last_q <= beat;
      frame_q <= frame;
    end
  end

  // A core reset clears the broadcast valid a cycle before the tile sees its reset, and the input
  // restarts at beat 0 afterwards.
  assign quiet = !(valid && (!rst_n || !capture_rst_n));

  // beats of a frame in order, and a new frame at beat 0
  assign in_order = !taken || (beat < 6'(BEATS) && (beat == 6'd0 || (open_q && beat == last_q + 6'd1)));

  // each copy's bank bit holds over the beats of a frame
  assign same_frame = !(taken && beat != 6'd0) || frame == frame_q;

  // the tile proofs assume these rules, and the front-end proof checks them
  if (CHECK) begin : g_check
    always_comb begin
      assert (quiet);
      assert (in_order);
      assert (same_frame);
    end
  end else begin : g_assume
    always_comb begin
      assume (quiet);
      assume (in_order);
      assume (same_frame);
    end
  end

endmodule

module tile_rules
  import ccf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       capture_rst_n,
  input  logic       stall,
  input  logic       valid,
  input  logic [5:0] beat,
  input  logic [1:0] frame,
  input  logic [3:0] tile_id,
  input  logic       scan_en
);

  logic       started_q;
  logic [3:0] tile_id_q;
  logic       open_q;
  logic [5:0] last_q;
  logic [1:0] frame_q;

  beat_rules u_beats (
    .clk           (clk),
    .rst_n         (rst_n),
    .capture_rst_n (capture_rst_n),
    .stall         (stall),
    .valid         (valid),
    .beat          (beat),
    .frame         (frame)
  );

  assign open_q = u_beats.open_q;
  assign last_q = u_beats.last_q;
  assign frame_q = u_beats.frame_q;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    tile_id_q <= tile_id;
  end

  // tile number tied off, functional mode
  always_comb begin
    assume (tile_id < 4'(N_TILES));
    assume (!started_q || tile_id == tile_id_q);
    assume (!scan_en);
  end

endmodule
