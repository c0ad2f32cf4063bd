Own sign-off checks
===================

The sign-off command judges timing, layout, power and drop in its own terms, but some figures of the plan
lie outside it: the clock tree's insertion delay and the shift groups' timing, the share of hold buffers, the
utilization the floorplan was drawn at, the scan chains' lengths and function, the reset state of the control
outputs, the memory BIST on the real netlist and the spare cells. We measure these with short scripts of our own. The drop in
shift mode is measured by the sign-off command itself, through a second configuration. Each check prints its figures and ends with one ``PASS`` or ``FAIL`` line, and each has a second
make target that feeds it a damaged input and requires it to fail.

The targets are in ``scripts/checks.mk``. ``make checks`` runs every check (use ``-k`` to see them all when one
fails) and builds the crossing table, ``make checks-faults`` every damaged input, and ``make checks-record``
writes the figures and verdicts of the last run, with the commit and the files read, to ``runs/checks.txt``. A
check that cannot run (a missing file, a crash of the tool, an unparsed line, no verdict) fails.

Inputs
------

The make variables below name the layout files. Their defaults point at the placed design, so on a flow that
stops at placement the clock check fails for want of a tree and the hold share reads zero.

========================  ==================================================  ==============================
Variable                  Content                                             Default
========================  ==================================================  ==============================
``CHECK_FLOORPLAN_DEF``   floorplan with the scan flops swapped in            ``build/place/4_scan.def``
``CHECK_PRE_REPAIR_DEF``  the layout before clock tree and repair             ``build/place/6_detail_place.def``
``CHECK_CLOCK_DEF``       a layout with clock trees                           placed design
``CHECK_FINAL_DEF``       the final layout                                    placed design
``CHECK_FINAL_NETLIST``   the final netlist                                   placed netlist
``CHECK_CHAIN_LIST``      the chain description of the scan stage             ``build/place/scan_chains.rpt``
``CHECK_SPEF_<corner>``   extracted parasitics of each corner for the clock   none
                          check, which otherwise estimates from placement
``CHECK_SPARE_REPORT``    the spare report of the final database              ``build/layout/spares.rpt``
========================  ==================================================  ==============================

Checks
------

=========================  ==============================================================  ================
Check                      Figure                                                          Limit
=========================  ==============================================================  ================
``check-clocks``           ``clk_core`` insertion delay at the slow corner, the latest     3.0 ns
                           arrival at any register or macro clock pin
``check-clocks``           skew within each shift group, both corners                      0.6 ns
``check-clocks``           separation of the shift groups' edges at their flops, both      at least 2.0 ns
                           corners
``check-clocks``           mean ``clk_axi`` arrival against the mean ``clk_core`` arrival  0.2 ns
                           at the host's flops, both corners
``check-hold``             hold repair cells as a share of the final cell area             under 8%
``check-utilization``      cells and macros over the core, with scan flops                 53% within 1 point
``check-chains``           eight chains, two per group, longest over shortest, and the     1%
                           chains hold every scan flop of the final layout but the
                           spare flops
``check-scan-shift``       each chain's pattern comes out after exactly its length, and    exact, none
                           no SRAM enable is seen during shift
``check-reset-x``          control outputs known from three cycles into reset on           none unknown
``check-mbist``            March C- on all ten macros from AXI                             no failure
``check-spares``           spares of each kind in each band                                as planned
``check-spares``           distance from any standard cell to the nearest spare of each    200 um
                           kind, x plus y between centres
``check-reset-crossings``  flops sampled by the other clock domain, or in their input      none
                           cones, cleared asynchronously by their own reset, and flops
                           cleared by the other domain's reset
=========================  ==============================================================  ================

Clocks
~~~~~~

``scripts/clock_figures.tcl`` runs in OpenROAD once for each mode and corner, with that corner's Liberty only,
the mode's SDC and propagated clocks. The group of a register is the mux it hangs under: the script walks the
clock nets from the four group muxes and the ``clk_axi`` mux through buffers, inverters and clock gates, and a
copy of a mux made by the tree builder counts as that mux. The ``clk_axi`` flops belong to group 0. Arrivals are
the timer's pin arrivals, which include the derates of the SDC.

