Runs
====

The back-end runs of the etu, from the first global route to the recorded sign-off run, and from run Y on
those of the derivative ``etu_queue2``, marked by its name. Setup is the
worst at the slow corner and hold the worst at any corner, in ns. Figures marked (f) come from the flow's
own estimates or extraction, the others from sign-off. Overflow is the number of tracks over the adjusted
capacity at the end of global routing. Area is standard cell area without fill, in mm2.

===  =====================  ==============  ========  =========  ========  ========  ===  =====
Run  Commit                 Stage reached   Setup     TNS        Hold      Overflow  DRC  Area
===  =====================  ==============  ========  =========  ========  ========  ===  =====
A    458e5d5, 60 um spine   global route    +0.10 f   0          +0.10 f   2,737     \-   1.317
B    8d5b3a7                GDS             +0.012    0          -0.029    26        0    1.328
C    8d5b3a7 and changes    GDS             -0.037    -0.060     +0.017    \-        0    \-
D    774b9c9                GDS             +0.136    0          +0.045    5         0    1.331
E    1bb053a                whole run       +0.136    0          +0.045    5         0    1.331
F    4c96a20                whole run       +0.136    0          +0.045    5         0    1.331
G    2933dd3                make signoff    +0.136    0          +0.045    5         0    1.331
H    4053ac9, merged RTL    global route    \- f      -137.1 f   \-        1,190     \-   \-
I    770468f                whole run       +0.217    0          +0.064    15        0    1.330
J-M  outline and corner     global route    +0.23 f   0          +0.10 f   2 to 8    \-   \-
N    8f73aed and changes    slack and drop  +0.228    0          +0.068    0         0    1.325
O    8f73aed and changes    slack and drop  +0.286    0          +0.073    0         0    \-
P    4360cb6                make signoff    +0.286    0          +0.073    0         0    1.329
Q    25d1b98, P's layout    whole run       +0.286    0          +0.073    0         0    1.329
R    79a125f, release 1.0   make signoff    +0.286    0          +0.073    0         0    1.329
S    e31e88e, spare cells   slack and more  +0.291    0          +0.060    0         0    1.341
T    766fc5f, limits        four checks     +0.328    0          +0.089    0         0    1.385
U    70549c2, spares and    make signoff    +0.308    0          +0.080    2         0    1.429
     limits
V    U's layout             whole run       +0.308    0          +0.080    2         0    1.429
W    4e8a98f, release 1.1   make signoff    +0.308    0          +0.080    2         0    1.429
X    4e8a98f, W's layout    release run     +0.308    0          +0.080    2         0    1.429
Y    59b8e16 and changes,   whole run       +0.091    0          +0.077    0         5    1.514
     etu_queue2
Z    80c972e, etu_queue2    recorded run    +0.233    0          +0.044    0         0    1.498
AA   65525bb, release 1.2   make signoff    +0.308    0          +0.080    2         0    1.429
AB   65525bb, etu_queue2    make signoff    +0.233    0          +0.044    0         0    1.498
AC   65525bb, AA's layout   release run     +0.308    0          +0.080    2         0    1.429
AD   65525bb, AB's layout   release run     +0.233    0          +0.044    0         0    1.498
AE   65525bb, AB's layout   recorded run    +0.233    0          +0.044    0         0    1.498
AF   81c04b9, gated         power, slack    +0.336    0          +0.068    1         \-   \-
AG   9e1bfbe, etu_queue2    power, slack    +0.349    0          +0.076    1         \-   \-
AH   22062aa, bands         GDS, shift      +0.44 f   0          +0.10 f   0         \-   \-
                            power
AI   22062aa, etu_queue2    GDS             +0.30 f   0          +0.10 f   0         \-   \-
AJ   trial, tree cells      clock tree      \-        \-         \-        \-        \-   \-
AK   e8a9520, edge aim      four checks     +0.333    0          +0.071    0         \-   \-
AL   e8a9520, etu_queue2    GDS, shift      +0.36 f   0          +0.10 f   0         \-   \-
                            power
AM   e8a9520, both levels   make signoff    +0.333    0          +0.071    0         0    1.332
AN   af37d01, both levels   make signoff    +0.370    0          +0.080    0         0    1.335
AO   78575a0, working tree  GDS             +0.46 f   0          +0.10 f   0         \-   \-
AP   78575a0, etu           make signoff    +0.484    0          +0.073    0         0    1.321
AQ   78575a0, etu_queue2    make signoff    +0.234    0          +0.060    0         0    1.419
AR   78575a0, AP's layout   recorded run    +0.484    0          +0.073    0         0    1.321
AS   78575a0, AQ's layout   recorded run    +0.234    0          +0.060    0         0    1.419
AT   c75940f, release 2.0   make signoff    +0.484    0          +0.073    0         0    1.321
AU   c75940f, etu_queue2    make signoff    +0.234    0          +0.060    0         0    1.419
AV   c75940f, AT's layout   release run     +0.484    0          +0.073    0         0    1.321
AW   c75940f, AU's layout   release run     +0.234    0          +0.060    0         0    1.419
AX   f0edddc, etu on its    make signoff    +0.268    0          +0.083    0         0    1.332
     3.0 outline
