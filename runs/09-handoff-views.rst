09 Hand-off views, and the Liberty model against the layout
============================================================

The views are built from the routed database of run 08, which the sign-off
passed, by ``make handoff``. The target copies the GDS, the database and the
DEF, and writes the LEF abstract, a Liberty model at each of the slow, typical
and fast corners, the netlist with and without supplies, the SPEF of each
corner and a stand-alone SDC for each mode. The LEF and the three Liberty files
are committed under ``views/`` and listed as rebuilt views in the sign-off
configuration. From an empty folder the target took 59 s on 4 threads, and a
second build gave the same bytes in every file, SPEF and netlists included.

Abstract
--------

Every layer that the block uses, Metal1 to TopMetal1, is blocked over the whole
outline, and TopMetal2 is not named. ``VDD`` (USE POWER) has its 33 TopMetal1
straps and ``VSS`` (USE GROUND) its 40, each strap a port shape. All 592 pins
of the LEF have exactly the shapes of the routed DEF. Every signal pin is
0.2 x 0.72 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - North
     - Metal2
     - ``clk_mem``
     - x 244.80
   * - North
     - Metal2
     - ``pt_out[135:0]``
     - x 33.60 to 204.48
   * - North
     - Metal2
     - ``pb_data[95:0]``, ``pb_valid[2:0]``, ``pb_ready[2:0]``
     - x 575.04 to 1776.00
   * - South
     - Metal2
     - ``pt_in[135:0]``
     - x 24.96 to 201.60
   * - East
     - Metal3
     - ``dac_data[71:0]``, ``dac_valid[2:0]``
     - y 521.64 to 1721.16
   * - West
     - Metal3
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``
     - y 623.28 to 981.96
   * - West
     - Metal3
     - ``clk_smp``, ``clk_ring``, ``rst_smp_n``, ``rst_mem_n``, ``rst_ring_n``
     - y 1035.72 to 1051.68
   * - West
     - Metal3
     - ``traj_data[63:0]``, ``traj_valid``, ``traj_epoch``, ``traj_ready``
     - y 1062.60 to 1422.12
   * - West
     - Metal3
     - ``ring_in_data[15:0]``, ``ring_in_valid``, ``ring_out_data[15:0]``,
       ``ring_out_valid``
     - y 1443.12 to 1470.84

Parasitics
----------

The routed database is extracted once with the flow's rules, which are nominal
only, and written for each corner with every capacitance times 1.12 (slow),
1.0 (typical) and 0.88 (fast). The flow's RC script leaves its own via
resistances in the database (2 ohm a cut where the kit gives 20), so the cut
layers take the technology LEF's values again before extraction.

.. list-table::
   :header-rows: 1

   * - Typical corner
     - Hand-off SPEF
     - Sign-off SPEF
     - Difference
   * - Nets
     - 142,891
     - 142,884
     - +7
   * - Total capacitance
     - 913.7 pF
     - 878.7 pF
     - +4.0%
   * - Ground, coupling
     - 471.2, 442.5 pF
     - 618.8, 259.8 pF
     -
   * - Resistance, summed
     - 22.66 Mohm
     - 22.75 Mohm
     - -0.4%

The same factors apply at the other corners, so the slow SPEF holds 1,023 pF
against 984 and the fast one 804 against 773, again 4.0% more. The router's
extractor finds more coupling than the sign-off command's, which grounds
couplings under 0.1 fF. On our SPEF the flat worst setup slack at the slow
corner is +0.707 ns, against +0.784 ns at sign-off, and the worst hold slack at
the fast corner +0.041 ns against +0.051 ns.

Models and constraints
----------------------

Each Liberty model is written in a session that loads only its own corner,
from the routed netlist, its corner's SPEF and ``constraints/func.sdc``. The
timer cannot take a driving cell off a port, so the script skips the mode's
``set_driving_cell`` while it reads the constraints. Each session's report
shows that one call was skipped and that every one of the 342 inputs, clocks
included, then switches with an ideal edge.

