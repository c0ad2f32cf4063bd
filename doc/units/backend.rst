Clock trees, routing and sign-off
=================================

The back end takes the placed etu from ``6_detail_place`` to a routed, filled database and its GDS. Six
stages follow detailed placement, each a script in ``flow/`` of OpenROAD commands that reads the stage
before and writes its own ``.odb`` and ``.def`` in ``build/layout``. Make reruns a stage when the hash of
one of its inputs changes, as for placement. The settings of these stages are in
``flow/route_settings.tcl``, so that a change there does not restart placement.

================  ===================  ==========================================================
Target            Writes               Work
================  ===================  ==========================================================
``cts``           ``7_cts``            clock pin buffers, clock trees, clk_axi balance,
                                       scan clock repeaters, design, setup and hold repair,
                                       legal placement
``global_route``  ``8_global_route``   global route, design, setup and hold repair, antenna
                                       diodes
``detail_route``  ``9_route``          start condition, fill cells, detailed route, extraction
``eco``           ``10_eco``           test-mode hold lists, endpoint fixes, constant nets,
                                       incremental route, fill, wiring paths in a joined order
``metal-eco``     ``11_metal_eco``     a metal-only patch, while ``eco/`` holds one: spares
                                       joined to the logic, the changed nets routed again
``gds``           ``etu.gds``,         the kit's cell and memory layouts merged into the DEF, and
                  ``spares.rpt``       the spare cells of the final database
``signoff``                            all of the above, the sign-off run and the project's checks
================  ===================  ==========================================================

From the clock tree on, every stage times both corners in one session:

=======  ===============================  =======================================================
Corner   Libraries                        Parasitics
=======  ===============================  =======================================================
slow     1.08 V, 125 C                    maximum: capacitance 12% over nominal
fast     1.32 V, -40 C (memories -55 C)   minimum: capacitance 12% under nominal
=======  ===============================  =======================================================

Estimates scale the platform's layer values, and extraction scales the kit's nominal rules, in the same
way as sign-off reads the routed design. Behind the tree the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean arrival at the registers. Each
stage writes the five worst setup and hold paths of each corner to its reports, and the worst endpoint and
the worst slew, load and fanout to its log, with one procedure (``flow/corner_reports.tcl``).

Clock trees
-----------

``clk_core`` reaches its registers through the four group muxes in ``u_clock_reset``, and ``clk_axi``
through its own mux. The scan clocks use the same muxes, so each group has one tree in every mode. In
func all four groups are ``clk_core`` and paths cross between them, so the tree builder builds one tree
under the four muxes and balances them together.

* Leaves drive at most 8 sinks, the kit's fanout limit, which binds clock nets too.
* The builder takes its slew aim at the registers from the constraints' clock limit, which made it
  0.167 ns and the largest slew at a register 0.19 ns. Up to release 1.2 it was given the libraries' own
  pace of 0.084 ns instead. Behind the clock gates of release 2.0 that pace built three levels of 2- to
  4-way ``sg13g2_buf_8`` under each gate, which cost 1.6 mW in shift, where every gate is open. The aim is
  now 0.12 ns, under half the 0.25 ns limit.
* A clock gate is a sink of the tree above it, and the builder builds and balances the tree behind it. The
  gates are never copied.
* Skew is bounded to 0.3 ns, half of the 0.6 ns allowed within a shift group, to leave room for routing.
  Without a bound the builder spends skew on timing.
* The builder may copy a gate to split its load. It copied the group muxes and hung flops of several
  groups on one copy, 4,248 flops in all, which would have clocked them from the wrong scan clock in
  shift. The trees are built with no gate copies.
* The memories stay on the balanced tree. Their hold is closed with delay cells on the inputs.
* Every other port gets one buffer, and the net between the port and that buffer is held from then on.
  Setup repair before detailed routing removes and replaces buffers wholesale, and in release 4.1's first
  layout of the derivative it hung the reset bypass mux straight on ``rst_core_n``'s port net, which
  sign-off fails as a port without a buffer.
