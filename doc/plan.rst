Olearia-DRE implementation plan
===============================

Olearia-DRE is the Doppler and delay re-rendering engine of a GNSS
record-and-playback test set. Each of its bands buffers a recorded stream
of 4-bit I/Q samples, reads it at a position that a second-order integrator
moves every sample, interpolates between samples with a fifth-order Farrow
filter and rotates the carrier by the same delay, so that code and carrier stay
consistent. The block is one flat level, ``dre``, in IHP SG13G2, with three
asynchronous clocks, full scan and 15 two-port SRAMs.

What the ports and registers do is given in the interface specification. This
note covers how the block is built: units,
pipeline, clocks, floorplan, power grid and scan, with the main sizes derived.

Units
-----

The band count is the top-level parameter ``NUM_BANDS`` (3 to 5). Trial synthesis set it to 3, as the floorplan section derives.
Every unit below exists once per band unless it is marked shared.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``traj_decoder`` (shared)
     - clk_smp
     - accepts trajectory words and stages them per band and field
   * - ``band_integrator``
     - clk_smp
     - delay, rate and acceleration, loaded at the epoch
   * - ``band_tracker``
     - clk_smp
     - read position, extended delay, bank addresses, validity, underflow
   * - ``band_aligner``
     - clk_smp
     - captures the three read words and selects the six-sample window
   * - ``band_farrow``
     - clk_smp
     - six constant subfilters in shift-and-add form, Horner evaluation in mu
   * - ``band_rotator``
     - clk_smp
     - phase from delay and ratio, CORDIC, complex multiply, gain, rounding
   * - ``band_writer``
     - clk_mem
     - playback intake, SRAM writes, free-space check
   * - ``ring_node`` (shared)
     - clk_ring
     - register ring node, constants and counts, and their crossings
   * - ``passthrough`` (shared)
     - clk_mem
     - 136-bit capture bus, two register stages
   * - wrappers
     -
     - ``sram_2p_512x32``, ``clock_gate``, ``sync_bits``, ``reset_sync``

``dre_band`` holds one band's units, its three SRAMs, its clock gate and the
session control between its writer and reader.

Pipeline and latency
--------------------

An epoch strobe sampled at clk_smp edge E reaches the output register at edge
E + 22. The requirement allows 24.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registered at
     - Cycles
   * - epoch and staged fields (decoder)
     - E
     - 0
   * - integrator load
     - E + 1
     - 1
   * - step, read position, bank addresses
     - E + 3
     - 2
   * - SRAM read, capture register
     - E + 5
     - 2
   * - window select
     - E + 6
     - 1
   * - subfilters
     - E + 8
     - 2
   * - Horner, five steps in mu
     - E + 18
     - 10
   * - complex multiply, gain, rounding
     - E + 21
     - 3
   * - output register, free clock
     - E + 22
     - 1

The phase path runs beside the buffer and the Farrow filter. It takes the
extended delay at E + 2, forms the 16-bit phase from delay times ratio, and runs
the CORDIC, so that cosine and sine are registered at E + 18 with the sample
they belong to. Ratio and gain are carried along the pipeline with their sample,
so a constant applied at an epoch reaches sample 0 of that epoch and no earlier
one.

Two one-cycle recurrences set the clock. The integrator adds an 84-bit delay and
a 65-bit rate every sample, and is split into two carry stages with a registered
carry and realigned outputs, which keeps it exact. The tracker closes the read
position on itself every sample and drives the three macros' address registers.

Buffer and crossings
--------------------

Each band writes its stream into three interleaved 512 x 32 SRAMs, 1536 words or
6144 samples. Word w lies in bank ``w mod 3`` at address ``(w div 3) mod 512``.
Writer and reader count words modulo 3072 (twice the buffer) and samples modulo
12,288, so the mapping agrees across every wrap.

- The written count crosses from clk_mem to clk_smp, and the reader's published
  tail from clk_smp to clk_mem, each in a cyclic Gray code of 3072 states
  (``bin2gray(v + 512)``) through two-flop synchronisers.
