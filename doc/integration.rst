Integration notes
=================

The etu is placed in the chip as one hard block of 2,380.32 x 1,598.94 um with its origin at the lower
left corner. Its core sits 10.08 um inside the west and east edges and 11.34 um inside the north and south
edges. Signal pins lie on all four edges, and supply enters at ten TopMetal2 taps on the north and south
edges. Signals use Metal1 to Metal5 and the supply grid has straps on TopMetal1 and TopMetal2 across the
whole block, so the chip cannot route over it. The block runs on two related functional clocks and four
scan clocks, and its ten SRAM macros are tested by a memory BIST that the host starts over AXI.

These notes give what the chip needs at the boundary. The interface specification remains the reference for
the ports' function and the registers.

Releases 4.0 and 4.1 are base-layer revisions on release 3.0's footprint. The outline, every pin's position,
layer and shape, and the ten supply taps are release 3.0's at both levels, which the footprint check holds the
abstract to (``make check-views-footprint``), so a chip built around release 3.0's, 3.1's or 4.0's abstract
takes release 4.1's views unchanged. Cells, placement, clock trees and wires are new. What the chip and its
software see:

=========================  =====  ==================================================================
Item                       Bits   Releases 4.0 and 4.1
=========================  =====  ==================================================================
``ID`` (0x0000)            [7:0]  layout revision 0x04 in release 4.1 (0x03 in release 4.0, 0x02 in
                                  release 3.1), so ``ID`` reads 0x45545504
table RAM window           \-     since release 4.1 a host access is answered within 14 core cycles
                                  of its accepting edge (12 for a write), whatever the threads run;
                                  a table load of a thread can then be blocked for one slot
resets                     \-     since release 4.1 each reset can assert with the AXI master in
                                  mid-transfer (see Resets)
``SCD_STATUS`` (0x0A10)    [7:4]  ``scd_in[3:0]`` as the port register sampled it at edge 1, since
                                  release 3.1
host writes                \-     every write takes effect at the edge that the interface
                                  specification's section on host writes and events gives, and a
                                  W1C clear in the cycle of a set leaves the flag set. Until release
                                  3.1 ``CAP_CTRL``, the ``CAP_STATUS``, ``CMP_STATUS``, ``SEQ_STATUS``
                                  and ``SEQ_IRQ`` clears, ``CMP_CTRL``, ``CMP_COMMAND``, ``SEQ_CTRL``,
                                  ``SEQ_PC`` and ``TB_TIME`` acted one core edge later. Reads of
                                  the capture, compare and sequencer units answer one core cycle
                                  sooner.
compare outputs            \-     a match sets the channel's level at the end of its cycle and
                                  ``cmp_out`` follows at the next edge through the port register,
                                  one core cycle later than in release 3.1 for the same target;
                                  the short-circuit force still reaches ``cmp_out`` at edge 5
clock pins                 \-     each clock input drives one ``sg13g2_buf_8`` placed at its pin,
                                  so the pin's load is one cell input (about 0.010 pF)
=========================  =====  ==================================================================

The figures of the sections below come from run BD, ``make signoff`` from a clean clone of 656a086, the
layout of release 3.0, except where a section names a later run. Release 4.1's own sign-off figures are in
the README's targets table and the record "Release 4.1, the table RAM wait and the reset crossings", and
release 4.0's in the record "Release 4.0, the host-write rows met at both levels"; their insertion delay, port
timing and drop moved by the amounts given there, and the clock pin load is in the section on the timing
models below. The figures are read from the sign-off report, from the project's own
checks and the flow's reports on the layout, and from its final DEF.

Release 3.0 gives the block a smaller outline, 4.6% less area than release 2.0's 2,432.64 x 1,640.52 um, on the
same RTL, constraints, clocks and budgets. Every signal pin moved with the outline, the north and south pins now
sit at whole-track pitches, and two supply taps moved. The func drop is now also measured over the workload's
window, where all sixteen threads inject.

Pins
----

Each data port has a port register at its pin. The pins were placed with the floorplan and sit at the die
edge. Positions are the pin centres.

=====  ======  =============================================================  ======================  =========
Edge   Layer   Ports in order                                                 First and last, um      Pitch, um
=====  ======  =============================================================  ======================  =========
west   Metal3  ``cap_in[0..15]``, ``scd_in[0..3]``, from north to south       y = 1,509.90 to 89.46   74.76
east   Metal3  ``cmp_out[0..15]``, ``trig_out[0..3]``, from north to south    as on the west edge     74.76
north  Metal4  the ``s_axi_*`` ports in the interface specification's order,  x = 941.76 to 1,460.16   4.32
               then ``irq``, from west to east
