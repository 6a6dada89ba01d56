Synthesis of both levels
========================

Both levels were synthesized from commit 5c630a3 (RTL with the narrowed lane
arithmetic, ``LANES`` = 2) with ``make synth-bem_carrier synth-darwen_bem
THREADS=3``. Synthesis runs at the slow corner (``slow_1p08V_125C``) with the
technology LEF, keeps every register under its RTL name, and treats
``bem_carrier`` as a black box at the top. Each level took under 15 seconds.
The tools and their settings are described in ``tools/README.rst``.

Cell counts and timing
----------------------

Standard cells are counted without the SRAMs and without the four partition
boxes at the top. Area includes the SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - buffers
     - without buffers
     - registers
     - cell area (um2)
     - area with SRAMs (um2)
   * - ``bem_carrier`` (one copy)
     - 33,430
     - 895
     - 32,535
     - 4,233
     - 479,927
     - 849,296
   * - ``darwen_bem`` (own cells)
     - 22,918
     - 1,430
     - 21,488
     - 5,574
     - 431,634
     - 697,715
   * - whole design (top and four partitions)
     - 156,638
     - 5,010
     - 151,628
     - 22,506
     - 2,351,341
     - 4,094,897

Against the plan of about 124,000 cells the design is 26% over with buffers
and 22% over without. Both levels stay well inside their size limits (52,000
and 40,000 cells). The plan counted 26,000 cells for a partition, but each lane
costs about 16,600 cells here, not 13,000.

Synthesis judges its own netlist by an estimate of the layout (wires, clock
tree and port buffers), and by that the sample clock of 7.843 ns is met at both
levels with 0.09 ns to spare (the tool's lines are kept in
``tools/logs/synthesis-1.txt``).

The timing report, with ideal clocks and wires by fan-out alone before any
repair, is more pessimistic:

.. list-table::
   :header-rows: 1

   * - level
     - worst slack (ns)
     - total negative slack (ns)
     - worst path
   * - ``bem_carrier``
     - -1.293
     - -121.0
     - mixer product, ``sine_minus_cosine`` to ``k2[26]`` in lane 1
   * - ``darwen_bem``
     - -0.518
     - -34.5
     - scheduler start time, ``x_release`` to ``y_start[30]``

The partition's worst paths are the mixer's three products. Should layout not
close them, the specification keeps spare latency for a second multiplier stage
(*Darwen-BEM specification*, section Latency). The top's worst path is the
scheduler's start arithmetic.

Equivalence
-----------

Each netlist was proved equal to its RTL with ``make eq-bem_carrier
eq-darwen_bem``, with ``scan_en`` held at 0 and the SRAMs and partition boxes
compared at their pins (5 boxes in the partition, 7 at the top). Both proofs
ended equivalent; the verdict lines are in ``tools/logs/synthesis-1.txt``.

Lanes per carrier
-----------------

The same scripts were run on copies of the RTL with ``LANES`` set to 1 and 3
in ``bem_pkg``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - partition cells
     - top cells
     - whole design
     - without buffers
     - against 124,000
   * - 1
     - 16,849
     - 22,343
     - 89,739
     - 86,517
     - -34,261
   * - 2
     - 33,430
     - 22,918
     - 156,638
     - 151,628
     - +32,638
   * - 3
     - 49,918
     - 23,521
     - 223,193
     - 216,100
     - +99,193

``LANES`` = 2 stays. One lane would land about as far below the plan as two
lanes are above it (and further below once buffers are left out), and it would
halve the concurrent bursts to four, short of the goal of eight. Three lanes
would be 99,000 cells over.

Not checked
-----------

Hold is not timed in synthesis, and all slack here is before placement. The top
was synthesized without a timing view of the partition, so paths into and out
of the boxes use the tool's guesses (outputs at 0.4 and inputs due at 0.6 of
the period). The equivalence proofs pair registers by function, not one to one by name.
Both runs warned that the reset bypass multiplexer in front of the reset
synchronizers was built from gates, which can glitch when ``test_mode`` and the
reset change together. The bypass is now one kit multiplexer cell in the
wrapper (commit 43abf0f).
