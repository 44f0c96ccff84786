// Turns a rate command (session, net rate in kb/s) into the slice's inverse
// rate. It reads the session's policy word, takes eff = min(floor(net * pct /
// 100), ceiling) with a bit-serial multiply (8 cycles) and a one-bit-per-cycle
// restoring divider (40 cycles), then divides K * 4096 by eff on the same
// divider and normalizes the quotient into {exp, man}. One update is in flight
// at a time, and it takes at most 125 cycles.
module rate_engine (
  input  logic        clk,
  input  logic        rst,

  // command
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [12:0] command_session,
  input  logic [31:0] command_net,

  // policy table read port
  output logic        policy_valid,
  output logic [12:0] policy_index,
  input  logic        policy_rvalid,
  input  logic [38:0] policy_data,

  // invalid policy word
  output logic        no_policy,

  // result to the update dispatch
  output logic        result_valid,
  input  logic        result_ready,
  output logic [12:0] result_session,
  output logic [3:0]  result_profile,
  output logic [13:0] result_inverse,
  output logic [31:0] result_effective
);

  // K * 4096 with K = 16 * 8 * 892.8e6 / 1000
  localparam logic [39:0] SCALED_K = 40'd468_084_326_400;
  localparam logic [25:0] PERCENT_DIVISOR = 26'd100;

  typedef enum logic [3:0] {
    IDLE,
    POLICY_REQUEST,
    POLICY_WAIT,
    MULTIPLY,
    DIVIDE_PERCENT,
    LIMIT,
    DIVIDE_INVERSE,
    NORMALIZE,
    SEND
  } state_t;

  state_t      state;

  logic [31:0] net;
  logic [25:0] ceiling;
  logic [7:0]  percent;

  logic [39:0] dividend;
  logic [25:0] remainder;
  logic [25:0] divisor;
  logic [5:0]  step;
  logic [26:0] shifted;
  // bit 26 is zero whenever the difference is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        quotient_bit;

  logic [4:0]  exponent;
  logic        limited;

  // divider step
  assign shifted      = {remainder, dividend[39]};
  assign trial        = {1'b0, shifted} - {2'b00, divisor};
  assign quotient_bit = !trial[27];

  // eff = min(floor(net * pct / 100), ceiling)
  assign limited = (dividend[39:26] != 14'd0) || (dividend[25:0] > ceiling);

  assign command_ready = (state == IDLE);
  assign policy_valid  = (state == POLICY_REQUEST);
  assign policy_index  = result_session;
  assign result_valid  = (state == SEND);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      no_policy <= 1'b0;
    end else begin
      no_policy <= 1'b0;
      case (state)
        IDLE: begin
          if (command_valid) begin
            state <= POLICY_REQUEST;
          end
        end

        POLICY_REQUEST: begin
          state <= POLICY_WAIT;
        end

        POLICY_WAIT: begin
          if (policy_rvalid) begin
            if (policy_data[38]) begin
              state <= MULTIPLY;
            end else begin
              state     <= IDLE;
              no_policy <= 1'b1;
            end
          end
        end

        MULTIPLY: begin
          if (step == 6'd7) begin
            state <= DIVIDE_PERCENT;
          end
        end

        DIVIDE_PERCENT: begin
          if (step == 6'd39) begin
            state <= LIMIT;
          end
        end

        LIMIT: begin
          if (limited ? (ceiling == 26'd0) : (dividend[25:0] == 26'd0)) begin
            state <= SEND;
          end else begin
            state <= DIVIDE_INVERSE;
          end
        end

        DIVIDE_INVERSE: begin
          if (step == 6'd39) begin
            state <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          if (dividend[38:9] == 30'd0 || dividend[38]) begin
            state <= SEND;
          end
        end

        SEND: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        result_session <= command_session;
        net            <= command_net;
      end

      POLICY_WAIT: begin
        if (policy_rvalid) begin
          ceiling        <= policy_data[25:0];
          percent        <= policy_data[33:26];
          result_profile <= policy_data[37:34];
        end
        dividend <= 40'd0;
        step     <= 6'd0;
      end

      // shift and add, percentage bits from the top
      MULTIPLY: begin
        dividend <= {dividend[38:0], 1'b0} + (percent[7] ? {8'd0, net} : 40'd0);
        percent  <= {percent[6:0], 1'b0};
        step     <= step + 6'd1;
        if (step == 6'd7) begin
          remainder <= 26'd0;
          divisor   <= PERCENT_DIVISOR;
          step      <= 6'd0;
        end
      end

      DIVIDE_PERCENT,
      DIVIDE_INVERSE: begin
        dividend  <= {dividend[38:0], quotient_bit};
        remainder <= quotient_bit ? trial[25:0] : shifted[25:0];
        step      <= step + 6'd1;
      end

      LIMIT: begin
        divisor          <= limited ? ceiling : dividend[25:0];
        result_effective <= {6'd0, limited ? ceiling : dividend[25:0]};
        result_inverse   <= {5'd31, 9'd511};
        dividend         <= SCALED_K;
        remainder        <= 26'd0;
        step             <= 6'd0;
        exponent         <= 5'd29;
      end

      // leading one shifted up to bit 38, exp = 29 - shifts
      NORMALIZE: begin
        if (dividend[38:9] == 30'd0) begin
          result_inverse <= {5'd0, 9'd1};
        end else if (dividend[38]) begin
          result_inverse <= {exponent, dividend[37:29]};
        end else begin
          dividend <= {dividend[38:0], 1'b0};
          exponent <= exponent - 5'd1;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
