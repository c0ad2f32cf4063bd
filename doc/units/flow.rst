Clocking, constraints and the layout flow
=========================================

The etu is built flat: one synthesis of the whole RTL for the slow corner, then a layout flow that
draws the floorplan from the synthesized netlist, builds the power grid, turns every flop into a scan
flop, stitches eight scan chains and places the cells. Clock tree synthesis, routing and sign-off come
after it.

The commands are in ``Makefile``. The tool that runs each step is named in the tools folder's
README, and the tools' own command lines live beside it.

Levels
------

The same RTL is built at two levels, chosen by ``LEVEL``:

===============  ==========================  ======================  ==================================
Level            Top module                  Build folder            Sign-off configurations
===============  ==========================  ======================  ==================================
``etu``          ``etu`` (depth 1)           ``build``               ``signoff/etu*.toml``
``etu_queue2``   ``etu_queue2`` (depth 2)    ``build/etu_queue2``    ``signoff/etu_queue2*.toml``
===============  ==========================  ======================  ==================================

The derivative's top is written by ``scripts/level_top.py`` from ``rtl/etu.v`` into its build folder: the same
module under the level's name, with the parameter defaults that ``flow/flow.mk`` gives the level
(``COMPARE_QUEUE_DEPTH=2``). The RTL files are not edited. Its design description for sign-off
(``designs/etu_queue2.json``) lists that copy in place of ``rtl/etu.v``, and its bench defines (``ETU_TOP``,
``ETU_QUEUE_DEPTH``) name the top and depth to the testbench. The settings give each level its fixed outline
and the spare clusters of its bands. Every other setting, script and constraint is shared, so a stage of one
level never reads the other's outputs. ``make LEVEL=etu_queue2 place`` builds the derivative, and
``make signoff`` signs off both levels in turn.

Clock and reset unit
--------------------

``u_clock_reset`` (``etu_clock_reset``) sits in the south band beside the clock and scan pins. It holds
the roots of all clock trees and both reset synchronizers.

=====================  =====  =====  ====================================================================
Port                   Dir    Width  Function
=====================  =====  =====  ====================================================================
``clk_core``           in     1      core clock pin
``clk_axi``            in     1      AXI clock pin
``scan_clk``           in     4      ``{scan_clk3, scan_clk2, scan_clk1, scan_clk0}``
``test_mode``          in     1      selects the scan clocks and bypasses the reset synchronizers
``rst_core_n``         in     1      core reset pin
``rst_axi_n``          in     1      AXI reset pin
``clk_core_group``     out    4      group roots, ``test_mode ? scan_clk[g] : clk_core``
``clk_axi_group``      out    1      ``test_mode ? scan_clk[0] : clk_axi``, for every ``clk_axi`` flop
``core_rst_n``         out    1      asserted at once, released on ``clk_core_group[0]``
``core_rst_sync_n``    out    1      asserted and released on ``clk_core_group[0]``
``axi_rst_n``          out    1      asserted at once, released on ``clk_axi_group``
``axi_rst_sync_n``     out    1      asserted and released on ``clk_axi_group``
=====================  =====  =====  ====================================================================

The top connects ``clk_core_group[0]`` to every core unit and leaves ``clk_core_group[3:1]`` open. The
four group muxes and the ``clk_axi`` mux are kit cells (``sg13g2_mux2_2``) under a ``keep``, so synthesis
keeps the three muxes that drive nothing yet. The scan stage later moves clock leaves to groups 1 to 3 by
location. All ``clk_axi`` flops belong to scan group 0, whose scan clock the ``clk_axi`` mux selects, and
group 0 is the northmost group, where the host band lies.

Each reset synchronizer (``etu_reset_sync``) has two flops cleared by the pin and a third flop without a
clear that samples the second. The first output is the usual one for ordinary flops. The second changes
only on a clock edge, so flops that the other domain samples can be reset from it and their crossings
stay synchronous paths. In test modes both outputs follow the pin, through kept mux cells, so that no
clear passes through gates that could pulse.

The wrappers of the design (no module instantiates ``etu_sync`` at present):

