signoff-11: make signoff of 1.0 and 1.1 from a clean checkout
=============================================================

``make signoff`` in a fresh clone of commit 81c4c70, with an empty HOME and
the locked reference files beside it. It is the same recipe as the release
run signoff-10, with ``--record`` given to the sign-off command in place of
``--release``. It rebuilt 1.0 (final DEF md5 a3b8f056..., route-12's) and
then the ECO of 1.1 (final DEF md5 875b4b06..., run eco-1's), wrote the
views of both, and ran both configurations, both sets of own checks and both
hand-off comparisons. It took 105 minutes, beside a CI run for part of it.
Verdicts::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS demod_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Each configuration wrote its figures to the clone's runs/signoff.csv, and the
file came out equal to the committed one. Every own check of both releases
passed, and the committed frozen table of 1.1 matched the layout stage's
log. ``make handoff-compare`` passed on the port files of both releases and
failed on the models of both (the pending row ``handoff:models``), so
``make signoff`` exited 1.
