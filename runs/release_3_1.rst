Release 3.1, a metal-only change on release 3.0's base layers
=============================================================

Release 3.1 adds two read-only fields and states the interface cases where a host write meets an event. Its
layouts are release 3.0's routed databases with a patch in the metal layers alone, made with the spare cells:
``SCD_STATUS[7:4]`` read the level of ``scd_in[3:0]`` at the port register (edge 1), so software can see an
input still high before it writes ``SCD_RELEASE``, and ``ID[7:0]``, the layout revision, reads 0x02. The base
layers, placement, pins, outline, clock tree, supply grid, clocks, limits and port budgets are release 3.0's.
``rtl/`` and ``tb/`` stay release 3.0's sources, from which make rebuilds the base layers, and the RTL and
bench changes are patches in ``eco/`` that make applies to a copy.

The interface rows
------------------

The interface specification's section on host writes and events was written first, from what a user of the
block expects and without reading the RTL for it: every write takes effect at core edge 2 counted from the
``clk_axi`` edge that accepts it, a read takes its data at edge 2, a W1C clear and a set of the same flag in the
write's cycle leave the flag set, and an event in the cycle of a write that changes its channel's or unit's
enable is judged with the old value. The bench's new tests drive each row at the ports at both levels:

==========================================  ================  ==================================================
Row                                         Test              Result on release 3.0's and 3.1's RTL
==========================================  ================  ==================================================
``CMP_COMMAND`` flush and force level,      ``interface``     met
against a match
``CMP_CTRL`` enable, disable, trigger       ``interface``     met
fields, match interrupt enable
``CMP_STATUS[4]`` clear against a match     ``interface``     met
``SCD_RELEASE``, ``SCD_MASK0``,             ``interface``     met
``SCD_STATUS[3:0]`` clear
``ANGLE_CTRL`` polarity,                    ``interface``     met
``ANGLE_STATUS[3]`` clear against a gap
error
``SEQ_CTRL`` run and thread enables         ``interface``     start and stop agree with one slot; the slot's
                                                              edge cannot be seen at the ports
``CMP_CTRL`` safe level                     ``write_edges``   missed: ``cmp_out`` follows at edge 4, not 3
``CAP_CTRL``, every field                   ``write_edges``   missed: edges sampled at edge 2 still see the old
                                                              value
``CAP_CTRL`` edge interrupt enable          ``write_edges``   missed: ``irq`` moves at edge 8, not 6
``CAP_STATUS[3]`` and ``[1]`` clear         ``write_edges``   missed: an edge, or a dropped edge, sampled at
                                                              edge 1 is cleared
``TB_TIME``                                 ``write_edges``   missed: loaded at edge 3, and the prescaler
                                                              restarts
``ANGLE_CTRL`` enable and disable           ``write_edges``   missed: a disable drops tooth edges sampled at
                                                              edges -1 and 0, an enable counts the edge of the
                                                              write's cycle
``SEQ_STATUS[15:8]``, ``SEQ_IRQ``,          none              not driven: no port shows when a thread's slot
``BIST_STATUS`` clears against a set                          or the test's end falls against a write
``ID``, ``SCD_STATUS[7:4]``                 ``revision``      release 3.0 fails, release 3.1 meets
==========================================  ================  ==================================================

Every miss is a defect of the RTL against the stated rows, the same on both RTLs and both levels. Each comes
from a unit that registers the host request once more than the rows allow (capture, compare, time base) or
clears its edge pipeline on a write (angle), and none could be mended with the spares: the capture fields would
need a bypass of every channel's control word (16 channels of 15 bits, against 101 ``mux2`` spares), and the
others another register stage. They stay open for the next base-layer revision, whose RTL starts from the
patched sources. Sign-off's bench has at most twelve runs, and one failing run stops its mutant count, so the
revision and interface tests follow the shutdown and host tests in their runs (``+test=shutdown,revision``,
``+test=host,interface``, with a reset of both domains between), and ``write_edges`` runs alone through the
same bench check as ``make check-write-edges``. It ends with 22 missed checks at both levels, which
``tb/pending`` lists as ``write-edges``. The twelve earlier tests and their expectations are unchanged but one:
the shutdown test's read of ``SCD_STATUS`` with ``scd_in[0]`` high now checks bits [7:4] too, where it masked
them out before.

