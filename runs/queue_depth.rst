Compare queue depth from the first synthesis
============================================

The plan sizes the compare queue (``COMPARE_QUEUE_DEPTH``, 1 to 3, planned 2) at the first synthesis,
to come nearest 33,000 placed cells. We synthesized the full RTL at each depth with the project's
synthesis script for the slow corner, flat, registers kept (main at db305f5's parent, 27db458).

=====  ========  =========  ==============
Depth  Cells     Registers  Area (um2)
=====  ========  =========  ==============
1      59,292    12,481     1,873,992
2      63,950    13,409     1,948,922
3      68,448    14,337     2,029,641
=====  ========  =========  ==============

The area includes the ten macros (843,622 um2). One queue entry across the sixteen channels costs
about 4,600 cells, against the plan's 1,700, because each entry holds a 53-bit word and its source.

Every depth is far above the planned 33,000 cells. Depth 1 comes nearest, so the top sets
``COMPARE_QUEUE_DEPTH = 1`` (db305f5). The planned size is corrected in the plan's unit table
rather than cutting function. The largest departures are the capture channels, whose register map
keeps stamps, counts and a waiting word for each channel, and the compare channels.

At depth 1 a compare destination has one credit, like a mailbox. The router's double-grant case at
two credits (design review S1) is therefore no longer reachable at the block's ports. It stays
covered by the Murphi cycle model at capacities one and two and by the router's unit bench at
depths 1 to 3.
