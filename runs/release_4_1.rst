Release 4.1, the table RAM wait and the reset crossings
=======================================================

Release 4.1 is a base-layer revision of both levels from new RTL to GDS, on release 3.0's outline, pins, pin
layers and supply taps. It mends two faults of release 4.0, at both levels: a host access to the table RAM
window could wait for ever and lock out the host interface, and a reset of one clock domain could change, in
mid-cycle, a signal that the other domain sampled at its next edge. ``ID`` reads 0x45545504.

The RTL change
--------------

==========================  ==============================================  ==============================================
Fault                       Cause                                           Fix
==========================  ==============================================  ==============================================
table access without a      the host took a table port only in a cycle      after 7 cycles without a port the host takes
bound (J1)                  that both sequencers left free, and held a      port A, and for a write port B as well; the
                            write while the other port read its word        sequencer's table load of that cycle does not
                                                                            retire and issues again in the thread's next
                                                                            slot
host reset at a write       ``accepted`` fell in mid-cycle when the AXI     the request loads from copies of the offer
offer (J2)                  state and ready flops cleared at once, inside   (``offer_write``, ``offer_read``) that take
                            the setup window of the request flops           the host reset at a ``clk_axi`` edge
core reset at a unit's      the units' answer flops cleared at once while   every unit's answer, the host registers'
answer (J3)                 the response flops sampled them with their      answer, the decode error, the interrupt state
                            synchronous reset still inactive                and the AXI phase sample take the synchronous
                                                                            core reset
core reset at an offer      the core reset cleared the AXI ready outputs    the ready outputs take the host reset alone
(J4)                        at once, so a master could see a handshake      and change only at ``clk_axi`` edges; a
                            that the block had withdrawn                    transfer taken while the core is in reset, or
                                                                            not taken by the core by the first edge in
                                                                            WAIT, ends with SLVERR
==========================  ==============================================  ==============================================

The design review's section on release 4.1 gives the failing cases and the review of the change (J1 to J8),
and the rule that finding S6's reason now rests on: no reset changes, between two edges, a signal that a flop
outside that reset samples at the next edge. The interface specification states the table bound (14 core
cycles from edge 0 for a read, 12 for a write), the blocked table load, the edges at which the ready signals
fall and which responses keep their code under a core reset. ``IRQ_ENABLE`` keeps its asynchronous clear, so
the reset pins still clear every register in test mode without a clock, and a copy on the synchronous reset
feeds the interrupt logic.

Tests
-----

Each fault has a test that fails on release 4.0's RTL and passes on release 4.1's, at both levels:

* The host unit bench: table cases A and B, a sweep of the free-port positions and the bound, and the three
  reset cases with a unit model whose answer takes the synchronous reset (1,769 checks pass).
* The top-level bench's run ``+test=table_wait,reset_edges``: both sequencers loading the table in every
  slot, sequencer 1 alone reading the written word, an ``ID`` read after a host reset, writes with
  ``rst_axi_n`` falling around the offer edge, reads answered around a core reset, and a master that samples
  ready 0.2 ns before the edge. It prints ``table_response_cycles`` 14 and ``table_write_response_cycles``
  12.
* ``make check-reset-crossings`` (the record "Reset crossing check"): release 4.0 fails it with 92
  violations, release 4.1 passes with 91 crossing registers, on the synthesized netlists in CI and on the
  final netlists in ``make checks``.
* ``make change-mutants``: eleven mutants of the release 4.1 change join release 4.0's 23, and all 34 are
  caught at both levels.

The ``write_edges``, ``seq_edges`` and ``bist_edges`` tests, the fixed latencies, every reset alone in
mid-traffic with an access in the first cycle after it, and the workload's 1000 retired per 1000 cycles
still pass.

Layout
------

Both levels were taken through the whole flow from the new RTL on release 3.0's outlines, and the footprint
check holds both abstracts to release 3.0's outline, pins and taps. Two flow changes came from runs:

* The net between each signal port and its port buffer is held from port buffering on. In run CP, setup
  repair before detailed routing hung the reset bypass mux of ``rst_core_n`` directly on the port net, and
  sign-off's ``electrical`` check failed the port as unbuffered.
