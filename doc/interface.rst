Interface specification
=======================

The engine timer unit (ETU) is one synchronous block on two related clocks. This note gives
everything that can be seen at its ports and through its registers, to the level a testbench
needs. Unit internals are in the plan and its unit sections.

Ports
-----

Every data port has a port register at its pin. Inputs are sampled by their port register at a
rising edge of their clock, and outputs change only at a rising edge.

==================  =====  =====  ==========  ==================================================
Port                Dir    Width  Clock       Function
==================  =====  =====  ==========  ==================================================
``clk_core``        in     1      (clock)     core clock, 120 MHz
``clk_axi``         in     1      (clock)     host clock, 60 MHz, rises with every other
                                              ``clk_core`` rising edge
``rst_core_n``      in     1      async       core reset, active low
``rst_axi_n``       in     1      async       host-interface reset, active low
``test_mode``       in     1      static      0 in functional operation
``scan_en``         in     1      scan        scan shift enable, 0 in functional operation
``scan_clk0..3``    in     1      (clock)     scan clocks of shift groups 0 to 3
``scan_in``         in     8      scan        chain inputs, two per shift group
``scan_out``        out    8      scan        chain outputs (0 in RTL, stitched by the flow)
``cap_in``          in     16     clk_core    capture channel inputs
``scd_in``          in     4      clk_core    short-circuit detect inputs, active high
``cmp_out``         out    16     clk_core    compare channel outputs
``trig_out``        out    4      clk_core    converter trigger outputs, one-cycle pulses
``s_axi_*``         both   \-     clk_axi     AXI4-Lite slave, 16-bit address, 32-bit data
``irq``             out    1      clk_axi     interrupt request, active high, level
==================  =====  =====  ==========  ==================================================

