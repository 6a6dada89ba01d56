The testbench at one lane
=========================

The benches run both products from the same files. The derivative's design
files give the define ``BEM_ONE_LANE`` to the RTL and to the bench, and the
bench reads ``LANES`` from the package where the lane count enters. At two lanes
every run prints what it printed before, line for line against a baseline taken
before the change, besides the new lane-busy figures. The two-lane carrier
bench's output equals that of the previous commit's bench.

Changes
-------

.. list-table::
   :header-rows: 1

   * - file
     - change
     - why
   * - ``tb/darwen_bem_tb.sv``
     - instantiates ``darwen_bem_one_lane`` under ``BEM_ONE_LANE``
     - the derivative's cell name
   * - ``tb/darwen_bem_tests.svh``, workload
     - at one lane, a plan of its own (section Full load of the one-lane
       derivative of the specification); busy-fraction figures at both lane
       counts; at one lane, checks that no burst is lost and that each lane is
       busy at least 239 per mille; the concurrency check takes
       ``CARRIERS * LANES`` and the lane-1 window reads ``LANES - 1``
     - release 1.4's plan would lose its lane-1 bursts to collisions; both
       expressions equal release 1.4's at two lanes
   * - ``tb/darwen_bem_tests.svh``, backtoback, collisions, slip, ordering,
       plan256, reset_fabric
     - at one lane, the bursts that release 1.4 plays on lane 1 are expected to
       collide (backtoback 12 collisions, with three added entries on carrier
       3, one a cycle short of the lane-busy gap and one at it; collisions 16
       collisions, 1 late, 9 bursts; slip collides in superframes 2 and 4;
       ordering 5 collisions and 29 bursts, the second of two equal starts
       colliding; plan256 7 bursts, 4 collisions); reset_fabric reads lane
       ``LANES - 1``
     - the one-lane outcomes, from the model
   * - ``model/bem_model_pkg.sv``
     - the warning that a contention entry meets no free lane only where
       ``LANES`` is above 1
     - at one lane that case is the normal collision, counted once
   * - ``tests/carrier_tb.sv``
     - the instance name under ``BEM_ONE_LANE``; one traffic read of lane 1
       reads lane ``LANES - 1``; the lane activity tables have two dynamic
       dimensions
     - the simulator that sign-off uses loses accesses by a variable index into
       a fixed dimension of size 1 that holds dynamic arrays
   * - ``tests/scan_shift_tb.sv``, ``tests/reset_x_tb.sv``, ``tests/release_tb.sv``
     - the cell names under ``BEM_ONE_LANE``; at one lane the partition's lane
       sums are 16 bits and ``lane_active`` 1 bit; the release tests' probes of
       lane 1's gate only at two lanes
     - the derivative's ports
   * - ``tests/lane_tb.sv``
     - prints the fetch latency as a figure
     - it is internal, and the top bench may not reach inside the design

Runs
----

``signoff run --only design,bench`` passed at all four levels, each with its own
``--out`` (12 runs of the top bench in 8 to 10 s of simulation). The carrier
bench's runs (traffic with seeds 1 and 2, lane_range) passed at both lane
counts. At one lane, ``make lockstep``, ``reset-x``, ``release-tests``,
``lane-latency``, ``carrier-bench-bad``, the scan shift through all 20 chains
and both power runs passed with ``PRODUCT=one_lane``. The workload's two new
checks fail on their faults (``make workload-bad PRODUCT=one_lane``).

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - figure
     - one lane
     - two lanes
   * - samples per 1,000 cycles
     - 1,000
     - 1,000
   * - peak concurrent bursts
     - 4
     - 8
   * - start latency, every burst
     - 24
     - 24
   * - fetch latency (lane bench)
     - 3
     - 3
   * - lane 0 busy, carriers 0 to 3 (per mille)
     - 646, 622, 598, 574
     - 195, 210, 225, 239

Not exercised: a descriptor for a lane that does not exist reaching a
partition, which the scheduler never sends, and the descriptor queue's
late-head discard (``bem_desc_queue.sv`` lines 304 to 306), uncovered at both
lane counts.
