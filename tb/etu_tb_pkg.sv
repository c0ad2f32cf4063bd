`timescale 1ns/1ps

`ifndef ETU_QUEUE_DEPTH
`define ETU_QUEUE_DEPTH 1
`endif

package etu_tb_pkg;

  // HOST MAP
  localparam logic [15:0] HOST_ID            = 16'h0000;
  localparam logic [15:0] HOST_CONFIG        = 16'h0004;
  localparam logic [15:0] HOST_SCRATCH       = 16'h0008;
  localparam logic [15:0] HOST_IRQ_STATUS    = 16'h0010;
  localparam logic [15:0] HOST_IRQ_ENABLE    = 16'h0014;
  localparam logic [15:0] HOST_SNAPSHOT      = 16'h0020;
  localparam logic [15:0] TB_CTRL            = 16'h0100;
  localparam logic [15:0] TB_TIME            = 16'h0104;
  localparam logic [15:0] BIST_CTRL          = 16'h0200;
  localparam logic [15:0] BIST_SELECT        = 16'h0204;
  localparam logic [15:0] BIST_STATUS        = 16'h0208;
  localparam logic [15:0] BIST_FAIL          = 16'h020C;
  localparam logic [15:0] BIST_FAIL_ADDRESS  = 16'h0240;
  localparam logic [15:0] CAP_BASE           = 16'h0400;
  localparam logic [15:0] CMP_BASE           = 16'h0800;
  localparam logic [15:0] SCD_MASK           = 16'h0A00;
  localparam logic [15:0] SCD_STATUS         = 16'h0A10;
  localparam logic [15:0] SCD_RELEASE        = 16'h0A14;
  localparam logic [15:0] SCD_CTRL           = 16'h0A18;
  localparam logic [15:0] ANGLE_CTRL         = 16'h0C00;
  localparam logic [15:0] ANGLE_STATUS       = 16'h0C04;
  localparam logic [15:0] ANGLE_VALUE        = 16'h0C08;
  localparam logic [15:0] ANGLE_TOOTH        = 16'h0C0C;
  localparam logic [15:0] ANGLE_PERIOD       = 16'h0C10;
  localparam logic [15:0] ROUTER_BASE        = 16'h0E00;
  localparam logic [15:0] ROUTER_SOURCE_VALID = 16'h0E00;
  localparam logic [15:0] ROUTER_DELIVERED   = 16'h0E04;
  localparam logic [15:0] ROUTER_ROUND_ACTIVE = 16'h0E08;
  localparam logic [15:0] ROUTER_ROUND_MEMBER = 16'h0E0C;
  localparam logic [15:0] ROUTER_CREDIT      = 16'h0E10;   // four words, a nibble for each destination
  localparam logic [15:0] TABLE_WINDOW       = 16'h1000;
  localparam logic [15:0] TOOTH_WINDOW       = 16'h1800;

  // capture channel registers
  localparam logic [15:0] CAP_CTRL   = 16'h00;
  localparam logic [15:0] CAP_FILTER = 16'h04;
  localparam logic [15:0] CAP_STATUS = 16'h08;
  localparam logic [15:0] CAP_TIME   = 16'h0C;
  localparam logic [15:0] CAP_ANGLE  = 16'h10;
  localparam logic [15:0] CAP_COUNT  = 16'h14;

  // compare channel registers
  localparam logic [15:0] CMP_CTRL           = 16'h00;
  localparam logic [15:0] CMP_STATUS         = 16'h04;
  localparam logic [15:0] CMP_COMMAND        = 16'h08;
  localparam logic [15:0] CMP_ACTIVE_TIME    = 16'h0C;
  localparam logic [15:0] CMP_ACTIVE_ANGLE   = 16'h10;
  localparam logic [15:0] CMP_ACTIVE_CONTROL = 16'h14;
  localparam logic [15:0] CMP_MATCH_TIME     = 16'h18;

  // sequencer registers, relative to 0x2000 or 0x4000
  localparam logic [15:0] SEQ_CTRL         = 16'h0000;
  localparam logic [15:0] SEQ_STATUS       = 16'h0004;
  localparam logic [15:0] SEQ_IRQ          = 16'h0008;
  localparam logic [15:0] SEQ_IRQ_ENABLE   = 16'h000C;
  localparam logic [15:0] SEQ_CYCLES       = 16'h0010;
  localparam logic [15:0] SEQ_RETIRED      = 16'h0014;
  localparam logic [15:0] SEQ_CYCLES_SNAP  = 16'h0018;
  localparam logic [15:0] SEQ_RETIRED_SNAP = 16'h001C;
  localparam logic [15:0] SEQ_PC           = 16'h0020;
  localparam logic [15:0] SEQ_DATA         = 16'h0400;
  localparam logic [15:0] SEQ_PROGRAM      = 16'h0800;
  localparam logic [15:0] SEQ_REGISTERS    = 16'h1000;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam int ID_VALUE = 32'h45545504;
  localparam int QUEUE_DEPTH = `ETU_QUEUE_DEPTH;   // COMPARE_QUEUE_DEPTH as built
  localparam logic [31:0] JUMP_TO_SELF = 32'h0000006F;

  // The fewest edges from the compare input register to cmp_out that the interface specification
  // allows: the push into the queue, the move into the active word, the match in the cycle after the
  // move, which sets the level, and the port register, which follows the level one edge later.
  // Taking the fewest bounds the routing time from above.
  localparam int COMPARE_EDGES = 4;
  localparam int ROUTE_CYCLES = 4;     // in the input register at most 4 cycles after it is sent

  // compare control fields
  localparam logic [1:0] MATCH_TIME      = 2'd0;
  localparam logic [1:0] MATCH_ANGLE     = 2'd1;
  localparam logic [1:0] MATCH_EITHER    = 2'd2;
  localparam logic [1:0] MATCH_IMMEDIATE = 2'd3;
  localparam logic [1:0] ACTION_LOW      = 2'd0;
  localparam logic [1:0] ACTION_HIGH     = 2'd1;
  localparam logic [1:0] ACTION_TOGGLE   = 2'd2;
  localparam logic [1:0] ACTION_TRIGGER  = 2'd3;

  function automatic logic [15:0] seq_base(int sequencer);
    return sequencer == 0 ? 16'h2000 : 16'h4000;
  endfunction

  function automatic logic [15:0] cap_register(int channel, logic [15:0] offset);
    return CAP_BASE + 16'(64 * channel) + offset;
  endfunction

  function automatic logic [15:0] cmp_register(int channel, logic [15:0] offset);
    return CMP_BASE + 16'(32 * channel) + offset;
  endfunction

  function automatic logic [31:0] cap_control(bit enable, logic [1:0] edges, logic [4:0] destination,
                                               logic [4:0] control = 0, bit overrun_irq = 0,
                                               bit edge_irq = 0);
    return {11'b0, control, 3'b0, destination, 3'b0, edge_irq, overrun_irq, edges, enable};
  endfunction

  function automatic logic [4:0] compare_control(logic [1:0] match, logic [1:0] action, bit notify);
    return {notify, action, match};
  endfunction

  // true when a modulo-2^24 counter has reached the target
  function automatic bit reached(logic [23:0] now, logic [23:0] target);
    logic [23:0] difference;
    difference = now - target;
    return difference[23] == 1'b0;
  endfunction

  // deterministic pseudo-random words, independent of $urandom seeding
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E3779B9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    x = x * 32'h2545F491;
    return x ^ (x >> 16);
  endfunction

  // CAPTURE FILTER MODEL
  typedef struct {
    longint offset;              // clk_core edge of the change, from the first driven cycle
    bit     level;
  } accepted_edge_t;

  typedef accepted_edge_t accepted_edges_t [$];

  // filtered edges of a waveform of (level, cycles) steps, starting low: the level is taken once
  // the port register has held it for the filter length (0 acts as 1)
  function automatic accepted_edges_t filter_model(bit levels [$], int lengths [$], int length);
    accepted_edges_t edges;
    bit port = 0;
    bit filtered = 0;
    int held = 1000;
    longint step = 0;
    int span = length == 0 ? 1 : length;
    foreach (levels[i]) begin
      for (int k = 0; k < lengths[i]; k++) begin
        step++;
        if (levels[i] == port) held++;
        else begin
          port = levels[i];
          held = 1;
        end
        if (port != filtered && held >= span) begin
          accepted_edge_t entry;
          filtered = port;
          entry.offset = step;
          entry.level = port;
          edges.push_back(entry);
        end
      end
    end
    return edges;
  endfunction

  // EVENT WORD
  typedef struct packed {
    logic [4:0]  source;
    logic [4:0]  destination;
    logic [4:0]  control;
    logic [23:0] angle;
    logic [23:0] time_value;
  } etu_word_t;

  `include "etu_programs.svh"

  // one host transfer, shared by the test that asks for it and the AXI driver
  class etu_axi_transfer;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    longint      present_cycle;
    longint      accept_cycle;
    longint      done_cycle;
    longint      valid_cycle;            // response first seen valid
    bit          accepted;
    bit          done;
    bit          abandoned;
    logic [1:0]  response;
    logic [31:0] read_data;
  endclass

  // RV32I MODEL OF BOTH SEQUENCERS
  // Threads issue in strict rotation, one slot per cycle, and a word moves from a send slot to
  // its destination in the cycle it is placed. Results that depend on exact timing, such as
  // polling counts, are outside what it predicts, so the programs are written to avoid them.
  class etu_program_model;
    logic [31:0] program_ram [2][512];
    logic [31:0] data_ram [2][256];
    logic [3:0]  data_known [2][256];
    logic [31:0] table_ram [512];
    logic [31:0] registers [16][32];
    bit          register_known [16][32];
    logic [10:0] pc [16];
    bit          enabled [16];
    bit          faulted [16];
    bit          parked [16];
    bit          blocked [16];
    bit          mailbox_full [16];
    etu_word_t   mailbox [16];
    bit          slot_full [16];
    etu_word_t   slot [16];
    logic [23:0] send_time [16];
    logic [23:0] send_angle [16];
    logic [7:0]  irq_flags [2];
    int          compare_room [16];
    etu_word_t   compare_words [$];
    longint      retired [2];
    longint      cycle;
    int          prescaler;
    logic [23:0] angle_now;
    int          router_pointer;
    string       problem;

    function new();
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 512; i++) program_ram[s][i] = 0;
        for (int i = 0; i < 256; i++) begin
          data_ram[s][i] = 0;
          data_known[s][i] = 4'h0;
        end
        irq_flags[s] = 0;
        retired[s] = 0;
      end
      for (int i = 0; i < 512; i++) table_ram[i] = 0;
      for (int g = 0; g < 16; g++) begin
        for (int r = 0; r < 32; r++) begin
          registers[g][r] = 0;
          register_known[g][r] = (r == 0);
        end
        pc[g] = 0;
        enabled[g] = 0;
        faulted[g] = 0;
        parked[g] = 0;
        blocked[g] = 0;
        mailbox_full[g] = 0;
        slot_full[g] = 0;
        send_time[g] = 0;
        send_angle[g] = 0;
        compare_room[g] = 1 << 30;
      end
      cycle = 0;
      prescaler = 0;
      angle_now = 0;
      router_pointer = 0;
      problem = "";
    endfunction

    function void write_data(int sequencer, int index, logic [31:0] value);
      data_ram[sequencer][index] = value;
      data_known[sequencer][index] = 4'hF;
    endfunction

    function void write_register(int thread, int index, logic [31:0] value);
      if (index == 0) return;
      registers[thread][index] = value;
      register_known[thread][index] = 1;
    endfunction

    function void start(int thread, logic [10:0] address);
      pc[thread] = address;
      enabled[thread] = 1;
      faulted[thread] = 0;
      parked[thread] = 0;
      blocked[thread] = 0;
    endfunction

    function logic [23:0] time_now();
      return 24'(cycle / (prescaler + 1));
    endfunction

    function logic [31:0] read_register(int thread, int index, ref bit known);
      if (index == 0) return 0;
      if (!register_known[thread][index]) known = 0;
      return registers[thread][index];
    endfunction

    function void set_register(int thread, int index, logic [31:0] value, bit known);
      if (index == 0) return;
      registers[thread][index] = value;
      register_known[thread][index] = known;
    endfunction

    // one load; returns 1 while the access must wait
    function bit load(int thread, logic [31:0] address, logic [2:0] size, ref logic [31:0] value,
                      ref bit known);
      int sequencer = thread / 8;
      logic [31:0] word = 0;
      logic [3:0] lanes = 4'hF;
      logic [31:0] shifted;
      if (address < 32'h400) begin
        word = data_ram[sequencer][address[9:2]];
        lanes = data_known[sequencer][address[9:2]];
      end else if (address >= 32'h1000 && address < 32'h1800) begin
        word = table_ram[address[10:2]];
      end else begin
        case ({address[31:2], 2'b00})
          32'h2000: word = {31'b0, mailbox_full[thread]};
          32'h2004: word = {8'b0, mailbox[thread].time_value};
          32'h2008: word = {8'b0, mailbox[thread].angle};
          32'h200C: word = {19'b0, mailbox[thread].source, 3'b0, mailbox[thread].control};
          32'h2010: begin
            if (!mailbox_full[thread]) return 1;
            word = {19'b0, mailbox[thread].source, 3'b0, mailbox[thread].control};
            mailbox_full[thread] = 0;
          end
          32'h202C: word = {31'b0, slot_full[thread]};
          32'h2030: word = {8'b0, time_now()};
          32'h2034: word = {8'b0, angle_now};
          32'h2038: word = {28'b0, 1'(sequencer), 3'(thread % 8)};
          default: word = 0;
        endcase
      end
      case (size)
        3'b000, 3'b100: begin
          shifted = word >> (8 * address[1:0]);
          if (!lanes[address[1:0]]) known = 0;
          value = size == 3'b000 ? {{24{shifted[7]}}, shifted[7:0]} : {24'b0, shifted[7:0]};
        end
        3'b001, 3'b101: begin
          shifted = word >> (16 * address[1]);
          if (!lanes[{address[1], 1'b0}] || !lanes[{address[1], 1'b1}]) known = 0;
          value = size == 3'b001 ? {{16{shifted[15]}}, shifted[15:0]} : {16'b0, shifted[15:0]};
        end
        default: begin
          if (lanes != 4'hF) known = 0;
          value = word;
        end
      endcase
      return 0;
    endfunction

    // one store; returns 1 while the access must wait
    function bit store(int thread, logic [31:0] address, logic [1:0] size, logic [31:0] value,
                       bit known);
      int sequencer = thread / 8;
      logic [3:0] strobe;
      logic [31:0] lane_data;
      if (address < 32'h400) begin
        case (size)
          2'b00: begin
            strobe = 4'b0001 << address[1:0];
            lane_data = {4{value[7:0]}};
          end
          2'b01: begin
            strobe = address[1] ? 4'b1100 : 4'b0011;
            lane_data = {2{value[15:0]}};
          end
          default: begin
            strobe = 4'b1111;
            lane_data = value;
          end
        endcase
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) begin
            data_ram[sequencer][address[9:2]][8*b +: 8] = lane_data[8*b +: 8];
            data_known[sequencer][address[9:2]][b] = known;
          end
        end
        return 0;
      end
      case ({address[31:2], 2'b00})
        32'h2020: send_time[thread] = value[23:0];
        32'h2024: send_angle[thread] = value[23:0];
        32'h2028: begin
          if (slot_full[thread]) return 1;
          slot[thread].source = 5'(16 + thread);
          slot[thread].destination = value[12:8];
          slot[thread].control = value[4:0];
          slot[thread].angle = send_angle[thread];
          slot[thread].time_value = send_time[thread];
          slot_full[thread] = 1;
        end
        32'h203C: irq_flags[sequencer][thread % 8] = 1;
        default: ;
      endcase
      return 0;
    endfunction

    function bit defined_op(logic [31:0] instruction);
      logic [6:0] opcode = instruction[6:0];
      logic [2:0] funct3 = instruction[14:12];
      logic [6:0] funct7 = instruction[31:25];
      case (opcode)
        7'b0110111, 7'b0010111, 7'b1101111: return 1;
        7'b1100111: return funct3 == 3'b000;
        7'b1100011: return funct3 != 3'b010 && funct3 != 3'b011;
        7'b0000011: return funct3 != 3'b011 && funct3 != 3'b110 && funct3 != 3'b111;
        7'b0100011: return funct3 <= 3'b010;
        7'b0010011: begin
          if (funct3 == 3'b001) return funct7 == 7'b0000000;
          if (funct3 == 3'b101) return funct7 == 7'b0000000 || funct7 == 7'b0100000;
          return 1;
        end
        7'b0110011: begin
          if (funct7 == 7'b0000000) return 1;
          return funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101);
        end
        7'b0001111: return funct3 == 3'b000;
        default: return 0;
      endcase
    endfunction

    // executes the instruction of one thread; returns 1 when it retired
    function bit execute(int thread);
      int sequencer = thread / 8;
      logic [31:0] instruction = program_ram[sequencer][pc[thread][10:2]];
      logic [6:0] opcode = instruction[6:0];
      logic [4:0] rd = instruction[11:7];
      logic [2:0] funct3 = instruction[14:12];
      logic [4:0] rs1 = instruction[19:15];
      logic [4:0] rs2 = instruction[24:20];
      logic [31:0] imm_i = {{20{instruction[31]}}, instruction[31:20]};
      logic [31:0] imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
      logic [31:0] imm_b = {{19{instruction[31]}}, instruction[31], instruction[7],
                            instruction[30:25], instruction[11:8], 1'b0};
      logic [31:0] imm_u = {instruction[31:12], 12'b0};
      logic [31:0] imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12],
                            instruction[20], instruction[30:21], 1'b0};
      logic [31:0] here = {21'b0, pc[thread]};
      logic [31:0] next = here + 4;
      logic [31:0] a, b, result, address;
      bit known = 1;
      bit a_known = 1;
      bit b_known = 1;
      logic [31:0] loaded;

      if (instruction == JUMP_TO_SELF) begin
        parked[thread] = 1;
        return 1;
      end
      if (!defined_op(instruction)) begin
        faulted[thread] = 1;
        return 0;
      end
      a = read_register(thread, rs1, a_known);
      b = read_register(thread, rs2, b_known);
      case (opcode)
        7'b0110111: set_register(thread, rd, imm_u, 1);
        7'b0010111: set_register(thread, rd, here + imm_u, 1);
        7'b1101111: begin
          set_register(thread, rd, next, 1);
          next = here + imm_j;
        end
        7'b1100111: begin
          set_register(thread, rd, next, 1);
          next = a + imm_i;
          if (!a_known) problem = "jump through an unknown register";
        end
        7'b1100011: begin
          bit taken;
          case (funct3)
            3'b000: taken = a == b;
            3'b001: taken = a != b;
            3'b100: taken = $signed(a) < $signed(b);
            3'b101: taken = $signed(a) >= $signed(b);
            3'b110: taken = a < b;
            default: taken = a >= b;
          endcase
          if (!a_known || !b_known) problem = "branch on an unknown register";
          if (taken) next = here + imm_b;
        end
        7'b0000011: begin
          address = a + imm_i;
          loaded = 0;
          if (!a_known) problem = "load from an unknown address";
          if (load(thread, address, funct3, loaded, known)) begin
            blocked[thread] = 1;
            return 0;
          end
          set_register(thread, rd, loaded, known);
        end
        7'b0100011: begin
          address = a + imm_s;
          if (!a_known) problem = "store to an unknown address";
          if (store(thread, address, funct3[1:0], b, b_known)) begin
            blocked[thread] = 1;
            return 0;
          end
        end
        7'b0010011, 7'b0110011: begin
          logic [31:0] operand = opcode == 7'b0010011 ? imm_i : b;
          bit alternate = instruction[30] && (opcode == 7'b0110011 || funct3 == 3'b101);
          known = opcode == 7'b0010011 ? a_known : a_known && b_known;
          case (funct3)
            3'b000: result = alternate ? a - operand : a + operand;
            3'b001: result = a << operand[4:0];
            3'b010: result = {31'b0, $signed(a) < $signed(operand)};
            3'b011: result = {31'b0, a < operand};
            3'b100: result = a ^ operand;
            3'b101: result = alternate ? 32'($signed(a) >>> operand[4:0]) : a >> operand[4:0];
            3'b110: result = a | operand;
            default: result = a & operand;
          endcase
          set_register(thread, rd, result, known);
        end
        default: ;
      endcase
      blocked[thread] = 0;
      pc[thread] = next[10:0] & 11'h7FC;
      return 1;
    endfunction

    // one word a cycle from the thread send slots, in round-robin order
    function void route();
      for (int step = 0; step < 16; step++) begin
        int source = (router_pointer + step) % 16;
        int destination;
        if (!slot_full[source]) continue;
        destination = slot[source].destination;
        if (destination < 16) begin
          if (compare_room[destination] == 0) continue;
          compare_room[destination]--;
          compare_words.push_back(slot[source]);
        end else begin
          if (mailbox_full[destination - 16]) continue;
          mailbox[destination - 16] = slot[source];
          mailbox_full[destination - 16] = 1;
        end
        slot_full[source] = 0;
        router_pointer = (source + 1) % 16;
        return;
      end
    endfunction

    function void step();
      for (int s = 0; s < 2; s++) begin
        int thread = 8 * s + int'(cycle % 8);
        if (enabled[thread] && !faulted[thread] && !parked[thread]) begin
          if (execute(thread)) retired[s]++;
        end else if (enabled[thread] && parked[thread]) begin
          retired[s]++;
        end
      end
      route();
      cycle++;
    endfunction

    function bit settled();
      for (int g = 0; g < 16; g++) begin
        if (enabled[g] && !faulted[g] && !parked[g] && !blocked[g]) return 0;
        if (slot_full[g]) return 0;
      end
      return 1;
    endfunction

    // runs until every enabled thread is parked, faulted or waiting for good
    function longint run(longint limit);
      longint quiet = 0;
      longint first = cycle;
      while (cycle - first < limit) begin
        step();
        quiet = settled() ? quiet + 1 : 0;
        if (quiet > 64) break;
      end
      return cycle - first;
    endfunction
  endclass

endpackage
