Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from
the requirements and the plan. Each finding below was shown with a failing case and was fixed in
the plan before the RTL was written. A second review of the same plan added cases R1 to R6. No
requirement was eased for any of them. The last column names the test or run that covers the
finding. Bench runs are named by their ``+test=`` argument.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - S1
     - An uncontended send from a thread to a compare channel with two credits was granted twice,
       since the source still requested in the cycle after its grant.
     - A source granted in one cycle is not eligible in the next. The cycle model runs at
       capacities one and two and checks duplication and credit conservation.
     - Murphi cycle model (``make model``) at capacities one and two; the router's unit bench
       at queue depths 1 to 3; bench run ``queue`` at the ports of both levels (a lone thread
       word meeting every credit of a channel, back-to-back sends from one thread, threads of
       both sequencers and two capture channels racing for the last credit, each word matched
       once and in the order sent, ``CMP_STATUS`` queued-word counts and the credits back at
       the depth). On ``etu_queue2`` (depth 2) a second grant shows as a second queued word,
       and a copy of the RTL without the rule fails there. On ``etu`` (depth 1) the channel
       has one credit, so the double grant cannot arise and the run checks the same outcome.
   * - S2
     - With a single-port table RAM, thread k of both sequencers read the table in the same cycle
       and the loser replayed, giving about 969 retirements per 1000 cycles.
     - The table RAM is the two-port 512x32 macro, one port per sequencer. The host takes a port
       that its sequencer leaves idle.
     - Bench run ``workload`` (every thread of both sequencers loads from the table in each loop,
       ``retired_per_kcycle`` at 1000 for both).
   * - S3
     - At 3,500 rpm a thread spends nearly all its slots in blocking mailbox reads, which do not
       retire, so the workload would print about 4 per 1000 cycles.
     - Non-blocking status loads, programs that poll, and counter snapshots of both sequencers
       in one cycle.
     - Bench run ``workload``; the locked goal ``bench_retired_per_kcycle`` of 1000 or more.
   * - S4
     - A 3 ns shift stagger left 1.8 ns for functional paths between groups, since the scan
       flops' data checks do not depend on the scan enable.
     - Groups rise at 0, 10, 20 and 30 ns with 5 ns pulses.
     - Sign-off timing in shift mode; the edge-separation script.
   * - S5
     - Scan groups drawn by location split clock-gated registers and the AXI flops, bypassing a
       gate or stitching its flops into another group's chain.
     - Groups are built from whole clock leaves, and only gate and ungated flop clock pins are
       reconnected.
     - Equivalence on the scan-inserted netlist; the chain flush on the final netlist; the CI
       floorplan and scan check.
   * - S6
     - ``rst_axi_n`` asserted just before a core edge that grants a held host table write could
       clear the request flops within the macro's setup window, writing a part-cleared word.
     - Flops sampled by the other domain are reset synchronously from a second synchronizer
       output, their data bits have no reset, and the other side acts only on a sampled valid.
     - Bench run ``host`` (each reset in mid-transfer: table write, shutdown mask write, read
       response); timing of those flops as synchronous paths.
   * - S7
     - An MBIST start under a running sequencer broke the macro's enable rule or issued a stale
       instruction word.
     - A start is refused with SLVERR and a status bit unless every owner of each selected macro
       is halted and drained. The collar holds the enables low around each BIST_EN change.
     - Bench run ``bist`` (refused start with a sequencer running, accepted start when halted);
       MBIST run on the final netlist.
   * - S8
     - A 140 um sequencer band held about 131,000 um2 against about 144,000 um2 of sequencer
       cells.
     - Register copies side by side on the outer row, P and D on the inner row with about 740 um
       open, narrower side bands, band sizes from cell area at no more than 70% local density.
     - Placement on the designed floorplan with the per-band utilization report.
   * - S9
     - Macro data-input hold (about 1.0 ns slow) could not be met by clocking the macros early
       within the skew limit.
     - The macros stay on the balanced tree and hold is repaired with delay cells on the
       flop-driven inputs, counted against the 8% hold-buffer limit.
     - Fast-corner hold in sign-off; the hold-buffer area script.
   * - S10
     - About 236 nets had to cross the inner macro row through a 60 um spine with about 150 free
       vertical tracks.
     - The inner rows hold only P and D and leave about 740 um open for the crossings.
     - Global route with no overflow on the designed floorplan.
   * - R1
     - An off word that arrives late (router contention, or a queue behind a late on word) is
       never matched by an equality comparator, so an injector stays on until the 24-bit time
       wraps, 140 ms at a prescaler of 1.
     - Time and angle count modulo 2^24, and a compare matches when (now - target) modulo 2^24 is
       below 2^23, including for words that arrive or leave the queue late.
     - Bench run ``compare`` (late off word switches the output off at once).
   * - R2
     - Round robin over credited sources starves a capture channel that waits for a full mailbox
       while a thread source, found first after each grant to a third source, takes every freed
       credit.
     - Sources waiting for one destination are served in rounds: while a destination's round
       is open only its members take that destination's credits, and each at most once, so a
       waiting source is passed at most 2N - 3 times. The models check progress with three
       sources. The stricter order of the suggested fix (a waiting source before any source
       served since it began waiting) is not built, because it needs a 32-input search for each
       destination in the credit loop.
     - Murphi progress check; bench run ``router`` (the starving pattern); the router unit
       bench's ``strict_order`` case stays as a listed miss.
   * - R3
     - Nothing locked a macro after its BIST started: a host program write got OKAY and was lost,
       and a run command then executed invalid instructions.
     - From start to done, host accesses to the selected macros and run commands for their
       owners are answered with SLVERR.
     - Bench run ``bist`` (RAM window write and run command during the test).
   * - R4
     - With all four scan clocks rising at 0 in capture, a short path between groups depends on
       four tester channels arriving within 50 ps.
     - Capture uses the 10 ns group spacing too, in the constraints, the tester timing and the
       pattern generation.
     - Sign-off timing in capture mode.
   * - R5
     - After a host-only reset, an old core response to a waiting table read answered the next
       read (wrong data with OKAY).
     - After a host reset the ready signals stay low until the core reports no earlier request in
       progress, and a response arriving before then is discarded.
     - Bench run ``host`` (stale-response case).

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - M1
     - A request flop on ``clk_axi`` is visible for two core cycles, so a table write could be
       granted twice.
     - The core side samples a ``clk_axi`` toggle flop and takes each request once.
     - Bench run ``host`` (table writes under sequencer load land once).
   * - M2
     - The quoted macro hold figures were the address pins' at a sharp slew.
     - The plan quotes data and mask hold at a real clock slew.
     - None needed (a figure in the plan).
   * - M3
     - Collar flops in the chains toggled the macro enables in shift, breaking the datasheet rule
       and adding about 9 mW to the shift load.
     - The wrappers hold the macros idle while ``test_mode`` is 1.
     - Chain flush on the final netlist, checking that no macro enable rises in shift.
   * - M4
     - The tooth RAM with its halo did not fit the 420 um west band.
     - The tooth RAM moved to the middle band.
     - Placement on the designed floorplan.
   * - M5
     - Router hops are up to 2.3 mm, not 1.7 mm.
     - Repeaters are planned in the side bands too.
     - Placed timing of the router paths.
   * - M6
     - The capture-mode waveforms were not stated.
     - The mode table gives them for shift and capture.
     - Sign-off timing in capture mode.
   * - M7
     - Live paths into macro pins and clock-gate enables in shift had the same 3 ns window as S4.
     - Covered by the S4 fix.
     - Sign-off timing in shift mode.
   * - R6
     - A capture edge that found its output register occupied had no defined outcome, so the
       loss was silent and a program could pair the wrong edges.
     - The waiting word is kept, the new edge is dropped, a sticky overrun flag is set for the
       host and carried in the control bits of the channel's next event.
     - Bench run ``capture`` (overrun).

