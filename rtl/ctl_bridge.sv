// Register port bridge between ctl_clk and core_clk. A request is held in ctl
// registers and crosses by a four-phase level handshake, with request and
// acknowledge idle at 0 and each passing a bit_sync. Address, write data and
// the response cross as held data qualified by those levels. Each side's reset
// state is synchronized into the other, and every request gets exactly one
// answer: the access result, or a refusal with reg_err.
//
// Core reset: the core drives core_down from its reset until four cycles after
// it, long enough for the ctl side to sample it. A new request is held in the
// ctl side for three cycles (the latency of that path) and refused there if
// core_down is seen, so a request raised during a core reset is never sent.
// A request already sent is answered by the core side itself: an access not
// yet committed is dropped and refused, during the reset and afterwards until
// the core has seen the request low. The acknowledge and response registers
// are not reset, so an access committed just before the reset completes
// normally and is never refused.
//
// core_rst asserts at any point of the cycle and reaches each flop at its own
// time, so start, refuse and commit are decoded from flops alone. The reset
// ends an access by clearing busy and armed, and a commit falls at the same
// edge as the register block's and the policy table's action on the access.
//
// Ctl reset: the synchronized reset asserts with the pin, so it holds reg_ack
// at 0 at once, and the request and the ctl state clear at the next edge.
// ctl_rst crosses into the core domain beside the request level. The core
// abandons an access it has not committed and clears its acknowledge, so a
// write is done at most once. The ctl side takes a new request only after
// reg_req has been seen low, so a request held across the reset is not
// replayed, and only with the acknowledge back at 0.
module ctl_bridge (
  // ctl domain
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    CTL_IDLE,
    CTL_SETTLE,
    CTL_PENDING
  } ctl_state_t;

  // ctl side
  ctl_state_t  ctl_state;
  logic        request;
  logic        request_low_seen;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;
  logic        acknowledge_ctl;
  logic        core_down_ctl;
  logic [1:0]  settle_count;
  logic        ack_pulse;
  logic        err_flag;
  logic        take;

  // core side
  logic        request_core;
  logic        ctl_down_core;
  logic        armed;
  logic        core_down;
  logic [1:0]  down_count;
  logic        busy;
  logic        acknowledge;
  logic        commit;
  logic        refuse;
  logic        start;
  logic        withdraw;
  logic        response_error;
  logic [31:0] response_rdata;

  // ctl side

  bit_sync u_acknowledge_sync (
    .clk      (ctl_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_ctl)
  );

  bit_sync u_core_down_sync (
    .clk      (ctl_clk),
    .data_in  (core_down),
    .data_out (core_down_ctl)
  );

  assign take = !ctl_rst && (ctl_state == CTL_IDLE) && reg_req && request_low_seen && !acknowledge_ctl;

  // No reset: a reg_req held high across a ctl reset must be seen low before
  // it is taken again.
  always_ff @(posedge ctl_clk) begin
    if (take) begin
      request_low_seen <= 1'b0;
    end else if (!reg_req) begin
      request_low_seen <= 1'b1;
    end
  end

  // request hold registers, not reset so they stay put under a ctl reset
  always_ff @(posedge ctl_clk) begin
    if (take) begin
      hold_write   <= reg_we;
      hold_address <= reg_addr;
      hold_wdata   <= reg_wdata;
    end
  end

  // handshake
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ctl_state    <= CTL_IDLE;
      settle_count <= 2'd0;
      request      <= 1'b0;
      ack_pulse    <= 1'b0;
      err_flag     <= 1'b0;
      reg_rdata    <= 32'd0;
    end else begin
      ack_pulse <= 1'b0;
      err_flag  <= 1'b0;
      reg_rdata <= 32'd0;
      case (ctl_state)
        CTL_IDLE: begin
          settle_count <= 2'd0;
          if (take) begin
            ctl_state <= CTL_SETTLE;
          end
        end

        // wait out the core_down path while the held data settles
        CTL_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (core_down_ctl) begin
            ctl_state <= CTL_IDLE;
            ack_pulse <= 1'b1;
            err_flag  <= 1'b1;
          end else if (settle_count == 2'd2) begin
            ctl_state <= CTL_PENDING;
            request   <= 1'b1;
          end
        end

        CTL_PENDING: begin
          if (acknowledge_ctl) begin
            ctl_state <= CTL_IDLE;
            request   <= 1'b0;
            ack_pulse <= 1'b1;
            err_flag  <= response_error;
            reg_rdata <= response_rdata;
          end
        end

        default: begin
          ctl_state <= CTL_IDLE;
          request   <= 1'b0;
        end
      endcase
    end
  end

  // ctl_rst asserts asynchronously, so it drops the acknowledge the moment
  // ctl_rst_n is asserted, before any edge clears ack_pulse.
  assign reg_ack = ack_pulse && !ctl_rst;
  assign reg_err = err_flag && !ctl_rst;

  // core side

  bit_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_core)
  );

  bit_sync u_ctl_down_sync (
    .clk      (core_clk),
    .data_in  (ctl_rst),
    .data_out (ctl_down_core)
  );

  assign start    = armed && !busy && !acknowledge && request_core && !ctl_down_core;
  assign refuse   = !armed && !busy && !acknowledge && request_core;
  assign withdraw = !request_core || ctl_down_core;
  assign commit   = busy && access_done;

  // armed once the request has been seen low after a core reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed <= 1'b0;
    end else if (!request_core) begin
      armed <= 1'b1;
    end
  end

  // core_down lasts four cycles past the reset, so a ctl edge always samples it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_down  <= 1'b1;
      down_count <= 2'd3;
    end else if (down_count != 2'd0) begin
      down_count <= down_count - 2'd1;
    end else begin
      core_down <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (commit || withdraw) begin
      busy <= 1'b0;
    end
  end

  // Not reset: the acknowledge works through a core reset, answering with a
  // refusal, and returns to 0 only when the request does.
  always_ff @(posedge core_clk) begin
    acknowledge <= request_core && (acknowledge || commit || refuse);
  end

  always_ff @(posedge core_clk) begin
    if (commit) begin
      response_error <= access_error;
      response_rdata <= access_rdata;
    end else if (refuse) begin
      response_error <= 1'b1;
      response_rdata <= 32'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      access_write   <= hold_write;
      access_address <= hold_address;
      access_wdata   <= hold_wdata;
    end
  end

  assign access_valid = busy;

endmodule
