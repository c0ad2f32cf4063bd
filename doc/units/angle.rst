Angle unit
==========

The angle unit (``u_angle``, module ``etu_angle``) turns the tooth edges of a 60-2 crank wheel
into a 24-bit angle of 256 ticks a pitch. It measures each tooth period on the consumer time,
finds the gap, counts tooth positions over two revolutions, and spreads the ticks of each
interval over the period of the last tooth. The tooth history goes to the top-level tooth RAM
(``u_tooth_ram``, 256 x 32), which the unit also serves to the host through the 0x1800 window.

Tooth edges come from capture channel 0 (``crank_level``, ``crank_edge``). The unit registers
``time_value`` and ``time_tick`` once, like every other consumer, and drives ``angle_value`` from
its angle register. Consumers register that once more.

Ports
-----

=============================  =====  =========================================================
Port                           Dir    Function
=============================  =====  =========================================================
``clk``, ``rst_n``             in     core clock and synchronized core reset
``bus_*``                      both   register bus for 0x0C00-0x0DFF and the window 0x1800-0x1BFF
``time_value``, ``time_tick``  in     from the time base, registered here once
``crank_level``                in     filtered level of capture channel 0
``crank_edge``                 in     accepted edge of capture channel 0
``angle_value[23:0]``          out    angle register
``tooth_enable``, ``tooth_*``  both   port of the tooth RAM wrapper, read data captured at once
``bist_lock``                  in     the tooth RAM is under BIST
``idle``                       out    disabled, no edge in the pipeline, no history write waiting
``irq``                        out    gap error under its enable, registered
=============================  =====  =========================================================

Edge pipeline
-------------

