Event router
============

The router carries 53-bit event words from 32 sources to 32 destinations.
Sources 0 to 15 are the capture channels, 16 to 23 the threads of u_seq0 and
24 to 31 the threads of u_seq1. Destinations 0 to 15 are the compare channels
and 16 to 31 the thread mailboxes (16 + 8 * sequencer + thread). It is a push
network with credits: a source holds its word in its own output register until
it is granted, and the central arbiter grants only when the destination has a
free entry.

Protocol
--------

The arbiter keeps one credit counter for each destination. A compare channel
starts with COMPARE_QUEUE_DEPTH credits (1 to 3, default 2) and a mailbox with
one. Each cycle the arbiter grants at most one source among those whose
destination has a credit, and the grant spends the credit at the same edge.
The destination returns the credit with a one-cycle pulse on its
credit_return bit when it frees the entry.

An uncontended word moves as follows.

======  ==========================================================
Edge    Event
======  ==========================================================
1       The source loads the word and raises source_valid.
2       The arbiter registers source_grant and spends the credit.
3       The group register takes the word. The source releases its
        register or loads its next word.
4       The destination takes the word into its input register.
======  ==========================================================

A routed event therefore reaches its destination four cycles after the source
decides to send it, when no other request is pending. Every word takes the same
path and the same number of edges after its grant, and a source holds one word
at a time, so words from one source arrive in the order sent, at any
destination.

The rules that the neighbours must keep:

- A source keeps source_valid, source_dest and source_word stable from the
  load until the edge after its grant, and releases or reloads at that edge.
- A destination pulses credit_return once for each entry it frees, and only
  after the word has left the entry.

Arbitration
-----------

A source is eligible when it holds a word, its destination has a credit and it
was not granted in the previous cycle. The last condition matters because the
request stays visible in the cycle after the grant, until the grant reaches the
source at edge 3. Without it, a lone word to a compare channel with two credits
is granted twice.

Plain round robin is not fair enough here. When capture channel 0 and thread
source 17 both wait for a full mailbox and source 16 keeps sending compare
words, each grant to 16 starts the next search at 17, so 17 takes every credit
the mailbox returns and source 0 starves. We therefore add a round for each
destination:

- A waiting source joins the round of its destination when that destination
  has no round open, and all sources that wait for it at that moment join
  together.
- While a round is open, only its members may take the destination's credits.
  A source leaves the round when it is granted, and the round closes when its
  last member leaves.
- Among eligible sources the arbiter picks the first after the last grant, in
  index order, as in plain round robin. After reset the search starts at source 0.

A word that arrives while a round is open waits for the next round. Each source
is granted at most once in a round, so a waiting source is passed by at most
2N - 3 grants to its destination for N sources that send to it (61 for all 32
sources). In the worst case a late source waits out the open round (N - 1
grants), sees one grant to another late source in the cycle in which the round
closes, and is then a member of the next round, which cannot hold the last
member of the previous one (N - 3 grants). The models confirm the bound of 3
for three sources and show that 2 does not hold.

The fix recorded for finding R2 of the design review is stronger: a source
waiting for a credit goes before every source that was served since it began
waiting. Rounds give this to the
sources that wait when a round opens, but not to one that arrives during a
round. That source can be passed twice by the same source, once in the open
round and once in the next (see the strict order case below). Exact order needs
a round-robin pointer and a 32-input search for each destination, by our
estimate some 3,000 more cells and about ten more levels in the loop below, so
we did not build it. The bench keeps the case as a listed miss.

Structure
---------

``etu_router`` contains the arbiter ``u_arbiter``, the three group registers
``u_group_capture`` (sources 0 to 15, placed west near the capture channels),
``u_group_seq0`` and ``u_group_seq1``, the delivery outputs and the status
registers.

Arbiter
~~~~~~~

The arbiter holds the grant register, the credit counters (two bits for each
compare channel, one for each mailbox), a member bit for each source, an open
round flag for each destination and a 32-bit mask of the sources after the last
grant. Each cycle:

- Every source looks up the credit and round flag of its destination with a
  32-to-1 selection on source_dest.
- Two lowest-one searches, over the eligible sources above the last grant and
  over all eligible sources, use a five-level Kogge-Stone OR. The first gives
  the grant if it finds one.
- The winner's destination is encoded from the one-hot grant and decoded again
  to spend the credit. An AND-OR for each destination would save two levels but
  costs about 1,000 cells.
