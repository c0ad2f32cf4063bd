Engine timer unit: plan
=======================

The engine timer unit (ETU) sits between the chip's analog front end and the injector gate
drivers of a truck-powertrain microcontroller. Sixteen capture channels on the west edge filter
sensor and current-comparator edges and stamp each one with 24-bit time and angle. An angle unit
times a 60-2 crank wheel and interpolates each tooth into 256 ticks. Two barrel sequencers, each
running eight RV32I threads, run the injection programs. An event router carries one
time-and-angle word per cycle between capture channels, threads and sixteen compare channels on
the east edge, which drive the injector outputs and the converter triggers. A host reaches every
register and memory over AXI4-Lite on the north edge. Clocks, resets and the scan tester enter
on the south edge.

The block is built on IHP SG13G2 at 120 MHz, about 60,000 synthesized cells (about 72,500 placed,
with the clock tree and repair) and ten SRAM macros, and
is implemented flat as one level ``etu`` with top module ``etu``. The ports and registers are
specified in the interface specification. This note gives the structure behind them, the
floorplan and the clocking, and the budgets they rest on.

Units
-----

The first two count columns are the first estimates. The last two are counted in the synthesized
netlist at ``COMPARE_QUEUE_DEPTH = 1`` by ``scripts/unit_counts.py``, which gives each unnamed gate the
unit of the cells it drives. The sequencer figures include the macro wrappers and collars of that
sequencer.

===================  ============================  =====================================  =========  =========  =========  =========
Unit                 Instance                      Function                               Cells      Flops      Cells      Flops
                                                                                          (est.)     (est.)     (synth.)   (synth.)
===================  ============================  =====================================  =========  =========  =========  =========
Capture              ``u_capture``                 16 channels: port register, filter,    3,900      2,000      12,127     2,927
                                                   edge select, stamps, event source
Angle unit           ``u_angle``                   60-2 wheel, tooth periods, gap,        2,500      400        2,123      424
                                                   tooth history, ticks, pause, catch-up
Time base            ``u_time_base``               24-bit time, 8-bit prescaler           150        40         302        75
Sequencer            ``u_seq0``, ``u_seq1``        barrel RV32I, 8 threads, mailboxes,    2 x 6,000  2 x 1,400  9,699 +    2 x 2,527
                                                   send slots, counters                                         9,627
Event router         ``u_router``                  one word per cycle, credits per        2,500      300        7,513      433
                                                   destination
Compare              ``u_compare``                 16 channels: queue, active word,       8,000      3,000      12,867     2,732
                                                   match, outputs and triggers
Shutdown path        ``u_shutdown``                ``scd_in`` to every compare output     200        60         565        158
Host                 ``u_host``                    AXI4-Lite slave, register bus, irq     1,500      250        1,175      348
Test                 ``u_test``                    MBIST controller, test registers       1,500      350        937        249
Table access         ``u_table_access``            host use of the table RAM's idle port  (host)     (host)     378        148
Table and tooth RAM  ``u_table_ram``,              macro wrappers and MBIST collars       (test)     (test)     194        79
                     ``u_tooth_ram``
Clock and reset      ``u_clock_reset``             group clock muxes, reset               50         8          16         6
                                                   synchronizers with test bypass
Not assigned                                       ties and port logic with no unit                             983        0
Total                                                                                     32,300     9,200      58,506     12,633
===================  ============================  =====================================  =========  =========  =========  =========

The compare queue depth
(``COMPARE_QUEUE_DEPTH``, 1 to 3, planned 2) was to be set at the first synthesis to come nearest
33,000 placed cells. The first synthesis counted 59,292 cells at depth 1, 63,950 at depth 2 and
68,448 at depth 3, since one queue entry across the sixteen channels costs about 4,600 cells rather
than 1,700, and the capture and compare channels hold more registers than estimated. Depth 1 comes
nearest, so the block is built with ``COMPARE_QUEUE_DEPTH = 1``, and the planned size is corrected to
about 60,000 synthesized cells with no function cut. The record of that synthesis is kept with the
runs. Hold repair into the macros is expected to add 1,000 to 1,900 delay cells on top.

Memories
--------

=======================================  ================================  ==============================
Instance                                 Macro                             Use
=======================================  ================================  ==============================
``u_seq0.u_program_ram``, ``u_seq1...``  RM_IHPSG13_1P_512x32_c2_bm_bist   512 instructions, 8 threads
``u_seq0.u_data_ram``, ``u_seq1...``     RM_IHPSG13_1P_256x32_c2_bm_bist   1 KiB of data, 8 threads
``u_seq*.u_register_ram_a``, ``_b``      RM_IHPSG13_2P_256x32_c2_bm_bist   thread registers {thread, rs},
                                                                           one copy per read operand
``u_table_ram``                          RM_IHPSG13_2P_512x32_c2_bm_bist   injection tables, port A for
                                                                           sequencer 0, B for 1
``u_tooth_ram``                          RM_IHPSG13_1P_256x32_c2_bm_bist   two revolutions of tooth
                                                                           periods (120 entries)
=======================================  ================================  ==============================

Each macro sits behind a wrapper (``etu_sram_1p_512x32``, ``etu_sram_1p_256x32``,
``etu_sram_2p_256x32``, ``etu_sram_2p_512x32``) that ties the delay inputs to 1, runs the BIST
port on the functional clock, holds the macro idle while ``test_mode`` is 1 and contains the
MBIST collar. At the slow corner the clock-to-output is 6.4 to 6.6 ns for the 512x32 macros and
5.1 to 5.3 ns for the others, against 8.333 ns, so every read is captured in a flop at the
macro's pins with no logic in between. Input hold on data and mask pins is about 1.0 ns at the
slow corner and 0.4 ns at the fast corner, more than a flop's clock-to-output. The macros stay
on the balanced tree and their hold is closed with delay cells on the flop-driven inputs, about
1,000 to 1,900 pins or 2 to 3.6% of the cell area, inside the 8% hold-buffer limit.

The table RAM is the two-port macro because both sequencers can read it in every cycle. The host
takes whichever port has no sequencer access, and after 7 cycles without one takes port A and
blocks the sequencers' table loads of that cycle, so that every host access is answered within a
bound. Both register copies take the same write on port A
in stage W and serve rs1 and rs2 on port B. A thread writes only its own entries, and no other
thread reads them in that cycle, so the two ports never meet on one address.

Sequencer
---------

Eight threads issue in strict rotation, one slot per cycle, and one instruction of each thread
is in flight. The pipeline therefore needs no forwarding and no interlock.

