Run 22: speed grade 140 on release 2.1's layout
===============================================

Before any RTL change for grade 140 we timed release 2.1's routed layout, which
carries the strobe's edge detection, with the grade's constraints
(``constraints/func_g140.sdc``, clk_smp at 6.982 ns) and with its own
(``constraints/func.sdc``, 7.820 ns), and in shift mode, which has one SDC for
both grades. The layout is commit ``20ab2b1`` rebuilt in a checkout of that
commit with ``make eco2 eco2-handoff THREADS=8``, whose start matched the
release fingerprint in 44 of 44 items. Each mode and corner was timed in a
session of its own with that build's hand-off parasitics (slow with maximum
RC, fast with minimum RC), in sign-off's order: parasitics, then the SDC with
its 5% derates early and late, clocks propagated. ``scripts/grade_survey.py``
then sorted every setup and hold endpoint by unit and class. The six sessions
and the sort took 39 s on 8 threads and 1.3 GB:

.. code-block:: text

   make survey survey-fault THREADS=8 \
     SURVEY_LAYOUT=$RELEASE/build/eco2/orfs/results/ihp-sg13g2/dre/base/6_final.odb \
     SURVEY_SPEF_DIR=$RELEASE/build/eco2/handoff/spef SURVEY_OUT=$SURVEY

``RELEASE`` is the checkout of ``20ab2b1`` after its rebuild, and ``SURVEY`` a
folder outside the repository.

What it shows
-------------

At 6.982 ns only six endpoints fail, all in band 2's complex multiply, from
the Farrow's ``y_channel`` output register to the rotator's ``w_q`` and
``w_i``. Nothing fails at the fast corner or in shift mode, and no hold check
fails anywhere, since the period moves no hold path. The margins are thin,
however: 55 endpoints are under +0.1 ns and 208 under +0.2 ns.

.. code-block:: text

   func slow_1p08V_125C 6.982           sdc constraints/func_g140.sdc    setup    6 failing WNS  -0.192 TNS   -0.369  hold    0 failing WNS   0.215
   func fast_1p32V_m40C 6.982           sdc constraints/func_g140.sdc    setup    0 failing WNS   1.842 TNS    0.000  hold    0 failing WNS   0.060
   func slow_1p08V_125C 7.820           sdc constraints/func.sdc         setup    0 failing WNS   0.646 TNS    0.000  hold    0 failing WNS   0.215
   func fast_1p32V_m40C 7.820           sdc constraints/func.sdc         setup    0 failing WNS   2.680 TNS    0.000  hold    0 failing WNS   0.060
   shift slow_1p08V_125C 40.000         sdc constraints/shift.sdc        setup    0 failing WNS  10.094 TNS    0.000  hold    0 failing WNS   0.215
   shift fast_1p32V_m40C 40.000         sdc constraints/shift.sdc        setup    0 failing WNS  18.947 TNS    0.000  hold    0 failing WNS   0.060

A recurrence is a path that starts and ends in the same register group of a
unit, a port path starts or ends at a top-level port, and a crossing is a path
under a set_max_delay between clocks. Recovery checks of the reset trees are a
class of their own. WNS is the class's worst slack, failing or not.

.. list-table:: Setup by class, slow corner, mode ``func`` (ns)
   :header-rows: 1

   * - Class
     - Endpoints
     - 7.820: failing, WNS, TNS
     - 6.982: failing, WNS, TNS
   * - datapath stage
     - 15,195
     - 0, +0.646, 0.0
     - 6, -0.192, -0.369
   * - recurrence
     - 9,577
     - 0, +0.926, 0.0
     - 0, +0.088, 0.0
   * - SRAM read
     - 288
     - 0, +1.157, 0.0
     - 0, +0.319, 0.0
   * - SRAM address
     - 486
     - 0, +3.687, 0.0
     - 0, +2.849, 0.0
   * - port
     - 1,234
     - 0, +1.494, 0.0
     - 0, +0.656, 0.0
   * - clock-gate enable
     - 23
     - 0, +0.921, 0.0
     - 0, +0.083, 0.0
   * - crossing
     - 403
     - 0, +6.176, 0.0
     - 0, +5.338, 0.0
   * - reset recovery
     - 3,735
     - 0, +1.171, 0.0
     - 0, +0.333, 0.0