* The ECO stage writes each net's wiring paths in the routed DEF so that every path starts on a point that an
  earlier path reached (``flow/def_paths.py``). In run CQ, sign-off's DEF reader joined etu's net
  ``_010720_`` (an or2 driver and six loads) in two pieces and the ``parasitics`` check failed on it at every
  corner; the same paths in a joined order read whole. The geometry is unchanged.

``eco/`` holds no patch, and the metal-only stage stays for a later patch, as in release 4.0.

Runs
----

CN to CX are in the runs table with their notes. In short:

* CN: a timing trial of the first release 4.1 RTL (3ff37b1) through the ECO stage, which met the setup and
  hold targets (+0.333 and +0.067 ns).
* CO and CP: ``make signoff`` from a clean clone of 23f08d4. The derivative's sign-off run failed
  ``electrical``: setup repair before detailed routing had hung the reset bypass mux directly on
  ``rst_core_n``'s port net, so the port had no buffer. CO, etu beside it, was stopped, since the fix changes
  both layouts.
* CQ and CR: ``make signoff`` from a clean clone of 129e06d, with the port nets held. The derivative passed
  every sign-off check but ``record``. etu failed ``parasitics`` at every corner on one net,
  ``_010720_``, whose routed wiring sign-off's DEF reader joined in two pieces, and ``record``.
* CS and CT: ``make signoff`` from a clean clone of a633b22, with the wiring paths in a joined order. etu's
  sign-off run passed ``parasitics``, ``slack``, ``routing``, ``drc``, ``power`` and ``macros`` before the
  machine was shut down; the derivative's was ended by the machine's memory limit, with two whole DRC decks
  beside it, after ``slack`` had passed. Neither gave a verdict.
* CU and CV: ``make signoff`` from a clean clone of c18414c with an empty build folder, both levels side by
  side on 6 threads each, on a new machine. Both sign-off runs passed every check but ``record``, whose
  figures had moved, and every own check, view check and change mutant passed at both levels. The figures
  equal CQ's and CR's.
* CW and CX: ``signoff run --record`` on CU's and CV's layouts: SIGNOFF PASS with 29 checks each. They wrote
  ``runs/signoff.csv`` (e5e45db).
* CY and CZ: ``signoff run --release`` on the same layouts at e5e45db: SIGNOFF PASS with 30 checks each,
  ``record`` against the committed figures and ``drc`` among them.
* DA and DB: ``make signoff`` from a clean clone of e5e45db with an empty build folder. The layouts, netlists
  and GDS are CU's and CV's byte for byte, both sign-off runs gave SIGNOFF PASS with 30 checks, and every own
  check, view check and change mutant passed at both levels. This run signs release 4.1 off.
* The kit's whole DRC deck (``make drc-deck``, 862 rules with the extra rules) on CU's and CV's GDS: no
  marker at both levels, in 93 and 92 minutes with two jobs each.
* ``make checks-faults views-faults clock-pin-load-fault`` on CU's and CV's layouts: every case failed as it
  must at the derivative. At etu the scan shift fault case stopped before its simulation, since the first
  flop of chain 5 reaches its successor through a repair buffer and the damage script looked for a direct
  connection; with the script following buffers and delay cells (a17a262) it fails as it must at both
  levels.

Figures against release 4.0
---------------------------

Release 4.0's figures are those of runs CH to CK; release 4.1's are CU's and CW's (etu) and CV's and CX's
(etu_queue2). Slack is the worst over the modes at the named corner.

=====================================  ======================  ======================  ======================  ======================
Figure                                 etu, 4.0 (CH, CJ)       etu, 4.1 (CU, CW)       etu_queue2, 4.0 (CI,    etu_queue2, 4.1 (CV,
                                                                                       CK)                     CX)
