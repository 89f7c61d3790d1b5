Integration notes
=================

``dre`` is a hard block of 2569.44 x 2044.98 um (5.25 mm2, fixed at RTL
freeze) with three bands, nine SRAMs and three asynchronous clocks. These
notes give what the chip must provide around it to place, power, clock, time
and test it. The ports and registers are specified in the interface
specification, and the outline is derived in the implementation plan. The
views named here are built by ``make handoff`` at each release's own commit.

Revision C, in preparation
--------------------------

The next full-layer build serves a second speed grade, with clk_smp at
143.22 MHz (6.982 ns), beside the present 127.875 MHz, in one layout. Its
ports, pins, outline and register map stay release 2.1's. It is not yet laid
out for the grade, so nothing of it is handed off. The crossing figures that
the interface specification gives in clk_smp cycles are given there for both
grades. The chip will receive one GDS, LEF and set of Liberty models, and an
SDC for each grade.

Its function is release 2.1's with one fix that software can see, so IDENT
reads 0xDE23 (revision level 2):

- the ring's copy of the status counts is refreshed while ``rst_smp_n`` is
  asserted, so a count read during that reset returns 0 once the copy's age
  bound has passed (interface specification, section Register ring);
- releases 1.0 to 2.1 carry the fault. There, in about one reset in five, the
  copy keeps the counts from before a ``rst_smp_n`` until one refresh after
  the reset ends, and a refresh that is in flight when the reset falls can
  load a torn value. Software that reads the counts during a clk_smp reset
  must ignore them on those releases (IDENT 0xDE03 and 0xDE13).

Release 2.1
-----------

Release 2.1 is ECO 2, a metal-only fix of revision B: every cell, filler and
base layer stays where release 2.0 put it, and the change is carried on spare
cells. Two things change for software (interface specification, sections
Trajectory and Register ring):

- an epoch is a clk_smp edge at which ``traj_epoch`` is high and was low at the
  edge before. A source may stretch the strobe, and it must drop it for one
  edge between two epochs. The decoder takes epochs from its release at the
  third clk_smp edge after ``rst_smp_n`` rises, and a strobe that rises earlier
  is lost even if held. Latency is still 22 cycles from the epoch edge;
- IDENT reads 0xDE13. Bits 7 to 4 are a revision level (0 up to release 2.0, 1
  from release 2.1) that rises with every change that software can see, so
  software can tell the epoch rule from IDENT alone.

For the chip:

- only metal and via masks change: Metal1 to Metal5 and Via1 to Via4.
  TopVia1, TopMetal1 and every base layer (wells, active, poly, implants,
  contacts) are release 2.0's, and so are the cell list and every instance but
  the vias of the top cell (``make eco2-masks`` at release 2.1's commit
  ``20ab2b1``);
- the LEF abstract is release 2.0's ``views/dre.lef``, byte for byte;
- the Liberty models are rebuilt from the fixed layout, committed under
  ``views/eco2/`` at ``20ab2b1`` and under ``views/`` after it. The arcs that
  moved are ``traj_epoch``'s setup (up to +0.374 ns at the slow corner) and
  hold (up to +0.146 ns), because the strobe now passes the edge gate before
  its loads, and clk_ring's minimum period
  (+0.148 ns), through the IDENT read path. Every other arc moved by 0.05 ns or
  less, from the coupling of the new wires (``traj_data[3]`` setup -0.050 ns).
  The chip must time release 2.1 with these models;
- the scan chains are release 2.0's, and the spare flip-flop that holds the new
  register (``spare_35_flop``) stays on its clk_smp chain, so the shift
  patterns of release 2.0 still shift, but the capture responses of the
  decoder's logic change and must be generated again;
- the GDS, database, DEF, netlists, SPEF and hand-off SDC are rebuilt under
  ``build/eco2/handoff`` by ``make eco2 eco2-handoff`` at ``20ab2b1``, where
  the fixed layout's own fingerprint is committed as
  ``signoff/dre_eco2.fingerprint``.