By unit at 6.982 ns the order is band 2's rotator (6 failing, -0.192), band 0's
rotator (+0.014), the trackers of bands 1 and 2 (+0.016, +0.028), band 1's
integrator (+0.049), rotator and Farrow (+0.062) and the decoder (+0.083). The
worst path of each class, with its stages, is in ``survey.txt``. The failing
one spends 2.75 ns of its 6.55 ns on one fanout:

.. code-block:: text

     6    0.096    0.613    0.709    2.872 ^ gen_band[2].band_unit.farrow.y_channel[0][19]$_DFF_PN0_/Q_N (sg13g2_sdfrbp_1)
     4    0.026    0.267    0.430    3.302 v rebuffer31008/Y (sg13g2_inv_1)
     8    0.033    0.245    0.321    3.623 ^ rebuffer18002/Y (sg13g2_inv_1)
     6    0.076    0.405    0.469    4.092 v rebuffer31006/Y (sg13g2_inv_1)
     2    0.056    0.775    0.822    4.914 ^ gen_band[2].band_unit._47296_/Y (sg13g2_a22oi_1)
                                     8.710   data arrival time
                                     8.518   data required time
                                    -0.192   slack (VIOLATED)

Strobe
------

The strobe's port path to the copy clock gate's enable holds at 6.982 ns, by
0.295 ns. The register that holds the strobe of the previous edge (the spare
flip-flop ``spare_35_flop``) keeps +0.101 ns of hold at its D at the fast
corner, at either grade.

.. list-table:: ``traj_epoch`` paths with the 5% derates (ns)
   :header-rows: 1

   * - Session
     - Gate enable setup
     - Gate enable hold
     - Register D setup
     - Register D hold
   * - func, slow, 7.820
     - +1.133
     - +1.941
     - +2.661
     - +0.388
   * - func, slow, 6.982
     - +0.295
     - +1.941
     - +1.823
     - +0.388
   * - func, fast, 7.820
     - +2.698
     - +0.715
     - +3.300
     - +0.101
   * - func, fast, 6.982
     - +1.860
     - +0.715
     - +2.462
     - +0.101
   * - shift, slow
     - +21.143
     - +1.941
     - +22.671
     - +0.388
   * - shift, fast
     - +22.708
     - +0.715
     - +23.310
     - +0.101

