module ccf_tile_record
  import ccf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     stall,

  input  logic                     load,
  input  logic [3:0][RECORD_W-3:0] slot_data,
  input  logic [3:0]               slot_valid,
  input  logic                     empty,

  output logic                     clu_valid,
  input  logic                     clu_ready,
  output logic [RECORD_W-1:0]      clu_data
);

  logic                     buffer_enable;
  logic                     buffer_clk;
  logic [3:0][RECORD_W-3:0] buffer;
  logic                     buffer_empty;
  logic                     control_enable;
  logic                     control_clk;
  logic [3:0]               pending;
  logic [3:0]               first;
  logic [RECORD_W-3:0]      selected;
  logic                     last;
  logic                     send;
  logic                     moved;
  logic                     output_clk;

  // record buffer (P3)
  assign buffer_enable = load && !stall;

  ccf_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (buffer_enable),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= slot_data;
    buffer_empty <= empty;
  end

  // next record
  assign first[0] = pending[0];
  assign first[1] = pending[1] && !pending[0];
  assign first[2] = pending[2] && !(|pending[1:0]);
  assign first[3] = pending[3] && !(|pending[2:0]);

  always_comb begin
    selected = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (first[slot]) begin
        selected = selected | buffer[slot];
      end
    end
  end

  assign last = (pending & ~first) == 4'd0;
  assign moved = clu_valid && clu_ready;
  assign send = (|pending) && (!clu_valid || clu_ready) && !stall;

  // handshake
  assign control_enable = !stall || !rst_n;

  ccf_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      clu_valid <= 1'b0;
    end else begin
      if (buffer_enable) begin
        pending <= slot_valid;
      end else if (send) begin
        pending <= pending & ~first;
      end
      if (send) begin
        clu_valid <= 1'b1;
      end else if (moved) begin
        clu_valid <= 1'b0;
      end
    end
  end

  ccf_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    clu_data <= {last, buffer_empty, selected};
  end

  // checks start after the first reset, so the flag alone has an initial value
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // a record holds until it moves
  record_holds: assert property (@(posedge clk)
    !$past(reset_seen && rst_n && clu_valid && !(clu_ready && !stall)) ||
    (clu_valid && clu_data == $past(clu_data)));

  // the next frame's records find the buffer collected
  no_overwrite: assert property (@(posedge clk)
    !(reset_seen && rst_n && buffer_enable) || pending == 4'd0);

  // stall freezes the buffer and the output
  stall_holds_record: assert property (@(posedge clk)
    !$past(reset_seen && stall && rst_n) ||
    (clu_valid == $past(clu_valid) && clu_data == $past(clu_data) && pending == $past(pending) &&
     buffer == $past(buffer) && buffer_empty == $past(buffer_empty)));

endmodule
