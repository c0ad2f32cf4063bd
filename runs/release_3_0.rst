Release 3.0, area recovery on new outlines
==========================================

Release 3.0 is commit 656a086. It gives both levels a smaller outline, derived from release 2.0's
scan-inserted netlists at 53% utilization and 1.5:1, lays both out again on it and signs them off. The RTL, the
bench and its twelve runs, the programs, the workload and its window, the power settings, clocks, periods,
uncertainties, derates, transition limits and port budgets are release 2.0's. Only the outlines, the spare
counts that follow from them and the north and south pin pitches changed in the flow.

Outlines
--------

Release 2.0's clock gates took 7% of the cell area out of the scan netlists, which left the fixed outlines at
50.42% (etu) and 50.32% (derivative). The plan's Floorplan section derives the new ones. From the own
utilization checks of runs AT and AU:

==============================  ======================  ======================
Figure                          etu                     etu_queue2
==============================  ======================  ======================
cells with scan flops           1,124,356 um2           1,203,849 um2
macros                          843,622 um2             843,622 um2
core at 53%, 1.5:1              2,360.0 x 1,573.4 um    2,407.2 x 1,604.8 um
core, whole sites and rows      2,360.16 x 1,576.26 um  2,407.68 x 1,606.50 um
utilization at the floorplan    52.90%                  52.93%
die                             2,380.32 x 1,598.94 um  2,427.84 x 1,629.18 um
die area (goal)                 3.806 mm2 (3.82)        3.955 mm2 (3.97)
die area in release 2.0         3.991 mm2               4.158 mm2
==============================  ======================  ======================

