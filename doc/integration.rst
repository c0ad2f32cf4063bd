Integration notes
=================

The etu is placed in the chip as one hard block of 2,432.64 x 1,640.52 um with its origin at the lower
left corner. Its core sits 10.08 um inside the west and east edges and 11.34 um inside the north and south
edges. Signal pins lie on all four edges, and supply enters at ten TopMetal2 taps on the north and south
edges. Signals use Metal1 to Metal5 and the supply grid has straps on TopMetal1 and TopMetal2 across the
whole block, so the chip cannot route over it. The block runs on two related functional clocks and four
scan clocks, and its ten SRAM macros are tested by a memory BIST that the host starts over AXI.

These notes give what the chip needs at the boundary. The interface specification remains the reference for
the ports' function and the registers.

Every measured figure below comes from run AT, ``make signoff`` from an empty build folder at c75940f, the
layout of release 2.0. The figures are read from its sign-off report, from the project's own checks and the
flow's reports on its layout, and from its final DEF. Sign-off passed every check. The project's own checks
and the view checks passed, but for the floorplan utilization, which is open (50.42% against 53%). The pins
and supply taps of the final DEF are the same as release 1.0's. Release 2.0 clock-gates the channels' wide
registers, so the block draws a third less func power than release 1.2, and its clock trees reach the
registers about 0.5 ns later.

Pins
----

Each data port has a port register at its pin. The pins were placed with the floorplan and sit at the die
edge. Positions are the pin centres.

=====  ======  =============================================================  =========================
Edge   Layer   Ports in order                                                 Position, um
=====  ======  =============================================================  =========================
west   Metal3  ``cap_in[0..15]``, ``scd_in[0..3]``, from north to south       y = 1,550.64 to 90.30,
                                                                              76.86 apart
east   Metal3  ``cmp_out[0..15]``, ``trig_out[0..3]``, from north to south    as on the west edge
north  Metal4  the ``s_axi_*`` ports in the interface specification's order,  x = 972.00 to 1,476.00,
               then ``irq``, from west to east                                3.84 or 4.32 apart
south  Metal4  ``scan_in[0..7]``, ``scan_out[0..7]``, ``scan_clk0``,          x = 1,118.88 to 1,328.64,
               ``scan_clk1``, ``clk_axi``, ``rst_axi_n``, ``clk_core``,       8.16 or 8.64 apart
               ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_clk2``,
               ``scan_clk3``, from west to east
=====  ======  =============================================================  =========================

Pin shapes are 0.72 x 0.2 um on the west and east edges and 0.2 x 0.72 um on the north and south edges.
North and south pins lie on the 0.48 um track grid. Two supply taps lie over signal pins: the middle north
``VDD`` tap over ``s_axi_wdata[26..28]`` and the middle south ``VSS`` tap over ``scan_out[7]``. The taps are
on TopMetal2, so the chip reaches those pins on Metal4 beneath its supply wires. The chip's clock generator
and tester sit to the south, beside the clock and test pins.

Port budgets
~~~~~~~~~~~~

A budget is the part of the clock period that the chip may spend outside the block. It counts from the
clock edge at one register of the block, which the constraints name and whose arrival is nearest the mean
arrival of the block's tree at every corner. The chip's launching and capturing flops must therefore be
balanced to that mean arrival (see Clocks). The block takes the rest of the period, less its setup
uncertainty. Every budget has a minimum of 0, so an input may change right at the clock edge at the
block's registers, and an output changes no sooner than that edge.

=====================================  ======  =======  ===========  ====================================
Ports                                  Edge    Mode     Budget, ns   Where the other end is
=====================================  ======  =======  ===========  ====================================
``cap_in``, ``scd_in``                 west    all      in 4.2       the analog front end, across the
                                                                     die, hence about half the period
``cmp_out``, ``trig_out``              east    all      out 3.75     the injector gate drivers and the
                                                                     converter triggers to the east
``s_axi_*``, ``irq``                   north   all      6.7 each     the AXI master to the north, on the
                                                        way          60 MHz ``clk_axi``
``scan_in``, ``scan_out``              south   shift,   16 each way  the tester, against the scan clock
                                               capture               of the chain's group