south  Metal4  ``scan_in[0..7]``, ``scan_out[0..7]``, ``scan_clk0``,          x = 1,092.96 to         8.64
               ``scan_clk1``, ``clk_axi``, ``rst_axi_n``, ``clk_core``,       1,308.96
               ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_clk2``,
               ``scan_clk3``, from west to east
=====  ======  =============================================================  ======================  =========

Pin shapes are 0.72 x 0.2 um on the west and east edges and 0.2 x 0.72 um on the north and south edges.
North and south pins lie on the 0.48 um track grid at one pitch of whole tracks (nine north, eighteen south),
where release 2.0's alternated between 3.84 and 4.32 um and between 8.16 and 8.64 um. Two supply taps lie over
signal pins: the middle north ``VDD`` tap over ``s_axi_wstrb[0]`` and ``s_axi_wstrb[1]``, and the middle south
``VSS`` tap over ``clk_axi``. The taps are on TopMetal2, so the chip reaches those pins on Metal4 beneath its
supply wires. The chip's clock generator and tester sit to the south, beside the clock and test pins.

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
In run BD the slowest data edge inside the block was 0.731 ns at the slow corner, and the slowest clock
edge at a register 80 ps at the typical corner.

Supply
------

The block's grid has Metal1 rails, vertical TopMetal1 straps (a ``VDD`` and ``VSS`` pair every 150 um,
reaching the north and south die edges), horizontal TopMetal2 straps inside the core and Metal5 straps over
the macros. ``VDDARRAY!`` of each macro is joined to ``VDD``. Supply enters only at the ten taps, each a
10 x 10 um TopMetal2 pad at the die edge over the end of a TopMetal1 strap of its net.

=====  =======================  ==================================================
Edge   Nets from west to east   Centre x, um
=====  =======================  ==================================================
north  VDD, VSS, VDD, VSS, VDD  422.58, 797.58, 1,172.58, 1,547.58, 1,922.58
south  VSS, VDD, VSS, VDD, VSS  347.58, 722.58, 1,247.58, 1,622.58, 1,997.58
=====  =======================  ==================================================

Tap centres are at y = 1,593.94 um on the north edge and y = 5.0 um on the south edge. The taps of an edge
are nominally at 1/6 to 5/6 of the width, and each takes the TopMetal1 strap of its net nearest to that
position, so it can lie up to 75 um from it. Against release 2.0, the east ``VDD`` tap of the north edge and
the west ``VDD`` tap of the south edge moved 150 um west, and the others kept their positions.

IR drop
~~~~~~~

The limit is 2% of the 1.20 V supply per rail at 1.25 times the heaviest load of each mode. Sign-off
measures the static drop at the simulated power itself, at the typical corner, with the ten taps as ideal
sources. Static drop scales with current, so the drop at 1.25 times is the measured figure times 1.25, and
the block's limit at the simulated power is 1.6%. The heaviest func load is all sixteen threads injecting at
3,500 rpm, which the workload does over its window, about a third of the run. Sign-off's own func figure
averages the whole run, so a third configuration measures power and drop over the window alone (``make
ir-window``). The shift load is all chains shifting a 50% toggle pattern with the macros idle. The func rows
are from the sign-off run itself, the shift rows from its second configuration and the window rows from its
third, all on the same layout.

The chip's grid drop from its supply to the taps adds to the block's drop. The last column is the share
of the 2% (24 mV) left to the chip's grid at 1.25 times the block's load. Currents are the power over
1.20 V.

============  ==========  ====  ===================  ==============  =================  ===================
Mode          Power, mW   Rail  Drop at simulated    Drop at 1.25 x  Current at 1.25 x  Left to chip
                                power                                                   at 1.25 x
============  ==========  ====  ===================  ==============  =================  ===================
func          68.7        VDD   0.62% (7.42 mV)      0.77%           72 mA              1.23% (14.7 mV)
func          68.7        VSS   0.59% (7.09 mV)      0.74%           72 mA              1.26% (15.1 mV)
func, window  88.3        VDD   0.75% (9.04 mV)      0.94%           92 mA              1.06% (12.7 mV)
func, window  88.3        VSS   0.69% (8.23 mV)      0.86%           92 mA              1.14% (13.7 mV)
shift         40.6        VDD   0.47% (5.69 mV)      0.59%           42 mA              1.41% (16.9 mV)
shift         40.6        VSS   0.34% (4.13 mV)      0.43%           42 mA              1.57% (18.8 mV)
============  ==========  ====  ===================  ==============  =================  ===================

