Release 1.1, the base-layer release
===================================

Release 1.1 takes release 1.0's frozen RTL through the flow with three changes to the layout: spare cells in
every band (run S), transition limits in the constraints of every mode with repair to them, and the clk_axi
balance split in two so that shift group 0 stays within the tree builder's bound (run T). Both were judged on
release 1.0's synthesis in runs of their own. Run U is the first layout with both.

Runs
----

* **U**: ``make signoff`` from a clean clone of 70549c2 with an empty build folder, on 8 threads. The flow
  reached GDS in under 3 minutes. Sign-off refused its output folder, which still held files of a run stopped
  minutes before in the same clone, so the same command ran again by hand into an emptied folder (24
  minutes). Every check passed except ``record``, since the figures recorded from release 1.0 no longer
  held:

  ::

      FAIL  record       17 of 19 items passed, 0 s
              fail cell_area_um2: 1.4285e+06, recorded as 1.3288e+06 (within 2.66e+04)
              fail wire_length_um: 6.7073e+06, recorded as 6.1734e+06 (within 1.23e+05)

  The shift-mode drop, the IR maps, the views and every own check and view check passed, the maps and
  views once the hand-run sign-off had written its report. ``make checks-faults views-faults`` on its layout
  failed as each case must.
* **V**: ``signoff run signoff/etu.toml --record`` on U's layout: SIGNOFF PASS, 29 checks passed, in 24
  minutes. It rewrote ``runs/signoff.csv`` (cell area 1.42853e6 um2, wire length 6.7073e6 um, setup
  +0.308 ns, hold +0.080 ns, power 101.3 mW).

* **W**: ``make signoff`` from a clean clone of 4e8a98f, the release commit, with an empty build folder:
  SIGNOFF PASS, 30 checks with ``record`` among them, then the shift-mode drop, the IR maps, the views, every
  own check and every view check passed, in 44 minutes on 8 threads with run X beside it for the last 19.
  Its GDS and final DEF are byte for byte run U's, and every sign-off figure and own check equals U's. ``make
  checks-faults views-faults`` on its layout failed as each case must (``runs/checks.txt`` holds its own
  checks).
* **X**: ``signoff run signoff/etu.toml --release`` in W's clone: SIGNOFF PASS, 30 checks, in 19 minutes. It
  notes that the kit's extra rules were not run, since the release is over 10,000 cells; ``make drc-deck`` ran
  them on U's GDS with no marker (the record The kit's whole DRC deck).

Release 1.0 against release 1.1
--------------------------------

Run R is release 1.0 (79a125f) and run U is release 1.1's layout. Sign-off figures unless a check is named.

=======================================  ======================  ======================
Figure                                   Run R                   Run U
=======================================  ======================  ======================
placed cells, no fill                    72,530                  82,484 (1,442 spare)
standard cell area                       1,328,752 um2           1,428,533 um2 (+7.5%)
utilization, cells and macros            55.66%                  58.22%
leakage power                            17.3 uW                 19.2 uW
func power, workload                     100.6 mW                101.3 mW
setup, func / shift / capture, slow      +0.286 / +0.759 /       +0.308 / +0.827 /
                                         +0.759 ns               +0.827 ns
hold, func / shift / capture, fast       +0.080 / +0.073 /       +0.080 / +0.098 /
                                         +0.073 ns               +0.098 ns
shift group skew, slow / fast            0.422 / 0.164 ns        0.166 / 0.063 ns
(own check, largest group)               (group 0)               (group 2; group 0 0.143)
clk_axi against clk_core at the host     +0.129 / +0.058 ns      +0.057 / +0.021 ns
(own check, slow / fast)
port-register skew                       0.320 ns                0.090 ns
hold cells (own check)                   0.53%                   0.44%
global route, over adjusted capacity     none, after 6 passes    2 tracks on 1 edge
                                                                 (Metal3), after 23
drop, func (VDD / VSS)                   1.10% / 0.98%           1.18% / 0.97%
                                         at 100.6 mW             at 101.3 mW
drop, shift (VDD / VSS)                  0.41% / 0.37%           0.45% / 0.39%
                                         at 39.5 mW              at 40.4 mW
wire length                              6.17 m                  6.71 m
=======================================  ======================  ======================

The cells added besides the spares are mostly placement repair's buffers for the 0.75 ns data limit, which
run T measured alone (+5,316 cells and 4.2% of the cell area). Leakage rises with the area. The func drop
rose by 0.08 points of VDD, more than the 0.7% of power alone would give. Its worst point is at (244, 476) um,
in the capture band. We did not look further, since it stays 0.42 points under the 1.6% that the
specification's limit gives at the simulated power.

The global route ended with one Metal3 edge at (1051, 1008) um two tracks over the capacity that it holds
back for the detailed router, where the tracks themselves still had room. The flow accepts an edge with free
tracks, and detailed routing finished with no violation. Run R ended with none.

Slews from ``scripts/slew_counts.tcl`` at the slow corner on the final DEF with the flow's extraction, worst
of rise and fall at each pin:

==========================  ==============  ==============  ==============
Pins                        Run R           Run T           Run U
==========================  ==============  ==============  ==============
pins read                   652,570         667,150         684,490
over 0.5 ns                 15,835          782             3,808
over 0.75 ns                4,286           0               0
worst pin                   1.684 ns        0.677 ns        0.728 ns
worst clock pin             0.167 ns        0.168 ns        0.181 ns
worst memory pin            0.385 ns        0.367 ns        0.344 ns
==========================  ==============  ==============  ==============

Every pin stays under the 0.75 ns limit. Behind the two worst pins, run U's list is led by scan enable pins
of the sequencers' flops at 0.70 ns, on the ``scan_en`` tree, which func holds at 0. Why run U has more pins
over 0.5 ns than run T was not looked into.

Not run
-------

* U's sign-off ran by hand after ``make signoff`` had been refused its folder, so U alone is not a clean
  ``make signoff``; W is.
* The whole DRC deck ran on U's GDS, not again on W's identical copy.
* No fix was made with the spare cells.
