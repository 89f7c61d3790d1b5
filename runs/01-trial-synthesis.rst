01 Trial synthesis with five bands
==================================

The first full-size synthesis of the RTL with ``NUM_BANDS`` = 5 gave 206,468
cells, 21,835 of them registers, and 2.93 mm2 of cells beside 2.26 mm2 of
SRAM. After the scan swap the cell area was 3.28 mm2, against the 2.15 mm2 that
keeps the die under 7 mm2 at 65% starting utilization.

.. code-block:: text

   206468 cells, 21835 of them registers, area 5186894.0; the clock of 7.82 ns is met with 0.27 ns to spare
   scan_cell_area_um2 3284492
   macro_area_um2 2259752
   die_area_mm2 8.786

The design placed on the 8.79 mm2 outline that this area gives, with clk_smp
missing by 1.98 ns (TNS -68.1 ns over 313 endpoints) and clk_mem met.

Cause: the arithmetic of a band is fixed by the specification. The Farrow
filter (about 1,300 registers and ten Horner multipliers a band) and the
rotator (about 800 registers, the delay-times-ratio product, the CORDIC and
five multipliers) take 0.41 mm2 a band before scan. No RTL change within the
specification recovers the 35% that five bands would need.

Fix: ``NUM_BANDS`` = 3, the lowest value that the requirements accept. It comes
nearest the planned 110,000 placed cells.

.. list-table::
   :header-rows: 1

   * - NUM_BANDS
     - Cells
     - Registers
     - Scan cell area (mm2)
     - Die (mm2)
   * - 5
     - 206,468
     - 21,835
     - 3.284
     - 8.79
   * - 3
     - 123,029
     - 13,109
     - 1.957
     - 5.30

Not run: clock tree, routing and sign-off on the five-band design.