The AXI4-Lite signals are ``awaddr[15:0]``, ``awprot[2:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``,
``bready``, ``araddr[15:0]``, ``arprot[2:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``,
``rresp[1:0]``, ``rvalid`` and ``rready``, each with the ``s_axi_`` prefix. ``awprot`` and
``arprot`` are ignored.

Clocks and resets
-----------------

``clk_axi`` has twice the period of ``clk_core`` and rises together with every other
``clk_core`` rising edge. The two are one synchronous system, so the bridge in the host unit
needs no handshake synchronizers.

Both resets are asserted asynchronously and released through two-flop synchronizers, so each
domain leaves reset at the second rising edge of its own clock after the pin rises.

Core reset alone (``rst_core_n`` low, ``rst_axi_n`` high):

* All core registers return to their reset values. Memory contents are kept but are not
  guaranteed to be valid. ``cmp_out`` and ``trig_out`` are driven low.
* The AXI ready signals change only at ``clk_axi`` edges. An offer can still be made at the first
  ``clk_axi`` edge after the core reset asserts, and from the second edge on ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` stay low until the core has left reset. A transfer
  accepted from the assertion until one core cycle after the core has left reset completes with
  SLVERR (read data 0) and has no effect in the core, and a later one is served. An assertion
  inside an edge's setup window may count from the next edge.
* A response already presented on ``s_axi_bvalid`` or ``s_axi_rvalid`` keeps its code and data
  until the master takes it. A transaction still waiting for its response gets the unit's whole
  answer if that answer reaches the AXI side at the first ``clk_axi`` edge after the assertion,
  and SLVERR with read data 0 otherwise.

Host reset alone (``rst_axi_n`` low, ``rst_core_n`` high):

* The transaction in progress on AXI is abandoned without a response. A request that was
  accepted before the reset, or whose ready signals were high when it asserted, reaches the core
  whole and completes there (a write takes effect), and its response is discarded. No other
  request reaches the core. While the host domain is in reset, ``s_axi_bvalid``,
  ``s_axi_rvalid`` and ``irq`` are low, ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY and
  ``s_axi_rdata`` is 0.
* After the host domain leaves reset, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
  stay low until the core reports that no earlier host request is in progress. A response that
  arrives before then is discarded, so an old response never answers a new request.
* Every other core register and memory keeps its value, and the core keeps running.

No transfer reaches logic in reset: the AXI ready signals are low while the host domain is in
reset and while the core is in reset, apart from the offer at the first edge described above,
whose transfer is refused. An access in the first ``clk_axi`` cycle in which ``awready`` or
``arready`` is high again is served normally.

Host interface
--------------

The slave serves one transaction at a time. A write is accepted when ``awvalid`` and ``wvalid``
are both high: ``awready`` and ``wready`` are then high together for one cycle. A read is accepted
with ``arready``. When a write and a read are both presented in the same cycle, the write is
accepted first. ``bresp`` and ``rresp`` are OKAY (0), SLVERR (2) for a refused access, or DECERR
(3) for an address outside the map. Read data is 0 with SLVERR and DECERR. Byte strobes apply to
writes of the RAM windows and of ``SCRATCH``. Other registers take the whole word when
``wstrb`` is not zero, and ignore a write with ``wstrb`` zero.

A host request reaches the core in the ``clk_core`` cycle after the ``clk_axi`` edge that accepts
it, and is taken there exactly once. The response of a register access is presented within 8
``clk_core`` cycles of that edge (edge 0, see Host writes and events). The RAM windows wait for
their ports, within these bounds from edge 0: the table RAM 14 cycles (12 for a write), the tooth
RAM as given under the angle unit, a sequencer's program and data RAM 6 cycles, and its register
RAM 14 cycles, since a register RAM read waits for the slot of the thread it reads.

Address map
-----------

===============  =============================================================
Range            Contents
===============  =============================================================
0x0000-0x00FF    host: identification, interrupts, counter snapshot
0x0100-0x01FF    time base
0x0200-0x03FF    test controller (memory BIST)
0x0400-0x07FF    capture channels, 64 bytes each
0x0800-0x09FF    compare channels, 32 bytes each
0x0A00-0x0AFF    shutdown path
0x0C00-0x0DFF    angle unit
0x0E00-0x0FFF    event router status
0x1000-0x17FF    table RAM, 512 words
0x1800-0x1BFF    tooth RAM, 256 words
0x2000-0x3FFF    sequencer 0
0x4000-0x5FFF    sequencer 1
others           DECERR
===============  =============================================================

Unused words inside a range read 0 with OKAY, and writes to them or to read-only bits are
ignored. Write-only registers and undefined bits read 0, and writes to undefined bits are
ignored. W1C marks bits that a write of 1 clears.

Host registers (0x0000)
~~~~~~~~~~~~~~~~~~~~~~~

======  ==============  ======  ===========  =================================================
Offset  Name            Access  Reset        Bits
======  ==============  ======  ===========  =================================================
0x00    ``ID``          RO      0x45545504   identification: [31:8] 0x455455, [7:0] layout
                                             revision (0x01 up to release 3.0, 0x02 in
                                             release 3.1, 0x03 in release 4.0, 0x04 from
                                             release 4.1)
0x04    ``CONFIG``      RO      see bits     [1:0] compare queue depth, [15:8] capture
                                             channels (16), [23:16] compare channels (16)
0x08    ``SCRATCH``     RW      0            free for software
0x10    ``IRQ_STATUS``  RO      0            [0] capture, [1] compare, [2] shutdown, [3] angle,
                                             [4] test, [5] sequencer 0, [6] sequencer 1
0x14    ``IRQ_ENABLE``  RW      0            same bits
0x20    ``SNAPSHOT``    WO      \-           any write copies the cycle and retirement counters
                                             of both sequencers into their snapshot registers
                                             as they stand in the cycle that starts at its
                                             edge 2, so the cycle of the write is counted
======  ==============  ======  ===========  =================================================

Each ``IRQ_STATUS`` bit is the OR of that unit's flags under its own enables. ``irq`` is the OR of
``IRQ_STATUS & IRQ_ENABLE``, registered at the pin. ``irq`` changes 4 to 5 core cycles after a
capture, compare, shutdown, angle or sequencer flag or a unit's interrupt enable changes, 3 to 4
cycles after the test controller's ``done`` changes, and at edge 4 of an ``IRQ_ENABLE`` write.
``SCRATCH`` and ``IRQ_ENABLE`` are core registers: a core reset clears them and a host reset
keeps them.

Time base (0x0100)
~~~~~~~~~~~~~~~~~~

======  =============  ======  ===========  =================================================
Offset  Name           Access  Reset        Bits
======  =============  ======  ===========  =================================================
0x00    ``TB_CTRL``    RW      0x00000001   [0] enable, [15:8] prescaler P
0x04    ``TB_TIME``    RW      0            [23:0] time; a write loads the counter
======  =============  ======  ===========  =================================================

While enabled, time advances by one every P + 1 core cycles and counts modulo 2^24. Every
consumer (capture stamps, compare, sequencer loads, angle unit) sees the same time value in the
same cycle.

Test controller (0x0200)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ======================  ======  =====  ============================================
Offset   Name                    Access  Reset  Bits
=======  ======================  ======  =====  ============================================
0x00     ``BIST_CTRL``           WO      \-     [0] start, [1] clear status
0x04     ``BIST_SELECT``         RW      0      [9:0] macros taking part
0x08     ``BIST_STATUS``         RO      0      [0] busy, [1] done, [2] fail, [3] refused
0x0C     ``BIST_FAIL``           RO      0      [9:0] macros with a failure
0x40+4m  ``BIST_FAIL_ADDRESS``   RO      0      macro m: [8:0] first failing address,
                                                [9] port (0 A, 1 B), [31] valid
=======  ======================  ======  =====  ============================================

Macro numbers: 0 to 3 are the program RAM, data RAM and register RAM copies A and B of
sequencer 0, 4 to 7 the same of sequencer 1, 8 the table RAM and 9 the tooth RAM. The test runs
March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) on every port of each
selected macro through its BIST port, at the core clock, with all 32 bits written and compared.

A start is refused with SLVERR, and ``refused`` is set, when the test is busy, when no macro is
selected, or when an owner of a selected macro is not halted and drained. The owners are the
sequencer for its own four macros, both sequencers for the table RAM, and the angle unit
(``ANGLE_CTRL.enable`` 0) for the tooth RAM. From an accepted start until ``done``, host accesses
to the RAM windows of the selected macros, and writes that would set an owner running
(``SEQ_CTRL.run``, ``ANGLE_CTRL.enable``), are answered with SLVERR and have no effect. A host
access that is in progress when the start is written finishes first, since the host serves one
transaction at a time. ``clear status`` clears ``done``, ``fail``, ``refused``, ``BIST_FAIL``
and every ``BIST_FAIL_ADDRESS``. While the test is busy, writes of ``clear status`` and of
``BIST_SELECT`` are refused with SLVERR. When one write sets both start and clear, the clear acts
first. An accepted start clears the results of the previous run but not ``refused``. The test
unit's interrupt is ``done``. ``done`` is set at edge 2 + 10,252 of the accepted start, whichever
macros are selected. A BIST of either register RAM copy refuses every access to that
sequencer's register RAM window.

Capture channels (0x0400 + 64 c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ===============  ======  =====  =====================================================
Offset  Name             Access  Reset  Bits
======  ===============  ======  =====  =====================================================
0x00    ``CAP_CTRL``     RW      0      [0] enable, [2:1] edges (0 none, 1 rising, 2 falling,
                                        3 both), [3] overrun interrupt enable, [4] edge
                                        interrupt enable, [12:8] destination,
                                        [20:16] compare control
0x04    ``CAP_FILTER``   RW      1      [15:0] filter length N
0x08    ``CAP_STATUS``   RO/W1C  0      [0] filtered level (RO), [1] overrun (W1C),
                                        [2] event waiting (RO): set while the channel's
                                        output register holds a word, until the edge after
                                        the router's grant, [3] edge flag (W1C)
0x0C    ``CAP_TIME``     RO      0      [23:0] time stamp of the last accepted edge
0x10    ``CAP_ANGLE``    RO      0      [23:0] angle stamp of the last accepted edge
0x14    ``CAP_COUNT``    RO      0      [15:0] accepted edges, wrapping
======  ===============  ======  =====  =====================================================

The filtered level takes a new input level once the port register has held it for N
consecutive core cycles (N of 0 acts as 1). An accepted edge is a change of the filtered level.
It updates ``CAP_TIME``, ``CAP_ANGLE``, ``CAP_COUNT`` and the edge flag whether or not the
channel is enabled. When the channel is enabled and the edge matches ``edges``, the channel
sends an event word to ``destination``:

* time and angle are the stamps of the edge;
* for a mailbox destination (16 to 31) the control bits are ``{3'b000, overrun, level}``, where
  level is the new filtered level and overrun is 1 when an earlier edge of this channel was
  dropped since the last event it sent;
* for a compare destination (0 to 15) the control bits are ``compare control``, so an edge can
  arm a compare channel directly.

Each channel holds one waiting word. An edge that finds the word still waiting for the router is
dropped: the waiting word is kept, ``overrun`` is set for the host, and the channel's next event
carries overrun in its control bits. A word that the router takes in the cycle of a new edge no
longer counts as waiting, so the new edge's word replaces it at that edge and is not dropped. A
waiting word keeps the destination and control bits it was formed with, whatever the host writes
to ``CAP_CTRL`` while it waits. Capture channel 0 is also the crank input of the angle unit.

Compare channels (0x0800 + 32 c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ======================  ======  =====  =============================================
Offset      Name                    Access  Reset  Bits
==========  ======================  ======  =====  =============================================
0x00        ``CMP_CTRL``            RW      0      [0] enable, [1] safe level, [3:2] trigger
                                                   output, [4] trigger enable, [5] match
                                                   interrupt enable
0x04        ``CMP_STATUS``          RO/W1C  0      [0] output level, [1] active word valid,
                                                   [3:2] queued words, [4] match flag (W1C),
                                                   [5] forced by shutdown
0x08        ``CMP_COMMAND``         WO      \-     [0] flush, [1] force level, [2] level
0x0C        ``CMP_ACTIVE_TIME``     RO      0      [23:0]
0x10        ``CMP_ACTIVE_ANGLE``    RO      0      [23:0]
0x14        ``CMP_ACTIVE_CONTROL``  RO      0      [4:0] control, [12:8] source
0x18        ``CMP_MATCH_TIME``      RO      0      [23:0] time of the last match
==========  ======================  ======  =====  =============================================

A word routed to a compare channel carries a target time, a target angle and control bits:

=======  ==========  ==================================================================
Bits     Field       Values
=======  ==========  ==================================================================
[1:0]    match       0 time, 1 angle, 2 time or angle (whichever passes first),
                     3 immediate
[3:2]    action      0 drive low, 1 drive high, 2 toggle, 3 trigger pulse
[4]      notify      set the match flag on this match
=======  ==========  ==================================================================

Words enter a queue of ``COMPARE_QUEUE_DEPTH`` entries in arrival order. The head of the queue
moves into the active word when the active word is empty. While the channel is enabled, the
active word matches when its target has been reached: for time, when (time - target time) modulo
2^24 is below 2^23, and for angle the same on the angle. A target that has already passed
therefore matches at once, also for a word that arrives late or waits in the queue. On a match
the action is applied to the output, the active word is emptied, and ``CMP_MATCH_TIME`` records
the time. A trigger pulse leaves the output level alone and, when trigger enable is set, drives
``trig_out[trigger output]`` high for one core cycle. Several channels may pulse one trigger
output, which then shows the OR.

A queue entry is freed, and its credit returned to the router, when its word moves into the
active word or is flushed. The head moves into an empty active word whether or not the channel is
enabled, so a channel holds up to ``COMPARE_QUEUE_DEPTH`` + 1 words and the next word waits at its
source. ``flush`` empties the active word and the queue. ``force level`` sets the output to
``level`` at once. A disabled channel keeps its queue and active word and does not match.
``CMP_ACTIVE_TIME``, ``CMP_ACTIVE_ANGLE`` and ``CMP_ACTIVE_CONTROL`` show the last word that
moved into the active word, also after it has matched or been flushed. A word discarded by a
flush in the cycle of its move does not reach them.

A host write to a compare channel takes effect in one core cycle, and a flush and a force level
written together take effect in the same cycle. Where requests meet on the queue and the active
word in one cycle, the outcome is the same at every queue depth:

=============================  ===============================================================
Requests in one cycle          Outcome
=============================  ===============================================================
push and move                  The head becomes the active word and the pushed word joins the
                               queue behind the words already in it. The move returns one
                               credit and the push none. At a depth of 1 the two cannot meet,
                               because the pushed word needs the credit that the move returns.
push and match                 Both take effect. The pushed word joins the queue.
push and flush                 The pushed word is kept as the only queued word, since it
                               arrives after the flush.
push and force level           The pushed word joins the queue and the output takes the
                               forced level.
move and match                 They cannot meet on one word. A word matches at the earliest in
                               the cycle after it moves into the active word, so a channel
                               matches at most one word every two cycles.
move on a disabled channel     The head moves into the empty active word and its credit is
                               returned. The word does not match until the channel is
                               enabled.
move and force level           The head moves into the active word and the output takes the
                               forced level.
move and flush                 The moving word is discarded with the queue and the active word
                               stays empty. Every discarded word returns one credit, the moving
                               one included, and ``CMP_ACTIVE_*`` keep the word before it.
match and flush                The match's action is applied, the match flag is set (for a
                               word with notify) and ``CMP_MATCH_TIME`` records the time. The
                               flush empties the queue and leaves the active word empty.
match and force level          The output takes the forced level. The match still empties the
                               active word, sets the match flag (notify) and records
                               ``CMP_MATCH_TIME``.
=============================  ===============================================================

Shutdown path (0x0A00)
~~~~~~~~~~~~~~~~~~~~~~

======  ================  ======  =====  ===================================================
Offset  Name              Access  Reset  Bits
======  ================  ======  =====  ===================================================
0x00    ``SCD_MASK0``     RW      0      [15:0] compare outputs that ``scd_in[0]`` forces
0x04    ``SCD_MASK1``     RW      0      for ``scd_in[1]``
0x08    ``SCD_MASK2``     RW      0      for ``scd_in[2]``
0x0C    ``SCD_MASK3``     RW      0      for ``scd_in[3]``
0x10    ``SCD_STATUS``    RO/W1C  0      [3:0] detect flags (W1C), [7:4] input levels (RO),
                                         [31:16] forced outputs (RO)
0x14    ``SCD_RELEASE``   WO      \-     [15:0] release these forced outputs
0x18    ``SCD_CTRL``      RW      0      [3:0] interrupt enable per input
======  ================  ======  =====  ===================================================

When ``scd_in[i]`` is high at a rising edge of ``clk_core`` (edge 1), every output in
``SCD_MASKi`` is driven to its channel's safe level at edge 5, whatever the compare logic does,
and stays forced until the host releases it. A release while the input is still high is
overridden by the next sample. The path has no glitch filter.

``SCD_STATUS[7:4]`` shows ``scd_in[3:0]`` as the port register sampled it at edge 1, so software
can see whether an input is still high before it writes ``SCD_RELEASE``. A read returns the
level sampled at the core edge before the one at which the unit takes the read data (see Host
writes and events). The port register is cleared by the core reset, so the first read after a reset shows
the inputs as sampled after it. The bits exist from release 3.1 (layout revision 0x02) and read 0 before it.

Angle unit (0x0C00)
~~~~~~~~~~~~~~~~~~~

======  =================  ======  =====  ===================================================
Offset  Name               Access  Reset  Bits
======  =================  ======  =====  ===================================================
0x00    ``ANGLE_CTRL``     RW      0      [0] enable, [1] tooth edge (0 rising, 1 falling)
0x04    ``ANGLE_STATUS``   RO/W1C  0      [0] synchronized, [1] paused, [2] catching up,
                                          [3] gap error (W1C), [4] interrupt enable (RW)
0x08    ``ANGLE_VALUE``    RW      0      [23:0] angle; a write loads it
0x0C    ``ANGLE_TOOTH``    RO      0      [6:0] tooth position, 0 to 119
0x10    ``ANGLE_PERIOD``   RO      0      [23:0] last tooth period in time units
======  =================  ======  =====  ===================================================

The crank wheel has 60 tooth positions a revolution with two teeth missing (60-2). A revolution
is 60 x 256 angle ticks, and the angle unit counts tooth positions over two revolutions (0 to
119). The angle counts modulo 2^24.

Tooth edges are the accepted edges of capture channel 0 of the selected polarity while the unit
is enabled. The tooth period is the time between two tooth edges. An edge whose period is at
least twice the one before is the first tooth after the gap. The first such edge synchronizes
the unit: the tooth position becomes 0 and the angle becomes 0. After that, each tooth edge
advances the position by one, and the edge after the gap by three (58 real teeth, the gap
spans three pitches), modulo 120. A gap at any other position sets ``gap error`` and sets the
position to 0. An expected gap that does not come (a normal period after position 57 or 117)
sets ``gap error`` and clears ``synchronized``. After any edge found as a gap, the next interval
takes its period as three pitches (256 ticks at three times the gain).

Between two tooth edges the unit spreads 256 ticks over one pitch (768 over the gap) using the
last period as its forecast: at every advance of time, the tick accumulator gains 256 times the
pitches of the interval, and while it is at least the forecast duration (last period times the
pitches) one tick is taken from it. At most one tick is emitted in a core cycle, and each tick
advances the angle by one. Once the ticks of an interval are all out and no edge has come, the
angle holds (paused). An edge that arrives early leaves the missing ticks owed: they are emitted
at one tick each core cycle (catching up), and ticks of the new interval wait behind them. So
the angle at each tooth edge, once caught up, is exactly 256 times the pitches passed since
synchronization. While not synchronized the unit interpolates with a pitch of one.

The tooth RAM keeps the period of each tooth position over two revolutions: at each edge while
synchronized, the period just ended is written at the position where it began. An edge writes
history when the unit was synchronized before it: the edge that finds a missing gap writes at 57
or 117, and the synchronizing edge writes none. The host reads
and writes it through 0x1800, waiting for a cycle in which the angle unit does not use the port.

Event router status (0x0E00)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's status registers are defined in the router section of the plan.

RAM windows
~~~~~~~~~~~

The table RAM (0x1000, 512 words) is read by both sequencers, sequencer 0 on port A and
sequencer 1 on port B, and written only by the host. The table unit takes a host access at
edge 2 and tries it from the cycle that starts there. A host access takes whichever port has no
sequencer access in that cycle. A host write also waits while the other port reads the same
address, since the macro has no conflict handling. After 7 cycles without a port the host takes
port A in the eighth: sequencer 0's table load in that cycle is blocked, and for a write
sequencer 1's table load as well, so that no port reads the word as it is written. A table
access therefore presents its response within 14 core cycles of edge 0, 12 for a write. A read
returns the data as written before or after a same-cycle write, whichever order the ports took.

The tooth RAM window (0x1800, 256 words, positions 0 to 119 used) is described under the angle
unit.

Sequencers (0x2000 and 0x4000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sequencers have the same registers, at 0x2000 for sequencer 0 and 0x4000 for sequencer 1.

=============  =====================  ======  ======  ===========================================
Offset         Name                   Access  Reset   Bits
=============  =====================  ======  ======  ===========================================
0x0000         ``SEQ_CTRL``           RW      0xFF00  [0] run, [15:8] thread enable
0x0004         ``SEQ_STATUS``         RO/W1C  0x0002  [0] running: ``SEQ_CTRL.run``, [1] drained:
                                                      ``run`` clear and no instruction in
                                                      flight, so drained is 0 while ``run`` is
                                                      set, [15:8] thread fault (W1C)
0x0008         ``SEQ_IRQ``            W1C     0       [7:0] thread interrupt flags
0x000C         ``SEQ_IRQ_ENABLE``     RW      0       [7:0]
0x0010         ``SEQ_CYCLES``         RO      0       cycles counted while running
0x0014         ``SEQ_RETIRED``        RO      0       instructions retired
0x0018         ``SEQ_CYCLES_SNAP``    RO      0       copy taken by ``SNAPSHOT``
0x001C         ``SEQ_RETIRED_SNAP``   RO      0       copy taken by ``SNAPSHOT``
0x0020+4t      ``SEQ_PC``             RW      0       [10:2] program counter of thread t
0x0400-0x07FF  data RAM               RW      \-      256 words, byte strobes
0x0800-0x0FFF  program RAM            RW      \-      512 instructions
0x1000-0x13FF  register RAM           RW      \-      word {t, r} is register r of thread t;
                                                      a write goes to both copies
=============  =====================  ======  ======  ===========================================

The counters are 32 bits and wrap. Writes to ``SEQ_PC`` and to the three RAM windows are
answered with SLVERR unless the sequencer is drained. Register 0 of every thread reads as zero
whatever the register RAM holds.

Clearing ``run`` stops issue: each thread finishes the instruction it has in flight, and the
sequencer is drained eight cycles later at most. An instruction that did not complete is not
retired and is issued again when the sequencer runs. Setting ``run`` starts every enabled
thread at its ``SEQ_PC``. A thread whose enable bit is 0 never issues, and its slot is counted
as a cycle without retirement.

Thread programming model
^^^^^^^^^^^^^^^^^^^^^^^^

Each of the eight threads of a sequencer runs RV32I in its own slot, one slot every eight core
cycles, with one instruction in flight. Every slot of a thread that has no blocked instruction
retires one instruction, so a sequencer with all eight threads enabled and never blocked
retires 1000 instructions per 1000 core cycles. This is not so while the host reads the program
RAM or register RAM window of a running sequencer: a program RAM read takes the slot of the
thread in fetch, and a register RAM read drops the instruction of the thread it reads when that
instruction reads rs1. FENCE is executed as no operation. ECALL,
EBREAK, CSR instructions and undefined encodings stop the thread and set its fault bit. Branch
and jump targets ignore address bits [1:0]. Loads and stores ignore the address bits below their
size (a word access at 0x...2 reaches the word at 0x...0). The program counter is 11 bits wide
and wraps within the program RAM.

Load and store addresses:

===============  ======  ==========================================================
Address          Access  Contents
===============  ======  ==========================================================
0x0000-0x03FF    RW      data RAM, shared by the eight threads
0x1000-0x17FF    R       table RAM (stores are ignored)
0x2000           R       ``MBOX_STATUS``: [0] mailbox full
0x2004           R       ``MBOX_TIME``: [23:0] time of the mailbox word
0x2008           R       ``MBOX_ANGLE``: [23:0] angle of the mailbox word
0x200C           R       ``MBOX_INFO``: [4:0] control, [12:8] source
0x2010           R       ``MBOX_POP``: returns ``MBOX_INFO`` and frees the mailbox;
                         blocks while the mailbox is empty
0x2020           W       ``SEND_TIME``: [23:0] time of the thread's next word
0x2024           W       ``SEND_ANGLE``: [23:0] angle of the thread's next word
0x2028           W       ``SEND``: [4:0] control, [12:8] destination; places the
                         word in the thread's send slot; blocks while the slot is full
0x202C           R       ``SEND_STATUS``: [0] send slot full
0x2030           R       ``TIME_NOW``: [23:0]
0x2034           R       ``ANGLE_NOW``: [23:0]
0x2038           R       ``THREAD_ID``: [2:0] thread, [3] sequencer
0x203C           W       ``IRQ``: sets the thread's flag in ``SEQ_IRQ``
others           \-      loads return 0, stores are ignored
===============  ======  ==========================================================

Each thread has its own mailbox (one word) and its own send slot (one word). A blocked
instruction does not retire and issues again in the thread's next slot. Blocked are a send to a
full send slot, ``MBOX_POP`` on an empty mailbox, a data RAM access in a cycle in which the host
uses the data RAM, and a table load in a cycle in which the host takes its port after waiting
(RAM windows). After a pop the mailbox fields show the next word as soon as it arrives, which can
be before the thread's next slot, so a thread reads ``MBOX_TIME`` and ``MBOX_ANGLE`` before its
``MBOX_POP``. The non-blocking status
loads let a program poll, and then every slot retires. Mailbox loads other than ``MBOX_POP`` do
not change the mailbox.

Event routing
-------------

Every event is a 53-bit word of time (24 bits), angle (24 bits) and control (5 bits), carried
with a 5-bit source and a 5-bit destination. Sources 0 to 15 are capture channels, 16 to 23 the
threads of sequencer 0 and 24 to 31 those of sequencer 1. Destinations 0 to 15 are compare
channels and 16 to 31 the thread mailboxes (16 + 8 x sequencer + thread).

The router moves one word per core cycle. A source keeps its word until the router takes it, and
a word is only taken when its destination has room, so no word is lost or duplicated. Words from
one source to one destination arrive in the order sent. With no other request pending, a word
placed in a source register at one edge is in the destination's input register three edges
later (four cycles from the edge before). Sources waiting for one destination are served in
round-robin order, so a waiting source is never passed over for ever while its destination
keeps freeing room.

Host writes and events
----------------------

Edges are counted on ``clk_core`` from the ``clk_axi`` rising edge that accepts a request, which
is core edge 0. The core registers the request at edge 1 and the addressed unit acts on it at
edge 2:

* A write takes effect at edge 2. The register holds the new value from edge 2 on, and the logic
  that it controls works with the new value in the cycle that starts at edge 2.
* A read takes its data at edge 2, so it returns the value held in the cycle that ends there. The
  host serves one transaction at a time, so a read accepted after a write's response always
  returns the written value.
* The cycle of a write is the cycle that ends at its edge 2. An event in that cycle meets the
  write: it is judged with the old register value, and the write then takes effect.

Each write's effect, counted from edge 0:

====================  =======================================================================
Write                 Effect
====================  =======================================================================
``CMP_COMMAND``       A flush empties the active word and the queue at edge 2. A force level
                      sets the channel's level at edge 2, and ``cmp_out`` follows at edge 3
                      through its port register.
``CMP_CTRL``          Enable, safe level, trigger fields and interrupt enable apply from edge 2.
                      A word whose target has passed matches in the cycle that starts at edge
                      2 when the write enables the channel.
``CAP_CTRL``          Enable, edges, interrupt enables, destination and compare control apply
                      to edges accepted in the cycle that starts at edge 2 and later.
``SCD_RELEASE``       The named forced outputs are released at edge 2 and ``cmp_out`` follows
                      at edge 3, unless a detect request reaches the force register at edge 2.
``TB_TIME``           The time takes the written value at edge 2. An advance due in the cycle
                      of the write is lost, and the prescaler keeps counting, so the next
                      advance comes at most P + 1 cycles after edge 2.
``SEQ_CTRL``          Run and thread enables apply from edge 2: each thread's next slot after
                      edge 2 issues or stops issuing.
``ANGLE_CTRL``        Enable and tooth edge polarity apply to tooth edges accepted in the cycle
                      that starts at edge 2 and later.
``SCD_MASKi``         The new mask applies to inputs sampled at edge 2 and later.
====================  =======================================================================

A W1C write and the setting of the same flag in its cycle leave the flag set, so that no event is
lost. The flag is cleared at edge 2 only when nothing sets it in the cycle of the write:

=========================  ==================================================================
Flag                       A set in the cycle of its clear
=========================  ==================================================================
``CMP_STATUS[4]``          a match of a word with notify: the flag stays set
``CAP_STATUS[1]``          an edge dropped as overrun: the flag stays set
``CAP_STATUS[3]``          an accepted edge: the flag stays set
``SCD_STATUS[3:0]``        a high sample of the input: the flag stays set
``ANGLE_STATUS[3]``        a gap error: the flag stays set
``SEQ_STATUS[15:8]``       a thread fault: the flag stays set. The order is free, since a clear
                           that acted first would restart the thread, which faults again on the
                           same instruction 8 cycles later, before a host read can follow the
                           clear.
``SEQ_IRQ[7:0]``           a thread's store to ``IRQ``: the flag stays set
``BIST_STATUS``            ``clear status`` is refused while the test is busy, also in the cycle
                           in which the test ends, so a ``done`` or ``fail`` set then stays set
=========================  ==================================================================

An event in the cycle of a write that changes its channel's or unit's enable:

==================================  ========================================================
Event in the cycle of the write     Outcome
==================================  ========================================================
compare match, write disables       The match takes effect, since the channel is still
                                    enabled in that cycle.
compare match, write enables        No match in that cycle. The word matches in the cycle
                                    that starts at edge 2, since its target has passed.
capture edge, write disables        The edge is judged as enabled: the channel sends its
                                    word. The edge still updates the stamps and the flag.
capture edge, write enables         The edge updates the stamps, count and edge flag but
                                    sends no word.
tooth edge, write disables          The edge still counts as a tooth edge of the enabled unit.
tooth edge, write enables           The edge is not a tooth edge. The unit sees tooth edges
                                    from the cycle that starts at edge 2.
compare match and ``CMP_COMMAND``   As in the compare channels' table: match and flush, and
                                    match and force level, both take effect.
==================================  ========================================================

Fixed latencies
---------------

* Short-circuit detect: ``scd_in`` sampled at edge 1, ``cmp_out`` forced at edge 5.
* Routed event: in the destination's input register at most 4 cycles after it is sent, with no
  contention.