* Port buffering leaves out the clock pins. Each of the six gets a ``sg13g2_buf_8`` next to its pin,
  because sign-off wants a buffer at every port that switches, and because a chip that drives the pins
  then sees one cell input at each, which the timing models' lumped pin load describes. Until release 3.0
  ``clk_core`` and ``clk_axi`` went straight to their muxes, and a driven pin saw the whole root net (0.12
  pF), which put the models' port slacks up to 0.021 ns off the block's own.
* The builder moves each group mux to the middle of its flops, 0.4 to 1.4 mm from the scan clock pins.
  One buffer drove that wire with 0.32 ns edges at the muxes in shift, over the clock limit. Behind the
  tree each scan clock gets a chain of ``sg13g2_buf_8`` repeaters, at most 500 um apart, on the straight
  line from its pin buffer to the middle of the muxes that it feeds. The last repeater drives both muxes
  of group 0, so that they take ``scan_clk0`` at the same time.
* Repair is kept off the five muxes, which had resized one of them, so they stay the kit cells that the
  RTL names.

``clk_axi`` clocks 169 flops of the host, far fewer than ``clk_core``, and its tree can come out up to
0.4 ns earlier than the host's ``clk_core`` flops at the slow corner. The two clocks form one synchronous
system with about 150 crossings, and the limit at the host is 0.2 ns. Part of that offset lies below the
muxes, where the ``clk_axi`` tree is shallower than the group trees, and part above them, where ``clk_core``
reaches the group muxes through its own tree (0.40 ns at the slow corner in run R, against 0.19 ns for
``clk_axi`` at its mux). In shift both muxes of group 0 take ``scan_clk0`` at once, so only the part below
the muxes may be made up behind the ``clk_axi`` mux. The stage balances in two steps, each adding
``sg13g2_buf_2`` cells next to the ``clk_axi`` mux one at a time while the larger of the two corners'
offsets keeps shrinking:

#. behind the mux, against group 0's tree: the mean ``clk_axi`` arrival less that at the mux output,
   against the same for the group 0 sinks and their mux
#. on the mux's ``clk_axi`` input, against the host: the mean ``clk_axi`` arrival less the mean arrival at
   the ``clk_core`` flops of ``u_host``

Arrivals are the midpoint of early and late. Run R put all five of its buffers behind the mux. They met
the limit in func (+0.13 ns) but left the ``clk_axi`` flops 0.33 ns after the rest of group 0 in shift, and
the group's skew at 0.422 ns. In run T the builder's own ``clk_axi`` tree came out 0.12 ns later below the
mux than group 0's, which no buffer can take back, and -0.02 ns against the host, so neither step kept a
buffer.

``flow/clock_figures.tcl`` finds each root's sinks through the tree's buffers and inverters and writes
``7_clock.rpt`` and ``10_clock.rpt``: for each root and corner the sink count, the earliest early arrival,
the mean and latest late arrival, and the skew as the spread of late arrivals.

Timing repair
-------------

* Every repair works to the constraints' transition limits (0.75 ns for data, 0.25 ns for clocks, the
  memories' own 0.595 ns on their inputs) with a margin under them: 10% at placement, 5% after the tree
  and at global routing, and 3% in the ECO.
* After the tree: design repair, setup repair, then hold repair with 0.1 ns in hand at both corners, then
  legal placement. Hold into the memories' data and mask pins is the largest share.
* After global routing: design repair, setup repair with 0.3 ns in hand and hold repair again.
  Extraction of the first routed design read the router's arbiter up to 1 ns later than the global routes
  did (-0.92 ns against +0.12 ns), so the repair at global route keeps that much in hand.
* Every hold cell counts against the 8% hold-buffer limit: the repair's buffers and delay cells, the
  ECO's delay cells and the input buffers that repair turned into delay cells. The ECO stage counts them
  in ``10_hold_cells.rpt``.

Global and detailed routing
---------------------------

Signals route on Metal2 to Metal5 and clocks on Metal3 to Metal5. Pins were placed with the floorplan.

