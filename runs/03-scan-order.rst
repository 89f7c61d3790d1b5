03 First global route: scan chains across the band rows
========================================================

The first run past placement built the clock trees (SRAM clock pins held apart,
clusters of eight, skew bound 0.3 ns), repaired setup and hold after the tree
and stopped in global routing with the die full of overflow. The run was made
in a scratch copy of the placed design of run 02.

.. code-block:: text

   [INFO GRT-9038] Overflow: 310916 tracks on 99103 gcell edges, 68389 edges short of tracks.
   Metal4          792935        731570           92.26%             0 / 16 / 133636
   TopMetal1          84314        115661          137.18%             0 /  4 / 65741
   [WARNING GRT-1285] 8445 nets must cross the edge of the area from (0.0, 698.4) to (2575.7, 1368.0) um,
   but at these settings the router counts 3458 tracks across it

Over a SRAM row only TopMetal1 runs upright, so a net between two band rows
must pass the west zone, the two 60 um channels or the east edge. Counting the
nets whose pins lie on both sides of a SRAM row showed about 1,700 such nets
for each band, though fewer than 2,500 of a band's 39,000 cells sat outside its
row. Most were the scan chains: the Q pin of a register near the top of one row
drove the SCD pin of a register in another row at almost the same x.

Cause: the stitch script sorts the registers of a chain by strip, then by
position along the strip, with two stable sorts. They were applied in the wrong
order, so the position along the strip became the major key and each chain
zigzagged up and down the whole die. The hold and slew repairs then buffered
those long scan nets, which added the repair-named nets to the count.

Fix: ``flow/scan_stitch.tcl`` sorts by position first and by strip last. The
chains now run along 40 um strips and only step between neighbouring strips.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 03)
     - After (run 04)
   * - Global route overflow (tracks)
     - 310,916
     - 0
   * - Metal4 usage
     - 92.3%
     - 30.8%
   * - TopMetal1 usage
     - 137.2%
     - 12.0%
   * - Global route wire length
     - 18.70 m
     - 8.19 m

Not checked: detailed routing and everything after it. The placed design of
run 02, and the scan chain report in its record, have the faulty chain order.