On release 3.0's RTL the ``revision`` test fails (the bench patched, ``rtl/`` as it is, 41 failures in the run
``test=shutdown,revision``)::

    BENCH FAIL revision @4087: ID is 0x45545501, expected 0x45545502
    BENCH FAIL revision @4087: ID layout revision [7:0] is 0x1, expected 0x2
    BENCH FAIL revision @4139: scd_in[0] alone high at 0x0a10 reads 0x00000001, expected 0x00000011 under mask 0xffffffff

On release 3.1's RTL every run of the bench passes at both levels, and six mutants of the change (the flags in
place of the levels, the unsampled input, two rotated bits, a stuck bit, revision 0x01 and 0x03) are each
caught by the revision test in ``make patch-mutants``, the unmutated copy passing.

The patch
---------

The plan's section on spare cells derives the patch. The patched RTL was synthesized with the base layers'
script (47,730 cells at etu, 50,879 at the derivative), and a side-by-side simulation of its netlist and release
3.0's routed netlist found exactly six registers whose next state differs at each level:
``u_host.host_read_data[1:0]`` and ``u_shutdown.bus_read_data[7:4]``. The status select is a net of the netlist
at both levels (``_012131_`` at etu, ``_008803_`` at the derivative). The ID select is the NOR of
``u_host.bus_address[2]`` and ``_008352_`` at etu and the net ``_010057_`` at the derivative.

Each status bit is a ``mux2`` or an ``aoi21`` with an ``inv``, and one spare ``buf`` drives the status select to
the four bits. At etu each ID bit is an ``oai21`` with an ``inv``, at the derivative a ``nor2`` with an
``inv``. From ``11_metal_eco.rpt`` and ``11_eco_paths.rpt`` of runs BJ (etu) and BK (derivative):

=====================================  ==================================  ==================================
Figure                                 etu (BJ)                            etu_queue2 (BK)
=====================================  ==================================  ==================================
spares used                            11: 2 ``mux2``, 2 ``aoi21``,        11: 2 ``mux2``, 2 ``aoi21``,
                                       2 ``oai21``, 4 ``inv``, 1 ``buf``   2 ``nor2``, 4 ``inv``, 1 ``buf``
clusters                               ``middle_13``, ``middle_14``,       ``middle_13``, ``middle_14``,
                                       ``host_2``, ``host_3``              ``host_3``
legs                                   25, longest 230.9 um (one over      23, longest 160.5 um
                                       200 um: a status bit's inverter
                                       to its register)
spare leg buffers                      0                                   0
nets routed again (stage, sign-off)    35, 38                              30, 32
cells added, removed, resized, moved   0, 0, 0, 0                          0, 0, 0, 0
setup through a used spare, slow       +1.37 ns at least                   +3.01 ns at least
hold through a used spare, fast        +0.37 ns at least                   +0.33 ns at least
slew, load and fanout misses           0                                   0
antenna violations, router DRC         0, 0                                0, 0
=====================================  ==================================  ==================================

Sign-off counts nets rerouted from a DEF comparison, which also finds a few nets that the router moved without
a change of their pins (three at etu, two at the derivative). The new paths are register-to-register paths of
the core clock with setup to spare in every mode, and the gates sit before the data pins of scan flops, so the
chains are unchanged.

.. image:: pictures/patch_3_1_etu.jpg
   :width: 48%
.. image:: pictures/patch_3_1_etu_queue2.jpg
   :width: 48%

The patched areas (left etu, right the derivative), drawn by ``make patch-image`` on layouts equal by digest to
BJ's and BK's: the used spares by cluster, the nets that they drive, and the host band at the top.

The first patch
~~~~~~~~~~~~~~~

The first form of the patch used a ``mux2`` for each changed bit and a spare ``nor2`` for etu's ID select, with
each gate on the spare nearest its own ends. Run BH (``make signoff`` at f09ac12) took it through the whole
sign-off run, which failed only ``electrical``: twelve pins over the 0.75 ns slew limit at the slow corner, among
them the status select's driver (0.79 ns) and the ``nor2`` (0.81 ns), and a fanout of 9 at a tapped copy. The
four status multiplexers shared the select, whose net grew from 110 to 630 um, and a tap had taken a copy that
already had eight loads. The review found the same (finding E2) and that the ID bits had used the host band's
two nearby multiplexers (E5). The patch now chooses the clusters of a change's bits together, taps only copies
with a load to spare, buffers the status select once, builds the ID bits from ``nand2``, ``nor2``, ``oai21`` and
``inv`` gates, and fails on any slew, load or fanout miss. Run BI, the derivative beside BH, was stopped.

Start and frozen figures
------------------------