The trunks from the host band to the rest of the die pass the upper register row through the spine
between the register copies. With the 60 um spine of the plan, global routing overflowed there by about
60 tracks in every row of gcells, whatever capacity was held back, and routed Metal4 off its tracks.
A 120 um spine still overflowed. At 240 um the spine carries the trunks, and the floorplan setting was
changed to that.

The usual reserve for the detailed router on this kit (0.65 of Metal2, 0.5 of Metal3, 0.15 above) left
thousands of tracks of overflow round the spine, the table RAM and the east band at the etu's wire
density. The stage holds back 0.2 of Metal2 and 0.1 of Metal3 only. In the final run 23 edges were over
the adjusted capacity after the first pass and 5 after repair, each by one track, at the table RAM's lower
right corner and the west band's edge, and all still had free tracks. The stage fails if any edge runs out
of tracks or wires leave the tracks.

Antennas get ``sg13g2_antennanp`` diodes with 30% below the limits after global routing, then the
detailed router cures those that its own wires make.

Detailed routing starts only when setup at global route misses by under 0.1 ns and hold meets at both
corners. Plain fill cells (``sg13g2_fill_1`` to ``_8``) go in before it, since decap cells break rule
M1.b.

ECO
---

The ECO stage works on the routed database and is redone by make like the others.

* Shift and capture are timed in sessions of their own on extracted parasitics, and their hold and
  removal endpoints under 0.1 ns are listed. Those sessions read their constraints once, after the
  extraction, because the test modes add each port's early budgets to those already there.
* The func session extracts the routes and names the endpoints under the margins: hold under 0.1 ns at
  either corner, with the test modes' lists added, and setup under 0.3 ns at the slow corner. Each goes
  to ``10_eco.rpt``.
* Each hold endpoint gets the smallest of three delay cells (``sg13g2_dlygate4sd1_1``, ``sd2_1``,
  ``sd3_1``, about 0.12, 0.16 and 0.29 ns at the fast corner) that covers its shortfall, where its setup
  slack leaves room for that cell's slow delay and the setup margin. Design repair mends slew and load
  limits on the extracted wires, and setup repair works on the failing paths alone without moving cells.
* Repair buffers the tie nets into set and reset pins, and the nets of ``test_mode`` and ``scan_en``,
  which case analysis holds in func. The layout timer sees no edge on those nets and passes over their
  slews, but sign-off's timer gives them the slew of their load, up to 1.1 ns. Each buffer and inverter
  on them is sized to its extracted load at the slow corner, at most 90 fF for each unit of drive, about
  0.6 ns of slew.
* The cells that were there are locked while the new ones are legalized. The nets of every new or resized
  cell lose their wires and are routed again, and fill goes back in.
* ``flow/def_paths.py`` writes the DEF's wiring again so that each path of a net starts on a point of the
  paths before it. The router groups a net's paths by layer, and sign-off's reader joins a path only where
  it starts, so it read etu's net ``_010720_`` in release 4.1's layout in two pieces and its parasitics
  check failed (run CQ). The shapes are unchanged.

The margins come from the sign-off timing runs, which read setup 0.06 ns and hold up to 0.03 ns worse
than the flow's own extraction, and keep the layout at least run I's setup and hold at sign-off. The first
run failed removal of ``rst_axi_n`` at the AXI reset synchronizer in capture by 0.03 ns, which func timing
never sees, hence the test-mode lists. Run N showed that one small delay cell left that endpoint 0.04 ns
under run I's hold, hence the cells sized to the shortfall.

Metal-only patch
----------------

Release 3.1 was release 3.0's routed database (``10_eco``) with a functional change made in the metal layers
alone, and release 4.0 took its changes into the sources. The stage stays for the next metal-only change on
release 4.0's database, which starts the same way:

* The RTL and bench changes go into patches in ``eco/``, and the digests of the release's ``10_eco.def`` and
  ``10_eco.v`` of each level (``sha256sum`` of a clean build of the release commit, paths under the level's
  name) into a ``.sha256`` file beside them. With a patch in ``eco/`` the layout ends with ``11_metal_eco``,
  which GDS, views and checks then read, and ``make check-base`` holds the rebuilt base to the digests.
