// Eight-thread barrel RV32I sequencer with its program, data and register RAMs.
module etu_seq #(
  parameter sequencer_id = 0
) (
  input               clk,
  input               rst_n,
  input               rst_sync_n,         // for the answer, which the host domain samples
  input               test_mode,

  // host request stage, one edge ahead of the register bus
  input               bus_select,
  input               bus_write,
  input      [15:0]   bus_address,
  input      [31:0]   bus_write_data,
  input      [3:0]    bus_write_strobe,
  output reg          bus_ready,
  output reg [31:0]   bus_read_data,
  output reg          bus_error,

  input      [23:0]   time_value,
  input      [23:0]   angle_value,
  input               snapshot,
  output              drained,
  output reg          irq,

  // router source (threads 0 to 7)
  output     [7:0]    event_valid,
  output     [8*5-1:0]  event_dest,
  output     [8*53-1:0] event_word,
  input      [7:0]    event_grant,

  // router destination (mailboxes 0 to 7)
  input      [7:0]    delivery_valid,
  input      [52:0]   delivery_word,
  input      [4:0]    delivery_source,
  output     [7:0]    credit_return,

  // table RAM port
  output              table_enable,
  output     [8:0]    table_address,
  input      [31:0]   table_read_data,
  input               table_block,        // the host takes the port this cycle

  // memory BIST
  input      [13:0]   mbist_command,
  input      [3:0]    mbist_select,     // program, data, register A, register B
  output     [3:0]    mbist_mismatch,
  input      [4:0]    bist_lock         // own four macros, then the table RAM
);

  integer t;

  // DISTRIBUTION STAGE
  reg [23:0] time_now;
  reg [23:0] angle_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= 24'b0;
      angle_now <= 24'b0;
    end else begin
      time_now <= time_value;
      angle_now <= angle_value;
    end
  end

  // THREAD STATE
  reg        run;
  reg [7:0]  thread_enable;
  reg [7:0]  fault;
  reg [7:0]  irq_flags;
  reg [7:0]  irq_enable;
  reg [71:0] program_counter;         // nine bits a thread, word address, byte address bits [10:2]
  reg [2:0]  slot;

  // MEMORY PORTS
  wire [31:0] program_read_data;
  wire [31:0] data_read_data;
  wire [31:0] register_a_read_data;
  wire [31:0] register_b_read_data;

  // HOST REQUEST
  reg         request;
  reg         request_write;
  reg  [12:0] request_offset;
  reg  [31:0] request_data;
  reg  [3:0]  request_strobe;
  wire        request_refused;
  wire        program_go;
  wire        data_go;
  wire        register_write_go;
  reg         register_read_wait;
  wire        register_read_go;

  wire [31:0] request_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}},
                              {8{request_strobe[1]}}, {8{request_strobe[0]}}};

  // PIPELINE REGISTERS
  reg         i_valid;
  reg  [2:0]  i_thread;
  reg  [8:0]  i_pc;

  reg         d_valid;
  reg  [2:0]  d_thread;
  reg  [8:0]  d_pc;
  reg  [31:0] d_instruction;

  reg         r_valid;
  reg  [2:0]  r_thread;
  reg  [8:0]  r_pc;
  reg         r_illegal;
  reg         r_a_from_register;
  reg         r_b_from_register;
  reg         r_b_immediate;
  reg         r_store_from_register;
  reg  [4:0]  r_rd;
  reg         r_writes_rd;
  reg  [31:0] r_immediate;
  reg         r_operand_a_pc;
  reg         r_subtract;
  reg         r_select_sum;
  reg         r_select_less;
  reg         r_select_less_unsigned;
  reg         r_select_xor;
  reg         r_select_or;
  reg         r_select_and;
  reg         r_select_shift_left;
  reg         r_select_shift_right;
  reg         r_shift_arithmetic;
  reg         r_select_link;
  reg         r_branch;
  reg         r_jump;
  reg         r_jump_register;
  reg         r_load;
  reg         r_store;
  reg  [1:0]  r_size;
  reg         r_load_unsigned;
  reg  [2:0]  r_condition;

  reg         x_valid;
  reg  [2:0]  x_thread;
  reg         x_illegal;
  reg         x_a_from_register;
  reg         x_b_from_register;
  reg         x_store_from_register;
  reg  [4:0]  x_rd;
  reg         x_writes_rd;
  reg  [31:0] x_a_other;
  reg  [31:0] x_b_other;
  reg  [31:0] x_rs1;                  // operand flops at the register RAM pins
  reg  [31:0] x_rs2;
  reg  [8:0]  x_target;
  reg  [8:0]  x_link;
  reg         x_subtract;
  reg         x_select_sum;
  reg         x_select_less;
  reg         x_select_less_unsigned;
  reg         x_select_xor;
  reg         x_select_or;
  reg         x_select_and;
  reg         x_select_shift_left;
  reg         x_select_shift_right;
  reg         x_shift_arithmetic;
  reg         x_select_link;
  reg         x_branch;
  reg         x_jump;
  reg         x_jump_register;
  reg         x_load;
  reg         x_store;
  reg  [1:0]  x_size;
  reg         x_load_unsigned;
  reg  [2:0]  x_condition;

  reg         m_valid;
  reg  [2:0]  m_thread;
  reg         m_illegal;
  reg  [4:0]  m_rd;
  reg         m_writes_rd;
  reg  [31:0] m_result;
  reg  [31:0] m_store_data;
  reg         m_equal;
  reg         m_less;
  reg         m_less_unsigned;
  reg         m_branch;
  reg         m_jump;
  reg  [2:0]  m_condition;
  reg  [8:0]  m_target;
  reg  [8:0]  m_link;
  reg         m_load;
  reg         m_store;
  reg  [1:0]  m_size;
  reg         m_load_unsigned;

  reg         a_write;
  reg         a_retire;
  reg  [2:0]  a_thread;
  reg  [4:0]  a_rd;
  reg         a_load;
  reg  [1:0]  a_size;
  reg         a_load_unsigned;
  reg  [1:0]  a_byte;
  reg         a_from_data;
  reg         a_from_table;
  reg  [31:0] a_value;

  reg         w_write;
  reg  [2:0]  w_thread;
  reg  [4:0]  w_rd;
  reg         w_load;
  reg  [1:0]  w_size;
  reg         w_load_unsigned;
  reg  [1:0]  w_byte;
  reg         w_from_data;
  reg         w_from_table;
  reg  [31:0] w_value;
  reg  [31:0] w_data_read;            // flops at the data and table RAM pins
  reg  [31:0] w_table_read;

  assign drained = !run && !(i_valid || d_valid || r_valid || x_valid || m_valid
                             || a_write || a_retire || w_write);

  // F STAGE
  wire fetch = run && thread_enable[slot] && !fault[slot];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
      i_valid <= 1'b0;
      i_thread <= 3'd0;
      i_pc <= 9'd0;
    end else begin
      slot <= slot + 3'd1;
      i_valid <= fetch && !program_go;
      i_thread <= slot;
      i_pc <= program_counter[9*slot +: 9];
    end
  end

  // I STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_thread <= 3'd0;
      d_pc <= 9'd0;
    end else begin
      d_valid <= i_valid;
      d_thread <= i_thread;
      d_pc <= i_pc;
    end
  end

  always @(posedge clk)
    d_instruction <= program_read_data;

  // D STAGE
  wire        decode_illegal;
  wire        decode_uses_rs1;
  wire        decode_uses_rs2;
  wire        decode_writes_rd;
  wire [31:0] decode_immediate;
  wire        decode_operand_a_pc;
  wire        decode_subtract;
  wire        decode_select_sum;
  wire        decode_select_less;
  wire        decode_select_less_unsigned;
  wire        decode_select_xor;
  wire        decode_select_or;
  wire        decode_select_and;
  wire        decode_select_shift_left;
  wire        decode_select_shift_right;
  wire        decode_shift_arithmetic;
  wire        decode_select_link;
  wire        decode_branch;
  wire        decode_jump;
  wire        decode_jump_register;
  wire        decode_load;
  wire        decode_store;
  wire [1:0]  decode_size;
  wire        decode_load_unsigned;

  etu_seq_decode u_decode (
    .instruction          (d_instruction),
    .illegal              (decode_illegal),
    .uses_rs1             (decode_uses_rs1),
    .uses_rs2             (decode_uses_rs2),
    .writes_rd            (decode_writes_rd),
    .immediate            (decode_immediate),
    .operand_a_pc         (decode_operand_a_pc),
    .subtract             (decode_subtract),
    .select_sum           (decode_select_sum),
    .select_less          (decode_select_less),
    .select_less_unsigned (decode_select_less_unsigned),
    .select_xor           (decode_select_xor),
    .select_or            (decode_select_or),
    .select_and           (decode_select_and),
    .select_shift_left    (decode_select_shift_left),
    .select_shift_right   (decode_select_shift_right),
    .shift_arithmetic     (decode_shift_arithmetic),
    .select_link          (decode_select_link),
    .branch               (decode_branch),
    .jump                 (decode_jump),
    .jump_register        (decode_jump_register),
    .load                 (decode_load),
    .store                (decode_store),
    .size                 (decode_size),
    .load_unsigned        (decode_load_unsigned)
  );

  wire [4:0] d_rs1 = d_instruction[19:15];
  wire [4:0] d_rs2 = d_instruction[24:20];
  wire [4:0] d_rd = d_instruction[11:7];

  // A host read of the register RAM takes the rs1 port in the slot of the thread it reads,
  // so that thread's instruction in D is dropped and issues again in its next slot.
  wire d_dropped = register_read_go && decode_uses_rs1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= d_valid && !d_dropped;
    end
  end

  always @(posedge clk) begin
    r_thread <= d_thread;
    r_pc <= d_pc;
    r_illegal <= decode_illegal;
    r_a_from_register <= decode_uses_rs1 && d_rs1 != 5'd0;
    r_b_from_register <= decode_uses_rs2 && d_rs2 != 5'd0;
    r_b_immediate <= !decode_uses_rs2;
    r_store_from_register <= d_rs2 != 5'd0;
    r_rd <= d_rd;
    r_writes_rd <= decode_writes_rd && d_rd != 5'd0;
    r_immediate <= decode_immediate;
    r_operand_a_pc <= decode_operand_a_pc;
    r_subtract <= decode_subtract;
    r_select_sum <= decode_select_sum;
    r_select_less <= decode_select_less;
    r_select_less_unsigned <= decode_select_less_unsigned;
    r_select_xor <= decode_select_xor;
    r_select_or <= decode_select_or;
    r_select_and <= decode_select_and;
    r_select_shift_left <= decode_select_shift_left;
    r_select_shift_right <= decode_select_shift_right;
    r_shift_arithmetic <= decode_shift_arithmetic;
    r_select_link <= decode_select_link;
    r_branch <= decode_branch;
    r_jump <= decode_jump;
    r_jump_register <= decode_jump_register;
    r_load <= decode_load;
    r_store <= decode_store;
    r_size <= decode_size;
    r_load_unsigned <= decode_load_unsigned;
    r_condition <= d_instruction[14:12];
  end

  // R STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= r_valid;
    end
  end

  always @(posedge clk) begin
    x_rs1 <= register_a_read_data;
    x_rs2 <= register_b_read_data;
    x_thread <= r_thread;
    x_illegal <= r_illegal;
    x_a_from_register <= r_a_from_register;
    x_b_from_register <= r_b_from_register;
    x_store_from_register <= r_store_from_register;
    x_rd <= r_rd;
    x_writes_rd <= r_writes_rd;
    x_a_other <= r_operand_a_pc ? {21'b0, r_pc, 2'b00} : 32'b0;
    x_b_other <= r_b_immediate ? r_immediate : 32'b0;
    x_target <= r_pc + r_immediate[10:2];
    x_link <= r_pc + 9'd1;
    x_subtract <= r_subtract;
    x_select_sum <= r_select_sum;
    x_select_less <= r_select_less;
    x_select_less_unsigned <= r_select_less_unsigned;
    x_select_xor <= r_select_xor;
    x_select_or <= r_select_or;
    x_select_and <= r_select_and;
    x_select_shift_left <= r_select_shift_left;
    x_select_shift_right <= r_select_shift_right;
    x_shift_arithmetic <= r_shift_arithmetic;
    x_select_link <= r_select_link;
    x_branch <= r_branch;
    x_jump <= r_jump;
    x_jump_register <= r_jump_register;
    x_load <= r_load;
    x_store <= r_store;
    x_size <= r_size;
    x_load_unsigned <= r_load_unsigned;
    x_condition <= r_condition;
  end

  // X STAGE
  wire [31:0] operand_a = x_a_from_register ? x_rs1 : x_a_other;
  wire [31:0] operand_b = x_b_from_register ? x_rs2 : x_b_other;
  wire [31:0] alu_result;
  wire [31:0] alu_sum;
  wire        alu_equal;
  wire        alu_less;
  wire        alu_less_unsigned;

  etu_seq_alu u_alu (
    .operand_a            (operand_a),
    .operand_b            (operand_b),
    .link                 ({21'b0, x_link, 2'b00}),
    .subtract             (x_subtract),
    .select_sum           (x_select_sum),
    .select_less          (x_select_less),
    .select_less_unsigned (x_select_less_unsigned),
    .select_xor           (x_select_xor),
    .select_or            (x_select_or),
    .select_and           (x_select_and),
    .select_shift_left    (x_select_shift_left),
    .select_shift_right   (x_select_shift_right),
    .shift_arithmetic     (x_shift_arithmetic),
    .select_link          (x_select_link),
    .result               (alu_result),
    .sum                  (alu_sum),
    .equal                (alu_equal),
    .less                 (alu_less),
    .less_unsigned        (alu_less_unsigned)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= x_valid;
    end
  end

  always @(posedge clk) begin
    m_thread <= x_thread;
    m_illegal <= x_illegal;
    m_rd <= x_rd;
    m_writes_rd <= x_writes_rd;
    m_result <= alu_result;
    m_store_data <= x_store_from_register ? x_rs2 : 32'b0;
    m_equal <= alu_equal;
    m_less <= alu_less;
    m_less_unsigned <= alu_less_unsigned;
    m_branch <= x_branch;
    m_jump <= x_jump;
    m_condition <= x_condition;
    m_target <= x_jump_register ? alu_sum[10:2] : x_target;
    m_link <= x_link;
    m_load <= x_load;
    m_store <= x_store;
    m_size <= x_size;
    m_load_unsigned <= x_load_unsigned;
  end

  // M STAGE
  reg condition_holds;

  always @(*) begin
    case (m_condition)
      3'b000: condition_holds = m_equal;
      3'b001: condition_holds = !m_equal;
      3'b100: condition_holds = m_less;
      3'b101: condition_holds = !m_less;
      3'b110: condition_holds = m_less_unsigned;
      default: condition_holds = !m_less_unsigned;
    endcase
  end

  wire m_taken = m_jump || (m_branch && condition_holds);

  wire m_memory = m_valid && (m_load || m_store);
  wire in_data = m_result[31:10] == 22'd0;
  wire in_table = m_result[31:11] == 21'd2;
  wire in_io = m_result[31:6] == 26'h80;

  wire m_data_access = m_memory && in_data;
  wire m_io_access = m_memory && in_io;

  wire [31:0] io_read_data;
  wire        io_blocked;
  wire [7:0]  irq_set;

  etu_seq_io #(
    .sequencer_id (sequencer_id)
  ) u_io (
    .clk             (clk),
    .rst_n           (rst_n),
    .access          (m_io_access),
    .thread          (m_thread),
    .index           (m_result[5:2]),
    .store           (m_store),
    .store_data      (m_store_data),
    .time_now        (time_now),
    .angle_now       (angle_now),
    .read_data       (io_read_data),
    .blocked         (io_blocked),
    .irq_set         (irq_set),
    .event_valid     (event_valid),
    .event_dest      (event_dest),
    .event_word      (event_word),
    .event_grant     (event_grant),
    .delivery_valid  (delivery_valid),
    .delivery_word   (delivery_word),
    .delivery_source (delivery_source),
    .credit_return   (credit_return)
  );

  // A host access to the data RAM or to the table RAM takes the port, and a thread's access to
  // that RAM in the same cycle is treated as blocked.
  assign table_enable = m_valid && m_load && in_table;

  wire m_blocked = io_blocked || (data_go && m_data_access) || (table_block && table_enable);
  wire m_retire = m_valid && !m_illegal && !m_blocked;
  assign table_address = m_result[10:2];

  // store lanes
  reg [31:0] store_lanes;
  reg [31:0] store_mask;

  always @(*) begin
    case (m_size)
      2'd0: begin
        store_lanes = {4{m_store_data[7:0]}};
        store_mask = 32'hFF << {m_result[1:0], 3'b000};
      end
      2'd1: begin
        store_lanes = {2{m_store_data[15:0]}};
        store_mask = m_result[1] ? 32'hFFFF0000 : 32'h0000FFFF;
      end
      default: begin
        store_lanes = m_store_data;
        store_mask = 32'hFFFFFFFF;
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_write <= 1'b0;
      a_retire <= 1'b0;
    end else begin
      a_write <= m_retire && m_writes_rd;
      a_retire <= m_retire;
    end
  end

  always @(posedge clk) begin
    a_thread <= m_thread;
    a_rd <= m_rd;
    a_load <= m_load;
    a_size <= m_size;
    a_load_unsigned <= m_load_unsigned;
    a_byte <= m_result[1:0];
    a_from_data <= m_load && in_data;
    a_from_table <= m_load && in_table;
    a_value <= m_load ? (in_io ? io_read_data : 32'b0) : m_result;
  end

  // A STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_write <= 1'b0;
    end else begin
      w_write <= a_write;
    end
  end

  always @(posedge clk) begin
    w_data_read <= data_read_data;
    w_table_read <= table_read_data;
    w_thread <= a_thread;
    w_rd <= a_rd;
    w_load <= a_load;
    w_size <= a_size;
    w_load_unsigned <= a_load_unsigned;
    w_byte <= a_byte;
    w_from_data <= a_from_data;
    w_from_table <= a_from_table;
    w_value <= a_value;
  end

  // W STAGE
  wire [31:0] loaded_word = ({32{w_from_data}} & w_data_read)
                          | ({32{w_from_table}} & w_table_read)
                          | w_value;
  wire [7:0]  loaded_byte = loaded_word[8*w_byte +: 8];
  wire [15:0] loaded_half = w_byte[1] ? loaded_word[31:16] : loaded_word[15:0];

  reg [31:0] write_back;

  always @(*) begin
    if (!w_load)
      write_back = w_value;
    else if (w_size == 2'd0)
      write_back = {{24{loaded_byte[7] && !w_load_unsigned}}, loaded_byte};
    else if (w_size == 2'd1)
      write_back = {{16{loaded_half[15] && !w_load_unsigned}}, loaded_half};
    else
      write_back = loaded_word;
  end

  // THREAD CONTROL AND COUNTERS
  reg  [31:0] cycles;
  reg  [31:0] retired;
  reg  [31:0] cycles_snapshot;
  reg  [31:0] retired_snapshot;

  wire        register_write = request && request_write && !request_refused
                               && |request_strobe && request_offset[12:6] == 7'd0;
  wire [3:0]  register_index = request_offset[5:2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      thread_enable <= 8'hFF;
      fault <= 8'b0;
      irq_flags <= 8'b0;
      irq_enable <= 8'b0;
      irq <= 1'b0;
      cycles <= 32'b0;
      retired <= 32'b0;
      cycles_snapshot <= 32'b0;
      retired_snapshot <= 32'b0;
      for (t = 0; t < 8; t = t + 1)
        program_counter[9*t +: 9] <= 9'd0;
    end else begin
      if (register_write && register_index == 4'd0) begin
        run <= request_data[0];
        thread_enable <= request_data[15:8];
      end

      fault <= (fault & ~(register_write && register_index == 4'd1 ? request_data[15:8] : 8'b0))
             | (m_valid && m_illegal ? 8'b1 << m_thread : 8'b0);

      irq_flags <= (irq_flags & ~(register_write && register_index == 4'd2 ? request_data[7:0] : 8'b0))
                 | irq_set;

      if (register_write && register_index == 4'd3)
        irq_enable <= request_data[7:0];

      irq <= |(irq_flags & irq_enable);

      if (run)
        cycles <= cycles + 32'd1;
      if (a_retire)
        retired <= retired + 32'd1;
      if (snapshot) begin
        cycles_snapshot <= cycles;
        retired_snapshot <= retired;
      end

      for (t = 0; t < 8; t = t + 1) begin
        if (register_write && register_index == {1'b1, t[2:0]})
          program_counter[9*t +: 9] <= request_data[10:2];
        else if (m_retire && m_thread == t[2:0])
          program_counter[9*t +: 9] <= m_taken ? m_target : m_link;
      end
    end
  end

  // HOST ACCESS
  // The request register takes the host's request stage, so the refusal and the RAM port
  // selects below act in the cycle that ends at edge 2.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_offset <= 13'd0;
      request_data <= 32'b0;
      request_strobe <= 4'b0;
    end else begin
      request <= bus_select;
      if (bus_select) begin
        request_write <= bus_write;
        request_offset <= bus_address[12:0];
        request_data <= bus_write_data;
        request_strobe <= bus_write_strobe;
      end
    end
  end

  wire window_data = request_offset[12:10] == 3'b001;
  wire window_program = request_offset[12:11] == 2'b01;
  wire window_register = request_offset[12:10] == 3'b100;
  wire is_control = request_offset[12:2] == 11'd0;
  wire is_pc = request_offset[12:5] == 8'd1;

  assign request_refused =
       (window_program && ((request_write && !drained) || bist_lock[0]))
    || (window_data && ((request_write && !drained) || bist_lock[1]))
    || (window_register && ((request_write && !drained) || bist_lock[2] || bist_lock[3]))
    || (is_pc && request_write && !drained)
    || (is_control && request_write && |request_strobe && request_data[0] && |bist_lock);

  wire accept = request && !request_refused;
  wire register_read_start = accept && window_register && !request_write;
  wire read_waiting = register_read_start || register_read_wait;

  assign program_go = accept && window_program;
  assign data_go = accept && window_data;
  assign register_write_go = accept && window_register && request_write;

  // A register RAM read takes port B of copy A in the cycle in which its thread is in D.
  assign register_read_go = read_waiting && slot == request_offset[9:7] + 3'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      register_read_wait <= 1'b0;
    else
      register_read_wait <= read_waiting && !register_read_go;
  end

  // read response pipeline: program, data, register
  reg [2:0] read_first;
  reg [2:0] read_second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 3'b0;
      read_second <= 3'b0;
    end else begin
      read_first <= {program_go && !request_write, data_go && !request_write, register_read_go};
      read_second <= read_first;
    end
  end

  reg [31:0] register_read_data;

  always @(*) begin
    register_read_data = 32'b0;
    if (request_offset[12:6] == 7'd0) begin
      case (register_index)
        4'd0: register_read_data = {16'b0, thread_enable, 7'b0, run};
        4'd1: register_read_data = {16'b0, fault, 6'b0, drained, run};
        4'd2: register_read_data = {24'b0, irq_flags};
        4'd3: register_read_data = {24'b0, irq_enable};
        4'd4: register_read_data = cycles;
        4'd5: register_read_data = retired;
        4'd6: register_read_data = cycles_snapshot;
        4'd7: register_read_data = retired_snapshot;
        default: register_read_data = {21'b0, program_counter[9*register_index[2:0] +: 9], 2'b00};
      endcase
    end
  end

  wire ram_read = !request_write && !request_refused
                  && (request_offset[12:10] == 3'b001 || request_offset[12:11] == 2'b01
                      || request_offset[12:10] == 3'b100);
  wire respond_now = request && !ram_read;
  wire respond_read = |read_second;

  // Register 0 of each thread reads as zero through the window too.
  wire [31:0] ram_read_data = ({32{read_second[2]}} & d_instruction)
                            | ({32{read_second[1]}} & w_data_read)
                            | ({32{read_second[0] && request_offset[6:2] != 5'd0}} & x_rs1);

  // A core reset clears the answer at an edge, so the host domain never samples it half cleared.
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      bus_ready <= 1'b0;
      bus_error <= 1'b0;
      bus_read_data <= 32'b0;
    end else begin
      bus_ready <= respond_now || respond_read;
      bus_error <= respond_now && request_refused;
      if (respond_read)
        bus_read_data <= ram_read_data;
      else if (respond_now && !request_write && !request_refused)
        bus_read_data <= register_read_data;
      else
        bus_read_data <= 32'b0;
    end
  end

  // PROGRAM RAM
  etu_sram_1p_512x32 u_program_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .enable         (program_go || fetch),
    .write          (program_go && request_write),
    .address        (program_go ? request_offset[10:2] : program_counter[9*slot +: 9]),
    .write_data     (request_data),
    .write_mask     (request_mask),
    .read_data      (program_read_data),
    .mbist_command  (mbist_command),
    .mbist_select   (mbist_select[0]),
    .mbist_mismatch (mbist_mismatch[0])
  );

  // DATA RAM
  etu_sram_1p_256x32 u_data_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .enable         (data_go || m_data_access),
    .write          (data_go ? request_write : m_store),
    .address        (data_go ? request_offset[9:2] : m_result[9:2]),
    .write_data     (data_go ? request_data : store_lanes),
    .write_mask     (data_go ? request_mask : store_mask),
    .read_data      (data_read_data),
    .mbist_command  (mbist_command),
    .mbist_select   (mbist_select[1]),
    .mbist_mismatch (mbist_mismatch[1])
  );

  // REGISTER RAM COPIES
  wire        register_port_a_enable = register_write_go || w_write;
  wire [7:0]  register_port_a_address = register_write_go ? request_offset[9:2] : {w_thread, w_rd};
  wire [31:0] register_port_a_data = register_write_go ? request_data : write_back;
  wire [31:0] register_port_a_mask = register_write_go ? request_mask : 32'hFFFFFFFF;

  etu_sram_2p_256x32 u_register_ram_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .a_enable       (register_port_a_enable),
    .a_write        (1'b1),
    .a_address      (register_port_a_address),
    .a_write_data   (register_port_a_data),
    .a_write_mask   (register_port_a_mask),
    .a_read_data    (),
    .b_enable       (register_read_go || (d_valid && decode_uses_rs1)),
    .b_write        (1'b0),
    .b_address      (register_read_go ? request_offset[9:2] : {d_thread, d_rs1}),
    .b_write_data   (32'b0),
    .b_write_mask   (32'b0),
    .b_read_data    (register_a_read_data),
    .mbist_command  (mbist_command),
    .mbist_select   (mbist_select[2]),
    .mbist_mismatch (mbist_mismatch[2])
  );

  etu_sram_2p_256x32 u_register_ram_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .a_enable       (register_port_a_enable),
    .a_write        (1'b1),
    .a_address      (register_port_a_address),
    .a_write_data   (register_port_a_data),
    .a_write_mask   (register_port_a_mask),
    .a_read_data    (),
    .b_enable       (d_valid && (decode_uses_rs2 || decode_store)),
    .b_write        (1'b0),
    .b_address      ({d_thread, d_rs2}),
    .b_write_data   (32'b0),
    .b_write_mask   (32'b0),
    .b_read_data    (register_b_read_data),
    .mbist_command  (mbist_command),
    .mbist_select   (mbist_select[3]),
    .mbist_mismatch (mbist_mismatch[3])
  );

endmodule
