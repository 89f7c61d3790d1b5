# Olearia-DRE

Olearia-DRE is the Doppler and delay re-rendering engine of a GNSS
record-and-playback test set. Each band buffers a recorded stream of 4-bit I/Q
samples in three two-port SRAMs, reads it at a position that a second-order
integrator moves every sample, interpolates with a fifth-order Farrow filter and
rotates the carrier by the same delay, so that code and carrier stay consistent.
It is one flat block, `dre`, in IHP SG13G2, with three bands, nine SRAMs, three
asynchronous clocks (127.875 MHz datapath) and full scan. The RTL is frozen.

![Routed layout of revision B, run 16](doc/layout.png)

## Status

**Release 2.0.** Revision B, the block's next full-layer build, is signed off at
commit `0f5828d`. From a clean checkout with an empty build folder,
`make signoff SIGNOFF_ARGS=--record` rebuilt synthesis, the layout and the
hand-off set, passed the project's own checks, each with its planted fault, and
ended in `SIGNOFF PASS` with 31 checks passed, DRC with the kit's extra
rules and LVS included. `signoff run signoff/dre.toml --release` then passed on
the same build with 32, and [signoff/pending](signoff/pending) is empty
(run 16). Later commits change only records and documents.

Revision B has release 1.2's function, outline, pins, macro places, clocks,
modes and limits (run 15). What changed from release 1.2:

- the RTL, reference model, interface specification and bench carry ECO 1's
  saturating status counts themselves, and the count case that fails on
  release 1.1's RTL is a planted fault of the configuration. The RTL was proved
  equal to release 1.1's RTL with ECO 1's patch
  ([runs/rtl-proof.rst](runs/rtl-proof.rst)). The ECO stage, its patch and its
  configuration left the tree, and `eco/` keeps the cone and database-edit
  scripts for later fixes;
- 101 spare-cell groups (20,158 um2, about 1% of the cell area) stand on a grid
  over the standard-cell rows, each with its own tie cells, two antenna diodes
  and a scan flip-flop on its own domain's chains, for metal-only fixes after a
  base-layer tape-out ([plan](doc/plan.rst), section Spare cells);
- the pins are placed from the committed abstract. The abstract's geometry is
  release 1.2's line for line, and only its antenna figures are new. The
  Liberty models are rebuilt from the new layout;
- a fingerprint of the routed database, the DEF and each GDS layer, with the
  tool versions and thread count, is committed as
  [signoff/dre.fingerprint](signoff/dre.fingerprint), and CI compares every
  rebuild with it;
- the bench takes 24 s of RTL simulation instead of 37 s.

Releases 1.2 and 1.1 are rebuilt from their own commits: `630e287` (release
1.2, `make eco1` for ECO 1's layout, run 14) and `76f70da` (release 1.1,
run 13).

| Target | Limit | Measured, revision B (run 16) |
|---|---|---|
| Setup, clk_smp and clk_mem, slow corner | 0.23 / 0.30 ns uncertainty, 5% OCV | +0.691 ns worst |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.065 ns worst (fast) |
| Insertion delay | 3.0 ns | 2.04 ns (slow) |
| Skew outside the scheduled offsets | 0.6 ns a domain | 0.17 ns |
| SRAM clock offsets | within 150 ps of the skew schedule | all 18 pins at every sign-off corner, worst 0.114 ns (own check) |
| Outline | 1.25:1, 65% start, under 7 mm2 | 2569.44 x 2044.98 um, 5.25 mm2, 65.0% at freeze |
| Placed cells | about 110,000 | 136,191; 120,667 standard cells synthesized, SRAMs not counted |
| Hold-buffer area | under 2% of cell area | 0.33% (own check) |
| Static IR drop | 3% a rail | 0.158% at the assumed feed points |
| Power, workload, typical | none | 201.4 mW |
| Spare cells | about 1% of cell area | 101 groups, 0.97%; farthest site 343.6 um from a group (own check) |
| Throughput | 1 sample a clock a band | 1.000 (bench `workload`) |
| Epoch-to-output latency | at most 24 clk_smp cycles | 22 (bench `latency`) |
| DRC, LVS, antennas, router | none | none |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9% / 99.3%; 28 of 30 and 19 of 20 |