- The writer publishes a count one clk_mem cycle after writing the word.
- The reader keeps its lead over the written count as a wide signed number, so a
  pause of any length stays an underflow.
- The writer keeps 32 words behind the published tail. The reader treats a word
  more than 24 words behind its own published tail as overwritten, which leaves
  8 words for the crossing's round trip. An epoch jump back of up to 96 samples
  therefore still finds its data.

The two SRAM ports never meet on one address: a bank reads only a published word
that the window needs, and the writer never writes within the guard.

Constants cross from clk_ring to clk_smp and clk_mem, and the counts from clk_smp
to clk_ring, through toggle handshakes with held data. The ring reset alone
clears these handshakes. It reaches the constants' copies and the clk_smp side
of the count handshake as a synchronous clear, after a two-flop synchroniser in
each domain, so it never clears a register asynchronously to the clock that the
register runs on. A clk_smp reset clears the counts and leaves the count
handshake running, so the copy follows the cleared counts.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Serves
   * - clk_smp
     - 7.820
     - 0.23 / 0.05
     - SRAM reads, datapath, outputs, trajectory
   * - clk_mem
     - 10.000
     - 0.30 / 0.05
     - playback, SRAM writes, pass-through
   * - clk_ring
     - 40.000
     - 0.30 / 0.05
     - register ring

The requirements give no setup uncertainty for clk_ring, so clk_mem's is used.
Mode ``func`` holds ``scan_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
``scan_mode`` at 1, runs all three clocks at 40.000 ns and times ``scan_en`` as
an input, so shift and capture paths are both checked. Every input is driven by
``sg13g2_buf_4`` and every output loaded with 20 fF, our own figures since the
requirements give none.

Every crossing is bounded by the shorter of its two periods, with its hold check
cut, because a Gray count from clk_smp can change every 7.82 ns.

Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) stop a disabled
band's datapath and the ring's register banks. A band's integrator, its output
registers, its SRAM read enables and its session control run on the free clock.
SRAM clocks are not gated.

Floorplan
---------

Starting utilization is the scan netlist's cell area plus the macros, over the
core. Registers are counted at the size of their scan twin (``sg13g2_sdfrbp_1``,
68.9 um2 against 52.6 um2 for ``sg13g2_dfrbp_1``), since the swap follows the
floorplan. The floorplan script derives the outline from the synthesized netlist
in this way, and the outline is fixed at RTL freeze.

Five bands gave 3.28 mm2 of scan-netlist cells, which needs an 8.8 mm2 die, so
the block is built with three. The figures below are from that netlist (run 02
in ``runs/``).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - scan-netlist cells
     - measured
     - 1.957 mm2
   * - macros
     - 9 x 685.49 x 219.77 um
     - 1.356 mm2
   * - core at 65%
     - 3.313 / 0.65
     - 5.10 mm2, 2525.76 x 2018.52 um
   * - band row
     - core height / 3, in whole cell rows
     - 672.84 um: 219.77 um of SRAMs and a 453 um logic strip
   * - macro field
     - 3 x 685.49 + 2 x 60, on the site grid
     - 2176.5 um
   * - west and east zones
     - 2525.76 - 2176.5
     - 250 um west, 99 um east
   * - die
     - core plus 24.96 um east and west, 18.90 um north and south
     - 2575.68 x 2056.32 um, 5.30 mm2, 1.25:1

The margins are the plan's 25 um and 20 um rounded down to the site and row
grid, which keeps the aspect at 1.25. With three bands the die stays under
7 mm2 up to about 3.0 mm2 of scan-netlist cells, which leaves room for the
clock tree, repair and hold buffers. Five bands would need 35% less area than
the specified arithmetic allows.

- Each band is a horizontal row, band 0 at the top. Its three macros sit side by
  side at the bottom of the row, mirrored about x so that their pins, all on the
  bottom edge of the macro, face up into the band's own logic strip.
