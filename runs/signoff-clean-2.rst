===============================================================
Run signoff-clean-2: the node signed off from a clean checkout
===============================================================

Run signoff-clean-2 ran ``make signoff`` in a fresh clone of commit 341f935
with an empty build folder and an empty HOME, at a lowered priority beside
the top's runs top-route-7 and top-final. The node was rebuilt from its RTL
through its ECO stage; its final database equals that of run node-eco-4 by
checksum, and its GDS equals it but for the dates of its records. The
node's sign-off run in that clone ended in SIGNOFF PASS with 28 checks
passing and frozen, antenna, rebuilt, levels, goals and faults not
applicable: setup +18.0 ps (SS func), hold +6.2 ps (FF), power 52.7 mW,
as in run node-signoff-6.

The top's stages, its sign-off run and the own checks of that clone were
stopped unfinished when this record was written, so ``make signoff`` has
still not run to its end from a clean checkout.
