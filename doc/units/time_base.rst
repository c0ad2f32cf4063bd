Time base
=========

The time base (``u_time_base``, module ``etu_time_base``) is a 24-bit counter with an 8-bit
prescaler. While ``TB_CTRL.enable`` is set, the counter advances by one every P + 1 core cycles
and wraps at 2^24. The unit drives ``time_value`` straight from the counter register and raises
``time_tick`` for the one cycle in which ``time_value`` has just advanced.

Every consumer (capture, compare, the angle unit and both sequencers) registers ``time_value``
once in its own band and uses only that copy. All of them therefore see the same value in the
same cycle, one cycle after the counter. We call this copy the consumer time below and in the
other unit notes. The angle unit registers ``time_tick`` in the same stage.

Ports
-----

====================  =====  ======================================================
Port                  Dir    Function
====================  =====  ======================================================
``clk``, ``rst_n``    in     core clock and synchronized core reset
``bus_*``             both   register bus for 0x0100-0x01FF, ``bus_error`` tied low
``request_*``         in     the host's request stage, one edge ahead of ``bus_*``
``time_value[23:0]``  out    counter register
``time_tick``         out    high in the cycle after each advance
====================  =====  ======================================================

Timing
------

* A register access is answered at the edge that samples ``bus_select`` (response edge 1),
  and a write takes effect at that edge.
* A ``TB_TIME`` read returns a copy of the counter one edge behind it, which is the consumer
  time. A read therefore takes the value that the stamps and every consumer hold in the cycle
  that ends at response edge 1.
* The counter changes at edge k and the consumer time at edge k + 1.
* After an enabling write the first advance comes P + 1 edges later.
* A ``TB_TIME`` write loads the counter from the host's request stage, one edge before response
  edge 1, so the consumer time takes the written value at response edge 1 (edge 2 of the
  interface's count). The load wins over an advance in the same cycle, which is lost, and the
  prescaler keeps counting, so the next advance comes at most P + 1 edges after the consumer
  time took the value. Until release 4.0 the counter loaded from the bus, the consumer time
  followed one edge late, and the load restarted the prescaler. When the load moved to the
  request stage, reads still returned the counter, one more than the consumer time, until the
  copy was added.

Decisions
---------

The interface specification leaves these open, and we chose as follows:

* A load through ``TB_TIME`` is not an advance and raises no ``time_tick``.
* While the unit is disabled the prescaler count is held at zero.
* The prescaler count is compared with ``>=``, so a prescaler written below the running count
  gives an advance in the next cycle instead of after the count wraps.

Verification
------------

``tb_time_base`` checks the tick spacing at prescalers 0, 1, 4 and 255, that the tick is high
exactly in the cycles in which the time has advanced, holding while disabled, the load, the
wrap, the first advance after enabling, ignored writes without strobes and the response edge.
The bench drives the request stage and registers it once for the unit's bus, as the host does.
It loads ``TB_TIME`` at every phase of prescaler 3 and at prescalers 0 and 1, and checks the time
and the tick at each of the 15 edges after the load against the advances of the old schedule.
At prescaler 0 it reads ``TB_TIME`` one, two and three cycles after a load, and a read sampled
d edges after the write must return the written value plus d - 1. At commit a2e6507 it passed,
and it failed on the RTL of the commit before it, whose reads were one higher. No top-level bench
run reads ``TB_TIME`` at a known edge after a load, so a mutant that reads the counter passes the
bench's ``host`` and ``write_edges`` runs and is not in the change's mutant list.
Run it with ``make -C tests/periph tb_time_base``. At commit 32ba2f6 it passed, and it failed on
a copy of the RTL whose prescaler compare was changed from ``>=`` to ``>``.

Unit synthesis at commit 5df5791 (slow corner, 8.33 ns, clock gates inferred) gave 276 cells, 67
of them registers, against the planned 150 and 40. The 32 response bits of the register bus are
most of the difference.
