Capture words at the middle band's west mouth
=============================================

The first ``make signoff`` on the merged RTL (main at 4053ac9, with the sequencer, capture and angle
timing changes that the earlier back-end runs had not seen) stopped at global routing. The router could
not carry the wires and routed upper layers off their tracks::

    [INFO GRT-9038] Overflow: 1190 tracks on 940 gcell edges, 726 edges short of tracks.
    [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them ...
    tns max -137.10

Cause
-----

Of the 176 congested gcells, 114 lay in one 200 um square at the west end of the middle band, beside the
capture band. Their nets were almost all ``u_capture.gen_channel[*].u_channel.event_word``: the sixteen
53-bit words of the capture channels, which the router's capture group register selects. The flow held
every router register in the middle band, so the 848 word bits of a band 1,600 um tall converged on one
mouth of the middle band. The plan puts the capture group register in the west, near its sources.

Fix
---

The floorplan now assigns units by the first two parts of their names, and each router group register
joins the band of its sources: ``u_router.u_group_capture`` the west band, ``u_router.u_group_seq0`` and
``u_group_seq1`` their sequencer bands (``flow/settings.tcl``, commit 04e3407).

==========================  ======================  ========================
Global route                Before                  After
==========================  ======================  ========================
Tracks over capacity        1,190 on 940 edges      15 on 10 edges
Edges short of tracks       726                     0
Setup TNS at global route   -137.10 ns              0
==========================  ======================  ========================

The after figures are the global route of the same RTL with the fix, run by ``make global_route``. The
whole sign-off of that layout is recorded in the run table.