F is the edge at which capture channel 0 changes its filtered level, which is edge N + 1 after
the pin was sampled (N is channel 0's ``CAP_FILTER``). An edge of the selected polarity goes
through five stages while ``ANGLE_CTRL.enable`` is set. Each stage holds one edge, so edges may
follow each other in every cycle.

=====  =====================================================================================
Edge   Stage
=====  =====================================================================================
F      ``crank_edge`` rises for one cycle
F + 1  tooth edge and its consumer time registered
F + 2  period (time minus the last edge time)
F + 3  gap test, tooth position, synchronization, gap error, ``ANGLE_PERIOD``, history
       write request
F + 4  forecast duration of the next interval (period, or three periods before the gap)
F + 5  commit: the ticks left of the ended interval become owed, the new interval starts,
       and at synchronization the angle becomes 0
=====  =====================================================================================

The history write is issued in the cycle after F + 3 and always has the port first.

``crank_edge`` comes one edge after the cycle in which channel 0 accepted the edge, so stage 0
judges it with ``ANGLE_CTRL`` as it was in that cycle, from a copy of ``enable`` and the
polarity registered once in the unit. A write of ``ANGLE_CTRL`` therefore applies to tooth edges
accepted in the cycle that starts at its edge and later, as the interface specification asks.
A disable stops new edges at stage 0. Only an edge accepted with the unit enabled enters stage
0, so the valid bit of each later stage carries that enable with the edge, and an edge already in
the stages completes all of them, up to the angle reset at F + 5, without looking at the enable
again. The stages clear behind it: stage 1 forgets the last edge time once the copied enable is
low, and stage 2 drops synchronization and the period history once stage 0 is empty as well. The
interpolation stops at once, so an edge that commits after the disable starts no interval. The
unit is idle at most five edges after the response of the disable. Until release 4.0 stage 0 used
the enable of the cycle after the accept and the stages cleared at once, so a write applied one
cycle early and a disable dropped up to three edges accepted before it. The first 4.0 fix still
gated stages 2 and 3 and the angle reset with the enable, so a synchronizing edge accepted just
before a disable gave its period but left the angle where it was.

Tooth rules
-----------

An edge is a gap when its period is at least twice the period before it. The first edge after
enabling only starts the timing, and the second gives the first period, so a gap can be found
from the third edge on. The table gives what an edge does.

=========================  =====================  ======================================
Unit state                 Edge                   Result
=========================  =====================  ======================================
not synchronized           gap                    synchronized, position 0, angle 0
not synchronized           no gap                 nothing beyond the interpolation
synchronized, at 57/117    gap                    position + 3 (60 or 0)
synchronized, elsewhere    no gap                 position + 1, modulo 120
synchronized, elsewhere    gap                    gap error, position 0, stays synchronized
synchronized, at 57/117    no gap                 gap error, position + 1, not synchronized
=========================  =====================  ======================================

While synchronized, each edge writes the period just ended into the tooth RAM word at the
position where it began. Positions 58, 59, 118 and 119 are never written, because the gap skips
them.

Interpolation
-------------

The unit keeps the excess, which is the tick accumulator less the forecast duration. At the
commit it is set to minus the forecast duration D, so the accumulator starts at zero. At each
advance of the time it gains 256 for every pitch of the interval (768 over the gap), and in every
cycle in which it is not negative and no tick is owed, one tick is emitted and D is subtracted.
Each interval has 256 ticks (768 over the gap), and when they are all out the angle holds
(``paused``) until the next edge. The ticks still left when an edge commits are owed, and owed
ticks go out one each core cycle (``catching up``) ahead of the new interval's ticks. The angle
at each edge, once caught up, is therefore exactly 256 times the pitches forecast since
synchronization.

The forecast is the last period taken per pitch. The interval after the gap starts from a period
three pitches long, and instead of dividing it by three the unit triples the gain of that
interval, which gives the same tick rate without a divider. The interval over the gap uses three
times the last period as D.

Each cycle does one 28-bit addition of the excess, the tick's minus D and the gain. The owed and
remaining counts have flags beside them, so no count compare sits in front of that adder.

Tooth RAM window
----------------

The host window serves words 0 to 255 in the cycles in which no history write is waiting.
Response edge 1 samples ``bus_select``. With the port free, a register access is answered at
edge 1, a full-word write at edge 2, a read at edge 4 and a write with some strobes at edge 5. A
write without strobes is answered at edge 1 with no RAM access. A write with some strobes reads
the word, merges the strobed bytes and writes it back. A history write to the same word between
that read and the write back would make the merge stale, so the window then reads again.

Under ``bist_lock`` every window access, and every write of ``ANGLE_CTRL`` with bit 0 set, is
answered with SLVERR and has no effect.

Decisions
---------

The interface specification leaves these open, and we chose as follows:

* "The last period" is the period per pitch, as described under Interpolation.
* A gap at the wrong position keeps the unit synchronized and the angle continuous. The interval
  counts as its forecast (one pitch), so the angle does not jump.
* A missing gap clears synchronization. The 768 ticks forecast for that interval still go out,
  and the position advances by one and then holds until the next synchronization.
* At synchronization the owed ticks are dropped and the angle becomes 0.
* The commit cycle emits no tick, and a time advance in that cycle is not counted. The angle at
  the edge stays exact, because a tick that is late is owed.
* Owed ticks saturate at 4,095. That is only reached with tooth edges less than about 800 core
  cycles apart, far beyond any crank speed.
* Clearing ``ANGLE_CTRL.enable`` clears synchronization, the period history, the owed and
  remaining ticks and the edge pipeline, behind the edges already in the stages. The angle,
  the position and ``ANGLE_PERIOD`` are kept, except that an edge already in the stages still
  sets them.
* A write of ``ANGLE_VALUE`` wins over a tick or a synchronization in the same cycle. A gap error
  in the same cycle as its W1C stays set.

Verification
------------

``tb_angle`` drives capture channel 0 with a 60-2 wheel into the time base, the capture unit and
the angle unit, with a behavioural tooth RAM whose read data turns random after a write. A
reference model of the tooth rules above, written from the interface specification, gives the
position, the synchronization and the angle at every edge. At every commit the position and
synchronization must match the model, and once the owed ticks are out the angle must equal the
model's angle at that edge (792 such checks). In every cycle the angle may advance by at most one
tick, must advance while catching up and must hold while paused. The runs are:

* steady speed at 1,000 cycles a pitch, with the angle at a quarter, a half and three quarters
  of a pitch within two ticks of the even share, at most one tick owed at an edge, and the tooth
  RAM contents after two revolutions;
* acceleration of 3% a tooth for 60 teeth (catching up seen for more than 100 cycles);
* deceleration of 3% a tooth for 60 teeth (paused seen for more than 1,000 cycles);
* byte writes to a tooth RAM word swept across the history write to that word, which must never
  merge stale data and must hit the restart at least once;
* a tooth missing at position 20 (gap error, position 0, still synchronized, interrupt);
* teeth in the gap (gap error, synchronization lost, found again at the next gap);
* an angle load while stopped, falling edges with prescaler 3, the BIST lock and the response
  edges of the registers and the window;
* ``ANGLE_CTRL`` writes (disable, enable, rising to falling) against a tooth edge sampled two
  edges before to one edge after the write's edge, on a synchronized unit. The edge must give its
  period and advance the position exactly when the value it is judged with lets it count, and
  after a disable the first edge must give no period;
* a disable against a synchronizing gap edge sampled four edges before to one edge after the
  edge at which the unit takes the write, on an unsynchronized unit with a period of 40. An edge
  sampled at that edge or before must give its period and set the angle to 0, a later one must
  change neither, and the unit must be idle five edges after the response. At commit f75a5d7 the
  bench passed, and on the RTL of the commit before it the angle stayed at its old value for the
  five edges that count.

The top-level bench's ``ANGLE_CTRL`` cases give the edge in question a period that differs from
the periods around it, so they tell whether an edge sampled just before the write counted (the
top-level testbench notes, section "Angle control edges"). The change's mutant list runs the
top-level bench only. Three mutants of the stage fix, which gate stage 2, stage 3 or the angle
reset with the enable again, passed the bench's ``write_edges`` and ``angle`` runs at commit f75a5d7,
because the bench then read no angle after a disable. Since the bench reads the angle after a
disable met by a synchronizing edge, its ``write_edges`` run catches all three, and they are in
the list.

Run it with ``make -C tests/periph tb_angle``. At commit 32ba2f6 it passed, and it failed on each
of five broken copies of the RTL: the second gap expected at position 116, no catch-up, no
tripled gain after the gap, no restart of a stale byte write, and a missing gap that keeps the
unit synchronized.

Unit synthesis at commit 5df5791 (slow corner, 8.33 ns, clock gates inferred) gave 1,650 cells,
423 of them registers, against the planned 2,500 and 400. At speed effort the longest path, the
excess adder, came to 2.45 ns.
