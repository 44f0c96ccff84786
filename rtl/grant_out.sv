// Grant register, credit counter and sticky error flags
module grant_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        active,
  input  logic        direct_valid,
  input  logic [10:0] direct_session,
  input  logic        pop_valid,
  input  logic [10:0] pop_session,
  input  logic        pop_late,
  input  logic        pop_stage,
  input  logic        gr_credit,
  output logic        gr_valid,
  output logic [11:0] gr_data,
  output logic [4:0]  credits,
  input  logic [7:0]  flag_set,
  input  logic [7:0]  flag_clear,
  output logic [7:0]  st_flags
);

  localparam logic [4:0] CREDITS_RESET = 5'd16;

  logic grant;
  logic credit_error;
  logic credit_taken;
  logic credit_early;

  // A grant leaves the count in the cycle it is decided, one cycle ahead of
  // its gr_valid. The port rule pairs a return with gr_valid, so a return
  // overflows when the count is 16 and gr_valid is 0.
  assign grant = direct_valid || pop_valid;
  assign credit_error = gr_credit && !gr_valid && (credits == CREDITS_RESET);
  assign credit_taken = gr_credit && !credit_error;

  // grant register
  always_ff @(posedge clk) begin
    if (rst) begin
      gr_valid <= 1'b0;
      gr_data <= 12'd0;
    end else begin
      gr_valid <= grant;
      // A direct grant never meets a pop in its last stage, so the data is
      // chosen from that stage's valid bit and not from the late charge result.
      if (pop_stage) begin
        gr_data <= {pop_late, pop_session};
      end else begin
        gr_data <= {1'b0, direct_session};
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS_RESET;
    end else if (grant && !credit_taken) begin
      credits <= credits - 5'd1;
    end else if (credit_taken && !grant) begin
      credits <= credits + 5'd1;
    end
  end

  // st_flags stays 0 through the sweep, so a return before the slice is
  // active is held here and shown in the first active cycle's update.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_early <= 1'b0;
    end else begin
      credit_early <= !active && (credit_early || credit_error);
    end
  end

  // sticky flags, a set in the cycle of a clear wins
  always_ff @(posedge clk) begin
    if (rst) begin
      st_flags <= 8'd0;
    end else begin
      st_flags <= (st_flags & ~flag_clear) | flag_set
                | {2'b00, active && (credit_error || credit_early), 5'b00000};
    end
  end

`ifndef SYNTHESIS
  // The checks start after the first reset. From a random start state the
  // flops need not meet them until the synchronized reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(direct_valid && pop_valid)) else $error("direct grant and pop grant in one cycle");
      assert (!(direct_valid && pop_stage)) else $error("direct grant beside a pop in its last stage");
      assert (!(grant && credits == 5'd0)) else $error("grant without a credit");
    end
  end
`endif

endmodule
