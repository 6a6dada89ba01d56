Sign-off of the partition, second whole run: SIGNOFF PASS
==========================================================

``signoff run signoff/bem_carrier.toml -j 8 --record`` ran on layout 3 of the
partition, rebuilt unchanged at commit 4b869c4, with the bench and pending list
of that commit (the pending list was empty). It took 41 minutes, 22 of them in
DRC. ``runs/signoff.csv`` is written by that command's ``--record`` option and
holds the figures below.

::

   PASS  lock, design, size, structure, placement, crossings, antenna, grid, equiv
   PASS  bench        13 of 13 items passed
   PASS  parasitics, electrical (19), corners (12), slack (42 of 42), coverage
   PASS  macros, exceptions, constrained (19), clocks (10), sdc (22), routing
   PASS  gatesim      20 of 20 items passed
   PASS  power, lvs (11), rtl (7), ir, mutants, drc
   SIGNOFF PASS bem_carrier: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (layout 2)
     - run 2 (layout 3)
   * - setup slack, slow corner, ``func``
     - +0.506 ns
     - +0.420 ns
   * - hold slack, fast corner (``shift``; ``func`` +0.096 ns)
     - +0.024 ns
     - +0.050 ns
   * - clock latency, slow corner
     - 1.53 ns
     - 1.68 ns
   * - clock skew, port skew
     - 0.090 ns, 0.041 ns
     - 0.119 ns, 0.060 ns
   * - lines and branches covered
     - 99.1%, 98.4%
     - 99.1%, 98.4%
   * - mutants caught (bar 85%), control mutants (bar 70%)
     - 80%
     - 90% (27 of 30), 85%
   * - IR drop, partition alone
     - 0.03%
     - 0.02% (0.24 mV)
   * - DRC violations
     - 0
     - 0

Gate simulation passed in every run, which confirms the fix of commit 9142de4.
The mutant figure rose with the ordering run of commit 4b869c4. Six mutants
still survive and are listed in the README (Open): host-idle and first-flag faults in
the wave fetch, the pair-stage term of its busy output, the lane range and
host-idle terms of the partition's waveform write path, and the mixer reset term
of the lane wake.

Not judged here: the partition's DRC and LVS cover the partition alone, with
the SRAMs as black boxes (the kit's views). The partition's IR drop is fed at
its own TopMetal1 pins; the drop through the top's grid is judged at the top.
