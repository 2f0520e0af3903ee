module ccf_regs
  import ccf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        core_ack,
  output logic        core_ready,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  output logic        run,
  output logic [15:0] thr_s,
  output logic [15:0] thr_c,

  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        frame_done,
  input  logic        cluster_written,
  input  logic        framing_error,
  input  logic        input_at_boundary,
  input  logic        stall_q,

  output logic [7:0]  tbl_cal_en,
  output logic [3:0]  tbl_grid_en,
  output logic        tbl_we,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [27:0] tbl_cal_rdata,
  input  logic [31:0] tbl_grid_rdata
);

  // register word index
  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] THR_S = 3'd2;
  localparam logic [2:0] THR_C = 3'd3;
  localparam logic [2:0] FRAMES = 3'd4;
  localparam logic [2:0] CLUSTERS = 3'd5;
  localparam logic [2:0] STALL_CYCLES = 3'd6;
  localparam logic [2:0] FRAMING_ERRORS = 3'd7;

  // The bus side sees core_ready up to three hclk cycles late, so it can start an access on a
  // stale 1 just after a core reset. Holding core_ready low this long after the reset makes the
  // bus side end such an access with ERROR before the core could carry it out.
  localparam int READY_DELAY = 14;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE_ACCESS,
    TABLE_READ,
    TABLE_TAKE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        start;
  logic        idle;
  logic [2:0]  frames_in_flight;
  logic [3:0]  ready_count;
  logic        ready_wait;

  logic        hit_register;
  logic        hit_cal;
  logic        hit_grid;
  logic        register_writable;
  logic        grant;
  logic        command_error;
  logic        write_q;
  logic        error_q;
  logic        grant_q;
  logic        cal_q;
  logic [2:0]  index;
  logic [2:0]  bank;
  logic [31:0] command_wdata;

  logic        register_write;
  logic        write_ctrl;
  logic        write_thr_s;
  logic        write_thr_c;
  logic [15:0] thr_s_program;
  logic [15:0] thr_c_program;
  logic [31:0] frames;
  logic [31:0] clusters;
  logic [31:0] stall_cycles;
  logic [31:0] framing_errors;
  logic [31:0] register_rdata;
  logic [31:0] table_rdata;
  logic        response_load;

  logic        command_clk;
  logic        thr_s_clk;
  logic        thr_c_clk;
  logic        active_clk;
  logic        frames_clk;
  logic        clusters_clk;
  logic        stall_clk;
  logic        framing_clk;
  logic        flight_clk;
  logic        ready_clk;
  logic        response_clk;

  // request from the bus side
  ccf_sync_bit u_req_sync (
    .clk (clk),
    .d   (bus_req),
    .q   (req_sync)
  );

  // ready once the request has been seen low after reset
  assign ready_wait = (ready_count != 4'(READY_DELAY - 1));

  ccf_clock_gate u_ready_gate (
    .clk     (clk),
    .enable  (ready_wait || !rst_n),
    .scan_en (scan_en),
    .gclk    (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (!rst_n)
      ready_count <= '0;
    else
      ready_count <= ready_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_ready <= 1'b0;
    else if (!ready_wait && !req_sync)
      core_ready <= 1'b1;
  end

  // core idle
  ccf_clock_gate u_flight_gate (
    .clk     (clk),
    .enable  (frame_start || frame_done || !rst_n),
    .scan_en (scan_en),
    .gclk    (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (!rst_n)
      frames_in_flight <= '0;
    else
      frames_in_flight <= frames_in_flight + 3'(frame_start) - 3'(frame_done);
  end

  assign idle = !run && input_at_boundary && (frames_in_flight == 3'd0);

  // command capture, the only registers that take the bus side's command
  assign start = (state == IDLE) && core_ready && req_sync;
  assign hit_register = (bus_addr[15:5] == 11'd0);
  assign hit_cal = (bus_addr[15:11] == 5'b00010);
  assign hit_grid = (bus_addr[15:12] == 4'b0010);
  assign register_writable = (bus_addr[4:2] == CTRL) || (bus_addr[4:2] == THR_S) || (bus_addr[4:2] == THR_C);
  assign grant = (hit_cal || hit_grid) && idle;
  assign command_error = !(hit_register && (register_writable || !bus_write)) && !grant;

  ccf_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_q <= bus_write;
    error_q <= command_error;
    grant_q <= grant;
    cal_q <= hit_cal;
    index <= bus_addr[4:2];
    bank <= hit_cal ? bus_addr[10:8] : {1'b0, bus_addr[7], bus_addr[2]};
    tbl_addr <= hit_cal ? {2'b00, bus_addr[7:2]} : {bus_addr[11:8], bus_addr[6:3]};
    command_wdata <= bus_wdata;
  end

  assign tbl_wdata = command_wdata;

  // command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start)
            state <= EXECUTE;
        end
        EXECUTE: begin
          if (grant_q)
            state <= TABLE_ACCESS;
          else begin
            state <= ACKNOWLEDGE;
            core_ack <= 1'b1;
          end
        end
        TABLE_ACCESS:
          state <= TABLE_READ;
        TABLE_READ:
          state <= TABLE_TAKE;
        TABLE_TAKE: begin
          state <= ACKNOWLEDGE;
          core_ack <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // table port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_cal_en <= '0;
      tbl_grid_en <= '0;
      tbl_we <= 1'b0;
    end
    else begin
      tbl_cal_en <= '0;
      tbl_grid_en <= '0;
      tbl_we <= (state == EXECUTE) && grant_q && write_q;
      if ((state == EXECUTE) && grant_q && cal_q)
        tbl_cal_en[bank] <= 1'b1;
      if ((state == EXECUTE) && grant_q && !cal_q)
        tbl_grid_en[bank[1:0]] <= 1'b1;
    end
  end

  // control and thresholds
  assign register_write = (state == EXECUTE) && write_q && !error_q && !grant_q;
  assign write_ctrl = register_write && (index == CTRL);
  assign write_thr_s = register_write && (index == THR_S);
  assign write_thr_c = register_write && (index == THR_C);

  always_ff @(posedge clk) begin
    if (!rst_n)
      run <= 1'b0;
    else if (write_ctrl)
      run <= command_wdata[0];
  end

  ccf_clock_gate u_thr_s_gate (
    .clk     (clk),
    .enable  (write_thr_s || !rst_n),
    .scan_en (scan_en),
    .gclk    (thr_s_clk)
  );

  always_ff @(posedge thr_s_clk) begin
    if (!rst_n)
      thr_s_program <= '0;
    else
      thr_s_program <= command_wdata[15:0];
  end

  ccf_clock_gate u_thr_c_gate (
    .clk     (clk),
    .enable  (write_thr_c || !rst_n),
    .scan_en (scan_en),
    .gclk    (thr_c_clk)
  );

  always_ff @(posedge thr_c_clk) begin
    if (!rst_n)
      thr_c_program <= '0;
    else
      thr_c_program <= command_wdata[15:0];
  end

  // active pair, taken with beat 0
  ccf_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (frame_start || !rst_n),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      thr_s <= '0;
      thr_c <= '0;
    end
    else begin
      thr_s <= thr_s_program;
      thr_c <= thr_c_program;
    end
  end

  // counters
  ccf_clock_gate u_frames_gate (
    .clk     (clk),
    .enable  (frame_end || !rst_n),
    .scan_en (scan_en),
    .gclk    (frames_clk)
  );

  always_ff @(posedge frames_clk) begin
    if (!rst_n)
      frames <= '0;
    else
      frames <= frames + 32'd1;
  end

  ccf_clock_gate u_clusters_gate (
    .clk     (clk),
    .enable  (cluster_written || !rst_n),
    .scan_en (scan_en),
    .gclk    (clusters_clk)
  );

  always_ff @(posedge clusters_clk) begin
    if (!rst_n)
      clusters <= '0;
    else
      clusters <= clusters + 32'd1;
  end

  ccf_clock_gate u_stall_gate (
    .clk     (clk),
    .enable  (stall_q || !rst_n),
    .scan_en (scan_en),
    .gclk    (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (!rst_n)
      stall_cycles <= '0;
    else
      stall_cycles <= stall_cycles + 32'd1;
  end

  ccf_clock_gate u_framing_gate (
    .clk     (clk),
    .enable  (framing_error || !rst_n),
    .scan_en (scan_en),
    .gclk    (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    if (!rst_n)
      framing_errors <= '0;
    else
      framing_errors <= framing_errors + 32'd1;
  end

  // read data
  always_comb begin
    case (index)
      CTRL:
        register_rdata = {31'd0, run};
      STATUS:
        register_rdata = {16'd0, 8'(N_TILES), 5'd0, stall_q, idle, run};
      THR_S:
        register_rdata = {16'd0, thr_s_program};
      THR_C:
        register_rdata = {16'd0, thr_c_program};
      FRAMES:
        register_rdata = frames;
      CLUSTERS:
        register_rdata = clusters;
      STALL_CYCLES:
        register_rdata = stall_cycles;
      FRAMING_ERRORS:
        register_rdata = framing_errors;
    endcase
  end

  assign table_rdata = cal_q ? {4'd0, tbl_cal_rdata} : tbl_grid_rdata;

  // response, held through a core reset
  assign response_load = rst_n && (((state == EXECUTE) && !grant_q) || (state == TABLE_TAKE));

  ccf_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (response_load),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_rdata <= grant_q ? table_rdata : register_rdata;
    rsp_error <= error_q;
  end

  // handshake checks
  request_after_release: assert property (@(posedge clk)
    !(rst_n && $past(rst_n) && req_sync && !$past(req_sync)) || !core_ack);

  ack_held: assert property (@(posedge clk)
    !(rst_n && $past(rst_n && core_ack && req_sync)) || core_ack);

  command_stable: assert property (@(posedge clk)
    !(rst_n && $past(rst_n) && (req_sync || core_ack) && $past(req_sync || core_ack)) ||
    {bus_write, bus_addr, bus_wdata} == $past({bus_write, bus_addr, bus_wdata}));

  // table port checks
  table_one_hot: assert property (@(posedge clk)
    !rst_n || $countones({tbl_cal_en, tbl_grid_en}) <= 1);

  table_only_idle: assert property (@(posedge clk)
    !rst_n || !(|{tbl_cal_en, tbl_grid_en}) || idle);

  table_write_enabled: assert property (@(posedge clk)
    !rst_n || !tbl_we || (|{tbl_cal_en, tbl_grid_en}));

  flight_bounds: assert property (@(posedge clk)
    !rst_n ||
    (!(frame_done && !frame_start && (frames_in_flight == 3'd0)) &&
     !(frame_start && !frame_done && (frames_in_flight == 3'd7))));

endmodule
