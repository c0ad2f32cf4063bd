Host unit and table RAM access
==============================

``u_host`` (``etu_host``) is the block's only way in for software. It is an AXI4-Lite slave on
``clk_axi``, a bridge into the ``clk_core`` domain, the master of the core-side register bus and
the home of the host registers at 0x0000. ``u_table_access`` (``etu_table_access``) sits beside
the table RAM in the middle band and lets the host window at 0x1000 use the RAM ports that the
sequencers leave free, or takes port A after a bounded wait. Both follow the interface specification. This note gives their structure,
the timing of a transfer and the rules we had to decide ourselves.

Ports
-----

======================  =====  =====  =========  ====================================================
Port                    Dir    Width  Clock      Function
======================  =====  =====  =========  ====================================================
``clk_core``            in     1      (clock)    core clock group 0
``clk_axi``             in     1      (clock)    AXI clock group
``rst_core_n``          in     1      async      core reset, asserted at once, released on the clock
``rst_axi_n``           in     1      async      AXI reset, the same
``rst_core_sync_n``     in     1      clk_core   core reset asserted and released on the clock
``rst_axi_sync_n``      in     1      clk_axi    AXI reset asserted and released on the clock
``s_axi_*``             both   \-     clk_axi    the AXI4-Lite slave of the top
``irq``                 out    1      clk_axi    interrupt port register
``bus_select``          out    10     clk_core   one strobe per unit range, see below
``bus_write``           out    1      clk_core   shared request fields, valid with a select
``bus_address``         out    16     clk_core   byte address with bits 1:0 cleared
``bus_write_data``      out    32     clk_core
``bus_write_strobe``    out    4      clk_core
``request_select``      out    10     clk_core   ``bus_select`` one edge early, from the request stage
``request_write``       out    1      clk_axi    the AXI side's request fields, valid with a
``request_address``     out    16     clk_axi    ``request_select`` bit
``request_data``        out    32     clk_axi
``request_strobe``      out    4      clk_axi
``unit_ready``          in     10     clk_core   responses of the ten units, ORed here
``unit_read_data``      in     320    clk_core   32 bits per unit, unit 0 in the low bits
``unit_error``          in     10     clk_core
``snapshot``            out    1      clk_core   one-cycle pulse for a ``SNAPSHOT`` write
``unit_irq``            in     7      clk_core   capture, compare, shutdown, angle, test, seq0, seq1
======================  =====  =====  =========  ====================================================

``COMPARE_QUEUE_DEPTH`` is passed down from the top and read back in ``CONFIG[1:0]``.

AXI side
--------

Every AXI input has a port register, and every output is a flop. We decide on the registered
copies of the valid signals, so a ready signal rises two ``clk_axi`` edges after the master's
valid at the earliest. The master must hold valid and its payload until the handshake, so the
edge after an offer always completes it and the request is taken from the port registers. A
write is offered only when both ``awvalid`` and ``wvalid`` have been seen, with ``awready`` and
``wready`` high together for one cycle. A read is offered only when no complete write is
waiting, which gives writes priority. Nothing new is offered until the response of the
previous transaction has been taken.

``s_axi_bready`` and ``s_axi_rready`` are the one exception to the port registers. Each feeds
the next state of its response valid flop through one gate. A registered copy would see the
handshake one edge late, and the master would take the same response twice.

Bridge into the core
--------------------

The two clocks rise together every other ``clk_core`` edge, so the bridge has no handshake
synchronizers. Every crossing is a one-cycle path of 8.333 ns and is timed as such.

* The AXI side toggles ``axi_toggle`` at every ``clk_axi`` edge. The core samples it at every
  edge, and when the sample differs from ``axi_toggle`` the last core edge was a ``clk_axi``
  edge. The comparison needs no history, so it is right from the first cycle after a reset.
* At the offering ``clk_axi`` edge the AXI side copies the offer into ``offer_write`` or
  ``offer_read``, and at the accepting edge it loads ``request_valid`` and the request fields from
  those copies.
  ``request_valid`` stays high for two core cycles, and the core takes it only in the first, so
  every request is taken exactly once.
* The core registers the decoded ``bus_select`` and the request fields. The units answer with a
  one-cycle ``bus_ready``, and the core loads ``response_valid`` with the ORed data and code. It
  holds ``response_valid`` until the next ``clk_axi`` edge has sampled it.

A read of a unit that answers one edge after its select completes as follows. Edges are
``clk_core`` edges, and edge 0 is the ``clk_axi`` edge that accepts the transfer.

