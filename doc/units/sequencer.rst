Sequencer
=========

Each sequencer (``etu_seq``, instances ``u_seq0`` and ``u_seq1``) is a barrel RV32I processor
with eight threads. The threads issue in strict rotation, one slot per core cycle, and a slot is
never given to another thread. With an eight-stage pipeline each thread has exactly one
instruction in flight, so the design needs no forwarding and no interlock. A thread's next
instruction reads its registers three cycles after the previous one wrote them.

The unit holds four SRAM macros behind their wrappers, the per-thread mailboxes and router send
slots, the host registers of its 8 KiB window, and the cycle and retirement counters. The table
RAM is at the top level and is reached through the ``table_*`` port.

Ports
-----

===================  =====  ========  ==============================================================
Port                 Dir    Width     Function
===================  =====  ========  ==============================================================
``clk``              in     1         core clock
``rst_n``            in     1         synchronized core reset
``rst_sync_n``       in     1         core reset asserted and released at an edge, for the answer
``test_mode``        in     1         passed to the SRAM wrappers
``bus_*``            both   \-        host request stage of the sequencer's range
``time_value``       in     24        time base, registered once in the unit
``angle_value``      in     24        angle, registered once in the unit
``snapshot``         in     1         copies both counters into the snapshot registers
``drained``          out    1         halted and nothing in flight
``irq``              out    1         OR of ``SEQ_IRQ & SEQ_IRQ_ENABLE``, registered
``event_valid``      out    8         send slot of thread t holds a word
``event_dest``       out    8 x 5     destination of each slot
``event_word``       out    8 x 53    word of each slot
``event_grant``      in     8         the router takes the slot's word at the next edge
``delivery_valid``   in     8         a word for mailbox t, captured at the next edge
``delivery_word``    in     53        shared by the eight mailboxes
``delivery_source``  in     5         source of the delivered word
``credit_return``    out    8         one-cycle pulse when mailbox t is freed
``table_enable``     out    1         table RAM read, driven in M
``table_address``    out    9         table RAM word, driven in M
``table_read_data``  in     32        raw macro output, captured in A
``table_block``      in     1         the host takes the table port: a table load in M is blocked
``mbist_command``    in     14        BIST broadcast to the four wrappers
``mbist_select``     in     4         program, data, register copy A, register copy B
``mbist_mismatch``   out    4         same order
``bist_lock``        in     5         same order, then the table RAM: the macro is under BIST
===================  =====  ========  ==============================================================

The parameter ``sequencer_id`` (0 or 1) only sets bit 3 of ``THREAD_ID``.

Pipeline
--------

=====  ===============================================================================  ==============
Stage  Work                                                                             Thread
=====  ===============================================================================  ==============
F      slot thread's PC (or a host address) to the program RAM                           slot
I      program RAM read, instruction flop at the macro                                  slot - 1
D      decode, ``{thread, rs1}`` and ``{thread, rs2}`` to the two register copies        slot - 2
R      register RAM read, operand flops at the macros, branch target and link            slot - 3
X      operand select, ALU, compare flags, JALR target                                  slot - 4
M      branch decision, next PC, data RAM, table port and I/O access, block and fault    slot - 5
A      data or table RAM read, flop at the macro, retirement count                      slot - 6
W      load alignment, write to both register copies                                    slot - 7
=====  ===============================================================================  ==============

A free-running 3-bit counter names the slot thread. F issues when ``run`` is set and the thread
is enabled and has no fault. Stages I to M carry a valid bit and the thread number, and A and W
carry only their write and retirement flags.

Register 0 reads as zero through a multiplexer after the operand flops, so whatever the host
wrote into entry ``{t, 0}`` is never seen by a program. Writes to register 0 are not made.

The decision to retire is taken in M. An instruction retires unless it faults or is blocked.
A retiring instruction writes its thread's PC in M, three cycles before that thread's next F.
An instruction that does not retire leaves the PC alone, so it issues again in the thread's next
slot, and its later stages do nothing. Blocking cases are:

* ``MBOX_POP`` on an empty mailbox
* ``SEND`` while the thread's send slot is full
* a data RAM access in the cycle in which the host reads the data RAM (see below)
* a table load in a cycle in which ``table_block`` is high, which the table unit raises when the
  host has waited 7 cycles for a table port and takes port A (for a write, both sequencers'
  loads are blocked in that cycle)

Memories
--------

========================  ========================  ============================================
Instance                  Wrapper                   Use
========================  ========================  ============================================
``u_program_ram``         ``etu_sram_1p_512x32``    read in F, host port while the slot is taken
``u_data_ram``            ``etu_sram_1p_256x32``    loads and stores in M, host accesses
``u_register_ram_a``      ``etu_sram_2p_256x32``    port A write in W, port B reads rs1 in D
``u_register_ram_b``      ``etu_sram_2p_256x32``    port A write in W, port B reads rs2 in D
========================  ========================  ============================================

Every macro output is captured by a flop at the macro pins with no logic in between: the
instruction flop (I), the two operand flops (R), and the data and table flops (A). These flops
load in every cycle. The macros hold their output between reads, so a flop that loads from an
idle macro keeps its value.

Both register copies take the same write on port A. While W writes an entry ``{t, rd}`` of
thread t, D reads entries of thread t + 5, so the two ports of a copy never meet on one address.
The testbench checks this for copy A in every cycle.

Thread I/O
----------

Mailboxes
~~~~~~~~~

The router's delivery goes into one input register for the whole sequencer (eight valid bits,
the word and its source), since at most one word arrives in a cycle. At the next edge the word
moves into its thread's mailbox. A mailbox word is therefore visible to loads two edges after
``delivery_valid``.

A mailbox load reads the mailbox as it stands during the load's M cycle. We decided that a word
which enters the mailbox at the edge that ends that cycle is not seen by the load. The thread's
next load, one slot later, sees it. Both orders are covered by a test that places the delivery
one cycle apart.

``MBOX_POP`` frees the mailbox in M and pulses ``credit_return[t]`` in the next cycle.
After a pop the fields show the next word as soon as it arrives, which can be before the thread's
next slot, so a thread reads ``MBOX_TIME`` and ``MBOX_ANGLE`` before its ``MBOX_POP`` (polling
``MBOX_STATUS`` first). Nothing is lost that way, since no word can enter a full mailbox. After
reset the fields read 0.

Send slots
~~~~~~~~~~

Each thread has ``SEND_TIME`` and ``SEND_ANGLE`` registers and a send slot. ``SEND`` copies both
registers and the control bits into the slot and sets ``event_valid[t]``. The two registers keep
their values, so a thread can send several words with one time and angle. The slot clears at the
edge after ``event_grant[t]``. ``SEND`` blocks while the slot is full, whether or not a grant is
present in that cycle. ``SEND_STATUS`` is ``event_valid[t]``.

Access sizes
~~~~~~~~~~~~

I/O words are read like memory words, so a byte or half load returns the addressed part of the
word. A store to an I/O word takes the whole register value whatever its size. Any load from
``MBOX_POP`` (0x2010 to 0x2013) pops.

Faults and the program counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECALL, EBREAK, the CSR instructions, FENCE.I and every encoding outside RV32I set the thread's
fault bit in M and do not retire. The thread's PC stays on the faulting instruction, and the
thread issues nothing while its fault bit is set. Clearing the bit (W1C) while running restarts
the thread at that PC, so the host normally halts, writes ``SEQ_PC`` and then clears the bit.

FENCE with funct3 0 retires as no operation. The link value of JAL and JALR is the wrapped
11-bit address of the next instruction (a jump and link in the last word links to 0). AUIPC adds
the 11-bit PC, zero-extended.

Host access
-----------