``scan_en``, ``test_mode``, resets     south   shift,   in 16        the tester, against each group the
                                               capture               pin reaches
``scan_in``, ``scan_out``              south   func     4.0 each     no functional data, constrained so
                                                        way          that no endpoint is left open
``rst_core_n``, ``rst_axi_n``          south   func     none         asynchronous, see Resets
=====================================  ======  =======  ===========  ====================================

In func the west and east budgets are against ``clk_core`` and the north ones against ``clk_axi``. In the
test modes each port is timed against the scan clock of the group whose registers it reaches. The block was
timed with each clock pin driven by an ``sg13g2_buf_8``, each other input by an ``sg13g2_buf_4`` and each
output loaded with 20 fF. The chip must buffer its wires at the boundary to meet these, which matters most
for the long west inputs. The block's constraints hold data edges to 0.75 ns and clock edges to 0.25 ns at
every corner, and the chip should drive the pins no slower. The timing model carries only the data limit.
In run AT the slowest data edge inside the block was 0.704 ns at the slow corner, and the slowest clock
edge at a register 81 ps at the typical corner.

Supply
------

The block's grid has Metal1 rails, vertical TopMetal1 straps (a ``VDD`` and ``VSS`` pair every 150 um,
reaching the north and south die edges), horizontal TopMetal2 straps inside the core and Metal5 straps over
the macros. ``VDDARRAY!`` of each macro is joined to ``VDD``. Supply enters only at the ten taps, each a
10 x 10 um TopMetal2 pad at the die edge over the end of a TopMetal1 strap of its net.

=====  =======================  ==================================================
Edge   Nets from west to east   Centre x, um
=====  =======================  ==================================================
north  VDD, VSS, VDD, VSS, VDD  422.58, 797.58, 1,172.58, 1,547.58, 2,072.58
south  VSS, VDD, VSS, VDD, VSS  347.58, 872.58, 1,247.58, 1,622.58, 1,997.58
=====  =======================  ==================================================

Tap centres are at y = 1,635.52 um on the north edge and y = 5.0 um on the south edge. The taps of an edge
are nominally at 1/6 to 5/6 of the width, and each takes the TopMetal1 strap of its net nearest to that
position, so it can lie up to 75 um from it.

IR drop
~~~~~~~

The limit is 2% of the 1.20 V supply per rail at 1.25 times the heaviest load of each mode. Sign-off
measures the static drop at the simulated power itself, at the typical corner, with the ten taps as ideal
sources. Static drop scales with current, so the drop at 1.25 times is the measured figure times 1.25, and
the block's limit at the simulated power is 1.6%. The func load is all sixteen threads injecting at
3,500 rpm, and the shift load is all chains shifting a 50% toggle pattern with the macros idle. The func
rows are from the sign-off run itself and the shift rows from its second configuration, on the same layout.

The chip's grid drop from its supply to the taps adds to the block's drop. The last column is the share
of the 2% (24 mV) left to the chip's grid at 1.25 times the block's load. Currents are the power over
1.20 V.

=====  ==========  ====  ===================  ==============  =================  ===================
Mode   Power, mW   Rail  Drop at simulated    Drop at 1.25 x  Current at 1.25 x  Left to chip
                         power                                                   at 1.25 x
=====  ==========  ====  ===================  ==============  =================  ===================
func   69.3        VDD   0.64% (7.64 mV)      0.80%           72 mA              1.20% (14.4 mV)
func   69.3        VSS   0.58% (6.95 mV)      0.72%           72 mA              1.28% (15.3 mV)
shift  40.5        VDD   0.45% (5.37 mV)      0.56%           42 mA              1.44% (17.3 mV)
shift  40.5        VSS   0.40% (4.77 mV)      0.50%           42 mA              1.50% (18.0 mV)
=====  ==========  ====  ===================  ==============  =================  ===================

Func binds, so the chip's grid may drop no more than the last column of the func rows from its supply to
the block's taps while the block draws its func current. How that current divides among the five taps of a
rail was not recorded. The maps show the lowest drop at the taps. The worst func drop lies at
(1,709.9, 521.3) um for ``VDD``, in the middle band, and at (2,403.7, 1,516.2) um for ``VSS``, in the
north of the east band. In shift the worst ``VDD`` drop is in the west band at (255.3, 582.0) um.

