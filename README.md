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

**Release 1.1.** Commit `76f70da` is signed off. From a clean checkout with an
empty build folder, `make signoff SIGNOFF_ARGS=--record` rebuilt the design and
the hand-off set, passed the project's own checks and ended in `SIGNOFF PASS`
with 30 checks passed, DRC with the kit's extra rules and LVS included, and
`signoff run signoff/dre.toml --release` passed too, with 31 (run 13). Later
commits change only records and documents. The figures are recorded in
[runs/signoff.csv](runs/signoff.csv), and nothing is listed in
[signoff/pending](signoff/pending).

Release 1.1 changes only the hand-off views, their scripts and checks, and the
documents of release 1.0 (commit `572f22a`, run 11). The RTL, constraints,
flow and layout are release 1.0's, and the routed DEF is the same, byte for
byte. What changed (run 12):

- the abstract leaves a cut-out round every signal pin and supply strap, so a
  chip wire can reach each pin on its own layer and a TopVia2 each strap, and
  `make check-abstract` shows on the routed GDS that nothing of another net is
  exposed;
- Liberty models of mode `shift` join those of mode `func` at every corner,
  and every model file is named by its mode and corner;
- `make check-trial` builds a chip-level top from the views alone, feeds and
  routes it and times it in both modes through the models, and it refuses
  release 1.0's abstract.

| Target | Limit | Measured (run 13) |
|---|---|---|
| Setup, clk_smp and clk_mem, slow corner | 0.23 / 0.30 ns uncertainty, 5% OCV | +0.784 ns worst |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.051 ns worst (fast) |
| Insertion delay | 3.0 ns | 2.07 ns (clk_smp, slow) |
| Skew outside the scheduled offsets | 0.6 ns a domain | 0.18 ns |
| SRAM clock offsets | within 150 ps of the skew schedule | all 18 pins at every sign-off corner, worst 0.107 ns (own check) |
| Outline | 1.25:1, 65% start, under 7 mm2 | 2569.44 x 2044.98 um, 5.25 mm2, 65.0% at freeze |
| Placed cells | about 110,000 | 135,888; 120,649 standard cells synthesized, SRAMs not counted |
| Hold-buffer area | under 2% of cell area | 0.36% (own check) |
| Static IR drop | 3% a rail | 0.12% at the assumed feed points |
| Throughput | 1 sample a clock a band | 1.000 (bench `workload`) |
| Epoch-to-output latency | at most 24 clk_smp cycles | 22 (bench `latency`) |
| DRC, LVS, antennas, router | none | none |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9% / 99.3%; 93% and 90% |

Open and thin, as the records give them: hold at the fast corner has 0.051 ns
beyond its uncertainty, on input ports (run 13); mutants 14, 15, 98 and 109
survive the sign-off bench (mutant 15 is caught by the own four-state check);
1,859 of 42,286 compare points of sign-off's RTL check rest on random cycles;
the IR figure rests on the chip grid's feed points that the integration notes
require; and the views have been tried only in the chip-level trial, which
writes no GDS, so no chip-level DRC or LVS of a merged layout has been run
(run 12).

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
the routed netlist. `make signoff` rebuilds everything from a clean checkout,
runs the project's own checks and then the whole sign-off (about two hours and
30 GB; `make signoff SIGNOFF_ARGS=--record` also renews
[runs/signoff.csv](runs/signoff.csv)). Each stage reruns only when its inputs'
content changes. `build/` holds every result and is never committed.
`make doc/layout.png` redraws the picture above from the routed layout.

The project needs:

- the sign-off command `signoff`, which judges the design (only `SIGNOFF PASS`
  is signed off);
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/](tools/README.rst), and OpenROAD-flow-scripts;
- Verilator, OpenROAD (for pictures), KLayout, Python 3 and the IHP SG13G2 PDK.

## Hand-off

[doc/integration.rst](doc/integration.rst) tells the chip team how to place,
power, clock, time and test the block. Everything below is rebuilt by make
from a clean checkout, under `build/dre/`.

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
| Run records | | [runs/](runs/runs.rst) |

The committed views are checked against the rebuilt ones by sign-off's
`rebuilt` check, and `make views` copies the rebuilt ones over them.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dre` |
| `tb/`, `tests/` | top-level testbench, netlist benches, vector generator and its vectors |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC for modes `func` and `shift` |
| `views/` | LEF abstract and Liberty models, written by `make handoff` |
| `flow/` | flow settings and the floorplan, grid, scan, clock, report and hand-off scripts |
| `tools/` | tool settings, synthesis script, versions and steps |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | interface specification, plan, design review, skew schedule, integration notes |
| `runs/` | table and records of the runs |
