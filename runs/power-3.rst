Idle power of the top: release 1.1 against release 1.2
======================================================

The method is that of power-2 and release 1.1's ``make eco-verify``. ``make
power-ratio`` reads each level's routed netlist with its parasitics at the
typical corner, and takes its activity from the bench's idle and workload runs
through ``tests/power_activity_tb.sv``, over the same 5,000 sample cycles.
``POWER_GROUPS=1`` adds the power of every cell by group (``scripts/power_ratio.tcl``,
from commit ecffcfd). Cells are grouped by their names; the gates that synthesis
builds keep no name and count as other logic. All figures are estimates.

Release 1.1 is the ECO layout of commit 253cd6e (``make eco-layout``) with the
activity of its own ``make eco-verify``, read with the grouping of commit
ecffcfd. Release 1.2 is the top layout of commit bad79bb with its own activity.
The partitions are release 1.0's in both, 11.50 mW idle and 147.72 to 147.93 mW
at full load.

.. list-table:: The top's own cells at idle, mW
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
   * - clock tree
     - 4.07
     - 2.58
   * - port registers toward the partitions
     - 4.09
     - 0.93
   * - register block
     - 2.07
     - 0.03
   * - time base
     - 1.87
     - 0.82
   * - bus slave and bridge
     - 0.54
     - 0.54
   * - terminal unit and combiner (their ungated port branches)
     - 0.44
     - 0.44
   * - buffers and repair, other logic
     - 0.79
     - 0.76
   * - scheduler, reset synchronizers, clock gates
     - 0.07
     - 0.07
   * - spare cells
     - none
     - 0.09
   * - top's own cells
     - 13.93
     - 6.26

.. list-table:: Targets
   :header-rows: 1

   * - figure
     - bar
     - release 1.1
     - release 1.2
   * - top's own idle power
     - at most 7.0 mW
     - 13.93 mW
     - 6.26 mW
   * - top's own full-load power
     -
     - 41.62 mW
     - 34.75 mW
   * - whole design, idle
     -
     - 25.43 mW
     - 17.76 mW
   * - whole design, full load
     - at most 189.55 mW
     - 189.55 mW
     - 182.47 mW
   * - idle over full
     - at most 10.0%
     - 13.4%
     - 9.7%

The gates went where the breakdown put the power. The port registers toward
each partition take descriptors and waveform words only with their valid bit,
so a gate for each partition opens for those loads and while a window access
waits for read data. The register block's control registers change only on
writes and its counters only on events and clears, so each has a gate, and the
window request and read data registers share a third. The time base's strobe
pipeline is read only in the three cycles after a strobe. In the first layout
the network time's port register sat behind that gate too, and the gate's
later clock took its hold at the fast corner from 0.083 to 0.047 ns in flat
timing, under release 1.1's 0.060. It went back to the free clock, which costs
about 0.2 mW idle. The clock tree fell with the sinks it no longer clocks at
idle.

What stays on the free branch is the local time and its two leads (96
flip-flops), the partitions' time port (96), the port registers at the die
edge, the bridge and the combiner's DAC registers, about 500 flip-flops in all,
and the tree that reaches them, the gates and the four partitions.

The spare cells' 0.09 mW is more than their leakage: their tied nets take the
tool's default activity where no activity file names them, so the figure reads
high. The full-load power fell as well, because the same registers are idle in
most cycles of the workload run. The ratio therefore improves less than the idle
power does. Its margin to the bar is 0.3 points.

Not measured: glitch power, and power at the slow or fast corner.
