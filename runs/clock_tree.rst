Clock tree: group muxes and the clk_axi balance
===============================================

Run: the clock tree stage on main at 458e5d5 with the first version of ``flow/cts.tcl`` (before 7946940),
then again with the changes below.

Cause
-----

The first tree was built with a fanout of 8 and a skew bound of 0.3 ns, and no other option. The clock
figures then found 8,087 of the 12,342 ``clk_core`` sinks below the four group muxes. The rest hung
below copies of the muxes that the tree builder had made to split their load::

    u_angle.angle_value[0]$_DFFE_PP0P_/CLK: clkbuf_leaf_317__000580_ ... clone_1_u_clock_reset_u_core_mux1_u_cell
    (sg13g2_mux2_1) clkbuf_leaf_0_clk_core ... clk_core

A copy takes a new set of flops by location, so 4,248 flops ended on the mux of another scan group. In
shift they would have been clocked by that group's scan clock, 10 ns away from their neighbours in the
chain.

The same tree left ``clk_axi`` 0.28 ns earlier than the ``clk_core`` flops of the host at the slow corner,
because its 169 flops need a tree of 7 levels where ``clk_core`` needs 10 to 13.

Fix
---

* The trees are built with no gate copies. Each group keeps the flops and memory clock pins that the scan
  stage gave it.
* ``sg13g2_buf_2`` cells go in at the root of the ``clk_axi`` tree, one at a time, while the larger of
  the slow and fast offsets at the host shrinks.
* Later runs also hold the five muxes against repair, which had made one of them a ``sg13g2_mux2_1``,
  and buffer the scan clock pins (see the first routed design).

Before and after
----------------

The first tree was timed with nominal capacitance at both corners, the final one with the corners'
maximum and minimum, so its arrivals read about 0.07 ns later at the slow corner.

======================================  ====================  ============================
Figure (placement wires)                First tree            Final tree (774b9c9, 7_cts)
======================================  ====================  ============================
sinks below the group muxes             8,087 of 12,342       12,342
clk_core latest arrival, slow           1.61 ns               1.68 ns
skew within a group, slow               0.22 to 0.27 ns       0.22 to 0.27 ns
clk_axi against the host, slow          -0.28 ns              +0.02 ns
clk_axi against the host, fast          -0.12 ns              -0.02 ns
======================================  ====================  ============================

Unchecked
---------

* The figures are the flow's own, from ``flow/clock_figures.tcl``. The project's checks of skew and
  insertion delay were not yet in this branch.
* Skew per group in shift and capture was not read apart from func. The trees are the same below the
  muxes, and the scan clock pins each add one buffer and a short wire ahead of them.
