Reset crossing check
====================

The block has two related clocks, ``clk_core`` and ``clk_axi``, each with a reset synchronizer in
``u_clock_reset``. Two flops cleared at once by the pin give the domain's asynchronous clear, and a third flop
without a clear gives the synchronous reset. An asynchronous clear changes a flop's output in mid-cycle, so
the interface specification's section "Clocks and resets" holds only if the design keeps these rules:

* (a) A flop whose output reaches, through logic, the data input of a flop of the other domain (a crossing
  register) is not cleared asynchronously by its own domain's reset, and neither is any flop in the
  combinational cone of its data input. A synchronous reset or no reset is fine there.
* (b) No flop is cleared asynchronously by the other domain's reset.

The sign-off command does not judge reset-domain crossings, so we check them ourselves.

What the check reads
--------------------

``scripts/reset_crossings.py`` reads a flat gate netlist of ``etu``, the kit's slow Liberty files (standard
cells and the four SRAM macros) and the func constraints. The clocks are the ports of ``create_clock``, and the
ports of ``set_case_analysis`` are held at their values (``test_mode``, ``scan_en`` and the scan clocks at 0).
Constants are carried forward through every cell function, so a clock mux or reset bypass mux passes only its
func input, and a scan flop's data input is ``D`` alone.

* A register's domain is the clock port that its clock pin reaches through logic and clock gates. A register
  with no single func clock stops the check.
* A register's clear or preset is traced back through logic to ports and flops. A clear from a reset port, or
  from a flop that a reset port clears (the first two synchronizer stages), is that domain's asynchronous
  reset. A clear from anything else is reported.
* Crossing registers are the flops whose outputs are in the data cone of a register of the other domain. Data
  inputs are the pins that the next state still depends on in func mode, the enables of clock gates and every
  input of a macro except its clocks. The synchronizers' own stages are left out of rule (a).

Any unparsed line in the netlist or Liberty, a missing file, a register without a clock, zero crossing
registers or a crash ends in a ``FAIL`` line. The check takes about 3 s on the synthesized netlist and 5 s on
the final one.

========================================  ===================================================================
Target                                    Netlist
========================================  ===================================================================
``make check-reset-crossings``            the final netlist of the layout, in ``make checks``
``make check-reset-crossings-synth``      the synthesized netlist, in CI after synthesis at both levels
``make check-reset-crossings-fault``      a damaged copy of the synthesized netlist, in ``make checks-faults``
                                          and in CI at both levels
========================================  ===================================================================

Release 4.0
-----------

We synthesized release 4.0 (e0cefe1) in a scratch clone with ``make synth THREADS=4`` (about 6 s) and ran
the script on that netlist. It finds the same 91 crossing registers as release 4.1 and fails with 92 violations, 89 of
rule (a) and 3 of rule (b). Every request flop fails on the AXI ready flops and the host's state flops in its cone,
the response and core status flops fail on the units' answer flops and the host's own phase flops, and the
three ready flops are cleared by the core reset:

::

    u_host.request_valid$_DFF_P_ (clk_axi): rule a: u_host.s_axi_arready$_DFF_PN0_ and 4 more in its input cone cleared asynchronously by their own reset
    u_host.request_data[0]$_DFFE_PP_ (clk_axi): rule a: u_host.s_axi_arready$_DFF_PN0_ and 4 more in its input cone cleared asynchronously by their own reset
    u_host.response_valid$_SDFFE_PP0P_ (clk_core): rule a: u_angle.bus_ready$_DFF_PN0_ and 13 more in its input cone cleared asynchronously by their own reset
    u_host.response_data[0]$_DFFE_PP_ (clk_core): rule a: u_angle.bus_error$_DFF_PN0_ and 27 more in its input cone cleared asynchronously by their own reset
    u_host.core_busy$_SDFFE_PP0P_ (clk_core): rule a: u_angle.bus_ready$_DFF_PN0_ and 13 more in its input cone cleared asynchronously by their own reset
    u_host.irq_pending$_SDFF_PP0_ (clk_core): rule a: u_host.irq_enable[0]$_DFFE_PN0P_ and 13 more in its input cone cleared asynchronously by their own reset
    u_host.s_axi_awready$_DFF_PN0_ (clk_axi): rule b: cleared asynchronously by the clk_core reset (u_clock_reset.u_core_reset.second_stage$_DFF_PN0_)
    u_host.s_axi_arready$_DFF_PN0_ (clk_axi): rule b: cleared asynchronously by the clk_core reset (u_clock_reset.u_core_reset.second_stage$_DFF_PN0_)
    u_host.s_axi_wready$_DFF_PN0_ (clk_axi): rule b: cleared asynchronously by the clk_core reset (u_clock_reset.u_core_reset.second_stage$_DFF_PN0_)
    FAIL reset crossings: 92 violations