Release 2.0
-----------

Release 2.0 is revision B, the block's next full-layer build. Its function is
release 1.2's: the three status counts of each band stop at 65,535, and the RTL
now carries that change itself. Ports, pins and their order, outline, macro
places, clocks, modes, resets, register addresses, scan chains by clock and
supply straps are those of release 1.2. Every cell was placed and routed anew,
and the layout holds spare cells for later metal-only fixes.

For the chip:

- the LEF abstract keeps release 1.2's size, pins, obstructions and supply
  straps line for line. Only its antenna figures, which follow the block's own
  wiring to each pin, are new, so the chip's antenna check must read this
  ``views/dre.lef``;
- the Liberty models are rebuilt from the new layout and committed under
  ``views/``. Their arcs moved from release 1.2's by up to 0.89 ns in
  clock-to-output (``pt_out``, mode ``func``, slow corner), 0.6 ns in input
  setup and hold, and 2.0 ns in the recovery of ``rst_mem_n``, because every
  port's path was placed and routed anew. Each still meets its budget, but the
  chip must time release 2.0 with these models;
- the GDS, DEF, netlists, SPEF and hand-off SDC are new, under
  ``build/dre/handoff``;
- the block holds 101 spare-cell groups of 199.6 um2 (20,158 um2, about 1% of
  its standard-cell area), each with two-input gates, an AOI and an OAI, a mux,
  inverters, a buffer, a scan flip-flop, two antenna diodes and its own tie
  cells. Their outputs are open, so they draw only leakage (0.24 uW in all at
  the typical corner) and the clock power of the spare flip-flops. These
  lengthen the chains by 91 on clk_smp, 5 on clk_mem and 5 on clk_ring, so the
  shift patterns must be regenerated from the new chain order.

Release 1.2
-----------

Release 1.2 is ECO 1 on the routed layout of release 1.1. The three status
counts of each band (UNDERFLOW, SATURATION and TRAJ_ERROR) stop at 65,535
instead of wrapping, as the interface specification gives from release 1.2.
Everything else is release 1.1's: ports, pins and their order, outline,
clocks, resets, register addresses, supply straps and the placement of every
cell that stayed. The 279 cells of the old count logic were replaced by 328
new ones in free sites beside the count registers.

For the chip, the change is one of function and of the timing models:

- the LEF abstract is release 1.1's, byte for byte (``views/dre.lef``);
- the Liberty models are rebuilt from the ECO's layout and committed under
  ``views/eco1/``. Their arcs differ from release 1.1's by up to 27 ps in mode
  ``func`` and 41 ps in mode ``shift`` (slow corner), because the router moved
  some wires beside the new ones and the extraction sees the new neighbours.
  The chip must time release 1.2 with these models;
- the GDS, DEF, netlists, SPEF and hand-off SDC are new, under
  ``build/eco1/handoff``. The SDC differs only in the reference registers of
  some port budgets, whose clock arrivals moved by a few picoseconds.

Through release 1.2's models each interface gives the setup and hold slack of
the ECO's flat layout within 44 ps in both modes at the slow and fast corners,
and the integration trial passes with them, with the same worst slacks as
release 1.1's to within 2 ps (run 14). The chip's firmware may now read 65,535
as "at least 65,535" and must pulse ``rst_smp_n`` to clear a count.

Placement and pins
------------------

The block is placed unrotated, with its origin at the lower-left corner of the
die outline. The LEF abstract (``views/dre.lef``) gives every pin's shape.
Signal pins are 0.2 x 0.72 um, on Metal2 along the north and south edges and
on Metal3 along the east and west edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - North
     - Metal2
     - ``pt_out[135:0]``
     - x 33.60 to 204.48
   * - North
     - Metal2
     - ``clk_mem``
     - x 244.80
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

