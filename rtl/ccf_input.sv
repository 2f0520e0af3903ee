module ccf_input
  import ccf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                stall,
  input  logic                                stall_next,
  input  logic                                run,

  // bits 15:14 and 31:30 of every lane are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                        s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                s_axis_tvalid,
  output logic                                s_axis_tready,
  input  logic                                s_axis_tlast,

  output logic                                beat_valid,
  output logic                                beat_frame,
  output logic [5:0]                          beat_index,
  output logic [3:0][1:0][SAMPLE_W-1:0]       beat_sample,

  output logic                                frame_start,
  output logic                                frame_end,
  output logic                                framing_error,
  output logic                                input_at_boundary
);

  typedef enum logic [1:0] {
    NORMAL,
    INSERT,
    DISCARD
  } mode_t;

  mode_t                          mode_q;
  mode_t                          mode_next;
  logic [5:0]                     index_q;
  logic [5:0]                     index_next;
  logic                           frame_q;
  logic                           frame_next;
  logic                           ready_q;
  logic                           ready_next;
  logic                           accept;
  logic                           take;
  logic                           insert;
  logic                           last_index;
  logic                           control_enable;
  logic                           control_clk;
  logic                           valid_clk;
  logic                           data_clk;
  logic [3:0][1:0][SAMPLE_W-1:0]  sample_in;
  logic                           valid_q;
  logic                           beat_frame_q;
  logic [5:0]                     beat_index_q;
  logic [3:0][1:0][SAMPLE_W-1:0]  sample_q;
  logic                           frame_start_q;
  logic                           frame_end_q;
  logic                           framing_error_q;

  // beat acceptance
  assign accept = s_axis_tvalid && s_axis_tready;
  assign take = accept && (mode_q == NORMAL);
  assign insert = (mode_q == INSERT) && !stall;
  assign last_index = (index_q == 6'(BEATS - 1));

  // framing
  always_comb begin
    mode_next = mode_q;
    index_next = index_q;
    frame_next = frame_q;
    case (mode_q)
      NORMAL: begin
        if (accept) begin
          if (last_index) begin
            index_next = '0;
            frame_next = !frame_q;
            if (!s_axis_tlast) begin
              mode_next = DISCARD;
            end
          end else begin
            index_next = index_q + 6'd1;
            if (s_axis_tlast) begin
              mode_next = INSERT;
            end
          end
        end
      end
      INSERT: begin
        if (insert) begin
          if (last_index) begin
            index_next = '0;
            frame_next = !frame_q;
            mode_next = NORMAL;
          end else begin
            index_next = index_q + 6'd1;
          end
        end
      end
      default: begin
        if (accept && s_axis_tlast) begin
          mode_next = NORMAL;
        end
      end
    endcase
  end

  assign control_enable = accept || insert || !rst_n;

  ccf_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      mode_q <= NORMAL;
      index_q <= '0;
      frame_q <= 1'b0;
    end else begin
      mode_q <= mode_next;
      index_q <= index_next;
      frame_q <= frame_next;
    end
  end

  // ready for the next cycle
  always_comb begin
    ready_next = 1'b0;
    if (rst_n && !stall_next) begin
      case (mode_next)
        NORMAL: ready_next = run || (index_next != '0);
        DISCARD: ready_next = 1'b1;
        default: ready_next = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

  // The ready register falls one edge after the synchronized reset, so the reset masks the
  // port to keep a beat from being taken at the edge that clears the unit.
  assign s_axis_tready = ready_q && rst_n;

  // I0 register
  ccf_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (!stall || !rst_n),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    valid_q <= rst_n && (take || insert);
  end

  ccf_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (take || insert),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // inserted beats carry zero samples
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign sample_in[lane][0] = insert ? '0 : s_axis_tdata[32*lane +: SAMPLE_W];
    assign sample_in[lane][1] = insert ? '0 : s_axis_tdata[32*lane + 16 +: SAMPLE_W];
  end

  always_ff @(posedge data_clk) begin
    beat_frame_q <= frame_q;
    beat_index_q <= index_q;
    sample_q <= sample_in;
  end

  assign beat_valid = valid_q;
  assign beat_frame = beat_frame_q;
  assign beat_index = beat_index_q;
  assign beat_sample = sample_q;

  // events, one cycle after the beat
  always_ff @(posedge clk) begin
    frame_start_q <= rst_n && take && (index_q == '0);
    frame_end_q <= rst_n && (take || insert) && last_index;
    framing_error_q <= rst_n && take && (last_index != s_axis_tlast);
  end

  assign frame_start = frame_start_q;
  assign frame_end = frame_end_q;
  assign framing_error = framing_error_q;

  // no beat can be taken in a cycle that reports the boundary
  assign input_at_boundary = (mode_q == NORMAL) && (index_q == '0) && !ready_q;

  // a beat is taken only while the pipeline runs
  assert property (@(posedge clk) disable iff (!rst_n) !accept || !stall);

  // no beat is taken while zero beats are inserted
  assert property (@(posedge clk) disable iff (!rst_n) !accept || (mode_q != INSERT));

endmodule
