Integration notes
=================

The etu is placed in the chip as one hard block of 2,432.64 x 1,640.52 um with its origin at the lower
left corner. Its core sits 10.08 um inside the west and east edges and 11.34 um inside the north and south
edges. Signal pins lie on all four edges, and supply enters at ten TopMetal2 taps on the north and south
edges. Signals use Metal1 to Metal5 and the supply grid has straps on TopMetal1 and TopMetal2 across the
whole block, so the chip should not route over it. The block runs on two related functional clocks and
four scan clocks, and its ten SRAM macros are tested by a memory BIST that the host starts over AXI.

These notes give what the chip needs at the boundary. The interface specification remains the reference for
the ports' function and the registers.

Where the figures come from
---------------------------

Each figure below names one of three sources, in its table or beside it:

* **I**, the whole sign-off run I at commit 770468f.
* **I, checks**, the project's checks on the layout of run I, recorded at 77e41d7.
* **main**, the main build at da2f3ee. Its final DEF gives the outline and every position, the flow's
  reports give the clock trees, and our timing reads of its ECO database use the flow's parasitics of both
  corners. No input of the layout flow changed between 770468f and da2f3ee.

Each figure appears once, so a refresh from the release run changes one place.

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
               then ``irq``, from west to east                                about 4.2 apart
south  Metal4  ``scan_in[0..7]``, ``scan_out[0..7]``, ``scan_clk0``,          x = 1,118.88 to 1,328.64,
               ``scan_clk1``, ``clk_axi``, ``rst_axi_n``, ``clk_core``,       about 8.4 apart
               ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_clk2``,
               ``scan_clk3``, from west to east
=====  ======  =============================================================  =========================

Pin shapes are 0.72 x 0.2 um on the west and east edges and 0.2 x 0.72 um on the north and south edges.
Pitches on the north and south edges are snapped to the 0.48 um track grid. Two supply taps lie above
signal pins, the middle north ``VDD`` tap (above ``s_axi_wdata[26..28]``) and the middle south ``VSS`` tap
(above ``scan_out[7]``). The taps are on TopMetal2, so the chip reaches those pins on
Metal4 beneath its supply wires. The chip's clock generator and tester sit to the south, beside the clock
and test pins.

Port budgets
~~~~~~~~~~~~

A budget is the part of the clock period that the chip may spend outside the block. It counts from the
clock edge at the block's registers (the mean arrival of the block's tree), so the chip's launching and
capturing flops must be balanced to that arrival (see Clocks). The block takes the rest of the period, less
its setup uncertainty. Every budget has a minimum of 0. An input may change right at the clock edge at the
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
test modes each port is timed against the scan clock of the group whose registers it reaches.

The block was timed with each clock pin driven by an ``sg13g2_buf_8``, each other input by an
``sg13g2_buf_4`` and each output loaded with 20 fF. The chip must buffer its wires at the boundary to meet
these, which matters most for the long west inputs.

Supply
------

The block's grid has Metal1 rails, vertical TopMetal1 straps (a ``VDD`` and ``VSS`` pair every 150 um,
reaching the north and south die edges), horizontal TopMetal2 straps inside the core and Metal5 straps over
the macros. ``VDDARRAY!`` of each macro is joined to ``VDD``. Supply enters only at the ten taps, each a
10 x 10 um TopMetal2 pad at the die edge over the end of a TopMetal1 strap of its net.

=====  =====  ====================  ===================
Edge   Net    Centre x, um          Nominal position
=====  =====  ====================  ===================
north  VDD    422.58                1/6 of the width
north  VSS    797.58                2/6
north  VDD    1,172.58              3/6
north  VSS    1,547.58              4/6
north  VDD    2,072.58              5/6
south  VSS    347.58                1/6
south  VDD    872.58                2/6
south  VSS    1,247.58              3/6
south  VDD    1,622.58              4/6
south  VSS    1,997.58              5/6
=====  =====  ====================  ===================