Review of the derivative
------------------------

The plan's section on the derivative ``etu_queue2`` was reviewed from the requirements and the plan alone,
after its first synthesis and floorplan and before its layout was closed, by a reviewer who had no part in
it. The reviewer worked the double grant at two credits, a flush with two queued words, a push, a move into
the active word and a flush in one cycle, band fill and pin pitch on the new outline and the drop at the new
size, with a small cycle model of the plan's credit rules. The double grant, the flush cases, the outline,
the bands, the spare grid, the pins and the drop all held. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - Serious. A flush written in the cycle in which the active word matches had no stated outcome, so
       an injector output could be driven or not. The same held for a forced level against a match's
       action, and for a write-1-to-clear of the match flag in the cycle in which a match sets it.
     - The interface specification states each outcome: the match's action is applied, the flag is set
       and ``CMP_MATCH_TIME`` records the time, then the flush empties the channel.
     - Bench run ``queue`` at both levels: flush, force level and both together swept over the
       cycles around a match, checking ``cmp_out``, the match flag and ``CMP_MATCH_TIME``. A
       write-1-to-clear of the flag in the cycle of a match is not stated or driven, and stays open.
   * - Q2
     - Minor. "A disabled channel keeps its queue and active word" read either as "not cleared" or as "frozen".
       With three senders to a disabled, empty channel at depth 2 the two readings give different
       status and a different fate for the third sender.
     - The interface specification states that the head moves into an empty active word while the
       channel is disabled and returns its credit, and that a disabled channel does not match.
     - Bench run ``queue`` at both levels (a word sent to a disabled, empty channel moves into the
       active word and returns its credit).
   * - Q3
     - Minor. The cycle in which a ``CMP_COMMAND`` write acts, and the edge at which a routed word counts as
       delivered, were not stated, so a word arriving near a flush had no predictable fate.
     - The interface specification states that a host write to a compare channel takes effect in
       one core cycle, that a flush and a force level written together act in the same cycle and
       that a word pushed in the flush's cycle is kept. The core cycle counted from the accepting
       ``clk_axi`` edge is not stated, and stays open.
     - Bench run ``queue``: pushes swept around a flush and a move, each pushed word read back.
   * - Q4
     - Minor. Depth 2 opens two credit cases that depth 1 cannot reach: a grant and a credit return for the
       same destination in one cycle, and a flush that frees two queued words at once. An update that
       gives either priority, or one return pulse for the flush, leaks or exceeds a credit.
     - The router's count moves by the returns less the grant in every cycle, and a channel that frees
       several entries at once returns them one a cycle from an owed-credit counter. The plan's router
       section says so.
     - Murphi cycle model (credits plus words in flight equal the capacity, at capacities one and
       two); the arbiter's assertion that a count never exceeds the depth; bench run ``queue`` at
       depth 2 (a full channel flushed, then the depth sent again and queued). No directed case aims
       a grant and a return at one cycle.
   * - Q5
     - Minor. The plan's section on the derivative said that nothing but the compare band grows, that
       the RTL had grown since the first synthesis, and quoted the synthesized area's growth (4.4%)
       where the die follows the cells with scan flops and macros (4.7%).
     - The section was corrected: the other bands' growth, the changed design at both depths, the 4.7%,
       the width of the credit counters and the room left under the die goal (1.9%).
     - None needed (figures in the plan).

