Hand-off views
==============

The chip team integrates the etu from a set of views of its final layout, the routed and filled database
of the ECO stage (of the metal-only patch stage, after such a patch). ``make views`` writes all of them into
``build/views/`` in a few router sessions and short scripts, from ``10_eco.odb``, its DEF, the corner parasitics
of the last stage and the GDS. The views
are built outputs and none is committed. ``MANIFEST.txt`` in the folder names the commit and gives a
checksum for each other file, and ``NOTES.txt`` is a short text version of the integration notes
(``flow/views_notes.txt``). ``make signoff`` builds the views after the IR maps of its own run.

Views
-----

=============================  ===============================================  ====================================
File                           Content                                          Written by
=============================  ===============================================  ====================================
``etu.gds``                    the block's GDS                                  a copy of the ``gds`` target's file
``etu.v``                      final netlist with the scan chains               ``flow/views.tcl``
``etu_pg.v``                   the same with ``VDD`` and ``VSS`` on every       ``flow/views.tcl``
                               cell, fill cells included, and on each macro's
                               ``VDD!``, ``VDDARRAY!`` and ``VSS!``, for LVS
``etu.lef``                    abstract: outline, pins, supply taps,            ``flow/views.tcl``
                               obstructions
``etu_<corner>.lib``           timing model of func mode at the slow,           ``flow/timing_model.tcl``, one
                               typical and fast corners                         session per corner
``etu_<corner>.spef``          parasitics of the final layout                   ``flow/views.tcl`` (typical),
                                                                                ``flow/scale_spef.py``
``etu_<mode>.sdc``             func, shift and capture constraints with every   ``flow/mode_sdc.tcl``, one session
                               helper resolved                                  per mode
``etu_scan.yaml``              chains, groups, waveforms and test protocol      ``flow/views.tcl`` (trace),
                                                                                ``flow/scan_description.py``
``ir_<mode>_<net>.png``        drop maps of both rails in func and shift        copies from ``IR_MAP_DIR``
``NOTES.txt``                  the integration notes in short                   a copy of ``flow/views_notes.txt``
``MANIFEST.txt``               the commit and a checksum of each other file     ``flow/views.mk``
=============================  ===============================================  ====================================

Abstract and netlists
~~~~~~~~~~~~~~~~~~~~~

The abstract is written with every layer that the block uses blocked over the whole outline, which covers
Metal1 to Metal5 and the grid's TopMetal1 and TopMetal2. The 187 signal pins keep the shapes and layers
they were placed with (Metal3 on the west and east edges, Metal4 on the north and south edges), with the
antenna figures of each. ``VDD`` and ``VSS`` are pins with the ten 10 um tap squares on TopMetal2 at the
north and south edges.

Parasitics
~~~~~~~~~~

The typical file is a fresh extraction of the final database with the kit's nominal rules. The slow and
fast files take its values times the capacitance unit that the final stage's own corner files carry
(1.12 and 0.88). Those files state the scale in their unit line, which the SPEF standard does not allow,
so the views write every capacitance out in 1 pF.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with only its corner's libraries and parasitics loaded, so
no corner takes another's clock-to-output. The constraints are ``constraints/model.sdc``: the func
clocks, case analysis and derates and the reset pins' hold exception, without the ports' driving cells,
which the model would otherwise count into every arc. Port budgets shape no arc and are left out. The
typical corner uses the cells at 1.20 V and 25 C and the memories' typical views. The block was repaired
at the slow and fast corners only, so the notes and the model's own comment call that model's figures
estimates. Sign-off times the typical corner as well and passed there in run U. The views of run U carry
that comment, while those of runs P and R still carry an older one that said the block was signed off at the
slow and fast corners only. Each model's
comment names the registers that the budgets of ``etu_func.sdc`` count from, with their early and
late clock arrival from the block's clock pins at its corner.

The models carry no derate on their clock-to-output arcs, while their setup and hold arcs include the
block's 5% derates. A top must therefore time them with the derates of the func constraints.

Constraints
~~~~~~~~~~~

Each mode's constraints are read once on the final database with the slow and fast corners and their
parasitics loaded, and written back by the timer. Clocks, uncertainty, derates, case analysis, driving
cells, loads and port budgets are then literal. A budget keeps its ``-reference_pin`` on the register that
the budget helper chose, which is standard SDC. The writer names the slow library on each driving cell,
and the views drop that name, so that every corner finds its own cell. The constraints are read only after
the parasitics, because a second reading in one session adds each scan-mode port's early budget again from
another register.