The window binds, so the chip's grid may drop no more than the last column of the window rows from its supply
to the block's taps while the block draws its func current over the window. How that current divides among the
five taps of a rail was not recorded. The func maps of the views are drawn from the window run, and the maps
show the lowest drop at the taps. Over the window the worst ``VDD`` drop lies at (743.5, 454.0) um, in sequencer
1's macro row east of its program RAM, and the worst ``VSS`` drop at (1,648.7, 1,039.9) um, in sequencer 0's
macro row west of its data RAM. Over the whole run the worst ``VSS`` drop is at the same place and the worst
``VDD`` drop at (740.6, 1,013.2) um, in sequencer 0's macro row east of its program RAM. In shift both rails
drop most at the east edge of the compare band, at (2,367.3, 673.3) um for ``VDD`` and (2,361.1, 692.0) um for
``VSS``.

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
output on run BD's layout.

============================  ========  ========  ================================================================
Crossing                      Slow, ns  Fast, ns  Binding endpoint, slow and fast
============================  ========  ========  ================================================================
``clk_core`` to ``clk_axi``   +0.437    +0.141    ``u_host.request_valid`` and ``u_host.request_address[11]``
``clk_axi`` to ``clk_core``   +0.439    +0.152    ``u_host.response_data[10]`` and ``u_host.bus_write_data[22]``
============================  ========  ========  ================================================================

A late ``clk_axi`` pin takes its offset off the first row and a late ``clk_core`` pin off the second. Every
binding path ends on the scan data pin (``SCD``) of a host flop, which func timing checks as well. The
same target puts the block's worst func hold at +0.101 ns at the fast corner, where sign-off reports
+0.083 ns, so the flow's extraction reads hold about 0.018 ns better than sign-off. Sign-off does not report
the crossings apart. The offset between the two pins must therefore stay well below 0.12 ns either way, the
smaller fast-corner slack less that difference.

Insertion delay
~~~~~~~~~~~~~~~

The chip's tree should treat each clock pin as a sink with the block's mean insertion delay, since the port
budgets count from the mean arrival. The first two rows are sign-off's mean arrivals. The others are the
own clock check's, from late arrivals. In func, in ns:

===================================================  ======  =======  ======
Figure                                               Slow    Typical  Fast
===================================================  ======  =======  ======
``clk_core``, mean                                   2.043   1.283    0.849
``clk_axi``, mean                                    2.081   1.303    0.866
``clk_core``, latest at any register or macro        2.249   \-       0.885
clock pin (limit 3.0)
``clk_core``, mean at the host's flops               2.103   \-       0.847
``clk_axi``, mean at its flops                       2.167   \-       0.881
``clk_axi`` less ``clk_core`` at the host            +0.064  \-       +0.034
(limit 0.2)
===================================================  ======  =======  ======

In sign-off no port register lies more than 0.125 ns from its clock's mean in func, and its clock latency
figure is 2.156 ns, the mean arrival of ``scan_clk0`` at the slow corner. The flow's clock report gives the
four group trees, which all carry ``clk_core`` in func, mean late arrivals of 2.066 to 2.093 ns (slow) and
0.812 to 0.838 ns (fast). Its skews, up to 0.909 and 0.349 ns, count each clock gate as a sink, which the
tree reaches ahead of the flops behind it. The ``clk_axi`` tree of 169 sinks has means of 2.162 and
0.881 ns and skews of 0.092 and 0.014 ns. By the mean of early and late arrival the same report puts
``clk_axi`` 0.058 ns (slow) and 0.032 ns (fast) after ``clk_core`` at the host. The trees aim at 0.12 ns
edges at the registers.

Scan clocks
~~~~~~~~~~~

Each shift group has its own scan clock pin, which a mux at the tree root selects while ``test_mode`` is 1.
All four run at 40 ns (25 MHz). Group g rises at 10g ns and falls 5 ns later in shift and 20 ns later in
the capture cycle.

