// Register map in the core domain. An access from the bridge is decoded and
// its read value selected in one cycle, then executed: plain registers finish
// at once, policy commands wait for the policy table, and RATE_NET,
// PROFILE_WRITE and FLAG_CLEAR wait until the rate engine or the update
// dispatch takes them. While the policy table clears itself, policy commands
// are refused and RATE_NET waits in IDLE. The access commits in the cycle
// access_done is high, and dropping access_valid before that abandons it
// without effect.
module csr_block (
  input  logic            clk,
  input  logic            rst,

  // access from the bridge
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [15:0]     access_address,
  input  logic [31:0]     access_wdata,
  output logic            access_done,
  output logic [31:0]     access_rdata,
  output logic            access_error,

  // policy table
  output logic            policy_valid,
  input  logic            policy_ready,
  output logic            policy_write,
  output logic [12:0]     policy_index,
  output logic [38:0]     policy_wdata,
  input  logic            policy_rvalid,
  input  logic [38:0]     policy_rdata,
  output logic            policy_clear,
  input  logic            policy_clearing,
  input  logic            policy_cleared,

  // rate engine
  output logic            rate_valid,
  input  logic            rate_ready,
  output logic [12:0]     rate_session,
  output logic [31:0]     rate_net,
  input  logic            no_policy,

  // update dispatch
  output logic            control_valid,
  input  logic            control_ready,
  output logic [3:0]      control_kind,
  output logic [3:0]      control_targets,
  output logic [3:0]      control_profile,
  output logic [16:0]     control_payload,
  input  logic            sent_valid,
  input  logic [12:0]     sent_session,
  input  logic [31:0]     sent_effective,
  input  logic [13:0]     sent_inverse,

  // per-slice status
  input  logic [3:0][31:0] event_count,
  input  logic [3:0][31:0] grant_count,
  input  logic [3:0][7:0]  slice_flags
);

  localparam logic [31:0] ID_VALUE = 32'h5348_5002;

  localparam logic [3:0] KIND_PROFILE = 4'd2;
  localparam logic [3:0] KIND_CLEAR   = 4'd3;

  // operations
  localparam logic [3:0] OP_READ         = 4'd0;
  localparam logic [3:0] OP_ERROR        = 4'd1;
  localparam logic [3:0] OP_NONE         = 4'd2;
  localparam logic [3:0] OP_STATUS       = 4'd3;
  localparam logic [3:0] OP_INDEX        = 4'd4;
  localparam logic [3:0] OP_LOW          = 4'd5;
  localparam logic [3:0] OP_HIGH         = 4'd6;
  localparam logic [3:0] OP_SESSION      = 4'd7;
  localparam logic [3:0] OP_POLICY_WRITE = 4'd8;
  localparam logic [3:0] OP_POLICY_READ  = 4'd9;
  localparam logic [3:0] OP_RATE         = 4'd10;
  localparam logic [3:0] OP_PROFILE      = 4'd11;
  localparam logic [3:0] OP_CLEAR        = 4'd12;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    POLICY_WAIT
  } state_t;

  state_t      state;
  logic [3:0]  operation;
  logic [3:0]  decoded;
  logic [31:0] read_value;
  logic [31:0] selected;
  logic        aborted;
  logic        clear_command;

  // registers
  logic        status_no_policy;
  logic [12:0] policy_index_register;
  logic [31:0] policy_low;
  logic [6:0]  policy_high;
  logic [12:0] session_register;
  logic [12:0] last_session;
  logic [31:0] last_rate;
  logic [13:0] last_inverse;

  // decode and read select
  always_comb begin
    decoded  = OP_ERROR;
    selected = 32'd0;
    if (access_address[1:0] == 2'b00) begin
      case (access_address)
        16'h0000: begin
          decoded  = access_write ? OP_ERROR : OP_READ;
          selected = ID_VALUE;
        end
        16'h0004: begin
          decoded  = access_write ? OP_STATUS : OP_READ;
          selected = {29'd0, policy_cleared, policy_clearing, status_no_policy};
        end
        16'h0010: begin
          decoded  = access_write ? OP_INDEX : OP_READ;
          selected = {19'd0, policy_index_register};
        end
        16'h0014: begin
          decoded  = access_write ? OP_LOW : OP_READ;
          selected = policy_low;
        end
        16'h0018: begin
          decoded  = access_write ? OP_HIGH : OP_READ;
          selected = {25'd0, policy_high};
        end
        16'h001C: begin
          if (!access_write) begin
            decoded = OP_READ;
          end else if (policy_clearing && access_wdata >= 32'd1 && access_wdata <= 32'd3) begin
            decoded = OP_ERROR;
          end else if (access_wdata == 32'd1 || access_wdata == 32'd3) begin
            decoded = OP_POLICY_WRITE;
          end else if (access_wdata == 32'd2) begin
            decoded = OP_POLICY_READ;
          end else begin
            decoded = OP_NONE;
          end
        end
        16'h0020: begin
          decoded  = access_write ? OP_SESSION : OP_READ;
          selected = {19'd0, session_register};
        end
        16'h0024: begin
          decoded = access_write ? OP_RATE : OP_READ;
        end
        16'h0030: begin
          decoded = access_write ? OP_PROFILE : OP_READ;
        end
        16'h0034: begin
          decoded = access_write ? OP_CLEAR : OP_READ;
        end
        16'h0040: begin
          decoded  = access_write ? OP_ERROR : OP_READ;
          selected = {19'd0, last_session};
        end
        16'h0044: begin
          decoded  = access_write ? OP_ERROR : OP_READ;
          selected = last_rate;
        end
        16'h0048: begin
          decoded  = access_write ? OP_ERROR : OP_READ;
          selected = {18'd0, last_inverse};
        end
        default: begin
          // per-slice block at 0x0100 + 0x10 * slice
          if (access_address[15:6] == 10'b0000_0001_00 && access_address[3:2] != 2'b11) begin
            decoded = access_write ? OP_ERROR : OP_READ;
            case (access_address[3:2])
              2'b00:   selected = event_count[access_address[5:4]];
              2'b01:   selected = grant_count[access_address[5:4]];
              default: selected = {24'd0, slice_flags[access_address[5:4]]};
            endcase
          end
        end
      endcase
    end
  end

  // access sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      aborted <= 1'b0;
    end else begin
      case (state)
        // RATE_NET waits in IDLE while the clear runs and is decoded again
        IDLE: begin
          if (access_valid && !(policy_clearing && decoded == OP_RATE)) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!access_valid || access_done) begin
            state <= IDLE;
          end else if (operation == OP_POLICY_READ && policy_ready) begin
            state   <= POLICY_WAIT;
            aborted <= 1'b0;
          end
        end

        // the read returns at a fixed latency, so we wait for it even when the
        // access is abandoned, and then drop it
        POLICY_WAIT: begin
          if (!access_valid) begin
            aborted <= 1'b1;
          end
          if (policy_rvalid) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      operation     <= decoded;
      read_value    <= selected;
      clear_command <= access_address == 16'h001C && access_write && access_wdata == 32'd3
                       && !policy_clearing;
    end
  end

  // Commit. No rst term here: the reset asserts at any point of the cycle, and
  // the bridge and the policy table must see the same decision at the edge.
  always_comb begin
    access_done = 1'b0;
    if (access_valid) begin
      case (state)
        EXECUTE: begin
          case (operation)
            OP_POLICY_WRITE: access_done = policy_ready;
            OP_POLICY_READ:  access_done = 1'b0;
            OP_RATE:         access_done = rate_ready;
            OP_PROFILE,
            OP_CLEAR:        access_done = control_ready;
            default:         access_done = 1'b1;
          endcase
        end
        POLICY_WAIT: begin
          access_done = policy_rvalid && !aborted;
        end
        default: begin
          access_done = 1'b0;
        end
      endcase
    end
  end

  assign access_error = (operation == OP_ERROR);
  assign access_rdata = (operation == OP_READ) ? read_value : 32'd0;

  // requests to the policy table, rate engine and dispatch
  assign policy_valid  = access_valid && (state == EXECUTE)
                         && (operation == OP_POLICY_WRITE || operation == OP_POLICY_READ);
  assign policy_write  = (operation == OP_POLICY_WRITE);
  assign policy_index  = policy_index_register;
  assign policy_wdata  = {policy_high, policy_low};
  // A clear is carried out as a policy write, so it takes the table's
  // handshake. The table drops the write itself and starts the clear.
  assign policy_clear  = access_valid && (state == EXECUTE) && (operation == OP_POLICY_WRITE)
                         && clear_command;

  assign rate_valid    = access_valid && (state == EXECUTE) && (operation == OP_RATE);
  assign rate_session  = session_register;
  assign rate_net      = access_wdata;

  assign control_valid   = access_valid && (state == EXECUTE)
                           && (operation == OP_PROFILE || operation == OP_CLEAR);
  assign control_kind    = (operation == OP_PROFILE) ? KIND_PROFILE : KIND_CLEAR;
  assign control_targets = (operation == OP_PROFILE) ? 4'b1111 : (4'b0001 << access_wdata[9:8]);
  assign control_profile = (operation == OP_PROFILE) ? access_wdata[27:24] : 4'd0;
  assign control_payload = (operation == OP_PROFILE) ? access_wdata[16:0] : {9'd0, access_wdata[7:0]};

  // register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      status_no_policy      <= 1'b0;
      policy_index_register <= 13'd0;
      policy_low            <= 32'd0;
      policy_high           <= 7'd0;
      session_register      <= 13'd0;
      last_session          <= 13'd0;
      last_rate             <= 32'd0;
      last_inverse          <= 14'd0;
    end else begin
      if (no_policy) begin
        status_no_policy <= 1'b1;
      end else if (access_done && operation == OP_STATUS && access_wdata[0]) begin
        status_no_policy <= 1'b0;
      end

      if (access_done) begin
        case (operation)
          OP_INDEX:   policy_index_register <= access_wdata[12:0];
          OP_LOW:     policy_low            <= access_wdata;
          OP_HIGH:    policy_high           <= access_wdata[6:0];
          OP_SESSION: session_register      <= access_wdata[12:0];
          OP_POLICY_READ: begin
            policy_low  <= policy_rdata[31:0];
            policy_high <= policy_rdata[38:32];
          end
          default: begin
          end
        endcase
      end

      if (sent_valid) begin
        last_session <= sent_session;
        last_rate    <= sent_effective;
        last_inverse <= sent_inverse;
      end
    end
  end

endmodule