Clocks
------

``clk_core`` runs at 120 MHz and ``clk_axi`` at 60 MHz, rising with every other ``clk_core`` rising edge.
The two form one synchronous system with crossings in the host band and no synchronizers, so the chip's
clock generator must derive ``clk_axi`` from the same source and deliver both rising edges together at the
block's pins. The constraints create both clocks at time 0 at their pins.

Inside the block the ``clk_axi`` tree is balanced to the host's ``clk_core`` flops within 0.2 ns. Any offset
between the two pins adds to that. The crossings' hold slack is the room for it. ``make crossing-table``
reads it on the final DEF with OpenROAD and the flow's extraction, one corner to a session, with the func
constraints and ``report_checks -path_delay min`` from each clock to the other. The table below is its
output on run AT's layout.

============================  ========  ========  ==========================================================
Crossing                      Slow, ns  Fast, ns  Binding endpoint, slow and fast
============================  ========  ========  ==========================================================
``clk_core`` to ``clk_axi``   +0.394    +0.098    ``u_host.request_data[11]`` and ``u_host.request_address[3]``
``clk_axi`` to ``clk_core``   +0.323    +0.162    ``u_host.response_data[26]`` and ``u_host.bus_address[8]``
============================  ========  ========  ==========================================================

A late ``clk_axi`` pin takes its offset off the first row and a late ``clk_core`` pin off the second. Every
binding path ends on the scan data pin (``SCD``) of a host flop, which func timing checks as well. The
same target puts the block's worst func hold at +0.098 ns at the fast corner, where sign-off reports
+0.084 ns, so the flow's extraction reads hold about 0.014 ns better than sign-off. Sign-off does not report
the crossings apart. The offset between the two pins must therefore stay well below 0.08 ns either way, the
smaller fast-corner slack less that difference.

Insertion delay
~~~~~~~~~~~~~~~

The chip's tree should treat each clock pin as a sink with the block's mean insertion delay, since the port
budgets count from the mean arrival. The first two rows are sign-off's mean arrivals. The others are the
own clock check's, from late arrivals. In func, in ns:

===================================================  ======  =======  ======
Figure                                               Slow    Typical  Fast
===================================================  ======  =======  ======
``clk_core``, mean                                   1.965   1.238    0.821
``clk_axi``, mean                                    1.954   1.245    0.854
``clk_core``, latest at any register or macro        2.129   \-       0.846
clock pin (limit 3.0)
``clk_core``, mean at the host's flops               1.981   \-       0.786
``clk_axi``, mean at its flops                       2.004   \-       0.845
``clk_axi`` less ``clk_core`` at the host            +0.023  \-       +0.059
(limit 0.2)
===================================================  ======  =======  ======

In sign-off no port register lies more than 0.144 ns from its clock's mean in func, and its clock latency
figure is 2.040 ns, the mean arrival of ``scan_clk0`` at the slow corner. The flow's clock report gives the
four group trees, which all carry ``clk_core`` in func, mean late arrivals of 1.949 to 2.010 ns (slow) and
0.774 to 0.800 ns (fast). Its skews, up to 0.905 and 0.343 ns, count each clock gate as a sink, which the
tree reaches ahead of the flops behind it. The ``clk_axi`` tree of 169 sinks has means of 2.001 and
0.845 ns and skews of 0.027 and 0.011 ns. By the mean of early and late arrival the same report puts
``clk_axi`` 0.022 ns (slow) and 0.056 ns (fast) after ``clk_core`` at the host. The trees aim at 0.12 ns
edges at the registers, which made them about 0.5 ns longer than release 1.2's.

Scan clocks
~~~~~~~~~~~

Each shift group has its own scan clock pin, which a mux at the tree root selects while ``test_mode`` is 1.
All four run at 40 ns (25 MHz). Group g rises at 10g ns and falls 5 ns later in shift and 20 ns later in
the capture cycle.

