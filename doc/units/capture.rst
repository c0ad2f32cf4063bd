Capture channels
================

The capture unit (``u_capture``, module ``etu_capture``) holds sixteen ``etu_capture_channel``
instances along the west edge in pin order. Each channel has a port register on its ``cap_in``
pin, a glitch filter, the time and angle stamps of the last accepted edge, an edge counter and an
output register that is its router source. The unit registers ``time_value`` and
``angle_value`` once for all sixteen channels, and it registers its bus once because the
channels span the whole edge. Its bus is the host's request stage, one edge ahead of the
register bus, so that the register stage in the west band loads at the edge at which the other
units see ``bus_select``.

Channel 0 also feeds the angle unit. Its filtered level leaves as ``crank_level`` and its
accepted edges as one-cycle ``crank_edge`` pulses, whatever ``CAP_CTRL`` holds.

Ports
-----

==========================  =====  ===============================================================
Port                        Dir    Function
==========================  =====  ===============================================================
``clk``, ``rst_n``          in     core clock and synchronized core reset
``scan_enable``              in     test enable of the channels' clock gates (``scan_en``)
``bus_*``                   both   the host's request stage for 0x0400-0x07FF, ``bus_error``
                                   tied low
``time_value[23:0]``        in     from the time base, registered here once
``angle_value[23:0]``       in     from the angle unit, registered here once
``cap_in[15:0]``            in     pins, one port register each
``event_valid[15:0]``       out    router sources 0 to 15
``event_dest[16*5-1:0]``    out    destination held with each word
``event_word[16*53-1:0]``   out    ``{time, angle, control}``
``event_grant[15:0]``       in     registered grant from the arbiter
``crank_level``             out    filtered level of channel 0
``crank_edge``              out    accepted edge of channel 0
``irq``                     out    OR of the channels' flags under their enables, registered
==========================  =====  ===============================================================

Pipeline
--------

N is ``CAP_FILTER`` (0 acts as 1). Edge 1 is the rising edge of ``clk_core`` at which the port
register takes the new pin level.

=====================  ==================================================================
Edge                   What happens
=====================  ==================================================================
1                      port register takes the pin
2 to N                 the filter counts down while the port register differs from the level
N + 1                  filtered level, ``CAP_TIME``, ``CAP_ANGLE``, ``CAP_COUNT`` and the edge
                       flag change, an event word is loaded into the output register, and
                       ``crank_edge`` of channel 0 rises for one cycle
N + 2                  ``irq`` follows the flags
N + 4                  word in the compare unit's input register (router without contention)
=====================  ==================================================================

The stamps are the consumer time and angle of the cycle that ends at edge N + 1. A compare
channel that waits for the same time value matches at the end of the first cycle that shows
it, so stamps and compares agree.
With the default N = 1 a pin change shows in ``CAP_STATUS.level`` two edges after the pin was
sampled.

The arbiter registers its grant at edge 2 of the route, and the channel releases its output
register at the next edge. If the channel accepts an edge at that same edge, it loads the new
word in place of the old one, and nothing is dropped.

Register accesses are registered once in the unit. A write takes effect at response edge 2,
where response edge 1 samples the unit's ``bus_select``, and ``bus_ready`` rises at that edge.
At the top the unit's select is the host's ``request_select``, taken one edge before the
register bus, so a write takes effect at edge 2 of the interface's count and a read takes its
data there. ``CAP_CTRL`` then applies to edges accepted in the cycle that starts at that edge,
and a W1C clear of ``overrun`` or the edge flag meets a set of the cycle before, which wins.
Until release 4.0 the unit registered the register bus itself, so every write, and the clears
with it, took effect one edge late, and an edge accepted in the cycle of a clear was lost.

Decisions
---------

The interface specification leaves these open, and we chose as follows:

* The filter counts down from the filter length and reloads while the input agrees with the
  level. A new ``CAP_FILTER`` value therefore applies from the next input change, and a count
  in progress finishes with the old one.
* The destination is held with the waiting word. A change of ``CAP_CTRL`` while a word waits
  changes the next word only.
* A word that is waiting stays until it is granted, even when the channel is disabled.
* When a new edge sets the edge flag or overrun in the same cycle as a host write that clears
  it, the flag stays set.
* The overrun bit of the event word comes from a flag of its own, set by a dropped edge and
  cleared by the next word sent. It is independent of the host's ``overrun``.
* An edge that does not match ``edges``, or an edge of a disabled channel, is never dropped and
  never sets overrun, because no word is wanted for it.

Verification
------------

``tb_capture`` drives ``cap_in`` against a router stand-in that grants one word a cycle and
records every word it takes. It checks the edge at which the level changes for N = 0, 1, 3 and
100, that glitches of one and two cycles are ignored at N = 3, the stamps against the consumer
time and angle, the word for a mailbox and for a compare destination, the four ``edges``
settings, a disabled channel, the overrun rule (waiting word kept, overrun carried exactly once,
W1C), the reload in the grant cycle, the interrupts, all sixteen channels firing on one edge,
the response edge, and writes that meet an edge: ``CAP_CTRL`` enable and disable against an edge
sampled one edge before and at the write's edge, and the W1C clears of the edge flag and of
``overrun`` against a set in the clear's cycle and in the cycle before. Run it with ``make -C
tests/periph tb_capture``. At commit 32ba2f6 it
passed, and it failed on each of three broken copies of the RTL: a filter one cycle late, no
reload in the grant cycle, and no overrun bit in the next word.

Unit synthesis at commit 5df5791 (slow corner, 8.33 ns, clock gates inferred) gave 6,977 cells,
2,903 of them registers, against the planned 3,900 and 2,000. Each channel holds about 176
flops that the register map and the event word need: 48 for the stamps, 59 for the output
register with its destination, 32 for the filter length and count, 16 for the edge count and
15 for ``CAP_CTRL``. The stamps and the output register cannot share flops, because a dropped
edge updates the stamps while the waiting word keeps its own.

Clock gates
-----------

Each channel clocks its stamps (time, angle and edge count) on an accepted edge, its event word and destination
on a send, and its control word and filter length on their host writes, each through ``etu_clock_gate``. The
port register, the glitch filter's count and level, the event valid bit and the flags stay on the free clock.
Each gate takes ``scan_enable`` as its test enable and also opens while the reset is asserted.
