# Olearia-DRE

Olearia-DRE is the Doppler and delay re-rendering engine of a GNSS
record-and-playback test set. Each band buffers a recorded stream of 4-bit I/Q
samples in three two-port SRAMs, reads it at a position that a second-order
integrator moves every sample, interpolates with a fifth-order Farrow filter and
rotates the carrier by the same delay, so that code and carrier stay consistent.
It is one flat block, `dre`, in IHP SG13G2, with three bands, nine SRAMs, three
asynchronous clocks (127.875 MHz datapath) and full scan. The RTL is frozen.

![Routed layout of run 11](doc/layout.png)

## Status

**Release 1.2.** ECO 1 is signed off at commit `630e287`. From a clean checkout with
an empty build folder, `make signoff SIGNOFF_ECO1_ARGS=--record` rebuilt
release 1.1's design, ECO 1 and both hand-off sets, passed the project's own
checks on both, and ended ECO 1's sign-off in `SIGNOFF PASS` with 32 checks
passed, DRC with the kit's extra rules and LVS included. On the same build,
`signoff run signoff/dre_eco1.toml --release` passed too, with 33 (run 14). The make
was then stopped before release 1.1's own run, which would repeat the kit's
extra DRC rules (3 h on ECO 1's GDS) on a layout that this build reproduced
byte for byte, and release 1.1's release run was not made. Release 1.1's last full and release runs are
run 13, so that item stays open in [signoff/pending](signoff/pending). Later
commits change only records and documents, and the figures are recorded in
[runs/signoff.csv](runs/signoff.csv).

Release 1.2 is ECO 1 on release 1.1 (commit `76f70da`, run 13), made as a
script on its routed database. The three status counts of each band stop at
65,535 instead of wrapping, so firmware that polls them less often than every
512.5 us never reads a small number after a long underflow. Nothing else of
the function, the ports, the outline or the placement changed (run 14):

- `eco/eco1.patch` changes the counts in the RTL, the reference model and the
  bench, whose `saturation` run now drives one count of each band past 65,535
  and fails on release 1.1's RTL;
- `make eco1` synthesizes the patched sources and replaces the 279 cells of
  the old count logic in the release's routed database with 328 new ones,
  placed in free sites beside the count registers, with no other cell moved
  and 952 nets routed again;
- [signoff/dre_eco1.toml](signoff/dre_eco1.toml) judges the ECO with the same
  limits, against release 1.1's layout as frozen, and the release's own
  checks run on it too;
- the LEF abstract is release 1.1's, but the Liberty models moved by up to
  41 ps, so release 1.2's are committed under [views/eco1/](views/eco1/).

Release 1.1's RTL, constraints and scripts are unchanged, so make still
rebuilds its database, byte for byte, and `make signoff` judges both.

| Target | Limit | Measured, release 1.2 (run 14) |
|---|---|---|
| Setup, clk_smp and clk_mem, slow corner | 0.23 / 0.30 ns uncertainty, 5% OCV | +0.784 ns worst |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.051 ns worst (fast) |
| Insertion delay | 3.0 ns | 2.07 ns (slow) |
| Skew outside the scheduled offsets | 0.6 ns a domain | 0.18 ns |
| SRAM clock offsets | within 150 ps of the skew schedule | all 18 pins at every sign-off corner, worst 0.106 ns (own check) |
| Outline | 1.25:1, 65% start, under 7 mm2 | 2569.44 x 2044.98 um, 5.25 mm2, 65.0% at freeze |
| Placed cells | about 110,000 | 135,937; 120,667 standard cells synthesized from the patched RTL, SRAMs not counted |
| Hold-buffer area | under 2% of cell area | 0.36% (own check) |
| Static IR drop | 3% a rail | 0.12% at the assumed feed points |
| Throughput | 1 sample a clock a band | 1.000 (bench `workload`) |
| Epoch-to-output latency | at most 24 clk_smp cycles | 22 (bench `latency`) |
| DRC, LVS, antennas, router | none | none |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9% / 99.3%; 93% and 95% |

Open and thin, as the records give them: release 1.1's own sign-off was not repeated in run 14, as above; hold at
the fast corner has 0.051 ns beyond its uncertainty, on input ports; mutants
14, 15 and 100 survive the ECO's bench (mutant 15 is caught by the own
four-state check), and mutant 109 left the draw when the RTL changed without
being caught; 1,884 of 42,286 compare points of sign-off's RTL check rest on
random cycles; the 12 bench runs take 37 s of RTL simulation, near the 40 s
that sign-off allows them, since the count case runs 793,000 clk_smp cycles
with clk_mem at 1 ns for most of them; the IR figure rests on the chip grid's
feed points that the integration notes require; and no chip-level DRC or LVS of
a merged layout has been run (run 12).

