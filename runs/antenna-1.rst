Antennas across the partition edge, strict deck on the merged top GDS
=====================================================================

Sign-off's antenna check reads the router's view, and the kit's own antenna deck
counts any diffusion on a net as protection, even a driver that only a higher
metal reaches. Neither shows a gate inside a partition that the top's wire
reaches before any diode does. ``make antenna-strict`` writes a stricter copy of
the kit's deck into the build folder at every run and runs it on the top's
merged GDS (partitions and SRAMs inside). In that copy a layer's area counts
towards a gate unless a diffusion is joined at or below that layer.

Run
---

``make antenna-strict THREADS=4`` on the layout of commit 2018835 (top GDS with
the partition after its ECO stage), 14 minutes, 3.4 GB, 68,828,565 polygons:

::

   antenna markers: 0 (31 rules)

The run on the layout of 88eee12, before the ECO, also gave 0 markers in 15
minutes.

The partition's abstract carries the router's antenna figures for each pin
(``ANTENNAGATEAREA`` and the partial areas), so the top's router sees the gates
behind the partition inputs and puts no diode at the partition pins
(``route_setup: 144 diodes on port nets, 0 at the partitions' pins``). The
strict deck confirms on the merged layout that these figures, with the 144
diodes at the top's own ports, are enough.

Bad case
--------

``make antenna-strict-bad`` writes ``tests/cases/antenna_driver_above.py`` as GDS:
a 0.065 um2 gate on an 80 um Metal1 wire whose only diffusion is joined through
Via1 and Metal2. The kit's deck passes it (0 markers, it counts the diffusion),
and the strict copy reports it at every layer from Metal1 up:

::

   MARKER Ant.b_Metal1 in antenna_driver_above at (0.50, 0.25): cumulative metal ratio 246.8
   ...
   antenna markers: 7 (31 rules)
   antenna-strict-bad: the bad case fails, as it must

Not checked
-----------

The partition's own GDS was not run alone with the strict deck; its contents
are inside the top's merged GDS, which was. The SRAMs are read as the kit
delivers them.
