Release 1.6: the walk's rate and a correction's tag
===================================================

Two faults in the top's RTL, which both products share, were mended at commit
2a423af, and both tops were laid out again from it. The partitions were not
touched.

The walk took five cycles an entry
----------------------------------

The plan fetch in ``bem_scheduler`` read word 0 of an entry, then word 1, and
waited for word 1 to come back three cycles later before it went back to read
the next entry's word 0 in the cycle after. So every entry took five cycles,
invalid ones too, and a walk of 256 entries at one burst every four samples
fell a cycle an entry behind the specification's rate. With ``walk_rate`` (13
valid entries of 256, each due 160 cycles before its start, against a late
threshold of 72) the old design played 4 bursts and counted 9 late in every
superframe:

.. code-block:: text

   walk of superframe 1: BURST_COUNT 4 and LATE_COUNT 9, expected 13 and 0
   walk lag: 25 cycles at entry 20 of superframe 1 ... above 8 for any other entry

The fetch now reads the next entry's word 0 in the cycle in which the previous
entry's word 1 returns, when that entry is not the last and the queue of
fetched entries has room after this cycle's push and pop. All 13 bursts play,
in both products.

A correction's merge used SF_COUNT at its write
-----------------------------------------------

In ``bem_terminal`` the merge judged a stored change against ``SF_COUNT + 1``
at the time of the read-modify-write, which comes up to 20 cycles after the
take. A second correction taken 1 to 6 cycles before a cut-off was written
after it, found the first change due, and folded it alone: with delay 320,
-640 and +480, the delay clamped to 0 and then became 480 (Di 15 instead of 5).
The same showed at a sample reset, which sets ``SF_COUNT`` to 0. The merge now
judges the stored change against the correction's own tag.

``correction_cutoff`` sweeps the second correction over 1 to 16 cycles before
the cut-off, and over 15 to 20 cycles before a sample reset on two terminals,
one of which clamps the power change at 127. On the old design:

.. code-block:: text

   delay of terminal 0 after -640 and +480, the second 1 cycles before the cut-off: read 480, expected 160
   ... the same for 2 to 6 cycles
   terminal 6 ... T0 high: read 00070236, expected 00070233    (gain 1133 for 1127)

Bench and model
---------------

The model now takes a correction by the same rule and adds nothing from a
pending field whose valid bit is clear. Its bench error for a correction near
the cut-off is gone, since the outcome no longer depends on the write's cycle.
Sign-off allows 12 bench runs, so a run may now name several tests, each after
both resets: ``corrections,correction_cutoff`` and ``plan256,walk_rate``. Each
mend has a sign-off fault that plants the old cause back
(``fault_walk_five_cycles``, ``fault_correction_judged_at_write``).

With release 1.3's RTL as the lockstep's reference, the workload run differed
in 13 reads of terminal 0's T0 high word, in a pending timing field left over
after a fold with both valid bits clear (0x1a5b against 0x025b), and nowhere
else. The reference now has both mends applied (``tests/cases/mends_1_6.patch``),
and every run matches. Without them, the two runs that hold the new tests
differ on the DAC stream (``lockstep-mends-bad``): 758 and 576 DAC mismatches.

The specification now gives the latest cycle for processing an entry. A
wrapper around the bench (``make walk-lag``) matches each terminal read of the
scheduler with the model's walk cycle of the same entry:

.. list-table:: Walk lag, largest in any run, cycles (both products)
   :header-rows: 1

   * - entry
     - bound
     - largest
     - where
   * - first read of a walk
     - 24
     - 8
     - ``plan256,walk_rate``
   * - waited for room in the store
     - 20
     - 1
     - ``collisions``, the only run where the store fills
   * - any other
     - 8
     - 8
     - ``plan256,walk_rate``

The bound of 8 is met with nothing to spare, and the first and store bounds come
from the RTL's pipeline (up to 16 cycles of correction drain, then the fetch and
the frame slot) and are barely exercised by the bench. A scratch run with six
corrections queued before each cut-off reached 16 for a first entry; it was not
kept. The bad case, with the bound at 7, fails as it must.

Layout
------

Both tops ran their own flows from 2a423af at four threads. The partitions'
final DEFs keep release 1.5's digests (5c64b3b2, f1eee240). Sign-off's slack
and electrical groups on the new tops, and flat timing:

.. list-table::
   :header-rows: 1

   * - figure
     - ``darwen_bem`` (release 1.4)
     - ``darwen_bem_one_lane`` (release 1.5)
   * - synthesized cells
     - 23,235 (23,248)
     - 22,690 (22,696)
   * - sign-off setup, hold (top, partition views)
     - +0.085, +0.074 ns (+0.081, +0.073)
     - +0.080, +0.081 ns (+0.074, +0.065)
   * - flat slow setup, platform and kit cell libraries
     - +0.063, +0.051 ns (+0.063, +0.051)
     - +0.064, +0.061 ns (+0.064, +0.061)
   * - flat fast hold, platform and kit cell libraries
     - +0.076, +0.067 ns (+0.071, +0.057)
     - +0.066, +0.037 ns (+0.053, +0.025)
   * - flat skew, local skew at the plan RAM (slow)
     - 0.464, 0.176 ns (0.527, 0.177)
     - 0.264, 0.176 ns (0.298, 0.175)
   * - mean sample-clock arrival at the top's registers (slow)
     - 1.997 ns (2.267)
     - 2.019 ns (2.074)
   * - mutants, all and control
     - 30 of 30, 19 of 20 (the same)
     - 30 of 30, 18 of 20 (the same since db5e8a3)

The strict antenna deck on the merged two-lane top (``make antenna-strict``)
then found one net at its limit, where release 1.4's layout had none:

.. code-block:: text

   MARKER Ant.b_Metal4 in darwen_bem at (1369.39, 698.15): cumulative metal ratio 200.0
   ... the same on Metal5, TopMetal1 and TopMetal2, at two shapes: 8 markers

The marked gate is the input of ``output216``, the buffer of an output port,
on ``net3228`` from ``rebuffer3227``. Its Metal4 ratio is 178 and the deck
counts no diode there, since the strict copy takes only a diffusion above
0.16 um2 as one and the small driver's is not. The router's own check passes
it. A new stage of the two-lane top, ``diodes``, puts a diode beside each gate
of the listed nets with every other cell held, and routes those nets again: 1
diode, 0 router violations, 0 antenna nets, setup slack +0.088 ns before and
after. The first try named the wrong net (the terminal RAM's ``A_DOUT[16]`` to
``rebuffer9984``, the cell beside the marker), and the deck still showed the
same 8 markers. With ``net3228`` listed, the sign-off slack is unchanged
(+0.085 and +0.074 ns) and the final netlist is proved equal to the RTL
again.

The surviving control mutants are release 1.5's: 102 ('~fetch_done' stuck at 1
in the fetch's first read, which no port shows and only the release tests
catch) in both, and 105 at one lane. The mean clock arrival moved with the new
trees, which the integration notes give.