=====  ===============================================================
Stage  Work
=====  ===============================================================
F      program counter of the slot's thread to the program RAM
I      program RAM read, instruction flop at the macro
D      decode, register addresses to both register copies
R      register RAM read, operand flops at the macros
X      ALU, branch, load and store address, next program counter
M      data RAM, table RAM or mailbox access issued
A      data or table RAM read, flop at the macro
W      load alignment, write to both register copies
=====  ===============================================================

A thread's next instruction reads its registers three cycles after the previous one wrote them.
An instruction that cannot complete (a send to a full slot, a blocking mailbox read of an empty
mailbox) does not retire and issues again in the thread's next slot. The sequencer section
below gives the details.

Event router
------------

The router is a push network with credits. Each source keeps its word in an output register
until it is granted. The central arbiter in the middle band keeps a credit count for each
destination, equal to the room there (the compare queue depth, or one mailbox entry), and grants
one source per cycle. A grant spends the credit at once and the destination returns it when it
frees the entry. A source granted in one cycle is not eligible in the next, because its request
is still visible until the grant reaches it. In every cycle a count moves by the credit returned
less the credit spent, so a grant and a return for one destination in the same cycle leave it
unchanged. A compare channel that frees several entries at once (a flush) owes them and returns
them one a cycle.

====  ===================================================================
Edge  Where the word is
====  ===================================================================
1     loaded into the source's output register
2     grant registered at the central arbiter
3     word in the group register near its sources (capture group in the
      west, one group for each sequencer)
4     word in the destination's input register
====  ===================================================================

The hops from edge 2 to 3 and from 3 to 4 are up to 2.3 mm long and get repeaters in the side
bands as well as the middle band. The credit protocol was model-checked before the router's RTL
was written. The router section below gives the models and what they found.

Short-circuit path
------------------

``scd_in[3:0]`` are sampled by port registers on the west edge at edge 1. Each input has a
16-bit mask of the outputs it shuts down. Two stage registers carry the masked request across the
middle band, a third register for each group of four channels fans it out in the east band, and
the output port registers force the masked outputs to their safe level at edge 5. The forced
level holds until the host releases it. The path has no glitch filter.

Clocks, resets and modes
------------------------

================================  ==========================================  ===============
Clock                             Period                                      Modes
================================  ==========================================  ===============
``clk_core``                      8.333 ns                                    func
``clk_axi``                       16.666 ns, rising with every other          func
                                  ``clk_core`` rising edge at the port
``scan_clk0`` to ``scan_clk3``    40 ns                                       shift, capture
================================  ==========================================  ===============

``clk_axi`` is a second input because the chip's clock generator owns the 60 MHz bus clock. Both
clocks are created from zero in the constraints, so the crossings between them are timed as
synchronous paths, and the clock tree builds both to the same insertion delay at the host band
within 0.2 ns. The core side of the host bridge samples a ``clk_axi`` toggle flop to know the
AXI phase, takes each host request exactly once, and holds each response until the next
``clk_axi`` edge.

=======  =============  ===========  ===================================================
Mode     ``test_mode``  ``scan_en``  Scan clock waveforms
=======  =============  ===========  ===================================================
func     0              0            none
shift    1              1            group g rises at 10g ns and falls at 10g + 5 ns
capture  1              input        group g rises at 10g ns and falls at 10g + 20 ns
=======  =============  ===========  ===================================================

The scan flops' and clock gates' data checks do not depend on the scan enable, so the timer
also times functional paths between groups in shift. Spacing the four groups 10 ns apart gives
every such path at least 10 ns, more than the 8.333 ns it meets in func, and puts each edge 5 ns
from its neighbours. Capture uses the same 10 ns spacing, so a short path between two groups
never depends on four tester channels arriving within the 50 ps hold uncertainty. The tester
and the pattern generator model the four captures in sequence, group 0 first. Each group's
clock comes from a clock mux at the tree root (``clk_core`` or ``scan_clk<g>``), and one more
mux serves the ``clk_axi`` flops, which all belong to one group. Each of the six clock inputs
drives one buffer placed next to its pin, so that the chip's clock tree sees one cell input at
every clock pin, and the timing models can lump that load without error. The buffers feed the
muxes, which the tree builder places among their flops.

