Global route overflow at the spine
==================================

Run: the clock tree and global route stages on main at 458e5d5, with the back-end scripts as committed in
7946940 but the plan's 60 um spine and the kit's usual reserve of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5. The experiments below each ran one global route on a copy of that stage's input.

Cause
-----

Global routing ended 2,737 tracks over the adjusted capacity on 1,255 gcell edges, and the router moved
Metal4 off its tracks to get there. Its tightest area, at (1166, 1397) to (1195, 1426) um, needed 134% of
what detailed routing can fill. The router's own lines are in the tools folder's log excerpts, under
Global route overflow at the spine.

Two thirds of the overflow lay in the spine between the upper register copies (x 1188 to 1249 um,
y 1395 to 1535 um), all of it vertical. Every row of gcells across the spine wanted about 63 tracks more
than the adjusted capacity. About 400 nets crossed one such row: the register bus, the test controller's
lines to the memories and the sequencer 0 band's traffic to the host. The side gaps beside the register
row are 700 um away from the centre, so the router does not take them.

Tries
-----

=========  =====================================  ==============================  =========================
Spine      Reserve on Metal2 to Metal5            Spine region                    Overflow (edges, tracks)
=========  =====================================  ==============================  =========================
60 um      0.65, 0.5, 0.15, 0.15                  as elsewhere                    1,255, 2,737, off track
60 um      0.65, 0.5, 0.15, 0.15                  Metal2 and Metal4 free          1,511, 3,662
60 um      0, 0, 0, 0                             as elsewhere                    30, 132, off track
120 um     0.65, 0.5, 0.15, 0.15                  as elsewhere                    1,218, 2,800, off track
120 um     0.4, 0.3, 0.1, 0.1                     all free                        1,081, 2,806, off track
180 um     0.4, 0.3, 0.05, 0.05                   as elsewhere                    157, 222, off track
240 um     0.65, 0.5, 0.15, 0.15                  as elsewhere                    3,959, 5,691
240 um     0.4, 0.3, 0.05, 0.05                   as elsewhere                    140, 169
240 um     0.3, 0.2, 0, 0                         as elsewhere                    43, 54
240 um     0.2, 0.1, 0, 0                         as elsewhere                    26, 26
=========  =====================================  ==============================  =========================

Freeing the spine's own capacity drew still more nets into it. With no reserve at all the 60 um spine
still ran out of tracks, so no setting could mend it. At 240 um the overflow left the spine, and the rest
was spread over the middle band, the table RAM's corners and the east band, where the usual reserve is too
much for this wire density. Each spine width is a new placement, so the rows above mix placement noise
with the setting.

Fix
---

The spine is 240 um (``spine_width`` in the placement settings, its own commit e2c02e7), and global
routing holds back 0.2 of Metal2 and 0.1 of Metal3 only. The register pair then leaves 166 um beside it
on each side of the middle column.

Open
----

* Overflow is not zero. In the final run 5 edges stayed one track over the adjusted capacity, with free
  tracks on all of them.
* With so little held back, detailed routing had to find its own room. It finished in 85 s with no
  violation in every run since, so no slower route was seen.
* The spine width was not tried between 180 and 240 um, nor with the side gaps widened.
