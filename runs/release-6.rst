Release 1.6: sign-off
=====================

Working copy
------------

Every level was built on a new machine from the committed files, the
partitions from 2a423af with release 1.5's final digests (5c64b3b2,
f1eee240). The whole sign-off ran one level at a time with ``--record``:

.. code-block:: text

   SIGNOFF PASS bem_carrier: 31 passed; not applicable: rebuilt, levels, record      (23 min, -j 8)
   SIGNOFF PASS darwen_bem: 32 passed; not applicable: rebuilt, record               (56 min, -j 4)

The top's run was on its layout before the antenna diode, and its faults check
caught both new faults (19 of 19). Its figures were recorded: setup +0.085 ns,
hold +0.074 ns, 47.40 mW, 23,228 synthesized cells, wire length 2.31 m, which
moved 3% from release 1.4's layout. The derivative's top was recorded by a run
of its figure checks only (``--only bench,size,placement,routing,slack,
constrained,exceptions --record``): its wire length moved 5%. Its power was
left at release 1.5's record, because the top's power reads the partition's
own sign-off, which that build did not yet have. A first such run with the
power check wrote 15.1 mW, the top's own cells alone, and was not kept.
