Release 1.2, the derivative etu_queue2
======================================

Release 1.2 is commit 65525bb. It adds the level ``etu_queue2`` (``COMPARE_QUEUE_DEPTH = 2`` on its own outline)
and keeps etu as release 1.1 left it. Every run below is from one clean clone of 65525bb with an empty build
folder, on 8 threads, with the runs beside each other where the machine allowed.

Runs
----

* **AA** and **AB**: ``make signoff``, which took etu (AA) and then the derivative (AB) from the sources through
  the whole sign-off run, the shift-mode drop, the IR maps, the views, every own check and every view check, in
  96 minutes with the derivative's flow and DRC deck and a CI run beside it. Both levels ended SIGNOFF PASS with
  30 checks, ``record`` among them, and every own check and view check passed:

  ::

      SIGNOFF PASS etu: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS etu_queue2: 30 passed; not applicable: frozen, rebuilt, levels, faults

  etu's GDS and final DEF are byte for byte run W's, and the derivative's are byte for byte run Z's, so every
  layout figure equals those runs'. ``runs/checks.txt`` and ``runs/checks_etu_queue2.txt`` hold the own checks
  of AA and AB, and ``doc/units/ir_etu_queue2`` the derivative's IR maps.
* ``make checks-faults views-faults`` on each level's layout in the same clone: every fault case failed as it
  must, at both levels.
* **AC** and **AD**: ``signoff run signoff/etu.toml --release`` and ``signoff run signoff/etu_queue2.toml
  --release``: SIGNOFF PASS, 30 checks each.
* **AE**: ``signoff run signoff/etu_queue2.toml --record`` on AB's layout: SIGNOFF PASS, 29 checks, and the 17 figures it wrote equal,
  digit for digit, the derivative's rows that run Z had recorded, so ``runs/signoff.csv`` did not change.
* ``make LEVEL=etu_queue2 drc-deck`` on AB's GDS: all 862 rules of the kit's deck, extra rules included, with no
  marker, in 2,925 s on 4 cores. etu's GDS is release 1.1's, on which the deck found no marker (the record on
  the kit's whole DRC deck).

What changed for etu
--------------------

Nothing that reaches its layout or views. The scripts changed by this release (the levels in the make files,
the settings' outline table, the power grid's strap count, the spare stage's message, the equivalence job's
top, the early run's folder) were each checked to leave etu's stage outputs the same, and the views' timing
check now reads the block and the models with ideal clock pins. Its results on etu's views moved from a
largest difference of 0.009 ns to 0.005 ns. The crossing table is new in the own checks' record.

Not run
-------

* The derivative's typical-corner views are estimates, as etu's are.
* The seed-4 mutant draw was run on the derivative's RTL but not again on etu's with the new bench run.
