module ccf_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hresetn_raw,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        core_ack,
  input  logic        core_ready,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  typedef enum logic [2:0] {
    IDLE,
    ADDRESS,
    WAIT_ACK,
    RELEASE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic   ack_sync;
  logic   ready_sync;
  logic   take;
  logic   take_q;
  logic   size_ok;
  logic   legal;
  logic   error;
  logic   wdata_load;
  logic   response_load;
  logic   command_clk;
  logic   wdata_clk;
  logic   response_clk;

  // handshake from the core
  ccf_sync_bit u_ack_sync (
    .clk (hclk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  ccf_sync_bit u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // address phase
  assign take = hsel && htrans[1] && hready && hresetn_raw;

  ccf_clock_gate u_command_gate (
    .clk     (hclk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    size_ok <= (hsize == 3'b010);
    bus_write <= hwrite;
    bus_addr <= haddr;
  end

  assign legal = size_ok && (bus_addr[1:0] == 2'b00);

  // transfer control
  always_ff @(posedge hclk) begin
    take_q <= take;
  end

  // The synchronized reset starts and ends up to two cycles after the raw one. A transfer
  // taken once the raw reset has ended waits in ADDRESS until the synchronized one ends.
  // While the raw reset is low no transfer is taken, and one still in ADDRESS is dropped,
  // because a master in reset no longer drives its write data.
  always_comb begin
    state_next = state;
    if (!hresetn) begin
      if (take || ((state == ADDRESS) && take_q && hresetn_raw))
        state_next = ADDRESS;
      else
        state_next = IDLE;
    end
    else begin
      case (state)
        IDLE,
        ERROR_LAST: begin
          if (take)
            state_next = ADDRESS;
          else
            state_next = IDLE;
        end
        ADDRESS: begin
          if (!hresetn_raw)
            state_next = IDLE;
          else if (!legal || !ready_sync)
            state_next = ERROR_FIRST;
          else
            state_next = WAIT_ACK;
        end
        WAIT_ACK: begin
          if (ack_sync || !ready_sync)
            state_next = RELEASE;
        end
        RELEASE: begin
          if (!ack_sync && error)
            state_next = ERROR_FIRST;
          else if (!ack_sync)
            state_next = IDLE;
        end
        ERROR_FIRST:
          state_next = ERROR_LAST;
        default:
          state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    state <= state_next;
  end

  // the request is a flop of its own because it crosses to clk
  always_ff @(posedge hclk) begin
    if (!hresetn)
      bus_req <= 1'b0;
    else
      bus_req <= (state_next == WAIT_ACK);
  end

  assign hreadyout = (state == IDLE) || (state == ERROR_LAST);
  assign hresp = (state == ERROR_FIRST) || (state == ERROR_LAST);

  // write data, valid in the first data phase cycle
  assign wdata_load = (state == ADDRESS) && bus_write && hresetn_raw;

  ccf_clock_gate u_wdata_gate (
    .clk     (hclk),
    .enable  (wdata_load),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bus_wdata <= hwdata;
  end

  // response, or an error when the core went into reset first
  assign response_load = (state == WAIT_ACK) && (ack_sync || !ready_sync);

  ccf_clock_gate u_response_gate (
    .clk     (hclk),
    .enable  (response_load),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    hrdata <= rsp_rdata;
    error <= !ack_sync || rsp_error;
  end

  // handshake checks
  request_held: assert property (@(posedge hclk)
    !(hresetn && $past(hresetn && bus_req && !ack_sync && ready_sync)) || bus_req);

  command_at_rest: assert property (@(posedge hclk)
    !(take || wdata_load) || (!bus_req && !ack_sync));

  command_stable: assert property (@(posedge hclk)
    !(hresetn && $past(hresetn && (bus_req || ack_sync))) ||
    {bus_write, bus_addr, bus_wdata} == $past({bus_write, bus_addr, bus_wdata}));

endmodule
