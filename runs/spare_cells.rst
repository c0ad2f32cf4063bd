Spare cells for a metal-only fix
================================

Release 1.1 must carry spare cells, so that a later functional fix can be made in the metal layers alone.
Run S took commit e31e88e, which places 103 spare clusters after global placement as the plan's section
on spare cells derives them, from the floorplan to GDS on 4 threads in 4 minutes, starting from the
synthesis of release 1.0. The RTL, the outline, the bands and every setting outside the spare cells are
those of run R.

First attempt
-------------

The first trial tied every spare input low, the flops' clock pins included, and held every spare as
dont_touch. On a copy of run R's global placement the timer then listed the flops as unclocked:

::

    Warning: There are 184 unclocked register/latch pins.
      spare_east_0_flop0/CLK

Sign-off's constraint check wants ``check_setup`` clean, and our clock check fails on a register clock pin
without a clock, so the flops now hang on the tree. Connecting a pin of a held cell stops the database
(``ODB-0369``), and the tree builder must reconnect the flops' clock pins, so the flops are held only once
the tree is built. The first trial also sized the tiles to the full 200 um reach and put two flops in each
cluster. The largest distance then came out at 207.8 um (``inv``), since a cluster's own cells lie up to
15 um from its centre, so the tiles now allow for that. One flop a cluster keeps the count near 2%.

Results
-------

Figures from the flow's own reports of run R (the copy of its build) and of run S. Cells exclude fill.
Setup and hold are the worst of the flow's extraction after the ECO, and the clock figures those of
``10_clock.rpt``.

======================================  ===================  ===================
Figure                                  Run R                Run S
======================================  ===================  ===================
placed cells                            72,530               73,253 (1,442 spare)
cells other than spares                 72,530               71,811
standard cell area                      1,328,752 um2        1,340,849 um2
spare cell area                         \-                   17,567 um2 (1.31%)
utilization, cells and macros           55.66%               55.97%
setup, slow corner                      +0.31 ns             +0.26 ns
hold, fast corner                       +0.10 ns             +0.10 ns
setup after the clock tree, slow        +0.32 ns             +0.23 ns
global route overflow (8_overflow)      none                 none
router's overflow messages              6 after the first    8 after the first
routing violations, antennas            0, 0                 0, 0
hold cells                              611, 0.60%           586, 0.57%
clock sinks of the four groups          12,494               12,597
latest clk_core arrival, slow           1.532 ns             1.628 ns
largest group skew, slow                0.260 ns             0.276 ns
clk_axi against clk_core, slow          +0.123 ns            -0.070 ns
======================================  ===================  ===================

The placed design before the tree has exactly run R's 73,378 cells besides the spares. The other cells
fall by 719 after it, because setup repair at the clock tree and at global route took out more of the
placement's buffers (4,010 net against 3,864 at the clock tree). The spares sit within 191.1 um of every
standard cell for every kind (``mux2`` the farthest), and none moved between detailed placement and the ECO.

Sign-off on run S's layout, each subset in its own folder:

=================================  ==========================================================
Checks                             Verdict
=================================  ==========================================================
equiv, rtl, structure, crossings   PASS, 6, 6, 7 and 6 items, no entry in the configuration
slack, electrical                  PASS, 57 and 28 items: setup +0.291 ns (run R +0.286),
                                   hold +0.060 ns (run R +0.073)
early (``make early``)             PASS: sdc, constrained, exceptions
=================================  ==========================================================

The flow's own equivalence (``make equivalence``) proved the placed netlist with its spares equal to the RTL,
and ``make check-floorplan``, ``check-chains`` (1,579 to 1,580 flops, 0.06%, 103 spare flops on no chain),
``check-spares`` and ``check-spares-fault`` passed. ``check-clocks`` and ``check-hold`` passed too:
``clk_core`` insertion at most 1.634 ns, group 0 skew 0.420 ns in shift at the slow corner, ``clk_axi``
against ``clk_core`` at the host -0.071 ns slow and -0.016 ns fast, and hold cells at 0.49% of the cell area.

The worst hold is still an AXI input port into its register in shift and capture at the fast corner,
``s_axi_wdata[26]`` to ``u_host.w_data[26]``, now 13 ps under run R's. The worst setup is the table RAM's
read data into its collar, as in run R. Sign-off's items name no spare cell, and the configuration needed no
new entry.

Not run
-------

* Power, IR drop, DRC, LVS, antennas and the rest of sign-off, and the netlist simulations of the own checks.
  Leakage, power and drop come with the next whole sign-off run.
* No fix was made with the spares, so the reach has not been tried by a routed change.