AY   f0edddc, etu_queue2    make signoff    +0.222    0          +0.074    0         0    1.419
AZ   f7d8ef9, etu           make signoff    +0.268    0          +0.083    0         0    1.332
BA   f7d8ef9, etu_queue2    make signoff    +0.222    0          +0.074    0         0    1.419
BB   f7d8ef9, AZ's layout   recorded run    +0.268    0          +0.083    0         0    1.332
BC   f7d8ef9, BA's layout   recorded run    +0.222    0          +0.074    0         0    1.419
BD   656a086, release 3.0   make signoff    +0.268    0          +0.083    0         0    1.332
BE   656a086, etu_queue2    make signoff    +0.222    0          +0.074    0         0    1.419
BF   656a086, BD's layout   release run     +0.268    0          +0.083    0         0    1.332
BG   656a086, BE's layout   release run     +0.222    0          +0.074    0         0    1.419
BH   f09ac12, first patch   whole run       +0.268    0          +0.083    0         \-   1.332
BI   f09ac12, etu_queue2    flow, stopped   \-        \-         \-        \-        \-   \-
BJ   de82b84, release 3.1   make signoff    +0.268    0          +0.083    0         0    1.332
BK   de82b84, etu_queue2    make signoff    +0.222    0          +0.074    0         0    1.419
BL   de82b84, BJ's layout   recorded run    +0.268    0          +0.083    0         0    1.332
BM   de82b84, BK's layout   recorded run    +0.222    0          +0.074    0         0    1.419
BN   83608a4, release 3.1   make signoff    +0.268    0          +0.083    0         0    1.332
BO   83608a4, etu_queue2    make signoff    +0.222    0          +0.074    0         0    1.419
BP   83608a4, BN's layout   release run     +0.268    0          +0.083    0         0    1.332
BQ   83608a4, BO's layout   release run     +0.222    0          +0.074    0         0    1.419
BR   2964292, pin buffers   GDS, views      \-        \-         \-        \-        \-   \-
BS   trial, buffers held    GDS, views      \-        \-         \-        \-        \-   \-
BT   8dba3f3, release 4.0   make signoff    -1.263    -41.63     +0.077    0         0    1.339
     RTL
BU   8dba3f3, etu_queue2    make signoff    +0.285    0          +0.074    0         0    1.423
BV   trial, BT's ECO        slack,          +0.369    0          +0.077    0         \-   \-
                            electrical
BW   b605106                flow, stopped   \-        \-         \-        \-        \-   \-
BX   3be94bb, etu_queue2    GDS             \-        \-         \-        0         0    \-
BZ   3be94bb                global route    \-        \-         \-        \-        \-   \-
BY   f26791d, etu_queue2    slack,          +0.288    0          +0.052    0         0    \-
                            electrical
CA   f26791d, Metal3 free   slack,          +0.264    0          +0.081    0         0    \-
                            electrical
CB   ce3751b, release 4.0   make signoff    +0.264    0          +0.081    0         0    \-
CC   ce3751b, etu_queue2    make signoff    +0.288    0          +0.052    0         0    1.437
CD   7c4cd56, slews 15%     slack,          +0.099    0          +0.064    0         0    \-
                            electrical
CE   trial, slews 25%       slack,          +0.111    0          +0.012    0         0    \-
                            electrical
CF   430bdc0, release 4.0   make signoff    +0.111    0          +0.012    0         0    1.389
CG   430bdc0, etu_queue2    make signoff    +0.280    0          +0.052    0         0    1.437
CH   bbb2dd3, release 4.0   make signoff    +0.257    0          +0.063    0         0    1.355
CI   bbb2dd3, etu_queue2    make signoff    +0.292    0          +0.103    0         0    1.449
CJ   bbb2dd3, CH's layout   recorded run    +0.257    0          +0.063    0         0    1.355
CK   bbb2dd3, CI's layout   recorded run    +0.292    0          +0.103    0         0    1.449
CL   e0cefe1, CH's layout   release run     +0.257    0          +0.063    0         0    1.355
CM   e0cefe1, CI's layout   release run     +0.292    0          +0.103    0         0    1.449
CN   3ff37b1, trial         slack           +0.333    0          +0.067    \-        \-   \-
CO   23f08d4, release 4.1   make signoff,   \-        \-         \-        \-        \-   \-
                            stopped