==================  =============================================  ======================================
Module              Ports                                          Contents
==================  =============================================  ======================================
``etu_clock_mux``   ``clk0``, ``clk1``, ``select``, ``clk_out``    one kept ``sg13g2_mux2_2``
``etu_clock_gate``  ``clk``, ``enable``, ``scan_enable``,          one kept ``sg13g2_slgcp_1``; ``scan_enable``
                    ``gated_clk``                                  goes to ``scan_en``
``etu_sync``        ``clk``, ``rst_n``, ``data_in``, ``data_out``  two flops per bit (``WIDTH``, default
                                                                   1), cleared asynchronously by
                                                                   ``rst_n``
``etu_reset_sync``  ``clk``, ``rst_pin_n``, ``test_mode``,         as above
                    ``rst_n``, ``rst_sync_n``
==================  =============================================  ======================================

Constraints
-----------

There is one SDC for each mode, ``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``. All three
read ``environment.sdc`` for derates, drivers and loads. The port budgets count from the mean clock
arrival at the registers, through signoff's procedure ``at_mean_arrival``, so they hold before and after
the clock tree.

=========  ==========================  =======  ==================  =============  ==============
Mode       Clocks                      Period   Waveform            Setup uncert.  Hold uncert.
=========  ==========================  =======  ==================  =============  ==============
func       ``clk_core``                8.333    0, 4.1665           0.25           0.05
func       ``clk_axi``                 16.666   0, 8.333            0.5            0.05
shift      ``scan_clk<g>``             40       10g, 10g + 5        1.2            0.05
capture    ``scan_clk<g>``             40       10g, 10g + 20       1.2            0.05
=========  ==========================  =======  ==================  =============  ==============

Paths between ``clk_core`` and ``clk_axi`` take the larger uncertainty. Both clocks are created from
zero, so their crossings are timed as synchronous paths, as are the paths between scan groups. Every mode
has 5% early and late derates on cells and nets. Clock pins are driven by ``sg13g2_buf_8``, all other
inputs by ``sg13g2_buf_4``, and every output has 20 fF.

==============================================  ========  =============  ========================
Ports                                           Edge      Budget         Clock
==============================================  ========  =============  ========================
``cap_in``, ``scd_in``                          west      in 4.2         ``clk_core``, or the
                                                                         group of its register
``cmp_out``, ``trig_out``                       east      out 3.75       as above
``s_axi_*``, ``irq``                            north     6.7 each way   ``clk_axi``, or group 0
``scan_in``, ``scan_out``                       south     16 each way    group of the chain
``scan_en``, ``test_mode``, resets              south     in 16          each group they reach
``scan_in``, ``scan_out`` (func)                south     4.0 each way   ``clk_core``
==============================================  ========  =============  ========================

The specification gives the scan ports no budget in func. The sign-off configuration gives them 4.0 ns
each way there, about half the period, so that every endpoint is constrained.

Exceptions, each with its reason in the SDC:

* func holds ``test_mode``, ``scan_en`` and the four scan clock pins at 0.
* func bounds ``rst_core_n`` and ``rst_axi_n`` with ``set_max_delay 3.0 -ignore_clock_latency`` and
  removes their hold check. They reach only the synchronizers and their bypass gates in this mode, which
  sit beside the pins.
* shift holds ``test_mode`` and ``scan_en`` at 1 and both resets released. Both test modes hold
  ``clk_core`` and ``clk_axi`` at 0, as the tester does.
* capture holds only ``test_mode``. ``scan_en`` and both resets are timed inputs.
* In the test modes a port that reaches several groups (``scan_en``, ``rst_core_n``) gets a budget
  against each group's clock, because the tester sets it against every group's own edge. A path from
  one group's budget to another group's registers is bounded by one scan period
  (``set_max_delay 40.0 -ignore_clock_latency``) and has no hold check, since its hold is checked
  against its own group. Cutting these paths outright would leave them with no bound at all.

No multicycle path and no false path inside one clock is used.