The sequencer bands register the bus once more, so the ``bus_*`` inputs carry the host's
request stage, one edge ahead of the register bus, as for the capture and compare units. Only the
host's unit decode lies before the request register, which loads at edge 1. The refusal and the
RAM port selects are decoded from the request register in the cycle that ends at edge 2, so
register writes, W1C clears and RAM window writes take effect at edge 2, and register reads take
their data there. A clear and a set of the same flag in that cycle leave the flag set. Writes to
``SEQ_PC`` and to the RAM windows are refused unless ``drained`` is high in that cycle. A RAM window access to a macro whose ``bist_lock`` bit is set is refused,
and so is a write to ``SEQ_CTRL`` with ``run`` set and a strobe while any lock bit is set. A
refused write has no effect.

Reads of the RAM windows are served while the sequencer runs. The host takes the port for one
cycle and the pipeline's use of it in that cycle is dropped:

* a program RAM read takes the F slot, and that thread issues in its next slot.
* a data RAM read takes the port in M, and a thread's data access in that cycle is blocked.
* a register RAM read waits for the D slot of the thread it reads and takes the rs1 port of
  copy A. That thread's instruction is dropped if it reads rs1. Reading in its own slot keeps
  the host's read away from that thread's write in W.

A read of register 0 through the window returns 0. Response times, counted in edges from the
cycle of ``bus_select`` to the cycle of ``bus_ready``, are given below. Because ``bus_select`` is
the request stage, every response reaches the host one edge sooner than in release 3.1, and the
host still serves one transaction at a time.

==============================================  ======
Access                                          Edges
==============================================  ======
register, unused word, refused access           2
RAM window write                                2
program or data RAM read                        4
register RAM read                               4 to 11
==============================================  ======

Counters
--------

``SEQ_CYCLES`` counts every cycle in which ``run`` is set. ``SEQ_RETIRED`` counts from a flag
registered after M, one edge after the retirement decision. ``drained`` waits for that flag, so
a halted sequencer shows its final count. With all eight threads enabled and never blocked,
every cycle retires one instruction once the pipeline has filled, so two snapshots 1000 cycles
apart differ by 1000 in both counters.

Timing
------

The stages were cut so that no stage holds more than one wide operation:

* X holds the operand multiplexers, the 32-bit adder and shifter, the compare flags and the
  result multiplexer. The branch condition and next PC multiplexer were moved to M.
* M decodes the address (data RAM, table RAM, I/O) from the X result flop and drives the RAM
  pins, the table port and the I/O registers. ``table_enable`` leaves the unit after this
  decode.
* W aligns the loaded word and drives the register RAM data pins.
* The program RAM (clock to output 6.4 to 6.6 ns at the slow corner) and the table RAM output
  each feed a single flop.

A trial synthesis of the unit with its wrappers at commit ae1cb87, at the slow corner
(1.08 V, 125 °C), gave 9,918 cells and 2,449 registers besides the four macros. Against a 6.5 ns
clock the worst register-to-register paths were the 32-bit counters (0.21 ns short) and the X
adder into the SLT result bit (0.07 ns short), so the logic of every stage fits in about 6.7 ns.
The program RAM path into the instruction flop needed 6.9 ns there. Against the 8.333 ns clock
the synthesis met its own layout estimate with 0.006 ns to spare, but its path report showed the
X adder 0.74 ns short, because area recovery had built the adder as a long carry chain. The chip
synthesis should therefore aim below the core period for this unit. The input path from the
table macro to the A-stage flop is set by placement at the top level and was not timed here.

Programs
--------

Thread programs are assembled with ``scripts/rv32i_asm.py``. It takes the RV32I base set, the
usual pseudo-instructions (``li``, ``la``, ``mv``, ``j``, ``jr``, ``ret``, ``nop``, ``beqz``,
``bnez``, ``not``, ``neg``, ``call`` and a few more), labels, ``.word``, ``.org`` and ``.equ``,
and writes one 32-bit word per line for the 512-word program RAM. With ``--pairs`` it lists byte
address and word instead, for loading through the host window. ``call`` is a single JAL, since
the whole program RAM is in its range. ``tests/asm`` checks the encodings against words encoded
by hand and checks that bad input is rejected.

