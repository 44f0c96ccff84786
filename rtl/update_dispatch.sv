// Sends update messages to the slices' update links as two beats, a header
// and a payload, each a valid/ready transfer on every targeted link. A RATE
// message goes to the owning slice, a PROFILE message to all four and a CLEAR
// to one. A beat moves on once every targeted link has taken it, and the
// rate engine has priority over the register block when both are waiting.
module update_dispatch (
  input  logic        clk,
  input  logic        rst,

  // rate update from the rate engine
  input  logic        rate_valid,
  output logic        rate_ready,
  input  logic [12:0] rate_session,
  input  logic [3:0]  rate_profile,
  input  logic [13:0] rate_inverse,
  input  logic [31:0] rate_effective,

  // profile or clear message from the register block
  input  logic        control_valid,
  output logic        control_ready,
  input  logic [3:0]  control_kind,
  input  logic [3:0]  control_targets,
  input  logic [3:0]  control_profile,
  input  logic [16:0] control_payload,

  // update links, one data bus for all four
  output logic [3:0]  link_valid,
  input  logic [3:0]  link_ready,
  output logic [31:0] link_data,

  // rate payload sent
  output logic        sent_valid,
  output logic [12:0] sent_session,
  output logic [31:0] sent_effective,
  output logic [13:0] sent_inverse
);

  localparam logic [3:0] KIND_RATE = 4'd1;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    PAYLOAD
  } state_t;

  state_t      state;
  logic [3:0]  targets;
  logic [31:0] payload;
  logic        rate_message;
  logic [3:0]  remaining;
  logic        beat_done;

  logic [12:0] message_session;
  logic [31:0] message_effective;
  logic [13:0] message_inverse;

  assign rate_ready    = (state == IDLE);
  assign control_ready = (state == IDLE) && !rate_valid;

  // message fields stay put during the cycle of sent_valid
  assign sent_session   = message_session;
  assign sent_effective = message_effective;
  assign sent_inverse   = message_inverse;

  assign remaining = link_valid & ~link_ready;
  assign beat_done = (remaining == 4'b0000);

  // beat control
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      link_valid <= 4'b0000;
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (rate_valid) begin
            state      <= HEADER;
            link_valid <= 4'b0001 << rate_session[12:11];
          end else if (control_valid) begin
            state      <= HEADER;
            link_valid <= control_targets;
          end
        end

        HEADER: begin
          if (beat_done) begin
            state      <= PAYLOAD;
            link_valid <= targets;
          end else begin
            link_valid <= remaining;
          end
        end

        PAYLOAD: begin
          if (beat_done) begin
            state      <= IDLE;
            link_valid <= 4'b0000;
            sent_valid <= rate_message;
          end else begin
            link_valid <= remaining;
          end
        end

        default: begin
          state      <= IDLE;
          link_valid <= 4'b0000;
        end
      endcase
    end
  end

  // message registers, header {kind, session, profile, reserved}
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (rate_valid) begin
          targets           <= 4'b0001 << rate_session[12:11];
          link_data         <= {KIND_RATE, rate_session[10:0], rate_profile, 13'd0};
          payload           <= {18'd0, rate_inverse};
          rate_message      <= 1'b1;
          message_session   <= rate_session;
          message_effective <= rate_effective;
          message_inverse   <= rate_inverse;
        end else if (control_valid) begin
          targets      <= control_targets;
          link_data    <= {control_kind, 11'd0, control_profile, 13'd0};
          payload      <= {15'd0, control_payload};
          rate_message <= 1'b0;
        end
      end

      HEADER: begin
        if (beat_done) begin
          link_data <= payload;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