* Insertion delay is the latest rising arrival of ``clk_core`` at any register or macro clock pin in func.
* Group skew is the spread of the late rising arrivals over the group's flops in shift. Macro clock pins are
  left out of the skew.
* Each group's rising and falling edge reach its flops over a window from the earliest early arrival to the
  latest late one, placed at 10g and 10g + 5 ns by the shift waveforms. The separation is the smallest gap
  between windows of different groups over the 40 ns period, the wrap from group 3 to group 0 included.
* The ``clk_axi`` offset is the mean late arrival at the ``clk_axi`` flops less the mean late arrival at the
  ``clk_core`` flops of ``u_host``.

The check also fails when a register clock pin has no clock, hangs under no mux or under two, or when a clock
net drives more than 32 pins, which means no tree was built.

Hold buffers, utilization and chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/def_figures.py`` reads DEF and LEF. Hold cells are the cells of the final layout that the layout
before repair lacks and that are buffers named ``hold*`` by the repair, or delay cells. Their area is taken over
the final standard cell area, without fill, decap, tap and diode cells. Utilization is the cell and macro area
over the box of the rows, on the floorplan after the scan swap, since that is the netlist the floorplan was
sized for. The floorplan stage rounds the core up to whole rows and sites and grows it until the bands fit, so
the figure lands a little under 53%, and the check allows one point either way. ``scripts/chain_lengths.py``
reads the chain description and compares its flop total with the scan flops in the final layout, counting the
spare flops apart.

Spare cells
~~~~~~~~~~~

``scripts/check_spares.py`` reads the spare report, the final DEF, the placed DEF, the band lines of the
floorplan report and the LEF files. The reach, the mix and the clusters of each band are read from
``flow/settings.tcl`` by Tcl itself, so the figures stand in one place. The check fails when:

* a spare's kind and cell do not match the mix, its band is unknown, or it lies outside its band
* a spare of the report is missing from the layout, is not fixed there, or sits elsewhere or as another cell,
  or a spare of the layout is not in the report
* a spare moved or changed between the placed DEF and the final one
* a band holds another count of a kind than its clusters times the mix
* any standard cell other than fill lies farther than the reach from the nearest free spare of a kind