- Hard keep-outs of 40 um above each macro leave room for its pin escapes, with
  20 um below and 10 um at the sides. The 60 um channels between macro columns
  carry soft keep-outs, so that only repair buffers land there, and carry the
  playback streams of the lower bands down from the North edge.
- The west zone holds the shared logic: trajectory decoder, ring node, clock and
  reset entry, and the pass-through corridor, whose pins sit at the west ends of
  the North and South edges.
- Each band's ``dac`` pins sit on the East edge at its own row, and its
  playback pins on the North edge above its macro columns.

The band strips are too narrow for a band's datapath beside its macros to be
held inside them: holding each band's cells to its row cost 2 to 3 ns of placed
WNS. The rows are therefore set by the macros and pins, and placement is free to
spill a band's logic into the strip above or the east zone.

Power grid
----------

- Metal1 rails under every row.
- Metal5 horizontal straps across the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!``
  and ``VSS!`` pins. Straps on Metal5 over the logic as well blocked the via
  stacks from Metal1 to TopMetal1, so the logic is fed from TopMetal1 directly.
- TopMetal1 vertical straps, which are the block's supply pins.

TopMetal2 belongs to the chip grid, and no signal or supply of this block uses
it. Static IR drop is held to 3% on each rail, measured from our TopMetal1 pins
where an assumed chip TopMetal2 grid crosses them. The block is one level, so
the whole 3% is its own.

Scan
----

Full scan with ``sg13g2_sdfrbp_1``, 16 chains split between the domains by flop
count (about 13 on clk_smp, 2 on clk_mem and 1 on clk_ring). No chain crosses a
clock, so no lockup latches are needed, and no chain ends on a synchroniser's
first stage. Flops are swapped after the floorplan and stitched by location after
global placement. ``reset_sync`` is bypassed by ``scan_mode``.

Spare cells
-----------

Revision B carries spare-cell groups, so that a fix after a base-layer tape-out
can be made in the metal layers alone. A group holds the cells that a small fix
needs, and stands FIXED on the standard-cell rows.

The mix comes from the cells of ECO 1's new logic. Of its 328 cells, 66 were
``xnor2``, 62 ``a21oi``, 58 ``nand2``, 48 ``nor2``, 36 ``nor4`` and 10
``o21ai``. The five two- and three-input types carry 74% of them, and a four-input
gate is two of them. A typical repair adds an inverter, a select and a buffer
for a long wire. The scan flip-flop lets a fix add a register that stays on the
chains, and the diodes let a long new wire reach a spare's input.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
     - Inputs tied to
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 1.92, 1.92, 3.84
     - low
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 2.40 each
     - low
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80
     - low
   * - ``sg13g2_inv_1``
     - 2
     - 1.44 each
     - low
   * - ``sg13g2_buf_4``
     - 1
     - 3.84
     - low
   * - ``sg13g2_sdfrbp_1``
     - 1
     - 18.24
     - D low, RESET_B high
   * - ``sg13g2_antennanp``
     - 2
     - 1.44 each
     - low
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - 1.92 each
     - (drivers)

A group is one row segment 52.80 um wide, of 199.6 um2. Every input is tied
through the group's own tie cells, at most 7 loads on each so that the kit's
fanout limit of 8 holds, and no tie cell or net is shared with functional logic.
Outputs are left open. The spare flip-flop's SCE is on ``scan_en``, and its SCD
and Q join the chains, which is the only way a spare meets functional nets.

Count and pitch
~~~~~~~~~~~~~~~

- The budget is 1% of the standard-cell area at insertion, after the scan swap
  and before placement: 1% of 2.001 mm2 is 20,008 um2, which is 100 groups.
- The groups may stand only on row spans clear of the macros, every keep-out
  (the hard ones round the macros and the soft channels) and the pass-through
  corridor, which runs the core's height west of the last ``pt_in`` and
  ``pt_out`` pin. That leaves 2.958 mm2.