Review of the power changes
---------------------------

The plan's Power section was reviewed before its RTL change, by a reviewer who had no part in it and worked
from the requirements, the plan and the interface specification alone. The reviewer worked each gated bank
against the same-cycle outcomes of the interface specification, the memories' enables, the enable timing at
the slow corner, scan shift and capture, the MBIST, resets in mid-traffic, and the savings and shift-power
figures. Every same-cycle meeting at a gated register held, since each enable is the register's own load
condition and the valid bits stay on the free clock. The memories, scan, the MBIST, the resets and the
savings arithmetic held as well. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - P1
     - Serious. The plan said that no enable lay on a critical path, yet the router grant into a capture
       channel's send crosses the hop of up to 2.3 mm from the middle band, and the gate's clock comes
       0.2 to 0.4 ns earlier than the flops' along with its own setup. An enable with less than about
       0.5 ns of slack in release 1.2 would fail.
     - The plan names the grant and the match compare as the enables to watch, states the margin, and
       gives the remedy for a bank that cannot keep it (an earlier enable covering every load, or no gate).
     - Sign-off's gating checks in func, shift and capture at both corners, and the list of the worst
       enable paths in the release record.
   * - P2
     - Minor. The interface specification did not say whether a capture word taken by the router in the
       cycle of a new edge still counts as waiting, so the event bank's enable could not be written from it.
     - The interface specification states that the new edge's word replaces the taken word at that edge,
       and that a waiting word keeps the destination and control it was formed with. The same question for
       a thread's send slot belongs to change 3, which was not made.
     - Unit bench ``tb_capture`` (the event word and destination load in the grant cycle and hold over a
       dropped edge and a ``CAP_CTRL`` write).
   * - P3
     - Minor. The bit and gate counts did not follow from the register widths: a capture channel gates 153
       bits, not 155, and change 3 needs 64 gates, not 128.
     - The plan's table and totals were recounted (-14.1 and -15.1 mW for changes 2 and 3).
     - None needed (figures in the plan); the power breakdown of the gated runs counts the registers behind
       gates.
   * - P4
     - Minor. The shift-power estimate left out change 3 and did not derive its bound.
     - The plan gives the gates' shift power for each change set and states the bound as release 1.2's
       shift power plus 2%.
     - Shift power from sign-off of the gated layouts at both levels.

