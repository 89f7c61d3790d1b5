05 Whole flow to GDS, and sign-off timing: ports without buffers
================================================================

This was the first run of the whole flow in the project's build folder, from
the RTL of commit ``4738025`` to GDS, with the SRAM clock trees, the scan fix of
run 03 and ``scan_in`` timed in the flow (run 04). Synthesis, floorplan,
placement, tree, routing and GDS took about seven minutes on 8 threads. It then
went through the sign-off command's timing group alone (9 minutes).

.. code-block:: text

   figures: period_ns=7.82 setup_slack_ns=0.62747 hold_slack_ns=0.005147 timed_endpoints=74343
   OPEN  electrical   18 of 19 items passed, 192 s
           fail port_buffers: 18 ports meet logic with no buffer or pad between: pb_valid[1], scan_in[13],
           scan_out[0], scan_out[10], scan_out[11] and 13 more
   PASS  constrained  19 of 19 items passed, 547 s

Setup, hold, clocks, corners and parasitics passed in both modes at all three
corners. The thinnest hold was 5 ps, in shift mode at the fast corner, from
``scan_in[14]`` into the head of a clk_mem chain.

Cause: the placer buffers every port before the scan chains exist, and the
stitch script then wires ``scan_in`` straight to the head register and
``scan_out`` straight from its gate. ``pb_valid[1]`` had a buffer after
placement, but setup repair after the tree took it out and drove a NAND from the
port.

Fix: ``flow/port_buffers.tcl``, sourced at the end of the stitch, adds a buffer
to each of the 32 scan ports and marks every port buffer so that repair keeps
it (clock ports aside). Its first version also marked the 6,216 buffers on the
supply nets, which are ports too; the run that showed it was stopped and the
supplies are now skipped (579 buffers are kept).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
   * - Setup WNS, func, slow (sign-off)
     - +0.627 ns
   * - Worst hold, any mode and corner (sign-off)
     - +0.005 ns
   * - Setup WNS, func, slow (flow extraction)
     - +0.705 ns
   * - Overflow, router violations
     - 0, 0
   * - Clock insertion, skew, clk_smp slow
     - 1.983 ns, 0.162 ns
   * - Hold cells
     - 527 cells, 5,347 um2 (0.26%)
   * - Standard-cell area
     - 2.093 mm2

Not run: the rest of sign-off (layout, decks, function and logic groups).
