# Pinnacle ETU

The engine timer unit (ETU) of a truck-powertrain microcontroller, on IHP SG13G2 at 120 MHz. Sixteen
capture channels stamp filtered sensor and comparator edges with 24-bit time and angle. An angle unit
interpolates a 60-2 crank wheel into 256 ticks a tooth, with pause and catch-up. Two barrel sequencers run
sixteen RV32I threads of injection programs, and an event router carries one time-and-angle word per cycle
between capture channels, threads and sixteen compare channels, which drive the injector outputs and
converter triggers. A host reaches every register and memory over AXI4-Lite. The block is one flat level,
`etu`, of about 47,300 synthesized cells and ten SRAM macros, taken through scan, layout and sign-off here.
A second level, the derivative `etu_queue2`, is the same RTL with two queued words in each compare channel
on an outline of its own, about 50,700 synthesized cells.

![Layout of the etu, release 4.1 (run CU)](doc/etu_layout.jpg)

The etu layout of release 4.1 without its signal wires, drawn by `make layout-image`: macros in white, the flops
of each unit in colour and the other cells in grey, the TopMetal1 and TopMetal2 supply straps in blue and red,
and the pins and supply taps at the edges.

## Release 4.1

Release 4.1 is commit e5e45db. It is a base-layer revision of both levels
from new RTL to GDS, on release 3.0's outline, pin positions, pin layers and supply taps, so the chip's floorplan
does not change. It mends two faults of release 4.0 at both levels. `ID` reads 0x45545504. What changed:

- a host access to the table RAM window waits at most 7 cycles for a free port and then takes port A (for a
  write, port B too), so it is answered within 14 core cycles of edge 0 (12 for a write), whatever the threads
  run; the sequencer's table load of that cycle does not retire and issues again in the thread's next slot
  (e706698; the interface specification's RAM windows section)
- no reset changes, between two edges, a signal that a flop of the other clock domain samples at its next edge:
  the host request loads from copies of the offer on the synchronous host reset, every unit's answer and the
  host's answer, interrupt and phase flops take the synchronous core reset, and the AXI ready outputs take the
  host reset alone and change only at `clk_axi` edges; a transfer taken while the core is in reset, or not taken
  by the core by the first edge in WAIT, ends with SLVERR (e706698, 3ff37b1 and 30733cf; the interface
  specification's section "Clocks and resets")
- `make check-reset-crossings` holds the synthesized netlist (in CI) and the final netlist (in `make checks`)
  to that rule, and fails on release 4.0 with 92 violations (the record "Reset crossing check")
- the host unit bench and the top-level bench's run `table_wait,reset_edges` test each case, and
  `make change-mutants` plants 11 mutants of the change beside release 4.0's 23, each caught
- placement holds the net between each signal port and its port buffer, and the ECO stage writes each routed
  net's wiring paths in a joined order, which sign-off's DEF reader needs (runs CP and CQ)

The design review's section on release 4.1 gives the failing cases and the review of the change (J1 to J8), and
the record "Release 4.1, the table RAM wait and the reset crossings" in `runs/` the runs and the figures against
release 4.0. From a clean clone of c18414c with an empty build folder, `make signoff` built both layouts (runs CU
and CV, both levels side by side on 6 threads each). Every sign-off check passed at both levels but `record`,
whose figures had moved, and every own check and view check passed, with the 34 change mutants caught.
`signoff run --record` on both layouts (runs CW and CX) gave SIGNOFF PASS with 29 checks each and wrote the
figures that e5e45db commits. `signoff run --release` at e5e45db on those layouts gives SIGNOFF PASS with 30
checks at both levels (runs CY and CZ), `record` and `drc` among them. `make signoff` from a clean clone of
e5e45db (runs DA and DB) built both layouts and GDS byte for byte as CU's and CV's, both sign-off runs gave
SIGNOFF PASS with 30 checks, `record` among them, and every own check, view check and change mutant passed, so
release 4.1 is signed off at both levels. `make drc-deck` (the kit's whole deck of 862 rules, extra rules
included) gave no marker on both GDS. `make checks-faults views-faults clock-pin-load-fault` failed as each case
must at both levels once the scan shift fault case's damage script followed repair buffers (a17a262, and in one
pass over the netlist since cb53124). CI passes from a clean clone of a17a262 with an empty HOME in 51.7
minutes, with both levels' `make signoff` and a whole DRC deck running beside it, and from a clean clone of
2fccb74 in 54.9 minutes with nothing beside it; later commits change only documents.
| Target | Limit | etu (runs CU and CW, layout of c18414c) | etu_queue2 (runs CV and CX, layout of c18414c) | Source |
|---|---|---|---|---|
| Outline | 1.5:1, 53% within 1 point at the floorplan; release 3.0's | 2,380.32 x 1,598.94 um, 52.85%; outline, pins and taps equal release 3.0's | 2,427.84 x 1,629.18 um, 52.87%; equal release 3.0's | own checks, footprint |
| Die area | at most 3.82 mm2 (etu), 3.97 mm2 (etu_queue2); the specification's 3.9 and 4.05 mm2 | 3.806 mm2 | 3.955 mm2 | sign-off, goal |
| Cell area | none | 1.351 mm2, 70,868 placed cells (4.0: 1.355 mm2, 71,540) | 1.446 mm2, 76,229 (4.0: 1.449 mm2, 76,268) | sign-off `size` |
| Func power at the workload | at most 91.2 mW (etu), 97.4 mW (etu_queue2) | 69.57 mW (4.0: 69.00); window 89.24 mW (4.0: 88.64) | 68.74 mW (4.0: 69.74); window 88.39 mW (4.0: 89.39) | sign-off, goal; `make ir-window` |
| Shift power | at most 41.2 mW (etu), 43.5 mW (etu_queue2) | 40.71 mW (4.0: 40.95) | 42.96 mW (4.0: 43.29) | second configuration, own check |
| Core clock, func mode | 120 MHz (8.333 ns), slow corner, 5% OCV, 3% uncertainty; setup at least +0.20 ns, hold at least +0.04 ns | setup +0.246 ns slow, hold +0.100 ns fast (4.0: +0.257, +0.111) | setup +0.389 ns, hold +0.114 ns (4.0: +0.292, +0.105) | sign-off |
| AXI clock | 60 MHz, synchronous half of the core clock | clk_axi against clk_core at the host +0.023 ns slow, +0.034 ns fast (limit 0.2) | +0.041 ns slow, +0.047 ns fast | sign-off, own check |
| Scan shift and capture | 25 MHz, four groups 10 ns apart, hold closed | setup +1.080 ns; shift hold +0.106 ns, capture hold +0.081 ns | setup +1.112 ns; shift hold +0.133 ns, capture hold +0.118 ns | sign-off |
| Shift edge separation | at least 2 ns | 4.369 ns slow, 4.723 ns fast | 4.211 ns slow, 4.675 ns fast | own check |
| Core insertion delay | at most 3.0 ns | 2.14 ns (4.0: 2.19) | 2.17 ns (4.0: 2.25) | own check |
| Skew within a shift group | at most 0.6 ns | 0.190 ns slow, 0.075 ns fast | 0.229 ns slow, 0.103 ns fast | own check |
| Hold buffers | under 8% of cell area | 1.12% (4.0: 1.20%) | 1.35% (4.0: 1.45%) | own check |
| Transitions | 0.75 ns data, 0.25 ns clock, Liberty's limits at the macros | no pin over its limit | no pin over its limit | sign-off `electrical` |
| Port budgets | W in 4.2, E out 3.75, N 6.7, S 16 ns | constraints pass; port-register skew 0.124 ns | constraints pass; port-register skew 0.128 ns | sign-off `sdc`, `clocks` |
| Clock pin load | timing models within 0.020 ns of the block with driven clock pins | every port slack within 0.0152 ns with ideal and with driven clock pins (4.0: 0.0033); pin load 0.011 pF | within 0.0105 ns (4.0: 0.0031); pin load 0.011 pF | `make clock-pin-load` |
| Scan chains | 8, two per group, lengths within 1% | 1,582 or 1,583 flops (0.06%), flush exact | 1,698 or 1,699 flops (0.06%), flush exact | own checks |
| Memory BIST, test controller | all ten macros on the final netlist | done, no macro failing, from both starts of the netlist simulation | the same | own checks |
| Spare cells | each kind within 200 um of every cell | 101 clusters, none used; farthest 188.6 um (inv) | 105 clusters; farthest 190.9 um (inv) | own check |
| Reset crossings | no flop that the other domain samples, nor any in its input cone, cleared asynchronously; none cleared by the other domain's reset | 91 crossing registers, no violation on the final netlist | the same | own check |
| Table RAM host access | answered within the interface specification's 14 core cycles (12 for a write) | 14 and 12 | 14 and 12 | bench run `table_wait` |
| Short-circuit latency | at most 5 cycles | outputs forced at edge 5 | outputs forced at edge 5 | bench run `shutdown` |
| Routed event latency | at most 4 cycles without contention | 4 cycles | 4 cycles | bench run `router` |
| Interface rows | the interface specification's host writes and events, resets and table waits | every row of `write_edges`, `seq_edges`, `bist_edges`, `table_wait` and `reset_edges` met | the same | bench |
| Throughput | 1000 retired per 1000 cycles | 1000 | 1000 | bench run `workload`, goal |
| IR drop, func | 1.6% at the simulated power | whole run 0.64% (VDD), 0.56% (VSS); window 0.77%, 0.65% | whole run 0.61%, 0.56%; window 0.75%, 0.66% | sign-off, `make ir-window` |
| IR drop, shift | as above | 0.44% (VDD), 0.35% (VSS) | 0.45% (VDD), 0.40% (VSS) | second configuration |
| DRC, LVS, antennas | none | 0 markers (the whole deck of 862 rules, extra rules included), LVS clean, antennas clean | the same | sign-off, `make drc-deck` |
| Global route | no overflow | no edge short of tracks | no edge short of tracks | flow |
| Size | about 33,000 cells planned | 47,311 synthesized, 70,868 placed | 50,703 synthesized, 76,229 placed | sign-off `size` |
| Bench | coverage 90%, mutants 85% and 70% | lines 99.6%, branches 98.8%; mutants 29 of 30 (97%), 19 of 20 (95%); the changes' 34 mutants caught | the same | sign-off, `make change-mutants` |

Slack is the worst over the modes at the named corner. The worst setup at both levels is still the table RAM's
port A read data into its collar, which the macro's clock-to-output binds. The worst func hold is an AXI address
input into its port register at both levels, and the worst capture hold at both levels is the removal check of
`rst_axi_n` at the AXI reset synchronizer. The derivative's shift power lies 0.54 mW under its bound.

## Release 4.0

Release 4.0 is commit e0cefe1. It is a base-layer revision of both levels from new RTL to GDS, on release 3.0's
outline, pin positions, pin layers and supply taps, so the chip's floorplan does not change. The RTL meets every
row of the interface specification's section on host writes and events: every write takes effect at the edge
that its row gives and a W1C clear in the cycle of a set leaves the flag set, in the capture, compare, time base,
angle and sequencer units, where release 3.1 missed 22 checks of the bench's `write_edges` test. `ID` reads
0x45545503. Each clock input drives one buffer held at its pin, so the timing models describe a driven clock
pin within the views check's 0.020 ns. What changed:

- `rtl/` and `tb/` hold release 3.1's RTL and bench changes with release 4.0's (784a7ba and 8f089f5 to
  61f8382); `eco/` holds no patch, and the metal-only stage stays for a later patch (the back end's unit note)
- the capture, compare and sequencer units and the time base take the host's request stage, one edge ahead of
  the register bus, the angle unit judges each tooth edge with the control of its accept cycle, and a compare
  match shows at `cmp_out` one core cycle later than before (the plan's subsection "Release 4.0 host
  writes", the integration notes)
- the bench runs `write_edges`, `seq_edges` and `bist_edges` inside sign-off's bench check, and
  `make change-mutants` plants 23 mutants of the change, each caught
- the north and south pin rows are centred at release 3.0's positions, and `make check-views-footprint` holds
  each abstract to release 3.0's outline, pins and taps; `make clock-pin-load` is a check against 0.020 ns
- spare clusters follow the tile rule on the new placement; the ECO sizes constant nets for the scan enable's
  capture budget and keeps slews 25% under their limits, and global routing keeps no reserve on Metal3

The design review's section on release 4.0 gives the review of the change, the sources' form and the clock
inputs (findings H1 to H6, all fixed), and the record "Release 4.0, the host-write rows met at both levels" in
`runs/` the runs, the worst paths and the figures against release 3.1. From a clean clone of bbb2dd3 with an empty build folder, `make signoff` built both layouts (runs CH and CI), and
every own check and view check passed at both levels, the footprint and the clock pin load among them, with the
change's 23 mutants caught. etu's sign-off run passed every check but `record`, whose figures had moved, and
`drc`, whose KLayout run was stopped from outside by a clean-up of other runs on the machine (no marker); the
derivative's sign-off run was ended by the machine's memory limit, with four sign-off runs sharing it, after 16
passing checks. `signoff run --record` on both layouts (runs CJ and CK) gave SIGNOFF PASS with 29 checks each,
`drc` included, and wrote the figures that e0cefe1 commits. `signoff run --release` at e0cefe1 on those layouts gives SIGNOFF PASS with 30 checks at both levels (runs CL and CM), `record` and `drc` among them. `make drc-deck` (the kit's whole deck, extra rules included) ran on both GDS beside them: its main, back-end and well parts gave no marker at both levels, but its extra rules, which run on one core, had not finished when release 4.0 landed, so the whole deck is open for this release. CI passes from a clean clone of 7b98721 with an empty HOME in 28.4 minutes, with both release runs and both DRC decks running beside it (30.3 minutes at 430bdc0 with two sign-off runs beside it); later commits change only documents.

Its targets table and worst paths are in that record, and the release 4.1 table gives its figures in
parentheses.

## Release 3.1

Release 3.1 is commit 83608a4, a metal-only change of release 3.0 at both levels: the base layers, placement,
pins, outline, clock tree and supply grid were release 3.0's, and only Metal1 to Metal5 and their vias differed.
It added `SCD_STATUS[7:4]` (the level of `scd_in[3:0]` at the port register) and read `ID` as 0x45545502. The RTL
and bench changes were patches in `eco/`, applied by make to a copy, and the patch stage (`flow/metal_eco.tcl`)
joined eleven spare cells at each level. `make signoff` from a clean clone of de82b84 and of 83608a4 gave SIGNOFF
PASS at both levels (runs BJ, BK, BN and BO, 31 checks each with `frozen`), `--release` passed (BP and BQ) and the
whole DRC deck gave no marker, but two own checks stayed open (`write-edges`, the host-write rows that the RTL
missed, and `spare-reach`), so it was not signed off in full. Release 4.0 meets both. The record "Release 3.1, a
metal-only change on release 3.0's base layers" in `runs/` gives its figures, and the design review's section on
the release 3.1 patch its review (E1 to E9). To rebuild it, check out 83608a4 into a clean clone with an empty
build folder and run `make signoff`: make rebuilds release 3.0's database from the sources, holds it to the
digests in `eco/`, and applies the patch.

## Release 3.0

Release 3.0 is commit 656a086. It gives both levels a smaller outline, derived from release 2.0's scan
netlists at 53% utilization and 1.5:1, and signs both off on it: etu's die falls from 3.991 to 3.806 mm2 and
the derivative's from 4.158 to 3.955 mm2, so the floorplan utilization, open in release 2.0, is met. The plan's
Floorplan section derives the outlines and every size that follows from the core, and the design review's
section on the release 3.0 outlines gives the review of that plan (findings O1 to O7). What changed besides the
outlines:

- the spare clusters follow the tile rule on the new bands (101 for etu, 105 for etu_queue2)
- the north and south pins take whole-track pitches (4.32 and 8.64 um)
- each level's configuration holds its die area by a goal (3.82 and 3.97 mm2)
- `make ir-window` measures the func power and drop over the workload's window alone, where all sixteen threads
  inject, besides the whole run that sign-off averages, and the func IR maps come from it
- `make congestion-image` draws the global route's congestion before detailed routing, and `make clock-pin-load`
  measures what the timing models' lumped clock pin load costs a chip

The RTL, the bench and its twelve runs, the programs, the workload and its window, the power settings, clocks,
limits and port budgets are release 2.0's. From a clean clone of 656a086 with an empty build folder, `make signoff`
signs off both levels (runs BD and BE), each SIGNOFF PASS with 30 checks, and every own check and view check
passes, the floorplan utilization among them. Before it, `make signoff` at f7d8ef9 (runs AZ and BA) passed every
check but `record`, whose figures had moved, and `make checks-faults views-faults clock-pin-load-fault` failed
there as each case must at both levels. `--record` (runs BB and BC) wrote the figures that 656a086 commits.
`signoff run --release` passes for both levels (runs BF and BG, 30 checks each), and the kit's whole DRC deck of
862 rules gives no marker on either level's GDS. CI passes from a clean clone with an empty HOME in 25.4
minutes. The record "Release 3.0, area recovery on new
outlines" and the runs table in `runs/` give the runs, with the layouts and congestion maps before and after, and
`runs/checks.txt` and `runs/checks_etu_queue2.txt` the own checks.

The own-check files are those committed at 656a086. To rebuild release 3.0, check out 656a086 into a clean clone
with an empty build folder and run `make signoff`.

## Release 2.0

Release 2.0 is commit c75940f. It lowers the func power at the workload of both levels by about a third and
signs both off again. The power breakdown of release 1.2 (`scripts/power_breakdown.py`) showed that nearly
every flop was clocked in every cycle while almost none loaded, so flops and the clock tree took 89 of etu's
101 mW. What changed:

- the compare channels' queue entries, active word and match time, and the capture channels' stamps, event
  word, control word and filter length, are clocked through `etu_clock_gate` on their own load conditions,
  with `scan_en` as the test enable (the plan's Power section, and the design review's findings P1 to P4)
- the clock trees aim at 0.12 ns edges at the registers, which keeps the gated subtrees from costing shift power
- the two channel bands are sized for release 1.2's registers per area, since the gates took out their hold
  multiplexers but none of their wiring
- each level's configuration bounds its func power by a goal, and `make ir-shift` holds the shift power to its
  bound; `make gate-enables` lists every gate's enable slack

The bench, its twelve runs, the programs, the workload, the clocks, limits, outlines and port budgets are
release 1.2's. From a clean clone of c75940f with an empty build folder, `make signoff` signs off both levels
(runs AT and AU), each SIGNOFF PASS with 30 checks, and every own check and view check passes but the
floorplan utilization, which stayed open until release 3.0. Before it, `make signoff` at 78575a0 (runs AP and AQ)
built the same layouts byte for byte and passed every check but `record`, whose figures had moved, and
`make checks-faults views-faults` failed there as each case must at both levels. `--record` (runs AR and AS)
wrote the figures that c75940f commits. `signoff run --release` passes for etu_queue2 (run AW, 30 checks) and
for etu (run AV, 30 checks). `make drc-deck` ran the kit's 862 rules with no marker on both levels' GDS. CI passes
from a clean clone with an empty HOME in 29.7 minutes with two sign-off runs and a DRC deck beside it. Its
figures are in the record "Release 2.0, power recovery at both levels" and the runs table, and its own checks in
`runs/checks.txt` and `runs/checks_etu_queue2.txt` as committed at c75940f. To rebuild it, check out c75940f
into a clean clone with an empty build folder and run `make signoff`.

## Release 1.2

Release 1.2 is commit 65525bb. It added the derivative `etu_queue2` beside `etu`, which stayed as release 1.1
left it (its GDS and final DEF byte for byte run W's). From a clean clone of that commit `make signoff` signed
off both levels (runs AA and AB), `--release` passed for both (AC and AD), and `make LEVEL=etu_queue2
drc-deck` found no marker. Its figures, func power 101.3 and 108.2 mW among them, are in the runs table and
the record "Release 1.2, the derivative etu_queue2" in `runs/`. To rebuild it, check out that commit into a
clean clone with an empty build folder and run `make signoff`.

## Release 1.1

Release 1.1 is commit 4e8a98f, the base-layer release of `etu`: 103 clusters of spare cells, transition
limits in the constraints of every mode with repair to them, shift group 0's skew brought from 0.422 ns to
0.143 ns, the kit's whole DRC deck as `make drc-deck`, and the unit benches and netlist checks in the team's
simulator. From a clean checkout of that commit `make signoff` (run W) ends SIGNOFF PASS with every own
check and view check passing, and `signoff run signoff/etu.toml --release` passes (run X). Its figures are
the etu column above, which release 1.2 keeps. To rebuild it, check out that commit into a clean clone with
an empty build folder and run `make signoff`. The record "Release 1.1, the base-layer release" in `runs/`
sets it beside release 1.0.

## Release 1.0

Release 1.0 is commit 79a125f, signed off by run R (`make signoff` from a clean checkout, SIGNOFF PASS, and
`signoff run signoff/etu.toml --release`). It has no spare cells and no transition limits. To rebuild it,
check out that commit into a clean clone with an empty build folder and run `make signoff`: its unit
benches and netlist checks run in Verilator, with cell models that Yosys writes from the Liberty, so both
must be installed too. Its figures are
in the runs table and in the release 1.1 record beside run U's.

## Status

Release 4.1 (e5e45db) is signed off at both levels by `make signoff` from a clean clone (runs DA and DB).

Closed, at both levels: the RTL of every unit at full size, with every row of the interface specification's
section on host writes and events met since release 4.0, and host table accesses bounded and each reset alone
kept from tearing what the other domain samples since release 4.1; the top-level bench (twelve runs, coverage
and mutants in CI, the `write_edges`, `seq_edges`, `bist_edges`, `table_wait` and `reset_edges` tests among
them) and the mutants of the release 4.0 and 4.1 changes; the reset crossing check; the Murphi models of the router protocol; constraints for func, shift and capture with
transition limits; the flow from synthesis to GDS with spare cells and an ECO stage on release 3.0's outline,
pins and supply taps at 53% utilization, each clock input behind one buffer at its pin; timing in every mode and
corner, DRC, LVS, antennas, power and drop in both modes (func also over the workload's window); the hand-off
views with their checks, the footprint and clock pin load among them; and every own check.

Open:

- etu's setup margin (+0.246 ns) is thin against the release's +0.20 ns target, on the table RAM's read path,
  and the derivative's shift power lies 0.54 mW under its bound.
- In the first `clk_axi` cycle after a core reset asserts, a ready offered at that edge still completes its
  handshake, and the transfer ends with SLVERR without reaching the core. We read the requirement that no port
  accepts a transfer while the logic behind it is in reset as met by this, since a ready that fell at once
  could not be seen alike by the master and the block (the design review's finding J7); the specification
  states the window.
- While the host reads a running sequencer's program RAM or register RAM window, a program RAM read takes the
  slot of the thread in F and a register RAM read drops the instruction of the thread it reads when that
  instruction reads rs1, so not every unblocked slot retires then (the interface specification's thread
  programming model).
- CI took 54.9 minutes on this machine alone (2fccb74), over its 20-minute aim. The bench with coverage and
  mutants takes about 4.6 minutes a level; the other steps were not timed one by one.
- The reset crossing check is structural: it judges neither the synchronizers' metastability nor the test-mode
  reset bypass, and reads the func mode only (the record "Reset crossing check").
- Density rules and metal fill are left to the chip, as the integration notes say; the GDS is unfilled.
- The router serves waiting sources in rounds, which bounds every wait, but not in the strict order of
  the second review's suggestion. The router's unit bench keeps that case as a listed miss.
- At a queue depth of 1 the double grant of review finding S1 cannot arise at etu's ports. The bench run
  `queue` drives it at the ports of the derivative, besides the models and the router's unit bench.
- Two mutants of sign-off's default draw survive at release 4.1 (four at earlier releases, and two of a seed 4
  draw that was not run again) and are listed as equivalent at the ports in the bench notes. A memory fault on one port of a two-port macro alone cannot be made from the ports; the
  bench loses March writes instead, and the netlist BIST check plants a faulty memory model.
- The typical-corner timing model and parasitics are estimates. `etu_pg.v` is compared pin by pin with the
  final netlist but has not been through LVS, and the reset pins' timing arcs are not compared by the
  views' timing check (the model cannot express their limit); the views note says so.
- The random start of the simulator's netlist and peripheral runs is a trial option of its release.
- The unit benches give every reset a falling edge, so a gate enable without its reset term passes them. The
  top-level bench starts in reset and failed on that omission before the term was added.
- The sequencers' mailboxes and send slots (change 3 of the plan's Power section) are not gated.
- The `SEQ_STATUS` fault row's order is free, as the specification states, since a thread whose bit is
  cleared faults again before a host read can follow. The bench's angle cases rely on the angle unit note
  for what a disable leaves in the position and `ANGLE_PERIOD`, which the specification does not state, and
  test only the rising-to-falling polarity write.
- At release 4.0 the scan enable and reset nets carried long chains of repair buffers, which made the capture
  mode's scan enable budget and the middle band's west mouth the tightest spots of etu's layout. At release
  4.1 the worst capture setup is a program RAM's read (+1.080 ns at etu); the chains were not counted again.
- The sequencer unit bench ties the table block input low, so a blocked table load is tested only by the
  top-level `table_wait` run, which counts the blocked loads of both sequencers.

RTL freeze: commit 2c477cc. The later RTL changes name the report that called for them: the packed mailbox
flags (0485724), release 2.0's clock gates (81c04b9) and queue registers (af37d01), release 3.1's two read-only
fields (83608a4), and release 4.0's host-write change set, for which the freeze was reopened with the bench's
`write_edges` report and release 3.1's open rows as its reason: 784a7ba (release 3.1's fields taken
into the sources, `ID` 0x45545503) and 8f089f5 to 61f8382 (time base, capture, compare, angle unit and sequencers,
with the review's corrections). Release 4.1's change set reopened it with the failing cases of the table RAM
wait and of the reset crossings as its reason: e706698, 3ff37b1 and 30733cf (table access, host bridge, unit
answers and interrupt state, `ID` 0x45545504).

## Using the repository

The flow needs the sign-off command `signoff`, the tools listed with their versions and the steps they
run in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit (`PDK_ROOT`) and the flow platform files
(`FLOW_HOME`). `make model` also needs the Murphi model checker (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs through `.ci/run`: unit benches, the top-level bench with coverage and mutants, the mutants of the release 4.0 and 4.1 changes, then the flow through placement with its fault cases, equivalence of the placed netlist with the RTL, the early sign-off in all three modes, the floorplan and scan check with its fault cases, and the reset crossing check of the synthesized netlist with its fault case, for `etu`; then the derivative's bench, change mutants, placement, equivalence, early sign-off, floorplan check and reset crossing check with their fault cases |
| `make signoff` | each level in turn from the sources to the routed database and GDS, then the whole sign-off run, the shift-mode drop, the func drop over the workload's window, the IR maps of both modes, the hand-off views, the project's own checks with the views' checks (the footprint and clock pin load among them) and the change's mutants (about 75 minutes a level on 6 cores with both levels side by side) |
| `make LEVEL=etu_queue2 ...` | any target below for the derivative, in `build/etu_queue2` (the default level is `etu`, in `build`) |
| `make views` | the hand-off views in the level's `views` folder: GDS, netlists, LEF, Liberty and SPEF at three corners, SDC of three modes, the scan description and the IR maps |
| `make checks-faults`, `make views-faults` | each own check and each view check on a damaged input, which must fail |
| `make gate-enables` | every clock gate's enable slack at the slow and fast corners with the worst paths (`make checks` builds it too) |
| `python3 scripts/power_breakdown.py RUN NETLIST` | the power of a sign-off run folder by group and unit, the registers behind gates and the memories' access rates |
| `make crossing-table` | the hold slack between `clk_core` and `clk_axi` at both corners with the binding paths, for the integration notes (`make checks` builds it too) |
| `make ir-shift`, `make ir-window`, `make ir-maps` | the shift-mode power, held to its bound, and drop; the func power and drop over the workload's window alone; and IR maps of both modes |
| `make congestion-image` | the global route's congestion before detailed routing, as a picture |
| `make clock-pin-load`, `make check-views-footprint` | the timing models against the block at every port with ideal and driven clock pins, within the views' 0.020 ns; the abstract's outline, pins, pin layers and supply taps against release 3.0's (both in `make check-views`) |
| `make drc-deck` | the kit's whole DRC deck, extra rules included, on the level's GDS, through `signoff/LEVEL_drc.toml` (about 95 minutes with two jobs, outside CI and `make signoff`) |
| `make change-mutants` | the mutants of the release 4.0 and 4.1 changes listed in `tests/cases/change_mutants.txt`, each planted in a copy of the sources, which the bench runs named beside it must fail |
| `make metal-eco`, `make patch-image` | a later metal-only patch on the routed database (`11_metal_eco`), while `eco/` holds one, and a picture of the patched area (the back end's unit note says how such a patch starts) |
| `make layout-image` | a picture of the level's final layout, such as the one above |
| `make model` | the Murphi models of the router's credit protocol |
| `make units` | the unit benches in the simulator (about 20 s) |

A release is made in this order, each step from a clean clone with an empty build folder:

1. `make signoff`, then `make checks-faults views-faults` and the same with `LEVEL=etu_queue2`, which must fail
   as each case says
2. `signoff run signoff/LEVEL.toml --record` for a level whose figures moved, whose `runs/signoff.csv` is
   committed, and `make signoff` again at that commit
3. `signoff run signoff/etu.toml --release` and `signoff run signoff/etu_queue2.toml --release`
4. `make drc-deck` for each level whose GDS changed
5. the README's targets table and the runs table from those runs, and `make layout-image`

`build/` holds every generated file and is not committed. A stage runs again when the content of one of
its inputs changes.

## Documents

- [Plan](doc/plan.rst): the specification, with floorplan, clocking and budgets
- [Interface specification](doc/interface.rst): ports, registers, and the outcome where requests meet
- [Integration notes](doc/integration.rst): pins and budgets, supply taps and drop, clocks, resets, test and the hand-off views
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each
- [Unit notes](doc/units): each unit, the bench, the flow, the back end, the views and the own checks
- [Runs](runs/README.rst): the run table and the record of each run that decided something