The scan clocks of the four groups rise 10 ns apart in shift and in capture. A path between groups then
has at least 10 ns in setup, more than the 8.333 ns it meets in func, and its hold is 10 ns away from the
nearest edge. The first proposal had all four clocks rise at 0 in capture. A short path between groups
would then depend on four tester channels arriving within the 50 ps hold uncertainty, which a tester
cannot promise, so we keep the 10 ns spacing in capture too. The pattern generator models the four
captures in sequence, group 0 first.

In the test modes the budget of a port is taken against the scan clock of the group whose registers it
reaches. The groups are decided by the scan stage, so ``constraints/scan_budgets.tcl`` finds each port's
clocks by tracing its fan-out or fan-in. A port that reaches no register yet (scan ports before the
chains are stitched) is timed against ``scan_clk0``.

Synthesis and the flow time func only. The shift and capture files are read by sign-off.

Floorplan
---------

Die and bands
~~~~~~~~~~~~~

The outline is fixed for the chip top within a release. The plan derives each level's from a scan netlist at
53% utilization and 1.5:1 (release 3.0's from release 2.0's), and ``flow/settings.tcl`` holds the result: etu's
die is 2,380.32 x 1,598.94 um with its core from (10.08, 11.34) to (2,370.24, 1,587.60) um. The floorplan stage
counts the cell area of the synthesized netlist, with every flop at the area of its scan twin, and the area of
the ten macros, and prints the utilization that the fixed core gives (52.9% at both levels).

The cells are split by unit. Registers, clock gates and kept cells carry their unit in the first part of
their flat name. Unnamed logic takes the unit of the cells it drives, found by repeated passes over the
netlist. Units go to bands by instance name (``flow/settings.tcl``): ``u_host`` and ``u_test`` to the host
band, ``u_capture*`` west, ``u_compare*`` east, ``u_seq0`` and ``u_seq1`` to their logic bands,
``u_clock_reset`` south, and all others to the middle band.

Each band is sized for its cell area at 70% density, but the two channel bands at 58%, and each band next to
a macro row gives up the 20 um halo:

* side bands: ``width = A_band / (0.58 H) + 20``. The channel bands' clock gates of release 2.0 took out their
  hold multiplexers but none of their wiring, and at 0.70 the narrower bands left one or two tracks of
  global-route overflow at their edges. At 0.58 they hold release 1.2's registers per area.
* host band: ``A_host / (0.70 W_middle) + 20``, south band the same with at least 50 um
* sequencer bands: ``(A_seq / 0.70 - open area of the program and data row) / W_middle + 40``, where
  the open area is the row's width less P, D, two halos and the spine, times the row height
* middle band: ``(A_middle / 0.70 + J and T with their halos) / W_middle + 20``, and at least J's height
  and three halos
* macro rows: the register row is 139.86 um (137 um rounded up to rows) and the program and data row
  192.78 um

The stacked heights must fit in the core height and the middle column must hold the two register
copies with the spine and halos. Where they do not, the stage stops, since the outline can no longer
hold the cells at the band density. The height left over is spread over the logic bands in proportion
to their least heights, on whole rows, and the middle band takes what rounding leaves, so a band's
density ends at or below 70%. The figures go to ``build/place/floorplan.rpt``.

Macros and keep-outs
~~~~~~~~~~~~~~~~~~~~

============================  ============  ===========  =====================================
Macro                         Placed        Orientation  Pins face
============================  ============  ===========  =====================================
R0a, R0b (register copies)    outer row     R0           south, into the seq0 band
P0, D0                        inner row     MX           north, into the seq0 band
J (table), T (tooth)          middle band   R0           south, into the middle band
P1, D1                        inner row     R0           south, into the seq1 band
R1a, R1b                      outer row     MX           north, into the seq1 band
============================  ============  ===========  =====================================

The register copies are centred in the middle column with a 240 um spine between them. P and J sit
against the west end of the middle column, D and T against the east end, and J and T touch the top
of the middle band. Sequencer 1's macros mirror sequencer 0's about the middle band. Every macro is
found by its hierarchical name, placed exactly on the row and site grid, and fixed.