* Each level's sign-off configuration gets release 3.1's form (commit 83608a4): the patched sources'
  description, the resynthesized netlist, ``11_metal_eco.def`` and a ``[frozen]`` table that starts from
  ``10_eco.def``.
* Make applies the patches to a copy of the sources in ``build/eco/src``, and ``make eco-synth``
  synthesizes the copy with the base layers' script into ``build/eco/synth``. Sign-off's equivalence check
  compares the patched layout with this netlist.
* ``scripts/eco_nets.py`` simulates ``10_eco.v`` and the new netlist side by side, with the same random
  values on every register, macro and port, and lists the registers whose next state differs in
  ``11_eco_logic.rpt``. It then finds, by function, the select nets that the patch needs among the nets of
  the read logic, and writes them to ``11_eco_nets.tcl``. It stops if the change adds a register or a select
  is neither a net nor the NOR of two.
* ``flow/metal_eco.tcl`` finds the registers, their data nets and the free spares by query, chooses the spares
  of each group of gates together so that the longest leg is shortest, joins them, and routes every changed
  net again (incremental global route, the wires of the changed nets destroyed, detailed route). It adds,
  removes and moves no cell and leaves fill alone. It stops on an antenna violation and on a leg longer than
  placement's 400 um wire limit, and writes ``11_metal_eco.rpt`` (spares, legs, nets routed again) and
  ``11_eco_paths.rpt`` (setup and hold through every used spare). Its groups of gates are release 3.1's (a
  read-word select and the ``ID`` bits); a change of another form adds groups of its own.

The plan's section on spare cells gives release 3.1's patch and why each gate has its form. ``make patch-image``
draws the patched area.

Spare report
------------

``flow/spare_report.tcl`` reads the final database and writes ``build/layout/spares.rpt``, the input of a later
fix in the metal layers. It has one line for each spare cell, sorted by name, with seven fields separated by
single spaces:

=======  ======================================================  ==========================
Field    Content                                                 Example
=======  ======================================================  ==========================
name     instance name                                           ``spare_seq0_4_mux2_0``
kind     kind of the plan's mix                                  ``mux2``
cell     kit cell                                                ``sg13g2_mux2_1``
band     band of the floorplan                                   ``seq0``
x, y     lower left corner of the placed cell, um, three         ``1040.160 1307.880``
         decimals
use      ``used`` where a metal-only change drives a net from     ``free``
         the spare's output, else ``free``
=======  ======================================================  ==========================

The script stops on a spare that is not fixed or not held, on a cell whose name or kind the settings do not
know, and on a layout without spares. The clock tree stage holds the spare flops once the tree builder has
hung them on its leaves. Every other stage leaves the spares alone, since they are fixed and held.

GDS
---

``flow/gds.py`` streams the final DEF, ``10_eco.def`` (``11_metal_eco.def`` after a metal-only patch), with KLayout. The LEF files are named with their full paths, so
vias do not depend on the folder of the DEF, and the kit's layer map puts pins on each metal's pin
datatype (2) and their names on its text datatype (25). The cell views that the DEF reader draws from
LEF are emptied and the kit's standard cell and memory layouts are read into the same cells by name.
Library cells that the design does not use are dropped. The script fails on a cell with no layout or on
a second top cell.

Checks
------

Each stage fails, and so does the make run, on:

* the log patterns of the placement stages: errors, constraints that match nothing, unconstrained
  endpoints
* an unconstrained endpoint other than an input port that drives nothing (``flow/constraint_check.tcl``),
  since behind the tree the router lists the ten unread AXI inputs there
* an edge of the global route with no free track, or wires off the tracks
* setup at global route more than 0.1 ns short, or hold short at either corner, before detailed routing
* an open supply pin or an illegal placement after each stage that adds cells
* a cell without a layout in the GDS merge

