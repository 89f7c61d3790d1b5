Run 23: the count copy through a clk_smp reset
==============================================

Ring reads of UNDERFLOW, SATURATION and TRAJ_ERROR during a long
``rst_smp_n`` returned, in about one reset in five, the counts from before the
reset, for the whole reset. The interface specification clears the counts with
``rst_smp_n`` and bounds the copy's age at 256 clk_smp cycles (287 at
6.982 ns), so every read after that bound inside the reset must return 0.

Cause
-----

In ``count_sync`` (instance ``node.count_crossing``) ``rst_smp_n`` cleared
the clk_smp side of the toggle handshake, ``request`` and the synchronised
acknowledge, and left the clk_ring side, ``acknowledge`` and the copy. A reset
that fell once clk_ring had loaded and acknowledged a snapshot, or before a new
toggle had reached the clk_ring synchroniser, held ``request`` at 0, equal to
``acknowledge``, so no transfer ran until the reset ended. The same reset also
opened the snapshot gate (``request`` and the synchronised acknowledge both 0),
so ``held_data`` reloaded at every clk_smp edge, also under a transfer that
clk_ring was loading. That half shows only in the timing, since zero-delay
simulation always loads a clean value.

Releases 1.0 to 2.1 carry the fault. The constant crossings (``const_sync``)
were read for the same faults and have none: their copies are cleared only
from the synchronised ring reset, and a ring reset clears ``pending`` at once,
which keeps their snapshot gates shut. The session handshake and the Gray
counts carry no held data.

Fix
---

Only the ring reset clears the count handshake now. Its clk_smp side takes a
clear from ``rst_ring_n`` through a two-flop ``sync_bits`` in clk_smp, as the
constants' copies in clk_smp and clk_mem do, and ``rst_smp_n`` no longer
reaches ``count_sync`` or ``ring_node``. During a clk_smp reset the counts are
cleared and the handshake runs on, ``held_data`` loads only once the previous
transfer has been acknowledged, and the copy follows the cleared counts within
its usual refresh of at most 46 cycles (51 at 6.982 ns). IDENT's revision
level rises to 2, so revision C reads 0xDE23.

The crossing configuration now states what the netlist does. The count
crossing's qualified entry says that the counts are held from the request
until its acknowledge returns, whatever ``rst_smp_n`` does. The clk_mem
enables' ``held_data``, which reaches its copy through the toggle handshake,
moved from the synchroniser entry to a qualified entry of its own, like the
constants'. The ring reset's entry names the count handshake's clear.

The bench case
--------------

The ``resets`` run gains 24 rounds. In each, every band reads 100 samples
ahead of a stream that stops at word 8, so every sample is an underflow, and
band 0 also sits in the rate clamp (rate 0.9999, acceleration 10^-6). The
reset falls 150 + 7r cycles after the round's epoch (r = 0 to 23, so 150 to
311 cycles), which spreads the falls over the copy's refresh and over the
clk_ring phase, and is held for LAND plus eleven ring packets (432 cycles at
7.820 ns, 493 at 6.982 ns). All nine counts are read from LAND cycles after
the fall (300 and 350 cycles, each above the age bound) and must be 0.

.. list-table::
   :header-rows: 1

   * - RTL
     - 7.820 ns
     - 6.982 ns
   * - before the fix, with IDENT raised alone
     - 5 of 24 rounds return the old counts (rounds 4, 8, 13, 17, 21)
     - 6 of 24 (rounds 2, 3, 7, 12, 17, 22)
   * - after the fix
     - 24 of 24 read 0, run passes
     - 24 of 24 read 0, run passes

.. code-block:: text

   MISMATCH resets: ring edge 8629: underflow count of band 0 is 156, the outputs show 0 to 0
   MISMATCH resets: ring edge 8636: read returned 003a, expected 0000

Both were run in Verilator from these sources, with a copy of the bench whose
error limit was raised so that every round was seen.

The vectors
-----------

Both grades' vectors were written again by ``tests/gen_cases.py`` from the
fixed model. They differ from release 2.1's in these places alone:

- ``ring_script.hex``: the two IDENT reads expect 0xDE23;
- ``resets_script.hex``: the three IDENT reads after the ring resets expect
  0xDE23, the last segments of bands 0 and 2 run on to the new end of the run
  (their lengths change), and the 24 rounds are added;
- ``resets_golden.hex``: the longer segments and the samples of the new
  rounds.

The other 21 files of each folder are unchanged, and ``make check-model``
passes on both.

The head's layout at 127.875 MHz
--------------------------------

The flow laid out the head again with 8 threads, and every check that CI runs
after the bench passed (17 min 2 s): floorplan, early sign-off of both
configurations, flow, skew (routed and at the three hand-off corners), hold
buffers, hand-off SDC, abstract, views, chip-level trial, spares, the
fingerprint fault, and the equivalence proof, chain flush and four-state
checks of the routed netlist, each with its planted fault.
``make signoff-quick`` passed both configurations: bench 12 of 12 runs,
coverage, and mutants 28 of 30 and 19 of 20 with the same survivors as before
(14, 15 and 100).

.. list-table::
   :header-rows: 1

   * - Figure
     - Head (run 20)
     - Head (run 23)
   * - Synthesized cells, registers
     - 120,328, 13,083
     - 120,568, 13,085
   * - Start and placed utilization
     - 0.649, 0.669
     - 0.650, 0.669
   * - Setup, func, slow (flow, clk_smp)
     - +0.589 ns
     - +0.584 ns
   * - Hold, fast (flow, clk_smp, func and shift)
     - +0.077 ns
     - +0.067 ns
   * - Global-route overflow
     - 0
     - one Metal5 edge by one track, with free tracks
   * - Router violations
     - 0
     - 0
   * - Standard-cell area
     - 2.071 mm2
     - 2.071 mm2
   * - Hold cells
     - 0.50% (10,426 um2)
     - 0.34% (6,969 um2)
   * - Insertion delay, skew, clk_smp, slow (flow)
     - not recorded
     - 2.043 ns, 0.170 ns

