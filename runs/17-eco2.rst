17 ECO 2: a metal-only fix on revision B's spare cells
=====================================================

ECO 2 carries release 2.1's two changes (an epoch on the strobe's rising edge,
and IDENT at 0xDE13) into revision B's routed layout on spare cells alone
(plan, section Metal fix 1). We built it with ``make eco2 eco2-checks`` at 8
threads in the working tree at commit ``c0928d6``, from revision B rebuilt by
make. The rebuilt start matched the release fingerprint in all 44 items before
the edit ran. Later commits change the edit only in paths that this fix does
not take, and the fix rebuilt with them matched its own fingerprint in all 44
items, as did the fix rebuilt in a clean checkout by the CI rehearsal.

The edit took 15 s, of which routing the 13 touched nets took 3 s. It used six
spares of two groups, added, removed, moved and resized no cell, and the
router moved no other net:

.. code-block:: text

   eco: the strobe splits at net14854 into 3 loads, inverted
   eco: IDENT is selected by _1406_
   eco: IDENT bit 4 read term _0527_
   eco: 13 nets to route again
   gate                       spare                    master            distance     setup      hold
   strobe_local               spare_35_inv_0           sg13g2_inv_1          70.6     0.981     0.196
   decoder.strobe_previous    spare_35_flop            sg13g2_sdfrbp_1       85.7     2.551     0.196
   epoch_edge_n               spare_35_nand2           sg13g2_nand2_1        94.3     0.981     0.321
   epoch_edge_drive           spare_35_buf             sg13g2_buf_4          74.6     0.981     0.321
   ident_bit4_n               spare_47_nor2            sg13g2_nor2_1        112.9    34.808     0.509
   ident_bit4                 spare_47_inv_0           sg13g2_inv_1         134.7    34.808     0.509

Distance is Manhattan, in um, from the centre of the pins that the gate joins.
Setup and hold are the worst slack in ns over the spare's pins, from placement
estimates with both corners loaded. The extracted figures of the two risk paths
(``make eco2-risk-paths``, hand-off parasitics, one corner a session, no OCV
derate) are these:

.. code-block:: text

   copy gate enable   slow_1p08V_125C func  setup   1.158  hold   1.919
   copy gate enable   fast_1p32V_m40C func  setup   2.703  hold   0.711
   strobe_previous D  slow_1p08V_125C func  setup   2.686  hold   0.366
   strobe_previous D  fast_1p32V_m40C func  setup   3.304  hold   0.097

The same report on revision B's layout, with ``decoder.epoch`` in place of the
new register, gave +1.531 ns of setup at the copy gate's enable (slow) and
+0.141 ns of hold at ``epoch``'s D (fast). The strobe now passes three more
gates before its loads, and the new register sits closer to the port path's
split than ``epoch`` does.

The checks of the fix, each also on its planted fault:

.. code-block:: text

   44 passed, 0 failed                                   (start against signoff/dre.fingerprint)
   FAIL gds layer 8/0 (Metal1.drawing): now 2046 2283f2f1de01, fingerprint 2046 9030613d2a1e   (start fault)
   PASS 20 registers and clock gates read decoder.strobe_previous in the netlist, and the moved loads reach exactly them
   masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   10 base layers unchanged
   FAIL base 1/0 Activ.drawing changed (shapes 527 -> 527)                                   (mask fault)
   PASS used: 6 spares listed in build/eco2/reports/used_spares.txt, every input connected
   16 passed, 0 failed in 13.4 s                         (spare report)
   hold cells 6831 um2, 0.33% of it, budget 2.00%
   0 failures in 2 reports, 0 router violations
   trial PASS

The touched nets held 417 um of wire in revision B and hold 886 um after the
fix, and the whole design's wire grew by the same 469 um (OpenDB's wire
lengths of the two databases).

The fix's bench keeps its 12 runs and adds the new cases as phases of them
(``eco/eco2.patch``). Each case was seen to fail on revision B's RTL, in a
copy with no limit on mismatches, at the edge given:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - First failure on revision B's RTL
   * - strobe held for two edges, word at its first edge waits
     - latency
     - band 0, edge 1374
   * - strobe held three edges, low one, held three: two epochs
     - latency
     - band 1, edge 1445
   * - words at the 4th and 12th edges of a 12-edge strobe wait
     - latency
     - band 2, edge 1407
   * - RATIO write during a 640-edge (5 us) strobe applies at the next epoch
     - ring
     - band 2, edge 4171
   * - strobe that rises at the decoder's first edge and is held
     - resets
     - band 0, edge 706, valid outside a session
   * - strobe that rises at the first edge after a one-cycle ``rst_smp_n``
     - resets
     - band 2, edge 2007, valid outside a session
   * - strobe held through a 40-cycle ``rst_smp_n``
     - resets
     - band 2, edge 3312, valid outside a session
   * - first epoch of a session as a 16-edge strobe, latency from its rise
     - disable
     - band 0, edge 2969
   * - IDENT reads 0xDE13
     - ring, resets
     - ``read returned de03, expected de13``