Scan description
~~~~~~~~~~~~~~~~

Each chain is followed on the final database from its ``scan_in`` pin through the scan data pins of its
flops to its ``scan_out`` pin, across the buffers, inverters and delay cells that repair added. The shift
constraints give each flop's clock, and a chain with more than one clock stops the build. The description
must agree with the stitching stage's list in each chain's group, length and end flops. On run U's
layout the eight chains hold 12,633 flops, 1,579 each and 1,580 in chain 1, and the description lists no
flop that holds the complement of its bit. It is the same file, byte for byte, as run R's, and the 103 spare
flops are on no chain. The groups' waveforms and the held pins come from
the written shift and capture constraints. That capture holds ``scan_en`` low and both reset pins released
is the plan's test protocol, since the capture constraints leave those pins as timed inputs.

IR maps
~~~~~~~

The maps are copied from ``IR_MAP_DIR``, by default the folder that ``make ir-maps`` draws into.
``make views`` starts no sign-off run and fails, naming the missing file, when a map is absent. In
``make signoff`` the maps are drawn from the same run's drop results before the views are built.

Checks
------

``make check-views`` runs the three checks, and ``make signoff`` runs it with the project's other checks.
``make views-faults`` feeds each check its damaged view. Each check ends with a ``PASS`` or ``FAIL`` line,
and a run that leaves no verdict gets a ``FAIL`` line from make.

==========================  ============================================================  ====================
Check                       Comparison                                                    Limit
==========================  ============================================================  ====================
``check-views-timing``      setup and hold slack of every port with the model in a top,   20 ps
                            against the block's own timing, at each corner
``check-views-abstract``    the LEF's outline, pins, shapes, sides and layers against     exact
                            the final DEF, and an obstruction over the whole outline on
                            every layer with wires in it
``check-views-netlist``     ``etu_pg.v`` against ``etu.v``: modules, ports, wires,        exact
                            instances and masters, the nets on every signal pin bit by
                            bit, and every supply pin of the LEF on its rail
==========================  ============================================================  ====================

The timing check runs two OpenROAD sessions per corner (``scripts/block_port_timing.tcl`` and
``scripts/check_views_timing.tcl``). The first reads the final DEF with the corner's libraries and
parasitics and ``constraints/func.sdc``, and writes each port's worst setup and hold slack, the
constraints as the timer holds them, and the early and late clock arrival at each register that a budget
counts from. The second builds a top with the block as its one instance from the technology LEF, the
abstract and the model, and reads those constraints. Each budget is moved by its register's arrival, late
for setup and early for hold, and the derates stay. Some ports are only named:

* the clock pins, whose slack in the block is that of every path they clock;
* the scan clocks, ``scan_en`` and ``test_mode``, held by case analysis in func;
* ten AXI address and protection inputs that drive nothing;
* ``rst_core_n`` and ``rst_axi_n``, under a 3.0 ns limit that leaves out the clock latency. The model can
  only check them against its clock pin with the latency included. Both slacks are printed.

``make check-views-timing-fault`` runs the same two sessions at the slow corner with the fast model in
place of the slow one, and both write only under ``fault/`` in the view checks' folder. The block's timing
is read there again rather than taken from ``check-views-timing``, whose rule always runs and would
rewrite its slow results. It therefore needs no earlier run of the check and leaves its results as they
were.

The abstract check is ``scripts/check_abstract.py``. It fails on any statement of the LEF, or of the DEF's
pins, that it does not read.

The netlist check is ``scripts/check_views_netlist.py``. It reads both netlists with its own reader for the
structural Verilog that the writer produces: module headers, port and wire declarations, ``assign``
statements and instances with named connections. Any other statement, a file that ends inside a statement,
a netlist without a module or without instances fails the check. Connections are expanded to bits,
so a bus named whole, by range or as a concatenation compares equal. The check requires:

* the same modules, and in each the same ports with the same directions and ranges, in the same order,
  once ``VDD`` and ``VSS`` are taken out of ``etu_pg.v``'s list;
