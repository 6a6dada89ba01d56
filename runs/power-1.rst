Idle power: the descriptor queue's clock
========================================

``make power-ratio`` measures standard-cell power at the typical corner on the
routed netlists with their parasitics. Activity comes from the bench's idle and
workload runs over 5,000 sample cycles each, mapped onto the netlist by name
(98% of the partition's flip-flops and 5,491 of the top's 5,574 matched; the
tool propagates the rest). All figures here are estimates.

The first measurement covered only ``u_carrier0`` on partition layout 2 and
gave 6.99 mW idle against 38.11 mW of workload, 18.3%, over the 15% limit.
About 820 flip-flops sat on the partition's ungated branch; the largest group
was the descriptor queue's head slots, about 490 flip-flops and 2.7 mW idle.

Fix (commit c04427e): the queue's head slots, pointers and SRAM controls, and
the 64x64 macro's clock pin, moved behind their own clock gate, open while a
descriptor waits, a push arrives, the SRAM is accessed or the reset is asserted.
A lockstep simulation of the old and new queue over all nine bench runs showed
no difference in any register. The check was also extended to the whole design:
each partition copy with its own activity, plus the top's own cells.

.. list-table::
   :header-rows: 1

   * - level
     - idle / full before (mW)
     - idle / full after (mW)
     - ratio before
     - ratio after
   * - four partitions
     - 27.94 / 163.22
     - 11.67 / 147.08
     - 17.1%
     - 7.9%
   * - top's own cells
     - 13.77 / 41.49
     - 13.77 / 41.49
     - 33.2%
     - 33.2%
   * - whole design
     - 41.71 / 204.71
     - 25.44 / 188.57
     - 20.4%
     - 13.5%

The "after" partition figures come from a trial layout of the partition with
the queue gate (the same flow, in a separate build folder); the top's from top
layout 1. The margin to the limit is 1.5 points. At the top the idle power is
the ungated branch: the clock tree (3.97 mW), the registers (2.06 mW), the time
base (1.87 mW) and the port registers toward the partitions (about 3.8 mW). The
specification gives gates only to the scheduler, terminal unit and combiner,
and those were seen closed in the idle window. The workload run keeps each
lane's gate open only 20 to 25% of the time, so a fuller load would lower the
ratio. Not measured: the final layouts of layout 3, glitch power.