Each level's patch starts from release 3.0's routed database, rebuilt from the frozen sources. ``make
check-base`` holds the rebuilt ``10_eco.def`` and ``10_eco.v`` to the digests of release 3.0's build at 656a086
(``eco/release_3_0.sha256``), and both levels matched in BJ and BK, so the start is release 3.0's layout byte for
byte. Sign-off's ``frozen`` check compared the final DEF with that start: ports, clock tree, placement, base
layers, pins, pin order, outline, TopMetal1 and TopMetal2 unchanged, no cell added, removed, resized or moved.
``equiv`` proved the patched netlist equal to the resynthesized patched RTL and ``rtl`` equal to the patched
RTL, every register's next state included.

Spares left
-----------

The spare check counts the used spares and measures each kind's farthest reach over the free ones. Every kind
with one spare in a cluster (``mux2``, ``aoi21``, ``oai21``, ``buf``, ``flop``) loses reach where the patch takes
it, and at the derivative both ID bits take both ``nor2`` and ``inv`` of ``host_3``, since any other set has a
leg over 200 um:

=====  ===============  ===============  ===============  ===============
Kind   etu 3.0          etu 3.1          deriv. 3.0       deriv. 3.1
=====  ===============  ===============  ===============  ===============
nand2  180.6 um         180.6 um         182.3 um         182.3 um
nor2   182.8 um         182.8 um         186.1 um         288.9 um
aoi21  182.0 um         244.6 um         182.0 um         240.8 um
oai21  182.5 um         388.0 um         181.8 um         181.8 um
inv    188.3 um         188.3 um         190.7 um         288.4 um
mux2   182.6 um         244.3 um         182.0 um         240.5 um
buf    182.3 um         182.3 um         181.8 um         181.8 um
flop   183.0 um         183.0 um         182.2 um         182.2 um
tie    184.7 um         184.7 um         188.0 um         188.0 um
=====  ===============  ===============  ===============  ===============

The reaches over 200 um are open figures (``spare-reach`` in ``tb/pending``). A later fix near the shutdown read
registers or the host's read data takes a buffer or another kind of gate.

Before and after
----------------

Sign-off and own-check figures of release 3.0 (runs BD and BE) and release 3.1 (runs BJ and BK). Slack is the
worst over the corners unless a corner is named.

==========================================  ===============  ===============  ===============  ===============
Figure                                      etu 3.0          etu 3.1          Deriv. 3.0       Deriv. 3.1
==========================================  ===============  ===============  ===============  ===============
die area                                    3.806 mm2        3.806 mm2        3.955 mm2        3.955 mm2
placed cells                                70,091           70,091           74,295           74,295
cell area                                   1.332 mm2        1.332 mm2        1.419 mm2        1.419 mm2
wire length                                 6.31 m           6.31 m           6.61 m           6.62 m
synthesized cells                           47,737           47,730           50,915           50,879
func power, whole workload (goal)           68.70 mW (91.2)  68.70 mW (91.2)  68.84 mW (97.4)  68.84 mW (97.4)
func power, workload window                 88.33 mW         88.33 mW         88.52 mW         88.52 mW
shift power (bound)                         40.57 mW (41.2)  40.57 mW (41.2)  42.97 mW (43.5)  42.97 mW (43.5)
setup, func, slow                           +0.268 ns        +0.268 ns        +0.222 ns        +0.222 ns
setup, shift and capture, slow              +0.867 ns        +0.867 ns        +0.919 ns        +0.919 ns
hold, func, fast                            +0.083 ns        +0.083 ns        +0.083 ns        +0.083 ns
hold, shift / capture, fast                 +0.084 / +0.084  +0.085 / +0.085  +0.083 / +0.074  +0.083 / +0.074
drop, func, whole workload (VDD)            0.62%            0.62%            0.63%            0.63%
drop, shift (VDD / VSS)                     0.47 / 0.34%     0.47 / 0.34%     0.44 / 0.40%     0.44 / 0.40%
insertion delay, slow (own check, max)      2.25 ns          2.25 ns          2.03 ns          2.03 ns
hold buffers                                0.44%            0.44%            0.45%            0.45%
mutants (all, control)                      27/30, 19/20     27/30, 19/20     27/30, 19/20     27/30, 19/20
coverage, lines / branches                  99.6 / 98.7%     99.6 / 98.7%     99.6 / 98.7%     99.6 / 98.7%
sign-off checks                             30, PASS         31, PASS         30, PASS         31, PASS
==========================================  ===============  ===============  ===============  ===============

