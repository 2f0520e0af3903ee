module ccf_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         word_valid,
  input  logic [48:0]  word_data,
  input  logic         word_last,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  output logic         stall_next,
  output logic         frame_done,
  output logic         cluster_written
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][49:0]  entry_q;
  logic [2:0]              write_pointer_q;
  logic [2:0]              read_pointer_q;
  logic [3:0]              count_q;
  logic                    write;
  logic                    load;
  logic                    pop;
  logic                    pointer_clk;
  logic                    out_control_clk;
  logic                    out_data_clk;
  logic [49:0]             head;
  logic                    out_valid_q;
  logic                    out_last_q;
  logic [48:0]             out_data_q;
  logic                    frame_done_q;
  logic                    cluster_written_q;

  // the correction hands over a word only while the pipeline runs
  assign write = word_valid && !stall;
  assign load = m_axis_tready || !out_valid_q;
  assign pop = load && (count_q != '0);

  // FIFO words
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [49:0]  word_q;

    ccf_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && (write_pointer_q == 3'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {word_last, word_data};
    end

    assign entry_q[index] = word_q;
  end

  // pointers and occupancy
  ccf_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (write || pop || !rst_n),
    .scan_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + 4'(write) - 4'(pop);
    end
  end

  // one more word can arrive in the cycle in which the stall rises
  assign stall_next = (count_q >= 4'd7);

  // m_axis register, enabled by m_axis_tready without a register in between
  assign head = entry_q[read_pointer_q];

  ccf_clock_gate u_out_control_gate (
    .clk     (clk),
    .enable  (load || !rst_n),
    .scan_en (scan_en),
    .gclk    (out_control_clk)
  );

  always_ff @(posedge out_control_clk) begin
    out_valid_q <= rst_n && (count_q != '0);
    out_last_q <= rst_n && (count_q != '0) && head[49];
  end

  ccf_clock_gate u_out_data_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_data_q <= head[48:0];
  end

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tlast = out_last_q;
  assign m_axis_tdata = {15'd0, out_data_q};

  // events for the counters
  always_ff @(posedge clk) begin
    frame_done_q <= rst_n && write && word_last;
    cluster_written_q <= rst_n && write && !word_data[48];
  end

  assign frame_done = frame_done_q;
  assign cluster_written = cluster_written_q;

  // FIFO bound
  assert property (@(posedge clk) disable iff (!rst_n) count_q <= 4'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !write || (count_q != 4'(DEPTH)));

endmodule
