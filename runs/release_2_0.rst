Release 2.0, power recovery at both levels
==========================================

Release 2.0 is commit c75940f. It lowers the func power at the workload of both levels by a third, by clock
gates on the compare and capture channels' wide registers and a slower edge aim for the clock trees, and signs
both levels off again. The bench, its twelve runs, the programs, the workload and its window, the clocks,
limits and outlines are release 1.2's.

Where the power went
--------------------

``scripts/power_breakdown.py`` reads a sign-off run's ``power/instances.tsv`` with the final netlist and the
run's activity, and sums the power by group and by unit with the unit rule of ``scripts/unit_counts.py``.
Release 1.2 (runs AA and AB) against release 2.0 (runs AT and AU, whose figures equal AP's and AQ's), in mW:

==========  =======  =======  ==============  ==============
Group       etu 1.2  etu 2.0  Derivative 1.2  Derivative 2.0
==========  =======  =======  ==============  ==============
flops       63.97    40.62    68.81           40.59
clock tree  25.26    16.52    27.34           16.80
macros      10.86    10.86    10.86           10.86
logic       1.23     1.26     1.19            1.21
total       101.33   69.26    108.20          69.47
==========  =======  =======  ==============  ==============

In shift, every gate is open and every flop shifts, from the shift configuration's runs:

==========  =======  =======  ==============  ==============
Group       etu 1.2  etu 2.0  Derivative 1.2  Derivative 2.0
==========  =======  =======  ==============  ==============
flops       25.42    25.19    27.06           26.78
clock tree  5.35     6.67     5.80            7.37
logic       8.36     7.36     8.46            7.59
macros      1.30     1.32     1.28            1.32
total       40.44    40.54    42.60           43.07
==========  =======  =======  ==============  ==============

The subtrees behind the gates cost 1.3 and 1.6 mW more in shift, and the logic, which lost its hold
multiplexers, 1.0 and 0.9 mW less.

By unit, func, with the share of each unit's registers behind a gate:

==================  =======  =======  =====  ==========  ==========  =====
Unit                etu 1.2  etu 2.0  Gated  Deriv. 1.2  Deriv. 2.0  Gated
==================  =======  =======  =====  ==========  ==========  =====
``u_capture``       20.49    4.69     83.6%  20.55       4.94        83.6%
``u_compare``       18.98    4.23     82.0%  25.44       4.36        86.6%
``u_seq0``          23.37    22.83    0.0%   23.23       22.74       0.0%
``u_seq1``          23.40    22.89    0.0%   23.88       22.86       0.0%
``u_angle``         2.95     2.89     0.0%   2.98        2.91        0.0%
``u_router``        2.95     3.09     0.0%   2.93        3.04        0.0%
``u_host``          2.11     1.97     0.0%   2.03        2.05        0.0%
``u_test``          1.72     1.69     0.0%   1.70        1.63        0.0%
``u_shutdown``      1.14     1.05     0.0%   1.09        1.06        0.0%
``u_table_access``  1.21     1.13     0.0%   1.21        1.11        0.0%
``u_table_ram``     0.89     0.74     0.0%   0.96        0.71        0.0%
``u_tooth_ram``     0.47     0.41     0.0%   0.62        0.39        0.0%
``u_time_base``     0.54     0.52     0.0%   0.53        0.51        0.0%
``u_clock_reset``   0.19     0.17     0.0%   0.16        0.18        0.0%
other               0.90     0.96     0.0%   0.89        0.97        0.0%
total               101.33   69.26    36.8%  108.20      69.47       41.1%
==================  =======  =======  =====  ==========  ==========  =====

In release 1.2 nearly every flop was clocked in every cycle and almost none moved: 12,638 of etu's 12,736
flops changed their output in fewer than 5% of the core cycles, and a flop cost 5.02 uW whatever it held. The
logic took 1.2 mW. The memories are enabled only for the accesses that their function needs (a fetch a slot of
a running thread, a register read only for an operand that is used, a write a retiring result, data and table
accesses only for loads, stores and host transfers), so the macros' 10.86 mW did not move. Over the whole
workload run, program RAM fetches are 0.33 a cycle, register reads 0.33 and 0.17, register writes 0.19 and
table reads 0.03 a port.

