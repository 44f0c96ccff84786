// Update link input.
// Beats are taken in frame cycle 2 only, header first and payload second.
// A RATE payload is held until the session store has room for its field
// merge, and up_ready stays low while it waits. Events go on meanwhile and
// take the waiting fields by forwarding.
module update_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        active,
  input  logic [1:0]  frame,
  input  logic        up_valid,
  output logic        up_ready,
  input  logic [31:0] up_data,
  output logic        profile_write,
  output logic [3:0]  profile_index,
  output logic [16:0] profile_entry,
  output logic [7:0]  clear_mask,
  output logic        bad_update,
  output logic        rate_pending,
  output logic [10:0] rate_session,
  output logic [13:0] rate_value,
  output logic [3:0]  rate_profile,
  input  logic        rate_accept
);

  localparam logic [3:0] KIND_RATE = 4'd1;
  localparam logic [3:0] KIND_PROFILE = 4'd2;
  localparam logic [3:0] KIND_CLEAR = 4'd3;

  logic        beat;
  logic        have_header;
  // header bits 12:0 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        payload;

  assign beat = up_valid && up_ready;
  assign payload = beat && have_header;

  // message assembly
  always_ff @(posedge clk) begin
    if (rst) begin
      have_header <= 1'b0;
    end else if (beat) begin
      have_header <= !have_header;
    end
  end

  always_ff @(posedge clk) begin
    if (beat && !have_header) begin
      header <= up_data;
    end
  end

  // payload actions
  always_ff @(posedge clk) begin
    if (rst) begin
      profile_write <= 1'b0;
      clear_mask <= 8'd0;
      bad_update <= 1'b0;
    end else begin
      profile_write <= payload && (header[31:28] == KIND_PROFILE);
      clear_mask <= (payload && (header[31:28] == KIND_CLEAR)) ? up_data[7:0] : 8'd0;
      bad_update <= payload && (header[31:28] != KIND_RATE) && (header[31:28] != KIND_PROFILE)
                    && (header[31:28] != KIND_CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    if (payload) begin
      profile_index <= header[16:13];
      profile_entry <= up_data[16:0];
    end
  end

  // rate update waiting for the session store
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_pending <= 1'b0;
    end else if (payload && (header[31:28] == KIND_RATE)) begin
      rate_pending <= 1'b1;
    end else if (rate_accept) begin
      rate_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (payload && (header[31:28] == KIND_RATE)) begin
      rate_session <= header[27:17];
      rate_profile <= header[16:13];
      rate_value <= up_data[13:0];
    end
  end

  // ready for the next frame cycle 2
  always_ff @(posedge clk) begin
    if (rst) begin
      up_ready <= 1'b0;
    end else begin
      up_ready <= active && (frame == 2'd1) && !(rate_pending && !rate_accept);
    end
  end

endmodule