The 10 ns offsets give each functional path between groups more time than it has in func, and keep a short
path between groups independent of how closely the tester's channels agree. Sign-off times the offsets as
exact, with 1.2 ns setup and 0.05 ns hold uncertainty. The worst setup path in shift and capture at the
slow corner runs from the table RAM's read data into its collar, with +1.132 ns. Sign-off names only the
worst path of each mode and corner, so every path between groups has at least that slack, and a mismatch
between the chip's four scan clock paths comes off it. Hold is +0.084 ns in shift and +0.073 ns in capture
at the fast corner, the first from a compare channel's queue word into the scan data pin of a match-time
flop. The rising edge reaches each group's flops within these
windows, measured in shift and given less the group's offset, in ns:

=====  ==============  ==============  ==========  ==========
Group  Slow            Fast            Skew, slow  Skew, fast
=====  ==============  ==============  ==========  ==========
0      1.775 to 2.150  0.704 to 0.871  0.184       0.092
1      1.713 to 2.058  0.701 to 0.850  0.164       0.075
2      1.719 to 2.087  0.697 to 0.843  0.184       0.071
3      1.594 to 1.989  0.644 to 0.802  0.225       0.089
=====  ==============  ==============  ==========  ==========

Group 0 also holds the ``clk_axi`` flops. In release 1.0 (run R) they came 0.33 ns after the rest of the
group in shift, and the group's skew was 0.422 ns at the slow corner. In run AT it is 0.184 ns, and group 3
has the largest skew of the four. The skew limit within a group is 0.6 ns. The closest edges of different groups are group 2's
fall and group 3's rise, 4.517 ns apart at the slow corner and 4.794 ns at the fast one, against a limit
of 2 ns.

Pin states
~~~~~~~~~~

==========================  ===============  ======================  ===========================
Pin                         func             shift                   capture
==========================  ===============  ======================  ===========================
``test_mode``               0                1                       1
``scan_en``                 0                1                       0, timed as a tester input
``clk_core``, ``clk_axi``   running          held low                held low
``scan_clk0..3``            held low         shift waveform          capture waveform
``rst_core_n``,             asynchronous     held high               high, timed as tester
``rst_axi_n``                                                        inputs
==========================  ===============  ======================  ===========================

The timing of all three modes rests on these states. In particular the board or the chip must hold the scan
clock pins low in func, and the tester must hold ``clk_core`` and ``clk_axi`` low in the test modes.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low and asserted asynchronously. Each is released through a
two-flop synchronizer in its domain, so the domain leaves reset at the second rising edge of its own
clock after the pin rises. The chip may drive both pins from asynchronous logic. Inside the block each pin
drives only its synchronizer and the test bypass beside the pins, within 3.0 ns. The interface
specification gives what each reset does to the ports. For the chip it matters that a core reset drives
``cmp_out`` and ``trig_out`` low, whatever safe level a channel was given, so the gate drivers must take
low as off.

The two resets need no release order. Released together or in either order, the AXI side opens only once
both domains are out of reset and the core reports no earlier request in progress. Each clock must run
while its reset is asserted and released. The flops that the other domain samples take their reset from a
synchronizer output that asserts on a clock edge, so each reset should be held low for at least two rising
edges of its own clock. The netlist's reset check holds both for 20 core cycles.

The AXI ready outputs are cleared from the core synchronizer's output as soon as ``rst_core_n`` falls, not
at a clock edge. A core reset that asserts close to a ``clk_axi`` edge while the master offers a transfer
can let the master see a ready that the block did not act on. The chip should assert ``rst_core_n`` while
the AXI master is idle or itself in reset. In the test modes both reset pins bypass the synchronizers and
reach the flops' clears directly.

Test
----

Scan chains
~~~~~~~~~~~

Every flop is a scan flop in one of eight chains, two per shift group. The groups were cut by location from
north to south, so group 0 is the northmost and holds the host band and all ``clk_axi`` flops. Group g
shifts on the rising edge of ``scan_clk<g>`` and holds chains 2g (its west half) and 2g + 1 (its east
half). A chain runs from ``scan_in[c]`` to ``scan_out[c]``, and clock gates open on ``scan_en``. Chain 1
holds 1,580 flops and every other chain 1,579, so the chains hold all 12,633 scan flops of the layout. The
103 spare flops are on no chain. The netlist's shift check saw each chain return its pattern after exactly
its length in edges, and no SRAM enable during shift.

