Hand-off views of release 1.2
=============================

``make handoff`` on the layouts of commit bad79bb builds 26 views into
``build/handoff`` with a manifest, in 31 seconds. Beside release 1.1's views it
holds ``darwen_bem_spares.txt``, the list of the 288 spare cells
(``scripts/spare_cells.py``, which fails unless all 288 are there and fixed).

- The ten ``bem_carrier`` views have the digests of release 1.0
  (``make check-views`` against ``signoff/frozen/bem_carrier_1.0_views.txt``:
  all 10 views of the reference, with equal digests). The bad case, a manifest
  with one digest changed, one view dropped and one added, fails.
- ``darwen_bem.lef`` keeps release 1.0's class, size (2,611.68 x 2,672.46 um) and
  all 293 pins with their 584 shapes (``make check-lef``). The bad case moves one
  shape, turns one pin's direction and renames one pin, and fails on all four
  differences; a missing LEF fails too.
- The abstract checks and the port budgets on the top's own slow model pass
  (worst: correction input, +1.479 ns setup; release 1.1: +1.463).

.. code-block:: text

   PASS darwen_bem LEF: class BLOCK, size 2611.68 x 2672.46 um and 293 pins with 584 shapes, as in signoff/frozen/darwen_bem_1.0_lef_pins.txt
   PASS bem_carrier*: all 10 views of the reference, with equal digests
   spare_cells: 288 spare cells, all fixed: 32 sg13g2_a21oi_1, 32 sg13g2_buf_4, 32 sg13g2_inv_2, 32 sg13g2_mux2_1, 32 sg13g2_nand2_1, 32 sg13g2_nor2_1, 32 sg13g2_sdfrbp_1, 32 sg13g2_tiehi, 32 sg13g2_tielo

The mean clock arrival at the top's registers that the port budgets count from is
2.356 ns at slow in the hand-off (``darwen_bem_slow_arrival.txt``; release 1.1:
2.240 ns), 0.12 ns later, since the gated registers sit below their gates' own
tree levels.