``make backend-faults`` (``tests/backend_faults.sh``) damages one input of each kind and requires the stage
to fail with the expected words: func constraints without the east edge's output delays, a global route
with 0.85 of every layer held back, a start condition that asks for 2 ns of setup slack, and a GDS merge
without the memory layouts. Each case runs in a folder of its own under ``build/backend_faults``. The
crowded route fails on wires that leave the tracks. The test for an edge with no free track was seen to
fail only on a line written for it, since no run has reached that state without also leaving the tracks.

``make signoff`` builds the level from the sources to GDS, the ECO included, then runs the whole sign-off
configuration and the project's own checks, which the target named by ``PROJECT_CHECKS`` (``checks``)
runs. Both always run, and either failing fails the target.

Results
-------

The figures come from run U, ``make signoff`` from an empty build folder at 70549c2, the layout of
release 1.1, and from the flow's own reports of the same layout where sign-off gives none. Sign-off passed
every check that applied except the record of figures, because the cell area and the wire length moved
beyond the figures recorded from release 1.0. The project's own checks and the view checks all passed.

.. image:: ../etu_layout.jpg

The picture is made by ``make layout-image`` (``flow/layout_image.tcl``) from ``10_eco.def``, now that of
release 4.0 on release 3.0's outline, whose figures are in the record "Release 4.0, the host-write rows met at
both levels". Signal wires are hidden, the flops are coloured by unit, and the supply straps are drawn
see-through. ``make congestion-image`` draws the global route's congestion from ``8_global_route.def`` the same
way, with the global router run again on the flow's layers and reserves.

=======================================  ===========================================================
Figure                                   Value
=======================================  ===========================================================
die, core                                2,432.6 x 1,640.5 um, 2,412.5 x 1,617.8 um
placed cells, cell area                  82,484 (no fill, 1,442 spare cells included), 1.429 mm2,
                                         macros 0.844 mm2
utilization                              58.2% (cells and macros over the core)
hold cells                               553, 7,288 um2, 0.51% of the cell area (limit 8%)
antenna diodes                           2
wire length, vias                        6.71 m (Metal2 1.25, Metal3 1.98, Metal4 1.93, Metal5
                                         1.55), 666,722
global route overflow                    2 tracks on 1 edge over the adjusted capacity, none over
                                         the tracks
routing violations, DRC, LVS, antennas   0, 0 markers (extra rules and density not run), passed,
                                         passed
=======================================  ===========================================================

The hold cells are those of ``10_hold_cells.rpt``. The own hold check counts only the cells added after
detailed placement and finds 488 of them, 6,321 um2 or 0.44%. The first global routes overflowed by
12,811 tracks on 7,734 edges, and the router's further passes brought that down to the one edge, which still
has free tracks.

Slack from sign-off, in ns, with recovery and removal included in setup and hold:

=======  ======  =========  =========
Mode     Corner  Setup      Hold
=======  ======  =========  =========
func     slow    +0.308     +0.272
func     typ     +2.326     +0.159
func     fast    +2.737     +0.080
shift    slow    +0.827     +0.282
shift    typ     +4.029     +0.155
shift    fast    +5.811     +0.098
capture  slow    +0.827     +0.282
capture  typ     +4.029     +0.155
capture  fast    +5.811     +0.098
=======  ======  =========  =========

The worst setup path runs from the table RAM's read data to its collar, and the worst func hold at the
fast corner from ``u_seq0.a_value[19]`` to ``u_seq0.w_value[19]``.

Clock figures from ``10_clock.rpt`` (flow extraction), in ns:

========  ======  =========  ======  ================
Root      Corner  Latest     Skew    Sinks
========  ======  =========  ======  ================
group 0   slow    1.552      0.294   3,025
group 1   slow    1.587      0.294   3,187
group 2   slow    1.619      0.314   3,190
group 3   slow    1.551      0.291   3,195
clk_axi   slow    1.573      0.056   169
group 0   fast    0.638      0.127   3,025
group 1   fast    0.640      0.103   3,187
group 2   fast    0.644      0.116   3,190
group 3   fast    0.620      0.111   3,195
clk_axi   fast    0.643      0.009   169
========  ======  =========  ======  ================