CP   23f08d4, etu_queue2    make signoff    \-        \-         \-        \-        \-   \-
CQ   129e06d, release 4.1   make signoff    +0.246    0          +0.081    0         0    1.351
CR   129e06d, etu_queue2    make signoff    +0.389    0          +0.114    0         0    1.446
CS   a633b22, release 4.1   make signoff,   \-        \-         \-        \-        \-   \-
                            cut off
CT   a633b22, etu_queue2    make signoff,   \-        \-         \-        \-        \-   \-
                            cut off
CU   c18414c, release 4.1   make signoff    +0.246    0          +0.081    0         0    1.351
CV   c18414c, etu_queue2    make signoff    +0.389    0          +0.114    0         0    1.446
CW   c18414c, CU's layout   recorded run    +0.246    0          +0.081    0         0    1.351
CX   c18414c, CV's layout   recorded run    +0.389    0          +0.114    0         0    1.446
CY   e5e45db, CU's layout   release run     +0.246    0          +0.081    0         0    1.351
CZ   e5e45db, CV's layout   release run     +0.389    0          +0.114    0         0    1.446
DA   e5e45db, release 4.1   make signoff    +0.246    0          +0.081    0         0    1.351
DB   e5e45db, etu_queue2    make signoff    +0.389    0          +0.114    0         0    1.446
===  =====================  ==============  ========  =========  ========  ========  ===  =====

* A: main with the back-end scripts of 7946940 and the plan's 60 um spine. Its overflow also moved Metal4
  off the tracks. Not routed in detail.
* B to D: the whole back end, each followed by sign-off's timing checks alone. C is the working tree
  between 8d5b3a7 and 774b9c9, and its overflow and area were not kept.
* D to G share one layout. Rebuilds from scratch at 4c96a20 and at 2933dd3 gave the same DEF and GDS
  files, byte for byte. Run F was recorded until run I.
* G is ``make signoff`` from an empty build folder: GDS, then the whole sign-off run, then the project's
  checks, whose make target did not exist yet in this branch.
* DRC is the count of routing violations for B to D and of the kit's deck markers for E to I.
* H is the first ``make signoff`` on main after the merge of every unit's final RTL. Global routing
  stopped with edges short of tracks where the capture words met the middle band
  (the record on the capture words).
* I is ``make signoff`` from the sources on main with the group registers in their sources' bands and
  a design-repair margin in the ECO, then ``signoff run --record``. It is the recorded run
  (``runs/signoff.csv``): SIGNOFF OPEN with 28 checks passed and the RTL comparison open.

* J to M are global routes of the fixed outline with the RTL of 0485724, each with one remedy for the
  overflow of run I at the table RAM's corner or under the straps; setup there is the worst of the four
  (+0.23 to +0.38, flow). N and O add both remedies, with two and four columns of cuts from rail to strap,
  and were taken to GDS and read by sign-off's slack and drop checks alone. DRC for N is the router's count.

* P is ``make signoff`` from an empty build folder: GDS, the whole sign-off run (SIGNOFF PASS, 29 checks
  passed), the shift-mode drop, the IR maps of both modes, the hand-off views and the own checks, all
  passing, in 38 minutes on 8 threads. Its bench had nine runs.
* Q is ``signoff run --record`` on P's layout with the bench of eleven runs (the merged test-mode and BIST
  fault runs): SIGNOFF PASS, 29 checks passed. It wrote ``runs/signoff.csv``.

* R is release 1.0: ``make signoff`` from a clean checkout of 79a125f with an empty build folder (30
  minutes on 8 threads, SIGNOFF PASS with 30 checks, every own check and both view checks passing), then
  ``signoff run --release`` (SIGNOFF PASS, 30 checks, 19 minutes). Its GDS and final DEF are byte for
  byte those of run P, and every sign-off figure equals run Q's. ``make checks-faults views-faults`` on
  its layout stopped at one fault case that named a flop by an older netlist's name; with that case and
  one more fixed (3c2c016), every fault case failed as it must. ``runs/checks.txt`` holds its own checks.

* S is the first layout of release 1.1, with 103 clusters of spare cells, taken to GDS with the flow on 4
  threads and read by sign-off's slack, electrical, equivalence, RTL, structure and crossing checks. DRC is
  the router's count.