Tap centres are at y = 1,635.52 um on the north edge and y = 5.0 um on the south edge. Each tap takes the
TopMetal1 strap of its net nearest to its nominal position, so it can lie up to 75 um from it.

IR drop
~~~~~~~

The limit is 2% of the 1.20 V supply per rail at 1.25 times the heaviest load of each mode. Sign-off
measures the static drop at the simulated power itself, at the typical corner, with the ten taps as ideal
sources. Static drop scales with current, so the drop at 1.25 times is the measured figure times 1.25, and
the block's limit at the simulated power is 1.6%. The func load is all sixteen threads injecting at
3,500 rpm, and the shift load is all chains shifting a 50% toggle pattern with the macros idle.

The chip's grid drop from its supply to the taps adds to the block's drop. The last column is the share
of the 2% (24 mV) left to the chip's grid at 1.25 times the block's load.

=====  ==========  ============  ====  ===================  ==============  =================  =============
Mode   Source      Power, mW     Rail  Drop at simulated    Drop at 1.25 x  Current at 1.25 x  Left to chip
                                       power                                                   at 1.25 x
=====  ==========  ============  ====  ===================  ==============  =================  =============
func   I           101.1         VDD   0.88% (10.6 mV)      1.10%           105 mA             0.90%
                                                                                               (10.7 mV)
func   I           101.1         VSS   0.86% (10.3 mV)      1.07%           105 mA             0.93%
                                                                                               (11.1 mV)
shift  I, checks   39.8          VDD   0.34% (4.07 mV)      0.42%           41 mA              1.58%
                                                                                               (18.9 mV)
shift  I, checks   39.8          VSS   0.35% (4.20 mV)      0.44%           41 mA              1.56%
                                                                                               (18.7 mV)
=====  ==========  ============  ====  ===================  ==============  =================  =============

The func drop per rail is read from the IR maps drawn from run I's voltage tables. The currents are the
power over 1.20 V. Func binds, so the chip's grid may drop no more than the last column of the func rows
from its supply to the block's taps while the block draws its func current. How that current divides among
the five taps of a rail was not recorded. The maps show the lowest drop at the taps and the highest along
the west band for ``VDD`` and in the east band's north half for ``VSS``.

Clocks
------

``clk_core`` runs at 120 MHz and ``clk_axi`` at 60 MHz, rising with every other ``clk_core`` rising edge.
The two form one synchronous system with about 150 crossings in the host band and no synchronizers, so the
chip's clock generator must derive ``clk_axi`` from the same source and deliver both rising edges together
at the block's pins. The constraints create both clocks at time 0 at their pins.

Inside the block the ``clk_axi`` tree is balanced to the host's ``clk_core`` flops within 0.2 ns. Any offset
between the two pins adds to that. The crossings' hold slack is the room for it:

==================================  ======  ==============  ======
Crossing                            Corner  Hold slack, ns  Source
==================================  ======  ==============  ======
``clk_core`` to ``clk_axi``         slow    +0.30           main
``clk_core`` to ``clk_axi``         fast    +0.12           main
``clk_axi`` to ``clk_core``         slow    +0.45           main
``clk_axi`` to ``clk_core``         fast    +0.12           main
==================================  ======  ==============  ======

A late ``clk_axi`` pin takes its offset off the first pair and a late ``clk_core`` pin off the second, so
the offset between the two pins must stay below the smaller fast-corner slack, with margin to spare. The
binding paths in both directions end on scan data pins of the host's flops, which func timing checks as
well. These slacks are our reads with the flow's extraction, which has read hold up to 0.03 ns better than
sign-off in earlier runs. Sign-off has not reported the crossings apart.

Insertion delay
~~~~~~~~~~~~~~~

The chip's tree should treat each clock pin as a sink with the block's mean insertion delay, since the port
budgets count from the mean arrival at the registers. In func, in ns:

========================================  ======  ======  ==========
Figure                                    Slow    Fast    Source
========================================  ======  ======  ==========
``clk_core``, mean at the registers       1.491   0.631   I, checks
``clk_core``, latest at any register or   1.620   0.682   I, checks
macro clock pin (limit 3.0)
``clk_axi``, mean at its flops            1.612   0.637   I, checks
``clk_core``, mean at the host's flops    1.524   0.633   I, checks
``clk_axi`` less ``clk_core`` at the      +0.088  +0.004  I, checks
host (limit 0.2)
========================================  ======  ======  ==========

Sign-off's clock latency figure in run I is 1.69 ns. The flow's clock report of the main build gives each
tree root's earliest early arrival, mean and latest late arrival and skew, in ns:

=========  ======  =====  ========  =====  =======  =====
Root       Corner  Sinks  Earliest  Mean   Latest   Skew
=========  ======  =====  ========  =====  =======  =====
group 0    slow    2,998  1.158     1.485  1.563    0.283
group 1    slow    3,168  1.135     1.472  1.609    0.355
group 2    slow    3,162  1.184     1.543  1.619    0.310
group 3    slow    3,166  1.128     1.447  1.487    0.240
clk_axi    slow    169    1.383     1.599  1.639    0.111
group 0    fast    2,998  0.479     0.622  0.654    0.125
group 1    fast    3,168  0.491     0.632  0.678    0.135
group 2    fast    3,162  0.500     0.653  0.682    0.129
group 3    fast    3,166  0.473     0.614  0.623    0.101
clk_axi    fast    169    0.551     0.634  0.647    0.038
=========  ======  =====  ========  =====  =======  =====

In func the four groups all carry ``clk_core``. No insertion delay was measured at the typical corner.

Scan clocks
~~~~~~~~~~~

Each shift group has its own scan clock pin, which a mux at the tree root selects while ``test_mode`` is 1.
All four run at 40 ns (25 MHz), offset by 10 ns:

=======  ==============  ===============  ==================
Mode     Group g rises   Group g falls    Use
=======  ==============  ===============  ==================
shift    10g ns          10g + 5 ns       each shift cycle
capture  10g ns          10g + 20 ns      the capture cycle
=======  ==============  ===============  ==================