The block routes on Metal1 to TopMetal1, and TopMetal2 is free for the chip's
grid and wiring. Each pin has a buffer of its own inside the block. The
abstract blocks all six layers over the outline, except for a cut-out round
each pin and each supply strap. A cut-out is the pin or strap grown by the
clearance that the technology LEF gives between the obstruction and a shape of
the chip that lands on it. The abstract's writer reads that clearance from the
layer's spacing rule, taken at the obstruction's width and the pin's length,
and adds any overhang of the landing shape past the pin.

.. list-table::
   :header-rows: 1

   * - Layer
     - Cut-outs
     - Clearance (um)
     - What can land
   * - Metal2
     - 375 signal pins, north and south
     - 0.21
     - a wire of the layer's width, on the pin's own layer, from outside the
       outline
   * - Metal3
     - 215 signal pins, east and west
     - 0.21
     - as on Metal2
   * - TopMetal1
     - 73 supply straps
     - 1.64
     - a TopVia2 (0.9 um cut, 0.5 um enclosure) anywhere along the strap, since
       its 1.9 um pad lies inside the 2.2 um strap
   * - Metal1, Metal4, Metal5
     - none
     - none
     - nothing

A signal pin must be reached on its own layer from outside the outline. The
layers above it stay blocked, and a via dropped onto the pin from above would
be wider than the pin (a Via2 pad is 0.29 um), so that access is not allowed.

Only the pin's own net lies in its cut-out. ``make check-abstract`` reads the
abstract and the routed GDS and checks every layer from Metal1 to TopMetal1:
each piece of metal outside the obstructions must belong to the pin whose
cut-out holds it and lie in that pin's shadow, so that a chip wire that is
legal against the abstract is legal against the layout. It passes, with the
590 signal pins and 73 straps as the only uncovered metal (run 12).

Power
-----

The supply pins are the TopMetal1 vertical straps, 2.2 um wide: 33 for
``VDD``, from y = 18.68 to 2026.71 um, and 40 for ``VSS``. Of the ``VSS``
straps, 34 run from y = 18.27 or 18.68 to 2026.30 um, and six are short, two
from y = 18.27 to 246.33 um, two from 683.55 to 911.61 um and two from 1348.83
to 1584.45 um. The SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` are joined to them inside the block through Metal5
straps. No second supply is needed.

The chip's grid must feed the straps from TopMetal2 straps running east to
west, 2.2 um wide, at a pitch of 75.6 um for each net, with ``VSS`` centred at
y = 32.50 um and ``VDD`` at y = 70.30 um and then every 75.6 um, each joined
by TopVia2 to every TopMetal1 strap of its own net that it crosses. These are
the feed points at which the block's drop is measured. Over the block that
gives 26 ``VDD`` and 27 ``VSS`` straps and 1,794 vias, three on each short
``VSS`` strap. The abstract leaves 1.64 um clear on each side of every strap,
so a via may go anywhere along it.

The static IR-drop limit of the requirements is 3% a rail, and the drops of
the block and of the chip's grid above its pins add. The block takes 1% of the
supply as its share, and the chip's grid must hold its own drop to the feed
points within the rest of the chip's budget. From those feed points the block
drops 0.12% (1.44 mV) on the workload's 202 mW at the typical corner (sign-off
run 08). With a sparser feed the drop grows quickly, so a chip grid coarser
than the pitch above must be analysed with the block.

Clocks
------

Each clock pin drives one balanced tree. The chip's tree must reach each clock
pin earlier than the neighbouring blocks' registers by the block's insertion
delay below, so that the port budgets hold. The figures are the mean arrival
at the block's registers and their spread, measured from an ideal edge at the
pin with the hand-off parasitics (run 09). A driver at the pin adds its own
delay, 0.05 to 0.15 ns for ``sg13g2_buf_4`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - clk_smp
     - 7.82
     - 1.950, spread 0.179
     - 1.232, spread 0.099
     - 0.825, spread 0.089
   * - clk_mem
     - 10.0
     - 1.968, spread 0.098
     - 1.246, spread 0.064
     - 0.849, spread 0.047
   * - clk_ring
     - 40.0
     - 1.103, spread 0.055
     - 0.710, spread 0.047
     - 0.489, spread 0.033