Changes and their savings
-------------------------

======================================  ==========================  ==========================  =================
Change (breakdown line)                 Measured saving, func       Cells and area (synthesis)  Cost in slack
======================================  ==========================  ==========================  =================
Compare channels gated (``u_compare``   etu -14.44 mW, derivative   etu -5,427 cells,           none seen: worst
flops 13.64 and 18.45 mW)               -20.82 mW (unit totals,     derivative -6,658           setup stays in the
                                        runs AF and AG)                                         router and table
                                                                                                RAM paths
Capture channels gated (``u_capture``   etu -15.39 mW, derivative   etu -5,290 cells,           as above
flops 15.02 mW)                         -15.38 mW (runs AF and AG)  derivative -5,328
Channel bands sized for their           global route overflow of 1  none                        none
registers per area (overflow at their   and 2 tracks to none
edges)
Clock edge aim 0.12 ns (clock tree in   etu shift -1.42 mW (AH to   none                        setup +0.336 to
shift, 3.58 mW behind the gates)        AK), func -4.30 mW with                                 +0.333 ns, hold
                                        the band change (AF to AK)                              +0.068 to +0.071
======================================  ==========================  ==========================  =================

Synthesis of both changes: etu 58,516 to 47,737 cells and 1,872,272 to 1,784,222 um2 (-4.7%), the derivative
63,689 to 50,915 cells and 1,955,364 to 1,850,213 um2 (-5.4%). Every gated bit lost its hold multiplexer, and
112 gates (etu) or 128 (derivative) came in. The unit savings of AF and AG hold each gated unit's flops and its
share of the tree; the first layouts had the 0.084 ns aim and the compare band at the common density.

Trial runs
----------

===  =========================  ==================================  =========  =========  =======  =======  ========
Run  Commit, level              Change                              Func mW    Shift mW   Setup    Hold     Overflow
===  =========================  ==================================  =========  =========  =======  =======  ========
AF   81c04b9, etu               channels gated                      72.69      \-         +0.336   +0.068   1
AG   9e1bfbe, etu_queue2        channels gated                      72.56      \-         +0.349   +0.076   1
AH   22062aa, etu               compare band at 0.58                \-         42.00      +0.44 f  +0.10 f  0
AI   22062aa, etu_queue2        compare band at 0.58                \-         \-         +0.30 f  +0.10 f  0
AJ   trial, etu                 tree cells may drive their whole    \-         \-         \-       \-       \-
                                capacitance limit
AK   e8a9520, etu               clock edge aim 0.12 ns              68.39      40.58      +0.333   +0.071   0
AL   e8a9520, etu_queue2        clock edge aim 0.12 ns              \-         43.07      +0.36 f  +0.10 f  0
===  =========================  ==================================  =========  =========  =======  =======  ========

* **AF and AG** are the gated RTL at release 1.2's settings, read by sign-off's power, drop and slack checks.
  Func power fell from 101.33 to 72.69 mW (etu) and from 108.20 to 72.56 mW (derivative). Global routing left
  one gcell edge one track over its adjusted capacity at both levels, at the compare band's west edge beside
  the program_1 row. The gates took out the band's hold multiplexers but none of its wiring, and the band,
  sized by cell area at 0.70, had narrowed from 252 to 213 um (etu).
* **AH and AI** size the compare band at 0.58, which gives it release 1.2's registers per area (etu 252.96 um
  wide). Both global routes ended with no overflow. AH's shift power was 42.00 mW, over the 41.2 mW bound: the
  shift breakdown put the clock group at 7.82 mW against release 1.2's 5.35, 3.58 mW of it in the 996 tree
  cells behind the 112 gates. At the 0.084 ns aim the tree builder hung three levels of 2- to 4-way
  ``sg13g2_buf_8`` under each gate.
* **AJ** let the builder's cells drive their whole capacitance limit. The tree came out the same, cell for cell,
  so the run was stopped.
* **AK and AL** aim the trees at 0.12 ns at the registers, under half the 0.25 ns limit. Shift power fell to
  40.58 mW (etu) and 43.07 mW (derivative), under 41.2 and 43.5. Sign-off's clocks, electrical and slack
  checks passed on AK.