The RTL proof now takes release 2.1's RTL with ECO 2's patch and then
``tests/cases/count_crossing.patch``, the change above. Both jobs passed
(paired: 33,029 points, 13,108 registers a side, 1 s; reset: 3,125 points,
140 s), and the wrapping-count fault was refuted at a count register. The
sign-off command's ``structure`` and ``crossings`` checks passed on the
synthesized netlist (``--only``, ``signoff/dre.toml``): 11 of 11 crossing
items, among them the qualified entry of ``node.mem_crossing.held_data`` (3
crossings) and the ring reset's (3 crossings). Its ``size`` check passed for
both configurations on the netlist before this change (120,319 cells, at most
165,000).

Grade 140 on the new layout
---------------------------

``make survey`` on this layout, with its hand-off parasitics:

.. code-block:: text

   func slow_1p08V_125C 6.982           sdc constraints/func_g140.sdc    setup  113 failing WNS  -0.476 TNS   -6.721  hold    0 failing WNS   0.218
   func slow_1p08V_125C 7.820           sdc constraints/func.sdc         setup    0 failing WNS   0.362 TNS    0.000  hold    0 failing WNS   0.218

The worst path is the decoder's slot clock gate fed from ``traj_data[59]``
(-0.476 ns), the plan's slot clock gates row, then the Farrow filters, the
rotators and the integrators. The strobe's path to the copy clock gate keeps
+0.317 ns at 6.982 ns. The SRAM's derated access leaves 19 ps of the
6.982 ns period. Run 22 found 216 failing endpoints and -0.433 ns on run
20's layout of the same sources but for this change, so a new placement moves
these paths by tens of picoseconds either way.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran on this build with
nothing else on the machine: the own checks, each with its planted fault, the
RTL proof, and the two whole sign-offs one after the other, with the kit's
extra DRC rules (2 h 28 min wall in all; DRC took 66 and 70 min). The build
was not cleaned first, so the stages whose inputs had not changed were not
redone.

.. code-block:: text

   OPEN  rebuilt      0 of 7 items passed, 3 s
   PASS  slack        39 of 39 items passed, 232 s
   PASS  ir           2 of 2 items passed, 962 s
   PASS  lvs          10 of 10 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 3964 s
   SIGNOFF OPEN dre (not signed off): 30 passed; open: rebuilt; not applicable: frozen, levels, record

   OPEN  slack        38 of 39 items passed, 316 s
           fail setup/func/slow_1p08V_125C -0.41512 ns (at least 0), traj_data[59] to decoder.gen_slot[1].slot_gate.gate/GATE; 23 of 26737 endpoints miss, by 1.716 ns in all
   PASS  drc          3 of 3 items passed, 4171 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/* nothing fails under the pending row dre_g140:record: remove the row
   SIGNOFF FAIL dre_g140 (not signed off): 29 passed; failed: record; open: slack, rebuilt; not applicable: frozen, levels

``rebuilt`` fails as ``signoff/pending`` expects, since the committed views
are release 2.1's. Grade 140's only unlisted failure was its pending row for
``record``: the run recorded the grade's figures in ``runs/signoff.csv`` for
the first time, so nothing failed under the row. The row is removed, and
``signoff run signoff/dre_g140.toml --only bench,record`` then passed its
record check (4 of 4 items). With the row gone the whole run would end
``SIGNOFF OPEN``, but it was not repeated.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.1 (run 19)
     - Head at 7.820 ns (run 23)
     - Head at 6.982 ns (run 23)
   * - Setup, worst
     - +0.691 ns
     - +0.423 ns
     - -0.415 ns, 23 endpoints, TNS -1.716 ns
   * - Hold, worst (fast, both modes)
     - +0.065 ns
     - +0.057 ns
     - +0.057 ns
   * - clk_smp insertion, skew (slow)
     - 2.04 ns, 0.17 ns
     - 2.07 ns, 0.16 ns
     - 2.07 ns, 0.16 ns
   * - Static IR drop, VDD
     - 0.158%
     - 0.159%
     - 0.159%
   * - Power (bench workload)
     - 201.4 mW
     - 200.7 mW
     - 223.9 mW
   * - Synthesized and placed cells
     - 120,667 and 136,191
     - 120,559 and 135,531
     - the same layout
   * - DRC, LVS
     - clean
     - clean
     - clean

Sign-off's own extraction gives grade 140 23 failing endpoints, where the
survey's hand-off parasitics, whose capacitance is 12% above nominal, give
113. Both put the worst path at the same slot gate.

Open and not checked
--------------------

- A snapshot taken at the clk_smp edge where the reset's assertion reaches the
  count registers can load some bits from before the reset and some cleared,
  since the assertion is asynchronous. The copy then holds that value for one
  refresh (at most 46 cycles, 51 at 6.982 ns) before the cleared counts, well
  inside the age bound. Simulation cannot show it, and no check covers it.
- The torn load that the fix removes was reasoned from the RTL. No timing
  simulation showed it before the fix.
- The layout is closed at 127.875 MHz only. Grade 140 stays open
  (``signoff/pending``).
- The first item is the design review's R36. Its R35 and R37 were fixed in
  the plan and the specification.
- No build from a clean checkout was made for these figures, and no release
  run (``--release``).
