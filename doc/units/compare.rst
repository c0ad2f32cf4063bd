Compare channels
================

The compare unit (``u_compare``, module ``etu_compare``) holds sixteen ``etu_compare_channel``
instances along the east edge in pin order, the trigger port registers and the unit's input
register. Each channel has a queue of ``COMPARE_QUEUE_DEPTH`` words (1 to 3, default 2), the
active word, the half-range match on time and angle, the output level and the ``cmp_out`` port
register. The unit registers ``time_value`` and ``angle_value`` once for all sixteen channels.

The router delivers at most one word a cycle, so a single input register serves all sixteen
destinations. It holds the word, its source and the one-hot valid bits, and it is the
destination register that the route reaches at edge 4. From there the word is written into the
tail of its channel's queue.

Ports
-----

==========================  =====  ==============================================================
Port                        Dir    Function
==========================  =====  ==============================================================
``clk``, ``rst_n``          in     core clock and synchronized core reset
``scan_enable``              in     test enable of the channels' clock gates (``scan_en``)
``bus_*``                   both   the host's request stage for 0x0800-0x09FF, ``bus_error``
                                   tied low
``time_value[23:0]``        in     from the time base, registered here once
``angle_value[23:0]``       in     from the angle unit, registered here once
``delivery_valid[15:0]``    in     one-hot, captured at the next edge
``delivery_word[52:0]``     in     ``{time, angle, control}``
``delivery_source[4:0]``    in     source of the word
``credit_return[15:0]``     out    one pulse for each freed queue entry
``shutdown_force[15:0]``    in     from the shutdown path, applied by the port registers
``cmp_out[15:0]``           out    port registers
``trig_out[3:0]``           out    port registers, one-cycle pulses
``irq``                     out    OR of the match flags under their enables, registered
==========================  =====  ==============================================================

Pipeline
--------

Edges are counted as on the route: the source loads its output register at edge 1.

=====  =========================================================================================
Edge   What happens
=====  =========================================================================================
4      word, source and valid in the input register
5      word at the tail of the channel's queue
6      head of the queue moves into the active word if the active word is empty, and
       ``credit_return`` is high in the following cycle
7      a word whose target has been reached (immediate, or a target already passed) sets the
       channel's level
8      ``cmp_out`` follows the level, and a trigger word pulses ``trig_out``
=====  =========================================================================================

A word waiting for its target matches in the first cycle in which the consumer time (or angle)
is less than 2^23 past the target. The level changes at the edge that ends that cycle and
``cmp_out`` one edge later, three edges after the time base counter reaches the target. ``CMP_MATCH_TIME`` takes the
consumer time of that cycle. The active word is refilled only in the cycle after it empties, so
a channel matches at most one word every two cycles.

``shutdown_force`` is registered in the shutdown path at edge 4 of its own pipeline. The port
register takes the safe level at the next edge (edge 5 of that path) and keeps it while the force
is high. The compare logic goes on underneath, and the port shows its level again at the edge
after the force falls.

Register accesses are registered once in the unit. Response edge 1 samples the unit's
``bus_select``, and a write, a flush and a forced level take effect at response edge 2, where
``bus_ready`` rises. At the top the unit's select is the host's ``request_select``, taken one edge
before the register bus as in the capture unit, so the response edges are those of the
interface's count. Only the channel decode lies between the request flops and the unit's
request register. ``CMP_CTRL`` then applies from edge 2, a passed word matches in the cycle that
starts at edge 2 when the write enables the channel, and a match in the cycle of a
``CMP_STATUS[4]`` clear leaves the flag set.

The port register follows the level and the safe level registers one edge later, so a force
level, a safe level written while the output is forced and the action of a match all reach
``cmp_out`` one edge after the level (edge 3 for a write). The shutdown force goes straight to the
port register and keeps its five edges. Until release 4.0 the unit registered the register bus
itself and every write and clear acted at edge 3, while the port register took the level's next
value, which hid the late write at ``cmp_out``.

Credits
-------