* The own clock, hold-buffer, chain, scan flush, four-state reset and MBIST checks passed in the working tree
  on a gated etu layout. That make rebuilt the layout after the edge aim changed while it ran, so whether they
  read AH's or AK's layout was not pinned down; the own checks of AP and AT are the ones the release rests on.
  The floorplan utilization was 50.42%, against the 53% target (see What failed or went unchecked).

Sign-off runs
-------------

Every run below is from a clean clone with an empty build folder, on 7 threads, with the two levels' runs beside
each other.

* **AM**, at e8a9520: ``make signoff`` passed every check at etu but ``record``, and failed the derivative's
  ``rtl`` check (see below). **AN**, at af37d01, passed every check at both levels but ``record``, but the
  flow's global route of the derivative left two gcell edges two tracks over their capacity in the capture
  band, which the gates had narrowed from 264 to 226 um. The capture band now takes the compare band's density
  too (78575a0), and **AO** took both levels to GDS with no overflow in the working tree.
* **AP** and **AQ**: ``make signoff`` from a clean clone of 78575a0. Their layouts are AO's byte for byte. Every
  sign-off check passed but ``record``, whose figures had moved:

  ::

      SIGNOFF FAIL etu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF FAIL etu_queue2 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

  The shift drop and power, the IR maps, the views and every own check and view check passed at both levels,
  but the utilization, which is open. ``make checks-faults views-faults`` in the same clone failed as each case
  must, at both levels.
* **AR** and **AS**: ``signoff run --record`` on AP's and AQ's layouts, SIGNOFF PASS with 29 checks each. Their
  rows of ``runs/signoff.csv`` were committed as c75940f, release 2.0.
* **AT** and **AU**: ``make signoff`` from a clean clone of c75940f, release 2.0. Both ended SIGNOFF PASS with 30
  checks, ``record`` among them, and every own check and view check passed but the utilization:

  ::

      SIGNOFF PASS etu: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS etu_queue2: 30 passed; not applicable: frozen, rebuilt, levels, faults
      shift power: PASS 40.54 mW, limit 41.2
      shift power: PASS 43.07 mW, limit 43.5
      OPEN utilization (tb/pending): FAIL utilization: utilization 50.42% at the floorplan is over 1.0 point from 53.0%
      OPEN utilization (tb/pending): FAIL utilization: utilization 50.32% at the floorplan is over 1.0 point from 53.0%

  Both levels' GDS and final DEF are AP's and AQ's byte for byte, and every sign-off figure equals theirs but the
  RTL simulation's run time. The first try of etu's ``make signoff`` in this clone lost its sign-off run to the
  machine's memory limit, with both levels' DRC decks beside it. The DRC deck of the derivative was stopped and
  etu's ``make signoff`` was run again on the same build, with 5 jobs: its sign-off run is the PASS above.
  ``runs/checks.txt`` and ``runs/checks_etu_queue2.txt`` hold AT's and AU's own checks, and ``doc/units/ir`` and
  ``doc/units/ir_etu_queue2`` their IR maps. The layout pictures are drawn from AT's and AU's layouts.
* **AV** and **AW**: ``signoff run signoff/etu.toml --release`` and ``signoff run signoff/etu_queue2.toml
  --release`` on AT's and AU's build: SIGNOFF PASS, 30 checks each.
* ``make drc-deck`` on AP's GDS, which AT's equals byte for byte: all 862 rules of the kit's deck, extra rules
  included, with no marker (3,960 s on 3 cores, with other runs beside it).
* ``make LEVEL=etu_queue2 drc-deck`` on AQ's GDS, which AU's equals byte for byte, was stopped to free memory for
  AT's sign-off run and started again: all 862 rules with no marker (4,326 s on 3 cores, with other runs beside
  it).
* CI from a clean clone of c75940f with an empty HOME: ``ci: 9 steps of etu and 6 of etu_queue2 passed``, in
  1,785 s with two release runs and a DRC deck beside it.


Worst paths
-----------

From sign-off's timing tables of runs AT and AU:

::

    etu   setup func slow   +0.484  u_table_ram.u_macro/A_DOUT[24] to u_table_ram.u_collar.a_all_ones[3]
    etu   hold  func fast   +0.084  u_compare.gen_channel[7].u_channel.gen_entry[0].word[50] to
                                    u_compare.gen_channel[0].u_channel.match_time[16] (scan data)
    etu   hold  capture fast +0.073
    etu   setup shift slow  +1.132  the same table RAM path
    q2    setup func slow   +0.234  u_table_ram.u_macro/A_DOUT[24] to u_table_ram.u_collar.a_all_ones[3]
    q2    hold  func fast   +0.060  u_seq1.u_register_ram_b.u_collar.address[5] to the macro's A_BIST_ADDR[5]
    q2    setup shift slow  +0.765  the same table RAM path
    q2    hold  shift fast  +0.079  s_axi_wdata[14] to u_host.w_data[14]

The table RAM's read path sets the setup figure at both levels, as it did in etu's earlier releases: the
macro's read takes over 5 ns of the 8.333 ns period, and its collar flop sits by the pins. The router's credit
and round-robin paths, the derivative's worst in release 1.2, no longer bind; why they gained was not traced.
The hold figures are a scan-data path between two flops on a chain and a BIST input of a register RAM, at the
fast corner.

Clock-gate enable paths
-----------------------

``make gate-enables`` times every gate's enable on the final layout with the flow's extraction. Worst setup
slack at the slow corner and hold slack at the fast corner of each kind of bank, in ns:

==========================  ================  ================
Bank (gate)                 ``etu``           Derivative
==========================  ================  ================
match time (match)          +1.171 / +0.531   +0.982 / +0.726
active word (pop)           +2.663 / +0.664   +1.135 / +0.639
queue entry 0 (push, move)  +2.354 / +0.533   +2.449 / +0.592
queue entry 1 (push)        \-                +4.243 / +0.544
stamps (accept)             +2.298 / +0.513   +1.425 / +0.471
event word (send)           +1.915 / +0.657   +1.223 / +0.621
control word (host write)   +2.405 / +0.429   +1.466 / +0.458
filter length (host write)  +2.378 / +0.464   +1.821 / +0.492
==========================  ================  ================

The match compare, as the design review expected, is the latest enable: it starts at the compare band's time
stage (``u_compare.time_local``, or the channel's active word) and runs through the 24-bit difference and the
match select into the gate. The router's grant into a send, the other enable that the review named, has 1.9
and 1.2 ns. Every enable keeps more than the 0.5 ns that the plan asked for beyond a multiplexer select. Hold
at the gates is at least +0.43 ns.

What failed or went unchecked
-----------------------------

* The first ``make signoff`` of the gated design (a clean clone of e8a9520) passed every check at etu but
  ``record``, whose figures had moved, and failed the derivative's ``rtl`` check: with a gated clock for each
  entry, its two-entry compare queue became a memory with two write clocks, which the check's read of the RTL
  could not map to registers. The entries are now registers of their own (af37d01). The next clean run (AN)
  routed the derivative's capture band two tracks over on two edges, which the band sizing of 78575a0 cured.
* The first etu sign-off run at c75940f was killed at the machine's memory limit, with both DRC decks running
  beside it. It was run again on the same build and passed.
* Floorplan utilization is 50.42% (etu) and 50.32% (derivative) against the 53% target within one point. The
  outlines are the chip's and stay, and the gated scan netlist has 7% less cell area, so only a new outline or
  added cells would bring the figure back. The check still fails and stands open in ``tb/pending``.
* Each change's saving is measured from the unit totals of AF and AG and from the differences between trial
  runs, not by a run of each change alone. The clock aim and the compare band's width changed between AF and AK
  together.
* A wrong reset term in the control and filter gates' enables survives the unit benches, whose resets all have a
  falling edge. The top-level bench starts in reset and caught it (``host``: ``CAP_FILTER`` read 0) before the
  term was in.
* Change 3 of the plan (the sequencers' mailboxes and send slots) was not made, since changes 1 and 2 passed the
  bound at both levels by far.
