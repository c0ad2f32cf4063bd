Test controller and memory BIST
===============================

The ten SRAM macros are tested in place by one March C- sequencer in ``u_test`` (``etu_test``)
and a collar in every SRAM wrapper. The sequencer broadcasts one registered command word to all
ten collars, and each collar turns it into the BIST port of its own macro when its
``mbist_select`` bit is set. The collar checks every BIST read at the macro and sends a
registered mismatch bit back. The registers at 0x0200 start a run and report it as the interface
specification describes.

Macro numbers
-------------

====  =====================================  ===========================  ==================
Bit   Instance                               Wrapper                      Owner
====  =====================================  ===========================  ==================
0     ``u_seq0.u_program_ram``               ``etu_sram_1p_512x32``       sequencer 0
1     ``u_seq0.u_data_ram``                  ``etu_sram_1p_256x32``       sequencer 0
2     ``u_seq0.u_register_ram_a``            ``etu_sram_2p_256x32``       sequencer 0
3     ``u_seq0.u_register_ram_b``            ``etu_sram_2p_256x32``       sequencer 0
4-7   the same in ``u_seq1``                                              sequencer 1
8     ``u_table_ram``                        ``etu_sram_2p_512x32``       both sequencers
9     ``u_tooth_ram``                        ``etu_sram_1p_256x32``       angle unit
====  =====================================  ===========================  ==================

The same numbering is used for ``mbist_select``, ``mbist_mismatch``, ``bist_lock``,
``BIST_SELECT``, ``BIST_FAIL`` and ``BIST_FAIL_ADDRESS``. ``owner_ready`` is
``{angle idle, seq1 drained, seq0 drained}``.

Command word
------------

=======  ==============================================================
Bits     Field
=======  ==============================================================
[13]     BIST_EN level for every selected macro
[12]     access in this cycle
[11]     write (1) or read (0)
[10]     port, 0 A and 1 B
[9]      data bit, written to all 32 bits or expected in all 32 bits
[8:0]    address
=======  ==============================================================

March sequence
--------------

A run goes through four phases, one command per core cycle:

* enter: BIST_EN high with no access, 4 cycles;
* port A pass: March C- over addresses 0 to 511, 5,120 cycles;
* port B pass: the same on port B, 5,120 cycles;
* drain: BIST_EN low, 8 cycles, while the last reads are checked and the collars release the
  functional port.

March C- is ``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0``, ten operations per
address, so a pass takes 10 x 512 = 5,120 cycles. A run is 4 + 2 x 5,120 + 8 = 10,252 cycles from
the edge that accepts the start to ``done``, whichever macros are selected. The port B pass is
always run. Single-port collars ignore it, and 256-deep collars ignore every access with address
bit 8 set, so a short macro is neither written twice nor read at an alias.

``bist_lock`` is the selected set from the accepting edge until ``done``. The units answer the
locked RAM windows and the writes that would start an owner with SLVERR.

Collar
------

``etu_mbist_collar`` has three pipeline stages between the broadcast and the result:

====  ==============================================================================
Edge  Collar
====  ==============================================================================
1     command word registered in the collar
2     the macro samples the BIST pins, which are gates on the collar flops; for a
      read, the expected bit and a check flag are registered
3     each byte of DOUT is reduced by an OR and by an AND into two group flops, and
      the expected bit and check flag move one stage on
4     ``mbist_mismatch`` is set when a checked read had any one bit against an expected
      0, or not all ones against an expected 1
====  ==============================================================================

Edge 1 follows the edge that loaded ``mbist_command`` in ``u_test``. The controller keeps
the port and address of each command in a four-stage delay line, so the address recorded with a
mismatch at edge 5 is the address of the read that failed. The first failure of each macro is
kept with its port until the next start or ``clear status``.

The datasheet forbids any access in the cycle before and the cycle after a BIST_EN change. The
collar therefore drives BIST_EN from a flop and lets ``BIST_MEN`` through only while the request
and three consecutive samples of BIST_EN are all high. It lets the functional ``MEN`` through
only while all four are low. The guard is in the collar itself, so it holds for any command
sequence and for functional enables that arrive during the change. The controller's enter and
drain phases are longer than the guard.

While ``test_mode`` is 1 the collar holds ``MEN``, ``BIST_MEN`` and BIST_EN low with gates at the
pins, so scan shifting cannot reach the macros. ``*_BIST_CLK`` is joined to ``clk``, because the
macro switches its clock between the two pins with BIST_EN. ``*_DLY`` is tied to 1 and
``*_BIST_BM`` to all ones. The wrapper adds nothing on ``DOUT``, and the collar's compare is a
second load on it.

The 512x32 macros leave about 1 ns after their slow-corner clock-to-output, so only an
eight-input OR or AND sits between ``DOUT`` and the group flops. A first synthesis of
``etu_sram_2p_512x32`` alone at the slow corner estimated 1.13 ns to spare on that path, against
0.85 ns for an XOR in front of each OR, which was the first version. Clock uncertainty and the
placed wires are not in that figure. If the path fails after layout, the collar can capture
``DOUT`` directly and compare one cycle later, at the cost of 32 flops per port.

Register rules
--------------

The interface specification gives the registers. It leaves these points open, and we decided
them as follows.

* A write of ``BIST_SELECT`` while busy is refused with SLVERR and changes nothing.
* ``clear status`` while busy is refused with SLVERR and changes nothing. With ``start`` in the
  same write, the start refusal also sets ``refused``.
* With ``start`` and ``clear status`` in one write while idle, the clear goes first. A refused
  start then leaves ``refused`` set.
* An accepted start clears ``done``, ``fail``, ``BIST_FAIL`` and every ``BIST_FAIL_ADDRESS``, and
  leaves ``refused`` alone.
* The unit's interrupt (``IRQ_STATUS[4]``) is ``done``. The test controller has no enable of its
  own, so ``IRQ_ENABLE[4]`` masks it.

Verification
------------

``tests/host/run`` builds three benches in the simulator. At commit 0cdd0ae, and again at 238820c,
all runs passed:

==========================  =============================================================  ======
Run                         Content                                                        Checks
==========================  =============================================================  ======
wrapper bench               functional and BIST access, BIST_EN raised and dropped with    17
                            accesses pending, one flipped bit in each byte of each port
                            on both backgrounds, ``test_mode``
BIST, kit models            refusals, a run of eight macros, a run of all ten, lock time,  31
                            clear status, a functional read after the run
BIST, fault 1               bit 13 of word 0x1A7 stuck at 0: only the table RAM fails,     33
                            first at 0x1A7 on port A
BIST, fault 2               bit 31 of port B's read of word 0x002 stuck at 1: failure at   33
                            0x002 on port B
BIST, fault 3               the fifth read of word 0x0F0 on port A is wrong, which only    33
                            the last March element meets: failure at 0x0F0 on port A
==========================  =============================================================  ======

The faults are planted in a memory model of our own under the kit macro's name. The other nine
macros use the kit's behavioural models. A monitor on seven macro ports checks every edge for an
access next to a BIST_EN change and for an enable during ``test_mode``. Removing any part of the
collar's guard or its test-mode gates made the wrapper bench fail, and the lock was held for
exactly 10,252 cycles.

A run through the whole top with all ten macros also passed in an integration build with the
other units, before the router was written. That build is not part of the committed tests.
Gate-level simulation and timing have not been run.