The Liberty models carry the same trees as their clock tree paths. Every clock
pin's latest register arrival is under the requirements' 3.0 ns. The SRAM
clock pins are clocked early on purpose, by the leads in the skew schedule,
and these leads are inside the block.

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released through a two-flop synchroniser in its own domain,
so a reset may come from any clock or from a pad. All three clocks must run
while a reset is asserted.

Timing at the boundary
----------------------

Port budgets are the time outside the block, counted from the neighbours'
clock edge, which is the chip's clock at the block's pin plus the insertion
delay above. Every input is assumed driven by ``sg13g2_buf_4`` and every
output loaded with 20 fF. The minimum delay of every budget is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Functional mode (ns)
     - Shift mode (ns)
   * - playback (``pb_*``)
     - clk_mem
     - 4.5 in and out
     - 16 in and out
   * - pass-through (``pt_in``, ``pt_out``)
     - clk_mem
     - 5.0 in and out
     - 16 in and out
   * - band outputs (``dac_*``)
     - clk_smp
     - 3.5 out
     - 16 out
   * - trajectory (``traj_*``)
     - clk_smp
     - 3.9 in and out
     - 16 in and out
   * - register ring (``ring_*``)
     - clk_ring
     - 16 in and out
     - 16 in and out
   * - scan chains (``scan_in``, ``scan_out``)
     - each chain's own clock
     - not used
     - 16 in and out
   * - ``scan_en``
     - every clock
     - held at 0
     - 16 in
   * - resets
     - asynchronous
     - within one period of their own clock
     - within 40 ns

In shift mode every clock runs at 40 ns. The stand-alone SDC of each mode
(``make handoff``, ``sdc/dre_func.sdc`` and ``sdc/dre_shift.sdc``) writes these
budgets against a reference register of the block.

Liberty models
--------------

There is one Liberty model for each mode and corner, written from that mode's
constraints in a session of its own, without the driving cells. Each file is
named by its mode and corner, and its library is named the same way. The cell
is ``dre`` in every file, so the chip loads the model of the mode and corner
that it times.

.. list-table::
   :header-rows: 1

   * - Corner
     - Functional mode
     - Shift mode
   * - slow, 1.08 V, 125 C
     - ``dre_func_slow_1p08V_125C.lib``
     - ``dre_shift_slow_1p08V_125C.lib``
   * - typical, 1.20 V, 25 C
     - ``dre_func_typ_1p20V_25C.lib``
     - ``dre_shift_typ_1p20V_25C.lib``
   * - fast, 1.32 V, -40 C
     - ``dre_func_fast_1p32V_m40C.lib``
     - ``dre_shift_fast_1p32V_m40C.lib``

The shift models give the setup and hold of each ``scan_in`` pin and the
clock-to-output of each ``scan_out`` pin on the chain's own clock, and the
setup and hold of ``scan_en`` on each of the three clocks. In the functional
models the ``scan_out`` pins are constant 0 and have no arc. ``scan_mode`` has
no arc in either mode, because each mode holds it constant. It must be settled
before the first shift and held while the mode lasts. The resets have setup
arcs only, since their hold check is cut. In shift mode ``traj_ready`` follows
``rst_smp_n`` through no register, so its only arc is a combinational one from
that pin, and the trajectory output interface has no clocked path in that
mode.

Timed through its model with these budgets, each interface gives the setup and
hold slack of the flat layout within 45 ps in both modes at the slow and fast
corners (run 12). The flat timing of the block credits each output with the
clock path that its reference register shares with the launching register, up
to 0.20 ns. The chip has no such credit, so the models leave it out, and the
chip must time the outputs from the models.

Test
----

