Skew schedule
=============

Every clock of ``dre`` reaches its registers through a balanced tree, and every
SRAM clock pin is clocked early on purpose. Port B of each SRAM reads on
clk_smp, and its access time takes most of the clk_smp period, so ``B_CLK``
leads the registers to give the read data its time. Port A writes on clk_mem,
and its data inputs ask for a long hold, so ``A_CLK`` leads the registers that
launch that data. These leads are the only intended offsets. Everything else
is held to the common limits on insertion delay and skew.

Leads are measured against the mean register arrival of the pin's own clock.
An arrival is taken midway between the early and the late edge, as the port
budgets take it, and the SRAM pins and clock gates are not counted as
registers. A positive lead means that the SRAM pin is clocked before the mean
register.

Targets
-------

The slow corner sets the targets.

- ``B_CLK`` leads by 1.0 ns. The read access is 6.56 to 6.86 ns at the slow
  corner, 7.2 ns with the 5% late derate. Without a lead, the read data would
  reach the aligner's capture registers after the clk_smp period of 7.82 ns
  less its 0.23 ns uncertainty. The lead gives the read path about 1.0 ns of
  margin (1.10 ns in run 08) and takes it from the address and enable paths
  into port B, which start at registers beside the macro and kept 4.26 ns.
- ``A_CLK`` leads by 0.9 ns. ``A_DIN``, ``A_ADDR`` and the enables of port A
  ask for up to 1.38 ns of hold at the slow corner and 0.64 ns at the fast one.
  The lead covers most of this, so that few hold cells are needed, and the
  writes keep 5.95 ns of setup in the 10 ns clk_mem period (run 08).

The SRAM trees scale with the register trees from corner to corner, so the
typical and fast targets are the leads that the first routed tree gave at
those corners (run 04), rounded to 0.05 ns. At the fast corner ``A_CLK`` leads
by 0.40 ns only. The write hold there is 0.36 ns at the routed slews (0.64 ns
at the slowest slews of the Liberty table), so the write ports met hold in
run 08 with 0.17 ns to spare.

.. csv-table:: Limits
   :header: Name, Limit (ns), Applies to

   insertion, 3.0, latest register arrival of each clock at each corner
   skew, 0.6, spread of the register arrivals of each clock at each corner
   offset, 0.15, routed lead of each SRAM clock pin against its target

.. csv-table:: Scheduled leads over the mean register arrival (ns)
   :header: Pin, Clock, Serves, Slow, Typical, Fast

   gen_band[0].band_unit.gen_bank[0].memory.memory/B_CLK, clk_smp, read data into the aligner, 1.00, 0.65, 0.45
   gen_band[0].band_unit.gen_bank[1].memory.memory/B_CLK, clk_smp, read data into the aligner, 1.00, 0.65, 0.45
   gen_band[0].band_unit.gen_bank[2].memory.memory/B_CLK, clk_smp, read data into the aligner, 1.00, 0.65, 0.45
   gen_band[1].band_unit.gen_bank[0].memory.memory/B_CLK, clk_smp, read data into the aligner, 1.00, 0.65, 0.45
   gen_band[1].band_unit.gen_bank[1].memory.memory/B_CLK, clk_smp, read data into the aligner, 1.00, 0.65, 0.45
   gen_band[1].band_unit.gen_bank[2].memory.memory/B_CLK, clk_smp, read data into the aligner, 1.00, 0.65, 0.45
   gen_band[2].band_unit.gen_bank[0].memory.memory/B_CLK, clk_smp, read data into the aligner, 1.00, 0.65, 0.45
   gen_band[2].band_unit.gen_bank[1].memory.memory/B_CLK, clk_smp, read data into the aligner, 1.00, 0.65, 0.45
   gen_band[2].band_unit.gen_bank[2].memory.memory/B_CLK, clk_smp, read data into the aligner, 1.00, 0.65, 0.45
   gen_band[0].band_unit.gen_bank[0].memory.memory/A_CLK, clk_mem, write hold from the writer, 0.90, 0.55, 0.40
   gen_band[0].band_unit.gen_bank[1].memory.memory/A_CLK, clk_mem, write hold from the writer, 0.90, 0.55, 0.40
   gen_band[0].band_unit.gen_bank[2].memory.memory/A_CLK, clk_mem, write hold from the writer, 0.90, 0.55, 0.40
   gen_band[1].band_unit.gen_bank[0].memory.memory/A_CLK, clk_mem, write hold from the writer, 0.90, 0.55, 0.40
   gen_band[1].band_unit.gen_bank[1].memory.memory/A_CLK, clk_mem, write hold from the writer, 0.90, 0.55, 0.40
   gen_band[1].band_unit.gen_bank[2].memory.memory/A_CLK, clk_mem, write hold from the writer, 0.90, 0.55, 0.40
   gen_band[2].band_unit.gen_bank[0].memory.memory/A_CLK, clk_mem, write hold from the writer, 0.90, 0.55, 0.40
   gen_band[2].band_unit.gen_bank[1].memory.memory/A_CLK, clk_mem, write hold from the writer, 0.90, 0.55, 0.40
   gen_band[2].band_unit.gen_bank[2].memory.memory/A_CLK, clk_mem, write hold from the writer, 0.90, 0.55, 0.40