Without the derates the gate's setup is +1.360 ns at 7.820 and +0.522 ns at
6.982 (slow, ``func``). Run 17's +1.158 ns was not an underated figure. Its
session read ``constraints/func.sdc``, which sources the derates, and read the
SDC before the parasitics. Timed in that order, this layout gives +1.158 ns
again, derated, and +1.383 ns without the derates. The port budgets' reference
register is then chosen before the wires are known (a register in band 0's
CORDIC instead of band 1's phase product), which moves the input's edge by
24 ps. The +0.32 ns at 6.982 ns that follows from run 17's figure is therefore
derated as well, and the figure in sign-off's order is +0.295 ns.

SRAM read
---------

.. code-block:: text

   Liberty RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib: B_CLK to B_DOUT 6.446 to 6.864 ns (rise 6.555 to 6.864, fall 6.446 to 6.726)
   timed read paths: longest access 6.640 ns, 6.973 ns with the late derate (1.050), at gen_band[1].band_unit.gen_bank[0].memory.memory
     B_CLK slew 0.208 ns, B_DOUT load 11.2 fF; Liberty's longest 6.864 ns is 7.208 ns derated
     period   access     left  Liberty  read WNS at B_CLK                                                   lead  address WNS  insertion
      7.820    6.973    0.847    0.612     1.157 gen_band[0].band_unit.gen_bank[0].memory.memory/B_CLK     1.055        3.687      2.167
      6.982    6.973    0.009   -0.226     0.319 gen_band[0].band_unit.gen_bank[0].memory.memory/B_CLK     1.055        2.849      2.167
   at 6.982 ns a read margin of 0.500 ns needs 0.190 ns more lead (capture clock early derate 0.950):
     B_CLK lead 1.055 -> 1.245 ns at the slow corner
     clk_smp insertion 2.167 -> 2.357 ns, limit 3.000 ns
     port B address and enable paths 2.849 -> 2.649 ns
     read data hold at the fast corner 1.730 -> about 1.650 ns (the added delay scaled by the fast to slow insertion, 0.421)

The derated access of the routed read paths fits the grade's period by 9 ps,
and the slowest entry of the Liberty table does not fit it. So the grade holds
only while the ``B_CLK`` slews and ``B_DOUT`` loads stay no larger than
release 2.1's. The read path itself keeps +0.319 ns with release 2.1's lead,
and a lead of 1.25 ns gives it 0.5 ns for an insertion delay of about 2.36 ns
(skew schedule, section Speed grade 140). The lead, insertion, address and
hold figures after the change are estimates, not timed.

The sorter was seen to fail twice (``make survey-fault``), on a report with a
line it does not know and on a set with a report missing:

.. code-block:: text

   survey: .../fault/func_g140_slow_1p08V_125C.rpt:61541: line not understood: arival clk_smp 11888 2.073 2.167
   survey: .../fault/missing.rpt: report missing

The head's layout at 6.982 ns
-----------------------------

We then ran ``make survey`` on the head's own layout of run 20, which carries
the edge detection in its RTL and was closed at 7.820 ns. It gives a broader
picture than release 2.1's layout. The failing clock-gate enable is a slot
gate of the decoder fed from ``traj_data[59]`` (-0.311 ns), the plan's slot
clock gates row. The strobe's path to the copy clock gate's enable keeps
+0.242 ns at 6.982 ns (+1.080 ns at 7.820 ns), with the edge detection placed
from the RTL rather than on spares.

.. code-block:: text

   func slow_1p08V_125C 6.982           sdc constraints/func_g140.sdc    setup  216 failing WNS  -0.433 TNS  -27.815  hold    0 failing WNS   0.236
   func slow_1p08V_125C 7.820           sdc constraints/func.sdc         setup    0 failing WNS   0.405 TNS    0.000  hold    0 failing WNS   0.236

.. list-table:: Head's layout, setup at the slow corner, 6.982 ns (ns)
   :header-rows: 1

   * - Class
     - Failing, WNS, TNS
   * - datapath stage
     - 204, -0.433, -26.508
   * - recurrence
     - 10, -0.201, -0.958
   * - SRAM read
     - 0, +0.344, 0.0
   * - port
     - 1, -0.038, -0.038
   * - clock-gate enable
     - 1, -0.311, -0.311
   * - crossing
     - 0, +5.152, 0.0

The failing datapath paths lie in all three rotators (-0.433, -0.354 and
-0.315 ns), the Farrow filters of bands 1 and 2, and the integrator and
tracker of band 0. The classes are those of the plan's table, so its changes
stand. The head's layout keeps 0.24 ns less at 7.820 ns than release 2.1's,
which shows how much a fresh placement moves these paths, and so why the plan
aims at +0.1 ns or more on release 2.1's layout.

Not run or not checked
----------------------

- The sign-off command's own extraction. At 7.820 ns the survey gives +0.646 ns
  of setup and +0.060 ns of hold, where run 19's sign-off gave +0.691 and
  +0.065 ns on the same layout, so the hand-off parasitics read about 45 ps
  slower on setup.
- The typical corner, which sign-off does not time for slack.
- Stages are written only for paths within 1.0 ns of failing
  (``SURVEY_DETAIL_NS``), so the worst SRAM address and crossing paths are
  given by slack alone.
- The recurrence class takes a path back into the same register group only.
  Paths that feed a loop from another group (``accel`` to ``rate`` in the
  integrator, ``first_2`` to ``place_clamped`` in the tracker) count as
  datapath stages.
- ``make survey-release-2.1``, which rebuilds release 2.1 from its commit
  inside the build folder (5 min 9 s, start 44 of 44 against the release
  fingerprint) and then runs the survey on it, was run afterwards and gave the
  same six session lines.
- No RTL change was built. The expected figures in the plan (section Speed
  grade 140) are estimates on this layout.
- The skew schedule's new section was checked against the table reader of
  ``scripts/skew_report.tcl``, which reads the same limits and 18 leads as
  before the edit. The skew check itself needs a routed build of the head and
  was not run.
