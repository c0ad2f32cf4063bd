Own sign-off checks
===================

The sign-off command judges timing, layout, power and drop in its own terms, but some figures of the plan
lie outside it: the clock tree's insertion delay and the shift groups' timing, the share of hold buffers, the
utilization the floorplan was drawn at, the scan chains' lengths and function, the reset state of the control
outputs, the memory BIST on the real netlist and the drop in shift mode. We measure these with short scripts
of our own. Each check prints its figures and ends with one ``PASS`` or ``FAIL`` line, and each has a second
make target that feeds it a damaged input and requires it to fail.

The targets are in ``scripts/checks.mk``. ``make checks`` runs every check (use ``-k`` to see them all when one
fails), ``make checks-faults`` every damaged input, and ``make checks-record`` writes the figures and verdicts of
the last run, with the commit and the files read, to ``runs/checks.txt``. A check that cannot run (a missing
file, a crash of the tool, an unparsed line, no verdict) fails.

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
``CHECK_SPEF_slow``,      extracted parasitics for the clock check; without   none
``CHECK_SPEF_fast``       them it estimates from placement
========================  ==================================================  ==============================

Checks
------

=====================  ===============================================================  ====================
Check                  Figure                                                           Limit
=====================  ===============================================================  ====================
``check-clocks``       ``clk_core`` insertion delay, slow corner (latest arrival at     3.0 ns
                       any register or macro clock pin)
                       skew within each shift group, both corners                       0.6 ns
                       separation of the shift groups' edges at their flops, both       at least 2.0 ns
                       corners
                       mean ``clk_axi`` arrival against the mean ``clk_core`` arrival   0.2 ns
                       at the host's flops, both corners
``check-hold``         hold repair cells as a share of the final cell area              under 8%
``check-utilization``  cells and macros over the core, with scan flops                  53% within 1 point
``check-chains``       eight chains, two per group, longest over shortest; the chains   1%
                       hold every scan flop of the final layout
``check-scan-shift``   each chain's pattern comes out after exactly its length; no      exact, none
                       SRAM enable during shift
``check-reset-x``      control outputs known from three cycles into reset on            none unknown
``check-mbist``        March C- on all ten macros from AXI                              no failure
=====================  ===============================================================  ====================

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
sized for. ``scripts/chain_lengths.py`` reads the chain description and compares its flop total with the scan
flops in the final layout.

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

The shift and BIST runs are built with Verilator from a random start, with cell models made from the slow
Liberty by Yosys's Liberty reader, our own model of the clock gate cells, which that reader leaves out, and the
SRAM models in ``tests/netlist/sram_models.v``. These are behavioural models of our own with the macros' pins.
A stuck bit is planted in the macro whose path contains ``+fault_macro=``, at ``+fault_address=``, bit
``+fault_bit=``. The reset run uses the simulator in four states with the kit's cell models and no timing.

Damaged inputs
--------------

=============================  ===================================================  ===============================
Target                         Damage                                               Failure required
=============================  ===================================================  ===============================
``check-clocks-fault``         the first flop of chain 2 (group 1) clocked from     group 1 skew over 0.6 ns
                               its group mux's output net
``check-hold-fault``           delay cells named ``hold_extra_*`` added to the      hold share over 8%
                               final layout up to 9% of its cell area
``check-utilization-fault``    the top tenth of the rows removed                    utilization out of its band
``check-chains-fault``         chain 3 listed 2% longer                             spread over 1%
``check-scan-shift-fault``     the first flop of chain 5 bypassed in its chain,     chain 5 back after L - 1
                               and the tooth RAM's ``A_BIST_EN`` tied to            edges, an enable at the tooth
                               ``scan_en``                                          RAM during shift
``check-reset-x-fault``        the ``s_axi_bvalid`` flop without its reset          ``s_axi_bvalid`` unknown
``check-mbist-fault``          bit 7 of word 0x0A5 of the tooth RAM stuck at 0      ``BIST_FAIL`` 0x200, macro 9 first
                                                                                    at 0x0A5 on port A
=============================  ===================================================  ===============================

The damage scripts are ``tests/damage_layout.py`` and ``tests/damage_netlist.py``.
