# Pinnacle ETU

The engine timer unit (ETU) of a truck-powertrain microcontroller, on IHP SG13G2 at 120 MHz. Sixteen
capture channels stamp filtered sensor and comparator edges with 24-bit time and angle. An angle unit
interpolates a 60-2 crank wheel into 256 ticks a tooth, with pause and catch-up. Two barrel sequencers run
sixteen RV32I threads of injection programs, and an event router carries one time-and-angle word per cycle
between capture channels, threads and sixteen compare channels, which drive the injector outputs and
converter triggers. A host reaches every register and memory over AXI4-Lite. The block is one flat level,
`etu`, of about 58,500 synthesized cells and ten SRAM macros, taken through scan, layout and sign-off here.

![Routed layout of the etu](doc/etu_layout.png)

## Targets and results

Sign-off figures come from run I of the run table: `make signoff` from the sources at commit 770468f, with
`signoff run signoff/etu.toml --record` (`runs/signoff.csv`). The own checks ran on the same layout
(`runs/checks.txt`). Slack is the worst over the slow, typical and fast corners unless a corner is named.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, func mode | 120 MHz (8.333 ns), slow corner, 5% OCV, 3% uncertainty | setup +0.217 ns slow, hold +0.073 ns | sign-off, run I |
| AXI clock | 60 MHz, synchronous half of the core clock | timed with func above; clk_axi to clk_core at the host +0.088 ns slow, +0.004 ns fast (limit 0.2) | sign-off, own check, run I |
| Scan shift and capture | 25 MHz, four groups 10 ns apart, hold closed | shift setup +0.957 ns, hold +0.064 ns; capture the same | sign-off, run I |
| Shift edge separation | at least 2 ns | 4.317 ns slow, 4.745 ns fast | own check, run I |
| Core insertion delay | at most 3.0 ns | 1.62 ns (own check), 1.69 ns (sign-off) | run I |
| Skew within a shift group | at most 0.6 ns | 0.252 ns slow, 0.076 ns fast | own check, run I |
| Hold buffers | under 8% of cell area | 0.38% | own check, run I |
| Port budgets | W in 4.2, E out 3.75, N 6.7, S 16 ns | constraints pass; port-register skew 0.158 ns | sign-off `sdc`, `clocks`, run I |
| Scan chains | 8, two per group, lengths within 1% | 8 chains, spread 0.06%, flush exact, no SRAM enable in shift | own checks, run I |
| Short-circuit latency | at most 5 cycles | `scd_in` at edge 1, outputs forced at edge 5 | bench run `shutdown` |
| Routed event latency | at most 4 cycles without contention | 4 cycles | bench run `router` |
| Throughput | 1000 retired per 1000 cycles | 1000 for both sequencers | bench run `workload`, goal |
| Outline | 1.5:1, 53% at the floorplan | core 2,412.5 x 1,617.8 um (1.49:1), die 2,432.6 x 1,640.5 um, 52.7% | own check, run I |
| Layers | signals Metal1 to Metal5 | routing check passes with Metal5 as the top layer | sign-off, run I |
| IR drop, func | 2% at 1.25 x power, so 1.6% at the simulated power | 0.88% at 101.1 mW | sign-off, run I |
| IR drop, shift | as above | 0.35% (VSS), 0.34% (VDD) at 39.8 mW, all chains shifting | shift configuration on the layout of run I |
| DRC, LVS, antennas | none | 0 markers, LVS clean, antennas clean | sign-off, run I |
| Size | about 33,000 cells planned | 58,506 synthesized at queue depth 1 (plan corrected) | sign-off `size`, run I |

## Status

The design is **not signed off**. The last whole sign-off run (run I) ends SIGNOFF OPEN: 28 checks pass
and one stands on the pending list (`signoff/pending`):

- `rtl`: sign-off's own comparison of the final netlist with the RTL finds 182 sequencer registers whose
  next state differs, all behind the decision whether an instruction retires. The cause is not found. The
  project's equivalence check proves the placed netlist equal to the RTL, and the bench passes on the RTL
  and on both netlists from every start.

Closed: the RTL of every unit at full size, the top-level bench (nine runs, coverage and mutants in CI),
the Murphi models of the router protocol, constraints for func, shift and capture, the flow from
synthesis to GDS with an ECO stage, timing in every mode and corner, DRC, LVS, antennas, power and drop
in both modes, and the project's own checks.

Open, besides the pending row:

- The kit's extra DRC rules, density rules and metal fill were not run.
- The router serves waiting sources in rounds, which bounds every wait, but not in the strict order of
  the second review's suggestion. The router's unit bench keeps that case as a listed miss.
- At a queue depth of 1 the double grant of review finding S1 cannot arise at the block's ports, so it is
  covered by the models and the router's unit bench only.
- Mutant survivors that the bench cannot reach (memory faults, test-mode paths, resets of registers that
  reload every cycle) are listed in the bench's notes. Other draws (seed 4) fall below the bar.
- The plan's cell estimate was corrected from 33,000 to about 60,000 at the first synthesis.

RTL freeze: commit 2c477cc. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The flow needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD, KLayout and
Verilator, the IHP SG13G2 kit (`PDK_ROOT`) and the flow platform files (`FLOW_HOME`). `make model` also
needs the Murphi model checker (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs through `.ci/run`: unit benches, the top-level bench with coverage and mutants, the flow through placement with its fault cases, equivalence of the placed netlist with the RTL, the early sign-off in all three modes, and the floorplan and scan check |
| `make signoff` | the level from the sources to GDS, the ECO included, then the whole sign-off run and the project's own checks (about 35 minutes on 8 cores) |
| `make ir-shift`, `make ir-maps` | the shift-mode power and drop, and IR maps of both modes |
| `make model` | the Murphi models of the router's credit protocol |
| `make units` | the unit benches |

`build/` holds every generated file and is not committed. A stage runs again when the content of one of
its inputs changes.

## Documents

- [Plan](doc/plan.rst): the specification, with floorplan, clocking and budgets
- [Interface specification](doc/interface.rst): ports, registers, and the outcome where requests meet
- [Integration notes](doc/integration.rst): pins and budgets, supply taps and drop, clocks, resets, test and the hand-off views
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each
- [Unit notes](doc/units): each unit, the flow, the back end and the own checks
- [Runs](runs/README.rst): the run table and the record of each run that decided something
