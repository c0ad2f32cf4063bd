RTL comparison of the mailbox flags
===================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. Run I and a
rebuild of the same sources at da2f3ee both left 182 of 12,602 registers open, all in the two
sequencers:

::

    fail registers: 182 of 12602 registers' next states differ from the RTL: u_seq0.a_retire,
         u_seq0.a_value[0], u_seq0.a_write, u_seq0.program_counter[0], u_seq0.program_counter[10]
         and 177 more

The list in the check's ``points.txt`` held, for each sequencer, the 64 program counter bits,
``a_retire``, ``a_write``, ``a_value[0]``, ``u_io.credit_return[0..7]`` and
``u_io.mailbox_full[0..7]``. ``fault``, which reads the same M stage but not the mailboxes, agreed,
and so did every send slot register, which reads ``event_valid[thread]`` in the same way.

Cause
-----

The one register in that list that every other one reads is ``mailbox_full``, the only one-bit
unpacked array in the RTL (``reg mailbox_full [0:7]``). The check's RTL reader packs such an array
with element 0 at the top bit and then names each flop by its packed bit, so its
``mailbox_full[0]`` holds element 7. The synthesized netlist names the same flops by element. The
check paired the flops by name, found ``mailbox_full[k]`` against ``mailbox_full[7-k]``, and every
register whose next state reads a flag through the thread index (``pop``, ``blocked``, the status
read) followed. The wider arrays (``mailbox_time [0:7]`` and the others) did not collide, since the
reader names their bits ``mailbox_time[191]`` and so on, which the netlist does not use, so the
check paired them by structure. We read the RTL through the same reader alone and saw the reversed
bits in its output:

::

    reg [7:0] mailbox_full;
    ...
    if (!rst_n) mailbox_full[7] <= 1'h0;   // element 0 of the RTL

Fix
---

``mailbox_full`` is now a packed ``reg [7:0]``, indexed exactly as before (0485724). Every reader
names its bits by thread. The function is unchanged, and the sequencer unit benches pass (54 of 54).
This is a plain rewrite, so no ``tool:`` row was needed.

==========================  ================  ================
Figure                      Before (da2f3ee)  After (cdde765)
==========================  ================  ================
registers not proved equal  182 of 12,602     0 of 12,602
check time                  about 4.5 min     96 s
==========================  ================  ================

The check was run alone (``signoff run signoff/etu.toml --only rtl``) on a full layout of each
commit. The whole sign-off run of the final layout repeats it.