Trees
-----

The tree builder makes the register trees of clk_smp, clk_mem and clk_ring with
the SRAM clock pins taken off their nets, in clusters of at most eight sinks
(the kit's fanout limit) and with its skew bound to 0.3 ns. Each SRAM pin is
then hung on a small tree of its own, one for the nine ``B_CLK`` pins and one
for the nine ``A_CLK`` pins, fed from the clock port through a root buffer
beside the register tree's root. The SRAM trees are built by the same tool and
are balanced to within about 10 ps when built and 50 ps once routed.

Their natural lead is short of the target (0.82 ns for ``B_CLK`` and 0.13 ns
for ``A_CLK`` in run 08), so buffers are put at the root of the register tree
until the lead at the slow corner is within half a buffer's delay (about 65 ps)
of its target. A buffer at the root of the SRAM tree would move the lead the
other way. The settings are ``SRAM_READ_CLOCK_LEAD`` and
``SRAM_WRITE_CLOCK_LEAD`` in the flow configuration, and the steps are in
``flow/sram_clock_detach.tcl`` and ``flow/sram_clock_taps.tcl``.

The added root buffers raise the insertion delay at the slow corner by about
0.13 ns on clk_smp and 0.75 ns on clk_mem (run 08), which the 3.0 ns limit
allows. Port budgets count from the mean register arrival, so they follow the
tree and are not moved by the lead.

Checking
--------

``make check-skew`` reads the routed DEF and the flow's extracted parasitics at
the slow, typical and fast corners and writes ``reports/skew.rpt``. It reports
for each clock the insertion delay and skew of its registers, and for each pin
above its lead against the target, and it fails if any figure is outside the
limits above. ``make check-skew-fault`` moves one target by 0.6 ns in a copy of
this table and must see the check fail.

The check uses the flow's own extraction, which has one set of wire values for
all corners. Sign-off scales the wire capacitance by 1.12 at the slow corner
and by 0.88 at the fast one, which this check does not repeat, and it does not
judge the leads itself.

``make check-skew-corners`` repeats the check with the hand-off parasitics of
each sign-off corner, maximum RC at the slow corner and minimum RC at the fast
one. Each corner is timed in a session of its own, as sign-off times it, and
every clock net must be annotated. Under each pin that misses, the report
lists its tree from the clock port down with the arrival at every stage.
``make check-skew-corners-fault`` moves the fast target of the first ``A_CLK``
to 1.00 ns and must see the fast session fail.

Every lead is within 0.15 ns of its target at every corner with these
parasitics (run 10). The largest error is +0.107 ns, on ``A_CLK`` of band 2,
bank 0 at the slow corner. The sign-off command's own parasitics of the same
layout give every lead within 0.013 ns of these figures.

.. csv-table:: Leads with the hand-off parasitics of each sign-off corner, run 10 (ns)
   :header: Band, Bank, Pin, Slow, Error, Typical, Error, Fast, Error

   0, 0, B_CLK, 0.990, -0.010, 0.620, -0.030, 0.411, -0.039
   0, 1, B_CLK, 0.975, -0.025, 0.616, -0.034, 0.408, -0.042
   0, 2, B_CLK, 0.976, -0.024, 0.617, -0.033, 0.408, -0.042
   1, 0, B_CLK, 1.010, +0.010, 0.636, -0.014, 0.419, -0.031
   1, 1, B_CLK, 1.005, +0.005, 0.632, -0.018, 0.417, -0.033
   1, 2, B_CLK, 0.998, -0.002, 0.626, -0.024, 0.415, -0.035
   2, 0, B_CLK, 1.020, +0.020, 0.641, -0.009, 0.422, -0.028
   2, 1, B_CLK, 1.013, +0.013, 0.636, -0.014, 0.419, -0.031
   2, 2, B_CLK, 1.010, +0.010, 0.633, -0.017, 0.419, -0.031
   0, 0, A_CLK, 0.974, +0.074, 0.605, +0.055, 0.414, +0.014
   0, 1, A_CLK, 0.949, +0.049, 0.596, +0.046, 0.409, +0.009
   0, 2, A_CLK, 0.949, +0.049, 0.596, +0.046, 0.409, +0.009
   1, 0, A_CLK, 1.002, +0.102, 0.628, +0.078, 0.428, +0.028
   1, 1, A_CLK, 0.997, +0.097, 0.624, +0.074, 0.426, +0.026
   1, 2, A_CLK, 0.973, +0.073, 0.608, +0.058, 0.417, +0.017
   2, 0, A_CLK, 1.007, +0.107, 0.631, +0.081, 0.429, +0.029
   2, 1, A_CLK, 1.000, +0.100, 0.626, +0.076, 0.426, +0.026
   2, 2, A_CLK, 0.989, +0.089, 0.617, +0.067, 0.422, +0.022

Speed grade 140
---------------

Revision C serves both grades with one layout, so it has one tree and one
schedule. A bank may read on two consecutive clk_smp edges, and the macro
gives one data access per cycle and no shorter cycle. Its derated read access
must therefore fit in the period whatever the lead, since a lead moves the
capture edge but not the macro's own cycle. The lead then gives the read path
its margin, as at 127.875 MHz.

Run 22 timed release 2.1's routed layout at both periods with the hand-off
parasitics and the 5% derates. The kit's slow Liberty gives ``B_CLK`` to
``B_DOUT`` 6.446 to 6.864 ns over its table. On the routed read paths (``B_CLK``
slews up to 0.21 ns, ``B_DOUT`` loads up to 13 fF) the access is at most 6.640
ns, or 6.973 ns derated, which fits 6.982 ns by 9 ps. The table's slowest entry
(0.60 ns of clock slew and 64 fF) would not fit, so revision C must keep the
``B_CLK`` slews and the ``B_DOUT`` loads no larger than release 2.1's, with each
capture register beside its macro's data pins.

.. list-table:: Read path at the slow corner, release 2.1's layout (run 22)
   :header-rows: 1

   * - Figure
     - 127.875 MHz (7.820 ns)
     - 143.22 MHz (6.982 ns)
   * - Period less the derated access of the timed paths
     - 0.847 ns
     - 0.009 ns
   * - Period less Liberty's slowest access, derated (7.208 ns)
     - 0.612 ns
     - -0.226 ns
   * - Read WNS with release 2.1's ``B_CLK`` lead (1.055 ns)
     - +1.157 ns
     - +0.319 ns
   * - ``B_CLK`` lead for about 0.5 ns of read margin
     - 1.00 ns (the target above)
     - 1.25 ns
   * - clk_smp insertion delay (limit 3.0 ns)
     - 2.167 ns
     - about 2.36 ns
   * - Port B address and enable WNS
     - +3.687 ns
     - about +2.65 ns
   * - Read data hold at the fast corner
     - +1.730 ns
     - about +1.65 ns

The extra lead at 6.982 ns is (0.5 - 0.319) / 0.95 = 0.19 ns, since the capture
registers' clock is derated early. It is made as now, with root buffers on the
register tree, so the insertion delay and the address paths move by the same
amount and the fast corner by about 0.42 times it. The last four rows of the
6.982 ns column are estimates on release 2.1's tree, not timed. The scheduled
leads above stay release 2.1's until revision C's first tree is measured. The
``B_CLK`` target at the slow corner then becomes 1.25 ns, and the typical and
fast targets are taken from that tree.