Rows are cut 20 um around every macro. Four hard placement blockages cover the spine where it passes
the two register rows and the two program and data rows, so the trunks between the host band and the
middle band keep their tracks. J's port A nets leave its south pins and turn its south-east corner on
their way to seq0, so a 20 um strip beyond the halo east of J and under that corner is free of cells, and
an 80 um strip there holds cells at half density (runs J to O in the run table). The west, east, host, sequencer and south bands are regions that hold
their units' cells. The sequencer regions also take in the open part of their program and data rows.
The middle band's units and the router are not held, because the router's group registers belong near
their sources in other bands. The regions guide global placement only. The legalizer keeps every cell
that is not a member out of a region, so repair buffers would be thrown far from their nets, and the
regions are removed before repair.

Pins
~~~~

=========  ==========  ==============================================================================
Edge       Layer       Ports, in order
=========  ==========  ==============================================================================
west       Metal3      ``cap_in[0..15]``, ``scd_in[0..3]`` from north to south, spread over the edge
east       Metal3      ``cmp_out[0..15]``, ``trig_out[0..3]`` from north to south, spread over the edge
north      Metal4      the AXI ports in the interface specification's order, then ``irq``, 4.32 um
                       (9 tracks) apart at the centre of the middle column
south      Metal4      ``scan_in``, ``scan_out``, ``scan_clk0``, ``scan_clk1``, ``clk_axi``,
                       ``rst_axi_n``, ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``,
                       ``scan_clk2``, ``scan_clk3``, 8.64 um (18 tracks) apart at the centre
=========  ==========  ==============================================================================

Signals route on Metal2 to Metal5, clocks on Metal3 to Metal5.

Power grid
~~~~~~~~~~

* Metal1 rails, 0.44 um, on every row, joined to each TopMetal1 strap they cross by a via stack of four
  columns of cuts. A stack as wide as the strap closed every Metal2 and Metal4 track under it.
* TopMetal1 straps, vertical, 10 um wide, a ``VDD`` and ``VSS`` pair every 150 um, reaching the north
  and south edges of the die.
* TopMetal2 straps, horizontal, 10 um wide, a pair every 150 um, centred in the core with at least
  20 um to its edges.
* Metal5 straps over every macro, 2 um every 20 um, crossing the macro's Metal4 supply bars and joined
  to TopMetal1. ``VDDARRAY!`` is connected to ``VDD``.
* Ten TopMetal2 taps, 10 x 10 um at the die edge over the nearest TopMetal1 strap of their net, joined
  to it by the grid's own TopMetal1 to TopMetal2 via. North from west to east: ``VDD``, ``VSS``, ``VDD``,
  ``VSS``, ``VDD`` at 1/6 to 5/6 of the width. South: ``VSS``, ``VDD``, ``VSS``, ``VDD``, ``VSS``. The
  grid's own pins on the TopMetal1 strap ends are removed, so supply enters only at the taps.

Stages
------

Each stage is a Tcl script in ``flow/`` of plain OpenROAD commands. It reads the checkpoint of the stage
before and writes its own ``.odb`` and ``.def`` in ``build/place``. A stage runs again only when the
content of one of its inputs changes: make keeps a hash of the inputs in ``build/stamps``, and the
stamp's date moves only when the hash does.

===================  ==========================  ========================================================
Target               Writes                      Work
===================  ==========================  ========================================================
``synth``            ``build/synth/synth.v``     flat synthesis for the slow corner with func
                                                 constraints, register names and polarity kept, clock
                                                 gates and clock muxes kept
``floorplan``        ``2_floorplan``             die and bands from cell area, tracks, macros, row cuts,
                                                 spine blockages, band regions, pins
``pdn``              ``3_pdn``                   supply connections, core and macro grids, edge taps
``scan``             ``4_scan``                  every flop to its scan twin with ``SCE`` on ``scan_en``
``place``            ``5_global_place``          first placement, scan groups and chains, timing-driven
                                                 placement, port buffers with their port nets held,
                                                 design repair with repeaters
                                                 every 400 um, setup repair, spare cells
``detail_place``     ``6_detail_place``          legal placement, supply and timing reports
``equivalence``      ``build/equivalence``       placed netlist against the RTL
``check-floorplan``                              the floorplan and scan check below
``image``            ``placed.png``              a picture of the placed design
===================  ==========================  ========================================================

