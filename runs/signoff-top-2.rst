Sign-off of the top level, runs 2 to 5: SIGNOFF PASS
====================================================

Each run was ``signoff run signoff/darwen_bem.toml -j 4 --record`` on both
levels rebuilt from a clean build area, after the partition's own whole run 5
(runs/signoff-carrier-3.rst) on the same partition GDS. With four jobs, run 5 used
at most 9 GB of memory in all (sampled every 30 s) and took 20 minutes. Run 1's
flat DRC had run out of memory only because its GDS held every library cell
twice.

Runs 2 and 3: the partition cell differed from its own GDS
----------------------------------------------------------

::

   FAIL  lvs          11 of 12 items passed, 640 s
           fail gds/macros: 1 macros differ from their own GDS files: bem_carrier

Both runs were stopped once LVS had failed. The stream reads every GDS into
the top's layout and keeps the first copy of a cell name. Two name clashes
changed the partition cell in the top:

- The SRAM files share cell names (``RM_IHPSG13_1P_COLDRV13X8`` and others)
  whose copies differ in the names of their via cells and, for three cells, in
  the outline layer 235/4. The top read its SRAM files ahead of the partition,
  so the partition's 64x64 SRAMs got the top's copies. Commit 3aab5bb reads
  the partition's GDS ahead of the SRAMs.
- Each DEF defines its own vias, and ``VIA_via5_6_2200_2810_2_2_840_840`` of
  the top has a Metal5 enclosure of 1.46 x 2.81 um where the partition's has
  1.46 x 1.46 um. Every partition power via of that name in the top had the
  top's larger enclosure. Commit 4f06157 renames the top's own via when its
  shapes differ from the incoming one, before that GDS is read.

Afterwards the partition cell in the top equals the partition's GDS cell for
cell (244 cells compared, shapes and instances), and the partition's GDS is
unchanged byte for byte.

Run 4 at 4f06157: one DRC marker
--------------------------------

::

   PASS  lvs          12 of 12 items passed, 671 s
   FAIL  drc          3 of 4 items passed, 1005 s
           fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if,
           at least one line is wider than 2.5 um and the parallel run is more
           than 50.0 um is 5.0 um' at (1453.50, 742.62) in darwen_bem
   SIGNOFF FAIL darwen_bem (not signed off): 29 passed; failed: drc

The marker is a 2 um signal wire on TopMetal2, from x 1421.72 to 1485.28 um,
3.23 um below an 8 um supply strap. The router keeps the normal TopMetal2
spacing, since the technology rules that it reads have no wide-line rule.
Commit 88eee12 puts a 5 um obstruction on TopMetal2 along both long sides of
each of the 83 straps before global routing. Timing at the end of the flow
moved by a few picoseconds.

Run 5 at 88eee12: SIGNOFF PASS
------------------------------

::

   PASS  lvs          12 of 12 items passed, 639 s
   PASS  drc          3 of 3 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 1164 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS darwen_bem: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (8faccfa)
     - run 5 (88eee12)
   * - setup slack, slow corner
     - +0.551 ns
     - +0.552 ns
   * - hold slack
     - +0.060 ns
     - +0.068 ns
   * - cell area, top's own
     - 562,936 um2
     - 563,141 um2
   * - power, whole chip from the workload run
     - 50.59 mW
     - 50.59 mW (estimate: zero-delay activity, partitions from their own runs)
   * - DRC markers
     - not finished
     - 0 (862 rules, main and extra decks)
   * - mutants caught, all and control
     - 24 of 30, 16 of 20
     - 29 of 30, 19 of 20

Not judged by these runs: the inside of the partitions and SRAMs in DRC and
LVS (black boxes; the partition passed both in its own run), and the kit's
density rules (sign-off notes that density was not checked, and the flow adds
no metal fill). The two surviving mutants are listed in the README.