The ``etu_queue2`` netlist of e0cefe1 gives the same 92 violations.

Release 4.1
-----------

On the release 4.1 RTL (3ff37b1 and later) the check passes on every netlist we built. The crossing registers are
the host bridge's request flops (address, data, strobes, write, valid and the AXI toggle, 53 in all) towards
``clk_core``, and its response, busy, running and interrupt flops (38) towards ``clk_axi``.

==================================  ===========================  ==========================================
Netlist                             e0cefe1 (release 4.0)        3ff37b1 (release 4.1)
==================================  ===========================  ==========================================
etu, synthesized                    FAIL, 92 violations          PASS, 91 crossing, 9,449 cleared registers
etu_queue2, synthesized             FAIL, 92 violations          PASS, 91 crossing, 9,449 cleared registers
etu, final netlist (scan flops)     not built                    PASS, 91 crossing, 9,449 cleared registers
==================================  ===========================  ==========================================

``make checks`` in the release runs CU and CV (c18414c) ran the check on the final netlists of both levels'
sign-off layouts: ``PASS reset crossings: 91 crossing registers, 9450 cleared registers checked`` at both
levels (``runs/checks.txt``, ``runs/checks_etu_queue2.txt``), and the same in runs DA and DB.

The final netlist in this table is a scratch flow through ``make eco THREADS=4`` at 3ff37b1, not a sign-off run's
layout. Its 12,757 scan flops give the same result as the synthesized netlist, because ``scan_en`` is held at 0.
With the ``scan_en`` case analysis removed from a copy of the constraints, the same netlist fails with 63
violations through the scan paths, which shows that the scan inputs are dropped by the constant and not by
chance.

Fault case
----------

``check-reset-crossings-fault`` moves three clears in a copy of the synthesized netlist onto a synchronizer's
second stage. ``u_host.response_valid`` (a core crossing register on the synchronous reset) and
``u_host.s_axi_awready`` (a ``clk_axi`` flop) go onto the core's, and ``u_host.offer_write``, which lies in the
input cone of every request flop, onto the host's. The check must fail with a line for each. It also runs on a
missing netlist and on one with a line of another form appended, which must fail as unreadable. The fault case
passed at both levels, in about 10 s, with 54 violations (one line for each of the 52 request flops, the two
others below):

::

    u_host.s_axi_awready$_DFF_PN0_ (clk_axi): rule b: cleared asynchronously by the clk_core reset (u_clock_reset.u_core_reset.second_stage$_DFF_PN0_)
    u_host.request_valid$_DFF_P_ (clk_axi): rule a: u_host.offer_write$_SDFF_PP0_ in its input cone cleared asynchronously by their own reset
    u_host.response_valid$_SDFFE_PP0P_ (clk_core): rule a: cleared asynchronously by the clk_core reset
    FAIL reset crossings: 54 violations

Not covered
-----------

* Metastability. The check is structural. It does not judge the synchronizers themselves, whose third stage
  samples the second stage as it clears, nor the release timing, which the timing tool checks as recovery and
  removal.
* Pulse width and glitches on the reset pins and their bypass muxes in test mode. Only func mode is read.
* The AXI ports. A flop is judged, not the master outside the block, and a path from an input port straight to
  a register is not a crossing here.
* The fault case damages the synthesized netlist, not the final one, so that CI can run it after synthesis.
* The flops are named by the synthesized netlist, so a rename in synthesis would change the fault case's
  patterns, which then fail rather than pass.