The block has full scan in 16 chains, each on one clock, with its own
``scan_in`` and ``scan_out`` pin. Chains never cross a clock domain, so no
lockup latch is needed and each chain shifts on its own clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (registers)
   * - 0 to 12
     - clk_smp
     - 907 or 908
   * - 13 and 14
     - clk_mem
     - 348
   * - 15
     - clk_ring
     - 589

.. list-table::
   :header-rows: 1

   * - Control
     - Functional mode
     - Shift and capture
   * - ``scan_mode``
     - 0
     - 1: the reset ports act directly on the registers, and ``scan_out``
       gives the chains
   * - ``scan_en``
     - 0
     - 1 to shift, 0 to capture; 1 also opens every clock gate
   * - resets
     - asynchronous, synchronised
     - held high while shifting

``scan_out`` is zero while ``scan_mode`` is 0. At the shift period of 40 ns a
full load of the longest chain takes 908 cycles, 36.3 us.

SRAMs
-----

The nine ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros have their BIST ports tied
inactive, so the chip cannot test them through BIST. Their clock pins are on
scheduled offsets of the block's clock trees. ``B_CLK`` leads the clk_smp
registers by 1.00, 0.65 and 0.45 ns and ``A_CLK`` leads the clk_mem registers
by 0.90, 0.55 and 0.40 ns at the slow, typical and fast corners. The routed
leads are within 0.11 ns of these targets at every corner with the hand-off
parasitics (the skew schedule, run 10).

The SRAMs are tested in production with functional patterns through the
playback stream and the datapath. Every band runs the procedure at the same
time, each on its own three SRAMs, in functional mode or with ``scan_mode`` at
1, and with ``scan_en`` at 0.

1. Write CTRL = 0 for the band and wait 2 us.
2. Write RATIO_LO = RATIO_HI = 0, GAIN = 137 and REF = R (any value), then
   CTRL = 1.
3. Offer the pattern stream of 9,218 words whenever ``pb_ready`` is high: a
   word 0, the six patterns below, and a last word 0. The source must not
   pause while ``pb_ready`` is high.
4. Wait until ``pb_ready`` falls with 1,504 words taken, about 1,510 clk_mem
   cycles.
5. Load delay R with a zero fraction, rate 0 and acceleration 0, with an epoch
   at clk_smp edge E.
6. Check the outputs k = 0 to 36,866 at edges E + 22 + k. Each must be valid,
   with I and Q equal to the high and the low nibble of stream sample k + 2, as
   12-bit signed values.

Word w of the stream is written to bank ``w mod 3`` at address
``(w div 3) mod 512``, so each pattern writes every one of the band's 1,536
addresses once.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Stream words
     - Word at bank b, address a
   * - solid 0
     - 1 to 1,536
     - ``0x00000000``
   * - solid 1
     - 1,537 to 3,072
     - ``0xFFFFFFFF``
   * - checkerboard
     - 3,073 to 4,608
     - ``0x55555555`` at even a, ``0xAAAAAAAA`` at odd a
   * - inverse checkerboard
     - 4,609 to 6,144
     - complement of the checkerboard
   * - address
     - 6,145 to 7,680
     - v, v shifted left by 11 and v shifted left by 22, ORed into 32 bits,
       with v = 512 b + a
   * - inverse address
     - 7,681 to 9,216
     - complement of the address pattern

A ratio of 0 gives a phase of 0, and an integer delay gives a zero fraction,
so the interpolator passes the sample at the window's centre and the rotator
does not turn it. With a gain from 129 to 145 every one of the 256 sample
values comes out unchanged (below 129 rounding merges values, and the reset
gain of 34,953 scales them). The test takes about 30,500 clk_mem cycles
(305 us): 1,504 clk_mem cycles of fill, then 36,889 clk_smp cycles of reading.