- Each point of a square grid over the core takes the nearest place on a free
  span where the whole group fits, unless a group already stands within half a
  pitch of it. Points over a macro so move into the zones and strips beside
  it, and the edges of the core keep their groups.
- The pitch starts at the square root of 2.958 mm2 over 100 groups and is then
  the largest at which 100 groups still find a place. That is 222.4 um, where
  101 groups fit, of 20,158 um2 (0.97% of the routed standard-cell area, run
  15). The pitch is wider than the square root because points over the SRAMs
  move to the strips and zones instead of dropping out.

Wire and antenna
~~~~~~~~~~~~~~~~

A metal-only fix that maps a gate onto a spare adds about twice the distance
from the logic to the group in new wire. No standard-cell site lies further than
343.6 um (Manhattan) from a group, at the bottom of a macro channel, so the
longest such wire is about 690 um. At 0.173 fF/um that is 119 fF, which adds
about 0.65 ns to an X1 gate at the slow corner (from the kit's ``nand2_1``
tables) and about 0.1 ns to the group's ``buf_4``. The count registers of ECO 1
have 3.6 to 4.3 ns of setup slack on clk_smp (run 15), so a fix of that kind
can take any group. A fix on a path with less than about 1 ns of slack must
take the nearest group and drive its long wire through the buffer.

