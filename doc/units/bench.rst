Top-level testbench
===================

``etu_tb`` drives ``etu`` at its ports and nowhere else. It makes ``clk_core`` at 8.333 ns and
``clk_axi`` at twice that period, rising with every other core edge, and holds both resets low
for about 13 core cycles at the start of every run. One run is chosen with ``+test=NAME``. It prints
``BENCH PASS`` or a ``BENCH FAIL`` line for each miss, and a watchdog on core cycles ends a run that
hangs. Sign-off's bench check builds the bench in a simulator of its own (see ``tools/README.rst``)
and runs the eleven runs that design.json lists, so the bench must keep building there. Every run
also passes in our simulator, four-state from X with the kit's cell and macro models.

Structure
---------

=============================  ===============================================================
File                           Contents
=============================  ===============================================================
``tb/etu_tb.sv``               clocks, ports, the verdict and the run selection, each run in its
                               own process
``tb/etu_tb_pkg.sv``           register map, event word, capture filter model and the RV32I
                               model of both sequencers
``tb/etu_tb_axi.svh``          AXI4-Lite master in one agent process, with protocol checks
``tb/etu_tb_monitor.svh``      log of every ``cmp_out`` change and ``trig_out`` pulse
``tb/etu_tb_common.svh``       resets, program loading, the sender program's plans
``tb/etu_programs.svh``        thread programs, generated from ``tests/cases/*.s`` by
                               ``make -f tb/bench.mk programs``
``tb/etu_tb_*.svh``            the runs, one file each
=============================  ===============================================================

The AXI agent checks every cycle that ``awready`` equals ``wready``, that no ready is high while
either domain is in reset, that no response comes without an accepted transfer, and that a
register access is answered within 8 core cycles. During a host reset it also requires both
valids low, ``bresp`` and ``rresp`` at OKAY and ``rdata`` at 0, as the interface specification
states for a host reset. The monitor fails on any unknown output after reset and
on a compare output or trigger that is not low during a core reset.

Runs
----

Cycles and wall-clock seconds are those of sign-off's own build at commit 92a64cd
(``signoff run signoff/etu.toml --only lock,design,bench,coverage,mutants``), with the mutant runs
sharing the machine. All eleven runs take 9.8 s together.

==============  ================================================================  =======  =====
Run             Checks                                                            Cycles   s
==============  ================================================================  =======  =====
``workload``    both sequencers on the injection program with the crank wheel     207,361  3.57
                turning, outputs against the model, ``FIGURE
                retired_per_kcycle``
``capture``     filter lengths and edge selection on every channel, overrun,      19,219   0.32
                prescaler, edge interrupt, direct routing to a compare channel
``angle``       synchronization, pause and catch-up, the tooth RAM history, both  79,977   1.15
                gaps, a gap at a wrong position, a missing gap, falling edges
``compare``     immediate, time, angle and either matches, late words, a full     50,545   0.75
                queue, flush, triggers and their OR, write-only registers
``router``      latency without contention, one word a cycle, round robin, a      13,913   0.21
                starving pattern, back-to-back sends to one compare channel
``shutdown``    each input and mask, the edge 5 latency, release while high,      4,027    0.08
                interrupts
``host``        register sweep, strobes, the address map, write before read,      70,323   0.97
                table writes under load, host and core resets in mid-transfer,
                the stale response, response fields through a host reset
``bist``        refused starts, the lock of each owner, runs of single macros     63,673   1.03
                and of all ten, start and clear together, all with no fault
``sequencer``   every instruction kind against the model, counters, mailboxes,    56,591   1.00
                send slots, thread faults
``bist_fault``  five BIST runs that each lose one March write (see below)         53,103   0.71
``testmode``    test mode on the RTL (see below)                                  1,861    0.03
==============  ================================================================  =======  =====

Test mode
---------

The ``testmode`` run changes ``test_mode`` only while ``clk_core``, ``clk_axi`` and the scan
clocks are all low, so no clock root sees an extra edge. The four scan clocks pulse together at
40 ns, so that the groups of a scan netlist act as one clock. The run checks:

* Group 0 runs on ``scan_clk0`` alone. Forty core cycles without a scan edge change no output,
  and the time base counts exactly the group 0 edges between a capture stamp taken before test
  mode and one taken in it.
* The ``irq`` port register, on the ``clk_axi`` root, changes only at a scan edge. It is sampled
  1 ns after each scan edge and again eight core cycles later, with ``clk_axi`` edges between.
* The reset pins bypass the synchronizers. After ``rst_axi_n`` pulses with no edge, ``irq`` is back
  at the first scan edge. A capture stamp after a core reset counts two edges more from the pin
  in test mode than in functional mode.
* A reset pulse with no clock edge, taken while both sequencers run, clears every register with a
  reset. No instruction retires afterwards and every ``SEQ_PC`` is 0.
* After a shift burst with ``scan_en`` high and a reset with scan edges, functional operation is
  back. The time base advances once a core cycle, a program runs and a compare output can be
  forced.

In the RTL ``scan_en`` has no load, no clock gate is instantiated, ``scan_out`` is tied low and
only group 0 and the ``clk_axi`` root are used. The test enable of the clock gates and the muxes
of groups 1 to 3 can therefore only be seen on a scan netlist. The AXI agent and the monitor rest
during the shift burst, where such a netlist drives chain data on the ports. The ``testmode`` and
``bist_fault`` runs passed in the simulator on the synthesized and the placed netlist of the
frozen RTL, four-state from X, and the placed netlist also two-state from one random start.
Sign-off's gatesim, with every run from four starts, has not been run on these runs yet.

Memory faults
-------------

The bench may not reach inside ``dut``, and sign-off's design check fails a bind into the kit's
memory models, so no fault can be planted in a macro model. The bench loses a write instead. While ``test_mode`` is 1 the collars hold every macro enable low, so one scan edge
in the middle of a run moves the March on by one operation that no macro carries out. A lost w1
of the second element (up r0 w1) leaves a 0 that the third element reads as 1. That is the result
of a cell that did not take the write, and only the macros that take that operation report it.

From the edge that accepts the start on AXI (edge 0), the test controller accepts at edge 2, enters
for four cycles and loads the first March command at edge 7, and the collars present it to the
macros at edge 9. The w1 of word ``a`` is therefore at edge 9 + 512 + 2a + 1, plus 5,120 in the
port B pass. A start one edge early or late loses a read instead, and the run fails.

===================================  ==============  ========================================
Lost write                           Selected        Expected failures
===================================  ==============  ========================================
port B, word 0x1A7                   all ten         table RAM only, 0x1A7 on port B
port A, word 0x035                   all ten         every macro, 0x035 on port A
port A, word 0x0C3                   1, 3, 5, 7, 9   the selected macros, 0x0C3 on port A
port A, word 0x1E8                   all ten         the three 512-word macros (0, 4, 8)
port B, word 0x035                   all ten         the five two-port macros (2, 3, 6, 7, 8)
===================================  ==============  ========================================

Each case also checks ``BIST_STATUS``, the test interrupt and zeros in the ``BIST_FAIL_ADDRESS``
words of the other macros. ``clear status`` after the first case must clear them all. A lost write
reaches both ports of a two-port macro alike, so a fault on one port's path alone cannot be made
from the ports.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic. The figures are from its
mutants check without and with ``--seed 4``, before at commit da2f3ee and after at commit
92a64cd.

========  ==================  ==================  ==================  ==================
Draw      All, before         Control, before     All, after          Control, after
========  ==================  ==================  ==================  ==================
default   26 of 30            17 of 20            27 of 30            19 of 20
seed 4    24 of 30 (fails)    18 of 20            27 of 30            20 of 20
========  ==================  ==================  ==================  ==================

The bars are 26 of 30 and 14 of 20. The new checks caught these survivors:

* default 28, ``u_host.s_axi_bresp`` never reset: the response fields during a host reset, which
  every run checks from its first cycle.
* default 98 and seed 4 number 4 and 94, collar faults that let a macro's March do nothing:
  ``bist_fault``.
* seed 4 number 6, the port bit of ``BIST_FAIL_ADDRESS`` stuck at 1: ``bist_fault``.
* seed 4 number 15, the core reset bypass stuck low: ``testmode``.
* default 108 and seed 4 number 97, ``d_valid`` and ``i_valid`` of ``u_seq0`` never reset: the reset
  with no clock edge in ``testmode``.

These remain, and we list them as equivalent at the ports with the kit's memory models:

* Default 9, ``b_enable`` of the table RAM stuck at 1. Port B then reads the host's pending word
  in every cycle that sequencer 1 leaves free. The host uses port B's data only for a read it
  issued there, and sequencer 1 only after its own access. Such a read can meet a host write on
  port A to the same word, which the macro does not allow, but the kit model shows nothing.
* Default 20 and seed 4 number 20, ``A_BIST_REN`` high during BIST writes (the table RAM, and
  ``u_seq1.u_register_ram_b``). Read enable with a write is the macro's write-through. It changes
  ``DOUT`` after a write, which the collar does not check and no output uses.
* Default 21, ``u_router.bus_ready`` never reset. It loads ``bus_select`` in every cycle, which the
  core reset holds at 0, and in functional mode the core reset spans at least two edges. Only a
  reset with no clock edge in test mode, taken while the router answers a host read, leaves it
  set. The core takes no host request in test mode, and by the RTL the read cut that way is left
  unanswered in the design as well.
* Default 94, ``port`` of the table RAM's collar stuck at 0. The port B pass then runs on port A.
  Both ports reach one array, so only a fault on one port's path tells them apart, and none can
  be made from the ports.
* Seed 4 number 2, entry 0 of compare channel 8 loading on every push. At queue depth 1 a word
  arrives only on a credit, which the channel returns once its one entry is free, so the entry is
  free at every push.
* Seed 4 number 3, bit 1 of the credit count of compare channel 6 plus a returned credit stuck at
  0. At queue depth 1 the count and a returned credit are the same single credit, so the sum never
  reaches 2.

Copies of the RTL in the build folder with the ``clk_axi`` root held on ``clk_axi``, with the
reset bypass held off and with the group 0 root held on ``clk_core`` each made the ``testmode``
run fail, and moving the first March edge to 8 or to 10 made ``bist_fault`` fail.

Coverage
--------

At commit 92a64cd the runs reach 99.6% of the RTL's lines (1,510 of 1,516) and 98.7% of its
branches (630 of 638), against the 90% bar. Eight branches are not reached. In the angle unit
they are the tooth position wrap at 119, the limit on owed ticks, a tooth RAM window access that
waits for its port, and the window's default state. In the host they are an offer that loses
its ready to a core reset, a write response held by ``bready`` low, and the default state.

Open points
-----------

* No run of this bench fails, so it has no listed misses.
* The clock gates' test enable and the muxes of groups 1 to 3 have no load in the RTL, and gatesim
  has not been run with the two new runs.
* A fault on one port of a two-port macro alone, and a macro that corrupts a word with both ports
  on it, cannot be shown at the ports with the kit models.
* ``bist_fault`` depends on the March start at edge 9. A change of the host bridge's or the test
  controller's latency will fail it.
