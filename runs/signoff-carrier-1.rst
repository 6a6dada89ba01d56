Sign-off of the partition, first whole run
==========================================

``signoff run signoff/bem_carrier.toml -j 4`` ran on the partition layout 2
(commit 43abf0f's RTL, outline 1,098.72 x 1,316.70 um) and the bench of commit
2b2c326, in 46 minutes. The verdict was SIGNOFF FAIL with 26 checks passed.

::

   PASS  placement, antenna, grid, routing, macros, drc, lvs, ir, parasitics, corners
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv, rtl, structure, crossings, sdc, constrained, exceptions
   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      0 of 18 items passed
         fail synth/test=workload: fails from ones: Assertion failed in
         darwen_bem_tb.dut.u_terminal.a_queue_bound
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record       runs/signoff.csv has no row for bem_carrier

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, func
     - +0.506 ns
   * - hold slack, fast corner
     - +0.024 ns
   * - clock latency, slow corner
     - 1.53 ns
   * - clock skew
     - 0.090 ns
   * - port skew
     - 0.041 ns
   * - lines and branches covered
     - 99.1% and 98.4%
   * - sign-off's utilization (macros counted in)
     - 67.9%
   * - IR drop (partition's own, vectorless sources at its pins)
     - 0.03%
   * - DRC violations
     - 0

Gate simulation failed in every run before any output was judged. From the
all-ones start the terminal unit's queue-bound assertion saw a count of 7 at
the first clock edge, because the synchronously asserted reset reaches those
flops two edges after the port's reset. The assertions in the scheduler,
terminal unit, descriptor queue and wave fetch now also wait for the port's
reset, and the bench drops both resets before the first edge (commit 9142de4).

Six mutants survived (wave fetch host-idle and first flags, a slot frequency
bit, bit 16 of the partition's time, the pair-stage busy term); they are listed
in signoff/pending and need better tests. The record check needs a run with
``--record``, which is made on the final layout.