The kit allows a cumulative metal-to-gate area ratio of 200 below a diode. The
smallest spare input (``sg13g2_mux2_1`` A0 and A1, the flip-flop's D) has
0.2262 um2 of gate, so about 45 um2 of metal, or 226 um of minimum-width Metal2,
may reach it before the fix needs a diode. A route of the longest reach above
can pass that with detours, so each group carries two ``sg13g2_antennanp``,
which the fix connects beside the spare input that it drives.

Spare flip-flops
~~~~~~~~~~~~~~~~

Spare flip-flops are shared between the clocks by register count: 91 on clk_smp
(11,797 registers), 5 on clk_mem (696) and 5 on clk_ring (589). Each clock's
exact share of the 101 flip-flops (91.08, 5.37 and 4.55 of the 13,082
registers) is rounded down, and the one left over goes to the largest remainder,
which is clk_ring's. After global
placement each register counts towards the spare flip-flop nearest to it, and
clk_ring and then clk_mem take the spares that most of their registers are
nearest to, so that each stands beside its own domain's logic. Its clock pin
goes on the domain's port net ahead of any clock gate, so the tree builder makes
it a balanced sink of the free clock, and it joins its domain's chains.

The combinational spares, tie cells and tie nets are kept from repair and buffer
removal when they are inserted. The spare flip-flops are kept from repair only
once the tree has reached their clock pins, because the tree builder cannot
connect a protected cell.

ECO scripts
-----------

A later fix of the RTL is made as an ECO on the released database, with the
scripts in ``eco/``, which release 1.2 used for ECO 1:

- ``eco/cone.py`` reads the patched netlist and writes the fan-in cones of the
  changed registers, given as name patterns, back to registers, ports and
  macros, as a Tcl table;
- ``eco/apply.tcl`` reads the routed database (``LAYOUT_IN``), finds the
  changed registers by the same patterns (``ECO_REGISTERS``) and the old logic
  by tracing back from their D pins, adds the new cells beside the registers
  they feed, removes each old cell once it feeds nothing, refills, and routes
  the touched nets by incremental global and detailed routing;
- ``eco/frozen_table.py`` writes the removed cells as the exceptions of the
  fix's ``[frozen]`` table.

These add new cells, so they serve an all-layer fix. The metal-only mode of the
database edit is ``eco/metal_fix.tcl``, which release 2.1 first used:

- it reads the routed database, a change file written in the release's own
  nets (``ECO_CHANGES``) and both sign-off corners' Liberty;
- each logic gate of the change takes the nearest free spare of its type, by
  Manhattan distance from the pins that it joins, and its used inputs leave the
  group's tie nets (unused inputs stay tied);
- a gate whose setup or fast-corner hold slack, from placement estimates, falls
  below ``ECO_MIN_SLACK`` (0 ns unless given) moves to the next nearest of up
  to four other spares of its kind, and the edit stops if none of them holds
  the slack (release 2.1's ``make eco2-slack-fault`` asks 0.3 ns and sees it
  stop);
- loads move from their old net to the new one, dead gates stay in place, and no
  cell is added, removed, moved or resized, which the script confirms against
  the start before it writes;
- only the touched nets lose their wires and are routed again, by incremental
  global and detailed routing, with no repair step;
- a net that breaks the antenna rule takes a free diode of the nearest group;
- it prints a mapping table (logic gate, spare, distance, setup and hold slack
  from placement estimates with both corners loaded) and the list of used
  spares.

Metal fix 1: release 2.1
------------------------

This section describes release 2.1 as built at its commit ``20ab2b1``, where
its stage, patch and checks run. From commit ``eb00e31`` the head carries the
change in its sources (run 20), and keeps the stage's files, as they are at
``20ab2b1``, under ``eco/release-2.1/``, where neither make nor CI uses them.

Release 2.1 changes two things that software can see (interface
specification, sections Trajectory and Register ring): an epoch is the rising
edge of ``traj_epoch``, and IDENT carries the revision level 1 (0xDE13). The
RTL, the reference model and the bench change as ``eco/eco2.patch``, which
``make eco2`` applies to a copy. The patched RTL adds one register
(``decoder.strobe_previous``, no reset) and feeds ``traj_epoch &&
!strobe_previous`` to every user of the strobe in the decoder.

The fix starts from revision B's routed database only once the rebuild has
matched the release fingerprint in every item (``make eco2-start``). A Metal1
shape moved by 10 nm stops it (``eco2-start-fault``).

The change is stated in ``eco/eco2.tcl`` by query:

- the strobe's port path is the chain of the input buffer and repair inverters
  from ``traj_epoch`` up to the net where it splits into the fanout tree (three
  inverters that drive 20 loads, the copy clock gate's enable among them). The
  edge replaces the strobe at that split, with the split's polarity, so the
  tree's own inverters carry it and every net stays within the fanout limit
  of 8. A single ``buf_4`` cannot drive the 20 loads, since 8 is the limit;
- a spare inverter takes the strobe back to its true polarity from the split,
  so the new register's D path has as many stages as the path that fed
  revision B's ``epoch`` register;
- ``decoder.strobe_previous`` maps onto the nearest clk_smp spare flip-flop,
  whose D leaves its tie for that net, and which keeps its clock, reset tie and
  chain;
- the inverted edge is a spare NAND2 of the strobe and the flip-flop's ``Q_N``,
  and a spare ``buf_4`` carries it to the three tree inverters, which lie apart;
- IDENT's bit 4 rises. Its read term (the net of bit 4's read path that no
  other bit shares and that holds neither the ring input nor the output register)
  takes an OR with the net that selects IDENT (the net that every read path of a
  bit at 1 shares and no bit at 0 uses), built from a spare NOR2 and inverter.

Synthesis of the patched RTL folds the edge into each user's gates (it reads
the inverted edge through its own NAND2), so its cells cannot be laid onto the
released logic one for one. The gates are therefore written for the released
nets, and two checks tie them to the patched netlist: ``make eco2-users``
requires that the registers and clock gates reached by the moved pins are
exactly those that read ``strobe_previous`` in the patched netlist (20 of them),
and the equivalence proof compares the fixed layout with the patched netlist.

The strobe now passes three more gates before its loads. On the extracted
layout the copy clock gate's enable keeps 1.158 ns of setup slack at the slow
corner, against 1.531 ns in revision B, and the new register's D keeps
0.097 ns of hold at the fast corner (run 17).

