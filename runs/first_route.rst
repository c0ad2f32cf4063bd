First routed design and its sign-off timing
===========================================

Three runs of the whole back end, each followed by sign-off's timing checks alone
(``--only slack,electrical``, the first also ``clocks,constrained``).

* B: the scripts of 8d5b3a7.
* C: the working tree between 8d5b3a7 and 774b9c9, with the scan clock buffers, the held muxes, the
  test-mode lists and design repair in the ECO, but no margins.
* D: 774b9c9, with 0.3 ns in hand at global route and ECO margins of 0.1 ns (setup) and 0.05 ns (hold).

Cause
-----

Run B routed with no violation, but extraction read setup 1 ns worse than the global routes had
(+0.12 ns). All 98 failing endpoints were in the router's arbiter, whose paths cross the middle band on
weak gates::

    1.28    4.71 v _060490_/Y (sg13g2_a22oi_1)
    0.83    5.54 ^ _085108_/Y (sg13g2_o21ai_1)
   -0.92   slack (VIOLATED)    u_router.u_arbiter.round_flag[22]$_DFF_PP0_/D

Across a sample of 4,771 nets the extracted wire capacitance was 13% over the placement estimate, and
for long nets a tenth of them were 31% over. The ECO's setup repair resized 28 cells and the flow read
+0.03 ns. Sign-off then failed three things that func timing on the flow's own extraction does not show::

    fail removal/capture/slow_1p08V_125C: -0.029272 ns (at least 0), rst_axi_n to
         u_clock_reset.u_axi_reset.second_stage$_DFF_PN0_/RESET_B
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_seq0.u_io.slot_word[4][21]$_DFFE_PP0P_/Q
         338.3 fF (at most 300)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk0

Fix
---

* Run C buffered the four scan clock pins, listed hold and removal endpoints of shift and capture for the
  ECO, and ran design repair there on the extracted wires. Removal, the load limits and the port buffer
  passed. Setup failed by 0.037 ns on 5 arbiter endpoints, where the flow had read +0.02 ns.
* Run D repaired at global route with 0.3 ns in hand and set the ECO margins from the gap between the
  flow's extraction and sign-off's.

Before and after
----------------

======================================  ==============  ==============  ==============
Figure                                  B               C               D
======================================  ==============  ==============  ==============
setup after detailed route (flow)       -0.92 ns        not kept        -0.41 ns
setup endpoints under the ECO margin    98              49              65
cells added or resized by the ECO       28              33              25
setup after the ECO (flow)              +0.03 ns        +0.02 ns        +0.10 ns
sign-off setup, slow                    +0.012 ns       -0.037 ns       +0.136 ns
sign-off hold or removal, worst         -0.029 ns       +0.017 ns       +0.045 ns
sign-off electrical                     3 misses        passed          passed
routing violations                      0               0               0
======================================  ==============  ==============  ==============

Unchecked
---------

* Run C's setup after detailed routing was not kept, and its build was overwritten by run D.
* The flow reads setup from its own extraction engine, sign-off from another with the same rules. Their
  difference moved by 0.1 ns between runs, in both directions, so the margins cover the runs seen and no
  more.