====  ==================================================================
Edge  Event
====  ==================================================================
0     AXI handshake, ``request_valid`` and the request fields loaded
1     request taken, ``bus_select`` registered
2     unit answers with ``bus_ready``
3     ``response_valid`` loaded in the core
4     ``s_axi_rvalid`` or ``s_axi_bvalid`` loaded (a ``clk_axi`` edge)
====  ==================================================================

A register access therefore takes four core cycles from the handshake to the response, within
the eight that the specification allows. The host bench measures every read of ``ID`` against
that bound.

Resets
------

Each reset pin clears its domain at once through the synchronizer's second flop (``rst_n``),
while its third flop (``rst_sync_n``) asserts at the next edge. A flop that samples a signal
cleared in mid-cycle can take a mixture of old and new bits, so a flop that the other domain
samples must change only at clock edges. Every such flop, and every flop in its input cone, takes
its reset synchronously from ``rst_sync_n`` or has none:

=========================  =======  ==========================================================
Flop                       Domain   Read by the other side as
=========================  =======  ==========================================================
``axi_toggle``             AXI      the AXI phase
``request_valid``          AXI      a new request, with ``request_*`` as data, both loaded from
                                    ``offer_write`` and ``offer_read``
``core_running``           core     the core has left reset
``core_busy``              core     a request has been taken and not yet answered by a unit
``response_valid``         core     a response, with ``response_code`` and ``response_data``,
                                    loaded from the units' answers, the host registers' answer
                                    and ``decode_error``
``irq_pending``            core     ``|(IRQ_STATUS & IRQ_ENABLE)``, from ``irq_status`` and a copy
                                    of ``IRQ_ENABLE``, registered again at the pin
=========================  =======  ==========================================================

A flop of that cone may take a torn value at the first edge after the assertion, but the
synchronous reset clears it, and the flops it feeds, at the second edge, so the other domain
never samples a torn value. This rests on the synchronizer's third flop seeing the clear no
later than any flop that the clear reaches, which holds because every clear is driven from its
second flop through the reset tree. Every unit's answer (``bus_ready``, ``bus_read_data`` and
``bus_error``) takes ``rst_sync_n`` for this reason. ``make check-reset-crossings`` holds the
netlists to the rule.

A host reset clears the AXI state and the ready signals at once, but not the offer copies. A
request whose ready signals were high when the reset asserted is therefore loaded whole at the
next edge, the core takes it, and a write takes effect. The AXI side comes out of reset idle and
offers nothing while ``core_busy`` is set, so the old response passes unused and never answers a
new request.

A core reset does not clear the ready signals, so every handshake that the master sees is
answered. The AXI side sees ``core_running`` low at the second ``clk_axi`` edge after the
assertion at the latest, and offers nothing from then until it has seen ``core_running`` high and
``core_busy`` low again. A transaction that waits for its response when ``core_running`` is seen
low completes with SLVERR and read data 0. The core takes no request while ``core_running`` is
low, so a transfer accepted as the core reset asserts, or just after a short reset pulse, has no
effect in the core.

Register bus
------------

The host sends one request at a time and decodes the range into one ``bus_select`` bit:

====  ================================  ===================
Bit   Range                             Unit
====  ================================  ===================
\-    0x0000-0x00FF                     host registers
0     0x0100-0x01FF                     ``u_time_base``
1     0x0200-0x03FF                     ``u_test``
2     0x0400-0x07FF                     ``u_capture``
3     0x0800-0x09FF                     ``u_compare``
4     0x0A00-0x0AFF                     ``u_shutdown``
5     0x0C00-0x0DFF and 0x1800-0x1BFF   ``u_angle``
6     0x0E00-0x0FFF                     ``u_router``
7     0x1000-0x17FF                     ``u_table_access``
8     0x2000-0x3FFF                     ``u_seq0``
9     0x4000-0x5FFF                     ``u_seq1``
====  ================================  ===================

The same decode leaves the host unregistered as ``request_select``, in the core cycle that
takes the request, together with the AXI side's request flops. A unit that registers the bus
again in its own band takes this request stage instead of the bus, so its register stage loads
at edge 1 and its writes still take effect at edge 2. The capture unit does so for the whole
range, and the time base for its ``TB_TIME`` load (see their notes). The path from the request
flops through the decode to the capture unit's register in the west band replaces the path from
``bus_select`` to that register, and adds only the range decode. After detailed placement at the
slow corner with estimated wires and ideal clocks (``make detail_place`` at 3d1371e), the worst
path from the request flops has 3.89 ns of slack into the capture unit's register stage and 2.12
ns into the time counter at ``etu`` (2.42 and 1.09 ns at the derivative). At 784a7ba the bus
flops reached the capture unit's register stage with 2.69 ns at ``etu``. The block's worst
``clk_core`` path stays in the table RAM's collar (0.20 ns at both levels).