A pattern is loaded with ``test_mode`` and ``scan_en`` at 1 over 1,580 shift cycles. ``scan_en`` then
falls, one capture cycle pulses the four groups in order, group 0 first, and ``scan_en`` rises again to
unload while the next pattern loads. The pattern generator must model the four captures in that order.
The macros are not scanned. While ``test_mode`` is 1 their collars hold all enables low, so their read data
is whatever they last read, and the flops behind them capture an unknown value. No chain ends on a
synchronizer's first stage.

Memory BIST
~~~~~~~~~~~

The MBIST runs March C- on each port of the selected macros through their BIST ports, at 120 MHz in func.
Macros 0 to 3 are the program, data and register RAMs A and B of sequencer 0, 4 to 7 the same of sequencer
1, 8 the table RAM and 9 the tooth RAM. The host runs it over AXI:

1. Stop the macros' owners. After a reset both sequencers are stopped and drained and the angle unit is
   disabled, so nothing needs doing. Otherwise clear ``SEQ_CTRL.run`` at 0x2000 and 0x4000, wait for
   ``SEQ_STATUS.drained`` in both, and clear ``ANGLE_CTRL.enable`` at 0x0C00.
2. Write 0x3FF to ``BIST_SELECT`` (0x0204) to take all ten macros, then 1 to ``BIST_CTRL`` (0x0200). A
   refused start answers SLVERR and sets ``BIST_STATUS.refused``.
3. Wait 10,252 core cycles (85.4 us) for ``BIST_STATUS.done`` (0x0208, bit 1), by polling or with
   ``IRQ_ENABLE[4]`` set and ``irq``.
4. Read ``BIST_STATUS.fail``, the failing macros in ``BIST_FAIL`` (0x020C) and each failing macro's first
   address and port in ``BIST_FAIL_ADDRESS`` (0x0240 + 4m).

During the run the host's RAM windows of the selected macros and writes that would start an owner answer
SLVERR. The run leaves every selected macro filled with zeros, so programs and tables are loaded after it.
The netlist's BIST check ran all ten macros from AXI and read ``done`` with ``BIST_FAIL`` at 0 after about
10,280 cycles, the AXI accesses included.

Hand-off views
--------------

``make signoff`` builds the hand-off set into ``build/views`` from the final layout, after the IR maps, and
``make views`` builds it alone. Like all build outputs it is not committed. Run U's set holds these files:

======================  ============================================================================
File                    Content
======================  ============================================================================
``etu.gds``             the merged GDS with the kit's cell and memory layouts and fill cells in the
                        rows, without metal fill, the file that sign-off read
``etu.v``               the final netlist after the ECO, with the scan chains, without supplies
``etu_pg.v``            the same with ``VDD`` and ``VSS`` on every cell and macro, for the chip's LVS,
                        compared pin by pin with ``etu.v`` but not through LVS itself
``etu.lef``             the abstract: outline, signal pins with their antenna figures, supply taps,
                        and obstructions on Metal1 to TopMetal2 over the whole outline
``etu_slow.lib``        the timing model of func mode at 1.08 V and 125 C
``etu_typ.lib``         the same at 1.20 V and 25 C, an estimate
``etu_fast.lib``        the same at 1.32 V and -40 C, with the macros at -55 C
``etu_slow.spef``       parasitics of the final layout, the nominal capacitance times 1.12
``etu_typ.spef``        parasitics of the final layout, the nominal extraction
``etu_fast.spef``       parasitics of the final layout, the nominal capacitance times 0.88
``etu_func.sdc``        the func constraints as the timer wrote them, every helper resolved and
                        nothing sourced
``etu_shift.sdc``       the same for shift
``etu_capture.sdc``     the same for capture
``etu_scan.yaml``       the chains with their ports, groups, scan clocks and flop order, the groups'
                        waveforms, and the shift and capture protocol
``ir_func_VDD.png``     the ``VDD`` drop map in func
``ir_func_VSS.png``     the ``VSS`` drop map in func
``ir_shift_VDD.png``    the ``VDD`` drop map in shift
``ir_shift_VSS.png``    the ``VSS`` drop map in shift
``NOTES.txt``           a short text version of these notes
``MANIFEST.txt``        the commit the views were built from and the SHA-256 checksum of every other
                        file