.. code-block:: text

   skipped_driving_cells 1
   input_slew_ns 0.0000 inputs 342

A model written with the driver left in came out byte for byte the same, since
the model's arcs are tables over the pin's slew. The driver does move the
insertion delays that the session measures, by up to 0.15 ns on ``clk_mem``,
whose pin carries 68 fF.

The parasitics are read before the constraints and again after them, as
sign-off does. Read after them, the reference register of each port budget
was chosen on unrouted wires, and it arrived up to 80 ps after the mean
register arrival.

The hand-off SDC of each mode is written with all three corners loaded, so
that one reference register serves every corner. It sources nothing, reads
without a message in a fresh session, and gives the same slack as the mode's
own SDC at every endpoint, corner and check (``make check-handoff-sdc``). A
copy that sources a file and a copy with one trajectory input given 1 ns less
inside the block were both refused.

Models against the layout
-------------------------

``make check-views`` times a top that holds ``dre`` as one cell of its model,
with ``constraints/func.sdc`` read at the top, drivers and loads included. The
chip's clock reaches the block's pin, and each port budget is moved by the
neighbours' clock arrival. That arrival is the pin arrival plus the view's mean
register arrival, late for the start of an input and the end of an output's
hold, and early otherwise. The view measures it from an ideal edge, so the
growth of the model's own clock tree path with the slew at the pin is added
(10 to 73 ps). The flat run reads the database with the hand-off SPEF of the
same corner.

The flat timing counts an output's budget to a reference register whose clock
path it shares with the launching register, and credits that common path. A
chip's neighbours share none of the block's tree, so the model has no such
credit. The check holds the model to the flat slack without the credit, and
the credit is listed. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Slow, flat
     - Slow, credit
     - Slow, model
     - Fast, flat
     - Fast, credit
     - Fast, model
   * - Trajectory in, setup / hold
     - 1.518 / 0.382
     - 0
     - 1.514 / 0.385
     - 2.828 / 0.105
     - 0
     - 2.825 / 0.106
   * - Trajectory out, setup / hold
     - 0.913 / 2.055
     - 0.052
     - 0.861 / 1.999
     - 2.629 / 0.750
     - 0.021
     - 2.608 / 0.727
   * - Band outputs, setup / hold
     - 2.531 / 0.435
     - 0.052
     - 2.482 / 0.383
     - 3.503 / 0.146
     - 0.021
     - 3.482 / 0.124
   * - Playback in, setup / hold
     - 2.114 / 0.234
     - 0
     - 2.104 / 0.266
     - 3.940 / 0.043
     - 0
     - 3.933 / 0.050
   * - Playback out, setup / hold
     - 3.130 / 0.574
     - 0.124
     - 3.018 / 0.439
     - 4.499 / 0.212
     - 0.088 / 0.065
     - 4.416 / 0.139
   * - Pass-through in, setup / hold
     - 2.970 / 0.226
     - 0
     - 2.926 / 0.252
     - 4.051 / 0.046
     - 0
     - 4.021 / 0.060
   * - Pass-through out, setup / hold
     - 2.895 / 0.464
     - 0.124 / 0.196
     - 2.786 / 0.258
     - 4.045 / 0.113
     - 0.050
     - 4.001 / 0.055
   * - Ring in, setup / hold
     - 19.652 / 0.726
     - 0
     - 19.653 / 0.728
     - 22.178 / 0.204
     - 0
     - 22.178 / 0.205
   * - Ring out, setup / hold
     - 22.274 / 0.830
     - 0.068
     - 22.208 / 0.763
     - 23.180 / 0.266
     - 0.025
     - 23.155 / 0.240

The largest difference after the credit is 44.5 ps at the slow corner on the
pass-through input's setup (30.2 ps at the fast corner), and every other one
is within 32 ps. ``pt_in[22]`` reaches its register over a wire of 167 fF. The
model lumps that wire into the pin's capacitance, which the chip's driver then
sees whole, and its delay is 209 ps against 177 ps in the flat timing, where
the wire's resistance shields part of it. The flat reference register of
``clk_mem`` also arrives 12 ps before the mean. The check allows 50 ps.