* T is release 1.0's build taken to GDS with the transition limits and the balance of shift group 0
  (766fc5f), then read by sign-off's slack, electrical, clocks and power checks alone, and by the own
  clock, hold and chain checks. DRC is the router's count.

* U is the first layout with both the spare cells and the transition limits, from a clean clone of 70549c2.
  Its sign-off run was refused a folder that still held files of a stopped run and was made again by hand;
  every check passed but ``record``, whose figures had moved. V recorded them (``--record``, SIGNOFF PASS).
  Its overflow is 2 tracks on one edge over the adjusted capacity, with free tracks left there.
* W is release 1.1: ``make signoff`` from a clean clone of 4e8a98f, SIGNOFF PASS with every own check and
  view check, its layout byte for byte U's. X is ``--release`` on it (SIGNOFF PASS, 30 checks). ``make
  drc-deck`` on U's GDS ran all 862 rules of the kit's deck with no marker. ``runs/checks.txt`` holds W's own
  checks.

The records in this folder, by title:

* Clock tree: group muxes and the clk_axi balance, from the runs before A
* Global route overflow at the spine, run A
* First routed design and its sign-off timing, runs B to D
* Whole sign-off runs, runs E to G
* Capture words at the middle band's west mouth, runs H and I
* Compare queue depth from the first synthesis, before the layout runs
* RTL comparison of the mailbox flags, after run I
* Global route overflow at the table RAM corner and under the straps, runs J to O
* Spare cells for a metal-only fix, run S
* The project's own checks on the recorded run (``checks.txt``)
* Transition limits and the skew of shift group 0, run T
* Release 1.1, the base-layer release, runs U to X
* The kit's whole DRC deck, on release 1.0's and release 1.1's GDS
* Release 2.0, power recovery at both levels, runs AF to AW
* Release 3.0, area recovery on new outlines, runs AX to BG
* Release 3.1, a metal-only change on release 3.0's base layers, runs BH to BQ
* Release 4.0, the host-write rows met at both levels, runs BR to CM

* Y and Z are the derivative's first layouts (the record "The derivative etu_queue2, first layouts"). Y
  failed DRC at the five north supply taps, where the power grid's last strap came too near. Z is the
  layout after the grid's fix, recorded by ``signoff run --record`` (SIGNOFF PASS, 29 checks). DRC for Z is
  also the whole deck, 862 rules, with no marker.

* AA to AD are release 1.2 (the record "Release 1.2, the derivative etu_queue2"): one ``make signoff`` from a
  clean clone of 65525bb that signed off etu (AA, run W's layout byte for byte) and the derivative (AB, run Z's
  layout byte for byte), and the release runs of both levels. AE recorded the derivative's figures again,
  equal to run Z's. DRC for AB is also the whole deck.