A queue entry is freed when its word moves into the active word or is flushed. Each freed entry
gives one ``credit_return`` pulse, and the pulses leave at one a cycle. A flush of k queued words
therefore returns k pulses on k consecutive cycles. Credits still to be returned, credits held by
the router, words in flight and words in the queue always add up to the depth.

Decisions
---------

The interface specification states the outcome where requests meet on the queue and the active
word in one cycle. These are the choices of the unit behind it:

* A flush empties the active word and the queue at response edge 2. A word that the router
  delivers in the same cycle as the host request (``bus_select``) or later is kept. A word
  delivered earlier is already in the queue and is flushed.
* A match that falls in the flush cycle still takes effect (action, flag, match time).
* A forced level from ``CMP_COMMAND`` wins over a match action in the same cycle. The match still
  consumes the word and records its time and flag.
* The queue moves into the active word also while the channel is disabled, and returns the
  credit. A disabled channel never matches.
* ``CMP_STATUS.output level`` reads the ``cmp_out`` port register, forced or not, and
  ``CMP_STATUS.forced`` reads ``shutdown_force``.
* A trigger word matches and is consumed even when the channel's trigger enable is clear. It
  then gives no pulse.
* Queue entries have no reset. Their contents are only read after a push has written them.

Verification
------------

``tb_compare`` runs at depths 1, 2 and 3 against a router stand-in that keeps a credit count for
each channel and fails when a channel returns a credit it does not owe. It checks the edge of
the output and of the credit for an immediate word, a time match ahead, a late word, targets
just under and just over half the range ahead, angle and either matches across the angle wrap,
toggles and forced levels (old level at the response edge, new level one edge later), trigger
pulses at edge 8 with two channels on one output in the same cycle, queue order at full depth,
the flush, a delivery at every offset from three cycles before to two cycles after the flush
request, a disabled channel, the shutdown force input, a safe level written while the output is
forced (new level one edge after the response), an enable over a passed immediate word (its
``CMP_MATCH_TIME`` is the consumer time of the cycle that starts at the response edge), a match
flag clear against a match in the cycle before, in and after the clear's cycle, 400 random
deliveries and flushes after which every credit must be back, and the response edge. The
five-edge shutdown latency is checked with the shutdown path in ``tb_shutdown``. Run them with
``make -C tests/periph tb_compare_depth2`` (or ``depth1``, ``depth3``). At commit 32ba2f6 all three
passed, and depth 2 failed on each of four broken copies of the RTL: a time match on equality
instead of the half range, a flush that drops the word delivered with it, a flush that returns
no credits, and trigger outputs without the OR. At commit 79a6dca all three depths and
``tb_shutdown`` passed, and depth 2 failed on the RTL of the commit before it at every ``cmp_out``
edge after a force, a safe level and a match.

Unit synthesis at commit 5df5791 (slow corner, 8.33 ns, clock gates inferred) gave the figures
below against the planned 8,000 cells and 3,000 registers at depth 2. A queue entry across the
sixteen channels costs about 2,500 to 3,500 cells (58 flops, the shift multiplexer and the clock
gates for each channel) against the planned 1,700.

=====  ======  =========
Depth  Cells   Registers
=====  ======  =========
1      7,313   2,724
2      10,824  3,652
3      13,368  4,580
=====  ======  =========

The longest path at speed effort was 3.45 ns, from the unit's time register through the match to
``CMP_MATCH_TIME``. It has to cross the east band, so layout should keep the time and angle
registers in the middle of the sixteen channels.

Clock gates
-----------

Each channel clocks its wide registers through ``etu_clock_gate`` only when they load: each queue entry on a
push into it (and the entries below the last on a move as well), the active word on a move that no flush
overrides, and the match time on a match. The valid bits, counts and flags stay on the free clock. Each gate
takes ``scan_enable`` as its test enable and also opens while the reset is asserted, so that a simulation that
starts in reset clocks in the reset values. The queue entries are registers of their own in their generate
blocks, read through one vector, so that no memory with one write clock an entry is inferred.