The fix touches 13 nets: the six new nets, the split net whose loads move, the
IDENT read term and select, and four spare tie nets that lose an input. A diode
for an antenna joins one of these nets and adds none. Sign-off's
``nets_rerouted`` is bounded at 13, so a fix whose routing moves any other net
fails.

The per-layer GDS digests of the fixed layout must equal the release
fingerprint on every base layer, and the metal and via layers that differ are
the masks of the revision (``make eco2-masks``). An Activ shape moved by 10 nm
fails it (``eco2-masks-fault``).

RTL freeze
----------

The RTL is frozen at the commit that fixed the session handshake and added the
last bench cases for it. Coverage then stood at 99.9% of lines and 99.3% of
branches, and the mutant check caught 28 of 30 and 18 of 20 in control logic.
The scan netlist of the frozen RTL has 1.931 mm2 of cells (13,082 registers at
the size of their scan twin) beside 1.356 mm2 of SRAM. At 65% starting
utilization and 1.25:1 this gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 2519.52 x 2007.18 um, 5.06 mm2
   * - band row
     - 669.06 um
   * - die
     - 2569.44 x 2044.98 um, 5.25 mm2

The frozen netlist has 120,649 standard cells as synthesized (the SRAMs not
counted) and 135,888 placed cells after scan, clock trees, repair and hold
buffers (run 08). That is the planned size of the three-band block. The
requirements estimate about 110,000 placed cells for the block. The limits
give that figure as the planned size, and synthesis may reach 1.5 times it,
165,000 cells.

The flow keeps this outline whatever a later netlist would ask for, and reports
the size that the netlist would derive beside it. A later RTL change needs a
reason from a report, a review or a failing test.

Revision B changes the frozen RTL once. The three status counts of each band
stop at 65,535 instead of wrapping, which is ECO 1 of release 1.2, and the
reason is that ECO's failing bench case: driven past 65,535, release 1.1's
counts read 996, 1043 and 64. The RTL, the reference model, the interface
specification and the bench carry the change, and the case stays in the
bench. Revision B's RTL was proved equal to release 1.1's RTL with ECO 1's
patch applied (``runs/rtl-proof.rst``). Nothing else in the RTL changed, and the
outline, pins and macro places stay those of release 1.2.

Revision C changes the RTL for one more fault that a bench case shows. A long
clk_smp reset could stop the refresh of the ring's copy of the counts, so reads
inside the reset returned the counts from before it (run 23). Only the ring
reset now clears the count handshake, and the revision level rises to 2
(IDENT 0xDE23). Revision C's RTL is proved equal to release 2.1's RTL with that
change applied as a patch (``tests/cases/count_crossing.patch``).


Speed grade 140
---------------

Revision C is closed with clk_smp at 6.982 ns (143.22 MHz, 140 x 1.023 MHz)
and signed off on one layout at both grades. It keeps revision B's outline,
pins, macro places, clocks, modes, scan and spare cells, and release 2.1's
function with the count copy's fix above. clk_mem and clk_ring keep their periods, port delays keep their
values in ns, and the crossings with clk_smp are bounded at 6.982 ns
(``constraints/func_g140.sdc``). Latency stays 22 cycles and no stage is
added, so every change below stays inside the present pipeline stages.

Where the period goes
~~~~~~~~~~~~~~~~~~~~~