- The next round flags are an OR over the sources of each destination, from the
  next member bits. Members hold their words, so the registered flag is exact.

There is no bypass. A credit_return pulse in cycle c is counted at the edge
that ends c and can be spent at the next edge. There are no stalls either,
because every word in flight already owns its place at the destination.

The loop from the credit counters through the lookup, the round robin and the
spent credit back to the counters must close in one cycle, and it starts at the
source_dest inputs as well. We synthesized the router alone at the slow corner
(1.08 V, 125 °C) on commit 5dc39c8, with 1 ns on every input and output and no
layout:

- A build for speed needs 27 cells on this loop, 4.1 ns from source_dest to a
  credit counter. About 4 ns of the 8.333 ns cycle are left for the wires from
  the source registers and the clock uncertainty.
- The balanced build meets 8.333 ns with 0.01 ns to spare, because it trades
  the slack for area. The same loop is then 35 cells and 7.2 ns long.
- The balanced build takes 7,396 cells, 428 of them registers (86,200 um2). The
  arbiter is 4,476 cells and the capture group register 862.

Group registers and delivery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group register takes the word, destination and source number of the granted
source in its group at edge 3, through a one-hot AND-OR on source_grant. It
loads every cycle and holds zero when no source of its group was granted. One
grant a cycle leaves at most one group register valid, so the three outputs are
ORed into delivery_word and delivery_source, and delivery_valid is the decoded
destination. The destination captures at edge 4.

Ports
-----

================  =====  =========  ===========================================
Port              Width  Direction  Description
================  =====  =========  ===========================================
clk               1      in         clk_core
rst_n             1      in         synchronized core reset, active low
source_valid      32     in         source s holds a word
source_dest       160    in         destination of source s, bits 5s+4:5s
source_word       1696   in         word of source s, bits 53s+52:53s
source_grant      32     out        grant register, edge 2
delivery_valid    32     out        one-hot destination, group register stage
delivery_word     53     out        word, zero when no delivery
delivery_source   5      out        source number, zero when no delivery
credit_return     32     in         one-cycle pulse, destination d freed an entry
bus_*                    in, out    core register bus, 0x0E00 to 0x0FFF
================  =====  =========  ===========================================

Status registers
----------------

The registers are read only. Writes are ignored, every access answers OKAY
with bus_ready one cycle after bus_select, and unused words read 0. Offsets are
from 0x0E00.

======  ============  =======  ======  ==========  ==================================
Offset  Name          Bits     Access  Reset       Description
======  ============  =======  ======  ==========  ==================================
0x00    SOURCE_VALID  31:0     RO      0           source_valid in the cycle of the
                                                   read
0x04    DELIVERED     31:0     RO      0           words delivered since reset, wraps
0x08    ROUND_ACTIVE  31:0     RO      0           bit d: destination d has a round
                                                   open
0x0C    ROUND_MEMBER  31:0     RO      0           bit s: source s is in the round
                                                   of its destination
0x10    CREDIT_0      4n+1:4n  RO      depth       credits of compare channel n
                                                   (n = 0 to 7)
0x14    CREDIT_1      4n+1:4n  RO      depth       credits of compare channel 8 + n
0x18    CREDIT_2      4n+1:4n  RO      0x11111111  credits of mailbox 16 + n
0x1C    CREDIT_3      4n+1:4n  RO      0x11111111  credits of mailbox 24 + n
======  ============  =======  ======  ==========  ==================================

With the default depth, CREDIT_0 and CREDIT_1 reset to 0x22222222.

Assertions
----------

The RTL carries concurrent assertions, which the bench runs:

- source_grant is one-hot or zero, and only to a source that holds a word.
- No credit is spent at zero, and no counter goes above its capacity.
- Members hold an ungranted word, and each round flag equals the OR of its
  members.
- At most one group register is valid.
- A valid, ungranted source stays valid with the same destination and word in
  the next cycle.

Models
------

Two Murphi models check the protocol before the RTL and keep its decisions.
``make model`` runs them (29 runs, about 75 s, on 4 threads for the
design and on one for the broken variants, so that their first error is the
same in every run).

- The message model has sources, the arbiter and destinations exchanging
  grants, words and credits as messages. A grant, word or credit that its
  receiver does not expect in its present state is an error.