Five bands synthesized to 3.28 mm2 of scan-netlist cells, which puts the die at
8.8 mm2, so the block is built with `NUM_BANDS` = 3 (run 01). Every figure above
names its run in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
and the reference model's self-checks; the flow at full size through
synthesis, floorplan, placement, clock trees, routing and GDS; the hand-off
views; the floorplan, flow, skew, hold-buffer, abstract, view and hand-off SDC
checks and the chip-level integration trial, each also on a planted fault; an early sign-off of the constraints on the
placed design; and the equivalence proof, chain flush and four-state checks on
the routed netlist. It then builds ECO 1 (`make eco1`), checks its routed
timing and frozen exceptions, and runs the sign-off command's bench, coverage
and mutant checks on the patched sources. `make signoff` rebuilds release
1.1's design and ECO 1 from a clean checkout, runs the project's own checks on
both, and then the whole sign-off of each, ECO 1 first. ECO 1's took 3 h and
up to 40 GB in run 14, most of the time in the kit's extra DRC rules.
`SIGNOFF_ARGS=--record` and `SIGNOFF_ECO1_ARGS=--record` renew the two rows of
[runs/signoff.csv](runs/signoff.csv). Each stage reruns
only when its inputs' content changes. `build/` holds every result and is never
committed. `make doc/layout.png` redraws the picture above from the routed
layout, and `make doc/eco1.png` the ECO's cells beside band 0's count
registers.

The project needs:

- the sign-off command `signoff`, which judges the design (only `SIGNOFF PASS`
  is signed off);
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/](tools/README.rst), and OpenROAD-flow-scripts;
- Verilator, OpenROAD (for pictures), KLayout, Python 3 and the IHP SG13G2 PDK.

## Hand-off

[doc/integration.rst](doc/integration.rst) tells the chip team how to place,
power, clock, time and test the block, and what changed for the chip in
release 1.2. Everything below is rebuilt by make from a clean checkout, under
`build/eco1/` for release 1.2 and under `build/dre/` for release 1.1.

| Item | Make target | Where |
|---|---|---|
| GDS | `make handoff` (`make gds` alone for the layout) | `handoff/layout/dre.gds` |
| Routed database and DEF | `make handoff` | `handoff/layout/dre.odb`, `dre.def` |
| LEF abstract, pins and straps open to the chip | `make handoff` | `handoff/lef/dre.lef`, committed as [views/dre.lef](views/dre.lef) |
| Liberty, modes `func` and `shift`, slow, typical, fast | `make handoff` | `handoff/lib/dre_MODE_CORNER.lib`, committed under [views/eco1/](views/eco1/) (release 1.1's under [views/](views/)) |
| Netlist, without and with supplies | `make handoff` | `handoff/netlist/dre.v`, `dre.pg.v` |
| SPEF, slow (maximum RC), typical, fast (minimum RC) | `make handoff` | `handoff/spef/*.spef` |
| SDC, modes `func` and `shift` | `make handoff` | `handoff/sdc/dre_func.sdc`, `dre_shift.sdc` |
| Skew schedule and routed leads | `make check-skew check-skew-corners` | [doc/skew_schedule.rst](doc/skew_schedule.rst), `reports/skew*.rpt` |
| Hold-buffer area against its budget | `make check-hold-buffers` | `reports/hold_buffers.rpt` |
| Abstract against the routed layout | `make check-abstract` | `handoff/reports/abstract_check.txt`, [run 12](runs/12-handoff-trial.rst) |
| Models against the layout, both modes | `make check-views` | `handoff/reports/views_*.txt`, [run 12](runs/12-handoff-trial.rst) |
| Chip-level trial from the views alone | `make check-trial` | `trial/trial/trial.txt`, [run 12](runs/12-handoff-trial.rst) |
| ECO 1: its stage's report and the release's checks on it | `make eco1 eco1-checks` | `build/eco1/reports/eco.txt`, [run 14](runs/14-eco1.rst) |
| Run records | | [runs/](runs/runs.rst) |

The check targets above judge release 1.1's build, and `make eco1-checks` runs
each of them on ECO 1's. The committed views are checked against the rebuilt
ones by sign-off's `rebuilt` check. `make views` copies release 1.1's rebuilt
views over the committed ones, and `make eco1-views` release 1.2's.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dre` (release 1.1, frozen) |
| `eco/` | ECO 1: the patch of the RTL, model and bench, the stage's scripts and its make rules |
| `tb/`, `tests/` | top-level testbench, netlist benches, vector generator and its vectors |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC for modes `func` and `shift` |
| `views/` | LEF abstract and Liberty models, written by `make handoff`; release 1.2's models in `views/eco1/` |
| `flow/` | flow settings and the floorplan, grid, scan, clock, report and hand-off scripts |
| `tools/` | tool settings, synthesis script, versions and steps |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations of release 1.1 and ECO 1, locked limits and open items |
| `doc/` | interface specification, plan, design review, skew schedule, integration notes |
| `runs/` | table and records of the runs |