The count case of the saturation run now pulses the strobe on every other edge,
since a held strobe is one epoch, and takes 1,180,788 clk_smp cycles instead of
1,115,189. The bench took 17.4 s of RTL simulation against 16.6 s for revision
B's on the same loaded machine, within the 40 s that sign-off allows. Two
things the bench cannot show at the ports, and which rest on the equivalence
proof: whether the decoder's first edge after reset is an epoch (nothing is
staged then and no session can run), and the copy clock gate's enable (the
copies it loads are read only at the edge after an epoch). Mutants drew none of
the new logic.

What failed on the way:

- **Fanout.** The first edit moved the strobe's 20 loads onto one spare
  ``buf_4``, as the plan first had it. The sign-off command's electrical check
  failed at every corner of both modes, ``spare_35_buf/X`` with a fanout of 20
  where Liberty allows 8. The edge now replaces the strobe where its port path
  splits into the released tree of three inverters, with the split's polarity,
  and the ``buf_4`` drives those three. The estimated setup at the changed
  gates fell from 1.303 ns to 0.981 ns.
- **The nested make laid out the patched netlist.** The own checks of the fix
  run in a second make with the fix's build folder. The spare report's lists
  are made by the placement stage, so that make ran the floorplan and
  placement of the patched netlist into the fix's folder and removed the fix's
  results. The nested make now takes the fix's floorplan and placement as made.
- **The bench read revision B's vectors.** The bench opens its vectors from
  the project's root, so the fix's copy ran revision B's vectors and five runs
  failed (``read returned de13, expected de03``). The copy's bench is pointed
  at the copy's own vectors, which its patched generator writes.
- **Vias are instances.** The GDS places each via as a cell in the top cell,
  so any routing change alters the placement digest, and the mask list could
  not tell added vias from moved cells against the fingerprint alone. It now
  compares the instances with the rebuilt start's GDS, which matched the
  fingerprint, and allows only via cells to differ.
- **The planted Activ fault found no Activ in the top cell.** The planter now
  moves a shape of the first cell that has the layer, an SRAM bit cell.
- **Threads.** The own checks once ran at 4 threads, and the start check failed
  on the thread count against the fingerprint, as it should.

Synthesis of the patched RTL folds the edge into its users' gates, so the
change is written for the released nets rather than copied from the patched
netlist. The users check and the equivalence proof hold it to the patched
netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 16)
     - ECO 2 (run 18)
   * - Setup WNS, clk_smp, slow, func
     - +0.691 ns
     - +0.691 ns
   * - TNS
     - 0.0
     - 0.0
   * - IR drop
     - 0.158%
     - 0.158%
   * - Power (workload, typical)
     - 201.38 mW
     - 201.4 mW
   * - Hold, fast
     - +0.065 ns
     - +0.065 ns
   * - Copy gate enable setup, slow, func (risk-path report)
     - +1.531 ns
     - +1.158 ns
   * - Hold at the D of the register that first takes the strobe, fast, func
       (``epoch`` in release 2.0, ``strobe_previous`` in ECO 2)
     - +0.141 ns
     - +0.097 ns
   * - Placed cells
     - 136,191
     - 136,191
   * - Nets rerouted
     - none
     - 13
   * - Wire added
     - none
     - 469 um
   * - Masks changed
     - all layers
     - Metal1 to Metal5, Via1 to Via4

The fix's own checks ran on the fixed layout as on revision B's, each with
its planted fault: floorplan, flow, skew at three corners, hold buffers,
hand-off SDC, abstract, views, integration trial, spare report, chain flush
(16 chains), four-state check and the equivalence proof of the routed netlist
(exit 0 after 558 s; the planted gate refuted at ``pt_out[5]``). Not run here:
the one clean ``make signoff`` of both configurations, which release 2.1 still
needs (R29).