The unit benches add a case for each gated bank: each queue entry on a push or a move (with a push and a
move in one cycle at depths 2 and 3), the active word on a move that no flush overrides, the match time on a
match only, the stamps across idle cycles and a rejected glitch, the event word in the grant cycle, and the
control word and filter length on their own writes and after a reset in mid-traffic. Ten of eleven wrong
enables planted in a copy of the RTL failed these cases. The survivor drops the reset term from the control
and filter gates' enables while keeping the flops' asynchronous reset: every unit bench gives the reset a
falling edge, so the term matters only to a simulation that starts in reset. The top-level bench starts so,
and its ``host`` run failed on exactly that (``CAP_FILTER`` read 0 after reset) before the term was added.

Review of the release 3.0 outlines
----------------------------------

The plan's outline derivation and the sizes that follow the core were reviewed before the first layout on the
new outlines, by a reviewer who had no part in them and worked from the requirements and the plan alone, with
the kit's own LEF and Liberty for facts. The reviewer worked the tracks over and between the SRAM strips for
the router words and the shutdown path, the pins against each edge, the drop at 1.25 times each mode's
heaviest load with the same ten taps, the clock insertion over the new distances, the spare reach and the
outline arithmetic. The outlines, the band table, the band densities (at most 0.61 with the halos taken out),
every routing crossing (more than three times the tracks its nets need), the pins, the drop on the new die at
the loads the plan names (at most 0.69% and 0.63% in func and 0.49% and 0.43% in shift) and the insertion
delay (the longest root-to-sink distance 2.4% shorter) held. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - O1
     - Serious as reported. The plan said that the program and data rows lose the tiles over P and D, which
       gives 7 clusters a row where the flow's settings hold 8, and the free rows beside D would then lie
       230 um from the nearest cluster and up to 245.5 um from a spare of each kind, against 200 um. The
       plan also gave about 740 um of open row where its own table gives 947 um.
     - The flow keeps the tiles over D and loses those wholly under P and the one wholly under the spine's
       blockage, which gives 8. The plan now says so, with where P and D sit, the 947 um, and why release
       1.2's middle band took 19 rather than 20. No change to the flow.
     - The spare stage's count check on both levels' first placements (runs AX and AY), and the own spare
       reach check on their final layouts.
   * - O2
     - Serious. The func drop was measured at the power averaged over the whole workload run, in which the
       threads inject for about a third of the time, not at the heaviest load that the limit names (all
       sixteen threads injecting). The reviewer estimated 0.98% (``VDD``) and 0.89% (``VSS``) at that load,
       under 1.6% but not measured.
     - A third configuration per level measures power and drop over the workload's window alone (``make
       ir-window``, part of ``make signoff``), and the func drop maps are drawn from it.
     - ``make ir-window`` at both levels in the release runs.
   * - O3
     - Minor. The Transitions section still gave the tree's 84 ps aim at the registers, which cost shift power
       over its bound in release 2.0.
     - The section gives the 0.12 ns aim and its reason.
     - None needed (text); the flow's setting is 0.12 ns.
   * - O4
     - Minor. The derivative's floorplan and power subsections still gave release 1.2's pin pitch, tap
       spacing, spare count and drop baselines as if current.
     - They are marked as release 1.2's, and the Floorplan section gives release 3.0's with the derivative's
       release 2.0 drops.
     - None needed (text).
   * - O5
     - Minor. The north and south pin pitches (4.2 and 8.4 um) were not whole numbers of the 0.48 um tracks
       of the pins' vertical layer, so the pins alternated between two pitches once snapped.
     - North pins take 4.32 um and south pins 8.64 um, whole tracks.
     - The floorplan check on the first floorplans and the pin positions in the integration notes.
   * - O6
     - Minor. P0 lies 1.44 um above J, against the stated 20 um halo.
     - The plan states that the halo keeps cells from a macro's edge and that P0 and J abut on edges without
       pins, as in every release. No change.
     - DRC with the whole deck on the release GDS.
   * - O7
     - Minor. The current per area rises by 4.9%, not 4.6%, as the die shrinks by 4.6%.
     - Corrected (4.9% and 5.1%).
     - None needed.

