14 ECO 1: status counts that stop at 65,535
===========================================

The three status counts of each band (UNDERFLOW, SATURATION and TRAJ_ERROR)
wrapped at 65,536. An underflow adds one at every clk_smp edge, so a playback
pause of more than 512.5 us read as its remainder, and firmware that polls the
ring once a millisecond could read 0 after a long pause. From release 1.2 each
count stays at 65,535 until ``rst_smp_n`` clears it. Release 1.1 is frozen and
handed off, so the change is an ECO on its routed database, and release 1.1's
RTL, constraints and scripts are unchanged.

Patch
-----

``eco/eco1.patch`` changes three files, which ``make eco1`` applies to a copy
of the sources under ``build/eco1/src``:

- ``rtl/dre_band.sv``: each count adds one only while its event is set and the
  count is below 65,535. The registers keep their names;
- ``model/dre_model.py`` and its self-check: the ring's copy of a count
  saturates. The generated vectors are unchanged, byte for byte;
- ``tb/dre_tb.sv``: the ``saturation`` run goes on with a new phase, since the
  design check allows 12 runs and all are taken. Band 0 gets no playback word,
  band 1 is disabled with its rate at the limit and an acceleration pushing
  outward, and band 2 has a delay 4,096 samples from ``REF``, so that the first
  epoch of every new session is a trajectory error. With the epoch strobe held
  high, the phase ends 65,600 sessions of band 2 and then reads all nine
  counts over the ring: 65,535 for the driven one of each band and 0 for the
  rest, and 0 for all after a ``rst_smp_n`` pulse.

Each trajectory error ends a session, and the writer rests 24 clk_mem cycles
before it arms again, so at 10 ns the phase took 3.07 million clk_smp cycles.
The session handshake holds at any clock ratio, so clk_mem runs at 1 ns during
that part of the phase only, which takes it to 787,193 cycles. Every other run
keeps the 10 ns period, and sign-off's bench check read both periods.

On release 1.1's RTL with the new bench, the run fails:

.. code-block:: text

   MISMATCH saturation: ring edge 154918: UNDERFLOW count of band 0 is 996, expected 65535
   MISMATCH saturation: ring edge 154926: SATURATION count of band 1 is 1043, expected 65535
   MISMATCH saturation: ring edge 154934: TRAJ_ERROR count of band 2 is 64, expected 65535
   BENCH FAIL

Sign-off's ``faults`` check repeats this on every run of the ECO's
configuration: the fault ``wrapping_counts`` copies release 1.1's
``rtl/dre_band.sv`` into the patched sources, and the bench must fail.

Stage
-----

``eco/cone.py`` reads the patched netlist and writes the fan-in of the 144
count registers, back to registers, as a table. ``eco/apply.tcl`` then works on
the release's ``6_final.odb``:

- finds the count registers by their names' pattern, and the old logic as the
  cells between their D pins and the registers that feed it;
- creates the new cells and nets, joins them to the registers by name and moves
  each D pin onto its new driver;
- removes every old cell that then feeds nothing, 279 in all, and keeps their
  sites free;
- places each new cell in the free span nearest the mean of the registers that
  it feeds, taking fill cells out from under it, and fills what is left;
- routes again the nets of every new and removed pin, with the global router's
  incremental mode and the detailed router, then checks antennas.

The flow's final step writes the DEF, netlist and parasitics, and the GDS is
streamed as for the release. The stage's inputs are stamped like every other
stage's, and its database is ``build/eco1/orfs/results/.../6_1_fill.odb``.

.. code-block:: text

   eco: 144 registers
   eco: 279 cells of old logic
   eco: 328 new cells
   eco: removed 279 cells
   eco: placed 328 cells, removed 343 fill cells under them
   [INFO DPL-0001] Placed 570 filler instances.
   eco: 606 nets to route again
       Completing 100% with 100 violations.
       Completing 100% with 0 violations.
   [INFO GRT-0012] Found 0 antenna violations.
   eco: 0 rounds of antenna repair

The new logic is 66 XNOR, 62 AOI21, 58 NAND2, 48 NOR2, 36 NOR4 and 58 other
cells. Each lies on average 5.8 um (at most 16.4 um) from the mean of the
registers that it feeds. Sign-off's frozen check against release 1.1's DEF
counts 328 cells added, 279 removed, 0 moved or resized and 952 nets
rerouted. Comparing the two DEFs, 336 nets that both hold were routed anew, and
67 of them were not touched by the patch: neighbours that the router moved,
among them 11 clock leaf nets. In the clean build of this run the ECO, from the
patched sources to the GDS, took 87 s on 8 threads: synthesis 34 s, the cone
table 4 s, the edit and its routing 7 s, the final report 13 s and the GDS
28 s.

