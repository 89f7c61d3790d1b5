12 Abstract with pin access, shift-mode models and an integration trial
=======================================================================

Release 1.0 handed over an abstract that blocked Metal1 to TopMetal1 over the
whole outline, pins and supply straps included, and Liberty models of the
functional mode only. Neither had been read by a chip-level flow. This run
rebuilds the views from the routed database of run 08, which is unchanged, and
adds three checks: the abstract against the routed GDS, the models of both
modes against the flat timing, and a chip-level trial that reads only the
views. All figures below are from ``make handoff`` and the checks on commit
``3d8c561``, 8 threads.

Abstract
--------

The abstract's writer keeps the layout tool's pin section and replaces its
obstructions with the outline less a cut-out round every pin and strap. The
clearance comes from the technology LEF: the layer's spacing for an obstruction
as wide as the outline and a parallel run of the pin's length, plus any
overhang of the landing shape past the pin.

.. list-table::
   :header-rows: 1

   * - Layer
     - Clearance (um)
     - Cut-outs
     - Obstruction rectangles
   * - Metal2
     - 0.21
     - 375
     - 378
   * - Metal3
     - 0.21
     - 215
     - 218
   * - TopMetal1
     - 1.64 (TopVia2 pad of 1.9 um inside the 2.2 um strap)
     - 73
     - 127
   * - Metal1, Metal4, Metal5
     - none
     - 0
     - 1 each

``make check-abstract`` reads the abstract and the routed GDS, all cells
included, and passed in 14 s. The datatype 29 shapes on Metal1 to Metal3 are
resistor markers that the kit's layer map does not list, and the check names
them and leaves them out.

.. code-block:: text

   Metal1     shapes   8295919  pins    0  obstruction rectangles    1  uncovered    0  failures 0
   Metal2     shapes   7733063  pins  375  obstruction rectangles  378  uncovered  375  failures 0
   Metal3     shapes   3576420  pins  215  obstruction rectangles  218  uncovered  215  failures 0
   Metal4     shapes    284269  pins    0  obstruction rectangles    1  uncovered    0  failures 0
   Metal5     shapes    112864  pins    0  obstruction rectangles    1  uncovered    0  failures 0
   TopMetal1  shapes     16394  pins   73  obstruction rectangles  127  uncovered   73  failures 0
   PASS abstract check, 0 failures, 14 s

The only uncovered metal is the pins themselves and the short stubs of their
own nets inside the cut-outs, so no layout fault was found. The planted fault
opens a 2 um hole in the Metal3 obstruction over a wire of net ``_0001_``, and
the check refuses it:

.. code-block:: text

   FAIL Metal3 at 679.400 1090.220 681.400 1090.420 exposed, connected to no pin

Liberty models
--------------

Each mode now has a model at slow, typical and fast, named
``dre_MODE_CORNER.lib``. The functional models differ from release 1.0's only
in their library name. ``check-views`` compares each interface of each mode
with the flat timing at the slow and fast corners, each scan chain and each of
``scan_en``'s clocks as an interface of its own.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Interfaces
     - Largest difference, model less flat (ns)
     - Planted fault
   * - func, slow
     - 9
     - -0.0445, pass-through input setup
     -
   * - func, fast
     - 9
     - -0.0302, pass-through input setup
     - 8 checks fail, up to 0.128 ns
   * - shift, slow
     - 44
     - -0.0445, pass-through input setup
     -
   * - shift, fast
     - 44
     - -0.0302, pass-through input setup
     - 46 checks fail, up to 0.222 ns

The tolerance stays at 0.050 ns. The largest difference is release 1.0's, from
the pin wire's capacitance that the model lumps onto the driver. The scan
chains agree within 0.015 ns and ``scan_en`` within 0.014 ns. The trajectory
output has no clocked path in shift mode, because ``traj_ready`` follows
``rst_smp_n`` through no register there, so both sides read none. That arc was
not compared with the flat timing, since the check moves every budget to the
neighbours' clock edge, which a path bounded by ``set_max_delay
-ignore_clock_latency`` does not use.

Integration trial
-----------------

``make check-trial`` builds a top that holds the block at a 10.08 um margin
from the kit's LEF, the abstract and the models, routes every pin to a die pin,
builds the TopMetal2 feed straps of the integration notes, and times the top in
both modes. The release 1.0 abstract is its planted fault. The router and the
grid generator accepted that abstract without a message: no pin-access error
(DRT-0073 was not seen), 590 of 590 nets routed with no violation, and 1,794
vias placed into the TopMetal1 obstruction. The trial's own checks refused it:

.. code-block:: text

   FAIL obstructions: 590 nets have wire within spacing of the block's obstructions
   FAIL straps: 73 of 73 TopMetal1 straps unfed
   FAIL obstructions: 1794 TopVia2 cuts land within spacing of the block's TopMetal1 obstruction
   trial FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 abstract
     - New abstract
   * - Pin-access errors, router violations
     - 0, 0
     - 0, 0
   * - Nets routed
     - 590 of 590
     - 590 of 590, 5,947 um of wire
   * - Nets within spacing of an obstruction
     - 590
     - 0
   * - Straps fed
     - 0 of 73
     - 73 of 73, 1,794 vias
   * - Verdict
     - FAIL
     - PASS

With the new abstract every interface is timed, and no slack is negative. The
wire across the margin costs 6 ps of setup on the trajectory output against the
model alone, and adds 3 ps to the pass-through input's hold.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, slow
     - +0.855, trajectory output
     - +0.255, pass-through input
   * - func, fast
     - +2.607, trajectory output
     - +0.050, playback input
   * - shift, slow
     - +14.884, ``scan_en`` on clk_smp
     - +0.255, pass-through input
   * - shift, fast
     - +20.501, ``scan_en`` on clk_smp
     - +0.050, playback input

The whole trial, layout, reports, extraction and four timing sessions, took
3.2 s. The ``scan_out`` pins are the only unconstrained ends in functional mode,
where the model holds them at 0, and the trial requires exactly that list.

Not run or not shown
--------------------

- The pin-access error that the open router is reported to give on a covered
  pin did not occur with the routers on this machine, so the trial relies on
  its own spacing check for that fault.
- No chip-level DRC or LVS of a merged GDS was run. The trial writes no GDS.
- Pins were reached only by straight wires from the facing die edge. A via
  onto a pin from above is not possible with this abstract, and was not tried.
- The typical corner is not timed in the trial, and the chip's clock tree is
  ideal at each die pin.
