Shutdown path
=============

The shutdown path (``u_shutdown``, module ``etu_shutdown``) carries ``scd_in[3:0]`` from the west
edge to the compare output port registers on the east edge in five edges. It spans the full die
width and fans out to sixteen outputs, so it is a chain of registers with no logic beyond one
AND-OR stage. There is no glitch filter, and a single-cycle pulse on ``scd_in`` is enough.

The masks, the detect flags and the release live in this unit. The forced state is held in the
edge 4 register itself, which is split into four 4-bit registers, one beside each group of four
compare channels. A register stays set until the host releases it, and a request still in the
stages sets it again in the same cycle.

Ports
-----

==========================  =====  =============================================================
Port                        Dir    Function
==========================  =====  =============================================================
``clk``, ``rst_n``          in     core clock and synchronized core reset
``bus_*``                   both   register bus for 0x0A00-0x0AFF, ``bus_error`` tied low
``scd_in[3:0]``             in     pins, port registers on the west edge
``shutdown_force[15:0]``    out    forced state, high for as long as an output is forced
``irq``                     out    OR of the detect flags under their enables, registered
==========================  =====  =============================================================

Pipeline
--------

====  ============================  ==========  =============================================
Edge  Register                      Placement   Contents
====  ============================  ==========  =============================================
1     ``detect_sample``             west edge   ``scd_in``
2     ``request_stage``             middle, W   OR over i of ``scd_in[i]`` AND ``SCD_MASKi``
3     ``carry_stage``               middle, E   copy of edge 2
4     ``gen_group[g].force_state``  east band   edge 3 OR (forced AND NOT release)
5     ``cmp_out`` port registers    east edge   safe level where forced
====  ============================  ==========  =============================================

A pin that is high before edge 1 drives every masked output to its channel's safe level at edge
5, and not earlier. The detect flags are set at edge 2 and ``irq`` follows at edge 3.

Register accesses are answered at the edge that samples ``bus_select`` (response edge 1). A
release clears the force registers at that edge, and the outputs return to their compare level
at the next edge. A mask written at response edge 1 applies to samples taken from then on.

Decisions
---------

The interface specification leaves these open, and we chose as follows:

* A release is overridden while the stages still carry a request for that output, not only
  while the pin is high. If the last high sample is taken at edge 1, a release that takes effect
  at edges 1 to 4 is overridden, and one from edge 5 on holds.
* A detect flag is set by every high sample, also for an input whose mask is zero. A sample in
  the same cycle as a W1C of its flag wins.
* A core reset clears the forced state, and the compare unit drives every output low while reset
  is asserted.

Verification
------------

``tb_shutdown`` connects the shutdown path to the compare unit through a bus that ORs the two
units' responses. With every output armed to the opposite of its safe level, it checks for each
input that a one-cycle pulse leaves every output unchanged after edges 1 to 4 and at its safe
level after edge 5, that the level holds after the pin falls, the release, masks that select
different outputs, a release while the input is high, a partial release, host levels written
while forced, the interrupts, the core reset and the response edge. Run it with
``make -C tests/periph tb_shutdown``. At commit 32ba2f6 it passed, and it failed on a copy of the
RTL with one stage left out and on one that ignores the release.

Unit synthesis at commit 5df5791 (slow corner, 8.33 ns, clock gates inferred) gave 384 cells, 158
of them registers, against the planned 200 and 60. The four masks alone are 64 registers, and the
three 16-bit stages are 48.
