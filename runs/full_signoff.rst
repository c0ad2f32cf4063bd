Whole sign-off runs
===================

Run E: ``signoff run signoff/etu.toml -j 8`` on the layout of 774b9c9 with the configuration of 1bb053a.
Run F: the same with ``--record`` at 4c96a20, on a rebuild from scratch that gave the same DEF files as
run E's layout. Run G: ``make signoff`` from an empty build folder at 2933dd3, which rebuilt the same DEF
and GDS files. Each sign-off run took 21 to 25 minutes on 8 cores, and run G 26 minutes in all.

Cause
-----

Run E passed every layout, timing and deck check and failed four that the configuration or the bench
decide::

    FAIL  structure    fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input":
          s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0], s_axi_arprot[1], s_axi_arprot[2] and 5 more
    FAIL  crossings    fail unlisted/capture: 180667 crossings with no [[crossing]] entry:
          u_angle.angle_value[8] (scan_clk1) to u_seq1.angle_now[8] (scan_clk2), ...
    FAIL  equiv        fail clocks: 9360 of 12481 registers' clocks and edges differ from the synthesised netlist
    FAIL  bench        fail run/default: BENCH FAIL sequencer @19903: instruction kinds: sequencer 0 thread 0 x6
          is 0x0000228c, model 0x000004f8

* The ten inputs are ``awprot``, ``arprot`` and address bits 1:0 of both channels, which the interface
  specification leaves unread.
* In capture the four scan clocks are separate clocks, which sign-off takes as unrelated unless told. The
  tester drives them with fixed offsets of 10 ns, and the constraints time paths between the groups.
* The scan stage moves clock leaves from group 0 to the muxes of groups 1 to 3. These pass ``clk_core``
  while ``test_mode`` is 0, but equivalence held only ``scan_en``.
* The bench stops in the sequencer on the RTL itself, and with it coverage, mutants, gate simulation,
  power, drop and the throughput goal.

Fix
---

The configuration lists the unread inputs under ``[[allow]]`` with the specification's reason, relates
the four scan clocks, and holds ``test_mode`` at 0 for equivalence beside ``scan_en``. Structure,
crossings and equivalence then passed in run F. The bench misses stay, each on the pending list.

Excerpts of run F
-----------------

::

    PASS  equiv        6 of 6 items passed, 120 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  crossings    6 of 6 items passed, 649 s
            note: declared related, and left to timing where the SDC times them together: scan_clk0, scan_clk1, scan_clk2, scan_clk3
    PASS  slack        57 of 57 items passed, 574 s
    PASS  clocks       36 of 36 items passed, 1020 s
    PASS  lvs          13 of 13 items passed, 1174 s
    PASS  drc          3 of 3 items passed, 1251 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  routing      6 of 6 items passed, 1001 s
    FAIL  rtl          4 of 6 items passed, 1258 s
            fail registers: 136 of 12306 registers' next states differ from the RTL: u_seq0.a_value[0], ...
            note: 144 registers of the RTL have no partner: u_seq1.program_counter[71], ...
            note: 144 registers of the final netlist have no partner: u_seq0.program_counter[0][0], ...
    figures: synth_cells=59282 die_area_um2=4e+06 core_area_um2=3.9121e+06 cell_area_um2=1.3313e+06
             wire_length_um=6.9204e+06 period_ns=8.333 setup_slack_ns=0.13606 hold_slack_ns=0.045364
    SIGNOFF FAIL etu (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, rtl, power,
             ir, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Before and after
----------------

=====================================  ===============  ===============
Check                                  Run E            Run F
=====================================  ===============  ===============
structure                              fail             pass
crossings                              fail             pass
equiv                                  fail             pass
rtl                                    fail, 522 regs   fail, 136 regs
slack, clocks, electrical, sdc         pass             pass
drc, lvs, routing, antenna             pass             pass
bench and what needs it                fail             fail
=====================================  ===============  ===============

Holding ``test_mode`` at 0 also took the ``rtl`` check from 6,985 registers with other clocks to none. Of
its 522 registers with other next states, 136 remain.

Open and unchecked
------------------

* Every miss of run F is a row of ``signoff/pending``: the bench and the six checks that need a passing
  bench run, and ``rtl`` on the sequencers' program counters, which synthesis names per thread where the
  RTL has packed bits. The project's equivalence check proves the placed netlist equal to the RTL in func
  (at 4c96a20), but the registers are not listed under ``[[retimed]]``.
* The kit's extra DRC rules and the density rules were not run, and there is no metal fill.
* The memories are the kit's black boxes for DRC and LVS.
* Power and IR drop were not measured, since the workload is the failing bench run.
* ``record`` compared nothing in run F, which wrote the first ``runs/signoff.csv``. In run G it passed
  (14 of 14 figures), and with every miss on the pending list the verdict was::

    SIGNOFF OPEN etu (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, rtl, power, ir,
             goals; not applicable: lock, frozen, rebuilt, levels, faults
    make[1]: *** No rule to make target 'checks'.  Stop.

  ``make signoff`` therefore failed on its last step, the project's own checks, which are not in this
  branch yet.
