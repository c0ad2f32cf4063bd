Transition limits and the skew of shift group 0
===============================================

Run: ``make THREADS=4 gds`` from the sources at 766fc5f, with a build folder holding release 1.0's stages,
then ``make check-clocks check-hold check-chains`` and sign-off's slack, electrical, clocks and power checks
(``signoff run --only``). This is run T. Release 1.0 (run R, 79a125f) is the reference.

Transition limits
-----------------

No constraint of release 1.0 set a maximum transition, so sign-off held slews only to Liberty's 2.5 ns. Run
R's worst func path, from ``u_host.bus_address[2]`` to ``u_test.bus_read_data[4]``, carried data edges of
0.71 to 1.01 ns (a ``sg13g2_nand2_2`` driving 192 fF, a ``sg13g2_and2_1`` driving 141 fF), and its endpoint's
setup time was 0.547 ns. The constraints of all three modes now hold data to 0.75 ns and the clock trees
to 0.25 ns, and the memories keep their own 0.595 ns. The plan derives the figures.

Placement repair works 10% under the limits, a new design repair after the tree and at global route 5%,
and the ECO 3%. Two things were found on the way:

* With a clock limit in the constraints the tree builder took its slew aim at the registers from it,
  0.167 ns instead of the libraries' 0.084 ns, and the largest slew at a register rose to 0.19 ns. The
  aim is now given to the builder.
* A trial layout with the limits failed sign-off's ``electrical`` on 81 pins in every mode, up to
  1.11 ns, all on nets that never switch: repair's buffers and inverters behind the tie cells of set and
  reset pins, and the tree of ``test_mode``. The layout timer sees no edge there and passes over their
  slews. The ECO now sizes each buffer and inverter on the tie nets and on the ``test_mode`` and
  ``scan_en`` trees to its extracted load (62 cells in run T).

The endpoint of run R's path now has +2.008 ns, and the worst func setup path runs from the table RAM's read data to
its collar, as in earlier runs. The worst hold is a BIST address into a register RAM at the fast corner.
From sign-off's timing tables and summary:

::

    setup  func slow  +0.327995  u_table_ram.u_collar.a_all_ones[3]$_DFF_P_/D <- u_table_ram.u_macro/A_DOUT[24]
    setup  func slow  +2.007743  u_test.bus_read_data[4]$_DFF_PN0_/D <- u_host.bus_address[5]$_DFFE_PP_/Q
    hold   func fast  +0.088893  u_seq1.u_register_ram_b.u_macro/A_BIST_ADDR[1]
    PASS  electrical   28 of 28 items passed, 358 s
    PASS  slack        57 of 57 items passed, 359 s
    PASS  clocks       36 of 36 items passed, 900 s
    max slew, func, slow:  u_host.ar_address[11]$_DFF_P_/D  0.750000  0.677041  0.072959 (MET)

Slews from ``scripts/slew_counts.tcl`` at the slow corner, on the final DEF with the flow's extraction
(``10_eco_slow.spef``), worst of rise and fall at each pin:

==========================  ==============  ==============
Pins                        Run R           Run T
==========================  ==============  ==============
pins read                   652,570         667,150
over 0.5 ns                 15,835          782
over 0.75 ns                4,286           0
worst pin                   1.684 ns        0.677 ns
worst clock pin             0.167 ns        0.168 ns
worst memory pin            0.385 ns        0.367 ns
==========================  ==============  ==============

The script ran as
``CORNER_LIBS=... LEF_FILES=... DEF_FILE=build/layout/10_eco.def SPEF_FILE=build/layout/10_eco_slow.spef
RESULT_FILE=... openroad -exit scripts/slew_counts.tcl``. Run R's figures come from its own DEF and
extraction, read before this run replaced them.

Skew of shift group 0
---------------------

The own clock check gave group 0 a skew of 0.422 ns in shift at the slow corner in run R, against 0.085 to
0.104 ns for groups 1 to 3. Its arrivals, read from run R's layout with the same check's walk of the tree:

=====================  =======  =============  ================
Sinks of group 0       Count    Late arrival   Mux output
=====================  =======  =============  ================
``clk_core`` flops     2,990    1.466 to 1.564 0.640
``clk_axi`` flops      169      1.844 to 1.888 0.609
=====================  =======  =============  ================

