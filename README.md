# Olearia-DRE

Olearia-DRE is the Doppler and delay re-rendering engine of a GNSS
record-and-playback test set. Each band buffers a recorded stream of 4-bit I/Q
samples in three two-port SRAMs, reads it at a position that a second-order
integrator moves every sample, interpolates with a fifth-order Farrow filter and
rotates the carrier by the same delay, so that code and carrier stay consistent.
It is one flat block, `dre`, in IHP SG13G2, with three bands, nine SRAMs, three
asynchronous clocks (127.875 MHz datapath, and a 143.22 MHz speed grade in
preparation) and full scan. Its outline, pins and macro places are frozen.

![Routed layout of revision B, run 16](doc/layout.png)

## Status

**Release 2.1 is the signed-off release, at commit `20ab2b1` (run 19).** It
is revision B's layout with ECO 2, a metal-only fix on its spare cells: an
epoch is the strobe's rising edge, and IDENT reads 0xDE13. From a clean
checkout, `make signoff SIGNOFF_ARGS=--record` ended in `SIGNOFF PASS` for
revision B (31 checks) and for the fix (32 checks), DRC with the kit's extra
rules and LVS included, and `signoff run signoff/dre_eco2.toml --release`
passed with nothing pending. Releases are rebuilt from their own commits:
`20ab2b1` (release 2.1, `make eco2 eco2-handoff`, run 19), `0f5828d`
(release 2.0, run 16), `630e287` (release 1.2, `make eco1`, run 14) and
`76f70da` (release 1.1, run 13).

**The head holds revision C's sources, laid out at 127.875 MHz, not yet
closed for the speed grade and not signed off.** Revision C is the next
full-layer build. It will serve the test set's present model at 127.875 MHz
and its next one at 143.22 MHz (grade 140, clk_smp 6.982 ns) with one layout,
signed off with `signoff/dre.toml` and `signoff/dre_g140.toml` on the same
GDS. So far:

- the RTL is release 2.1's with one fix that software can see: only the ring
  reset clears the handshake that carries the status counts to the ring, so
  the ring's copy of the counts is refreshed through a clk_smp reset and
  reads 0 inside a long one, where releases 1.0 to 2.1 could return the
  counts from before it. IDENT reads 0xDE23. The bench's `resets` run reads
  all nine counts inside 24 such resets, and fails on the RTL before the fix
  (run 23). The RTL proof shows the head equal to release 2.1's RTL with
  that change applied as a patch;
- the model, generator and bench take the three clock periods, each grade
  has its own vectors (`tests/cases/` and `tests/cases_g140/`, which differ
  from release 2.1's only in the IDENT reads and the new rounds of
  `resets`), and the bench refuses vectors made for another clk_smp period
  (runs 21, 23);
- the head's layout at 127.875 MHz (the sources of commit `b3b6de1`, run 23)
  passed every CI check, and `make signoff SIGNOFF_ARGS=--record` gave
  `SIGNOFF OPEN` for `signoff/dre.toml`: 30 checks passed, DRC with the
  kit's extra rules, LVS, IR drop and both modes' timing at three corners
  among them, and only `rebuilt` open, because the committed views are
  release 2.1's. `signoff/dre_g140.toml` on the same layout failed setup
  as listed (-0.415 ns on 23 endpoints) and `rebuilt`, and its run ended in
  `SIGNOFF FAIL` only on a pending row for `record` that the run's own
  recording made empty, which is now removed;
- grade 140 is not closed. Release 2.1's routed layout, timed with grade
  140's constraints, fails only six endpoints of band 2's complex multiply
  (-0.192 ns, run 22). The head's layout of run 23 misses by 0.415 ns at a
  decoder slot gate in sign-off, and by 0.476 ns on 113 endpoints with the
  hand-off parasitics, and the SRAM's derated access fits 6.982 ns by 19 ps. The plan's section Speed grade 140 gives
  the changes proposed for each class, within the present stages and 2.5% of
  area. None of them is built.

