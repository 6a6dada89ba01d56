Release 1.2 rebuilt from its commit
===================================

Release 1.3 is a metal-only change on release 1.2's final top, and main builds
that base from commit 1f3161b's RTL. Release 1.2 itself was rebuilt once from
commit 1f3161b, cloned on 2026-12-23 into a folder with nothing beside it, with
``make signoff THREADS=4 SIGNOFF_JOBS_bem_carrier=8``. The lock is not there,
so sign-off reports its lock check as not applicable. Every other check ran.

The run ended with exit 0 after 57 minutes 48 seconds. Its largest process held
4.6 GB.

.. code-block:: text

   SIGNOFF PASS bem_carrier: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS darwen_bem: 32 passed; not applicable: lock, rebuilt

The figures equal release 1.2's records (runs/signoff-9.rst, runs/power-3.rst,
runs/flat-timing-5.rst), but for the local skew at an SRAM, whose record was
wrong (see the correction in runs/flat-timing-5.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - rebuilt
   * - top setup, hold (sign-off)
     - +0.538, +0.0745 ns
   * - top sign-off power, cell area
     - 43.85 mW, 579,191 um2
   * - flat slow setup, platform and kit cell libraries
     - +0.410, +0.069 ns
   * - flat fast hold, platform and kit cell libraries
     - +0.076, +0.054 ns
   * - flat skew, insertion at slow
     - 0.255 ns, 2.294 to 2.549 ns
   * - local skew at an SRAM, slow
     - 0.061 ns (``u_carrier3``, lane 0, bank 0)
   * - top's own idle power, whole design idle over full, full load
     - 6.263 mW, 9.7%, 182.47 mW

Both final DEFs of the rebuild have the digests of the layouts that main builds
as release 1.3's base: top 495ada16..., partition 58c3b58b... (MD5).