Run 22 timed release 2.1's routed layout with each grade's constraints, one
session for each mode and corner, with the hand-off parasitics and the 5%
derates, and sorted every endpoint by unit and class
(``scripts/grade_survey.py``). A recurrence is a path that starts and ends in
the same register group of a unit. WNS is the worst slack of the class, failing
or not, at the slow corner in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Class
     - 7.820 ns: failing, WNS
     - 6.982 ns: failing, WNS, TNS
     - 6.982 ns: under +0.1 ns
   * - datapath stage
     - 0, +0.646
     - 6, -0.192, -0.369
     - 53
   * - recurrence
     - 0, +0.926
     - 0, +0.088, 0.0
     - 1
   * - SRAM read
     - 0, +1.157
     - 0, +0.319, 0.0
     - 0
   * - SRAM address
     - 0, +3.687
     - 0, +2.849, 0.0
     - 0
   * - port
     - 0, +1.494
     - 0, +0.656, 0.0
     - 0
   * - clock-gate enable
     - 0, +0.921
     - 0, +0.083, 0.0
     - 1
   * - crossing
     - 0, +6.176
     - 0, +5.338, 0.0
     - 0
   * - reset recovery
     - 0, +1.171
     - 0, +0.333, 0.0
     - 0

All six failing endpoints are band 2's complex multiply. Hold does not depend on
the period and holds at both corners (+0.060 ns fast), the fast corner keeps
+1.842 ns of setup, and shift mode keeps +10.094 ns. The margins are thin,
however. 55 endpoints are under +0.1 ns and 208 under +0.2 ns, failing ones
included, and revision C is placed and routed again. We aim for +0.1 ns or more
in every class on release 2.1's layout, and +0.5 ns on the read path.

Changes by path
~~~~~~~~~~~~~~~

Slacks are at 6.982 ns on release 2.1's layout, and area is counted with
registers at the size of their scan twin (68.9 um2) and ``sg13g2_mux2_1`` at
18.1 um2. The expected figures are estimates until revision C's first synthesis
and placement report them.

.. list-table::
   :header-rows: 1

   * - Path (class, unit)
     - Now
     - Change
     - Area (um2)
     - Expected
   * - complex multiply, ``y_channel``, ``cosine`` and ``sine`` to ``w_i`` and
       ``w_q`` (datapath, rotator)
     - -0.192
     - y's sign bits registered once for each product, cosine and sine
       registered twice (one copy for each output). Radix-4 Booth digits of
       cosine and sine, with one compressor tree and one final adder for each
       output, only if the stage is still short
     - 6,620 (96 registers)
     - about +0.4
   * - phase product, ``ratio`` to ``product_byte0`` to ``product_byte3``
       (datapath, rotator)
     - +0.028
     - ratio registered twice in the band, each copy feeding half of each
       product's rows
     - 6,620 (96 registers)
     - about +0.25
   * - validity, ``first_2`` to ``lead_clamped``, ``place_clamped`` and
       ``gap`` (datapath, tracker)
     - +0.016
     - ``first_2`` registered four times, one copy for each select group, and
       the 19-bit clamp decided from the upper part and the low part's carry
       beside the adder
     - 620 (9 registers) and a little logic
     - about +0.3
   * - rate step, ``rate`` to ``rate`` and ``accel`` to ``rate`` (recurrence
       and datapath, integrator)
     - +0.088, +0.049
     - the limit tests of the sum (its upper part equal to that of +RMAX or
       -RMAX) taken from the operands beside the adder, since A + B + c = K
       needs no carry, so the loop ends in the select
     - about 6,000
     - about +0.3
   * - Horner step 2, ``mu_pipe`` to ``floor2`` (datapath, Farrow)
     - +0.062
     - that step's mu tap registered once for each channel
     - 3,310 (48 registers)
     - about +0.25
   * - slot clock gates, ``traj_data`` and ``traj_valid`` to the slot gates'
       enables (clock-gate enable, decoder)
     - +0.083
     - band and field decoded once, one-hot, and combined for each slot, so
       no port bit drives more than a few gates; the port buffers of these
       inputs sized from the path
     - none
     - about +0.3
   * - strobe, ``traj_epoch`` to the copy clock gate's enable (clock-gate
       enable, decoder)
     - +0.295
     - enable from ``traj_epoch`` alone, copies held (below)
     - 8,490 (468 hold multiplexers)
     - about +0.7
   * - read data, ``B_DOUT`` to the capture registers (SRAM read, aligner)
     - +0.319
     - ``B_CLK`` lead 1.25 ns at the slow corner (skew schedule, section Speed
       grade 140), no RTL change
     - none
     - +0.50

