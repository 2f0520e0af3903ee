module ccf_collect
  import ccf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               stall_central,
  input  logic                               stall_east,

  input  logic [N_TILES-1:0]                 clu_valid,
  output logic [N_TILES-1:0]                 clu_ready,
  input  logic [N_TILES-1:0][RECORD_W-1:0]   clu_data,

  output logic                               cluster_valid,
  output logic [SUM_W-1:7]                   cluster_s_sum,
  output logic [SUM_W-1:7]                   cluster_c_sum,
  output logic [3:0]                         cluster_row,
  output logic [3:0]                         cluster_col,
  output logic [7:0]                         cluster_frame,
  output logic                               cluster_empty,
  output logic                               cluster_last
);

  localparam int LAST_ROW = TILE_ROWS - 1;

  // queue entry: S sum 19:7, C sum 19:7, seed column, seed row, empty, last
  localparam int ENTRY_W = 32;

  logic [3:0]                  column_pop;
  logic [3:0][1:0]             column_count;
  logic [3:0][ENTRY_W-1:0]     column_head;
  logic [3:0][1:0]             column_head_row;

  // C1: one collector per tile column, tiles taken in row order
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [TILE_ROWS-1:0]                 tile_valid;
    logic [TILE_ROWS-1:0][RECORD_W-1:0]   tile_data;
    logic [1:0]                           row_q;
    logic [1:0]                           row_next;
    logic [TILE_ROWS-1:0]                 ready_q;
    logic [TILE_ROWS-1:0]                 ready_next;
    logic [1:0]                           count_q;
    logic [1:0]                           count_next;
    logic [1:0][ENTRY_W-1:0]              entry_q;
    logic [1:0][1:0]                      entry_row_q;
    // bits 6:0 of each sum lie below the grid weights
    /* verilator lint_off UNUSEDSIGNAL */
    logic [RECORD_W-1:0]                  record;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [ENTRY_W-1:0]                   incoming;
    logic                                 push;
    logic                                 pop;
    logic                                 load_first;
    logic                                 load_second;
    logic                                 control_clk;
    logic                                 first_clk;
    logic                                 second_clk;

    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
      assign tile_valid[row] = clu_valid[4*row + column];
      assign tile_data[row] = clu_data[4*row + column];
      assign clu_ready[4*row + column] = ready_q[row];
    end

    assign record = tile_data[row_q];
    assign incoming = {record[45:40], record[39:27], record[19:7]};
    assign push = |(tile_valid & ready_q) && !stall_central;
    assign pop = column_pop[column];

    always_comb begin
      row_next = row_q;
      if (push && record[45]) begin
        if (row_q == 2'(LAST_ROW)) begin
          row_next = '0;
        end else begin
          row_next = row_q + 2'd1;
        end
      end
    end

    assign count_next = count_q + 2'(push) - 2'(pop);

    // ready is a register, so it is raised only with room for one more record
    always_comb begin
      for (int row = 0; row < TILE_ROWS; row++) begin
        ready_next[row] = rst_n && (row_next == 2'(row)) && (count_next != 2'd2);
      end
    end

    ccf_clock_gate u_control_gate (
      .clk     (clk),
      .enable  (!stall_central || !rst_n),
      .scan_en (scan_en),
      .gclk    (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        row_q <= '0;
        count_q <= '0;
      end else begin
        row_q <= row_next;
        count_q <= count_next;
      end
      ready_q <= ready_next;
    end

    // two-entry queue, the head in entry 0
    assign load_first = (push && ((count_q == 2'd0) || ((count_q == 2'd1) && pop))) || (pop && (count_q == 2'd2));
    assign load_second = push && (count_q == 2'd1) && !pop;

    ccf_clock_gate u_first_gate (
      .clk     (clk),
      .enable  (load_first),
      .scan_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
      if (count_q == 2'd2) begin
        entry_q[0] <= entry_q[1];
        entry_row_q[0] <= entry_row_q[1];
      end else begin
        entry_q[0] <= incoming;
        entry_row_q[0] <= row_q;
      end
    end

    ccf_clock_gate u_second_gate (
      .clk     (clk),
      .enable  (load_second),
      .scan_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      entry_q[1] <= incoming;
      entry_row_q[1] <= row_q;
    end

    assign column_count[column] = count_q;
    assign column_head[column] = entry_q[0];
    assign column_head_row[column] = entry_row_q[0];

    // no record is overwritten or taken from an empty queue
    assert property (@(posedge clk) disable iff (!rst_n) !push || (count_q != 2'd2));
    assert property (@(posedge clk) disable iff (!rst_n) !pop || (count_q != 2'd0));
    assert property (@(posedge clk) disable iff (!rst_n) (ready_q & (ready_q - 1'b1)) == '0);
  end

  // C2: columns in turn, so tiles in order 0 to N_TILES - 1
  logic [1:0]                column_q;
  logic [1:0]                row_q;
  logic [ENTRY_W-1:0]        head;
  logic                      take;
  logic                      head_empty;
  logic                      head_last;
  logic                      tile_end;
  logic                      frame_end;
  logic                      cluster_in;
  logic                      held_valid_q;
  logic                      held_final_q;
  logic                      held_valid_next;
  logic                      held_final_next;
  logic [SUM_W-1:7]          held_s_q;
  logic [SUM_W-1:7]          held_c_q;
  logic [3:0]                held_row_q;
  logic [3:0]                held_col_q;
  logic [7:0]                frame_q;
  logic                      emit;
  logic                      emit_last;
  logic                      emit_empty;
  logic                      out_valid_q;
  logic [SUM_W-1:7]          out_s_q;
  logic [SUM_W-1:7]          out_c_q;
  logic [3:0]                out_row_q;
  logic [3:0]                out_col_q;
  logic [7:0]                out_frame_q;
  logic                      out_empty_q;
  logic                      out_last_q;
  logic                      control_clk;
  logic                      held_clk;
  logic                      out_clk;

  assign head = column_head[column_q];
  assign head_empty = head[30];
  assign head_last = head[31];
  assign take = (column_count[column_q] != 2'd0) && !stall_east;

  always_comb begin
    column_pop = '0;
    column_pop[column_q] = take;
  end

  assign tile_end = take && head_last;
  assign frame_end = tile_end && (column_q == 2'd3) && (row_q == 2'(LAST_ROW));
  assign cluster_in = take && !head_empty;

  // one record is held back so that the frame's last word can carry tlast
  always_comb begin
    emit = 1'b0;
    emit_last = 1'b0;
    emit_empty = 1'b0;
    held_valid_next = held_valid_q;
    held_final_next = held_final_q;
    if (held_valid_q && held_final_q) begin
      emit = 1'b1;
      emit_last = 1'b1;
      held_valid_next = cluster_in;
      held_final_next = frame_end;
    end else if (cluster_in) begin
      emit = held_valid_q;
      held_valid_next = 1'b1;
      held_final_next = frame_end;
    end else if (frame_end) begin
      emit = 1'b1;
      emit_last = 1'b1;
      emit_empty = !held_valid_q;
      held_valid_next = 1'b0;
      held_final_next = 1'b0;
    end
  end

  ccf_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (!stall_east || !rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      column_q <= '0;
      row_q <= '0;
      held_valid_q <= 1'b0;
      held_final_q <= 1'b0;
      frame_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (tile_end) begin
        column_q <= column_q + 2'd1;
      end
      if (tile_end && (column_q == 2'd3)) begin
        if (row_q == 2'(LAST_ROW)) begin
          row_q <= '0;
        end else begin
          row_q <= row_q + 2'd1;
        end
      end
      held_valid_q <= held_valid_next;
      held_final_q <= held_final_next;
      if (emit && emit_last) begin
        frame_q <= frame_q + 8'd1;
      end
      out_valid_q <= emit;
    end
  end

  ccf_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (cluster_in),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_s_q <= head[12:0];
    held_c_q <= head[25:13];
    held_row_q <= {row_q, head[29:28]};
    held_col_q <= {column_q, head[27:26]};
  end

  ccf_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (emit && !stall_east),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (emit_empty) begin
      out_s_q <= '0;
      out_c_q <= '0;
      out_row_q <= '0;
      out_col_q <= '0;
    end else begin
      out_s_q <= held_s_q;
      out_c_q <= held_c_q;
      out_row_q <= held_row_q;
      out_col_q <= held_col_q;
    end
    out_frame_q <= frame_q;
    out_empty_q <= emit_empty;
    out_last_q <= emit_last;
  end

  assign cluster_valid = out_valid_q;
  assign cluster_s_sum = out_s_q;
  assign cluster_c_sum = out_c_q;
  assign cluster_row = out_row_q;
  assign cluster_col = out_col_q;
  assign cluster_frame = out_frame_q;
  assign cluster_empty = out_empty_q;
  assign cluster_last = out_last_q;

  // one record a cycle, from the tile in turn
  assert property (@(posedge clk) disable iff (!rst_n) (column_pop & (column_pop - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !take || (column_head_row[column_q] == row_q));
  assert property (@(posedge clk) disable iff (!rst_n) !take || !head_empty || head_last);
  assert property (@(posedge clk) disable iff (!rst_n) !(held_valid_q && held_final_q && frame_end));

endmodule