======================  ============================================================================

The layout also carries 1,442 spare cells in 103 clusters for a later fix in the metal layers. They are in
the netlists and the GDS like any other cell, with their inputs tied low, their outputs open and the spare
flops' clock pins on the tree. The flow lists each spare with its kind, band and position in
``build/layout/spares.rpt``, which is not part of the hand-off set.

The derivative ``etu_queue2``
-----------------------------

``etu_queue2`` is placed like the etu but has an outline of its own, 2,488.80 x 1,670.76 um with the core
10.08 um inside the west and east edges and 11.34 um inside the north and south edges. Its ports, their
edges, order, layers and budgets, the clocks, resets, modes and the test protocol are the etu's, and its
views carry its own name (``etu_queue2.gds``, ``etu_queue2.lef`` and so on, in ``build/etu_queue2/views``),
so both can sit in one library. The figures below come from run AU, the derivative's layout of release
2.0.

==========================================  =====================================================
Item                                        etu_queue2
==========================================  =====================================================
west and east pins                          y = 1,577.52 to 93.24 um, 78.12 um apart
north pins                                  x = 960.48 to 1,464.48 um, 3.84 or 4.32 um apart
south pins                                  x = 1,107.36 to 1,317.12 um, 8.16 or 8.64 um apart
north taps (VDD, VSS, VDD, VSS, VDD)        x = 422.58, 797.58, 1,172.58, 1,697.58, 2,072.58 um
south taps (VSS, VDD, VSS, VDD, VSS)        x = 347.58, 872.58, 1,247.58, 1,622.58, 2,147.58 um
drop, func at 69.5 mW                       0.59% (VDD), 0.61% (VSS)
drop, shift at 43.1 mW                      0.48% (VDD), 0.40% (VSS)
``clk_core`` mean insertion, slow / fast    2.021 / 0.815 ns (own check)
``clk_axi`` less ``clk_core`` at the host   +0.125 / +0.094 ns (limit 0.2)
crossing hold, ``clk_core`` to ``clk_axi``  +0.436 ns slow, +0.131 ns fast
crossing hold, ``clk_axi`` to ``clk_core``  +0.375 ns slow, +0.168 ns fast
scan chains                                 8 of 1,695 or 1,696 flops
spare cells                                 1,554 in 111 clusters
==========================================  =====================================================

The crossing rows are ``make LEVEL=etu_queue2 crossing-table`` on run AU's layout. A timing model lumps the
``clk_core`` input net's load at the pin (0.145 pF in the derivative's model and 0.134 pF in the etu's, against
0.119 and 0.056 pF in release 1.2), so a chip that drives the pin through ``sg13g2_buf_8`` reads the block's
clock late at the slow corner, and the east outputs' setup slack that much low. At release 1.2's 0.119 pF
that was about 0.02 ns. Release 2.0's loads were not measured that way. The chip should
allow for it or time the block from its netlist and parasitics.

Left to the chip
----------------

The block's sign-off covers its layout, timing at its pins under the budgets above, and static drop from
ideal taps. The following were not checked at the block level and fall to the chip:

* **Metal fill and density.** The GDS has fill cells in the rows but no metal fill, and the density rules
  were not checked. The block's parasitics were extracted without fill, so the chip should time the block
  again once fill is in.
* **The kit's extra DRC rules.** Sign-off's DRC ran 590 rules of the kit's deck, but its configuration
  leaves out the extra rules. DRC and LVS took the four memory types as the kit's black boxes and did not
  check inside them.
* **Antennas across the boundary.** The block's antenna check covers the wires inside it. A chip wire into
  an input pin ends on the gate of a port buffer or delay cell inside the block. The abstract gives each
  input pin that drives a gate its gate area and the block's metal area on the pin's net, and each output
  its diffusion area, so the chip's router can account for them. The chip should still check antennas on
  the merged GDS.
* **Current density and dynamic drop.** Sign-off judges static drop only.
* **Timing in the chip.** The block was timed with coincident ``clk_core`` and ``clk_axi`` pins, ideal scan
  clock offsets, ``sg13g2_buf_4`` drivers and 20 fF loads. The chip's timing with the views above must show
  that its clocks, drivers and loads stay within these.