It finds a cell stuck at 0 or at 1, a cell that cannot rise or cannot fall,
two addresses of a bank that select one row, reads of the wrong address, and
faults on the read path and the bank and window selects. In the reference
model, every injected fault of these kinds in band 0's SRAMs changed the
expected outputs (2,112 stuck-at, 2,112 transition and 147 address faults).
It does not test retention beyond about 47 us, coupling between physically
neighbouring cells (the checkerboard is logical, and the macro's bit order is
not used), coupling that needs a descending address order, port A's read data,
port B's write path, the BIST ports and the bit mask, or any speed margin
beyond the functional clocks. The bench's ``testmode`` run performs the
procedure on all three bands and compares every output with the model.

Integration trial
-----------------

``make check-trial`` places the block in a chip-level top built from the
views alone: the kit's technology and cell LEF and Liberty, ``views/dre.lef``
and the six models. It never reads the block's database, DEF or GDS. The script
writes the top, which holds only the block and a wire from each block pin to a
die pin of the same name, and it places the block unrotated at (10.08, 10.08) um
in a die of 2589.60 x 2065.14 um. The margin is the least multiple of 3.36 um
that keeps the block's pins on the top's routing tracks and holds a die pin and
one routing cell. The trial then:

- places each die pin on the die edge facing its block pin, on the same layer
  and with the same shape, and routes all 590 signal nets with the global and
  detailed routers on Metal2 and above;
- builds the TopMetal2 straps that the power section requires, with a TopVia2
  at every crossing of a TopMetal1 strap of the same net;
- checks by query that every net joins its two pins, that no wire or via comes
  within the layer's spacing of the abstract's obstructions, that every strap
  is on its grid, and that every crossing of every block strap has its via;
- extracts the top and times it through the models in both modes at the slow
  and fast corners, with the port budgets above moved to the neighbours' clock
  edge. That edge is the chip's clock at the block's pin plus the insertion
  delay of the Clocks section, which the trial reads from the report written
  beside each model, equal in both modes.

It passes only with no router error or rule violation, every net routed, every
strap fed and every interface timed with no negative slack. Two groups of ends
are untimed by design, as in the block's own timing: the ``scan_out`` pins in
functional mode and the trajectory output interface in shift mode, both named
under Liberty models, and nothing else.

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

All 590 nets route as straight 10.08 um wires with no router violation, all 73
straps are fed by 1,794 vias, and the whole trial takes a few seconds (run 12).
The release 1.0 abstract, whose obstructions covered every pin and strap, is
the trial's planted fault. The router and the grid generator used here accept
it without an error, and the trial refuses it because every net's wire and
every via lie within spacing of the obstructions.

The trial does not show the following, which the chip must still check:

- a DRC or LVS of the chip's merged GDS, since the trial writes no GDS and its
  rule check sees only the abstract;
- pins reached other than by a straight wire from the facing edge;
- the chip's clock tree, since each clock is ideal at its die pin;
- the antenna figures of the abstract's pins at chip level;
- the IR drop of the chip's own grid above the feed points;
- the typical corner, which is not timed.

Hand-off set
------------

``make handoff`` builds the set of release 2.0 under ``build/dre/handoff``.
Release 1.2's set is built from its own commit (see the README).

.. list-table::
   :header-rows: 1

   * - Item
     - File under ``build/dre/handoff``
   * - GDS, routed database and DEF
     - ``layout/dre.gds``, ``layout/dre.odb``, ``layout/dre.def``
   * - LEF abstract
     - ``lef/dre.lef`` (committed as ``views/dre.lef``)
   * - Liberty models
     - ``lib/dre_func_CORNER.lib`` and ``lib/dre_shift_CORNER.lib`` for the
       corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
       (committed under ``views/``)
   * - netlist
     - ``netlist/dre.v``, and ``netlist/dre.pg.v`` with supply connections
   * - SPEF
     - ``spef/slow_1p08V_125C.spef`` (maximum RC), ``spef/typ_1p20V_25C.spef``,
       ``spef/fast_1p32V_m40C.spef`` (minimum RC)
   * - SDC
     - ``sdc/dre_func.sdc``, ``sdc/dre_shift.sdc``

The database is the layout tool's own. Other tools read the DEF.