The first runs differed by more. The neighbours' clock was taken midway
between early and late, the reference registers were chosen before the
parasitics were read, and the insertion delay left out the driver's slew.

.. list-table::
   :header-rows: 1

   * - Largest difference (ns)
     - Slow
     - Fast
   * - Neighbours at the mid arrival, references chosen before parasitics
     - +0.213 (trajectory in, setup)
     - +0.069 (playback in, setup)
   * - Early and late arrivals, references on routed wires
     - -0.185 (playback out, setup)
     - -0.104 (playback out, setup)
   * - Reference credit taken off the flat slack
     - -0.045 (pass-through in, setup)
     - -0.030 (pass-through in, setup)

``make check-views-fault`` writes a fast model from the functional constraints
with their derates set to 1.0, and the check refuses it: eight interfaces
differ by 59 to 128 ps. A fast model written with all three corners loaded
passed the check, since the model's writer takes the corner that it is given.
The model with the driver left in, together with its session's insertion
delays, failed 17 of 18 interfaces at the slow corner by hand (up to 200 ps).

Insertion delay
---------------

Mean register arrival midway between early and late, and the spread from the
earliest to the latest register, SRAMs left out. The views' figures start from
an ideal edge at the pin. The flat figures include the driver of
``sg13g2_buf_4`` on the clock port that the constraints assume.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Views, mean / spread (ns)
     - Flat, mean / spread (ns)
   * - clk_smp
     - slow, typical, fast
     - 1.950 / 0.179, 1.232 / 0.099, 0.825 / 0.089
     - 2.000 / 0.179, 1.262 / 0.099, 0.843 / 0.089
   * - clk_mem
     - slow, typical, fast
     - 1.968 / 0.098, 1.246 / 0.064, 0.849 / 0.047
     - 2.116 / 0.098, 1.330 / 0.064, 0.894 / 0.047
   * - clk_ring
     - slow, typical, fast
     - 1.103 / 0.055, 0.710 / 0.047, 0.489 / 0.033
     - 1.161 / 0.055, 0.744 / 0.047, 0.509 / 0.033

Each clock's ``max_clock_tree_path`` in the Liberty model equals the latest
register arrival of the views at an ideal edge (2.039 ns for clk_smp, slow).
Its ``min_clock_tree_path`` of clk_smp and clk_mem (0.932 and 0.961 ns, slow)
comes from pins that lead the registers, such as the SRAM clock pins of the
skew schedule, so it is no register figure.

Sign-off
--------

With the views built, the sign-off's ``rebuilt`` check passed 4 of 4 items,
and it failed on a copy of the fast model with one value changed.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s

Not checked, and open
---------------------

- The sign-off command's per-endpoint slacks give outputs up to 0.16 ns more
  than our flat run at the slow corner, setup and hold alike (trajectory out,
  setup +1.073 against +0.913), while the inputs agree within 65 ps. The
  difference lies in the reference register or its credit, which the two
  timers choose apart, and was not traced further.
- The chip cannot have the reference credit that the flat sign-off gives the
  outputs, up to 0.20 ns at the slow corner (pass-through out, hold). The
  integration notes should count the output budgets without it.
- Maximum and minimum RC scale capacitance only. The kit's own maximum and
  minimum decks also move resistance by about 17%.
- The models cover the functional mode. The scan ports have no arcs, since
  ``scan_mode`` and ``scan_en`` are held at 0, and the shift mode has its SDC
  but no model.
- The LEF's obstruction on TopMetal1 covers the supply straps too. Whether the
  chip's grid can land its TopVia2 on them was not tried.
- The hand-off reads the layout as it stands and never remakes it, so
  ``make gds`` must run first after a change to the design or the flow.
- The database in the hand-off is the router's own format, which OpenROAD
  cannot read. The DEF serves other tools.