``make place`` is the CI flow. It runs through global placement with repair.

Scan
~~~~

The kit's scan flops have two more pins than the plain ones, so the scan stage makes each flop again
under its own name with the same connections: ``sg13g2_dfrbp*`` becomes ``sg13g2_sdfrbp*`` and
``sg13g2_dfrbpq*`` becomes ``sg13g2_sdfrbpq*``. Flops without a reset keep their tied ``RESET_B``. The
stage stops if a plain flop is left.

After a first placement the groups are drawn by location. A clock leaf is a clock gate with everything
it clocks, an ungated flop or memory on the group 0 root, or the whole set of ``clk_axi`` flops. The
leaves are sorted from north to south and cut where the running flop count passes a quarter of the
total, with the ``clk_axi`` flops counted into group 0. Ungated flops nearest each border then move
across it until the groups differ by at most one flop. A leaf outside group 0 has its clock pin moved to
its group's root, which is the only change to clock nets. Gated flops keep their gate.

Each group feeds two chains, its west and east halves split at the median x, from ``scan_in[2g + c]`` to
``scan_out[2g + c]``. A chain runs through strips four rows high from south to north, in alternate
directions. ``SCD`` takes the previous flop's ``Q``. The tie cell behind each ``scan_out`` is removed and
the port takes the last flop's ``Q``. A chain never ends on a synchronizer's first stage. The chains'
lengths go to ``build/place/scan_chains.rpt``.

Spare cells
~~~~~~~~~~~

The spare clusters of the plan go in at the end of global placement, after setup repair
(``flow/spare_cells.tcl``). The band edges come from ``floorplan.rpt``. For each band the script takes the
grid of the plan, and for each tile it searches the rows inside the tile for two stacked free pieces that hold
the whole cluster, and takes the spot whose centre lies nearest the tile's centre. Free pieces are the rows
that the macro halos left, less every placement blockage, the half-density strips at the table RAM's corner
included, and less the clusters already placed. The cells are laid into the two rows longest first, each into
the shorter row, on the site grid and in the row's orientation.

Every spare is fixed (``FIXED`` in the DEF), so detailed placement, the tree builder and the ECO's locking
of the old cells leave it where it is. The gates, the tie cells and the tie nets are marked dont_touch at
once. A flop's clock pin joins the group root of the nearest cell on one of the four roots, and the flops are
marked dont_touch only after the tree is built (``flow/cts.tcl``), since the tree builder cannot move the
clock pin of a held cell. Spares are named ``spare_<band>_<cluster>_<kind>_<index>`` and their tie nets
``spare_<band>_<cluster>_low_<index>``. The stage stops when a band takes another number of clusters than
the settings give, and prints each band's grid and count to its log.

Checks
~~~~~~

A stage fails, and so does the make run, on any of these:

* an error, or a constraint that matches nothing, in any stage's log (the patterns are with the tools'
  command lines)
* an unconstrained endpoint in the timing checks after global and detailed placement
* a macro missing from the netlist, outside the core, off the grid or overlapping another, or a port
  with no side
* a supply pin of any cell that is not on ``VDD`` or ``VSS``, checked after the grid, the scan swap
  and both placements, and the grid check on both nets
* an illegal placement (``check_placement``)
* a plain flop left after the scan swap, a chain with no flops, or a chain that can only end on a
  synchronizer's first stage

``make check-floorplan`` holds the placed design to the floorplan and scan targets. It reads the DEF in
OpenROAD and fails on:

* a macro that is missing, turned otherwise than planned, outside the core, off the row and site grid,
  not fixed, or overlapping another
* fewer than four spine blockages, or a cell in a macro halo or a blockage
* utilization over 59% (53% plus room for buffers and repair), or a core aspect off 1.5 by over 0.05
* a logic band or program and data row over 75% (70% plus 5 points for buffers), counting the cells
  whose centres lie in it over its free row area
* a pin on another edge or layer than planned, a signal pin above Metal5, signal layers above Metal5, or
  a wrong number of TopMetal2 taps on the north or south edge
