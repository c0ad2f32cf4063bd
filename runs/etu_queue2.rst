The derivative etu_queue2, first layouts
=========================================

``etu_queue2`` is the etu RTL at ``COMPARE_QUEUE_DEPTH = 2`` on an outline of its own (the plan's section on the
derivative). These are its first runs, both on 8 threads with the same scripts as etu and ``LEVEL=etu_queue2``.

Outline
-------

The first scan netlist holds 1,309,160 um2 of cells (scan flops counted) and 843,622 um2 of macros. At 53% they
need a core of 4.062 mm2, which at 1.5:1 is 2,468.4 x 1,645.6 um. On the site and row grid that is 2,468.64 x
1,648.08 um (52.9%), and the 10 um margin gives a die of 2,488.80 x 1,670.76 um, 4.158 mm2 against the
specification's 4.2 mm2. The floorplan stage then gave the east band 327.84 um against etu's 252.48 um, and the
same rule cut it into 2 x 9 spare tiles.

Runs
----

* **Y**: the derivative's first layout at 59b8e16 and the changes after it (the CI steps and the crossing table,
  which touch no stage), from synthesis to GDS. Placement and global routing judged the floorplan first:

  ::

      detail place, slow, estimated wires     setup +1.58 ns
      global route, slow                      setup +0.19 ns (table RAM into its collar), no overflow
      Metal2 to Metal5 usage                  21.6%, 23.5%, 27.6%, 20.3%

  The router reported no gcell edge over the adjusted capacity anywhere, the east band included. After
  detailed routing the router's arbiter paths read -0.36 ns on the extracted wires, and the ECO brought them to
  +0.08 ns. Sign-off's slack read +0.091 ns setup and +0.077 ns hold. The whole sign-off run failed one check:

  ::

      FAIL  drc          3 of 4 items passed, 1326 s
              fail rule/TM2.b: 5 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.' at (422.58, 1660.57)
              in etu_queue2, (797.58, 1660.57) in etu_queue2, (1172.58, 1660.57) in etu_queue2 and 2 more

  The power grid counted its horizontal straps as if there were one per pitch, but the two nets alternate at
  half the pitch. At this core height the last ``VDD`` strap (centre 1,655.38 um) reached 0.4 um from the
  north taps (from 1,660.76 um). At etu's height the same count had left 59 um. Counting in half pitches
  (80c972e) gives etu the same offset, so etu's layout stayed byte for byte run W's, and puts the
  derivative's straps 26 and 37 um from the core edges.

* **Z**: the derivative from the power grid on at 80c972e, then ``signoff run signoff/etu_queue2.toml --record``
  (SIGNOFF PASS, 29 checks, 20 minutes), which wrote the derivative's rows of ``runs/signoff.csv``, then the
  shift-mode drop, the IR maps, the views, the own checks and the view checks. Global routing again had no
  overflow, and etu's rebuild at the same commit gave run W's GDS and DEF byte for byte. Every own check
  passed. ``make drc-deck`` on Z's GDS ran all 862 rules of the kit's deck, extra rules included, with no
  marker (2,638 s on 4 cores). Of the view checks, the abstract and the netlist checks passed, and the timing
  models passed at the typical and fast corners but not at the slow one:

  ::

      largest setup difference -0.0220 ns at trig_out[2]
        cmp_out[0] setup slack 3.490 ns with the model, 3.510 ns in the block
      FAIL views timing slow: 9 port slacks differ by more than 0.020 ns or are missing

  The nine are output ports (four ``cmp_out``, two ``trig_out``, three ``scan_out``), on which the slow model
  read 0.020 to 0.022 ns less slack than the block. etu's largest difference was 0.009 ns. The model's
  ``clk_core`` pin carries 0.119 pF against etu's 0.056 pF, since the tree builder put the derivative's root
  inverter 711 um from the pin (x plus y) against 422 um in etu. The check drove the clock pins from the
  constraints' driving cell, which sees that load lumped at the model's pin but spread along the net in the
  block, so the model's clock arrived later. The models are written with ideal clock pins, so the check now
  reads both the block and the model that way (the views notes, section Clock drive in the timing check). On Z's views the largest difference
  is then 0.005 ns at the slow corner and 0.003 ns at the others, and the fault case still fails. A first
  trial that started only the model's clocks from the block's arrival at the pin left differences of up to
  0.061 ns and was dropped.

