// ECO 1, the policy table clear: the logic that the change adds to the
// released top, written over the released netlist's own nets.
//
// Each port is one net of the released routed top, found by query in
// eco/eco1_ports.tcl. A port ending in _qn is a flop's QN output. A port
// ending in _old is a released net, and the port of the same name ending in
// _new takes some of its loads: a register block flop's D pin, the one
// input of that flop's fan-in cone that reads the IDLE bit, or the buffers
// and pins that lead to the policy macros. Synthesized alone with the flow's settings (make eco1_delta),
// its cells are added to the routed top by eco/eco1_layout.tcl.
//
// The released register block recodes its operation and state registers
// one-hot (bit k of operation holds code k in the order of the synthesis
// log's FSM_RECODE table: 0 READ, 1 POLICY_WRITE, 7 ERROR, 8 POLICY_READ;
// state bit 0 IDLE, bit 2 EXECUTE). The code NONE has no register bit: it is
// the word with every bit low. Each flop's old D input is the released next
// state, that is the decoded value in IDLE and the held value elsewhere, so
// each new D input is the old one corrected in IDLE only, where the patched
// decode differs.
module eco1_delta (
  input  logic        clk,
  input  logic        core_rst,

  // register port, from the bridge's flops
  input  logic        access_valid_qn,
  input  logic        access_write_qn,
  input  logic [15:0] access_address_qn,
  input  logic [31:0] access_wdata_qn,

  // register block state and its next state
  input  logic        state_idle_qn,
  input  logic        state_execute_qn,
  input  logic        operation_write_qn,
  input  logic        state_idle_old,
  input  logic        execute_idle_qn_old,
  input  logic        operation_write_old,
  input  logic        operation_error_old,
  input  logic        operation_read_old,
  input  logic [2:0]  read_value_old,
  output logic        state_idle_new,
  output logic        execute_idle_qn_new,
  output logic        operation_write_new,
  output logic        operation_error_new,
  output logic        operation_read_new,
  output logic [2:0]  read_value_new,

  // the table's arbitration (csr_ready = !engine_valid)
  input  logic        csr_ready,

  // policy macro pins, from the pin registers
  input  logic [3:0]  enable_old,
  input  logic        write_old,
  input  logic [10:0] address_old,
  input  logic [38:0] wdata_old,
  output logic [3:0]  enable_new,
  output logic        write_new,
  output logic [10:0] address_new,
  output logic [38:0] wdata_new
);

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        idle;
  logic        execute;
  logic        operation_write;

  assign access_valid    = !access_valid_qn;
  assign access_write    = !access_write_qn;
  assign access_address  = ~access_address_qn;
  assign access_wdata    = ~access_wdata_qn;
  assign idle            = !state_idle_qn;
  assign execute         = !state_execute_qn;
  assign operation_write = !operation_write_qn;

  // the table's new state
  logic        clearing;
  logic        cleared;
  logic [10:0] clear_row;
  logic        clear_command;
  logic        policy_clear;
  logic        clear_start;

  // decode of the patched register block
  logic command_write;
  logic command_1;
  logic command_2;
  logic command_3;
  logic rate_write;
  logic id_read;
  logic status_read;
  logic rate_held;

  assign command_write = access_write && access_address == 16'h001C;
  assign command_1     = access_wdata == 32'd1;
  assign command_2     = access_wdata == 32'd2;
  assign command_3     = access_wdata == 32'd3;
  assign rate_write    = access_write && access_address == 16'h0024;
  assign id_read       = access_address == 16'h0000;
  assign status_read   = access_address == 16'h0004;

  // POLICY_CMD 3 decodes to POLICY_WRITE with the clear flag set; while the
  // table clears, commands 1 to 3 decode to ERROR; a RATE_NET write stays in
  // IDLE.
  assign operation_write_new = idle ? ((operation_write_old || (command_write && command_3)) && !clearing)
                                    : operation_write_old;
  assign operation_read_new  = idle ? (operation_read_old && !clearing) : operation_read_old;
  assign operation_error_new = operation_error_old
                               || (idle && clearing && command_write && (command_1 || command_2 || command_3));

  // The EXECUTE bit's next state is a term for each state bit (the one-hot
  // form of the recoded machine), and only the IDLE term changes: it reads
  // IDLE and not held. The change feeds that term's own IDLE input, which
  // reaches the EXECUTE bit alone, so the other terms stay as released in
  // every state, reachable or not.
  assign rate_held           = idle && access_valid && clearing && rate_write;
  assign state_idle_new      = state_idle_old || rate_held;
  assign execute_idle_qn_new = execute_idle_qn_old || rate_held;

  // ID 0x5348_5002 in place of 0x5348_5001, and STATUS bits 1 and 2
  assign read_value_new[0] = idle ? (read_value_old[0] && !id_read) : read_value_old[0];
  assign read_value_new[1] = read_value_old[1] || (idle && (id_read || (status_read && clearing)));
  assign read_value_new[2] = read_value_old[2] || (idle && status_read && cleared);

  always_ff @(posedge clk) begin
    if (idle) begin
      clear_command <= command_write && command_3 && !clearing;
    end
  end

  assign policy_clear = access_valid && execute && operation_write && clear_command;
  assign clear_start  = policy_clear && csr_ready;

  // the clear sequence
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clearing <= 1'b0;
      cleared  <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      cleared  <= 1'b0;
    end else if (clearing && clear_row == 11'd2047) begin
      clearing <= 1'b0;
      cleared  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_row <= 11'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 11'd1;
    end
  end

  // the clear mux at the macro pins
  assign enable_new  = clearing ? 4'b1111 : enable_old;
  assign write_new   = clearing || write_old;
  assign address_new = clearing ? clear_row : address_old;
  assign wdata_new   = clearing ? 39'd0 : wdata_old;

endmodule