The 10 ns offsets give each functional path between groups more time than it has in func, and keep a short
path between groups independent of how closely the tester's channels agree. Sign-off times the offsets as
exact, with 1.2 ns setup and 0.05 ns hold uncertainty. In our shift timing of the main build the worst
setup paths run between groups (a macro read in one group into its collar's flops in the next). A mismatch
between the chip's four scan clock paths comes off that slack, which is +0.957 ns in shift and capture in
run I. The rising edge reaches each group's flops within these windows, measured in shift and given less
the group's offset, in ns:

=====  ==============  ==============  ==========
Group  Slow            Fast            Source
=====  ==============  ==============  ==========
0      1.445 to 1.855  0.611 to 0.750  I, checks
1      1.224 to 1.546  0.522 to 0.655  I, checks
2      1.205 to 1.468  0.501 to 0.609  I, checks
3      1.022 to 1.195  0.426 to 0.494  I, checks
=====  ==============  ==============  ==========

Pin states
~~~~~~~~~~

==========================  ===============  ======================  ======================
Pin                         func             shift                   capture
==========================  ===============  ======================  ======================
``test_mode``               0                1                       1
``scan_en``                 0                1                       from the tester, timed
``clk_core``, ``clk_axi``   running          held low                held low
``scan_clk0..3``            held low         shift waveform          capture waveform
``rst_core_n``,             asynchronous     held high               from the tester, timed
``rst_axi_n``
==========================  ===============  ======================  ======================

The timing of all three modes rests on these states. In particular the board or the chip must hold the scan
clock pins low in func, and the tester must hold ``clk_core`` and ``clk_axi`` low in the test modes.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low and asserted asynchronously. Each is released through a
two-flop synchronizer in its domain, so the domain leaves reset at the second rising edge of its own
clock after the pin rises. The chip may drive both pins from asynchronous logic. Inside the block each pin
drives only its synchronizer and the test bypass beside the pins, within 3.0 ns.

* A core reset alone returns all core registers to their reset values and drives ``cmp_out`` and
  ``trig_out`` low, whatever safe level a channel was given. The gate drivers must take low as off. Memory
  contents are kept but not guaranteed. The AXI ready outputs fall at once and stay low until the core has
  left reset, and a transaction already accepted completes with SLVERR.
* A host reset alone abandons the AXI transaction in progress without a response. A request that already
  reached the core completes there, and its response is discarded. The core keeps running and keeps all
  its registers and memories.
* No port accepts a transfer while the logic behind it is in reset. The AXI ready signals are low while
  either domain is in reset, and the first access after both are out of reset is served normally.

The two resets need no release order. Released together or in either order, the AXI side opens only once
both domains are out of reset and the core reports no earlier request in progress. Each clock must run
while its reset is asserted and released. The flops that the other domain samples take their reset from a
synchronizer output that asserts on a clock edge, so each reset should be held low for at least two rising
edges of its own clock. The netlist's reset check holds both for 20 core cycles.

The AXI ready outputs are cleared from the core synchronizer's output as soon as ``rst_core_n`` falls, not
at a clock edge. A core reset that
asserts close to a ``clk_axi`` edge while the master offers a transfer can let the master see a ready that
the block did not act on. The chip should assert ``rst_core_n`` while the AXI master is idle or itself in
reset.

In the test modes both reset pins bypass the synchronizers and reach the flops' clears directly. Shift holds
them high, and capture times them as tester inputs.

Test
----

Scan chains
~~~~~~~~~~~

Every flop is a scan flop in one of eight chains, two per shift group. The groups were cut by location from
north to south, so group 0 is the northmost and holds the host band and all ``clk_axi`` flops. Each group's
chains are its west and east halves. A chain runs from ``scan_in[c]`` to ``scan_out[c]`` and shifts on the
rising edge of its group's scan clock. Clock gates open on ``scan_en``.

=====  =====  ============  =====  ========================
Chain  Group  Scan clock    Half   Flops (I, checks)
=====  =====  ============  =====  ========================
0      0      scan_clk0     west   1,579
1      0      scan_clk0     east   1,580
2      1      scan_clk1     west   1,579
3      1      scan_clk1     east   1,579
4      2      scan_clk2     west   1,579
5      2      scan_clk2     east   1,579
6      3      scan_clk3     west   1,579
7      3      scan_clk3     east   1,579
=====  =====  ============  =====  ========================

The chains hold 12,633 scan flops. The netlist's shift check saw each chain return its pattern after its
length in edges, and no SRAM enable during shift (I, checks).

A pattern is loaded with ``test_mode`` and ``scan_en`` at 1 over as many shift cycles as the longest
chain has flops. ``scan_en``
then falls, one capture cycle pulses the four groups in order, group 0 first, and ``scan_en`` rises again
to unload while the next pattern loads. The pattern generator must model the four captures in that order.
The macros are not scanned. While ``test_mode`` is 1 their collars hold all enables low, so their read data
is whatever they last read, and the flops behind them capture an unknown value. No chain ends on a
synchronizer's first stage. Shift and capture hold slack in run I is +0.064 ns.

Memory BIST
~~~~~~~~~~~

The MBIST runs March C- on each port of the selected macros through their BIST ports, at 120 MHz in func.
The host runs it over AXI:

1. Stop the macros' owners. After a reset both sequencers are stopped and drained and the angle unit is
   disabled, so nothing needs doing. Otherwise clear ``SEQ_CTRL.run`` at 0x2000 and 0x4000, wait for
   ``SEQ_STATUS.drained`` in both, and clear ``ANGLE_CTRL.enable`` at 0x0C00.
2. Write 0x3FF to ``BIST_SELECT`` (0x0204) to take all ten macros.
3. Write 1 to ``BIST_CTRL`` (0x0200). A refused start answers SLVERR and sets ``BIST_STATUS.refused``.
4. Wait 10,252 core cycles (85.4 us) for ``BIST_STATUS.done`` (0x0208, bit 1), by polling or with
   ``IRQ_ENABLE[4]`` set and ``irq``.
5. Read ``BIST_STATUS.fail``, the failing macros in ``BIST_FAIL`` (0x020C) and each failing macro's first
   address and port in ``BIST_FAIL_ADDRESS`` (0x0240 + 4m).

Macros 0 to 3 are the program, data and register RAMs A and B of sequencer 0, 4 to 7 the same of sequencer
1, 8 the table RAM and 9 the tooth RAM. During the run the host's RAM windows of the selected macros and
writes that would start an owner answer SLVERR. The run leaves every selected macro filled with zeros, so
programs and tables are loaded after it. The netlist's BIST check ran all ten macros from AXI and read
``done`` with no failure after about 10,280 cycles (I, checks).

Hand-off views
--------------

``make views`` builds the hand-off set into ``build/views`` from the final layout. Like all build outputs
it is not committed.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - View
     - File
     - Content
   * - Layout
     - ``etu.gds``
     - the merged GDS with the kit's cell and memory layouts, without metal fill
   * - Netlist
     - ``etu.v``
     - the final netlist after the ECO
   * - Netlist with supplies
     - ``etu_pg.v``
     - the same with ``VDD`` and ``VSS`` on every cell and macro, for LVS and power
   * - Abstract
     - ``etu.lef``
     - outline, pins and supply taps, and the obstructions for the chip's router
   * - Timing, slow
     - ``etu_slow.lib``
     - 1.08 V, 125 C
   * - Timing, typical
     - ``etu_typ.lib``
     - 1.20 V, 25 C, an estimate resting on the macros' typical views
   * - Timing, fast
     - ``etu_fast.lib``
     - 1.32 V, -40 C, the macros at -55 C
   * - Parasitics
     - ``etu_<corner>.spef``
     - one file for each corner
   * - Constraints
     - ``etu_func.sdc``, ``etu_shift.sdc``, ``etu_capture.sdc``
     - each mode's clocks, budgets, case analysis and exceptions in one file, with nothing sourced
   * - Scan description
     - ``etu_scan.yaml``
     - the chains with their groups, scan clocks, ports and flop order
   * - IR maps
     - ``ir_func_VDD.png``, ``ir_func_VSS.png``, ``ir_shift_VDD.png``, ``ir_shift_VSS.png``
     - the drop of each mode and rail

Left to the chip
----------------

The block's sign-off covers its layout, timing at its pins under the budgets above, and static drop from
ideal taps. The following were not checked at the block level and fall to the chip:

* **Metal fill and density.** The GDS has fill cells in the rows but no metal fill, and the density rules
  were not checked. The block's parasitics were extracted without fill, so the chip should time the block
  again once fill is in.
* **The kit's extra DRC rules.** They run on one core and take over an hour at this die size, so the block's
  sign-off left them out. In the whole sign-off runs E to G the memories were the kit's black boxes for
  DRC and LVS, and run I used the same deck settings and GDS merge.
* **Antennas across the boundary.** The block's antenna check covers the wires inside it. A chip wire into
  an input pin ends on the gate of a port buffer or delay cell inside the block. If the abstract carries no
  antenna gate area for the pins, the chip's router cannot see that gate, and the chip should add a diode
  beside each input pin or check the merged GDS. The kit's antenna deck alone can miss such nets on a merged
  GDS, because it credits a driver that only a higher metal joins.
* **Current density and dynamic drop.** Sign-off judges static drop only.
* **Timing in the chip.** The block was timed with coincident ``clk_core`` and ``clk_axi`` pins, ideal scan
  clock offsets, ``sg13g2_buf_4`` drivers and 20 fF loads. The chip's timing with the views above must show
  that its clocks, drivers and loads stay within these.

Sign-off of run I also ends OPEN. Its comparison of the final netlist with the RTL finds 182 sequencer
registers whose next state differs, and the cause is not found. The project's equivalence check proves the
placed netlist equal to the RTL, and the bench passes on the RTL and on both netlists.