* The own clock check puts the latest ``clk_core`` arrival at any register or macro at 1.623 ns (slow) and
  0.644 ns (fast), against 3.0 ns. Sign-off's clock latency figure is 1.84 ns (``scan_clk0`` in shift,
  slow), its skew 0.18 ns and its clock pin slew 55 ps.
* Skew within a shift group is at most 0.166 ns (group 2, slow) and 0.063 ns (group 0, fast) in the own
  check, against 0.6 ns.
* ``clk_axi`` against ``clk_core`` at the host: +0.057 ns slow, +0.021 ns fast in the own check, against
  0.2 ns. Sign-off's mean arrivals of the two clocks over all their registers differ by 0.048 ns slow and
  0.010 ns fast.

Run U's stage times on 8 threads, read from the dates of each stage's first and last files:

=================  ======
Stage              Time
=================  ======
synthesis          7 s
floorplan to scan  1 s
global placement   24 s
detailed place.    1 s
clock tree         47 s
global route       13 s
detailed route     18 s
ECO                43 s
GDS, spare report  10 s
=================  ======

The build folder was created at 17:41:44 and the GDS written at 17:44:29, so the flow took under 3 minutes
to GDS. The sign-off run took 24 minutes. The views and the project's checks ran beside and after it and
were not timed apart.

Run T
~~~~~

Run T (766fc5f, the run record Transition limits and the skew of shift group 0) took the stages above to
GDS with the transition limits and the two-step ``clk_axi`` balance, and passed sign-off's slack,
electrical, clocks and power checks. The figures below are its own, against run R of release 1.0.

==========================================  ============  ============
Figure                                      Run R         Run T
==========================================  ============  ============
pins over 0.5 ns, slow, flow extraction     15,835        782
pins over 0.75 ns                           4,286         0
setup, sign-off                             +0.286 ns     +0.328 ns
hold, sign-off                              +0.073 ns     +0.089 ns
skew of group 0 in shift, slow / fast       0.422 ns /    0.160 ns /
                                            0.164 ns      0.051 ns
largest group skew in shift, slow           0.422 ns      0.160 ns
``clk_axi`` against the host, slow / fast   +0.129 ns /   -0.051 ns /
                                            +0.058 ns     -0.036 ns
standard cells, area without fill           72,530,       77,846,
                                            1.329 mm2     1.385 mm2
power, func workload                        100.6 mW      99.6 mW
==========================================  ============  ============

The derivative
--------------

The derivative ``etu_queue2`` runs through the same stages with ``LEVEL=etu_queue2`` on its own outline. Its
first layouts, the power grid's fix that they called for and a table against etu's run W are in the record
"The derivative etu_queue2, first layouts". Its worst setup path runs from a capture channel's pending
destination through the router's credit test and round robin (+0.233 ns at sign-off), and its worst hold is
a collar flop into a program RAM's BIST pin at the fast corner (+0.044 ns).

Open
----

* The tree builder's own ``clk_axi`` tree came out 0.13 ns early below the mux on run R's placement and
  0.12 ns late in run T. The balance makes up only the early case, so a later placement can leave the
  ``clk_axi`` flops late against group 0 in shift again, within the 0.3 ns bound in run T.
* The constant-net sizing covers the tie nets and the nets of ``test_mode`` and ``scan_en``. Another net
  that case analysis holds in func would again be left to sign-off to find.

* Global routing of run U ends 2 tracks over the adjusted capacity on one Metal3 edge, where the tracks
  themselves have room, because so little capacity is held back. Release 1.0 ended at none.
* The flow's extraction and sign-off's differ by up to 0.1 ns in setup, and the ECO margins cover only the
  runs seen so far.
* Hold-buffer area is far under the plan's estimate of 2 to 3.6% (about 1,000 to 1,900 pins). Hold into the
  memories closed with the repair's own delay cells.
* The kit's extra DRC rules run only in ``make drc-deck``, outside ``make signoff``, for their run time.
  The density rules and metal fill are left to the chip.