.. image:: pictures/layout_2_0_etu_queue2.jpg

Release 2.0's layout of the derivative (the picture of run Z's is no longer kept) without its signal wires, drawn by ``make LEVEL=etu_queue2 layout-image``: the compare band on
the east edge is 75 um wider than etu's, and the rest of the floorplan keeps etu's order.

etu against the derivative
--------------------------

Run W is etu's release 1.1 layout (4e8a98f) and run Z the derivative's. Sign-off figures unless a check is
named. Slack is the worst of the mode at the named corner.

=======================================  ======================  ======================
Figure                                   etu, run W              etu_queue2, run Z
=======================================  ======================  ======================
synthesized cells (sign-off count)       58,506                  63,689
registers                                12,633                  13,561
placed cells, no fill                    82,484                  84,728
standard cell area                       1,428,533 um2           1,498,264 um2 (+4.9%)
die                                      3.991 mm2               4.158 mm2
utilization, cells and macros            58.22%                  57.56%
func power, workload                     101.3 mW                108.2 mW (+6.8%)
clock power                              25.3 mW                 27.3 mW
leakage power                            19.2 uW                 19.8 uW
setup, func, slow / fast                 +0.308 / +2.737 ns      +0.233 / +2.713 ns
hold, func, slow / fast                  +0.272 / +0.080 ns      +0.228 / +0.044 ns
setup, shift and capture, slow / fast    +0.827 / +5.811 ns      +0.734 / +5.676 ns
hold, shift, slow / fast                 +0.282 / +0.098 ns      +0.342 / +0.067 ns
shift group skew, slow / fast (own)      0.166 / 0.063 ns        0.189 / 0.100 ns
global route overflow                    2 tracks, one edge      none
core insertion delay, slow (own)         1.62 ns                 1.64 ns
clk_axi against clk_core at the host     +0.057 / +0.021 ns      -0.002 / -0.021 ns
edge separation, slow / fast (own)       4.447 / 4.776 ns        4.467 / 4.782 ns
hold buffers (own)                       0.44%                   0.33%
spare clusters, farthest cell (own)      103, 191.1 um           109, 188.0 um
wire length                              6.707 m                 6.527 m
drop, func (VDD / VSS)                   1.18% / 0.97%           0.99% / 0.96%
drop, shift (VDD / VSS)                  0.45% / 0.39%           0.37% / 0.38%
shift power                              40.4 mW                 42.6 mW
=======================================  ======================  ======================

The standard cell area grew by 69,731 um2, less than the 96,589 um2 by which the two scan netlists differ, and
the wire length fell. The func drop fell although the power rose, and its worst ``VDD`` point moved from
(244.3, 475.8) um to (242.6, 1,050.3) um in the west band. None of the three was traced.

Worst paths
-----------

* **Setup, func, slow (+0.233 ns):** ``u_capture.gen_channel[10].u_channel.event_dest[1]`` to
  ``u_router.u_arbiter.round_flag[28]``. A capture channel's pending destination selects that destination's
  credit count, and the arbiter's round robin over 32 sources then decides the grant, all in one cycle from
  the west band to the middle band: about 30 cells deep, of which the credit test is wider at depth 2 (a
  count of 0, 1 or 2 against a return and a spend). The same paths bind in shift (+0.734 ns), where they cross
  between scan groups. etu's worst path, the table RAM's read into its collar, is at +0.31 ns here.
* **Hold, func, fast (+0.044 ns):** ``u_seq1.u_program_ram.u_collar.write`` to the program RAM's
  ``A_BIST_REN``, a flop beside the macro driving a BIST pin with a hold time of its own. The ECO's hold
  repair stops at its margin of 0.1 ns on the flow's extraction, and sign-off reads such short paths about
  0.05 ns worse.

Left open
---------

* The derivative's setup (+0.233 ns) and func hold (+0.044 ns) are below etu's. Both meet the limits. Useful
  skew on the arbiter's flops was not tried, since the clock tree and ECO are the same stages as etu's.
* The congestion map of the east band was read from the router's totals only: no edge over capacity and
  layer usage of 21 to 28%. No picture of the map was kept.