* AF to AW are release 2.0 (the record "Release 2.0, power recovery at both levels"). AF and AG are the first
  gated layouts, read by sign-off's power, drop and slack checks, each with one track of global-route overflow at
  a channel band's edge. AH and AI size the compare band for its registers; AH drew 42.00 mW in shift, over its
  bound. AJ let the tree's cells drive their whole load limit and built the same tree, so it was stopped. AK and
  AL aim the trees at 0.12 ns edges. AM and AN are ``make signoff`` from clean clones at both levels: AM failed
  the derivative's ``rtl`` check on its queue memory, and AN routed the derivative's capture band two tracks over
  on two edges (its figures in the table are etu's). AO is the flow on both channel bands' new sizes, whose
  layouts AP and AQ rebuilt byte for byte. AP and AQ passed every check but ``record``; AR and AS recorded their
  figures, AT and AU are ``make signoff`` at the recorded commit and AV and AW its release runs.

* AX to BG are release 3.0 (the record "Release 3.0, area recovery on new outlines"). AX and AY are the first
  layouts on the new outlines, judged at placement and global route and then taken through ``make signoff`` in
  the working tree, with the layout inputs of 51582e6. AZ and BA are ``make signoff`` from a clean clone, whose
  layouts are AX's and AY's byte for byte; both passed every check but ``record``. BB and BC recorded their
  figures, BD and BE are ``make signoff`` at the recorded commit, and BF and BG its release runs. The whole DRC
  deck ran on BD's and BE's GDS.

* BH to BM are release 3.1 (the record "Release 3.1, a metal-only change on release 3.0's base layers"), whose
  layouts are release 3.0's routed databases with a patch in the metal layers. BH took the first form of the
  patch through the sign-off run, which failed ``electrical`` on slew and fanout misses, and BI, the derivative
  beside it, was stopped. BJ and BK are ``make signoff`` from a clean clone with the patch as released, and BL
  and BM recorded their figures. BN and BO are ``make signoff`` at the recorded commit, whose layouts and GDS are
  BJ's and BK's byte for byte, and BP and BQ its release runs. The whole DRC deck ran on BN's and BO's GDS.

* BR to CC lead to release 4.0 (the record "Release 4.0, the host-write rows met at both levels"). BR put a
  buffer at the ``clk_core`` and ``clk_axi`` pins, which the tree builder then moved up to 1.2 mm towards
  the flops, so the models' pin loads stayed at 0.12 pF and the clock pin load check failed (71 of 1,336
  port slacks over 0.020 ns). BS held the buffers at their pins and passed it (largest 0.006 ns), but the
  footprint check found every Metal4 pin one track off release 3.0's, which fixed the pin rows' centre. BT
  and BU are ``make signoff`` from a clean clone of the first release 4.0 RTL: etu missed capture setup on
  the scan enable's chain of weak buffers (63 endpoints, -1.263 ns), the derivative passed every check but
  ``record``, and every own check and view check passed at both levels. BV sized BT's constant nets at 30 fF
  a unit of drive in the ECO alone and passed slack and transitions. BW was stopped when the review's
  corrections came in. BX and BZ took the corrected RTL to global route, where etu's router left its tracks
  at the middle band's west mouth and the stage stopped; CA freed Metal3's reserve, went off the tracks in
  one round, ended with every edge on its tracks and routed with no violation, but sign-off read one pin
  0.833 ns against the transition limit of 0.75 ns (the flow read 0.72 ns). BY is the derivative beside it,
  which passed slack and transitions. CB and CC are ``make signoff`` from a clean clone of ce3751b, CB's layout
  byte for byte CA's: the derivative passed every sign-off check but ``record``, and etu failed ``electrical``
  on that pin and ``record``; both were stopped in their own checks. CD and CE kept the ECO's slews 15% and 25% under the limit: CD still read one pin at
  0.760 ns, and CE passed transitions. CF and CG are ``make signoff`` from a clean clone of 430bdc0, with CE's
  ECO: both passed every sign-off check but ``record`` (the own checks were stopped), but the ECO's buffers on long nets had left etu
  at +0.111 ns of setup and +0.012 ns of hold, under the release's +0.20 and +0.04 ns, since they came after
  the ECO's hold and setup lists were made.
  CH and CI are ``make signoff`` from a clean clone of bbb2dd3, whose repairs keep slews 25% under the limit
  from the tree on and whose ECO repairs hold again: both levels met every target, and every own check and
  view check passed. Their sign-off runs did not give a verdict of the design: etu's passed every check but
  ``record`` and ``drc``, whose KLayout run was stopped from outside by a clean-up of other runs, and the
  derivative's was ended by the machine's memory limit after 16 passing checks. CJ and CK recorded the
  figures of the same layouts with SIGNOFF PASS (29 checks each, ``drc`` included), and CL and CM are the
  release runs at the recorded commit. The whole DRC deck's extra rules on CH's and CI's GDS had not finished when the release landed; its other parts gave no marker.

* CN to CX lead to release 4.1 (the record "Release 4.1, the table RAM wait and the reset crossings"). CN is
  a timing trial of the first release 4.1 RTL through the ECO stage. CO and CP are ``make signoff`` from a
  clean clone of 23f08d4: the derivative's sign-off run failed ``electrical`` on ``rst_core_n``'s port, on
  which setup repair had hung the reset bypass mux without a buffer, and CO was stopped, since the fix changes
  both layouts; their figures were not kept. CQ and CR are ``make signoff`` from a clean clone of 129e06d, with
  the port nets held: the derivative passed every sign-off check but ``record``, and etu failed ``parasitics``
  on net ``_010720_``, which sign-off's DEF reader joined in two pieces, and ``record``. CS and CT, from a clean
  clone of a633b22 with the routed wiring in a joined order, gave no verdict: the machine was shut down while
  etu's sign-off run went on past ``parasitics`` and ``slack``, and the derivative's was ended by the memory
  limit with two whole DRC decks beside it. CU and CV are ``make signoff`` from a clean clone of c18414c on a
  new machine: both passed every sign-off check but ``record``, and every own check, view check and change
  mutant. CW and CX recorded their figures with SIGNOFF PASS (29 checks each), and CY and CZ are the release
  runs at the recorded commit, SIGNOFF PASS with 30 checks each. DA and DB are ``make signoff`` from a clean
  clone of e5e45db: their layouts and GDS are CU's and CV's byte for byte, and both sign-off runs gave SIGNOFF
  PASS with 30 checks. The whole DRC deck ran on CU's and CV's GDS with no marker.