Review of the release 3.1 patch
-------------------------------

Release 3.1's interface rows, the patch plan in the plan's section on spare cells and the trial patch on both
levels were reviewed by a reviewer who had no part in them and worked from the requirements, the new rows and
the plan, with the RTL, the stage's scripts and the trial's reports to check the plan against. The reviewer
simulated the changed registers' next states, timed the new cells in all three modes at both corners at etu
(func only at the derivative) and compared the trial's DEF with release 3.0's. The patch logic (the same next
states as the resynthesized RTL in every input case, bits [7:4] of the old shutdown read word 0 whenever the
status select is high), the base layers (no cell, fill, pin or supply net changed, no wire on TopMetal1 or
TopMetal2), the test modes and the timing of the new cells (setup at least +1.50 ns, hold at least +0.38 ns in
every mode) held. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - E1
     - Serious at the time. The patches in ``eco/`` changed only the RTL: the bench still expected ``ID``
       0x45545501, so every run would fail its reset check on the patched RTL, no run read
       ``SCD_STATUS[7:4]`` with an input high, and the patch mutants named a run that did not exist.
     - The bench change is a patch of its own: the new ``ID``, the ``revision`` and ``interface`` tests, and
       the ``SCD_STATUS`` read with ``scd_in[0]`` high now checks bits [7:4]. The unit benches stay on the
       frozen RTL; the patched host and shutdown units are covered by the top-level bench.
     - The bench check on the patched sources at both levels, and ``make patch-mutants`` (six mutants of
       the change, each caught by the revision run, the unmutated copy passing).
   * - E2
     - Serious. The trial broke slew and fanout limits that release 3.0 met: 12 pins over 0.75 ns at the slow
       corner (the status select's driver at 0.79 ns, the ID select's spare ``nor2`` at 0.81 ns) and a fanout
       of 9 at one tapped copy on each level. Legs were judged one at a time, but four shared the status
       select, whose net grew from 110 um to 630 um, and taps took copies already at eight loads.
     - Taps take only copies with a load to spare, one spare buffer drives the status select to the four
       bits, the ID bits no longer share a select gate, and the stage fails on any slew, load or fanout miss
       after extraction.
     - The stage's own limit check (0 misses at both levels) and sign-off's ``electrical`` check.
   * - E3
     - Serious. The rows give edge 2 for every write, but the compare, capture and sequencer units register
       the request once more. The reviewer simulated ``CMP_CTRL`` and ``CAP_CTRL`` enables changing at edge
       3.
     - The rows stand as a user expects them, and the RTL's misses are defects. The bench's ``write_edges``
       test found the misses at the ports: ``CAP_CTRL`` and the ``CAP_STATUS`` clears at edge 3, ``CMP_CTRL``'s
       safe level on ``cmp_out`` at edge 4, ``TB_TIME`` at edge 3, and ``ANGLE_CTRL``'s enable and disable.
       None can be mended with the spares, so they stay open for the next base-layer revision. The compare
       rows that the bench drives at the ports otherwise meet the table, and the sequencer rows cannot be
       placed from the ports.
     - ``make check-write-edges`` at both levels (open in ``tb/pending`` as ``write-edges``).
   * - E4
     - Minor. The ``TB_TIME`` row says the prescaler keeps counting, but the RTL restarts it at the write.
     - Part of E3's defect list; the row stands.
     - ``make check-write-edges``.
   * - E5
     - Serious. After the trial patch the spare check failed with no pending row: ``mux2`` 387.2 um and
       ``buf`` 235.3 um at etu, ``mux2`` 381.8 um at the derivative. The ``mux2`` hole lay in the host band at
       the AXI inputs, where the ID change had used both nearby multiplexers, not in the middle band as the
       plan said.
     - The ID bits use ``nand2``, ``nor2``, ``oai21`` and ``inv`` gates, the cluster choice prefers sets that
       leave a spare of each kind in a cluster, the plan names the holes, and the reach that remains over
       200 um is listed in ``tb/pending`` as ``spare-reach``.
     - ``make check-spares`` at both levels.
   * - E6
     - Minor. The buffer search for a long leg looked behind the nearest copy of the signal only, so a leg of
       217.9 um kept no buffer where one over all copies gave halves of 174.0 and 179.5 um.
     - The search runs over every copy.
     - The leg list of ``11_metal_eco.rpt``.
   * - E7
     - Minor. The plan's spare table gave release 1.1's 103 clusters and 1,442 cells; etu has 101 clusters of
       1,414 cells and the derivative 105 of 1,470.
     - The table is marked as release 1.1's and the text gives both levels' counts.
     - The spare check's counts.
   * - E8
     - Minor. The stage's count of nets routed again was 33 and 27, while a DEF comparison finds 34 and 29,
       because the router also moved a few untouched nets.
     - The record gives sign-off's ``nets_rerouted`` figure from the frozen check.
     - Sign-off's ``frozen`` check.
   * - E9
     - Minor. "The bits read 0 in reset and from release 3.1 on" read as if the bits were always 0 from release
       3.1, and no read can happen in reset.
     - Reworded.
     - None needed (text).