The early side was the whole ``clk_core`` part of the group and the late side every ``clk_axi`` flop.
Both muxes take ``scan_clk0`` at the same time in shift (0.33 ns at their inputs), so the whole gap lay
below the muxes, in the five ``sg13g2_buf_2`` balance cells behind the ``clk_axi`` mux. In func those
cells make up for two things: the ``clk_axi`` tree is shallower than the group trees, and ``clk_core``
reaches the group muxes through its own part of the tree (0.40 ns at mux 0, against 0.19 ns for
``clk_axi`` at its mux). Only the first belongs behind the mux. The table-corner strips, the ECO and the
leaves moved to the group muxes play no part: the ``clk_core`` flops of group 0 alone spread by 0.10 ns.

The stage now balances in two steps, first behind the ``clk_axi`` mux against group 0's tree below its
mux, then on the mux's ``clk_axi`` input against the host in func. The same look at the tree showed that the
builder moves each group mux to the middle of its flops, up to 1.4 mm from the scan clock pins, where one
buffer gave 0.32 ns edges at the muxes in shift, over the clock limit. Each scan clock now gets repeaters at
most 500 um apart, and the last one of ``scan_clk0`` drives both muxes of group 0 (0.710 and 0.713 ns at
their inputs in run T). In run T the builder's own ``clk_axi`` tree came out 0.12 ns later below the mux
than group 0's and 0.02 ns early against the host, so neither balance step kept a buffer.

::

    group0_skew_shift_slow                           0.160 ns
    group_skew_max_shift_slow                        0.160 ns
    edge_separation_min_shift_slow                   4.416 ns
    clk_axi_minus_core_at_host_func_slow            -0.051 ns

The bound that the back-end notes give the builder, 0.3 ns, holds for every group, so the plan is
unchanged.

Before and after
----------------

=========================================  ==============  ==============  =========================
Figure                                     Run R           Run T           Source
=========================================  ==============  ==============  =========================
setup, worst (func, slow)                  +0.286 ns       +0.328 ns       sign-off ``slack``
hold, worst (fast)                         +0.073 ns       +0.089 ns       sign-off ``slack``
pins over their slew limit                 0 (Liberty)     0 (0.75 ns)     sign-off ``electrical``
standard cells, area without fill          72,530,         77,846,         final DEF
                                           1,328,752 um2   1,385,209 um2
hold cells                                 0.53%           0.53%           own check
power, func workload, typical              100.6 mW        99.6 mW         sign-off ``power``
group 0 skew in shift, slow / fast         0.422 / 0.164   0.160 / 0.051   own check, ns
largest group skew in shift, slow          0.422 ns        0.160 ns        own check
clk_axi against clk_core at the host       +0.129 /        -0.051 /        own check, ns
(slow / fast)                              +0.058          -0.036
shift edge separation, slow                4.445 ns        4.416 ns        own check
clk_core insertion, latest, slow           1.537 ns        1.499 ns        own check
port-register skew, all modes              0.320 ns        0.085 ns        sign-off ``clocks``
clock latency (``scan_clk0``, shift, slow)  1.609 ns        1.866 ns        sign-off ``clocks``
global route overflow                      none            none            flow
routing violations                         0               0               flow
=========================================  ==============  ==============  =========================

The cells added are mostly placement repair's buffers for the data limit. Power fell by 1%, since the
sharper edges waste less current in the gates that they drive. The scan clock repeaters bring ``scan_clk0`` to group 0's muxes
at 0.71 ns instead of 0.33 ns at the slow corner, which raises sign-off's clock latency figure but leaves
it well under the 3.0 ns limit. The AXI port registers, all in group 0, now sit near ``scan_clk0``'s mean, which brought
the port-register skew down.

Not checked
-----------

* Sign-off ran the slack, electrical, clocks and power checks, and in a second run the constraint checks
  ``sdc``, ``constrained`` and ``exceptions`` (all three passed). DRC, LVS, antennas, routing, drop, the
  RTL and netlist comparisons and the bench on the netlist were not run on this layout, nor
  ``make backend-faults`` or ``make checks-faults``.
* The hand-off views were not rebuilt, and the integration notes still give run R's clock figures.
* ``scripts/slew_counts.tcl`` gives a distribution and no verdict. Its stop on a design with no slew was
  not tried.
* The tree builder's ``clk_axi`` tree landed on either side of group 0's from one placement to the next
  (0.13 ns early below the mux on run R's placement, 0.12 ns late in run T, both by the placement
  estimates). Buffers can make up only the early case.
