// output framing and the stall, seen at the ports
module ccf_frame_checker #(
  parameter int STALL_BOUND = 1024
) (
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tlast,
  output int          failures
);

  logic [2:0] reset_history = '0;
  int frame_number = 0;
  int word_in_frame = 0;
  int blocked = 0;

  initial failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("ERROR %0.3f ns %m: %s", $realtime, message);
  endfunction

  always @(posedge sample_clk) begin
    reset_history <= {reset_history[1:0], rst_n};

    // frames are numbered from 0 once the core reset reaches the port
    if (!reset_history[2]) begin
      frame_number <= 0;
      word_in_frame <= 0;
    end else if (armed && m_axis_tvalid && m_axis_tready) begin
      assert (m_axis_tdata[63:49] == '0)
      else fail($sformatf("word %h sets bits 63:49", m_axis_tdata));
      assert (m_axis_tdata[47:40] == frame_number[7:0])
      else fail($sformatf("word %h carries frame %0d, frame %0d is due", m_axis_tdata, m_axis_tdata[47:40], frame_number[7:0]));
      if (m_axis_tdata[48]) begin
        assert (word_in_frame == 0 && m_axis_tlast && m_axis_tdata[39:0] == '0)
        else fail($sformatf("empty word %h is not a frame of its own (word %0d, tlast %0b)", m_axis_tdata, word_in_frame, m_axis_tlast));
      end
      if (m_axis_tlast) begin
        frame_number <= frame_number + 1;
        word_in_frame <= 0;
      end else begin
        word_in_frame <= word_in_frame + 1;
      end
    end

    // a blocked output stops the input once the fifo has filled, within a few frames
    if (!rst_n || m_axis_tready || !s_axis_tvalid)
      blocked <= 0;
    else
      blocked <= blocked + 1;
    if (armed && rst_n && blocked >= STALL_BOUND)
      assert (!s_axis_tready)
      else fail($sformatf("beat accepted after the output was blocked for %0d cycles", blocked));
  end

endmodule
