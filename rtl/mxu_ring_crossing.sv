// Register ring clock crossing

module mxu_ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        reply_close,
  output logic        crossing_idle,
  output logic [1:0]  reply_code,
  output logic [31:0] reply_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_pin_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_code
);

  localparam logic [1:0] CODE_NO_CORE = 2'd1;

  // ring side
  logic        request;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        acknowledge_synced;

  // core side
  logic        request_synced;
  logic        ring_running;
  logic        armed;
  logic        busy;
  logic        withdrawn;
  logic        take;
  logic        complete;
  logic        acknowledge;
  logic [1:0]  answer_code;
  logic [31:0] answer_data;

  // Drop the request when it is answered or when its slot closes. The core
  // side never acknowledges a request that was dropped before it finished.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (request_valid) begin
      request <= 1'b1;
    end else if (acknowledge_synced || reply_close) begin
      request <= 1'b0;
    end
  end

  // held request
  always_ff @(posedge ring_clk) begin
    if (request_valid) begin
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  // reply capture
  always_ff @(posedge ring_clk) begin
    if (request_valid) begin
      reply_code <= CODE_NO_CORE;
      reply_data <= 32'h0;
    end else if (acknowledge_synced) begin
      reply_code <= answer_code;
      if (!held_write) begin
        reply_data <= answer_data;
      end
    end
  end

  assign crossing_idle = !request && !acknowledge_synced;

  // Leave both handshake synchronizers without reset, so that each side sees
  // the other's true level as soon as its own reset ends.
  mxu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  mxu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  // The ring node runs from its power-up state until its synchronized reset
  // acts, two ring edges after the pin falls, and may raise a request in that
  // time. The core side therefore clears armed at every edge at which the ring
  // reset pin, seen through a synchronizer of its own, is low. The take at the
  // first such edge still uses armed as it was, so a request raised within
  // one core period plus the crossing's 1.0 ns bound of the pin's fall may be
  // taken; one raised later is not.
  mxu_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_rst_pin_n),
    .q     (ring_running)
  );

  // Take a request only after the request level has been seen low since the
  // core reset and since the ring reset pin rose, so that a request pending
  // when either reset ends is never executed.
  assign take = armed && request_synced && !busy && !acknowledge;
  assign complete = busy && reg_done && request_synced && !withdrawn;

  // core handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      if (!ring_running) begin
        armed <= 1'b0;
      end else if (!request_synced) begin
        armed <= 1'b1;
      end
      if (take) begin
        busy <= 1'b1;
      end else if (reg_done) begin
        busy <= 1'b0;
      end
      if (complete) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
      reg_req <= take;
    end
  end

  // withdrawn request
  always_ff @(posedge core_clk) begin
    if (take) begin
      withdrawn <= 1'b0;
    end else if (!request_synced) begin
      withdrawn <= 1'b1;
    end
  end

  // request capture
  always_ff @(posedge core_clk) begin
    if (take) begin
      reg_write <= held_write;
      reg_addr <= held_address;
      reg_wdata <= held_data;
    end
  end

  // held answer
  always_ff @(posedge core_clk) begin
    if (complete) begin
      answer_code <= reg_code;
      answer_data <= reg_rdata;
    end
  end

endmodule