* a chain that does not run from its ``scan_in`` to its ``scan_out`` through scan flops and buffers, a
  flop clocked from another group's root, a flop in two chains or none, a spare flop in a chain, a plain
  flop, a chain ending on a synchronizer's first stage, or chain lengths apart by more than 1%

``make check-floorplan-fault`` turns the table RAM over in a copy of the placed DEF and requires the
check to fail on it.

``make flow-faults`` runs the layout stages on four damaged inputs from ``tests/cases`` and requires
each to fail: a constraint on a port that does not exist, func constraints without the east edge's
output delays, a spine width that pulls each sequencer's register copies over each other, and a grid
whose rule for ``VDDARRAY!`` is gone with that pin opened on the table RAM. Each case runs in a folder
of its own under ``build/faults`` and starts from a checkpoint of the real run.

``make equivalence`` proves the netlist of the CI flow equal to the RTL in functional mode, with
``scan_en`` and ``test_mode`` held at 0 and the scan outputs taken off both designs. Glitches on clocks
and resets are not looked at there.

Results
-------

The figures below come from an integration preview: the flow at commit f356745 on the units of the
integration branch at cf8de0f, with the router RTL as it stood before its first commit. They will move
when the units settle and the flow runs on the main branch.

=======================================  ===============================================
Integration preview                      Figure
=======================================  ===============================================
synthesized cells                        63,768, 13,409 flops (the plan has 33,000 and 9,200)
cell area with scan flops, macro area    1,298,962 um2, 843,622 um2
core, die                                2,462.9 x 1,648.1 um, 2,483.0 x 1,670.8 um
bands                                    west 253 um, east 327 um, host 94.5 um,
                                         sequencers 177.7 um, middle 453.6 um, south 79.4 um
utilization, placed with repair          55.6%
band density over free row area          west 0.69, east 0.68, host 0.38, seq0 0.48,
                                         seq1 0.43, program and data rows 0.55 and 0.54,
                                         middle 0.37, register rows 0.14 and 0.19
scan chains                              8, of 1,676 or 1,677 flops
clk_core slack, slow corner, placed      +0.01 ns, TNS 0 (ideal clocks, scan flops, clock
                                         gates, 5% OCV and uncertainty in)
clk_axi slack                            +3.23 ns
reset release (recovery)                 +0.14 ns
legalization after repair                2.5 um mean, 205 um largest move
equivalence                              proved
floorplan check                          passed
early sign-off of the three modes        passed (sdc, constrained, exceptions)
run time on 8 threads                    synthesis 11 s, floorplan, grid and scan swap 2 s,
                                         global placement with repair 29 s, detailed
                                         placement 2 s, floorplan check 110 s,
                                         equivalence 19 s, early sign-off 200 s
=======================================  ===============================================

Two runs from scratch gave the same placed DEF, byte for byte.

.. image:: flow_placed.png

The picture is made by ``make image`` (``flow/image.tcl``) from the preview's placed DEF, without the
supply straps.

What we learned on the way:

* With the band regions kept through legalization, 4,400 cells moved over 100 um, most of them repair
  buffers thrown out of the regions, and clk_core ended at -2.7 ns. Dropping the regions before repair
  brought the largest move from 825 um to 202 um.
* Setup repair strings buffers along the reset trees when it may. Run with those nets free, it took the
  reset release from -1.9 ns to -4.7 ns, so the reset trees' nets are held while it runs.

Weak points seen in the preview:

* ``scan_en`` reaches its 13,409 scan flops and clock gates through a buffer tree of 3,266 nets, built
  by design repair for fan-out 8 alone. It is 31 buffers deep, which capture mode's 16 ns budget
  allows, but it is not balanced. The net at the pin itself, under case analysis in func, is left
  unrepaired.
* Synthesis still warns of a choice built of gates in front of a clear or a synchronizer's first stage
  outside the clock and reset unit, whose reset bypass now uses kept mux cells. It was not traced.

Not run yet: the flow on the main branch, clock tree synthesis and the insertion-delay balance of the two
roots at the host band, hold repair, routing, the fast corner, and sign-off beyond the early check. A
stand-in top of the same size (72,000 cells) exercised the scan and check scripts before the units
arrived.