- The cycle model steps the arbiter pipeline one edge at a time, with the grant
  register, the credit counters, the member bits and round flags, the round-robin
  pointer, two group registers, the destination input registers and queues, and
  the credit_return pulses. It has only the rules above, with no bypass and no
  stall.

Both check that no word is lost or duplicated, no destination overflows, words
from one source arrive in order, credits plus words in flight equal the
capacity of each destination, every state can still drain to idle with all
credits back (which also rules out deadlock), and a waiting source is passed by
at most a given number of grants to its destination. Each source numbers its
words modulo 4, and the destination checks the number of every arrival.

The runs use two sources and two destinations with capacities 1 and 1, 2 and 2,
and 2 and 1, and three sources with capacities 2 and 1 for the progress bound.
They leave out:

- the width of the design (32 sources, 32 destinations, the third group
  register), the word contents, the status registers and the bus
- a depth of 3, and a reset in the middle of traffic
- order and duplicates with three sources, where the sequence numbers are
  dropped to keep the state space small
- a bound in cycles. The bound counts grants to the destination, and the time
  between them depends on how fast the destination frees entries.
- in the message model, more than two words of one source between grant and
  arrival (the fixed pipeline holds at most two)

Results on commit 5dc39c8:

==========================  ====================  ==============  ========
Run                         Sizes                 Result          States
==========================  ====================  ==============  ========
cycle, capacities 1, 1      2 sources             pass            17,568
cycle, capacities 2, 2      2 sources             pass            83,744
cycle, capacities 2, 1      2 sources             pass            38,976
cycle, progress bound 3     3 sources, 2, 1       pass            63,243
cycle, progress bound 2     3 sources, 2, 1       fails           (trace)
message, capacities 1, 1    2 sources             pass            22,944
message, capacities 2, 2    2 sources             pass            246,528
message, capacities 2, 1    2 sources             pass            78,240
message, progress bound 3   3 sources, 2, 1       pass            237,969
message, progress bound 2   3 sources, 2, 1       fails           (trace)
==========================  ====================  ==============  ========

Every run finished in under 9 s. A run that times out after 300 s, or cannot be
generated, compiled or parsed, counts as failed.

Each check was seen to fail on a broken variant, which a define selects and
``make model`` keeps running:

==============================  ==========================================  ==================================
Variant                         Fault                                       Check that fails
==============================  ==========================================  ==================================
cycle_no_grant_mask             no not-eligible-next-cycle rule             a word is granted twice
cycle_two_winners               every eligible source granted               grant is one-hot
cycle_grant_stretch             grant register of source 0 never clears     grant only to a loaded source
cycle_stale_credit              credit check one cycle late                 no destination overflow
cycle_credit_priority           spend wins over a return in the same cycle  credits plus words in flight
cycle_source_hold               source keeps a granted word                 duplicate word
cycle_source_skip               source skips a sequence number              word out of order or lost
cycle_member_keep               member bit kept after the grant             members hold an ungranted word
cycle_credit_off_by_one         a destination needs two credits             pipeline can drain
cycle_plain_rr                  no rounds, three sources                    overtaken beyond the bound
cycle_strict_order              the R2 rule, on the design                  granted twice while another waits
message_no_grant_mask           no not-eligible-next-cycle rule             grant for a source with no word
message_early_credit            credit returned on arrival                  credits plus words in flight
message_early_credit_full       the same, conservation check off            word for a full destination
message_double_credit           two credits for the last entry, check off   credit for a full counter
message_unordered               words of a source may pass each other       word out of order or lost
message_source_hold             source keeps a granted word                 duplicate word
message_credit_off_by_one       a destination needs two credits             every word can be delivered
message_plain_rr                no rounds, three sources                    overtaken beyond the bound
==============================  ==========================================  ==================================

Two variants run with the conservation check off, because it fails first and
would hide the check that the variant is meant to show.

Bench cases from the counterexamples
------------------------------------

Each counterexample gives a scenario at the ports and status registers. In all
of them the bench sources and destinations keep the rules in the protocol
section, and every test ends by draining, reading every credit back at its
capacity and DELIVERED equal to the words sent. A scoreboard checks every
delivery against the words each source sent, in order.

Double grant (no grant mask)
  Thread source 16 sends one word to compare channel 2, nothing else is valid,
  and compare channel 2 frees nothing. source_grant[16] must be high for
  exactly one cycle, delivery_valid[2] exactly once, and CREDIT_0 bits 9:8 must
  read the depth minus one.