* ``VDD`` and ``VSS`` as scalar ``inout`` ports of ``etu_pg.v`` only, and the same wires in both;
* the same instances with the same masters, and on every signal pin the same nets, bit for bit, with as
  many bits as the LEF pin has;
* every pin that the cell and macro LEFs mark ``USE POWER`` on ``VDD`` and every ``USE GROUND`` pin on
  ``VSS`` in ``etu_pg.v`` (the cells' ``VDD`` and ``VSS``, the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!``),
  no supply pin connected in ``etu.v``, and no signal pin on a supply net.

The check compares the two files with each other only. That ``etu.v`` is the layout's netlist rests on the
writer, and no LVS has read ``etu_pg.v``.

Results
-------

Run U, ``make signoff`` from an empty build folder at 70549c2, built the views on its own layout and ran
``make check-views`` on them, and all three checks passed. The run did not time the two steps. The folder
holds 566 MB, most of it the three SPEF files (141 MB each) and the GDS (103 MB).

=======  ========  ==================================  ==================================  =======
Corner   Slacks    Largest setup difference            Largest hold difference             Verdict
=======  ========  ==================================  ==================================  =======
slow     334       -9.1 ps (``scan_out[6]``)           +7.5 ps (``cmp_out[5]``)            PASS
typ      334       +6.6 ps (``scan_in[0]``)            +6.3 ps (``scan_out[0]``)           PASS
fast     334       -5.3 ps (``cmp_out[12]``)           +5.0 ps (``cmp_out[6]``)            PASS
=======  ========  ==================================  ==================================  =======

Each corner compared the setup and hold slack of 167 ports and moved 354 budgets by their register's
arrival. The reset pins, not compared:

=======  ==============================  ==============================
Corner   ``rst_core_n`` model / block     ``rst_axi_n`` model / block
=======  ==============================  ==============================
slow     3.671 / 2.395 ns                3.727 / 2.364 ns
typ      3.427 / 2.639 ns                3.467 / 2.607 ns
fast     3.281 / 2.769 ns                3.309 / 2.737 ns
=======  ==============================  ==============================

The abstract matched the DEF: outline 2,432.64 x 1,640.52 um (release 3.0's is 2,380.32 x 1,598.94 um), 189 pins with 197 shapes (west 20, east 20,
north 123 and south 28, the supply pins counted on both edges), and Metal1 to TopMetal2 both wired and
blocked.

``make views-faults`` is not part of ``make signoff`` and was not part of run U. Its last recorded run, at
67e9d95 on an earlier layout, gave:

========================================  ===============================================================
Damaged view                              Result
========================================  ===============================================================
the fast model against the block's slow   FAIL, all 334 compared slacks off by more than 20 ps,
timing                                    up to +2.414 ns setup and -2.037 ns hold at ``scan_out[3]``
``cap_in[3]`` moved 8.4 um along the      FAIL, naming the pin and both shapes
west edge in the LEF
========================================  ===============================================================

The timing fault case ran again with the rule of d96cbec on run W's views and final DEF, copied into the
build folder, right after ``make check-views-timing``, whose three result files matched run W's byte for
byte. In about a minute it failed with ``FAIL views timing slow: 333 port slacks differ by more than 0.020
ns or are missing``, up to +2.749 ns setup and -2.479 ns hold at ``scan_out[2]``. The 24 files of the view checks' folder
outside ``fault/`` kept their SHA-256 sums and modification times. Before d96cbec the same sequence
deleted and rewrote the seven slow-corner files (``block_slow.*`` and ``timing_slow.*``), and
``block_slow.sdc`` came back with a new date line. The abstract and netlist fault cases were not run again.

The netlist check was added after release 1.0. On run U's views, where ``etu.v`` is byte for byte the ECO
stage's netlist, it passed:

=======================================  ===========================================================
Figure                                   Run U's views
=======================================  ===========================================================
modules                                  1, ``etu``
ports                                    36 names, 187 bits, and ``VDD`` and ``VSS`` in ``etu_pg.v``
wires                                    81,759
instances                                198,738: 82,484 cells, 10 macros and 116,244 fill cells,
                                         which have supply pins only
signal pin connections                   283,328 pins, 285,871 bits, all equal
supply pin connections                   198,748 on ``VDD`` (the ten macros' ``VDDARRAY!`` included),
                                         198,738 on ``VSS``
=======================================  ===========================================================

It first ran at f1a415e on run R's views, the set that ``make signoff`` at 79a125f built, where it took
about 15 seconds. ``make check-views-netlist-fault`` at the same commit on the same views failed each
damaged copy:

==========================================  ============================================================
Damaged ``etu_pg.v``                        Result
==========================================  ============================================================
the nets on ``A1`` and ``B1`` of the first  ``FAIL views netlist: 2 differences``, naming
``sg13g2_a22oi_1`` swapped                  ``_046841_`` and both nets on each pin
an ``sg13g2_buf_1`` named ``extra_buffer``  ``FAIL views netlist: 1 difference``,
added on an existing net                    ``instance extra_buffer (sg13g2_buf_1) only in
                                            pg_extra_cell.v``
``VSS`` of the first ``sg13g2_sdfrbpq_1``   ``FAIL views netlist: 1 difference``, naming the flop's
on ``VDD``                                  ground pin on ``VDD``
==========================================  ============================================================

By hand, the check also failed on a missing file, an empty file (``no module``), a file cut off inside an
instance, a module without instances, and an ``always`` statement or an instance with a parameter list
added to ``etu_pg.v``, the last two naming the file and line.

By hand, the abstract check also failed on a missing LEF, a LEF cut off inside a pin and a polygon pin
shape, and the timing check left no verdict on a missing LEF, which make turns into a ``FAIL`` line.

Clock drive in the timing check
-------------------------------

The timing check reads the block and the model with the func constraints, but with the clock pins driven
ideally (``func_ideal_clocks.sdc`` in the check folder, the func constraints without the clock ports'
driving cell), as the models were written. A model lumps its clock pin's load, and a driving cell sees that
load whole where the block spreads it along the clock input net. On the derivative's layout (run Z), whose
``clk_core`` pin carries 0.119 pF against etu's 0.056 pF because its root inverter sits 711 um from the pin,
the check with the driving cell read nine output slacks of the slow model 0.020 to 0.022 ns under the
block's, over the 0.020 ns tolerance. With the ideal drive the largest difference at the three corners is
0.005 ns, and the fault case (the fast model against the slow block) still fails at 332 ports. The chip sees
the lumped load too, so a top that drives these pins through its own tree reads the block's clock up to
that much late at the slow corner.

``make clock-pin-load`` measures that cost at every data port. It runs the block and the model at the slow and
fast corners twice, once with the ideal clock drive of the check and once with the func constraints' own
``sg13g2_buf_8`` on each clock pin, and ``scripts/clock_pin_load.py`` gives the models' clock pin loads, the
clock arrivals, and the largest and median port slack difference by check, with the change from ideal to
driven port by port. The change is what the lumped load costs, since the two runs differ only in the clock
drivers. On release 3.0's layouts the largest change is 0.021 ns at the slow corner and 0.014 ns at the fast
corner at both levels, and the integration notes give the table. It is a measurement without a limit, and
fails only on a missing file, run or figure; ``make clock-pin-load-fault`` feeds it a model without the
``clk_core`` capacitance and a port file cut short, and both must fail. It takes about three minutes a level
and stays out of ``make signoff``.

Open points
-----------

* No check reads the three SDC views back or times the shift and capture modes against them. The timing
  check uses its own reading of ``constraints/func.sdc`` in a single-corner session, so its budget
  registers can differ from those in ``etu_func.sdc``, which were chosen with both corners loaded. On run
  P's layout they differ, but a one-off read of both with the check's inputs puts their clock arrivals at
  most 1.1 ps apart at the slow and fast corners. The typical corner was not read. On another layout the gap
  can be larger, and a top that keeps the views' budgets then reads the ports' slack that much apart from
  a single-corner reading.
* ``etu_pg.v`` has not been through LVS. The netlist check ties it to ``etu.v`` but compares neither with
  the layout. The scan description has not been simulated, and the netlist flush check still takes its
  lengths from the stitching stage's list.
* The reset pins' limit cannot be expressed in the models, which read their setup slack better than the
  block by 0.5 to 1.4 ns.
* Typical figures are estimates.
* Outside ``make signoff`` the IR maps are only as recent as the last ``make ir-maps`` in the build
  folder, and ``make views`` does not check that they were drawn from the same layout.
