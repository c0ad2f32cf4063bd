The kit's whole DRC deck
========================

Sign-off runs the kit's main DRC rules on every run and leaves out its extra rules, since they take over an
hour on a die of 4 mm2. ``make drc-deck`` runs the whole deck once a release, through
``signoff/etu_drc.toml``, which differs from ``signoff/etu.toml`` in ``extra_rules = true`` alone:
``signoff run signoff/etu_drc.toml --only drc`` with its own output folder, on 4 cores.

Runs
----

* Release 1.0's GDS (run R, 79a125f), before any change of release 1.1, from a clone of that commit with
  run R's build folder.
* Run U's GDS (70549c2), release 1.1's layout, as ``make drc-deck`` in run U's clone after its ``make
  signoff``. The GDS had SHA-256 ``f6fc62e4...`` in sign-off's inputs.

Both held the GDS to the database first (no shape missing, no cell different) and then ran 862 rules: the
main deck in three tiled parts (front end, back end, wells) and the extra rules in six parts of one thread
each. The extra rules cover, by prefix, metal slots (Slt, 49 rules), the seal ring (Seal, 40), implants
(pSD, nSDB), contacts and contact bars (Cnt, CntB), wells (NW, PWB, NBLB), latch-up (LU), devices that the
block does not use (npn, MIM, Rhi, Rppd, Rsil, TGO), fill shapes (AFil, GFil, M1Fil to TM2Fil), pads and the
wide-metal rules of each layer.

::

    PASS  drc          3 of 3 items passed, 2863 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ...
            note: density was not checked
    Number of DRC errors for maximum rule set: 0        (each of the six extra parts)
    KLayout DRC run for maximum ruleSet completed in 2460.61 seconds   (the longest part)

=====================  ===================  ===================
Figure                 Release 1.0 (run R)  Release 1.1 (run U)
=====================  ===================  ===================
rules                  862                  862
markers, main rules    0                    0
markers, extra rules   0                    0
wall time, 4 cores     2,676 s              2,863 s
longest single part    2,259 s              2,461 s
=====================  ===================  ===================

No rule gave a marker in either run, so there was nothing to fix. The run time follows the core area and
the cells in it; the extra rules on one thread each set it.

Not checked
-----------

* The density rules, which need metal fill. Fill and density are left to the chip, as the integration notes
  say.
* The macros are the kit's black boxes and are not checked inside.
* The release clone (run W) rebuilt U's GDS byte for byte (the same SHA-256), and the deck was not run again
  on that copy.