A spare that a metal-only change uses (``used`` in the report) counts in the band's numbers but not in the
reach. The reach misses print as ``FAIL spare reach`` apart from the others, and every miss fails (release 3.1
listed its reach misses as open, and release 4.0's fresh spares meet the reach again). It prints the counts by band and kind, the spares
used, and for each kind the largest distance and the cell where it occurs.
A report that is missing or empty, or holds a line of another form, fails as a check that cannot run.

Crossing table
~~~~~~~~~~~~~~

``make crossing-table`` writes the hold slack of the crossings between ``clk_core`` and ``clk_axi``, in both
directions and at both corners, to ``crossing_table.txt`` in the checks folder. The integration notes take
their table from it. ``scripts/crossing_hold.tcl`` runs in OpenROAD once for each corner, with that corner's
Liberty, ``CHECK_FINAL_DEF``, ``CHECK_SPEF_<corner>``, ``constraints/func.sdc`` and propagated clocks. It
writes ``crossing_<corner>.rpt`` with the output of ``report_checks -path_delay min`` from each clock to the
other and the block's worst hold. ``scripts/crossing_table.py`` reads both reports. A direction has one path
for each path group, and the least slack of them binds. From ``clk_core`` to ``clk_axi`` that includes a removal
check from the core reset synchronizer to the host's ``clk_axi`` flops. The table gives each binding path's
start point and endpoint pin.

Reset crossings
~~~~~~~~~~~~~~~

``scripts/reset_crossings.py`` reads a flat gate netlist, the slow Liberty files and the clocks and case analysis
of the func constraints, and carries the constants through every cell function, so that only func-mode inputs
count. A flop whose output reaches a data input of the other domain must not be cleared asynchronously by its own
reset, nor may any flop in its input cone, and no flop may be cleared by the other domain's reset. The
synchronizers' own stages are left out. ``check-reset-crossings`` reads ``CHECK_FINAL_NETLIST`` and
``check-reset-crossings-synth`` the synthesized netlist, which CI checks at both levels. The run record "Reset
crossing check" gives release 4.0's violations and what the check leaves out.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

``make gate-enables`` lists the setup slack of every clock gate's enable at the slow corner and its hold slack
at the fast corner, worst first, with the three worst paths in full, in ``gate_enables_<corner>.rpt``.
``scripts/gate_enables.tcl`` reads the final layout as the crossing table does and takes each
``sg13g2_slgcp_1``'s ``GATE`` pin. Sign-off judges these slacks, so the list has no limit. It stops when the
design has no gate or a pin has no slack, and the report ends with ``end of report`` only when it is whole.

Shift power
~~~~~~~~~~~

``make ir-shift`` also holds the shift run's ``power_mw`` to release 1.2's figure plus 2% (41.2 mW for
``etu``, 43.5 mW for the derivative). The shift run has no bench figure, so its goals cannot be judged by
sign-off there. A copy of the report with the power set over the bound must fail (``check-ir-fault``).

Func drop at the heaviest load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off averages the func power over the whole workload run, in which the threads inject for about a third of
the time. ``make ir-window`` runs sign-off's power and drop checks through a third configuration
(``signoff/LEVEL_window.toml``) whose activity is the workload's measured window alone, from its
``window_start_ns`` to its ``window_end_ns`` figure, where all sixteen threads inject. It must pass both checks,
by the same test as the shift run, whose fault case covers it. The func drop maps are drawn from this run.

Utilization
~~~~~~~~~~~

Release 2.0's utilization check failed at both levels (50.42% and 50.32% against 53% within one point), because
the clock gates took out the channels' hold multiplexers inside the fixed outlines. Release 3.0's outlines are
derived from those netlists and give 52.90% and 52.93%, so the check passes and ``tb/pending`` is empty. Make
reads a ``FAIL`` verdict of a check whose key that file lists as open and goes on, and a check that gives no
verdict still fails.

The table has no limit, since sign-off judges hold, so it has no verdict and is not one of the checks above. It
fails when an input is missing, when a session stops before the last line of its report, when a direction
has no path, and on a start point, endpoint, arrival or slack line that does not read.

Netlist simulation
~~~~~~~~~~~~~~~~~~

``tests/netlist/netlist_tb.sv`` instantiates the final netlist and has three runs:

* ``+test=shift`` holds ``test_mode`` and ``scan_en`` high and both resets released, and clocks group g at
  10g ns in each 40 ns period. Each chain shifts its own pseudo-random bits for its length plus 256 edges, and
  the bits seen at ``scan_out`` after edge k must be those sent in at edge k - L + 1, where L is the chain's
  length in the chain description. A chain that fails is searched for the delay it does have. The SRAM models
  count every rise of ``MEN``, ``BIST_MEN`` or ``BIST_EN`` and every clock edge with one of them high, from
  20 ns into shift mode on, and the count must stay 0.
* ``+test=mbist`` resets the design in func, writes 0x3FF to ``BIST_SELECT`` and 1 to ``BIST_CTRL`` over AXI,
  reads ``BIST_STATUS`` every 500 core cycles until ``done``, then reads ``BIST_FAIL`` and every
  ``BIST_FAIL_ADDRESS``. It passes with ``done`` set and no failure or refusal.
* ``+test=reset`` runs func from X with both resets asserted for 20 core cycles and checks ``cmp_out``,
  ``trig_out``, ``irq`` and the AXI ready and valid outputs at every falling ``clk_core`` edge, from the third
  cycle of reset to 200 cycles after its release.

All three runs use the simulator in four states from X, with the kit's cell models, its clock gate cells
included, and no timing. ``CHECK_SEED`` (7) seeds the simulator. The SRAM macros have the models in
``tests/netlist/sram_models.v``, behavioural models of our own with the macros' pins, because the checks need
an enable watch and a stuck bit that the kit's models lack. A stuck bit is planted in the macro whose path
contains ``+fault_macro=``, at ``+fault_address=``, bit ``+fault_bit=``. On the release-1.0 netlist the shift,
BIST and reset runs take about 3, 4 and 1 s, and each fault case about as long.

The shift and BIST runs are made a second time with every flop and latch of ``etu`` starting two-state from
random values drawn from the same seed, and must pass there too. These starts take 2 to 5 minutes each.

Damaged inputs
--------------

===============================  ===================================================  ===============================
Target                           Damage                                               Failure required
===============================  ===================================================  ===============================
``check-clocks-fault``           the first flop of chain 2 (group 1) clocked from     group 1 skew over 0.6 ns
                                 its group mux's output net
``check-hold-fault``             delay cells named ``hold_extra_*`` added to the      hold share over 8%
                                 final layout up to 9% of its cell area
``check-utilization-fault``      the top tenth of the rows removed                    utilization out of its band
``check-chains-fault``           chain 3 listed 2% longer                             spread over 1%
``check-scan-shift-fault``       the first flop of chain 5 bypassed in its chain,     chain 5 back after L - 1
                                 and the tooth RAM's ``A_BIST_EN`` tied to            edges, an enable at the tooth
                                 ``scan_en``                                          RAM during shift
``check-reset-x-fault``          the ``s_axi_bvalid`` flop without its reset          ``s_axi_bvalid`` unknown
``check-mbist-fault``            bit 7 of word 0x0A5 of the tooth RAM stuck at 0      ``BIST_FAIL`` 0x200, macro 9 first
                                                                                      at 0x0A5 on port A
``check-spares-fault``           the host band's spares taken out of the final DEF    host band short of every kind,
                                 and the report; a missing, an empty and a            a cell over 200 um from a
                                 malformed report                                     spare; cannot run, three times
``crossing-table-fault``         no slow SPEF; a hold false path from ``clk_axi`` to  the session stops naming the
                                 ``clk_core`` added to the func constraints; in that  file; no path from ``clk_axi``
                                 report, the first slack replaced by ``n/a``          to ``clk_core``; unparsed line
``check-reset-crossings-fault``  the clears of ``response_valid`` and                 rule (a) for ``response_valid``
                                 ``s_axi_awready`` on the core synchronizer's second  and ``request_valid``, rule (b)
                                 stage and of ``offer_write`` on the host's, in the   for ``s_axi_awready``; cannot
                                 synthesized netlist; a missing and a malformed       run, twice
                                 netlist
===============================  ===================================================  ===============================

The damage scripts are ``tests/damage_layout.py`` and ``tests/damage_netlist.py``.

Shift-mode drop and IR maps
---------------------------

The sign-off command can take the shift workload, so the shift-mode figure is its own power and drop check on a
second configuration, ``signoff/etu_shift.toml``. It includes the locked limits (1.6% at the simulated power),
sets ``[power] mode = "shift"`` and takes its bench from a design description that
``scripts/shift_design.py`` writes from ``design.json``, with the four scan clocks and the bench
``tests/netlist/shift_power_tb.sv``. That bench pulses both resets, then holds ``test_mode`` and ``scan_en``
high and shifts random bits into all eight chains for 4,000 cycles of the shift waveforms (group g high from
10g to 10g + 5 ns in each 40 ns period). Every flop toggles in half of the cycles, the functional inputs rest
and the macros stay idle. Power is counted over the shifting only. ``make ir-shift`` runs it on
``CHECK_FINAL_DEF`` with ``--only power,ir``. The configuration serves only these two checks.

``make ir-maps`` draws one picture for each mode and supply net from the voltage tables of the sign-off runs
(``scripts/ir_map.py``). Each bin of about 12 um shows the largest drop of the pins inside it, on a colour scale
from the net's smallest drop to its largest. Macros and empty areas stay grey.

Results
-------

The checks ran at commit eb9f93a of this branch on the back end's layout files of 07:40, when the head of
its branch was 3ec410c: stages ``4_scan``, ``6_detail_place`` and ``10_eco``, the SPEF of both corners and the
chain description, copied into the build folder. ``runs/checks.txt`` holds the full record.

==============================================  ================================================  ==========
Figure                                          Result                                            Limit
==============================================  ================================================  ==========
``clk_core`` insertion delay, latest            1.700 ns slow, 0.700 ns fast                      3.0 ns
``clk_axi`` against ``clk_core`` at the host    +0.002 ns slow, -0.007 ns fast                    0.2 ns
largest shift group skew (group 0)              0.231 ns slow, 0.090 ns fast                      0.6 ns
least edge separation (group 0 fall, 1 rise)    4.396 ns slow, 4.764 ns fast                      2.0 ns
hold cells (415 named ``hold*``, 4 delay)       0.38% of 1,331,282 um2                            8%
utilization of the scan floorplan               52.55%                                            53 +- 1%
chain lengths                                   1,560 to 1,561 flops, 0.06%                       1%
scan flush                                      all eight chains exact, no SRAM enable
memory BIST from AXI                            done after about 10,280 cycles, no failure
control outputs after reset                     none unknown
shift power (sign-off, typical corner)          40.94 mW
shift drop (sign-off)                           ``VDD`` 0.349% (4.19 mV), ``VSS`` 0.331%          1.6%
                                                (3.97 mV)
==============================================  ================================================  ==========

Every damaged input failed as required on the same files, with these lines:

* clocks: ``FAIL clock shift slow: shift group 1 skew 1.054 ns is over 0.6 ns``
* hold: ``FAIL hold buffers: hold buffers take 8.60% of cell area, the limit is under 8.0%``
* utilization: ``FAIL utilization: utilization 58.40% at the floorplan is over 1.0 point from 53.0%``
* chains: ``FAIL chain lengths: chain lengths 1560 to 1591 differ by 1.99%, over 1.0%``
* scan flush: ``chain 5 gives its pattern back after 1559 edges, not 1560`` and an enable at the tooth RAM
  during shift
* reset: ``s_axi_bvalid`` unknown from the first check on
* BIST: ``BIST_FAIL 0x200`` and ``BIST fault in macro 9 (u_tooth_ram) first at address 0x0a5 port A``

The same checks run on the derivative with ``LEVEL=etu_queue2``. Those of release 2.0 (runs AT and AU) are in
``runs/checks.txt`` and ``runs/checks_etu_queue2.txt``, with the maps of both modes in ``doc/units/ir`` and
``doc/units/ir_etu_queue2``. On both levels every damaged input failed as required.

.. figure:: ir/shift_VDD.png

   ``VDD`` drop in shift mode, sign-off run ``etu-shift`` on the layout of the results above, drawn by
   ``make ir-maps`` at commit eb9f93a. The three north taps and the two south taps show as the lowest drops.

.. figure:: ir/shift_VSS.png

   ``VSS`` drop in shift mode, same run. Here the two north taps and the three south taps show.

The spare check ran on the layout of run S (the run record Spare cells for a metal-only fix) and passed
with the largest distance 191.1 um (``mux2``). Its damaged inputs failed with these lines:

* ``FAIL spare cells: band host has 0 nand2, the plan 14``
* ``FAIL spare cells: u_host.s_axi_rdata\[30\]$_DFFE_PN0P_ lies 402.2 um from the nearest spare nand2, over
  200.0 um``
* ``FAIL spare cells: cannot run:`` for the missing file, for the report that ``lists no spare cells`` and for
  the ``unparsed line`` of four fields

The crossing table ran at 690c706 on run W's final DEF and SPEF files, copied into the build folder, and gave
+0.330 and +0.109 ns (slow and fast) from ``clk_core`` to ``clk_axi``, +0.419 and +0.147 ns back, and a worst
block hold of +0.289 and +0.100 ns. Each corner's session took about 50 s. Its fault target on the same files
failed each case with these lines:

* ``Error: crossing_hold.tcl, 11 crossing hold slow: cannot read build/checks/fault/crossing/missing.spef``
* ``crossing table: no path from clk_axi to clk_core at the slow corner``
* ``crossing table: unparsed line at build/checks/fault/crossing/bad_slack.rpt line 58: '            n/a   slack
  (MET)'``

Open points
-----------

* No func-mode IR map is drawn. The main configuration's power run needs the top-level bench's workload to
  pass, and at this commit its default run fails on the RTL itself (``sequencer 0 thread 0 x6 is
  0x0000228c, model 0x000004f8`` at 19,903 ns). ``make ir-maps`` draws the func maps once that run passes.
* The clock check reads the back end's SPEF. Without one it estimates wires from placement, which gives
  different figures.
* The hold share counts cells added after ``CHECK_PRE_REPAIR_DEF`` that are named ``hold*`` or are delay cells.
  A repair that named its buffers otherwise would be missed, so the clock and other added cells are printed
  beside it.
* The netlist runs have no cell delays. The scan flush shows the chains' order and length, not their hold
  timing, which the sign-off timing of shift mode covers.
* The BIST fault run plants one stuck bit. Faults that only a later March element finds, and faults on port B,
  are covered by the unit bench of the test controller, not on the netlist.
