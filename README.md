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

**Release 2.1 is signed off at commit `20ab2b1` (run 19).** ECO 2 is a
metal-only fix of revision B on its spare cells: an epoch is now the strobe's
rising edge, and IDENT reads 0xDE13, with a revision level in bits 7 to 4
(interface specification, sections Trajectory and Register ring). `make eco2`
patches a copy of the sources with [eco/eco2.patch](eco/eco2.patch), checks
that the rebuilt revision B matches the release fingerprint, and edits its
routed database in metal only ([plan](doc/plan.rst), section Metal fix 1). No
cell, filler or base layer moves: six spares of two groups take the change, 13
nets are routed again, and Metal1 to Metal5 and Via1 to Via4 are the masks that
change (run 17). From a clean checkout with an empty build folder,
`make signoff SIGNOFF_ARGS=--record` rebuilt revision B, signed it off
(`SIGNOFF PASS dre`, 31 checks), built the fix on it, passed the fix's own
checks and signed it off (`SIGNOFF PASS dre_eco2`, 32 checks), DRC with the
kit's extra rules and LVS included, in 2 h 23 min. `signoff run
signoff/dre_eco2.toml --release` then passed on the same build with 33 checks
and `signoff/pending` empty (run 19). The figures below come from commit
`20ab2b1`; the run records were committed after it.

**Release 2.0** is the release before it. Revision B, the block's next
full-layer build, is signed off at commit `0f5828d`. From a clean checkout with
an empty build folder, `make signoff SIGNOFF_ARGS=--record` rebuilt synthesis,
the layout and the hand-off set, passed the project's own checks, each with its
planted fault, and ended in `SIGNOFF PASS` with 31 checks passed, DRC with the
kit's extra rules and LVS included. `signoff run signoff/dre.toml --release`
then passed on the same build with 32 (run 16).

Release 2.1 changes from release 2.0:

- the decoder takes `traj_epoch && !strobe_previous` for its stage clear, load
  enables, `epoch` register and copy clock gate, with a new register
  `strobe_previous` on a clk_smp spare flip-flop that stays on its chain;
- bit 4 of IDENT rises, through a spare NOR2 and inverter on the ring's read
  path;
- the bench, model and vectors of the fix's copy test both rules, and revision
  B's RTL fails them as a planted fault of the fix's configuration;
- the Liberty models are rebuilt from the fixed layout under
  [views/eco2](views/eco2), and the abstract is revision B's byte for byte;
- the fixed layout's own fingerprint is committed for the next fix, and
  `make eco2-masks` compares its GDS with revision B's layer by layer.

Revision B has release 1.2's function, outline, pins, macro places, clocks,
modes and limits (run 15), with ECO 1's saturating counts in its sources and
101 spare-cell groups for metal-only fixes.

Releases are rebuilt from their own commits: `20ab2b1` (release 2.1, run 19),
`0f5828d` (release 2.0, run 16),
`630e287` (release 1.2, `make eco1` for ECO 1's layout, run 14) and `76f70da`
(release 1.1, run 13). The sign-off figures of release 1.2's configuration
(`dre_eco1` rows of `runs/signoff.csv`) are kept at commit `3c691cd`.

| Target | Limit | Revision B, signed off (run 16) | ECO 2, release 2.1, signed off (runs 17, 19) |
|---|---|---|---|
| Setup, clk_smp and clk_mem, slow corner | 0.23 / 0.30 ns uncertainty, 5% OCV | +0.691 ns worst | +0.691 ns worst; strobe to copy gate +1.158 ns (own report) |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.065 ns worst (fast) | +0.065 ns worst (fast); new register +0.097 ns (own report) |
| Insertion delay | 3.0 ns | 2.04 ns (slow) | clock tree unchanged (frozen) |
| Skew outside the scheduled offsets | 0.6 ns a domain | 0.17 ns | clock tree unchanged (frozen) |
| SRAM clock offsets | within 150 ps of the skew schedule | all 18 pins at every sign-off corner, worst 0.114 ns (own check) | all 18 pins, no miss (own check) |
| Outline | 1.25:1, 65% start, under 7 mm2 | 2569.44 x 2044.98 um, 5.25 mm2, 65.0% at freeze | unchanged (frozen) |
| Placed cells | about 110,000 | 136,191; 120,667 standard cells synthesized, SRAMs not counted | 136,191, none added, removed, moved or resized |
| Hold-buffer area | under 2% of cell area | 0.33% (own check) | 0.33% (own check) |
| Static IR drop | 3% a rail | 0.158% at the assumed feed points | 0.158% |
| Power, workload, typical | none | 201.4 mW | 201.4 mW |
| Spare cells | about 1% of cell area | 101 groups, 0.97%; farthest site 343.6 um from a group (own check) | 6 of 1,616 used, every other as inserted (own check) |
| Throughput | 1 sample a clock a band | 1.000 (bench `workload`) | 1.000 |
| Epoch-to-output latency | at most 24 clk_smp cycles | 22 (bench `latency`) | 22, from the strobe's rising edge |
| DRC, LVS, antennas, router | none | none | none; base layers identical, 9 metal and via masks changed |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9% / 99.3%; 28 of 30 and 19 of 20 | 99.9% / 99.3%; 28 of 30 and 19 of 20 |

Open and thin, as the records give them: the fix's spare buffer
drives the released strobe tree rather than the loads themselves, because of
the fanout limit, and the new register's D comes from a spare inverter on that
tree rather than from the net that fed `epoch` (run 17); whether the decoder's
first edge after reset is an epoch, and the copy clock gate's enable, cannot be
seen at the ports and rest on the equivalence proof; hold at the fast corner
has +0.065 ns beyond its uncertainty, on input ports; mutants 14, 15 and 100
survive the bench (mutant 15 is caught by the own four-state check); 1,890 of
42,289 compare points of the fix's RTL check rest on random cycles; the count
case runs clk_mem at 2.4 ns for most of its 1.2 million clk_smp cycles, a bench
device that the bench record describes; the IR figure rests on the chip grid's
feed points that the integration notes require; and no chip-level DRC or LVS
of a merged layout has been run (run 12).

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
design; the equivalence proof, chain flush and four-state checks on the
routed netlist; and ECO 2 through its GDS, with its start against the release
fingerprint, its users, mask list and fingerprint checks, its routed timing and
the patched bench. `make signoff` rebuilds everything from a clean checkout,
runs the project's own checks and the RTL proof, and then revision B's whole
sign-off. It builds ECO 2 on it and runs the fix's own checks beside that
run, and then the fix's whole sign-off (`signoff/dre_eco2.toml`). The fix's
run starts once 38 GB have stayed free for 5 min, or when revision B's ends;
in run 19 it started when revision B's ended, and the whole took 2 h 23 min,
most of each sign-off in the kit's extra DRC rules. `SIGNOFF_ARGS=--record` renews
[runs/signoff.csv](runs/signoff.csv). Each stage reruns only when its inputs'
content changes. `build/` holds every result and is never committed.
`make doc/layout.png` redraws the picture above from the routed layout,
`make doc/spares.png` the spare groups ([doc/spares.png](doc/spares.png)) and
one group with its tie nets ([doc/spare_group.png](doc/spare_group.png)), and
`make doc/eco2.png` the spares that ECO 2 used, with its new wires
([doc/eco2.png](doc/eco2.png)).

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
checkout, under `build/dre/` for revision B and under `build/eco2/` for
release 2.1 (`make eco2 eco2-handoff`, the same names).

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
| ECO 2: mapping onto spares, used spares, masks that change, arcs that moved, risk paths | `make eco2-checks` | `build/eco2/reports/mapping.txt`, `used_spares.txt`, `masks.rst`, `arcs.txt`, `risk_paths.txt`, [run 17](runs/17-eco2.rst) |
| ECO 2's models and fingerprint | `make eco2-views`, `make eco2-fingerprint` | [views/eco2](views/eco2), [signoff/dre_eco2.fingerprint](signoff/dre_eco2.fingerprint) |
| Run records | | [runs/](runs/runs.rst) |

The committed views are checked against the rebuilt ones by sign-off's
`rebuilt` check, and `make views` copies the rebuilt views over the committed
ones. A metal-only fix must start from exactly the layout that was taped out,
so `make check-fingerprint` compares a rebuild with the committed fingerprint
item by item, and stops on any difference. ECO 2 starts only after that
comparison has passed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dre` (frozen; revision B carries ECO 1) |
| `eco/` | ECO 2's patch, change and make include; cone extraction and database-edit scripts for ECOs on a routed layout, all-layer and metal-only |
| `tb/`, `tests/` | top-level testbench, netlist benches, vector generator and its vectors |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC for modes `func` and `shift` |
| `views/` | LEF abstract and Liberty models, written by `make handoff`; ECO 2's models in `views/eco2/` |
| `flow/` | flow settings and the floorplan, grid, scan, clock, report and hand-off scripts |
| `tools/` | tool settings, synthesis script, versions and steps |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations of revision B and ECO 2, locked limits, layout fingerprints and open items |
| `doc/` | interface specification, plan, design review, skew schedule, integration notes |
| `runs/` | table and records of the runs |