``rst_core_n`` and ``rst_axi_n`` are asserted asynchronously and released through two-flop
synchronizers (``etu_reset_sync``) in their own domains. Every flop that the other domain
samples (host request, core response, core-ready flag, interrupt) is reset synchronously from a
second output of the synchronizer, which asserts and releases on its own clock edge, and the other
side acts only on a valid sampled at an edge. The data bits of those transfers have no reset.
Because an asynchronous clear changes a flop in mid-cycle, every flop in the input cone of such a
flop also takes the synchronous reset or none (the units' answers among them), and no flop is
cleared asynchronously by the other domain's reset. A flop of that cone may take a torn value at
the first edge after the assertion, and the synchronous reset clears it and what it feeds at the
next edge, before the other domain can sample it. This rests on the synchronizer's third flop
seeing each clear no later than the flops it reaches, since every clear is driven from its second
flop through the reset tree. In test modes the reset pins bypass the synchronizers.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

* A reset of the host domain alone abandons the transaction in progress without a response. A
  request that was accepted, or whose ready signals were high when the reset asserted, reaches
  the core whole and completes there, and its response is discarded. After the
  host domain leaves reset the ready signals stay low until the core reports that no earlier
  request is in progress, so an old response never answers a new request. Every core register
  and memory keeps its value.
* A reset of the core domain alone returns all core state to reset and drives the compare outputs
  and triggers low. The AXI ready signals change only at ``clk_axi`` edges: an offer made at the
  first edge after the assertion still completes, and from the second edge on the ready signals
  stay low until the core has left reset. A transaction waiting for its response gets the unit's
  answer if it reaches the AXI side at the first edge, and SLVERR otherwise. A transfer accepted
  from the assertion on completes with SLVERR, and the core takes no request until it runs again.
* No transfer reaches logic in reset.

Transitions
-----------

Every net has a maximum transition in all three modes, set in the constraints, so that the layout repairs
to it and sign-off checks it. Release 1.0 had none. The worst func path of its run R carried data edges of
0.71 to 1.01 ns, and the slow edge raised the capture flop's setup time to 0.547 ns at the slow corner.

=============  =========  ====================================================================
Nets           Limit      Derivation
=============  =========  ====================================================================
data           0.75 ns    a tenth of the 8.333 ns core period is 0.833 ns, less a tenth of that
                          for the difference between the flow's extraction and sign-off's
clock          0.25 ns    sign-off allows 150 ps at the registers' clock pins at the typical
                          corner, and an edge at the slow corner is about 1.5 times its typical
                          one (the kit's ``sg13g2_buf_8`` tables), so about 0.23 ns there,
                          rounded to 3% of the core period
memory inputs  0.595 ns   the macros' own Liberty limit
=============  =========  ====================================================================

* The data limit holds in every mode and at every corner, on ports as well. At the slow corner a scan
  flop's setup time grows by about 0.03 ns for each 0.1 ns of data edge up to 0.5 ns and half that
  beyond, so an edge at the limit costs about 0.2 ns of setup against a sharp one.
* The clock limit holds on every net of the clock trees, from the clock and scan clock pins through the
  group muxes to the registers. The registers' clock pins themselves are bound more tightly by sign-off,
  and the tree builder aims at 0.12 ns there. The libraries' own pace of 84 ps put three levels of
  buffers behind each clock gate and cost shift power over its bound (see Power).
* The constraints can put a limit on clocks, ports and the whole design only, so the memory inputs keep
  their Liberty limit, which is tighter than the data limit and which sign-off checks as well.
* The repairs hold a margin under each limit: 10% at placement, where wires are estimated, 5% from the
  tree to global routing and 3% in the ECO on the extracted wires.
* The timing model of the views carries the data limit on every pin. It has no place for the clock limit.

Floorplan
---------

The outline is fixed for each release, since the chip top places the block by it. Release 3.0 derives it
from release 2.0's scan-inserted netlist (commit c75940f), at 53% utilization counting standard cells and
macros over the core, as a 1.5:1 rectangle with the long side east-west. That netlist holds 1,124,356 um2 of
cells with scan flops and 843,622 um2 of macros (the own utilization check of run AT), so the core needs
1,967,978 / 0.53 = 3.713 mm2, or 2,360.0 x 1,573.4 um. The width is rounded up to the site grid (2,360.16 um,
4,917 sites) and the height to whole rows (1,576.26 um, 417 rows), so the core is 1.497:1 at 52.90%. A margin
of 10 um, rounded up to the site and row grid, gives the die.

===========  ========================================  ===========
Outline      Corners (um)                              Area
===========  ========================================  ===========
Die          (0, 0) to (2,380.32, 1,598.94)            3.806 mm2
Core         (10.08, 11.34) to (2,370.24, 1,587.60)    3.720 mm2
===========  ========================================  ===========

The die stays under the release's goal of 3.82 mm2 and the specification's 4.0 mm2. Releases 1.0 to 2.0 used
an outline of 2,432.64 x 1,640.52 um (3.991 mm2), derived from the first scan netlist of release 1.0 at 52.7%.
The clock gates of release 2.0 took 7% of the cell area out of that netlist, which left the old outline at
50.4%. The floorplan stage takes the outline as a setting and fails when the bands no longer fit in it at the
band density. The first estimate, about 860,000 um2 of cells and 844,000 um2 of macros, had given a core near
2,200 x 1,465 um.

::

                          north: AXI pins at the centre
     +--------+------------------------------------------------+--------+
     |        | host band: AXI slave, register bus         79  |        |
     |        | R0a, pins S  | spine 240 | R0b, pins S    140  |        |
     | west   | seq0 logic band                           193  | east   |
     | 280    |  ..  P0, pins N  ..  gap  ..  D0, pins N  193  | 259    |
     | capture| J 685x220, pins S     T 417x119, pins S        | compare|
     | scd_in | router centre, table ports, angle, shutdown 382| trig   |
     |        |  ..  P1, pins S  ..  gap  ..  D1, pins S  193  |        |
     |        | seq1 logic band                           193  |        |
     |        | R1a, pins N  | spine 240 | R1b, pins N    140  |        |
     |        | south band: clock root, group muxes        64  |        |
     +--------+------------------------------------------------+--------+
                     south: clocks, resets, scan pins

* Each sequencer's four macros face its logic band from both sides, so fetch, register read and
  data access stay within one band. The register copies sit side by side on the outer side. P and
  D sit on the inner side at the two ends of the middle column, with 947 um of the row open between
  their halos, which the band's logic uses and through which the router, table and host buses reach
  the middle band.
* The middle band holds J and T against its top edge with their pins down, the router centre,
  the table RAM's port logic and read flops, the angle unit under T and the shutdown stages.
* Capture channels line the west edge and compare channels the east edge in pin order. The host
  band reaches the side bands directly and the middle of the block through the spine.
* Macros keep a 20 um halo and sit on the placement grid. Placement blockages keep cells out of
  the spine and the crossing gaps. The halo keeps cells from a macro's edge, and two macros may abut
  where neither edge has pins: P0's south edge lies 1.44 um above J's north edge, since J stands
  against the top of the middle band and P0 fills its row, and both keep their pins on the far sides.
* Pins are on Metal3 on the west and east edges, and on Metal2 or Metal4 on the north and south
  edges. Signals are routed on Metal1 to Metal5.

Sizes that follow the core
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the outline and the spare counts are settings of a release. The floorplan stage derives every band from the
core and the netlist's unit areas, and the grid, pins and spare tiles follow from the bands. From the first
floorplans of release 3.0 (this commit's flow on release 2.0's netlists), against release 2.0's:

==========================  ==========  ==========  ==========  ==========  =========================================
Size (um)                   ``etu``     ``etu``     Derivative  Derivative  Rule
                            2.0         3.0         2.0         3.0
==========================  ==========  ==========  ==========  ==========  =========================================
west band width             273.60      280.32      268.32      275.04      unit area at 0.58 over the core height,
                                                                            plus the halo
east band width             252.96      259.20      332.16      340.32      as the west band
middle column               1,885.92    1,820.64    1,868.16    1,792.32    what the side bands leave
host band                   83.16       79.38       86.94       79.38       unit area at 0.70, then the height left
                                                                            over shared by the logic bands
register rows               139.86      139.86      139.86      139.86      macro height on whole rows
seq0 and seq1 bands         192.78      192.78      204.12      204.12      as the host band, less the open part of
                                                                            the P and D row
P and D rows                192.78      192.78      192.78      192.78      macro height on whole rows
middle band                 412.02      381.78      415.80      389.34      what the other bands leave
south band                  71.82       64.26       71.82       64.26       as the host band, at least 50
==========================  ==========  ==========  ==========  ==========  =========================================

* The side bands keep a density of 0.58. It was chosen in release 2.0 so that the channel bands keep release
  1.2's registers per area, since their clock gates took out the hold multiplexers but none of the wiring, and
  the bands routed without overflow at it. The bands hold the same units, so at the same density they hold the
  same wiring per area, and 0.58 still holds. The core is 2.6% (``etu``) and 2.5% (derivative) lower, so each
  side band widens by 6.2 to 8.2 um, and the middle column gives up 65.3 and 75.8 um.
* The logic bands of the middle column fill to 0.47 (host), 0.56 (sequencers) and 0.36 (middle band) in ``etu``,
  against 0.43, 0.53 and 0.31 in release 2.0, and to 0.48, 0.54 to 0.55 and 0.36 in the derivative. All stay
  under the band density of 0.70.
* The register pair (two 702.83 um macros and the 240 um spine) keeps 87.5 um to each side of the middle column
  (derivative 73.3 um), against 120.1 um before. The open part of the P and D row between the halos is 947.4 um
  (derivative 919.0 um), and the gap between J and T is 718.5 um (derivative 690.2 um).
* The spine stays 240 um and the table RAM's corner channel 20 um with its 80 um strip at half density, since
  they are sized by the nets that cross them, which have not changed. The halos stay 20 um.
* West and east pins are spread over the core height, so their pitch falls from 76.86 to 74.76 um (derivative
  78.12 to 76.44 um). North pins take a pitch of 4.32 um (121 pins over 518 um) and south pins 8.64 um (26
  pins over 216 um), centred on the middle column, so both groups fit the shorter edges with room. Both are
  whole numbers of the 0.48 um track pitch on which the pins' vertical layer lies, where the 4.2 and 8.4 um of
  release 2.0 alternated between 3.84 and 4.32 um, and 8.16 and 8.64 um, once snapped to the tracks. The west and
  east pitches are whole numbers of the 0.42 um horizontal tracks.
* The grid keeps its 150 um strap pitch. The core takes 31 TopMetal1 straps (32 before, derivative 32 and 33) and
  21 TopMetal2 straps (derivative 21 and 22), and Metal5 stays over the macros alone. The taps stay at sixths of
  the die's width, on the nearest strap of their net. The release 2.0 drops of ``etu`` were 0.64% (``VDD``) and
  0.58% (``VSS``) in func and 0.45% and 0.40% in shift, and the derivative's 0.59% and 0.61% and 0.48% and
  0.40%, against 1.6%. Each strap now serves about the same area, and the current per area rises by 4.9%
  (``etu``) and 5.1% (derivative) as the die shrinks, so we expect the drops to stay near release 2.0's.
* Those func drops were measured at the power averaged over the whole workload run, in which the threads
  inject for about a third of the time. The heaviest func load is the run's measured window, in which all
  sixteen threads inject, so from release 3.0 the func drop is also measured over that window alone (``make
  ir-window``), and the func drop maps are drawn from that run.
* The spare tiles follow the same rule on the new bands. ``etu`` takes 101 clusters (103 before): the middle band
  11 x 2 tiles and 18 clusters, and the south band 6 x 1 tiles and 6 clusters. The derivative takes 105 (111
  before): 14 in the west band, 18 in the east band, 11 in each sequencer band, 18 in the middle band and 6 in the
  south band.

Power grid and IR drop
----------------------

The grid has Metal1 rails, vertical TopMetal1 straps and horizontal TopMetal2 straps, with Metal5
straps over every macro to reach its Metal4 supply pins. ``VDDARRAY`` joins ``VDD``. Supply
enters at five ``VDD`` and five ``VSS`` TopMetal2 taps on the north and south edges. On the north
edge the ``VDD`` taps sit at 1/6, 3/6 and 5/6 of the width and the ``VSS`` taps at 2/6 and 4/6,
and the south edge takes the opposite pattern. The limit is 2% per rail at 1.25 times the
heaviest load of each mode. Static drop scales with current, so the limit is 1.6% at the
simulated power itself. The func load is all sixteen threads injecting at 3,500 rpm, and the
shift load is all chains shifting a 50% toggle pattern with the macros idle.

Power
-----

Sign-off measures power at the typical corner over the whole workload run of the testbench (program load,
wheel synchronization and the injection window), with the activity of every pin from that run on the final
netlist. ``scripts/power_breakdown.py`` sums a run's ``power/instances.tsv`` by unit with the unit rule of
``scripts/unit_counts.py``, splits each unit into flops, clock tree, logic and macros, counts the registers
behind a clock gate, and gives each macro port's enable and write rates from the same activity. Release 1.2
(runs AA and AB, commit 65525bb) reads:

================  =========  ============  =============================================
Group (mW)        ``etu``    Derivative    What it holds
================  =========  ============  =============================================
sequential        63.97      68.81         flops, almost all of it their clock pins
clock             25.26      27.34         tree buffers, inverters and the group muxes
macro             10.86      10.86         the ten SRAMs
combinational     1.23       1.19          logic
total             101.33     108.20
================  =========  ============  =============================================

==================  ======  ============  ==========  =========  =============
Unit (``etu``)      Total   Flops         Tree        Registers  Seldom loaded
==================  ======  ============  ==========  =========  =============
``u_capture``       20.49   15.02         5.33        2,927      2,923
``u_seq0``          23.37   12.74         5.24        2,527      2,495
``u_seq1``          23.40   12.75         5.26        2,527      2,495
``u_compare``       18.98   13.64         5.22        2,732      2,728
the rest            15.09   9.82          4.21        2,023      1,997
==================  ======  ============  ==========  =========  =============

No register is behind a clock gate. A flop costs 5.02 uW whatever its data does (63.97 mW over 12,736 flops,
spares included), because its clock pin switches on every edge, and the tree adds 1.98 uW for each sink. A
register counts as seldom loaded when its output moves in fewer than 5% of the core cycles, and 12,638 of the
12,736 do. The logic is nearly idle, so power follows the number of flops that see the clock, not what they
compute. The derivative's compare unit holds 3,660 flops and 25.44 mW. The memories are enabled only for the
accesses that their function needs: a fetch for each issue slot of a running thread (0.33 of the cycles over
the run, since the threads run for a third of it), a register read only for an instruction that reads that
operand (0.33 and 0.17), a write for each retiring result (0.19), and data and table accesses only for loads,
stores and host transfers (0.0004 and 0.03). None of the 10.86 mW is spent on a read that nobody uses.

Changes
~~~~~~~

The channels hold most of the seldom-loaded bits in a few wide registers, each with one load condition
already in the RTL. Each such register moves behind an ``etu_clock_gate`` whose enable is that condition,
and its hold multiplexer goes, since a gated register keeps its value without one. Registers of a few bits,
and the ones that load in most cycles (the glitch filter's count, the port and level flops), stay on the
free clock. The gate's test enable is ``scan_en``, so every gated flop shifts in shift mode, and capture sees
the functional enables.

A gated flop saves its 5.02 uW and about half of its share of the tree, since the leaf buffers behind a closed
gate stop too. A gate costs about two flops' clock power (10 uW), because its latch and output gate switch
with the clock. So a gated bit saves about 6.0 uW and a gate costs 10 uW.

=====  ======================================================  =============  =========  =========  ==========
Order  Change (breakdown line)                                 Bits           Gates      ``etu``    Derivative
                                                                                         (mW)       (mW)
=====  ======================================================  =============  =========  =========  ==========
1      Compare channels (``u_compare`` flops, 13.64 and 18.45  2,240 / 3,168  48 / 64    -13.0      -18.4
       mW): each queue entry on its push or move, the active
       word on its pop, the match time on a match
2      Capture channels (``u_capture`` flops, 15.02 mW): the   2,448          64         -14.1      -14.1
       stamps on an accepted edge, the event word and
       destination on a send, the control word and the filter
       length on their host writes
3      Sequencer mailboxes and send slots (``u_seq0`` and      2,624          64         -15.1      -15.1
       ``u_seq1`` flops): each thread's mailbox on a
       delivery, its send time and angle on their stores,
       its slot on a send
=====  ======================================================  =============  =========  =========  ==========

Where two figures are given, the first is ``etu``'s and the second the derivative's.

A capture channel gates 153 bits: the stamps (24 + 24 + 16), the event word and its destination (53 + 5), the
stored control fields (15) and the filter length (16). A compare channel gates 140 bits at depth 1 (one 58-bit
entry, the 58-bit active word and the 24-bit match time) and 198 at depth 2.

The release's bound is 10% at each level (91.2 mW for ``etu`` and 97.4 mW for the derivative). Changes 1 and 2
together are estimated at -27.1 mW (to about 74 mW) for ``etu`` and -32.5 mW (to about 76 mW) for the
derivative, so they are made first and measured. With no saving in the tree at all and 12 uW a gate, they would
still reach about 79 and 81 mW. Change 3 touches the sequencers, whose paths set the clock,
and is made only if the first two miss the bound.

Costs:

* Cells: one gate for each bank, and each gated bit loses its hold multiplexer, so the cell count and area
  go down (about 4,700 multiplexers for 112 gates in ``etu``).
* Timing: a gate's enable must reach its latch before the clock edge at the gate, which lies earlier in the tree
  than at the flops behind it by that leaf's own delay (0.2 to 0.4 ns), so an enable needs about 0.5 ns more
  than the multiplexer select it replaces. The enables are the load conditions of today's registers: the
  filter's accept, the router grant into a send, the delivery into a push, the queue's pop, the host's register
  write and the match compare. The grant crosses the router's hop of up to 2.3 mm from the middle band to the
  west band, and the match compare starts at the time stage of the compare band, so these two are the ones to
  watch. Sign-off times every gate's enable (the gating check), and the release record lists the worst enable
  paths. A bank whose enable cannot keep that margin gets an earlier enable that covers every load, with the
  late term left in its data multiplexer, or stays on the free clock. Data paths into the gated flops lose
  their multiplexer.
* Shift power: in shift every gate is open, so the gates' own clock power is added. At 25 MHz that is about
  2 uW a gate: 0.23 mW for ``etu``'s 112 gates and 0.27 mW for the derivative's 128, and 0.37 and 0.40 mW more
  with change 3. The shift bounds (41.2 and 43.5 mW) are release 1.2's shift power plus 2%, which leaves 0.8
  and 0.9 mW.
* Test: scan builds its groups from whole clock leaves and reconnects only gate and ungated flop clock pins, so
  each gate keeps its flops in one shift group. The chain flush, the MBIST and the four-state reset run on the
  final netlist, the equivalence check and the bench at both levels hold the change. The unit benches get a
  case for each gated bank, checking that it loads on its condition and holds otherwise.

Results
~~~~~~~

Changes 1 and 2 were made, with two changes to the layout that their first runs called for, and change 3 was
not needed. Release 2.0's sign-off runs, against release 1.2's (runs AA and AB), in mW:

==========================  ==========  ==========  ==========  ==========
Figure                      ``etu``     ``etu``     Derivative  Derivative
                            1.2         2.0         1.2         2.0
==========================  ==========  ==========  ==========  ==========
func power (bound)          101.33      69.26       108.20      69.47
                                        (91.2)                  (97.4)
flops                       63.97       40.62       68.81       40.59
clock tree                  25.26       16.52       27.34       16.80
shift power (bound)         40.44       40.54       42.60       43.07
                                        (41.2)                  (43.5)
==========================  ==========  ==========  ==========  ==========

The gated units fell from 20.49 to 4.69 mW (capture) and from 18.98 to 4.23 mW (compare) in ``etu``, close to
the estimates, since each gated bit saved its flop's clock power and most of its share of the tree. The gates'
subtrees cost more than estimated in shift: at the libraries' 0.084 ns edge aim the tree builder put three
levels of buffers behind each gate, and the first gated layout drew 42.00 mW in shift. The trees now aim at
0.12 ns at the registers, and the insertion delay rose from about 1.6 to 2.1 ns at the slow corner, within the
3.0 ns limit. The channel bands lost their hold multiplexers but none of their wiring, and were first sized
narrower, which left one or two tracks of global-route overflow at their edges. They are sized for release
1.2's registers per area. The utilization of the fixed outlines fell to 50.4% (``etu``) and 50.3%
(derivative), against the 53% at which they were derived, until release 3.0 gave both levels new outlines
(the Floorplan section). The release record gives the runs.


Test
----

* Eight scan chains, two per shift group, with lengths equal within 1%. The scan script builds
  the four groups from whole clock leaves (a clock gate with all its flops, and the whole set of
  ``clk_axi`` flops, each stay in one group), compact by location and balanced with ungated
  flops. It reconnects only clock-gate and ungated flop clock pins to the group's net, and
  stitches each group's two chains by location between its ``scan_in`` and ``scan_out`` pins.
  No chain ends on a synchronizer's first stage.
* Clock gates are ``sg13g2_slgcp_1`` behind ``etu_clock_gate``, with the test enable on
  ``scan_en``. ``scan_en`` gets a buffer tree.
* The MBIST runs March C- on every port of all ten macros through their BIST ports at 120 MHz,
  started from the test controller's registers. The interface specification gives the start,
  refusal and lock rules.

Spare cells
-----------

Release 1.1 is the base-layer release, so it carries spare cells that let a later functional fix be made in
the metal layers alone. Such a fix most likely lands in control logic: the sequencers' decode and thread
control, the router's arbiter and credits, and the host's register bus. Synthesis builds that logic mostly
from inverters, two-input NAND and NOR gates, AOI and OAI gates and reset flops (release 1.0 holds about
14,900 inverters, 2,400 each of ``nand2`` and ``nor2``, 2,000 ``o21ai`` and 700 ``a21oi``), and a fix often
needs a select or a stronger driver as well. Each cluster holds the same mix:

=====  ====================  =====
Kind   Cell                  Count
=====  ====================  =====
nand2  ``sg13g2_nand2_1``    2
nor2   ``sg13g2_nor2_1``     2
aoi21  ``sg13g2_a21oi_1``    1
oai21  ``sg13g2_o21ai_1``    1
inv    ``sg13g2_inv_1``      2
mux2   ``sg13g2_mux2_1``     1
buf    ``sg13g2_buf_2``      1
flop   ``sg13g2_sdfrbpq_1``  1
tie    ``sg13g2_tielo``      3
=====  ====================  =====

The flop is the scan twin with a reset and a single output, the kind that the scan stage makes of almost
every flop in the design. The cluster has 24 inputs besides the flop's clock, and the three tie cells hold
them low at the kit's fanout limit of 8. Outputs are left open. The fourteen cells fill two rows, 23.0 um
long, and take 170.6 um2.

Reach and pitch
~~~~~~~~~~~~~~~

A fix brings a signal to a spare and takes its output back to the logic. Design repair puts a repeater on
every wire over 400 um, so we hold each leg to half of that: no standard cell may lie more than 200 um from
the nearest spare of each kind, measured along the routes (x plus y) between cell centres. A fix then needs
no new buffer. At the platform's Metal2 values such a leg is about 34 fF.

Each band is cut into a grid of equal tiles, and one cluster sits as near each tile's centre as the free rows
allow. The farthest point of a tile of width w and height h lies (w + h) / 2 from its centre, and the farthest
cell of a cluster lies 15.3 um from the cluster's centre (half its length and one row). The tiles must
therefore keep

    (w + h) / 2 <= 200 - 15.3 = 184.7 um

and each band takes the grid with the fewest tiles that does. A tile whose rows lie wholly under a macro, its
halo or a placement blockage gets no cluster, and a cluster must find two free rows inside its tile. The
register rows keep only their two ends. The program and data rows lose the tiles wholly under P and the tile
wholly under the spine's blockage, and keep those over D, whose clusters sit in the free rows beside it. The
middle band loses the tiles wholly under J and its halo, and, in release 1.2, also the tile east of J whose free
part lay under the half-density strip at the table RAM's corner.

============  =======  ==============  ========
Band          Tiles    Tile (um)       Clusters
============  =======  ==============  ========
west          2 x 7    133.7 x 231.1   14
east          1 x 14   252.5 x 115.6   14
host          7 x 1    270.4 x 83.2    7
register_0    9 x 1    210.3 x 139.9   2
seq0          11 x 1   172.1 x 192.8   11
program_0     11 x 1   172.1 x 192.8   8
middle        12 x 2   157.7 x 206.0   19
program_1     11 x 1   172.1 x 192.8   8
seq1          11 x 1   172.1 x 192.8   11
register_1    9 x 1    210.3 x 139.9   2
south         7 x 1    270.4 x 71.8    7
total                                  103
============  =======  ==============  ========

The table is release 1.1's. The 103 clusters held 1,442 cells and 17,567 um2, in run U (``make signoff`` from
an empty build folder at 70549c2) 1.75% of the 82,484 placed cells and 1.23% of the 1.429 mm2 cell area. On
release 3.0's outlines etu takes 101 clusters of 1,414 cells and ``etu_queue2`` 105 clusters of 1,470 cells, as
the Floorplan section derives them.
The reach, the mix and the clusters of each band are settings of the flow, which stops when a band takes
another count, and the spare check holds the final layout to them.

Spare flops
~~~~~~~~~~~

A spare flop's clock pin hangs on the clock tree, and its reset, data, scan data and scan enable are tied
low. A flop whose clock pin is tied would be an unclocked register, which leaves the timer's setup check
unclean and fails sign-off's constraint check and our own clock check. On a leaf it is timed and balanced
with the flops around it, and a fix finds its clock in place. Its clock pin joins the root of the scan group
nearest to it, so the tree builder puts it on a local leaf. The asserted reset holds its output at 0 whatever
the clock does, so it costs only its clock pin's load.

The spare flops are on no scan chain. A fix that uses one reconnects its scan data and enable in metal if it
is to join a chain, and the chains' 1% rule leaves room for it.

Release 3.1 patch
~~~~~~~~~~~~~~~~~

Release 3.1 adds two read-only fields and changes nothing else: ``SCD_STATUS[7:4]`` read the shutdown unit's
port register of ``scd_in`` (edge 1), and ``ID[7:0]``, the layout revision, reads 0x02. The base layers,
placement, pins, clock tree and supply grid stay release 3.0's, so the change is made in the metal layers alone
with the spares. The RTL change is a patch to release 3.0's sources, and the flow applies it to a copy.

We resynthesize the patched RTL with the base layers' script and compare the next-state function of every
register of both netlists by simulating them side by side from the same random register, macro and port
values (32,768 patterns). At both levels exactly six registers differ: ``u_shutdown.bus_read_data[7:4]`` and
``u_host.host_read_data[1:0]``. No register is added, so no spare flop is needed.

Each change is a gate or two in front of a register's data pin, with ``D`` the register's old data net:

* ``u_shutdown.bus_read_data[4+i]`` takes ``S ? detect_sample[i] : D``, where ``S`` is the read select of
  ``SCD_STATUS``. Bits [7:4] of the old read word carry only the mask words, which are 0 whenever ``S`` is
  high, so this equals ``D | (S & detect_sample[i])``. A bit takes either a ``mux2`` or an ``aoi21`` with an
  ``inv``, whichever its nearest clusters hold.
* ``u_host.host_read_data[0]`` takes ``D & ~S`` and ``u_host.host_read_data[1]`` takes ``D | S``, with ``S``
  the read select of ``ID``. Where ``S`` is a net of the netlist, bit 0 is ``nor2(inv(D), S)`` and bit 1
  ``inv(nor2(D, S))``. Where ``S`` is the NOR of two nets ``p`` and ``q``, bit 0 is ``inv(oai21(p, q, D))``
  and bit 1 ``oai21(p, q, inv(D))``. The host band's multiplexers stay free, since its clusters lie up to
  270 um apart and a used one leaves a hole in the ``mux2`` reach at the AXI inputs.

The selects are found by function, not by name: among the nets of the two units' read logic, the one equal to
the select, or else two whose NOR equals it. At etu the status select is a net of the netlist and the ID select
is the NOR of ``u_host.bus_address[2]`` and a net of the host's decode; at ``etu_queue2`` both are nets. A
signal may be tapped on its own net or on any copy behind buffers or inverter pairs, whichever lies nearest
and still drives fewer than the kit's eight loads. One spare ``buf`` near the four status bits drives the
status select to them, so the select's own net, whose driver is a small gate, gains one load.

Spares are found by query. The gates of one bit come from one cluster, and the clusters of the bits of one
change are chosen together: of the six clusters nearest each bit, the set in which each cluster holds the gates
of its bits, with the shortest longest leg where it passes 200 um, then the fewest kinds left with no spare in
a cluster, then the shortest longest leg and total. A leg is measured from the spare to the nearest cell
already on the net it joins (x plus y, cell centres), since that is where the new wire taps it. A leg over the
200 um reach goes through a spare ``buf`` where one brings both halves within 200 um. Where no buffer does,
the leg stays longer and is listed. No leg may pass the 400 um longest wire of placement, and the stage fails
on any slew, load or fanout miss after it has routed and extracted the patch.

The four status bits compete for the spares around the shutdown read registers, where the middle band's
clusters lie 160 to 330 um apart. The trial patch on release 3.0's databases gave:

====================================  ==============================  ==============================
Figure                                etu                             etu_queue2
====================================  ==============================  ==============================
spares used                           2 ``mux2``, 2 ``aoi21``,        2 ``mux2``, 2 ``aoi21``,
                                      2 ``oai21``, 4 ``inv``,         2 ``nor2``, 4 ``inv``,
                                      1 ``buf``                       1 ``buf``
legs over 200 um, longest             1, 230.9 um                     none, 160.5 um
worst setup through a used spare      +1.37 ns (slow)                 +3.01 ns (slow)
worst hold through a used spare       +0.37 ns (fast)                 +0.33 ns (fast)
reach left over 200 um                ``aoi21`` 244.6, ``oai21``      ``nor2`` 288.9, ``aoi21``
                                      388.0, ``mux2`` 244.3 um        240.8, ``inv`` 288.4,
                                                                      ``mux2`` 240.5 um
reach left, other kinds               at most 188.3 um                at most 188.0 um
====================================  ==============================  ==============================

The new paths are short register-to-register paths in the core clock, so they have setup to spare in every
mode. Scan is untouched: the gates sit in front of the data pins, and the chains run through the scan data
pins. Every kind with one spare a cluster loses reach where the patch uses it, and at ``etu_queue2`` the two ID
bits take both ``nor2`` and both ``inv`` of one host cluster, since any other set has a leg over 200 um. These
reaches are listed as open; a later fix there takes a buffer or another kind of gate.

Release 4.0 host writes
~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is a base-layer revision that makes every unit meet the write edges of the interface
specification's section on host writes and events. The host registers each request into the core at edge 1 and
drives the register bus from it, and a unit acts on the bus at edge 2. Five units acted one edge late, because
they registered the bus once more in their own band or judged an event with a control bit of the wrong cycle.
Each is fixed where the extra edge arose:

* The capture unit's bus register stage in the west band takes the host's request stage (the request flops on
  the ``clk_axi`` side and the unit decode of the accepting cycle) in place of the register bus, so its writes
  and W1C clears act at edge 2. A clear then meets the set of its own cycle, and the set wins, as the channel
  logic already had it. Capture reads also return one cycle sooner.
* The time base loads ``TB_TIME`` from the request stage too, so the consumers, which register the time once
  more in their bands, see the written value from edge 2. The load no longer restarts the prescaler. A
  ``TB_TIME`` read returns a copy of the counter one edge behind it, the consumer time, so that reads agree
  with the stamps.
* The compare unit's request register takes the request stage as well, so ``CMP_CTRL``, ``CMP_COMMAND`` and the
  ``CMP_STATUS`` clear act at edge 2. Each channel's port register follows the level and the safe level
  registers, so a force level, a safe level and a match reach ``cmp_out`` one edge after the level, at edge 3
  for a write. The short-circuit force still goes straight to the port register.
* The angle unit registers ``ANGLE_CTRL`` once beside the tooth edge, which arrives one edge after the capture
  channel accepted it, so an edge is judged with the enable and polarity of its accept cycle. An edge that
  entered stage 0 completes every stage, the angle reset included, and a disable clears the period stages only
  behind the edges already in them.
* Both sequencers' request registers take the request stage too. The refusal and the RAM port selects are
  decoded from the request register in the cycle that ends at edge 2, so ``SEQ_CTRL``, ``SEQ_PC``,
  ``SEQ_IRQ_ENABLE``, the ``SEQ_STATUS`` and ``SEQ_IRQ`` clears and the RAM window writes act at edge 2, a write
  is still judged by ``drained`` in that cycle, and every sequencer response reaches the host one edge sooner.

The request stage is a ``clk_axi`` to ``clk_core`` path of one core cycle, from the host band to the west band,
the east band, the sequencer bands and the time base. Only the unit decode lies after the request flops on these paths. The fixed latencies do not change: no stage is added on the short-circuit path or the
router's path. The layout keeps release 3.0's outline, pins, pin layers and supply taps at both levels, and each
clock input drives one buffer at its pin.

Release 4.1 table waits and reset crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 is a base-layer revision for two faults of release 4.0, on the same outline, pins, pin layers and
supply taps:

* A host access to the table RAM waited for a port with no limit, so programs that keep both ports busy, or a
  port reading the word a host write targets, held the host interface for ever. The table unit now counts the
  cycles a request waits and after 7 of them takes port A, blocking the table loads of that cycle as a host data
  RAM access blocks a thread's data access. The block signals come from flops in the middle band and reach
  each sequencer's retirement decision in M, a path of one core cycle.
* A reset of one domain could change, in mid-cycle, a signal that a flop of the other domain sampled at the next
  edge: the request flops took the AXI state and ready signals, which the host reset cleared at once; the
  response and interrupt flops took the units' answers and the host registers, which the core reset cleared at
  once; and the core reset cleared the AXI ready signals at once, so a master could see a handshake that the
  block withdrew. The rule given under Clocks, resets and modes now holds for every crossing: the request loads
  from copies of the offer, every unit answers through flops on the synchronous reset, the interrupt state and
  the AXI phase sample are on the synchronous reset, the ready signals take only the host reset, and the core
  takes no request while ``core_running`` is low.

Derivative ``etu_queue2``
-------------------------

``etu_queue2`` is a second level of the same RTL at ``COMPARE_QUEUE_DEPTH = 2``, the depth first planned, on
an outline of its own. Each compare channel holds its active word and two queued words, so a compare
destination has two credits at the router, and the router's second-credit case (design review finding S1)
can be driven from the block's ports. The RTL files are the same. The flow writes a copy of the top under the
name ``etu_queue2`` with the depth set there, so the derivative's netlists, abstract and timing models carry
that name and can sit in one library with ``etu``.

What stays as in ``etu``: every port with its edge, order and budget, the clocks, modes and waveforms, the
transition limits, the ten macros and their rows, the data flow of the floorplan (capture band west, compare
band east, host north, the sequencers' macro rows, router, tables and shutdown stages in the middle band), the
power grid's pattern and taps, the scan structure (eight chains, two a group, groups 10 ns apart) and the spare
mix and reach. The flow, the constraints and the checks are the same scripts, run with ``LEVEL=etu_queue2``.

Size
~~~~

Both levels were synthesized by the same script for the slow corner, ``etu`` at release 1.1 (4e8a98f) and the
derivative from the same RTL. The second queue entry adds a 53-bit word and its 5-bit source to each of the
sixteen compare channels (16 x 58 = 928 flops). The credit counters and the channels' owed-credit counters are
two bits wide at every depth, so they do not grow:

==================================  ============  ============  ===========
Synthesized netlist                 ``etu``       Derivative    Change
==================================  ============  ============  ===========
Cells                               58,516        63,699        +5,183
Registers                           12,633        13,561        +928
Area with macros (um2)              1,872,272     1,955,364     +4.4%
Cells with scan flops (um2)         1,212,571     1,309,160     +8.0%
Compare band cells (um2)            263,035       354,868       +34.9%
==================================  ============  ============  ===========

The compare band row is the floorplan's count of ``u_compare`` with the logic that drives only it. It takes
91,833 of the 96,589 um2 added, and the other bands change by 2.2% or less. The units table above counts 58,506
cells for ``etu``, on the netlist of an earlier commit. The limits file scaled ``etu``'s die by 4.0%, the area
that the second entry added in the first synthesis of each depth. The design has changed at both depths since,
and the second entry now adds 4.4% of the synthesized area. The die follows the cells with scan flops and the
macros, which grow by 4.7% (2,056,193 to 2,152,782 um2).

Outline
~~~~~~~

The outline is derived as ``etu``'s is, from release 2.0's scan netlist of the level at 53% utilization counting
standard cells and macros over the core, as a 1.5:1 rectangle with the long side east-west:

* 1,203,849 um2 of cells and 843,622 um2 of macros (the own utilization check of run AU) need a core of
  3.863 mm2, or 2,407.2 x 1,604.8 um.
* The width is rounded up to the site grid (2,407.68 um, 5,016 sites) and the height to whole rows (1,606.50 um,
  425 rows), so the core is 1.499:1 at 52.93%.
* The same 10 um margin, rounded up to the site and row grid, gives the die.

===========  ========================================  ===========
Outline      Corners (um)                              Area
===========  ========================================  ===========
Die          (0, 0) to (2,427.84, 1,629.18)            3.955 mm2
Core         (10.08, 11.34) to (2,417.76, 1,617.84)    3.868 mm2
===========  ========================================  ===========

The die stays under the release's goal of 3.97 mm2 and the specification's 4.2 mm2 for the derivative.
Releases 1.2 and 2.0 used 2,488.80 x 1,670.76 um (4.158 mm2), derived from release 1.2's first scan netlist
(1,309,160 um2 of cells) at 52.9%. The outline is a setting of the level, like ``etu``'s, and the floorplan
stage derives everything else from it.

Floorplan
~~~~~~~~~

The floorplan stage sizes the bands from the derivative's own unit areas and spreads the height left over, as
for ``etu``. From the first floorplan of the derivative, in release 1.2 (release 3.0's bands are in the table
of sizes that follow the core):

==============  =================  =================
Band            ``etu`` (um)       Derivative (um)
==============  =================  =================
west width      267.36             263.52
east width      252.48             327.84
middle column   1,892.64           1,877.28
host height     83.16              86.94
seq0, seq1      192.78             200.34
middle height   412.02             423.36
south height    71.82              71.82
==============  =================  =================

The register and program rows keep their heights, since they follow the macros. The east band takes the whole
growth, and its width follows its area at the same density, so its local density is the same as ``etu``'s. Its
928 added flops and their muxes sit beside the east pins, where the compare outputs leave.

The rest of this subsection and the next give release 1.2's figures for the record. Release 3.0's pins, taps,
spares and drops are in the Floorplan section above.

* West and east pins are spread over the core height, so their pitch grows from 76.86 um to 78.12 um. North and
  south pins keep their pitch (4.2 and 8.4 um) and stay centred on the middle column.
* The supply taps stay at sixths of the die's width, now 2,488.80 um.
* The chains hold 13,561 flops, 1,695 or 1,696 a chain (0.06% apart).
* The spare grid of each band follows the same rule on the new bands. The east band takes 2 x 9 tiles of
  163.9 x 183.1 um and 18 clusters, and each sequencer band 12 x 1 tiles and 12 clusters, so the derivative has
  109 clusters and 1,526 spare cells.

Power and drop
~~~~~~~~~~~~~~

The second entries load a word only when a channel has two words waiting, so in the func workload they add
mostly clock and leakage power. The 928 added flops are 7.3% more than ``etu``'s, so we expect the func power to
grow by less than that from ``etu``'s 101.3 mW, and the shift power, in which every flop toggles, by about that
much from 40.4 mW. Static drop follows current over a grid that is 2% wider and 2%
taller, so the func drop should stay near ``etu``'s 1.18% and the shift drop near 0.45%, both under 1.6%.
Sign-off of the derivative's layout (run Z) measured 108.2 mW with drops of 0.99% and 0.96% in func, and
42.6 mW with 0.37% and 0.38% in shift.

Verification and sign-off
-------------------------

* The interface specification and a reference model come first. The top-level testbench is
  written from the specification by a different author from the RTL, and keeps all runs under
  40 s in Verilator. Its workload run prints ``FIGURE retired_per_kcycle N``, the smaller of the
  two sequencers' retired instructions per 1000 core cycles over the measured window.
* Sign-off is ``signoff run signoff/etu.toml`` with the modes func, shift and capture. The
  specification's limits are in ``signoff/etu.limits.toml``. Skew, insertion delay, utilization,
  hold-buffer area, latencies and shift-edge separation are measured by the project's own short
  scripts.

Risks
-----

* The 512x32 read paths leave about 1 ns at the slow corner. Their capture flops must sit at the
  pins and the macros' clocks must not arrive late.
* Router and shutdown wires cross up to 2.3 mm in one cycle each and need repeaters along the
  whole route.
* Two clock roots must be balanced at the host band. A mismatch turns into hold buffers on about
  150 synchronous crossings.
* Shift hold at the fast corner with every flop toggling, together with the IR limit in shift.
* Hold repair into the macros is the largest share of the 8% hold-buffer budget.
