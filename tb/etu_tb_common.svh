  // SHARED STEPS
  etu_program_model model = new();
  int depth;                             // compare queue depth from CONFIG
  logic [31:0] config_word;

  // Reset pins change a quarter period after a falling edge, away from every sampling point.
  task automatic set_resets(bit core_n, bit axi_n);
    tick();
    #(period_ns / 4);
    rst_core_n = core_n;
    rst_axi_n = axi_n;
  endtask

  task automatic reset_both();
    set_resets(0, 0);
    tick(3);
    monitor_on = 1;
    tick(8);
    set_resets(1, 1);
    check(HOST_ID, ID_VALUE, '1, "ID after reset");
    read(HOST_CONFIG, config_word);
    depth = config_word[1:0];
    expect_equal("compare queue depth in CONFIG", depth, QUEUE_DEPTH);
  endtask

  task automatic drive_cap(int channel, bit level);
    cap_in[channel] = level;
  endtask

  // SEQUENCERS
  task automatic load_program(int sequencer, input bit [31:0] words [], input int at = 0);
    foreach (words[i]) begin
      write(seq_base(sequencer) + SEQ_PROGRAM + 16'(4 * (at + i)), words[i]);
      model.program_ram[sequencer][at + i] = words[i];
    end
  endtask

  task automatic write_data(int sequencer, int index, logic [31:0] value);
    write(seq_base(sequencer) + SEQ_DATA + 16'(4 * index), value);
    model.write_data(sequencer, index, value);
  endtask

  task automatic read_data(int sequencer, int index, output logic [31:0] value);
    read(seq_base(sequencer) + SEQ_DATA + 16'(4 * index), value);
  endtask

  task automatic write_register(int sequencer, int thread, int index, logic [31:0] value);
    write(seq_base(sequencer) + SEQ_REGISTERS + 16'(4 * (32 * thread + index)), value);
    model.write_register(8 * sequencer + thread, index, value);
  endtask

  task automatic write_table(int index, logic [31:0] value);
    write(TABLE_WINDOW + 16'(4 * index), value);
    model.table_ram[index] = value;
  endtask

  task automatic set_pc(int sequencer, int thread, int address);
    write(seq_base(sequencer) + SEQ_PC + 16'(4 * thread), address);
  endtask

  // starts the enabled threads of a sequencer at their SEQ_PC and mirrors it in the model
  task automatic start_threads(int sequencer, logic [7:0] enables, int address);
    for (int t = 0; t < 8; t++) begin
      set_pc(sequencer, t, address);
      model.enabled[8 * sequencer + t] = 0;
      if (enables[t]) model.start(8 * sequencer + t, 11'(address));
    end
    write(seq_base(sequencer) + SEQ_CTRL, {16'b0, enables, 8'h01});
  endtask

  task automatic run_sequencer(int sequencer, logic [7:0] enables);
    write(seq_base(sequencer) + SEQ_CTRL, {16'b0, enables, 8'h01});
  endtask

  // clears run and waits for drained
  task automatic stop_sequencer(int sequencer, logic [7:0] enables = 8'hFF);
    write(seq_base(sequencer) + SEQ_CTRL, {16'b0, enables, 8'h00});
    poll(seq_base(sequencer) + SEQ_STATUS, 32'h3, 32'h2, 60, "drained after run is cleared");
  endtask

  // compares the data RAM, the registers and the program counters with the model
  task automatic compare_sequencer(int sequencer, string what, bit registers = 1);
    logic [31:0] value;
    int mismatches = 0;
    for (int i = 0; i < 256; i++) begin
      logic [31:0] mask;
      if (model.data_known[sequencer][i] == 0) continue;
      for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{model.data_known[sequencer][i][b]}};
      read_data(sequencer, i, value);
      if ((value & mask) !== (model.data_ram[sequencer][i] & mask)) begin
        mismatches++;
        if (mismatches <= 12) fail($sformatf("%s: sequencer %0d data word %0d (thread %0d word %0d) is 0x%08h, model 0x%08h",
                       what, sequencer, i, i / 32, i % 32, value, model.data_ram[sequencer][i]));
      end
    end
    for (int t = 0; t < 8 && registers; t++) begin
      int thread = 8 * sequencer + t;
      for (int r = 1; r < 32; r++) begin
        if (!model.register_known[thread][r]) continue;
        read(seq_base(sequencer) + SEQ_REGISTERS + 16'(4 * (32 * t + r)), value);
        if (value !== model.registers[thread][r]) begin
          mismatches++;
          if (mismatches <= 12) fail($sformatf("%s: sequencer %0d thread %0d x%0d is 0x%08h, model 0x%08h", what,
                         sequencer, t, r, value, model.registers[thread][r]));
        end
      end
      if (model.enabled[thread]) begin
        read(seq_base(sequencer) + SEQ_PC + 16'(4 * t), value);
        if ((value & 32'h7FC) !== {21'b0, model.pc[thread]})
          fail($sformatf("%s: sequencer %0d thread %0d pc is 0x%03h, model 0x%03h", what,
                         sequencer, t, value & 32'h7FC, model.pc[thread]));
      end
    end
  endtask

  // snapshot of both sequencers' counters; returns the cycle that accepted the write
  task automatic snapshot(output longint accepted, output logic [31:0] cycles [2],
                          output logic [31:0] retired [2]);
    etu_axi_transfer transfer = axi_post_write(HOST_SNAPSHOT, 1);
    axi_wait(transfer);
    accepted = transfer.accept_cycle;
    for (int s = 0; s < 2; s++) begin
      read(seq_base(s) + SEQ_CYCLES_SNAP, cycles[s]);
      read(seq_base(s) + SEQ_RETIRED_SNAP, retired[s]);
    end
  endtask

  // SENDER PROGRAM
  // Each thread sends the words listed in its data words; see tests/cases/sender.s.
  typedef struct {
    logic [31:0] time_value;
    logic [31:0] angle;
    logic [31:0] info;
  } sender_entry_t;

  sender_entry_t sender_plan [16][$];

  function automatic void plan_word(int thread, int destination, logic [4:0] control,
                                    int time_value, bit time_relative = 1, int angle = 0,
                                    bit angle_relative = 1, int wait_units = -1);
    sender_entry_t entry;
    entry.time_value = time_value & 32'hFF_FFFF;
    entry.angle = angle & 32'hFF_FFFF;
    entry.info = {time_relative, angle_relative, wait_units >= 0, 1'b0, 12'(wait_units), 3'b0,
                  5'(destination), 3'b0, control};
    sender_plan[thread].push_back(entry);
  endfunction

  // loads the plans of the listed threads and starts them; other threads park
  task automatic start_senders(int sequencer, logic [7:0] threads);
    stop_sequencer(sequencer);
    for (int t = 0; t < 8; t++) begin
      int thread = 8 * sequencer + t;
      int base = 32 * t;
      if (!threads[t]) begin
        set_pc(sequencer, t, SENDER_FINISH);
        continue;
      end
      write_data(sequencer, base, sender_plan[thread].size());
      write_data(sequencer, base + 1, 0);
      foreach (sender_plan[thread][i]) begin
        write_data(sequencer, base + 4 + 3 * i, sender_plan[thread][i].time_value);
        write_data(sequencer, base + 5 + 3 * i, sender_plan[thread][i].angle);
        write_data(sequencer, base + 6 + 3 * i, sender_plan[thread][i].info);
      end
      set_pc(sequencer, t, SENDER_START);
    end
    run_sequencer(sequencer, 8'hFF);
  endtask

  // waits until a thread has sent a number of words; returns the progress word
  task automatic wait_sent(int thread, int count, int limit, output logic [31:0] progress);
    poll(seq_base(thread / 8) + SEQ_DATA + 16'(4 * (32 * (thread % 8) + 1)), 32'hFFFF, count, limit,
         $sformatf("thread %0d sending %0d words", thread, count));
    read_data(thread / 8, 32 * (thread % 8) + 1, progress);
  endtask

  task automatic sender_start_time(int thread, output logic [23:0] start_time);
    logic [31:0] value;
    read_data(thread / 8, 32 * (thread % 8) + 2, value);
    start_time = value[23:0];
  endtask

  function automatic void clear_plans();
    for (int g = 0; g < 16; g++) sender_plan[g].delete();
  endfunction