Back to back
  Thread source 24 sends six words to compare channel 4, reloading at every
  grant. source_grant[24] must never be high in two consecutive cycles.

Fairness (plain round robin)
  Fill mailbox 20 with one word from source 24 and let it free nothing. Source
  16 sends 200 words to compare channel 0, which frees each word a cycle after
  it arrives. Capture channel 0 and thread source 17 each queue twelve words for
  mailbox 20. Then let the mailbox free each word six cycles after it arrives.
  Neither 0 nor 17 may be passed by more than one grant to mailbox 20 while it
  waits, and both must be granted twelve times.

Last credit (stale credit check)
  With mailbox 21 freeing nothing, capture channel 0 and thread source 24 load
  a word for it at the same edge. Exactly one grant and one delivery follow,
  and the other source is granted only after the mailbox frees the entry.

Same-cycle credit (spend wins over a return)
  Sources 1, 2 and 18 each send 30 words in turn to compare channels 0 to 3,
  which free each word one to four cycles after it arrives, so returns and
  grants to one channel fall in the same cycle. No channel may hold more than
  the depth, and all credits must be back at the end.

Strict order (listed miss)
  Fill mailbox 22 from source 24 and let it free nothing. Threads 25 and 27 of
  u_seq1 load a word for it at the same edge (25 has a second word queued), and
  thread 26 loads one four cycles later. Let the mailbox free each word four
  cycles after it arrives. The design grants 25, 27, 25 and then 26, so 26 is
  passed three times and twice by 25. The R2 rule asks for 26 before the
  second grant to 25, and the test fails on this design.

Further tests cover the four-cycle latency (capture channel 3 to compare
channel 5, three edges after the load), the status registers and bus handshake
with a waiting mailbox word, a reset in the middle of traffic (all credits back
at capacity, no grant or delivery during reset) and random traffic from all 32
sources with three seeds.

Unit bench results
------------------

``make test-router`` runs the bench in the simulator for depths 1, 2 and 3
with three seeds each (about 2 s). On commit 5dc39c8 every test passes in all
nine runs except strict_order, the listed miss. The random test sends 1,280
words, and no source was passed more than 13 times. The random traffic comes
from the simulator's generator, so its figures move with the simulator: at
commit 238820c the verdicts are the same, and no source was passed more than
11 times.

``make test-router-mutants`` breaks one rule at a time in a copy of the RTL and
runs the bench on it, once with the RTL assertions off and once with them on.
The bench alone must kill every mutant.

==================  ================================================  ===============================================
Mutant              Fault                                             Killed by (bench alone)
==================  ================================================  ===============================================
no_grant_mask       no not-eligible-next-cycle rule                   grant to an idle source, in latency
plain_round_robin   no rounds                                         source 0 passed 12 times, in fairness
spend_wins          a spend hides a return in the same cycle          credit missing after draining
no_credit_check     credits ignored                                   compare channel holds 3 words
member_kept         member bit not cleared on grant                   not drained, in fairness
group_dropped       no group register valid for its first source      word not delivered, in double_grant
wrong_source        group register reports its first source           unexpected word from source 0
no_round_close      rounds held open while any source waits           not drained, in fairness
==================  ================================================  ===============================================

The RTL assertions also fail no_grant_mask, no_credit_check, member_kept and
no_round_close. At commit 238820c all eight mutants are killed in both modes,
by the failures listed above (about 5 s for all eight).

Open points
-----------

- The strict order rule of design review finding R2 is not met, as described
  under arbitration. The bound on waiting holds.
- The progress bound is proven for three sources only. The bound of 2N - 3 for
  more sources rests on the argument above and on random traffic.
- Timing is from synthesis alone. The source_valid and source_dest inputs come
  from across the die and need an input budget of about 3.5 ns at the top.
- The plan (section Units) counts 2,500 cells and 300 registers for the
  router. The build
  above takes 7,396 and 428. The word selection in the group registers is some
  1,700 cells and cannot shrink, and the rounds cost about 2,000 (the member
  and round flag logic, one of the two lookups and the OR for each
  destination). Dropping the rounds would bring back the starvation case.
- The bench does not drive a source that breaks the protocol. The assertions on
  stable source_valid, source_dest and source_word are the only check of that
  rule.
