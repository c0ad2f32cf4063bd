Global route overflow at the table RAM corner and under the straps
==================================================================

Run I ended global routing with 15 tracks over the adjusted capacity on 10 gcell edges. Detailed
routing cleared them, but an overflow at global route is where detailed routing spends its time
and where a later change will break first. These runs (J to N) took the fixed outline and the
RTL of 0485724 to global route, each on 4 threads.

Reading the congestion report
-----------------------------

Every edge over capacity in run I lay in one 45 um square at x 936 to 979 um, y 770 to 799 um:
the south-east corner of the table RAM (J), whose right edge is at x 964 um and whose pins all
face south. A sample of the report:

::

    violation type: Vertical congestion
        srcs: ... net:net30263 net:net30271 net:net3390 ...
        comment: capacity:27 usage:30 congestion:3
        bbox = (964.8000, 784.8000) - (972.0000, 792.0000) on Layer -

We traced the nets named there through the DEF. Most join cells under J (its read flops and the
table access logic at y 700 to 770 um) with cells east of it (x 984 to 1010 um) or above it in
seq0 (``u_seq0.w_table_read[*]`` at y 1,032 um). They are J's port A data and address on their
way north, and they turn the corner where the placer had packed cells up to the halo. The other
runs then showed a second cause. The edges left over after the corner was cleared (capacity 3 to
10 against 27 to 30 elsewhere) all lay under TopMetal1 straps at x 1,172 and 2,297 um. The grid
joined each Metal1 rail to each strap by a via stack as wide as the 10 um strap, which closed every
Metal2 and Metal4 track under it at every other row. The router's resource table shows the cost:
Metal2 and Metal4 together had 1,418,579 tracks with the wide stacks and 1,592,930 with the thin
ones, so the wide stacks took 11% of the vertical resources.

Runs
----

==  =================================================  ========  ========  ====================
    Change on top of the fixed outline                  Setup f   Hold f    Over capacity
==  =================================================  ========  ========  ====================
J   80 um at half density east of and under the corner  +0.23     +0.10     2 edges, 2 tracks
K   20 um free of cells there                           +0.30     +0.10     6 edges, 7 tracks
L   both strips of J and K                              +0.38     +0.10     4 edges, 4 tracks
M   two columns of cuts from rail to strap, no strips   +0.27     +0.10     5 edges, 8 tracks
N   both strips and two columns of cuts                 +0.29     +0.10     none
O   both strips and four columns of cuts                +0.28     +0.10     none
==  =================================================  ========  ========  ====================

Setup and hold are the flow's own figures after repair at global route. In J to L the remaining
edges were under straps, in M at the corner. N and O needed 6 of the 50 extra passes, where run I
had needed 26, and routed in detail with 0 violations and 0 antenna violations.

N and O were taken to GDS and read by sign-off's slack and drop checks alone:

==  ========================  ==============  ==============  =========
    ECO                       Setup, slow     Hold, worst     Drop, VDD
==  ========================  ==============  ==============  =========
N   margins 0.1 and 0.05 ns   +0.136          +0.025          1.35%
N   margins 0.3 and 0.1 ns    +0.228          +0.068          1.35%
O   margins 0.3 and 0.1 ns    +0.286          +0.073          1.10%
==  ========================  ==============  ==============  =========

The worst hold of the first N was the removal of ``rst_axi_n`` at the AXI reset synchronizer in
capture mode at the fast corner. One small delay cell had left it 0.04 ns short of run I's +0.064.
The ECO now repairs setup to 0.3 ns and hold to 0.1 ns on its own extraction, and gives each hold
endpoint the smallest of three delay cells that covers its shortfall. The two columns of cuts had
raised the func drop from run I's 0.88% to 1.35%, so O uses four, which still leaves no overflow.

Fix
---

The floorplan keeps a 20 um strip beyond J's halo on its east side and under its corner free of
cells, and an 80 um strip at half density (8f73aed). The rail-to-strap connection is limited to four
columns of cuts (b807d8a). A rail carries a few tens of microamperes into each strap (84 mA of VDD
current at 101 mW over about 3,400 rail and strap crossings), yet the thinner stacks cost 0.2
points of drop, so they are not thinned further.

The band densities and the placement are otherwise those of the fixed outline. No layer
adjustment was changed.
