Run 20: ECO 2 carried into the sources
======================================

Release 2.1 was revision B's layout with ECO 2 applied in metal as a patch on
a copy of the sources. From commit ``eb00e31`` the change is in the sources
themselves: ``rtl/traj_decoder.sv`` takes the strobe's rising edge, and
``rtl/ring_node.sv`` reads IDENT as 0xDE13. The model, the bench, the
generator and the vectors took the same patch. The ECO 2 stage, its patch,
configuration, fingerprints and metal-only checks then left the head
(``323c1cc``). Release 2.1 rebuilds from ``20ab2b1`` and release 2.0 from
``0f5828d``.

The fold
--------

``eco/eco2.patch`` of ``20ab2b1`` applied to the head without fuzz and was
committed unchanged. The RTL is therefore revision B's RTL with ECO 2's patch
applied, byte for byte: after ``make rtl-proof`` extracted and patched the
reference, ``diff -r`` of its ``rtl/`` and the head's found no difference, and
the same held for the model, the bench and the generator. The patched
generator wrote the 127.875 MHz vectors, which were committed as written, so
``tests/cases/`` equals the generator's output byte for byte (17 of its 24 hex
files changed from revision B's).

Although the RTL is identical, we ran the RTL proof against the new reference
(``RTL_PROOF_BASE`` ``20ab2b1`` with ``eco/eco2.patch``), with 4 threads:

.. list-table::
   :header-rows: 1

   * - Job
     - Compared
     - Verdict
     - Time
   * - paired
     - 33,027 points, 13,106 registers a side
     - equivalent, certificate accepted
     - 2 s
   * - reset
     - 3,125 points
     - equivalent, certificate accepted
     - 100 s
   * - fault (counts wrap past 65,535)
     - paired job on the patched copy
     - not equivalent, 16 differences at band 0's ``traj_error_count``
     - a few seconds

The fault target first failed although the checker refuted the fault. It
looked for a difference at ``underflow_count``, where revision B's first 16
differences fell, and the checker lists only 16, all of them now at
``traj_error_count``. The target now accepts a difference at any of the three
counts, and passed.

The head's layout at 127.875 MHz
--------------------------------

The flow laid out the head's sources at full size, with 8 threads, and every
CI check after the bench ran on them and passed (15 min 51 s, exit 0):
floorplan, flow, skew (routed and at the three hand-off corners), hold
buffers, hand-off SDC, abstract, views, chip-level trial, spares, the
fingerprint fault, and the equivalence proof, chain flush and four-state
checks of the routed netlist, each with its planted fault. ``make early``
passed for both configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (run 15)
     - Head (run 20)
   * - Synthesized cells, registers
     - 120,676, 13,082
     - 120,328, 13,083
   * - Start and placed utilization
     - 0.649, 0.670
     - 0.649, 0.669
   * - Setup, func, slow (flow, clk_smp)
     - +0.927 ns
     - +0.589 ns
   * - Hold, fast (flow, clk_smp)
     - +0.055 ns
     - +0.077 ns
   * - Global-route overflow
     - one Metal4 edge
     - 0
   * - Router violations
     - 0
     - 0
   * - Hold cells
     - 0.33%
     - 0.50% (10,426 um2)

The head's layout is a new full-layer build, so its abstract keeps the pins
and outline of ``views/dre.lef`` but differs in its antenna figures and
obstructions, and its Liberty models differ from the committed ones, which
are release 2.1's. Those views are renewed at revision C's closure, so
sign-off's ``rebuilt`` check is expected to fail on the head until then. It
was not run, and neither were the full sign-off and the kit's DRC and LVS.
