  // OUTPUT MONITOR
  // Every change of cmp_out and every trig_out pulse is logged with the clk_core edge that made it.
  longint      cmp_change_cycle [16][$];
  bit          cmp_change_level [16][$];
  longint      trig_pulse_cycle [4][$];
  logic [15:0] cmp_last;
  logic [3:0]  trig_last;
  bit          monitor_on;
  bit          trig_width_check;
  longint      irq_rise_cycle [$];
  logic        irq_last;

  initial begin
    monitor_on = 0;
    trig_width_check = 1;
    forever begin
      tick();
      if (monitor_on && !scan_shift) begin
        if ($isunknown({cmp_out, trig_out, irq, s_axi_awready, s_axi_wready, s_axi_arready,
                        s_axi_bvalid, s_axi_rvalid}))
          fail("an output is unknown after reset");
        if (!rst_core_n && (cmp_out != 0 || trig_out != 0))
          fail($sformatf("cmp_out 0x%04h and trig_out 0x%h during the core reset", cmp_out, trig_out));
        for (int c = 0; c < 16; c++) begin
          if (cmp_out[c] != cmp_last[c]) begin
            cmp_change_cycle[c].push_back(cycle);
            cmp_change_level[c].push_back(cmp_out[c]);
          end
        end
        for (int t = 0; t < 4; t++) begin
          if (trig_out[t] && !trig_last[t]) trig_pulse_cycle[t].push_back(cycle);
          if (trig_out[t] && trig_last[t] && trig_width_check)
            fail($sformatf("trig_out[%0d] high for two cycles", t));
        end
        if (irq && !irq_last) irq_rise_cycle.push_back(cycle);
      end
      cmp_last = cmp_out;
      trig_last = trig_out;
      irq_last = irq;
    end
  end

  function automatic void clear_output_log();
    for (int c = 0; c < 16; c++) begin
      cmp_change_cycle[c].delete();
      cmp_change_level[c].delete();
    end
    for (int t = 0; t < 4; t++) trig_pulse_cycle[t].delete();
    irq_rise_cycle.delete();
  endfunction

  // changes of one output at or after a cycle
  function automatic int changes_since(int channel, longint since);
    int count = 0;
    foreach (cmp_change_cycle[channel][i]) if (cmp_change_cycle[channel][i] >= since) count++;
    return count;
  endfunction

  function automatic longint first_change_since(int channel, longint since);
    foreach (cmp_change_cycle[channel][i])
      if (cmp_change_cycle[channel][i] >= since) return cmp_change_cycle[channel][i];
    return -1;
  endfunction

  function automatic int pulses_since(int trigger, longint since);
    int count = 0;
    foreach (trig_pulse_cycle[trigger][i]) if (trig_pulse_cycle[trigger][i] >= since) count++;
    return count;
  endfunction

  function automatic longint first_pulse_since(int trigger, longint since);
    foreach (trig_pulse_cycle[trigger][i])
      if (trig_pulse_cycle[trigger][i] >= since) return trig_pulse_cycle[trigger][i];
    return -1;
  endfunction
