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
``time_value[23:0]``  out    counter register
``time_tick``         out    high in the cycle after each advance
====================  =====  ======================================================

Timing
------

* A register access is answered at the edge that samples ``bus_select`` (response edge 1),
  and a write takes effect at that edge.
* The counter changes at edge k and the consumer time at edge k + 1.
* After an enabling write the first advance comes P + 1 edges later.
* A ``TB_TIME`` write loads the counter at response edge 1 and restarts the prescaler, so the
  next advance is again P + 1 edges later.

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
Run it with ``make -C tests/periph tb_time_base``. At commit 32ba2f6 it passed, and it failed on
a copy of the RTL whose prescaler compare was changed from ``>=`` to ``>``.

Unit synthesis at commit 5df5791 (slow corner, 8.33 ns, clock gates inferred) gave 276 cells, 67
of them registers, against the planned 150 and 40. The 32 response bits of the register bus are
most of the difference.