The targets that this table names for E1, E3, E4 and E5 (``make patch-mutants``, ``make check-write-edges``
and the ``spare-reach`` row) belonged to release 3.1's build. Release 4.0 met the rows of E3 and E4 in the RTL
and the reach of E5 with fresh spares, and its own checks replaced them.

Review of release 4.0
---------------------

Release 4.0's change to the host-write paths of the capture, compare, time base and angle units, the sources'
new form (release 3.1's patches folded into ``rtl/`` and ``tb/``, ``eco/`` emptied, the change's mutants) and
the clock inputs' new structure were reviewed by a reviewer who had no part in them and judged them against the
requirements, the plan and the interface specification alone. The reviewer worked cases by hand through the
RTL change and confirmed them with short simulations: unit benches of the angle unit and probes in a copy of
the top-level bench. Layout and timing were not part of the review. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - H1
     - Serious. Compare host writes still took effect at edge 3: the unit registered the bus once more, and
       the port register's use of the level's next value hid it at ``cmp_out``. A ``CMP_CTRL`` enable over an
       immediate word recorded ``CMP_MATCH_TIME`` one cycle late, and a ``CMP_STATUS[4]`` clear met by a match
       in its own cycle left the flag 0, so the event was lost.
     - The compare unit's request register takes the host's request stage, as the capture unit does, and the
       port register follows the level and safe level registers, so a force, a safe level and a match show at
       ``cmp_out`` one edge after the level. The short-circuit path is unchanged (edge 5).
     - The compare unit bench (output edges, enable over a passed word, clear against a match), the top-level
       ``write_edges`` and ``interface`` tests, and three change mutants.
   * - H2
     - Serious. An ``ANGLE_CTRL`` disable still cut off a tooth edge accepted before it: only the first stage
       used the enable of the edge's accept cycle, so a synchronizing gap edge sampled at edges -3 to 1 gave
       its period but left the angle at 154 to 158 instead of 0.
     - Each edge carries its own enable through every stage, the angle reset included.
     - The angle unit bench (a synchronizing edge from four edges before to one after the disable) and the
       top-level ``write_edges`` angle cases.
   * - H3
     - Serious. A ``TB_TIME`` read returned the counter, which leads the consumers by one edge since the load
       moved to edge 1, so a read sampled 24 edges after a write of W returned W + 24 where the stamps and the
       interface row give W + 23.
     - Reads return a copy of the time one edge behind the counter, the value that every consumer holds.
       With the read corrected, the bench's ``seq_edges`` test showed that ``SEQ_CTRL`` also acted one edge
       late, which the old read had cancelled out; the sequencer is fixed as the other units are.
     - The time base unit bench (reads one to three cycles after a load), the top-level ``seq_edges`` test,
       and the change mutants.
   * - H4
     - Minor. The change's mutants left out the logic that failed (the angle stages' enable, the ``TB_TIME``
       read), and two of them mutate a file that the change did not touch.
     - Mutants of the angle stages, the read and the compare request stage join the list, each caught by a
       top-level test. The capture channel mutants stay, since the change made their set-over-clear logic
       reachable.
     - ``make change-mutants`` at both levels.
   * - H5
     - Minor. The clock pin load check was never seen to fail on a wrong pin load, only on missing figures,
       and a model lumping several cell inputs at the pin could pass it. Its comment still called it a
       measurement with no limit.
     - A fault case scales the slow model's ``clk_core`` load by ten and times it again with driven pins; it
       must fail (it failed on 108 of 1,336 port slacks at etu). The comment states the limit.
     - ``make clock-pin-load-fault`` (in ``make views-faults``).
   * - H6
     - Minor, latent. The sign-off configurations name ``10_eco.def``, while make would end the layout with
       ``11_metal_eco`` as soon as ``eco/`` held a patch, so a later patch would be signed off unpatched.
     - Make stops while ``eco/`` holds a patch and the level's configuration does not read
       ``11_metal_eco.def``.
     - Seen to stop with a trial patch in ``eco/``.