| Target | Limit | Release 2.1, signed off (runs 16, 19) | Head at 127.875 MHz, sign-off (run 23) | Grade 140 on release 2.1's layout (run 22) |
|---|---|---|---|---|
| Setup, clk_smp and clk_mem, slow corner | 0.23 / 0.30 ns uncertainty, 5% OCV | +0.691 ns worst | +0.423 ns worst | -0.192 ns, 6 endpoints; strobe to copy gate +0.295 ns |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.065 ns worst (fast) | +0.057 ns worst (fast) | +0.060 ns (survey parasitics) |
| Insertion delay | 3.0 ns | 2.04 ns (slow) | 2.07 ns (slow) | 2.17 ns (survey), about 2.36 ns with the lead that grade 140 needs |
| Skew outside the scheduled offsets | 0.6 ns a domain | 0.17 ns | 0.16 ns | not run |
| SRAM clock offsets | within 150 ps of the skew schedule | all 18 pins at every sign-off corner (own check) | all 18 pins at every corner (own check) | `B_CLK` lead 1.25 ns needed for 0.5 ns of read margin |
| SRAM access, slow, derated, against the period | one access a cycle | 0.847 ns to spare | 0.857 ns to spare (survey) | 0.009 ns to spare |
| Outline | 1.25:1, 65% start, under 7 mm2 | 2569.44 x 2044.98 um, 5.25 mm2, 65.0% at freeze | unchanged, 65.0% start | unchanged |
| Placed cells | about 110,000 | 136,191; 120,676 standard cells synthesized | 135,531; 120,559 synthesized | release 2.1's layout |
| Hold-buffer area | under 2% of cell area | 0.33% (own check) | 0.34% (own check) | release 2.1's layout |
| Static IR drop | 3% a rail | 0.158% at the assumed feed points | 0.159% at the same feed points | not run |
| Throughput | 1 sample a clock a band | 1.000 (bench `workload`) | 1.000 | 1.000 at 6.982 ns (run 21) |
| Epoch-to-output latency | at most 24 clk_smp cycles | 22 (bench `latency`) | 22 | 22 at 6.982 ns (run 21) |
| DRC, LVS, antennas, router | none | none | none | not run |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9% / 99.3%; 28 of 30 and 19 of 20 | 99.9% / 99.3%; 28 of 30 and 19 of 20 | the same at 6.982 ns (run 21) |

Open and thin, as the records give them: revision C is not closed or signed
off for grade 140, and its views (`views/`) are still release 2.1's, so
sign-off's `rebuilt` check fails on the head's layout until they are renewed
at its closure (`signoff/pending`); the survey's margins at 6.982 ns are thin
and the SRAM's access leaves 9 ps on release 2.1's layout and 19 ps on the
head's, which holds only while revision C keeps release 2.1's `B_CLK` slews
and `B_DOUT` loads; the figures after the proposed changes are estimates; a
count snapshot taken at the edge where `rst_smp_n`'s asynchronous assertion
reaches the counts can mix old and cleared bits for one refresh, which the
specification states and no check covers (design review R36); the
release-edge epoch and the copy clock gate's enable cannot be seen at the
ports and rest on the equivalence proof; hold at the fast corner is thin on
input ports; mutants 14, 15 and 100 survive the bench at both grades (mutant
15 is caught by the own four-state check); the count case runs clk_mem at
2.4 ns for most of its cycles, a bench device that the bench record
describes; the IR figure rests on the chip grid's feed points that the
integration notes require; and no chip-level DRC or LVS of a merged layout
has been run (run 12).

Five bands synthesized to 3.28 mm2 of scan-netlist cells, which puts the die at
8.8 mm2, so the block is built with `NUM_BANDS` = 3 (run 01). Every figure above
names its run in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
for both grades (`signoff/dre.toml` at 7.820 ns and `signoff/dre_g140.toml` at
6.982 ns) and the reference model's self-checks with both grades' vectors;
the flow at full size through synthesis, floorplan, placement, clock trees,
routing and GDS at 127.875 MHz; the hand-off views; the floorplan, flow, skew,
hold-buffer, abstract, view, hand-off SDC, spare-cell and fingerprint checks
and the chip-level integration trial, each also on a planted fault; an early
sign-off of both grades' constraints on the placed design; and the
equivalence proof, chain flush and four-state checks on the routed netlist.
`make signoff` rebuilds everything from a clean checkout, runs the project's
own checks and the RTL proof against release 2.1's RTL with the count copy's
patch, and then the whole
sign-off of each grade on the same layout, one after the other, since the two
do not fit in memory side by side. In run 23 `make signoff` took 2 h 28 min,
most of it in the kit's extra DRC rules. `SIGNOFF_ARGS=--record` renews
[runs/signoff.csv](runs/signoff.csv). `make survey-release-2.1` rebuilds
release 2.1 from its commit inside the build folder and times it at both
grades (run 22). Each stage reruns only when its inputs' content changes.
`build/` holds every result and is never committed. `make doc/layout.png`
redraws the picture above from the routed layout, and `make doc/spares.png`
the spare groups ([doc/spares.png](doc/spares.png)) and one group with its
tie nets ([doc/spare_group.png](doc/spare_group.png)).

