11 Release sign-off from a clean checkout
=========================================

Commit ``572f22a`` carries the hand-off views, the checks at the sign-off
corners, the four-state check in traffic and the model's tail rule. The RTL
and the flow are those of run 08. In a fresh clone with an empty build
folder, ``make signoff SIGNOFF_ARGS=--record`` rebuilt synthesis, the layout
and the hand-off set and ran the project's own checks, each with its planted
fault, and then the whole sign-off with the kit's extra DRC rules. ``signoff
run signoff/dre.toml --release`` ran the release bars on the same build. Both
passed. The routed DEF is byte for byte that of run 08, and every recorded
figure equals run 08's, so ``runs/signoff.csv`` came out unchanged.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  drc          3 of 3 items passed, 5302 s
   PASS  lvs          10 of 10 items passed, 951 s
   PASS  rtl          7 of 7 items passed, 1161 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dre: 30 passed; not applicable: frozen, levels, faults, record
   make signoff exit 0 after 5845 s

   PASS  record       18 of 18 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS dre: 31 passed; not applicable: frozen, levels, faults
   release exit 0 after 1566 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 11
   * - Setup slack, func, slow
     - +0.784 ns
     - +0.784 ns
   * - Hold slack, func and shift, fast
     - +0.051 ns
     - +0.051 ns
   * - Setup slack, shift, slow
     - +13.516 ns
     - +13.516 ns
   * - Clock latency, skew, port skew
     - 2.073, 0.175, 0.089 ns
     - 2.073, 0.175, 0.089 ns
   * - Power (workload, typical), IR drop
     - 202.25 mW, 0.120%
     - 202.25 mW, 0.120%
   * - Synthesized, placed cells
     - 120,649, 135,888
     - 120,649, 135,888
   * - Die area (goal at most 5,254,454 um2)
     - 5,254,454 um2
     - 5,254,454 um2
   * - Committed views against rebuilt
     - not checked
     - 4 of 4 equal
   * - Checks passed
     - 29
     - 30 (with ``--record``), 31 (``--release``)

The first attempt ran both sign-off runs side by side and ran out of memory:
the kernel killed the sign-off command's process of ``make signoff`` (11 GB)
30 minutes after it started, when synthesis, the layout, the hand-off set and
the own checks had passed. The release run went on alone, and then
``make signoff`` ran again in the same clone, which reran the own checks and
the whole sign-off on that build, in 97 minutes on one run at a time.

Worst paths
-----------

Each mode binds for setup at the slow corner and for hold at the fast corner.
The paths below are from the sign-off command's own reports of this run.

Setup, mode ``func``, slow corner, +0.784 ns. The complex multiply of band 2's
rotator, from ``rotator.cosine[13]`` to ``rotator.w_q[17]``: the launch clock
arrives at 2.025 ns through the band's datapath clock gate, and 31 cells take
the data to 8.466 ns. The first five after the register are buffers that
repair put on its fanout (1.19 ns), and the rest is the multiplier and its
adder.

.. code-block:: text

   2.0247 ^ gen_band[2].band_unit.rotator.cosine[13]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
   2.4922 ^ gen_band[2].band_unit.rotator.cosine[13]$_DFF_P_/Q_N (sg13g2_sdfrbp_1)
   3.6857 v rebuffer18078/X (sg13g2_buf_2)
   8.4658 v gen_band[2].band_unit.rotator.w_q[17]$_DFF_P_/D (sg13g2_sdfrbp_1)
   9.6879 ^ gen_band[2].band_unit.rotator.w_q[17]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
  -0.2300    clock uncertainty
  -0.3546    library setup time
   0.7842    slack (MET)

Setup, mode ``shift``, slow corner, +13.516 ns. ``scan_en``, budgeted at 16 ns
from clk_mem, to the scan enable of ``farrow.gen_channel[1].floor2[17]`` in
band 0, a crossing bounded at 40 ns. Repair built the ``scan_en`` tree from
weak inverters, which take 7.8 ns from the pin to the register. That costs
nothing at the shift period.

.. code-block:: text

  18.1771 v input external delay
  18.2820 v input12586/X (sg13g2_buf_1)
  26.0889 v gen_band[0].band_unit.farrow.gen_channel[1].floor2[17]$_DFF_P_/SCE (sg13g2_sdfrbp_1)
  40.0000    max_delay
  13.5162   slack (MET)

Hold, modes ``func`` and ``shift``, fast corner, +0.051 ns. ``pt_in[11]`` to
``capture_bus.first_stage[11]``, the first pass-through stage. The input
budget is 0 ns after the reference register's arrival (0.834 ns), and the
port and its input buffer take 0.089 ns, while the capture register's clock
arrives 0.077 ns after the reference. Shift mode holds the same budget of 0 ns,
so its worst hold path is the same.

.. code-block:: text

   0.8338    input external delay (reference register's arrival)
   0.8711 v pt_in[11] (in)
   0.9224 v input12452/X (sg13g2_buf_1)
   0.9225 v capture_bus.first_stage[11]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
   0.9106 ^ capture_bus.first_stage[11]$_DFF_PP0_/CLK (sg13g2_sdfrbp_1)
   0.0500    clock uncertainty
  -0.0889    library hold time
   0.0509   slack (MET)

The ten worst hold paths at the fast corner are the same in both modes, and
all ten are input ports. The worst of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Of the ten worst
     - Worst slack (ns)
     - Worst path
   * - port
     - 10 (``pt_in`` 1, ``pb_data`` 9)
     - +0.051
     - ``pt_in[11]`` to ``capture_bus.first_stage[11]``
   * - scan hop
     - 0
     - +0.133
     - ``capture_bus.pt_out[1]`` to the scan input of ``capture_bus.pt_out[48]``
   * - crossing (synchroniser stage)
     - 0
     - +0.147
     - ``writer.tail_sync.chain[0][7]`` to ``chain[1][7]``, band 2
   * - other
     - 0
     - +0.147
     - ``writer.count[11]`` to ``writer.count_written[11]``, band 2
   * - SRAM write port
     - 0
     - +0.189
     - ``writer.write_data[16]`` to ``A_DIN[16]``, band 0, bank 0

The flow repairs hold after the clock tree and again at global route, each
time to a margin of 0.1 ns on its own parasitics. At global route it ended at
+0.100 ns, its last endpoints ``writer.write_data`` of band 2, fed by
``pb_data``. After detailed routing the flow's own extraction reads +0.061 ns
for clk_mem at the fast corner, and sign-off's extraction with minimum RC
(capacitance times 0.88) +0.051 ns. So the margin that the repair left on its
estimate is what the routed wires and the minimum-RC corner use up, on the
short port paths, whose delay is the port and one input buffer. No check
fails, so the flow is not changed. A hold repair after detailed routing, with
the extracted parasitics, is the step that would widen the margin.

Not checked
-----------

Sign-off does not judge the skew schedule's leads, the hold-buffer budget, the
models against the layout, the chains or the four-state runs, which the own
checks before it cover. The stricter antenna deck of the kit's notes was not
run. The hand-off views were not tried in a chip-level flow.