The interface rows for a push against a move and a move against a flush had been written after the RTL was
read. They were written again from the plan and the interface specification alone, without the RTL, and
compared. The outcomes agree: in both the head moves and the pushed word queues behind the words already
there, the two cannot meet at a depth of 1, and a flush discards the moving word with the queue. The new rows
also state that the move returns one credit and the push none, that every discarded word returns one credit,
and that ``CMP_ACTIVE_*`` keep the word that moved in before; these sentences were added to the rows. The
rewrite also noted that the documents do not say how long a returned credit takes to reach the router; the
rows need no such figure, since the credit count and the no-loss rule fix the outcome, so nothing was added.

Review of release 4.1
---------------------

Release 4.1 mends two faults of release 4.0 that were found after it landed, each shown with a failing case: a
host access to the table RAM that could wait for ever (J1), and resets of one domain that could change, in
mid-cycle, what the other domain sampled at its next edge (J2 to J4). The change was then reviewed by a
reviewer who had no part in it, against the requirements, the plan and the interface specification, with
short simulations of the RTL (J5 to J8). Layout and timing were not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - J1
     - Serious. With 512 words of ``lw x5, 0(x2)`` in both program RAMs and every thread running, both table
       ports were busy in every cycle and a host read of 0x1014 had no response in 20,000 cycles; a host
       reset did not free the interface. With sequencer 1 alone reading word 5 in every slot, a write of
       that word waited for ever although port A was free.
     - After 7 cycles without a port the host takes port A, blocking sequencer 0's table load of that cycle
       and, for a write, sequencer 1's. A blocked load issues again in the thread's next slot. The
       specification bounds a table access at 14 core cycles (12 for a write).
     - The host unit bench (both cases, a sweep of free-port positions, the bound), the top-level
       ``table_wait`` run, and change mutants.
   * - J2
     - Serious. A host reset asserted just before the ``clk_axi`` edge that accepts an offered write cleared
       the AXI state and ready flops at once, so ``request_valid`` and the 53 request flops, whose
       synchronous reset comes one edge later, saw their enable fall inside their setup window. The core
       could take a request with a mixed address and data.
     - The request loads from copies of the offer that take the host reset synchronously, so an offer made
       before the reset reaches the core whole.
     - ``make check-reset-crossings`` (release 4.0 fails it), the host unit bench and the top-level
       ``reset_edges`` run (an offered write completes across a host reset).
   * - J3
     - Serious. A core reset asserted in the cycle of a unit's answer cleared the unit's answer flops at
       once, while ``response_valid`` and the response data sampled them at the next edge with their
       synchronous reset still inactive, so the master could get OKAY with part of the data cleared.
     - Every unit's answer, the host registers' answer, the decode error, the interrupt state and the AXI
       phase sample take the synchronous reset.
     - ``make check-reset-crossings``; the host unit bench and ``reset_edges`` (the whole answer when it
       reaches the AXI side at the first edge, SLVERR otherwise).
   * - J4
     - Serious. The core reset cleared the AXI ready outputs at once, so a master whose flops sampled a ready
       just before it fell completed a handshake that the block had withdrawn, and waited for ever. The
       integration notes asked the chip to avoid this, which a watchdog cannot.
     - The ready outputs take only the host reset and change only at ``clk_axi`` edges. A transfer accepted
       while the core is in reset is refused with SLVERR, and the core takes no request until
       ``core_running`` is set.
     - ``make check-reset-crossings`` (rule b), the host unit bench and ``reset_edges`` with a master that
       samples 0.2 ns before the edge.
   * - J5
     - Serious. With J4's fix, a core reset pulse shorter than a core cycle left ``core_running`` low only at
       the edge that accepted a transfer: the core did not take the request, and the AXI side, seeing
       ``core_running`` high again, waited for ever (9 of 384 cases of a pulse sweep; the host unit bench's
       short core reset case).
     - A request that the core has not taken by the first ``clk_axi`` edge in WAIT is refused with SLVERR.
       The specification states that a transfer is refused until one core cycle after the core has left
       reset and served after that.
     - The host unit bench's short core reset cases and the review's pulse sweep (0 hangs).
   * - J6
     - Serious at review, since mended. The RTL change had left the host unit bench and the top-level bench
       failing on checks that encoded release 4.0's rules, and the top-level stale-response case passed
       without exercising its rule, with nothing listed.
     - The checks were brought to the new rules at the same points, and the stale-response case holds a
       table read that waits.
     - ``make units`` and the bench check.
   * - J7
     - Requirement reading. In the first ``clk_axi`` cycle after a core reset asserts, a ready signal offered
       at that edge still completes its handshake, while the requirements say no port accepts a transfer
       while the logic behind it is in reset.
     - Kept, with its reason: a ready output that falls at once cannot be seen alike by the master and the
       block inside a setup window (J4), so every handshake that the master can see is answered, and one
       taken while the core is in reset is refused with SLVERR and has no effect. No transfer reaches logic
       in reset. The specification states the window exactly.
     - The host unit bench's protocol monitor (ready only in that window), ``reset_edges``.
   * - J8
     - Minor. ``core_running`` was used before its declaration, which strict Verilog tools reject; a reset
       pulsed in test mode without a clock leaves the synchronously reset flops as they were; the plan and
       the integration notes still described release 4.0's ready signals.
     - The declaration moved up; the integration notes ask for a functional reset with both clocks running
       after test mode; the documents were brought up to date.
     - Lint; the documents.

The reason given for finding S6 now rests on this rule: a reset's asynchronous clear may change in mid-cycle
only flops that the other domain never samples and whose value nothing outside the reset keeps. Every flop that
the other domain samples, and every flop in its input cone, takes the synchronous reset or none, and no flop
takes the other domain's asynchronous reset. A flop of that cone may take a torn value at the first edge after
the assertion, and the synchronous reset clears it and what it feeds at the next edge, before the other domain
samples it. This holds because each synchronizer's third flop sees the clear no later than the flops the clear
reaches, all of which are driven from its second flop through the reset tree. ``make check-reset-crossings``
holds the synthesized and the final netlists to the rule.
