Release 4.0, the host-write rows met at both levels
===================================================

Release 4.0 is a base-layer revision of both levels. Its RTL meets every row of the interface
specification's section on host writes and events, which release 3.1 stated and its RTL missed in 22
checks of the bench's ``write_edges`` test. Its layouts are new from synthesis on, on release 3.0's
outline, pins, pin layers and supply taps, with fresh spare cells and a buffer at each clock pin. ``ID``
reads 0x45545503.

Sources
-------

Release 3.1's RTL and bench patches became the sources in ``rtl/`` and ``tb/`` (784a7ba), and ``eco/``'s
patches and digests left the build. The metal-only patch stage stays for a later patch on release 4.0's
database: with a patch in ``eco/`` the layout ends with ``11_metal_eco``, and make stops until the level's
sign-off configuration reads it (the back end's unit note). The RTL freeze was reopened for the host-write
change set alone, with the ``write_edges`` report and release 3.1's open rows as its reason.

The RTL change
--------------

Four units acted one core edge after the edge that the rows give, because they registered the host's
register bus once more in their own band, or judged an event with a control bit of the wrong cycle. Each was
fixed where the edge arose (the plan's subsection "Release 4.0 host writes"):

============================  ==============================================  ==============================
Unit                          Cause                                           Fix
============================  ==============================================  ==============================
capture                       bus registered again in the west band           its register stage takes the
                                                                              host's request stage
compare                       bus registered again; ``cmp_out`` took the      request stage; the port
                              level's next value, which hid it                register follows the level
time base                     ``TB_TIME`` loaded at edge 3, prescaler         loads from the request stage,
                              restarted; read one edge ahead of the stamps    prescaler kept; reads the
                                                                              consumers' copy
angle unit                    edge judged with the enable and polarity of     ``ANGLE_CTRL`` of the accept
                              the wrong cycle; a disable cut edges in flight  cycle travels with each edge
sequencers                    bus registered again (found once the            request stage, decode from its
                              ``TB_TIME`` read was corrected)                 own register
============================  ==============================================  ==============================

A clear in the cycle of a set keeps the flag set in every unit. The fixed latencies did not move: a
short-circuit detect reaches ``cmp_out`` at edge 5 and a routed event is in the destination's input register
at most 4 cycles after it is sent (bench runs ``shutdown`` and ``router``). A compare match now shows at
``cmp_out`` one edge after the channel's level, one core cycle later than in release 3.1 for the same
target.

The review of release 4.0 (the design review's findings H1 to H6) found the compare unit still one edge
late, the angle reset cut off by a disable and the ``TB_TIME`` read one ahead of the stamps; each was fixed and
tested, and the corrected read showed the sequencers' late edge, which was fixed the same way. The rows for
a push against a move and a move against a flush were written again from the plan and the specification
alone: the outcomes agree, and the rows now also state the credits and the active-word registers.

Layout
------

Both levels were taken through the whole flow from the new RTL, on release 3.0's outlines. The north and
south pin rows are now centred at fixed positions, release 3.0's, since the middle band's centre, from which
the floorplan placed them, moves with the units' cell areas and had moved every Metal4 pin by one track (run
BS). The footprint check compares each abstract with a reference written from release 3.0's layout and passes
at both levels: outline, 189 pins, 197 pin shapes and their layers, the ten supply taps among them.

Each clock input now drives one ``sg13g2_buf_8`` at its pin, legalized and held there, since the tree
builder had moved the ``clk_core`` and ``clk_axi`` buffers up to 1.2 mm towards their flops (run BR), which
left the pin's load at the whole root net. With the buffers held, a driven pin sees about 0.010 pF.

Three flow settings changed on the way, each from a run:

* The ECO sizes buffers and inverters on constant nets at 30 fF a unit of drive, repeating until no cell
  grows (at most four passes), since the scan enable's chain of weak cells took 22.6 ns and missed capture
  setup by 1.26 ns at etu (run BT).
* Global routing keeps no reserve on Metal3, and a route that leaves its tracks in one round passes when its
  last round ends with every edge on its tracks, as etu's did at the middle band's west mouth, where the
  sixteen capture channels' words meet (runs BZ and CA); its detailed route ended with no violation.
* The repairs from the clock tree to global route and the ECO's design repair keep slews 25% under the
  limit, since sign-off read long nets' slews up to 20% above the flow's (runs CB and CD), and the ECO
  repairs hold once more after its design repair, since buffering in the ECO alone had cost etu 0.15 ns of
  setup and 0.07 ns of hold (run CF).

Runs
----

BR to CG are in the runs table with their notes: the trials of the clock pin buffers and the footprint (BR,
BS), the first ``make signoff`` of the new RTL (BT, BU), the ECO's constant-net sizing (BV), the global route
at the middle band's west mouth (BZ, CA), the transition misses and the ECO's slew margin (CB to CE), and
``make signoff`` at 430bdc0 (CF, CG), whose ECO buffering left etu under the setup and hold targets. The
release runs are:

* CH and CI: ``make signoff`` from a clean clone of bbb2dd3 with an empty build folder, both levels side by
  side on 6 threads each. Both layouts reached GDS. etu's sign-off run passed every check but ``record``,
  whose figures had moved, and ``drc``, whose KLayout run was ended from outside while it ran (a clean-up of
  other runs on the machine stopped it, not a marker); the derivative's sign-off run was ended by the
  machine's memory limit, with four sign-off runs at once, after 16 checks had passed. The own checks and
  view checks of both levels ran to the end (below).
* CJ and CK: ``signoff run --record`` on CH's and CI's layouts: SIGNOFF PASS with 29 checks each, ``drc``
  among them. They wrote ``runs/signoff.csv`` (e0cefe1).
* CL and CM: ``signoff run --release`` on the same layouts at e0cefe1: SIGNOFF PASS with 30 checks each, ``record`` against the committed figures and ``drc`` among them.
* The kit's whole DRC deck on both GDS: ``make drc-deck`` started on both GDS beside CJ to CM. Its main, back-end and well parts ended with no marker at both levels; its extra rules, which run on one core, had not finished when the release landed, so the whole deck is open for release 4.0. Sign-off's ``drc`` check (the deck without the extra rules) passed in CJ to CM.

Figures against release 3.1
---------------------------

Release 3.1's figures are those of runs BJ and BK (release 3.0's base layers); release 4.0's are CH's and
CJ's (etu) and CI's and CK's (etu_queue2). Slack is the worst over the modes at the named corner.

=====================================  ======================  ======================  ======================  ======================
Figure                                 etu, 3.1 (BJ)           etu, 4.0 (CH, CJ)       etu_queue2, 3.1 (BK)    etu_queue2, 4.0 (CI,
                                                                                                               CK)
=====================================  ======================  ======================  ======================  ======================
synthesized cells                      47,730                  47,797                  50,879                  51,050
placed cells                           70,091                  71,540                  74,295                  76,268
cell area, mm2                         1.332                   1.355                   1.419                   1.449
floorplan utilization                  52.90%                  52.94%                  52.93%                  52.96%
wire length, m                         6.31                    6.36                    6.62                    6.75
setup, func, slow, ns                  +0.268                  +0.257                  +0.222                  +0.292
hold, func, fast, ns                   +0.083                  +0.111                  +0.083                  +0.105
setup, shift and capture, slow, ns     +0.867                  +0.577                  +0.919                  +0.977
hold, shift / capture, fast, ns        +0.085 / +0.085         +0.111 / +0.063         +0.083 / +0.074         +0.105 / +0.103
clk_axi against clk_core, slow / fast  +0.066 / +0.035         +0.037 / +0.034         +0.006 / +0.066         +0.061 / +0.035
core insertion delay, ns               2.25                    2.19                    2.03                    2.25
skew in a shift group, slow / fast     0.217 / 0.085           0.231 / 0.079           0.230 / 0.092           0.208 / 0.107
shift edge separation, slow, ns        4.467                   4.252                   4.500                   4.405
hold buffers, of cell area             0.44%                   1.20%                   0.45%                   1.45%
port-register skew, ns                 0.125                   0.142                   0.131                   0.106
func power, mW (window)                68.70 (88.33)           69.00 (88.64)           68.84 (88.52)           69.74 (89.39)
shift power, mW                        40.57                   40.95                   42.97                   43.29
func drop VDD / VSS (window)           0.62 / 0.59%            0.59 / 0.54%            0.63 / 0.58%            0.60 / 0.60%
                                       (0.75 / 0.69%)          (0.73 / 0.65%)          (0.78 / 0.69%)          (0.74 / 0.69%)
shift drop VDD / VSS                   0.47 / 0.34%            0.46 / 0.34%            0.44 / 0.40%            0.46 / 0.40%
spare reach, farthest                  388.0 um (open)         189.5 um                288.9 um (open)         190.9 um
clock pin load, largest port error     0.021 ns                0.0033 ns               0.021 ns                0.0031 ns
interface rows (write_edges)           22 checks missed        met                     22 checks missed        met
lines, branches                        99.6%, 98.7%            99.6%, 98.8%            99.6%, 98.7%            99.6%, 98.8%
mutants (all, control)                 27/30, 19/20            27/30, 19/20            27/30, 19/20            27/30, 19/20
=====================================  ======================  ======================  ======================  ======================

The cell area grew by 1.7% at etu and 2.1% at the derivative: the request stage's buffers, the 25% slew
margin of the repairs and the constant nets sized to 30 fF a unit of drive. Hold buffers rose from 0.44% to
1.20% of the cell area at etu, mostly on the request stage's paths from ``clk_axi`` flops into the
sequencers' memories, which the SRAMs' hold time binds. Power moved by less than 1.3%.

Worst paths
-----------

* etu, setup at the slow corner in func (+0.257 ns): the table RAM's port A read data into its collar (``u_table_ram.u_collar.a_all_ones[3]``), which the macro's clock-to-output of 6.4 to 6.6 ns binds, as the plan's risks expect.
* etu, hold at the fast corner: +0.111 ns in func, a capture channel's event word into the router's capture group register; +0.063 ns in capture, the tester-timed ``scan_en`` into the core reset synchronizer.
* etu_queue2, setup (+0.292 ns): the same table RAM path.
* etu_queue2, hold: +0.105 ns in func, a capture channel's stamp into a neighbouring channel; +0.103 ns in capture, ``rst_axi_n`` into the AXI reset synchronizer.

Abstract against release 3.0
----------------------------

``make check-views-footprint`` compares each level's new LEF with a reference written by
``scripts/check_footprint.py`` from release 3.0's layout (656a086): both pass with the same outline, 189 pins
and 197 pin shapes on the same layers (Metal3 40, Metal4 147, TopMetal2 10). The fault case, a pin moved by
8.4 um, fails as it must.

Clock pin load
--------------

``make clock-pin-load`` (runs CH and CI), ideal and driven clock pins, 97 inputs and 70 outputs:

==================================  ===============  ===============  ===============  ===============
Figure                              etu, slow        etu, fast        etu_queue2,      etu_queue2,
                                                                      slow             fast
==================================  ===============  ===============  ===============  ===============
``clk_core`` pin load, pF           0.0103           0.0111           0.0110           0.0116
``clk_axi`` pin load, pF            0.0106           0.0112           0.0103           0.0111
largest model less block, ps        3.3              1.3              3.1              1.4
largest change, ideal to driven     0.3              0.2              0.3              0.2
pins, ps
==================================  ===============  ===============  ===============  ===============

Release 3.1's models lumped 0.124 pF at etu's ``clk_core`` and read port slacks up to 21.4 ps off with driven
pins. The fault case that scales the slow model's ``clk_core`` load by ten fails on 108 of 1,336 port slacks.

What was left open
------------------

* The sign-off runs of CH and CI did not end in SIGNOFF PASS for reasons outside the design (a stopped DRC
  run and the memory limit), so the passing sign-off verdicts of these layouts are CJ's, CK's and the release
  runs'.
* Setup stays within 0.06 to 0.09 ns of the +0.20 ns target at both levels, on the table RAM's read path, and
  the derivative's shift power lies 0.21 mW under its bound.
* Hold buffers grew to 1.2 to 1.5% of the cell area, on the request stage's paths into the sequencers'
  memories; no fix was tried, since the 8% limit is far.
* The global route of etu at bbb2dd3 needed no off-track round; the rule that allows one, with every edge on
  its tracks at the end, rests on run CA alone.
* The bench's angle cases rely on the angle unit note for what a disable leaves in the position and
  ``ANGLE_PERIOD``, which the specification does not state, and test only the rising-to-falling polarity.
