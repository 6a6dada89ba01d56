Release 1.3 rebuilt from its commit
===================================

Release 1.3 was rebuilt once from its release commit c6259ee, cloned on
2026-12-23 into a folder with nothing beside it, with ``make signoff THREADS=4
SIGNOFF_JOBS_bem_carrier=8``. The lock is not there, so sign-off reports its
lock check as not applicable. Every other check ran, the metal-only change's
own checks among them.

The run ended with exit 0 after 81 minutes 47 seconds. Its largest process held
4.6 GB.

.. code-block:: text

   SIGNOFF PASS bem_carrier: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS darwen_bem: 32 passed; not applicable: lock, rebuilt

.. list-table::
   :header-rows: 1

   * - figure
     - rebuilt
   * - partition setup, hold, power (sign-off)
     - +0.526, +0.0496 ns, 7.84 mW
   * - top setup, hold, power (sign-off)
     - +0.538, +0.0745 ns, 43.86 mW
   * - own checks with bad cases
     - all passed; 38 bad cases failed as they must
   * - strict antenna deck on the merged top
     - 0 markers

The figures equal release 1.3's records (runs/release-3.rst). The partition's
final DEF has release 1.0's digest (MD5 58c3b58b...), and the top's is
5dc84cf2....