Verification
------------

``tests/seq/run_tests.py`` assembles the programs in ``tests/cases/seq`` with the RV32I
assembler, builds ``tests/seq/tb_seq.sv`` in the simulator for both sequencer ids and runs:

* Model cases are directed and random programs whose registers, data RAM, PCs, fault bits,
  retired count, interrupt flags and sent words are compared with the instruction model in
  ``tests/seq/seq_model.py``. The random programs mix all RV32I operations, loads from the
  table and I/O words, stores, forward branches and JALR with unaligned targets, with random
  initial registers (register 0 included) and data.
* Directed cases check 1000 retired per 1000 cycles, host refusals and reads while running, host
  reads of all three RAMs against threads that count in memory and in a register, blocking
  send and pop, the mailbox race in both orders, drain time, interrupts and fault clearing,
  BIST locks, and ``TIME_NOW`` and ``ANGLE_NOW``.
* The edges case drives the bus as the request stage and checks that ``SEQ_CTRL`` (start and
  stop), ``SEQ_PC``, ``SEQ_IRQ_ENABLE``, the ``SEQ_STATUS`` clear and a data RAM window write act
  at edge 2, that a ``SEQ_CYCLES`` read and a refused write are answered there, that the first
  slot after edge 2 issues, that a ``SEQ_IRQ`` clear against a set of its own cycle keeps the
  flag, and that a ``SEQ_PC`` write is judged by ``drained`` in the cycle that ends at edge 2.

The suite needs the SRAM wrappers in ``rtl`` and the kit's macro models, and stops with an error
when one is missing. The bench's router grants and delivers with the edge timing of the interface specification and
keeps one credit for each mailbox.

``tests/seq/mutants.py`` reruns the suite on mutated copies of the RTL (24 mutants, among them
sign and compare errors, lost register 0 muxing, store masks, blocking and drop rules, address
decode aliasing and host refusals). A surviving mutant is to be met with a better test. Both
scripts take the simulator's command lines from make, so they run as ``make units`` and
``make test-seq-mutants``.

======================================================================  ====================
Run at commit ae1cb87                                                   Result
======================================================================  ====================
unit suite, SRAM wrappers with the kit's behavioural macro models       54 passed, 0 failed
(20 random programs for sequencer 0, 2 for sequencer 1)
mutants                                                                 24 caught of 24
======================================================================  ====================

At commit 238820c the suite again gave 54 passed, 0 failed, and the mutants 24 caught of 24, each
with the same count of failed cases as before. The suite takes about 7 s and the mutants about
2 minutes.

At commit 788b380 the suite gave 56 passed, 0 failed, the edges case included for both ids. The
edges case fails on the ``etu_seq.v`` of commit b605106 driven the same way, because that unit
judged the refusal by ``drained`` one cycle early and refused the ``SEQ_PC`` write made just
before the drain. Its other checks pass there, since that unit already acted one edge after its
bus inputs. The top-level wiring is checked by the bench's ``seq_edges`` run, which covered
sequencer 0 only at first and drives both sequencers since the bench's commit 7c1f7b4. With the
RTL of commit 61f8382 it passed at both levels, and it catches the change mutants of the sequencer
(either sequencer on the register bus, and a ``SEQ_IRQ`` clear that wins over a set of its own
cycle). At commit f64d8c5 the unit mutants, whose
``SEQ_PC`` refusal and register read slot mutants now take the text of the request register
decode, gave 24 caught of 24.

Not covered by the unit test: MBIST through the wrappers (the wrappers' own tests cover it),
``test_mode``, reset in the middle of a run, the exact cycle of ``snapshot`` against the host
``SNAPSHOT`` register, and backward branches in random programs (directed cases have loops).

Open points
-----------

* A fault does not raise an interrupt. Software sees it in ``SEQ_STATUS``.
* A host read of a RAM window while running costs the thread in the taken slot one slot, so a
  host that polls a RAM window lowers the retirement rate below 1000 per 1000 cycles.