In the complex multiply's worst path, ``y_channel[0][19]`` takes 0.71 ns to
drive 96 fF, three inverters on its fanout take 1.22 ns, and the first product
gate, an ``a22oi_1`` driving 56 fF, takes 0.82 ns. Copies of the register remove
most of the first two, and sizing the gate most of the third. The cosine and
sine paths carry the same kind of buffering (1.19 ns on one cosine register in
run 11). Paths between +0.1 and +0.3 ns (the gain products, the rest of the
tracker and Farrow) are left to synthesis and repair, whose settings are derived
from the failing paths, and are judged again at revision C's first placement.

Copy clock gate
~~~~~~~~~~~~~~~

In release 2.1 the copy clock gate's enable is ``traj_epoch &&
!strobe_previous``. On the layout the edge detection sits on spare cells, so the
strobe passes the input buffer, a repair inverter, the spare inverter, NAND2 and
``buf_4``, another inverter and a buffer, 1.25 ns from the pin. The gate is
clocked 1.13 ns after the edge, about 1 ns ahead of the registers, so it has the
least time of any strobe user. The port path keeps +0.295 ns at 6.982 ns with
the derates, and +1.133 ns at 7.820 ns.

In revision C the gate's enable is ``traj_epoch`` alone. Each copy register
takes its own value again when ``strobe_previous`` is high, and the stage value
otherwise, so the copies still load only at an epoch (a held strobe opens the
gate at every edge but changes no copy). The edge detection then feeds only
register D pins (the stage clear, the nine load enables and ``epoch``), whose
clock arrives about 1 ns after the gate's. The hold cells that the fast corner
asks for on the strobe go on the branches to those D pins, never on the net that
the gate shares. A second gate in series, enabled by ``!strobe_previous``, would
hold the copies without the 468 multiplexers (8,490 um2), at the cost of two
gates in the copies' clock path. We take the multiplexers unless the area is
needed. The copies pair register for register with release 2.1's, so the
comparison of revision C's RTL with release 2.1's, count copy's patch applied,
proves the change.

Area
~~~~

The floorplan check holds starting utilization, the scan netlist's cell area
plus the SRAMs over the core, to 0.65 within 0.01.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - core
     - 2519.52 x 2007.18 um
     - 5,057,130 um2
   * - SRAM
     - 9 x 685.49 x 219.77 um
     - 1,355,851 um2
   * - ceiling of the scan netlist
     - 0.66 x 5,057,130 - 1,355,851
     - 1,981,855 um2
   * - revision B's scan netlist
     - measured, utilization 0.650
     - 1,932,416 um2
   * - room to the ceiling
     - 1,981,855 - 1,932,416
     - 49,439 um2, 2.56%
   * - budget
     - 2.5% of 1,932,416
     - 48,300 um2, utilization 0.660
   * - changes above
     - table
     - about 31,700 um2, utilization 0.656

This leaves about 16,600 um2 for Booth trees and for what synthesis itself adds.
Savings are counted first, and any growth past the budget is recovered in the
RTL. Revision B already places at 0.670 with spares and had one Metal4 edge over
capacity in global routing (run 15), so cells that repair adds land on a full
core.

Expected figures
~~~~~~~~~~~~~~~~

With every change in, release 2.1's layout would keep about +0.25 ns on the
datapath paths above at 6.982 ns, +0.3 ns on the recurrences and slot gates,
+0.7 ns on the copy gate and +0.5 ns on the read path, with the clk_smp
insertion delay at about 2.36 ns of its 3.0 ns and the port B address paths at
about +2.65 ns. Hold is not moved by the period, and the longer ``B_CLK`` lead
takes about 0.08 ns of the read data's +1.730 ns of hold at the fast corner.
None of this is built yet. Revision C's first synthesis and placement give the
first measured figures, and the survey is run again on its routed layout.