The patch moves no sign-off figure beyond its last digit: the eleven spares were placed and clocked (none is a
flop) in release 3.0 already, and the new wires are a few hundred micrometres in 6.3 m. ``record`` passed its 19
items against release 3.0's figures in both runs. The synthesized cell counts are those of the patched RTL.

Insertion delay of release 3.0
------------------------------

Release 3.0 left open why etu's insertion delay rose from 2.13 ns (release 2.0) to 2.25 ns although the die
shrank. Release 2.0's layout was rebuilt from c75940f for this, and the latest register clock pin of both
layouts was traced stage by stage at the slow corner with the extracted parasitics:

* In release 2.0 the latest sink was capture channel 2's event word (2.129 ns). In release 3.0 it is compare
  channel 15's active word (2.249 ns), at the east edge, behind its clock gate; the same sink arrived at
  2.032 ns in release 2.0.
* At the root, release 3.0's tree drives the four shift group muxes through one more level: group 0, 1 and 3's
  muxes sit behind two buffers, and the tree builder balances group 2's mux, nearest the root, with a
  ``sg13g2_buf_1`` beside it (0.177 ns). Group 2's mux output arrives at 0.757 ns, against 0.680 ns in release
  2.0, where two muxes hung on the root buffer itself.
* From the mux to channel 15's gate the path is 928 um east against 892 um, with a ``sg13g2_buf_8`` instead of a
  ``sg13g2_buf_16`` at the last level (0.815 ns against 0.715 ns), and behind the gate three buffer levels take
  0.677 ns against 0.637 ns.

So the rise is the root's extra level and balance buffer (0.08 ns) and a weaker last level on the 0.9 mm
route to the east band (0.10 ns), with the rest behind the gate. The limit is 3.0 ns, so nothing was changed,
and release 3.1 keeps the tree.

Runs
----

* BH: ``make signoff`` for etu from a clean clone of f09ac12 with the first patch; the sign-off run failed
  ``electrical`` only, and the run was stopped after it.
* BI: the same for the derivative, stopped during its flow.
* BJ and BK: ``make signoff`` from a clean clone of de82b84 with an empty build folder, both levels side by side
  on 7 threads each: SIGNOFF PASS with 31 checks at both levels, ``record`` included, and every own check and
  view check passing but the two open rows. ``make checks-faults views-faults`` in that clone failed at the spare
  check's fault case, whose ``grep`` still read the reach miss in its old form; 83608a4 reads the new form, and
  every other case failed as it must.
* BL and BM: ``--record`` on BJ's and BK's builds, each in a clone of its own; the figures moved by less than
  0.1% (power 68.696 to 68.698 mW at etu, wire length 6.307 to 6.309 m) and were committed as 83608a4.
* BN and BO: ``make signoff`` from a clean clone of 83608a4, the release commit: SIGNOFF PASS with 31 checks at
  both levels, ``record`` passing its 19 items, the final DEF and GDS byte for byte BJ's and BK's, and every own
  check and view check passing but the open ``write-edges`` and ``spare-reach`` rows. ``make checks-record``
  wrote ``runs/checks.txt`` and ``runs/checks_etu_queue2.txt`` and the IR maps from them.
* BP and BQ: ``signoff run --release`` on BN's and BO's builds: SIGNOFF PASS with 31 checks at both levels.
* ``make checks-faults views-faults`` at both levels in the same clone: every fault case failed as it must,
  ``check-base-fault`` (one digest changed) among them.
* The whole DRC deck (the ``drc-deck`` target's command on BN's and BO's GDS, 3 cores each): 862 rules, no
  marker at either level, in 44 and 45 minutes. The SRAM macros are the kit's black boxes and density is left to
  the chip, as in every release.
* After the release, 1e97b58 simplified the patch stage's script without a change of behaviour; run again on the
  release 3.0 databases it wrote both levels' ``11_metal_eco.def`` and reports byte for byte as BN and BO did.
* CI (``.ci/run``) from a clean clone of baeb89d with an empty HOME passed in 31.5 minutes, with BN and BO running
  beside it, and from a clean clone of 1e97b58 in 23.8 minutes with nothing else running.

What was not run or not judged
------------------------------

* The sequencer and BIST clear rows are not driven, and ``SEQ_CTRL``'s edge is checked only for consistency.
* The unit benches run on the frozen RTL, so the patched host and shutdown units are covered only by the top-level
  bench and the patch mutants.
* Sign-off draws its mutants by itself; the change's own six mutants are the project's and outside its counts.