The project needs:

- the sign-off command `signoff`, which judges the design (only `SIGNOFF PASS`
  is signed off);
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/](tools/README.rst), and OpenROAD-flow-scripts;
- Verilator, OpenROAD (for pictures), KLayout, Python 3 and the IHP SG13G2 PDK.

## Hand-off

[doc/integration.rst](doc/integration.rst) tells the chip team how to place,
power, clock, time and test the block, and what changed for the chip in
releases 2.0 and 2.1. Everything below is rebuilt by make from a clean
checkout under `build/dre/`. At the head that is revision C's layout at
127.875 MHz, which is not a release: release 2.1's hand-off set is rebuilt at
`20ab2b1` with `make eco2 eco2-handoff`, under `build/eco2/` and the same
names.

| Item | Make target | Where |
|---|---|---|
| GDS | `make handoff` (`make gds` alone for the layout) | `handoff/layout/dre.gds` |
| Routed database and DEF | `make handoff` | `handoff/layout/dre.odb`, `dre.def` |
| LEF abstract, pins and straps open to the chip | `make handoff` | `handoff/lef/dre.lef`, committed as [views/dre.lef](views/dre.lef) |
| Liberty, modes `func` and `shift`, slow, typical, fast | `make handoff` | `handoff/lib/dre_MODE_CORNER.lib`, committed under [views/](views/) |
| Netlist, without and with supplies | `make handoff` | `handoff/netlist/dre.v`, `dre.pg.v` |
| SPEF, slow (maximum RC), typical, fast (minimum RC) | `make handoff` | `handoff/spef/*.spef` |
| SDC, modes `func` and `shift` | `make handoff` | `handoff/sdc/dre_func.sdc`, `dre_shift.sdc` |
| Skew schedule and routed leads | `make check-skew check-skew-corners` | [doc/skew_schedule.rst](doc/skew_schedule.rst), `reports/skew*.rpt` |
| Hold-buffer area against its budget | `make check-hold-buffers` | `reports/hold_buffers.rpt` |
| Abstract against the routed layout | `make check-abstract` | `handoff/reports/abstract_check.txt`, [run 12](runs/12-handoff-trial.rst) |
| Models against the layout, both modes | `make check-views` | `handoff/reports/views_*.txt`, [run 12](runs/12-handoff-trial.rst) |
| Chip-level trial from the views alone | `make check-trial` | `trial/trial/trial.txt`, [run 12](runs/12-handoff-trial.rst) |
| Spare groups: cells, area, reach, clock and chain of each spare flip-flop | `make check-spares` | `reports/spare_report.txt`, [run 15](runs/15-revision-b.rst) |
| Release fingerprint of the layout and its tools | `make fingerprint`, `make check-fingerprint` | `fingerprint.txt`, committed in `signoff/` at a release (release 2.1's at `20ab2b1`) |
| RTL against release 2.1's with the count copy's patch | `make rtl-proof` | `build/rtl-proof/report.txt`, [run 23](runs/23-count-copy-reset.rst) |
| Grade 140 survey of release 2.1's layout | `make survey-release-2.1` | `survey-release-2.1/survey.txt`, [run 22](runs/22-grade140-survey.rst) |
| Run records | | [runs/](runs/runs.rst) |

The committed views are checked against the rebuilt ones by sign-off's
`rebuilt` check, and `make views` copies the rebuilt views over the committed
ones. A metal-only fix must start from exactly the layout that was taped out,
so `make check-fingerprint` compares a rebuild with the committed fingerprint
item by item, and stops on any difference. The head's layout is not released,
so no fingerprint of it is committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dre` (revision C: release 2.1's function with the count copy's fix) |
| `eco/` | cone extraction and database-edit scripts for ECOs on a routed layout, all-layer and metal-only |
| `eco/release-1.2/`, `eco/release-2.1/` | ECO 1's and ECO 2's scripts, patches, sign-off configurations and fingerprints as they stand at `630e287` and `20ab2b1`, under their paths there; they run only at those commits, and neither make nor CI uses them at the head |
| `tb/`, `tests/` | top-level testbench, netlist benches, vector generator and its vectors for each grade |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC for modes `func` and `shift`, and grade 140's `func` |
| `views/` | LEF abstract and Liberty models of release 2.1, written by `make handoff` |
| `flow/` | flow settings and the floorplan, grid, scan, clock, report and hand-off scripts |
| `tools/` | tool settings, synthesis script, versions and steps |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations of both grades, locked limits and open items |
| `doc/` | interface specification, plan, design review, skew schedule, integration notes |
| `runs/` | table and records of the runs |
