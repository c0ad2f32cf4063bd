Top-level testbench
===================

``etu_tb`` drives the block at its ports and nowhere else. It makes ``clk_core`` at 8.333 ns and
``clk_axi`` at twice that period, rising with every other core edge, and holds both resets low
for about 13 core cycles at the start of every run. One run is chosen with ``+test=NAME``. It prints
``BENCH PASS`` or a ``BENCH FAIL`` line for each miss, and a watchdog on core cycles ends a run that
hangs. Sign-off's bench check builds the bench in a simulator of its own (see ``tools/README.rst``)
and runs the twelve runs that design.json lists, so the bench must keep building there. Every run
also passes in our simulator, four-state from X with the kit's cell and macro models.

The same bench serves both levels. The defines ``ETU_TOP`` and ``ETU_QUEUE_DEPTH`` (``etu`` and 1 by
default) select the derivative ``etu_queue2`` at a compare queue depth of 2, as designs/etu_queue2.json
sets them. Every run reads ``CONFIG`` after reset and fails unless it shows the depth of the define,
and every check that depends on the depth reads it from there.

Interface tests
---------------

Release 3.1 added three tests in ``tb/etu_tb_interface.svh``, first as a patch beside its RTL patch,
and release 4.0 took them into ``tb/`` with the RTL:

=================  ==================================================================================
Test               Checks
=================  ==================================================================================
``revision``       ``ID`` is 0x45545504 and read-only; ``SCD_STATUS[7:4]`` show each input alone and in
                   six patterns, ignore writes, follow ``scd_in`` while the detect flags stay set, take
                   the level sampled at edge 1 (a sweep of the input's edge around the read), and read
                   the inputs after a core reset
``interface``      the rows of the interface specification's section on host writes and events that the
                   RTL meets, each write timed to a planned accepting edge and swept over offsets
                   around the event
``write_edges``    the rows that the RTL missed until release 4.0, every ``ANGLE_CTRL`` case (see
                   "Angle control edges" below) and the ``TB_TIME`` reads after a load (see "Release
                   4.0 corrections"), in the run ``+test=host,interface,write_edges``
=================  ==================================================================================

A run may name several tests separated by commas, which follow each other with a reset of both
domains between them, and each test's watchdog counts from its own start. The runs
``+test=shutdown,revision`` and ``+test=host,interface`` keep the bench within sign-off's twelve runs.
The shutdown test's read of ``SCD_STATUS`` while ``scd_in[0]`` is high now checks bits [7:4] as well.

Table waits and reset edges
---------------------------

Release 4.1 adds the run ``+test=table_wait,reset_edges`` (``tb/etu_tb_table.svh`` and
``tb/etu_tb_reset_edges.svh``). To stay within sign-off's twelve runs, ``capture`` and ``router`` now
share one run.

================  ===============================================================================
Test              Checks
================  ===============================================================================
``table_wait``    both sequencers loading the table in every slot (``tests/cases/table_word0.s``)
                  and sequencer 1 alone reading the written word (``table_word5.s``): the response
                  within 14 core cycles of edge 0 for a read and 12 for a write, the data, one lost
                  retirement of sequencer 0 per forced access and of sequencer 1 per forced write,
                  every thread's ``x5`` afterwards, an ``ID`` read after a host reset accepted as on
                  an idle block; the sequencer window bounds (6 and 14 cycles) running and stopped
``reset_edges``   shutdown mask and ``SCRATCH`` writes with ``rst_axi_n`` falling around the offer
                  edge (whole or not at all, as the specification gives for the offset); reads
                  answered around a core reset (the whole answer or SLVERR with 0); a master that
                  samples ready 0.2 ns before the edge with ``rst_core_n`` falling 0.1 ns before the
                  handshake, for a long reset and six short pulses, with a control without reset
================  ===============================================================================

Every case fails on release 4.0's RTL (no table response in 300 cycles, the offered write lost, SLVERR
where the whole answer is due, a handshake never answered) and passes on release 4.1's at both levels. The
run measures ``table_response_cycles`` 14, a write 12, program and data RAM reads 6, register RAM reads 14
and register accesses 4 cycles at both levels. The host run's core reset in mid-transfer now cuts a table
write between its edges 2 and 3, and its stale-response case resets the host domain while a table read
still waits.

Sequencer and BIST edges
------------------------

Two more tests in ``tb/etu_tb_edges.svh`` drive the ``SEQ_CTRL`` row and the ``SEQ_IRQ`` and
``BIST_STATUS`` flag rows of the interface specification's section on host writes and events at
their exact cycles. They join the existing runs as ``+test=sequencer,seq_edges`` and
``+test=bist,bist_edges``.

==============  =================================================================================
Test            Checks
==============  =================================================================================
``seq_edges``   Every thread of a sequencer loads ``TIME_NOW`` as its first instruction. With the
                prescaler at 0 and the load's time taken in M, five cycles after F, the stamps
                give each thread's first issue cycle. A start by ``run`` or by the thread enables
                must issue the eight threads in the cycles that start at edges 2 to 9, one each,
                and a stop must let through exactly the slots that start before edge 2, counted by
                ``SEQ_RETIRED``. Start edges at all four clk_axi phases modulo 8 and two stop
                distances are used. The eight threads then store to ``IRQ`` in eight consecutive
                cycles, and a ``SEQ_IRQ`` clear is swept over them in steps of two cycles.
``bist_edges``  A ``clear status`` is swept over the end of a tooth RAM test, once the end has been
                bracketed by polled reads.
==============  =================================================================================

Each flag sweep runs twice with the same timing, once with a read at the planned edge 0 and once
with the write. A read takes its data at edge 2, so it shows on which side of the write's cycle
every event fell, and the write's outcome is predicted from it: a flag that the read did not see
must survive the clear, and a ``clear status`` must be refused exactly where the read found the test
busy. Whenever two threads straddle the read's edge 2, one of them stores to ``IRQ`` in the cycle of
the clear. Every host access is accepted on a clk_axi edge, so a ``clear status`` meets the end of the
test only when the test's length from its start edge is even, which no port shows. A temporary probe
of the test controller's ``done`` in a local build on the RTL of 3654251 found it set 10,254 cycles
after the start edge for every selection tried (the tooth RAM, the table RAM, the program RAM and the
data RAM of sequencer 0 each alone, and all ten), so the attempt at start + 10,252 meets the end. The
probe is not part of the bench, since the bench reaches the design only at its ports.

The ``SEQ_STATUS`` fault row is not swept. A clear that wins over a fault restarts the thread on its
faulting instruction, which faults again one slot later, and the host's next read after a clear is
accepted 12 cycles after it. Both orders therefore end with the bit set, and the interface
specification lists that order as free.

Each new check was seen to fail once with a deliberately wrong expectation in a local build: an issue
cycle one later (all sixteen start and stop cases fail), a ``SEQ_IRQ`` clear judged one cycle later
(four attempts fail), and a ``clear status`` judged one cycle later (the attempt at start + 10,252
fails). With ``make bench SIGNOFF_JOBS=4`` at 3654251 both new tests pass at both levels:

======================================  =========  ==================================
Run                                     Cycles     Result (``etu`` and ``etu_queue2``)
======================================  =========  ==================================
``+test=sequencer,seq_edges``           78,451     BENCH PASS
``+test=bist,bist_edges``               218,153    BENCH PASS
======================================  =========  ==================================

The longer run took 3.4 s of wall-clock time when the bench binary of that build was run alone.

Since commit 7c1f7b4 ``seq_edges`` runs every case on sequencer 0 and then on sequencer 1, and with
``make bench SIGNOFF_JOBS=3`` its run takes 90,381 cycles (about 1.1 s) and passes at both levels.
Each check on sequencer 1 was seen to fail once with a wrong expectation in a local build, and the
change mutant that feeds sequencer 1 from the register bus fails its 16 start and 16 stop cases.

Angle control edges
-------------------

The ``ANGLE_CTRL`` cases of ``write_edges`` place one edge of capture channel 0 at each sampling edge
from -2 to 4 around the write. An edge sampled at edge 1 is accepted in the cycle of the write and is
judged with the old value, and one sampled at edge 2 is judged with the new value. The edge in
question always ends a period that differs from the periods around it, so ``ANGLE_PERIOD``,
``ANGLE_TOOTH`` and ``ANGLE_STATUS`` read afterwards show whether it counted as a tooth edge. The
disable and polarity cases start from a synchronized unit at position 1 after a period of 120 cycles.

==========================  ========================================  ==============================  ==============================
Write                       Edge in question                          It counts                       It does not count
==========================  ========================================  ==============================  ==============================
disable                     170 cycles after the last tooth           period 170, position 2          period 120, position 1
disable at a gap            290 cycles after the last tooth           period 290, position 0, gap     period 120, position 1
                                                                      error set
rising to falling           a rise 170 cycles after the last tooth,   period 50, position 3           period 220, position 2
                            its fall 50 cycles later
enable                      followed by teeth 150, 400, 250 and 200   period 150 after the next       another period then,
                            cycles apart                              tooth, then synchronized at     not synchronized, position
                                                                      position 2                      unchanged
==========================  ========================================  ==============================  ==============================

The fall in the polarity case is sampled after edge 2 in every case, so it is a tooth edge either way
and only the rise is in question. In the enable case the tooth after the edge ends a period only when
the edge started the timing, and only then is the gap of 400 the third tooth edge, which synchronizes
the unit. The interface specification does not say what a disable does to synchronization, the
position and ``ANGLE_PERIOD``, so the cases follow the angle unit's decisions. A disable keeps the
position and ``ANGLE_PERIOD``, which the disable cases read after the write, and it clears
synchronization, which the enable case checks before its write.

The edges sampled at -2 to 1 count for a disable and a polarity write, and those at 2 to 4 for an
enable, at both levels. Every new check was seen to fail once in a local build, first with the
expected outcome of every edge inverted and then with wrong values for the registers that do not
depend on it (the state before the write, the final period of the enable case and the status bits),
which also set off the checks against a tooth placed too late and a position that cannot tell.
With the cases at commit ba5720c, ``make bench SIGNOFF_JOBS=4`` passes every run at both levels, and
``+test=host,interface,write_edges`` takes 121,439 cycles at ``etu`` (about 98,000 before). ``make
change-mutants SIGNOFF_JOBS=4`` catches all fourteen mutants at both levels with the unmutated copy
passing. The three angle mutants that the earlier cases missed now fail as follows:

=============================================  ================================================
Mutant                                         Edges that fail, by sampling edge
=============================================  ================================================
polarity of the cycle after the accept         1 of the polarity case
disable drops an edge whose period is being    0 and 1 of both disable cases
measured
disable drops a measured edge before it        -1 to 1 of both disable cases
reaches ``ANGLE_PERIOD``
=============================================  ================================================

Release 4.0 corrections
-----------------------

After the release 4.0 RTL changes we corrected one check and added two, so that each follows the
interface specification rather than a unit note.

The ``router`` run times ``cap_in`` to ``cmp_out`` on an uncontended route and takes off the fewest
edges from the compare input register to ``cmp_out`` that the specification allows. These are the
push into the queue, the move into the active word, the match in the cycle after the move, which
sets the level, and the port register, which follows the level one edge later (``COMPARE_EDGES`` =
4). What is left bounds the time from the send to the input register from above, and it must not
exceed the specification's 4 cycles. The bench had taken three compare edges from a unit note, so
the same 9 cycles read as 5 cycles of routing once ``cmp_out`` followed the level. The ``compare``
run's trigger pulse check keeps its 9 cycles, now written as 1 + 4 + 4.

``write_edges`` reads ``TB_TIME`` after a load at prescaler 0 and 2. A read accepted d edges after
the write's edge 0 takes its data at edge d + 2, so it returns the time held from edge d + 1. That
is the written value plus the advances at edges 3 to d + 1, in the phase of the advances before
the write, since the advance due at edge 2 is lost. At prescaler 0 it is W + d - 1. The read must
also equal the stamp of a capture edge sampled at d + 1, which is accepted in the read's cycle. The
host serves one transaction at a time and accepts on ``clk_axi`` edges, so d is even and at least
the write's response time. The reads are taken at d = 10 (posted with the write), 12, 14 and 16.

``write_edges`` also disables the angle unit against its first synchronizing edge, sampled at each
edge from -4 to 3 around the write. The unit is first synchronized at position 1, then disabled and
enabled again, which drops synchronization and keeps the position, and its angle is loaded with
0x500000. Teeth 100 cycles apart are followed by the gap of 300 in question:

==================  ==================================  ==================================
Register            It counts (sampled at 1 or before)  It does not count (2 or later)
==================  ==================================  ==================================
``ANGLE_VALUE``     0                                   0x500000 or more
``ANGLE_TOOTH``     0                                   unchanged (1)
``ANGLE_PERIOD``    300                                 100
==================  ==================================  ==================================

The disabled unit keeps the angle and the position that the last edge set, as the angle unit note
decides, so they can be read after the write.

Each check was seen to fail once with a wrong expectation in a local build: a routing limit of 3
cycles, a read one above the time (W + d at prescaler 0, all eight reads fail), and the edge sampled
at edge 1 judged with the new value (three registers fail). With the checks at commit f7c5bce,
``make bench SIGNOFF_JOBS=4`` and ``make LEVEL=etu_queue2 bench SIGNOFF_JOBS=4`` pass every run but
``+test=sequencer,seq_edges``, which fails on the ``SEQ_CTRL`` start edge (see Open points). The
router run gives ``cap_in to cmp_out through the router: 9 cycles, the word in the compare input
register by edge 5, 4 cycles after it was sent`` at both levels, and
``+test=host,interface,write_edges`` takes 132,165 cycles at ``etu`` and 132,177 at ``etu_queue2``.
``make change-mutants SIGNOFF_JOBS=4`` at the same commit catches all nineteen mutants at both levels
with the unmutated copy passing. The three new ones fail first as follows:

======================================  =================================================================
Mutant                                  First failure in ``write_edges``
======================================  =================================================================
stage 2 gated with the enable           synchronizing edge sampled at -1, ``ANGLE_VALUE`` 0x50018b
stage 3 gated with the enable           synchronizing edge sampled at -2, ``ANGLE_VALUE`` 0x50018c
``TB_TIME`` read of the counter         read at d = 10 and prescaler 0 gives W + 10, not W + 9
======================================  =================================================================

A mutant that gates the angle reset with the enable, tried once in a local build and not in the
list, fails at the synchronizing edge sampled at -3 with ``ANGLE_VALUE`` 0x50018d.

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

Cycles and wall-clock seconds are those of sign-off's own build at commit cfbdda1
(``signoff run signoff/etu.toml --only lock,design,bench,coverage,mutants``, and the same with
``signoff/etu_queue2.toml``), with the mutant runs and other jobs sharing the machine. All twelve
runs take 6.4 s together on ``etu`` and 7.4 s on ``etu_queue2``. Cycles differ between the levels
only where a run waits on the queue depth.

==============  ==================================================  =======  =====  =======  =====
Run             Checks                                              Depth 1         Depth 2
--------------  --------------------------------------------------  --------------  --------------
\               \                                                   Cycles   s      Cycles   s
==============  ==================================================  =======  =====  =======  =====
``workload``    both sequencers on the injection program with the   207,361  1.50   207,361  1.78
                crank wheel turning, outputs against the model,
                ``FIGURE retired_per_kcycle``
``capture``     filter lengths and edge selection on every          19,219   0.18   19,219   0.17
                channel, overrun, prescaler, edge interrupt,
                direct routing to a compare channel
``angle``       synchronization, pause and catch-up, the tooth      79,977   0.60   79,977   1.08
                RAM history, both gaps, a gap at a wrong position,
                a missing gap, falling edges
``compare``     immediate, time, angle and either matches, late     50,545   0.41   52,357   0.41
                words, a full queue, flush, triggers and their OR,
                write-only registers
``router``      latency without contention, one word a cycle,       13,913   0.10   13,913   0.22
                round robin, a starving pattern, back-to-back
                sends to one compare channel
``shutdown``    each input and mask, the edge 5 latency, release    4,027    0.03   4,027    0.04
                while high, interrupts
``host``        register sweep, strobes, the address map, write     70,323   0.51   70,323   1.22
                before read, table writes under load, host and
                core resets in mid-transfer, the stale response,
                response fields through a host reset
``bist``        refused starts, the lock of each owner, runs of     63,673   0.93   63,673   0.66
                single macros and of all ten, start and clear
                together, all with no fault
``sequencer``   every instruction kind against the model,           56,591   0.42   56,591   0.44
                counters, mailboxes, send slots, thread faults
``bist_fault``  five BIST runs that each lose one March write (see  53,103   0.56   53,103   0.38
                below)
``testmode``    test mode on the RTL (see below)                    1,861    0.02   1,861    0.01
``queue``       single words, back-to-back sends and races for the  78,057   1.16   79,471   1.03
                last credit of one compare channel, requests that
                meet on the queue in one cycle (see below)
==============  ==================================================  =======  =====  =======  =====

Compare queue
-------------

The ``queue`` run sends words to single compare channels and reads the outcome in ``CMP_STATUS``,
the active word registers, ``cmp_out`` and the router's ``CREDIT`` and ``DELIVERED`` registers. Its
checks take the depth from ``CONFIG``, so one run serves both levels. At depth 1 a compare channel
has a single credit, and the same cases check the same outcomes with it.

Most cases hold the time base (``TB_CTRL`` 0) and the angle below every target and give each word
a target of its own. The run then matches one word at a time. It reads the active word, checks it
against the next word that its source sent, moves the time or the angle onto the target and back,
and checks ``CMP_MATCH_TIME``, one more change of ``cmp_out`` and the queued-word count, which must
be the smaller of the depth and the words still to come. At the end every word has come exactly once
and in its source's order, the channel is empty and its credits are back at the depth. Two sources
whose words may overtake each other send one on time and one on angle, so that matching a word of
one never reaches a word of the other.

* A disabled, empty channel takes one thread word into its active word and returns the credit. A
  second word from the same thread then meets every credit, and must leave one queued word and
  depth - 1 credits. At depth 2 this is the double grant of review finding S1.
* Thread 0 of each sequencer (sources 16 and 24) sends three words to that channel while it is
  full, so both wait and race for every credit that a match frees.
* One thread sends depth + 2 words back to back to the disabled channel. It takes depth + 1, the
  last waits in the send slot with ``SEND_STATUS`` set and ``SOURCE_VALID`` showing it, and all
  come out in order once the channel is enabled.
* Capture channel 9 fills another channel up to its last credit (the second at depth 2), and capture
  channels 7 and 8 take an edge in the same cycle. Exactly one word is delivered, the other channel
  shows ``event waiting``, and its word is matched last.
* A disabled channel holding depth + 1 immediate words is enabled. It must drive ``cmp_out`` depth
  + 1 times, two cycles apart, and return every credit.
* Every capture channel sends depth + 2 immediate words to the disabled compare channel of its own
  number, driving high and low in turn, and the last one waits at its source. Once enabled, every
  output must go high and low depth + 2 times, so a word lost, doubled or overwritten in any
  channel's queue shows.

The last cases run the time base at one unit a cycle. A first word measures the lag from its target
to its change of ``cmp_out``, so that word A (drive high, notify) can be timed to drive ``cmp_out``
a chosen number of cycles after the run posts a ``CMP_COMMAND`` write. Word B waits behind A and is
never reached. The offset steps by one cycle.

* Flush and force level in one write, offsets -4 to 20. A match before the command's cycle leaves
  ``cmp_out`` going high and low with the flag set, and a match after it leaves nothing. At exactly
  one offset (10 at both depths) the output stays low while the flag and ``CMP_MATCH_TIME`` are set.
  That is the match in the command's own cycle, whose action the force hides, and it pins the
  command's cycle.
* Flush alone, at that offset and two either side. A match in the flush cycle drives the output and
  sets the flag and the match time, and after every offset the queue and the active word are empty.
  At the offset before, B moves into the active word in the flush cycle and is discarded.
* Force level alone, at that offset and one either side. The output goes high and low, stays low,
  and goes high, and the flag is set each time, with B left as the active word.
* A capture word pushed at 13 offsets that span A's match and B's move, with a force level written
  in the cycle of the move. B ends as the active word with the capture word behind it, and once B
  matches the capture word is active with its own angle and time stamp.

After every offset the channel's credits are back at the depth. The interface specification's
outcomes for requests that meet in one cycle are checked as follows:

==========================  =========================================================
Requests in one cycle       Checked by
==========================  =========================================================
push and move               ``queue``, the pushed capture word read back
push and match              ``queue``, the same sweep
push and flush              ``compare``, the flush swept over the arrival cycle
push and force level        ``queue``, the pushed capture word read back
move and match              ``queue``, two cycles between matches after the release
move on a disabled channel  ``queue``, the first case, and ``compare``, the full queue
move and force level        ``queue``, the push sweep
move and flush              ``queue``, the flush sweeps
match and flush             ``queue``, the flush and force sweep and the flush sweep
match and force level       ``queue``, the force sweep
==========================  =========================================================

We ran the run of commit b2fcd2f on broken copies of the RTL in the build folder, at both depths.
Each was caught by the bench alone:

==========================================  ====================================================
Copy                                        Failure
==========================================  ====================================================
arbiter without the not-eligible-next-      depth 2: the first word delivered twice, active and
cycle rule                                  queued (depth 1 passes, as the case cannot arise)
a flush hides a match in its cycle          no match in the command's cycle in the sweep
a disabled channel keeps its queue          the first word stays queued, no credit back
a match wins over a force level             no match in the command's cycle in the sweep
a move in the flush cycle survives it       B left active after the flush, offset 9
a push during a move lands one entry high   depth 2: a stale word behind B, offset 4 (depth 1
                                            passes, as push and move cannot meet)
==========================================  ====================================================

The interface specification does not say what a match does in the cycle of a ``CMP_CTRL`` write
that changes the enable, or a notify match in the cycle of a write that clears the match flag. The
bench does not drive either case.

Depth 2
-------

The workload, router and shutdown runs measure the throughput goal and the two fixed latencies. They
run unchanged at both levels, and in the logs of both levels at commit cfbdda1 they give the same
figures:

* ``workload``: ``FIGURE retired_per_kcycle 1000``, and every slot of the window retired.
* ``router``: ``cap_in to cmp_out through the router: 8 cycles, 4 of them routing`` on every one of the
  sixteen routes.
* ``shutdown``: each forced output changes exactly 4 edges after the sampling edge, for every output
  in the masks, which together cover all sixteen.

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

Sign-off draws 30 mutants over all modules and 20 in control logic. The bars are 26 of 30 and 14
of 20. The figures below are from its mutants check on ``etu`` without and with ``--seed 4``, before
at commit da2f3ee and after at commit 92a64cd.

========  ==================  ==================  ==================  ==================
Draw      All, before         Control, before     All, after          Control, after
========  ==================  ==================  ==================  ==================
default   26 of 30            17 of 20            27 of 30            19 of 20
seed 4    24 of 30 (fails)    18 of 20            27 of 30            20 of 20
========  ==================  ==================  ==================  ==================

The new checks caught these survivors:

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
  free at every push. At depth 2 it is caught (see below).
* Seed 4 number 3, bit 1 of the credit count of compare channel 6 plus a returned credit stuck at
  0. At queue depth 1 the count and a returned credit are the same single credit, so the sum never
  reaches 2. At depth 2 the ``router`` run catches it.

With the ``queue`` run, at commit cfbdda1, the draws give:

==============  ========  ========  ========  ============================================
Level           Draw      All       Control   Survivors
==============  ========  ========  ========  ============================================
``etu``         default   27 of 30  19 of 20  9, 20, 21, 94
``etu_queue2``  default   27 of 30  19 of 20  9, 20, 21, 94
``etu_queue2``  seed 4    29 of 30  20 of 20  20
==============  ========  ========  ========  ============================================

With the clock-gated channels of release 2.0 the default draw at both levels gives 27 of 30 and 19 of 20
again, with survivors numbered 9, 22, 23 and 93. The changed line numbers renumber the draw, but these are
the same four mutants as 9, 20, 21 and 94 above (the table RAM's ``b_enable``, ``A_BIST_REN`` with a BIST
write, ``u_router.bus_ready`` and the collar's ``port``), and none of them lies in a gated bank.

With release 4.1's RTL (c18414c, runs CU and CV) the default draw at both levels gives 29 of 30 and 19 of
20, with survivors numbered 23 and 93: the table RAM's BIST read enable high during BIST writes (the
write-through case above, on port B) and the collar's ``port`` stuck at 0, both listed above. Sign-off
proved two more control mutants equivalent: ``u_host.first_wait`` never reset, since it loads
``accepted`` at every ``clk_axi`` edge, and the request flops loaded at every edge rather than with an
offer.

The default draw picks the same mutants at both levels, and none of them lies in the second queue
entry. Its four survivors are those listed above, for the same reasons, since none depends on the
depth. In the seed 4 draw at depth 2, number 2 is no longer equivalent: entry 0 of channel 8 then
holds a word when the next one arrives and is overwritten. It survived the first form of the
``queue`` run (commit b2fcd2f, 28 of 30), which fills only channels 2 to 5, and is caught since
the run fills every channel with words of alternating action. Sign-off replaced two more mutants
of that draw as proved equivalent. The seed 4 draw was not run again on ``etu``.

Copies of the RTL in the build folder with the ``clk_axi`` root held on ``clk_axi``, with the
reset bypass held off and with the group 0 root held on ``clk_core`` each made the ``testmode``
run fail, and moving the first March edge to 8 or to 10 made ``bist_fault`` fail.

Coverage
--------

At commit cfbdda1 the runs reach 99.6% of the RTL's lines (1,510 of 1,516) and 98.7% of its
branches (630 of 638) on ``etu``, and 99.6% (1,515 of 1,521) and 98.8% (633 of 641) on
``etu_queue2``, against the 90% bar. The depth of 2 adds five lines and three branches to the count,
and all of them are reached. The same eight branches are not reached at both levels. In the angle
unit they are the tooth position wrap at 119, the limit on owed ticks, a tooth RAM window access
that waits for its port, and the window's default state. In the host they are an offer that loses
its ready to a core reset, a write response held by ``bready`` low, and the default state.

Open points
-----------

* ``+test=sequencer,seq_edges`` fails at both levels and stays as a listed miss: the sequencer
  registers the register bus once more, so ``SEQ_CTRL`` applies from edge 3, not 2.
* The ``TB_TIME`` reads cannot follow the load closer than the write's response, 10 edges.
* A match in the cycle of a ``CMP_CTRL`` write that changes the enable, and a notify match in the
  cycle of a write that clears the match flag, have no outcome in the interface specification, and
  no run drives them.
* The push sweep finds the cycle of a push only through its effect. The broken copy whose push
  during a move lands one entry high shows that one offset of the sweep meets the move at depth 2.
* The clock gates' test enable and the muxes of groups 1 to 3 have no load in the RTL, and gatesim
  has not been run with the ``testmode``, ``bist_fault`` and ``queue`` runs.
* A fault on one port of a two-port macro alone, and a macro that corrupts a word with both ports
  on it, cannot be shown at the ports with the kit models.
* ``bist_fault`` depends on the March start at edge 9. A change of the host bridge's or the test
  controller's latency will fail it.