=====================================  ======================  ======================  ======================  ======================
synthesized cells                      47,797                  47,311                  51,050                  50,703
placed cells                           71,540                  70,868                  76,268                  76,229
cell area, mm2                         1.355                   1.351                   1.449                   1.446
floorplan utilization                  52.94%                  52.85%                  52.96%                  52.87%
wire length, m                         6.36                    6.42                    6.75                    6.71
setup, func, slow, ns                  +0.257                  +0.246                  +0.292                  +0.389
hold, func, fast, ns                   +0.111                  +0.100                  +0.105                  +0.114
setup, shift and capture, slow, ns     +0.577                  +1.080                  +0.977                  +1.112
hold, shift / capture, fast, ns        +0.111 / +0.063         +0.106 / +0.081         +0.105 / +0.103         +0.133 / +0.118
clk_axi against clk_core, slow / fast  +0.037 / +0.034         +0.023 / +0.034         +0.061 / +0.035         +0.041 / +0.047
core insertion delay, ns               2.19                    2.14                    2.25                    2.17
skew in a shift group, slow / fast     0.231 / 0.079           0.190 / 0.075           0.208 / 0.107           0.229 / 0.103
shift edge separation, slow, ns        4.252                   4.369                   4.405                   4.211
hold buffers, of cell area             1.20%                   1.12%                   1.45%                   1.35%
port-register skew, ns                 0.142                   0.124                   0.106                   0.128
func power, mW (window)                69.00 (88.64)           69.57 (89.24)           69.74 (89.39)           68.74 (88.39)
shift power, mW                        40.95                   40.71                   43.29                   42.96
func drop VDD / VSS (window)           0.59 / 0.54%            0.64 / 0.56%            0.60 / 0.60%            0.61 / 0.56%
                                       (0.73 / 0.65%)          (0.77 / 0.65%)          (0.74 / 0.69%)          (0.75 / 0.66%)
shift drop VDD / VSS                   0.46 / 0.34%            0.44 / 0.35%            0.46 / 0.40%            0.45 / 0.40%
spare reach, farthest                  189.5 um                188.6 um                190.9 um                190.9 um
clock pin load, largest port error     0.0033 ns               0.0152 ns               0.0031 ns               0.0105 ns
reset crossings (final netlist)        not checked (92         91 crossing registers,  not checked (92         91 crossing registers,
                                       violations when         pass                    violations when         pass
                                       synthesized)                                    synthesized)
table response, read / write, cycles   none in 20,000          14 / 12                 none in 20,000          14 / 12
lines, branches                        99.6%, 98.8%            99.6%, 98.8%            99.6%, 98.8%            99.6%, 98.8%
mutants (all, control)                 27/30, 19/20            29/30, 19/20            27/30, 19/20            29/30, 19/20
=====================================  ======================  ======================  ======================  ======================

Synthesis gives 486 fewer cells at etu and 347 fewer at the derivative; we did not trace the difference by
unit. The shift and capture setup rose from +0.577 to +1.080 ns at etu, whose worst path there is now a
program RAM's read into its collar. The largest port error of the timing models grew from 0.0033 to 0.0152
ns at etu, on an input's setup and hold at the slow corner. It is the same with ideal and with driven clock
pins (they differ by at most 0.0004 ns), so the clock pin load adds almost nothing to it, and it stays within
the views check's 0.020 ns.

Worst paths
-----------

* etu, setup at the slow corner in func (+0.246 ns): the table RAM's port A read data into its collar
  (``u_table_ram.u_collar.a_all_ones[3]``), which the macro's clock-to-output binds.
* etu, hold at the fast corner: +0.100 ns in func, ``s_axi_araddr[3]`` into its port register; +0.081 ns in
  capture, the removal check of ``rst_axi_n`` at the AXI reset synchronizer's first stage.
* etu_queue2, setup (+0.389 ns): the same table RAM path.
* etu_queue2, hold: +0.114 ns in func, ``s_axi_awaddr[9]`` into its port register; +0.118 ns in capture, the
  removal check of ``rst_axi_n`` at the AXI reset synchronizer's second stage.

What was left open
------------------

* etu's setup margin is +0.246 ns against the release's +0.20 ns target, on the table RAM's read path, and the
  derivative's shift power lies 0.54 mW under its bound.
* A ready offered at the first ``clk_axi`` edge after a core reset asserts still completes its handshake, and
  the transfer ends with SLVERR without reaching the core. We read this as meeting the requirement that no
  port accepts a transfer while the logic behind it is in reset (the design review's finding J7).
* The reset crossing check is structural and reads the func mode alone. The benches test the three cases in
  RTL simulation, with the reset edges at set offsets from the clock edges, not in a netlist simulation with
  timing.
* The sequencer unit bench ties the table block input low, so it has no case of a table load blocked by the
  host; the top-level ``table_wait`` run counts the blocked loads of both sequencers.
* Sign-off's DEF reader depends on the order of a net's wiring paths. The ECO stage writes them in a joined
  order, and a routed DEF written by any other stage would need the same.