Open and thin, as the records give them: hold at the fast corner has +0.065 ns
beyond its uncertainty, on input ports; mutants 14, 15 and 100 survive the bench
(mutant 15 is caught by the own four-state check); 1,874 of 42,286 compare
points of sign-off's RTL check rest on random cycles; the count case runs clk_mem
at 2.4 ns for most of its 1.1 million clk_smp cycles, a bench device that the
bench record describes; the abstract's antenna figures are not release 1.2's,
so the chip's antenna check must read the new abstract; the metal-only mode of
the database edit is not written yet, and no spare has been used; the IR figure
rests on the chip grid's feed points that the integration notes require; and
no chip-level DRC or LVS of a merged layout has been run (run 12).

Five bands synthesized to 3.28 mm2 of scan-netlist cells, which puts the die at
8.8 mm2, so the block is built with `NUM_BANDS` = 3 (run 01). Every figure above
names its run in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
and the reference model's self-checks; the flow at full size through
synthesis, floorplan, placement, clock trees, routing and GDS; the hand-off
views; the floorplan, flow, skew, hold-buffer, abstract, view, hand-off SDC,
spare-cell and fingerprint checks and the chip-level integration trial, each
also on a planted fault; an early sign-off of the constraints on the placed
design; and the equivalence proof, chain flush and four-state checks on the
routed netlist. `make signoff` rebuilds everything from a clean checkout, runs
the project's own checks and the RTL proof, and then the whole sign-off, which
took 3 h 5 min in run 16, 2 h 33 min of it in the sign-off command and most of
that in the kit's extra DRC rules. `SIGNOFF_ARGS=--record` renews
[runs/signoff.csv](runs/signoff.csv). Each stage reruns only when its inputs'
content changes. `build/` holds every result and is never committed.
`make doc/layout.png` redraws the picture above from the routed layout, and
`make doc/spares.png` the spare groups ([doc/spares.png](doc/spares.png)) and
one group with its tie nets ([doc/spare_group.png](doc/spare_group.png)).

The project needs:

- the sign-off command `signoff`, which judges the design (only `SIGNOFF PASS`
  is signed off);
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/](tools/README.rst), and OpenROAD-flow-scripts;
- Verilator, OpenROAD (for pictures), KLayout, Python 3 and the IHP SG13G2 PDK.

## Hand-off

[doc/integration.rst](doc/integration.rst) tells the chip team how to place,
power, clock, time and test the block, and what changed for the chip in
release 2.0. Everything below is rebuilt by make from a clean checkout, under
`build/dre/`.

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
| Release fingerprint of the layout and its tools | `make fingerprint`, `make check-fingerprint` | `fingerprint.txt`, committed as [signoff/dre.fingerprint](signoff/dre.fingerprint) |
| RTL against release 1.1's with ECO 1's patch | `make rtl-proof` | `rtl-proof/report.txt`, [runs/rtl-proof.rst](runs/rtl-proof.rst) |
| Run records | | [runs/](runs/runs.rst) |

The committed views are checked against the rebuilt ones by sign-off's
`rebuilt` check, and `make views` copies the rebuilt views over the committed
ones. A metal-only fix must start from exactly the layout that was taped out,
so `make check-fingerprint` compares a rebuild with the committed fingerprint
item by item, and stops on any difference.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dre` (frozen; revision B carries ECO 1) |
| `eco/` | cone extraction and database-edit scripts for ECOs on a routed layout |
| `tb/`, `tests/` | top-level testbench, netlist benches, vector generator and its vectors |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC for modes `func` and `shift` |
| `views/` | LEF abstract and Liberty models, written by `make handoff` |
| `flow/` | flow settings and the floorplan, grid, scan, clock, report and hand-off scripts |
| `tools/` | tool settings, synthesis script, versions and steps |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits, release fingerprint and open items |
| `doc/` | interface specification, plan, design review, skew schedule, integration notes |
| `runs/` | table and records of the runs |