The floorplan stage derived the bands from the new cores (the plan's table of sizes that follow the core). The
side bands keep their density of 0.58 and widen by 6.2 to 8.2 um, and the middle column gives up 65.3 um (etu)
and 75.8 um (derivative). The spare tiles came out at 101 clusters (etu, 103 before) and 105 (derivative, 111
before), found by running the spare stage's count on the first floorplans before the settings were written.

The plan was reviewed before the first layout (the design review's section on the release 3.0 outlines). Of
its seven findings, two changed the flow or the checks: the north and south pins now take whole-track pitches
(O5), and the func drop is now also measured over the workload's window, where all sixteen threads inject
(O2, ``make ir-window``). The others corrected the plan's text.

Floorplan before and after
--------------------------

Release 2.0 (run AT) and release 3.0 (run BD) of etu, drawn by ``make layout-image`` at the same
scale per die:

.. image:: pictures/layout_2_0_etu.jpg
   :width: 48%
.. image:: pictures/layout_3_0_etu.jpg
   :width: 48%

The same for the derivative (runs AU and BE):

.. image:: pictures/layout_2_0_etu_queue2.jpg
   :width: 48%
.. image:: pictures/layout_3_0_etu_queue2.jpg
   :width: 48%

The structure is release 2.0's: capture band west, compare band east, host band north, clock band south, the
sequencers' macro rows, and J, T, the router and the shutdown stages in the middle band.

Congestion before detailed routing
----------------------------------

Both levels were judged at placement and global route before detailed routing, in the working tree (runs AX and
AY). Global routing ended with no overflow at either level:

===============================  ============  ============  ===============  ===============
Figure                           etu 2.0 (AT)  etu 3.0 (AX)  Deriv. 2.0 (AU)  Deriv. 3.0 (AY)
===============================  ============  ============  ===============  ===============
placed setup, slow (flow)        +1.21 ns      +1.20 ns      +1.29 ns         +1.04 ns
global-route setup, slow (flow)  +1.56 ns      +1.17 ns      +1.12 ns         +1.05 ns
overflow                         none          none          none             none
die above 100% of routable       2.2%          3.3%          2.3%             3.2%
tightest gcell area              121%          118%          118%             120%
layer use, Metal2 to Metal5      20 to 28%     21 to 30%     20 to 29%        21 to 30%
global-route wire length         7.75 m        7.90 m        8.23 m           8.29 m
placement utilization            55.1%         57.9%         55.0%            57.9%
===============================  ============  ============  ===============  ===============

``make congestion-image`` draws the global router's demand against capacity per gcell from the database that
the detailed router starts on (left release 2.0, right release 3.0; etu above, the derivative below):

.. image:: pictures/congestion_2_0_etu.jpg
   :width: 48%
.. image:: pictures/congestion_3_0_etu.jpg
   :width: 48%
.. image:: pictures/congestion_2_0_etu_queue2.jpg
   :width: 48%
.. image:: pictures/congestion_3_0_etu_queue2.jpg
   :width: 48%

The hot areas are those of release 2.0: the compare band's middle beside the east pins, the west edge of P0 and
J where the capture words turn east, and the router centre under the spine. They are a little denser, as the
bands are narrower, and nowhere over capacity. etu's tightest gcell lies in the middle band under the spine
(1,109, 749 um) and the derivative's in the host band under the north pins (1,296, 1,555 um). No band, channel,
halo or pin group had to move.

Before and after
----------------

Sign-off and own-check figures of release 2.0 (runs AT and AU) and release 3.0 (runs BD and BE, whose
sign-off figures are AX's and AY's). Slack is the worst over the corners unless a corner is named.

==========================================  =============  ===============  =============  ===============
Figure                                      etu 2.0        etu 3.0          Deriv. 2.0     Deriv. 3.0
==========================================  =============  ===============  =============  ===============
die area                                    3.991 mm2      3.806 mm2        4.158 mm2      3.955 mm2
utilization at the floorplan                50.42%         52.90%           50.32%         52.93%
placed cells                                68,340         70,091           74,161         74,295
cell area                                   1.321 mm2      1.332 mm2        1.419 mm2      1.419 mm2
wire length                                 6.21 m         6.31 m           6.58 m         6.61 m
func power, whole workload (goal)           69.26 mW       68.70 mW (91.2)  69.47 mW       68.84 mW (97.4)
func power, workload window                 not measured   88.33 mW         not measured   88.52 mW
shift power (bound)                         40.54 mW       40.57 mW (41.2)  43.07 mW       42.97 mW (43.5)
setup, func, slow                           +0.484 ns      +0.268 ns        +0.234 ns      +0.222 ns
setup, shift and capture, slow              +1.132 ns      +0.867 ns        +0.765 ns      +0.919 ns
hold, func, fast                            +0.084 ns      +0.083 ns        +0.060 ns      +0.083 ns
hold, shift, fast                           +0.084 ns      +0.084 ns        +0.079 ns      +0.083 ns
hold, capture, fast                         +0.073 ns      +0.084 ns        +0.079 ns      +0.074 ns
insertion delay, slow (own check, max)      2.13 ns        2.25 ns          2.14 ns        2.03 ns
skew in a shift group, slow / fast          0.225 / 0.092  0.219 / 0.085    0.235 / 0.087  0.230 / 0.092
shift edge separation, slow / fast          4.517 / 4.794  4.467 / 4.785    4.459 / 4.777  4.500 / 4.761
clk_axi less clk_core at the host, slow     +0.023 ns      +0.064 ns        +0.125 ns      +0.006 ns
drop, func, whole workload (VDD / VSS)      0.64 / 0.58%   0.62 / 0.59%     0.59 / 0.61%   0.63 / 0.58%
drop, func, window (VDD / VSS)              not measured   0.75 / 0.69%     not measured   0.78 / 0.69%
drop, shift (VDD / VSS)                     0.45 / 0.40%   0.47 / 0.34%     0.48 / 0.40%   0.44 / 0.40%
hold buffers                                0.44%          0.44%            0.46%          0.45%
spare clusters, farthest reach              103, 191.1 um  101, 188.3 um    111, 181.9 um  105, 190.7 um
clock pin load of the slow model, clk_core  0.134 pF       0.124 pF         0.145 pF       0.123 pF
flow, synthesis to GDS                      about 3 min    about 3 min      about 3 min    about 3 min
sign-off run                                run again      26 min           34 min         26 min
==========================================  =============  ===============  =============  ===============

* The die is 4.6% (etu) and 4.9% (derivative) smaller. The cell area grew by 0.8% in etu, where the tree and
  the repairs added 7,319 cells against release 2.0's 5,753 (265 more clock cells, 30 more hold cells, the rest
  setup and design repair on the denser placement), and not at all in the derivative.
* Setup at etu fell by 0.22 ns, to 0.068 ns above the release's target of +0.20 ns (see Worst paths). The
  derivative lost 0.012 ns and keeps 0.022 ns above the target.
* Power is a little lower at both levels (0.56 and 0.63 mW), mostly in the clock tree, whose wires are shorter.
* The drops stay near release 2.0's, as the plan expected. Over the workload's window, with all sixteen threads
  injecting, the macros draw 29.62 mW instead of 10.86 mW and the drops rise to 0.75% and 0.78% on ``VDD``, still
  under half of the 1.6% limit.
* The sign-off run times depend on what else ran on the machine: release 2.0's derivative ran beside other runs,
  and BD and BE ran beside each other alone, on 7 threads each.
* Insertion delay rose at etu by 0.12 ns although the longest distance fell by 2.4%. It stays 0.75 ns under the
  3.0 ns limit, and the cause was not traced.

Worst paths
-----------

From sign-off's timing tables of run AX (etu) and AY (derivative):

::

    etu   setup func slow    +0.268  u_table_ram.u_macro/A_DOUT[30] to u_table_ram.u_collar.a_all_ones[3]
    etu   hold  func fast    +0.083  u_compare.input_word[51] to u_compare.gen_channel[3].u_channel.gen_entry[0].word[56]
    q2    setup func slow    +0.222  u_capture.gen_channel[14].u_channel.event_dest[1] to
                                     u_router.u_arbiter.compare_credit[6].count[1]
    q2    hold  capture fast +0.074  rst_core_n to u_clock_reset.u_core_reset.first_stage

* **etu setup** is the table RAM's read into its collar, as in every earlier etu release. The macro's clock
  arrives at 1.887 ns through shift group 1's root and the collar flop's at 1.984 ns through group 2's, so the
  flop gains only 0.10 ns of the 7.00 ns read and the nand4 and nor2 behind it. How the two groups' balance
  moved against release 2.0 was not traced. The path meets the target, so no fix was made.
* **Derivative setup** is release 1.2's worst class again: a capture channel's destination into the router
  arbiter's credit test and round robin, about 30 cells from the west band to the middle band. In release 2.0 the
  table RAM's read bound instead, at +0.234 ns.
* **Hold** is a compare band data path at the fast corner (etu) and the tester-timed ``rst_core_n`` into the
  core reset synchronizer in capture mode (derivative).

The clock-gate enables (``make gate-enables``) keep at least +0.932 ns (etu) and +0.900 ns (derivative) at the
slow corner, both at a compare channel's match gate, and at least +0.40 ns of hold at the fast corner.

Clock pin load of the timing models
-----------------------------------

``make clock-pin-load`` compares each timing model with the block's netlist and parasitics at every data port,
once with ideal clock pins, as the views check runs, and once with each clock pin driven by ``sg13g2_buf_8``, the
specification's clock driver. The difference between the two is what the model's lumped pin load costs a chip
that drives the pin through its own tree. On the layouts of runs AZ and BA, and again on BD's and BE's with the
same figures:

======  ======  ======================  ===========  ==========  ============  ===========  ==============
Level   Corner  clk_core, clk_axi (pF)  Input setup  Input hold  Output setup  Output hold  Median
======  ======  ======================  ===========  ==========  ============  ===========  ==============
etu     slow    0.124, 0.101            +0.019       -0.021      -0.021        +0.020       0.015 to 0.016
etu     fast    0.100, 0.085            +0.012       -0.013      -0.013        +0.012       0.010 to 0.011
deriv.  slow    0.123, 0.105            +0.019       -0.021      -0.021        +0.019       0.014 to 0.016
deriv.  fast    0.103, 0.089            +0.012       -0.014      -0.014        +0.012       0.010 to 0.011
======  ======  ======================  ===========  ==========  ============  ===========  ==============

The four check columns give the largest change of port slack, model less block, from ideal to driven clock
pins, in ns, over 97 inputs and 70 outputs. The last column is the median change's size. With ideal clock
pins the model and the block agree within 0.013 ns (etu, slow) and 0.006 ns (derivative).

Through the model, the block's registers appear to take their clock later than they do, so a chip reading the
model sees input setup and output hold better, and input hold and output setup worse, than the block's own
timing gives. Release 2.0's layouts (runs AT and AU) gave at most 0.027 ns (etu) and 0.030 ns (derivative) at
the slow corner.

Sign-off runs
-------------

Every run below but AX and AY is from a clean clone with an empty build folder, on 7 threads unless it says
otherwise, with the two levels' runs beside each other.

* **AX** and **AY**: the first layouts on the new outlines, in the working tree with the layout inputs of
  51582e6. They were judged at placement and global route (above) and then taken through ``make signoff`` at
  f0edddc. Every sign-off check passed but ``record``, whose figures had moved, and every own check and view
  check passed, the utilization among them.
* **AZ** and **BA**: ``make signoff`` from a clean clone of f7d8ef9. Their GDS and final DEF are AX's and AY's
  byte for byte. Every check passed but ``record``:

  ::

      SIGNOFF FAIL etu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF FAIL etu_queue2 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
      shift power: PASS 40.57 mW, limit 41.2
      shift power: PASS 42.97 mW, limit 43.5
      drop in func-window: PASS
      PASS utilization

  In the same clone, ``make checks-faults views-faults clock-pin-load-fault`` at both levels ended with exit
  status 0: every own check, view check and the clock pin load measurement failed on its damaged input, as
  each case must.
* **BB** and **BC**: ``signoff run --record`` on AZ's and BA's layouts, SIGNOFF PASS with 29 checks each. Their
  rows of ``runs/signoff.csv`` were committed as 656a086, release 3.0.
* **BD** and **BE**: ``make signoff`` from a clean clone of 656a086, release 3.0, 71 minutes a level with
  both side by side. SIGNOFF PASS with 30 checks at each level, ``record`` among them (19 of 19 items against the
  figures that BB and BC recorded), and every own check and view check passed:

  ::

      SIGNOFF PASS etu: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS etu_queue2: 30 passed; not applicable: frozen, rebuilt, levels, faults

  AZ's and BA's build folders were gone before BD and BE ran, so their GDS could not be compared byte for byte. ``runs/checks.txt`` and ``runs/checks_etu_queue2.txt`` are their own checks, and the layout
  pictures are drawn from them.
* **BF** and **BG**: ``signoff run signoff/etu.toml --release`` and ``signoff run signoff/etu_queue2.toml
  --release`` on BD's and BE's build, on 4 cores each beside the DRC decks: SIGNOFF PASS with 30 checks each,
  in 44 and 47 minutes.
* The whole DRC deck on BD's and BE's GDS: the command of ``make drc-deck`` (``signoff run
  signoff/LEVEL_drc.toml --only drc``), started by hand in BD's clone on 3 cores each while BD's and BE's own
  checks ran, to keep a second make out of the build folder. The kit's 862 rules gave no marker at either level
  (64 and 68 minutes). The SRAM macros are checked as the kit's black boxes, and density is left to the chip.
* CI (``.ci/run``) passes from a clean clone of b9efc8a with an empty HOME in 25.4 minutes, with BG's release
  run beside it for its first half.

What failed or went unchecked
-----------------------------

* The first ``make signoff`` at each level (AX and AY, then AZ and BA) fails ``record``, since the figures it
  compares with are release 2.0's. That is the expected order of a release; BB and BC recorded the new figures.
* The floorplan stage, the grid and the scan swap ran on the new outlines, and the spare stage's count was run
  on those floorplans in a scratch session, before the review, to give the plan its band, strap and spare
  figures. Placement and everything after it waited for the review.
* The congestion pictures come from the open-source global router, run again in the picture session with the
  flow's layers and reserves, not from the flow's own global route, whose congestion report is kept as text.
  The two ended with no overflow at both levels.
* ``make ir-window`` has no fault case of its own. It judges its report by the same test as the shift run, whose
  fault case fails on a report with a failed drop check.
* The window's power (88.3 and 88.5 mW) has no bound. The release's goal stays on the whole workload, as in
  release 2.0.
* The clock pin load measurement gives the port slack change that the lumped load causes. Its clock arrival
  table shows the block's registers 0.118 ns later with the driver than without, and the model's pin 0.079 ns
  later, which taken alone would make the model's outputs early rather than late. The slack columns are the
  measured figures, and the difference between the two readings was not traced.
* The derivative's sign-off reads a data transition limit of 0.476 ns at the typical corner where etu's reads
  0.75 ns. Both pass, and the cause was not traced.
* Setup is 0.068 ns (etu) and 0.022 ns (derivative) above the release's +0.20 ns target, and no fix was tried.
  etu's insertion delay rose by 0.12 ns for a reason not traced.
* etu's release 2.0 sign-off run was killed at the memory limit and run again, so its run time was not kept.
* The carried-over open points stay: the interface cases not stated or driven, the equivalent mutants, the
  strict order of the router, typical views as estimates, ``*_pg.v`` not through LVS, the simulator's trial
  random start, no fix yet made with the spares, and the sequencers' mailboxes not gated.
