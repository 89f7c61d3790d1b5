15 Revision B: ECO 1 in the sources, spare cells, a full-layer build
=====================================================================

Revision B is the first full-layer build since release 1.0. Its RTL is
release 1.1's with ECO 1's saturating counts folded in (``runs/rtl-proof.rst``),
and its layout adds 101 spare-cell groups (plan, section Spare cells). The
outline, macro places, pins, clocks, modes and constraints are release 1.2's.
The layout was built at 8 threads in the working tree, and the clean checkout
of run 16 rebuilt it to the same DEF, database and GDS layers.

Three things failed on the way.

- **The pins moved.** The first build's abstract had 2,804 lines of geometry
  that differed from release 1.2's, with ``clk_smp`` and others a few microns
  away. The pin placer assigns pins inside each edge region from the netlist's
  connections, so the new logic and the spares moved them. The pins are now
  placed from the committed abstract itself, each on its own layer, at its own
  place and size, and the rebuilt abstract's size, pins, obstructions and
  supply straps then equalled release 1.2's line for line.
- **The abstract's antenna figures changed.** They are the metal, cut and gate
  areas that the block's own wiring connects to each pin, so every full-layer
  build has its own: 11,800 lines of the abstract differ from release 1.2's,
  all of them ``ANTENNA`` lines. No placement of the pins can hold them, so the
  committed abstract now carries revision B's figures, and sign-off's rebuilt
  check holds later builds to it byte for byte.
- **The spares left holes.** The first grid took a row span only within a
  quarter pitch of each grid point. That put 115 groups where 100 were wanted,
  and once the pitch was grown to fit 100, the spare report found no group
  below band 2's SRAMs or in the west zone: a site at the south-west corner was
  553 um from the nearest group. Each grid point now takes the nearest free
  span at any distance, unless a group already stands within half a pitch, so
  points over a macro move to the zones and strips beside it. The farthest site
  is now 343.6 um away, at the bottom of the second channel, where only repair
  buffers stand.

.. code-block:: text

   [INFO FLW-0909] 590 pins placed at their frozen places
   [INFO FLW-0953] 101 spare groups of 199.6 um2 at a pitch of 222.4 um: 20158 um2 against a budget of 20008 um2
   [INFO FLW-0961] 91 spare flip-flops on clk_smp, which has 11797 registers
   [INFO FLW-0961] 5 spare flip-flops on clk_mem, which has 696 registers
   [INFO FLW-0961] 5 spare flip-flops on clk_ring, which has 589 registers
   [INFO FLW-0944] 101 spare flip-flops kept from repair
   [INFO CTS-0901]  Latency 1854.2 - 1964.5 ps, skew 110.3 ps, largest slew at a register 100.9 ps, wire 270949 um
   manhattan    343.6 um  at (1729.7, 20.8), nearest group 8
   spares       20158.0 um2  0.980 of the budget, 0.97 % of the standard cells
   PASS placed_utilization: 0.670 of the core with spares, 2.031 mm2 of cells and 1.356 mm2 of SRAM;
        spares 0.0040 of the core (1616 cells, 0.0202 mm2), 0.666 without them

The flow's own timing of the routed layout, with its extracted parasitics,
closed in both modes at every corner. The tree builder, repair and the router
left every spare where it was inserted, of its own master and with open
outputs, and every spare flip-flop is on a chain of its own clock (spare
report, 15 checks passed). Global routing ended with one Metal4 edge over its
adjusted capacity by one track, with free tracks left, and the router with no
violation.

.. list-table::
   :header-rows: 1

   * - Figure (flow, routed)
     - Release 1.2 (run 14)
     - Revision B
   * - Setup, func, slow, clk_smp
     - +0.784 ns (sign-off)
     - +0.927 ns
   * - Hold, func and shift, fast
     - +0.051 ns (sign-off)
     - +0.055 ns (clk_mem)
   * - Register tree, clk_smp, slow
     - 1.81 to 1.89 ns
     - 1.85 to 1.96 ns
   * - Spare groups, area
     - none
     - 101, 20,158 um2
   * - Utilization of the core, routed (cells and SRAMs)
     - 0.678, 2.071 mm2 of cells
     - 0.679, 2.077 mm2 of cells; 0.675 without the spares
   * - Farthest site from a group
     - none
     - 343.6 um (Manhattan)
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Flow time, synthesis to GDS
     - about 8 min
     - about 7 min

Not checked here: sign-off's figures, which run 16 gives from the clean
checkout, and the antenna ratio of a real metal-only fix, which the first such
fix will show.