The 10 ns offsets give each functional path between groups more time than it has in func, and keep a short
path between groups independent of how closely the tester's channels agree. Sign-off times the offsets as
exact, with 1.2 ns setup and 0.05 ns hold uncertainty. The worst setup path in shift and capture at the
slow corner runs from the table RAM's read data into its collar, with +0.867 ns. Sign-off names only the
worst path of each mode and corner, so every path between groups has at least that slack, and a mismatch
between the chip's four scan clock paths comes off it. Hold is +0.084 ns in both shift and capture at the fast
corner, on the same path from a host request strobe flop into the scan data pin of a host write data flop. The
rising edge reaches each group's flops within these windows, measured in shift and given less the group's
offset, in ns:

=====  ==============  ==============  ==========  ==========
Group  Slow            Fast            Skew, slow  Skew, fast
=====  ==============  ==============  ==========  ==========
0      1.873 to 2.294  0.753 to 0.906  0.219       0.073
1      1.715 to 2.102  0.691 to 0.849  0.200       0.084
2      1.724 to 2.086  0.691 to 0.835  0.174       0.070
3      1.595 to 1.941  0.638 to 0.791  0.173       0.085
=====  ==============  ==============  ==========  ==========

Group 0 also holds the ``clk_axi`` flops, which in release 1.0 (run R) came 0.33 ns after the rest of the
group in shift. In run BD group 0 has the largest skew of the four at the slow corner and group 3 at the fast
one. The skew limit within a group is 0.6 ns. The closest edges of different groups are group 0's fall and
group 1's rise, 4.467 ns apart at the slow corner and 4.785 ns at the fast one, against a limit of 2 ns.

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

Each reset can assert at any time, with the AXI master in mid-transfer. The AXI outputs change only at
``clk_axi`` edges under a core reset, and every handshake that the master sees is answered, with SLVERR when
the core was in reset (the interface specification, Clocks and resets). Since release 4.1 the chip no longer
needs to hold ``rst_core_n`` high while the master is busy. In the test modes both reset pins bypass the
synchronizers and reach the flops' clears directly, and the flops with a synchronous reset clear only at a scan
clock edge, so a reset pulsed without a clock leaves them as they were. After test mode, the chip must reset
both domains in functional mode, with both clocks running for at least two edges each while the pins are low,
before the host uses the block.

Test
----

Scan chains
~~~~~~~~~~~

Every flop is a scan flop in one of eight chains, two per shift group. The groups were cut by location from
north to south, so group 0 is the northmost and holds the host band and all ``clk_axi`` flops. Group g
shifts on the rising edge of ``scan_clk<g>`` and holds chains 2g (its west half) and 2g + 1 (its east
half). A chain runs from ``scan_in[c]`` to ``scan_out[c]``, and clock gates open on ``scan_en``. Chain 1
holds 1,580 flops and every other chain 1,579, so the chains hold all 12,633 scan flops of the layout. The
101 spare flops are on no chain. The netlist's shift check saw each chain return its pattern after exactly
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
3. Wait 10,252 core cycles (85.4 us) from edge 2 of the accepted start for ``BIST_STATUS.done`` (0x0208, bit 1), by polling or with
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
``make views`` builds it alone. Like all build outputs it is not committed. Run BD's set holds these files:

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
``ir_func_VDD.png``     the ``VDD`` drop map in func, over the workload's window
``ir_func_VSS.png``     the ``VSS`` drop map in func, over the workload's window
``ir_shift_VDD.png``    the ``VDD`` drop map in shift
``ir_shift_VSS.png``    the ``VSS`` drop map in shift
``NOTES.txt``           a short text version of these notes
``MANIFEST.txt``        the commit the views were built from and the SHA-256 checksum of every other
                        file
======================  ============================================================================

The layout also carries 1,414 spare cells in 101 clusters for a later fix in the metal layers. They are in
the netlists and the GDS like any other cell, with their inputs tied low, their outputs open and the spare
flops' clock pins on the tree. The flow lists each spare with its kind, band and position in
``build/layout/spares.rpt``, which is not part of the hand-off set.

Clock pin load of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing model lumps each clock input net's load at the pin. Since release 4.0 each clock input drives one
``sg13g2_buf_8`` placed at its pin, so that load is one cell input and a short wire, and a chip that drives the
clock pins through its own tree sees what the model describes. ``make clock-pin-load`` times every data port
through the model and through the block's netlist and parasitics, once with ideal clock pins and once with each
clock pin driven by ``sg13g2_buf_8``, at the slow and fast corners, and fails when a port slack of the model lies
more than 0.020 ns from the block's. The figures are from runs CU and CV (release 4.1's layouts), over 97 inputs
and 70 outputs:

==================================  ===============  ===============  ===============  ===============
Figure                              etu, slow        etu, fast        etu_queue2,      etu_queue2,
                                                                      slow             fast
==================================  ===============  ===============  ===============  ===============
``clk_core`` pin load, pF           0.0107           0.0113           0.0106           0.0113
``clk_axi`` pin load, pF            0.0111           0.0116           0.0103           0.0111
largest model less block, ps        15.2             9.4              10.5             6.7
largest change, ideal to driven     0.4              0.2              0.3              0.3
pins, ps
==================================  ===============  ===============  ===============  ===============

Until release 3.1 the clock pins fed their muxes directly, the models lumped 0.124 pF at ``clk_core``, and a
driven pin moved the port slacks by up to 21.4 ps at the slow corner, over the 0.020 ns tolerance. The chip can
now time the block through its models with driven clock pins and no allowance. At release 4.1 the largest
difference of a model from the block is 15.2 ps, on an input's setup and hold at etu's slow corner (3.3 ps at
release 4.0). It is the same with ideal and driven clock pins, so it does not come from the pin load, and it
lies within the tolerance.

The derivative ``etu_queue2``
-----------------------------

``etu_queue2`` is placed like the etu but has an outline of its own, 2,427.84 x 1,629.18 um with the core
10.08 um inside the west and east edges and 11.34 um inside the north and south edges. Its ports, their
edges, order, layers and budgets, the clocks, resets, modes and the test protocol are the etu's, and its
views carry its own name (``etu_queue2.gds``, ``etu_queue2.lef`` and so on, in ``build/etu_queue2/views``),
so both can sit in one library. The figures below come from run BE, ``make signoff`` from a clean clone of
656a086, the derivative's layout of release 3.0, which passed sign-off and every own check and view
check.

==============================================  ======================================================
Item                                            etu_queue2
==============================================  ======================================================
west and east pins                              y = 1,540.98 to 88.62 um, 76.44 um apart
north pins                                      x = 922.08 to 1,440.48 um, 4.32 um apart
south pins                                      x = 1,073.28 to 1,289.28 um, 8.64 um apart
north taps (VDD, VSS, VDD, VSS, VDD)            x = 422.58, 797.58, 1,172.58, 1,547.58, 2,072.58 um,
                                                at y = 1,624.18 um
south taps (VSS, VDD, VSS, VDD, VSS)            x = 347.58, 872.58, 1,247.58, 1,622.58, 1,997.58 um,
                                                at y = 5.0 um
taps over signal pins                           middle north ``VDD`` over ``s_axi_wvalid``,
                                                ``s_axi_wready`` and ``s_axi_bresp[0]``, middle south
                                                ``VSS`` over ``clk_core``
drop, func at 68.8 mW                           0.63% (VDD), 0.58% (VSS)
drop, func over the window at 88.5 mW           0.78% (VDD), 0.69% (VSS)
drop, shift at 43.0 mW                          0.44% (VDD), 0.40% (VSS)
left to the chip at 1.25 x the window load      1.03% (12.4 mV, VDD), 1.14% (13.7 mV, VSS)
``clk_core`` and ``clk_axi`` mean, slow / fast  1.868 / 0.781 and 1.937 / 0.845 ns (sign-off)
``clk_core`` mean insertion, slow / fast        1.918 / 0.764 ns (own check)
``clk_axi`` less ``clk_core`` at the host       +0.006 / +0.066 ns (limit 0.2)
crossing hold, ``clk_core`` to ``clk_axi``      +0.453 ns slow, +0.102 ns fast
crossing hold, ``clk_axi`` to ``clk_core``      +0.304 ns slow, +0.160 ns fast
scan chains                                     8 of 1,695 or 1,696 flops
spare cells                                     1,470 in 105 clusters
==============================================  ======================================================

Against release 2.0 the east ``VSS`` tap of each edge moved 150 um west, and the others kept their positions.
The crossing rows are ``make LEVEL=etu_queue2 crossing-table`` on run BE's layout. The same target puts the
derivative's worst func hold at +0.099 ns at the fast corner, where sign-off reports +0.083 ns, so the offset
between its ``clk_core`` and ``clk_axi`` pins must stay well below 0.09 ns, tighter than at the etu.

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
  that its clocks, drivers and loads stay within these. Through the timing models a driven clock pin now
  moves no port slack by more than 3.3 ps against the block's own timing (see Clock pin load of the timing
  models).