Any other address is answered DECERR by the host itself one edge after the request is taken,
without a select. Responses of the units are ORed, which relies on every unit driving zero
outside its ``bus_ready`` cycle. A unit error gives SLVERR. Read data is forced to 0 with any
error code.

Host registers
--------------

The registers are as specified. ``IRQ_STATUS`` is a registered copy of ``unit_irq``, and
``irq`` follows a change of a unit's interrupt line three to four core cycles later
(``IRQ_STATUS``, ``irq_pending``, the port register). The units register that line one edge after
the flag, so ``irq`` follows a flag four to five core cycles later. ``SCRATCH`` takes byte strobes, and every other register ignores a write
with ``wstrb`` zero, including ``SNAPSHOT``.

Table RAM access
----------------

``u_table_access`` takes one host request at a time from its select and keeps it pending until
a port is free. In each cycle it checks the sequencers' ``table_enable`` bits as they arrive from
stage M:

* port A is used when sequencer 0 does not access the table;
* otherwise port B is used when sequencer 1 does not access it;
* a write waits while the other port reads the word it would write, because the macro has no
  conflict handling. It is tried again in the next cycle.

A counter stops the wait. After 7 cycles without a port, ``host_turn`` is set for the eighth: the
host takes port A whatever sequencer 0 does, ``seq0_table_block`` blocks sequencer 0's table load
of that cycle, and for a write ``seq1_table_block`` blocks sequencer 1's load as well and port B
stays idle, so no port reads the word as it is written. A blocked load does not retire and
issues again in the thread's next slot. Both block signals come straight from flops, so they add
no logic to the sequencers' address paths. The wait of 7 cycles is one rotation of the threads
less one, so a program that leaves one slot a rotation free of table loads in either sequencer is
never blocked by a read.

The sequencers' addresses pass to the macro through a multiplexer that only their own enable
steers, so the host adds one gate to their address path. The port enables also depend on the
host's choice, which includes a 9-bit compare with the other sequencer's address. A write is answered at the edge that writes the macro. A
read is answered two edges after the macro edge, because both ``a_read_data`` and
``b_read_data`` are captured in flops every cycle with no logic in front, and the answer is
picked from the capture of the port used. The sequencers take their read data straight from the
macro. While ``bist_lock`` is high every host access is answered SLVERR at once and has no
effect.

Decisions
---------

These points are not fixed by the interface specification. We chose them as follows.

* Address bits 1:0 of an AXI address are ignored, so an unaligned address reaches its word.
* The ready signals change only at ``clk_axi`` edges, also under a core reset (see above).
* A unit that never answers stalls the host, since the bus rule makes every unit answer each
  select exactly once. There is no time-out.
* A host write to the table window with ``wstrb`` zero still takes a port and writes nothing.
* ``s_axi_awprot`` and ``s_axi_arprot`` are ignored.

Verification
------------

``tests/host/run`` builds the benches in the simulator and runs them, with the simulator's command
lines from ``make units``. At commit 0cdd0ae, and again at 238820c, the host bench passed all 397
of its checks:

* the address map, including both ends of every range and the DECERR holes;
* ``ID``, ``CONFIG``, ``SCRATCH`` byte strobes, ``IRQ_STATUS``, ``IRQ_ENABLE``, the ``irq`` pin and
  one ``snapshot`` pulse per write;
* write first when a write and a read arrive together, one transaction at a time, a response
  held until ``rready``, SLVERR with data 0 from a unit;
* the table window on both ports, waiting while both ports are busy, a write held for a read of
  its word on either port, and SLVERR under ``bist_lock``;
* a core reset during a transfer at four phases, a core reset while the ready signals are offered,
  a host reset during a transfer and at the accepting edge, and both resets together, each followed
  by a read of ``ID`` from the first cycle after the reset;
* the stale response: a table read waits while both sequencer ports are busy, ``rst_axi_n``
  pulses, and the next read of ``ID`` gets ``ID``.

Monitors check that ``awready`` equals ``wready``, that no ready signal is high while either
domain is in reset or a transaction is open, that no response arrives without an accepted
transfer, that the register bus never carries two requests, that every bus request is the
request stage of the edge before with the same fields, and that no table write meets a read of
the same word. Hand-made changes to the bridge (no ``core_busy`` check, no phase check, no
ready check at the accepting edge, no SLVERR on a lost core, no read-after-write priority) each
made the bench fail.

The bench uses its own model of the reset synchronizer, the same three flops as
``etu_reset_sync``, and stand-ins for the units. Timing has not been run on this unit by itself.