``doc/eco1.png`` shows the new cells beside band 0's count registers.

Sign-off
--------

The release's design, ECO 1 and both hand-off sets were rebuilt in a fresh
clone with an empty build folder, and the project's own checks passed on both.
``make signoff`` then ran ECO 1's configuration first:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1879 s
           note: placement: frozen.except allows 279 changes
   PASS  rtl          7 of 7 items passed, 2968 s
           note: not a full proof: 1884 of 42286 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 10945 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 106 s
   SIGNOFF PASS dre_eco1: 32 passed; not applicable: levels, record

On the same build, ``signoff run signoff/dre_eco1.toml --release`` then
passed with 33 checks (the kit's extra DRC rules are not part of it), the
``record`` check included, against the rows that the first run wrote:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2660 s
   PASS  drc          3 of 3 items passed, 2841 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dre_eco1: 33 passed; not applicable: levels

``make signoff`` was stopped before release 1.1's own run, and release 1.1's
release run was not made, because the kit's extra DRC rules alone took 3 h on
ECO 1's GDS (89 min in run 13) and one run at a time fits this machine. This
build's release DEF equals run 13's, byte for byte, and release 1.1's own
checks passed on it. The item is listed in ``signoff/pending``.

Every figure of the ECO equals release 1.1's within a few picoseconds, since
the new logic lies on short paths between registers of one clock that have
several nanoseconds to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13)
     - ECO 1 (this run)
   * - Setup, worst, slow
     - +0.784 ns
     - +0.784 ns
   * - Hold, worst
     - +0.051 ns
     - +0.051 ns
   * - Power, workload
     - 202.25 mW
     - 202.26 mW
   * - IR drop
     - 0.120%
     - 0.120%
   * - Placed cells
     - 135,888
     - 135,937
   * - Hold-buffer area
     - 0.36%
     - 0.36%
   * - SRAM clock offsets, worst error
     - 0.107 ns
     - 0.106 ns
   * - Clock skew, insertion delay
     - 0.175 ns, 2.073 ns
     - 0.180 ns, 2.073 ns
   * - Coverage, lines and branches
     - 99.9%, 99.3%
     - 99.9%, 99.3%
   * - Mutants, all modules and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Bench, ``saturation`` run
     - 4,618 clk_smp cycles
     - 792,877 clk_smp cycles
   * - Bench, 12 runs in RTL simulation (sign-off)
     - 3.5 s
     - 36.9 s

Views
-----

The abstract is release 1.1's, byte for byte. The Liberty models are not:
compared with release 1.1's, their arcs moved by up to 27 ps in mode ``func``
and 41 ps in mode ``shift`` at the slow corner (8 and 14 ps at the fast one),
and about one value in ten moved by more than 0.5 ps, the tolerance of
sign-off's ``rebuilt`` check. The cause is the rerouted neighbours and the new wires
beside old ones, which the extraction sees. The hand-off SDC changed only in
the reference registers of some port budgets. Release 1.2's models are
committed under ``views/eco1/``, ``check-views`` passes on them against the
ECO's flat timing, and the integration trial passes with them.

What failed on the way
----------------------

- The first table named the count registers as the patched netlist does,
  ``$_DFFE_PN0P_``, where the database has ``$_DFF_PN0_``, because synthesis
  first maps a register with an enable to an enabled flip-flop. The stage now
  matches registers by the name before that ending.
- The database keeps the brackets of names escaped, and Tcl's list reading
  dropped the escapes from unbraced names. The table braces every name.
- Frozen exceptions written with ``?`` for each bracket matched nothing, so the
  table now gives the names exactly.
- The first ECO configuration compared the ECO's models with release 1.1's and
  failed 6 of 7 ``rebuilt`` items, which led to the models of
  ``views/eco1/``.
- One sign-off run ended its mutant check with an error (``Text file busy`` on
  a bench script). The next run passed it.
- Two sign-off runs side by side would not fit in the machine's memory (one
  took up to 31 GB), so ``make signoff`` runs them one after the other.

Not run: release 1.1's own full and release runs on this build (see above),
and a chip-level DRC or LVS of a merged layout, as for release 1.1. The
largest of the extra DRC rule files took 2 h 40 min alone. Other checks ran
beside it for its first hour, so how much of the time the ECO's GDS added was
not measured.
