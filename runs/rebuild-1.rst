Earlier releases rebuilt from their own commits
===============================================

Main builds release 1.2, so releases 1.0 and 1.1 are rebuilt from the commits
that released them, each cloned into a folder with nothing beside it. Both
commits come before the lock on the bench, the model and the limits, so
sign-off's lock check has no locked files to compare there and reports it as not
applicable. Every other check ran.

Release 1.0
-----------

Commit ebfa6e8, cloned on 2026-12-23 and built with ``make signoff THREADS=4``.
The run ended with exit 0 after 69 minutes. Its largest process held 4.5 GB.

.. code-block:: text

   SIGNOFF PASS bem_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS darwen_bem: 30 passed; not applicable: lock, frozen, rebuilt, faults

The figures equal release 1.0's records: partition setup +0.526 ns and hold
+0.050 ns, top setup +0.027 ns (the shift-mode reset bound) and hold +0.058 ns,
top power 50.56 mW. Every own check passed: verify (idle over full 13.4%),
flat timing at three corners with both cell libraries, the strict antenna deck
and the hand-off views. The rebuilt hand-off manifest gives the ten partition
views the digests of ``signoff/frozen/bem_carrier_1.0_views.txt``, and its top
LEF passes ``scripts/check_lef_pins.py`` against
``signoff/frozen/darwen_bem_1.0_lef_pins.txt``, so both references, which were
written from the hand-off of commit ddf681c, are what a clean build of release
1.0 gives.

Release 1.1
-----------

Commit 253cd6e, cloned on 2026-12-23. ``make layout eco-abstract THREADS=4``
built release 1.0's layouts and the ECO in 3 minutes, and ``make eco-signoff
THREADS=4 SIGNOFF_JOBS_bem_carrier=8`` then ended with exit 0 after 41 minutes.
Its largest process held 4.6 GB.

.. code-block:: text

   SIGNOFF PASS bem_carrier_eco: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS darwen_bem_eco: 32 passed; not applicable: lock, rebuilt

The figures equal release 1.1's records: top setup +0.014 ns (the shift-mode
reset bound), hold +0.058 ns, power 50.61 mW. The ECO's own checks passed
(equivalence bad case, bench faults, flat timing, verify at 13.4%, hand-off
views against release 1.0's). The rebuilt top DEF has the digest (fc8a0f8b...)
from which ``signoff/frozen/darwen_bem_1.1.def`` was extracted, and the extract
made from it again differs only in its header's path.
