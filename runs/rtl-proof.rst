RTL proof of ECO 1 in the sources
=================================

Release 1.2 carried ECO 1 as ``eco/eco1.patch`` on a copy of release 1.1's
sources. From commit ``5836377`` the saturating status counts are in
``rtl/dre_band.sv`` itself. We proved that the RTL of the tree (the 18 files
of ``design.json``, top ``dre``) is equal to release 1.1's RTL with ECO 1's
patch applied. Both the reference RTL and the patch were taken from git at
release 1.2's commit ``630e287``, whose ``rtl/`` equals that of release 1.1
(``76f70da``). The patch also changes the model and the bench, which are
extracted only so that the whole patch applies without fuzz. They are not
compared.

Method
------

``make rtl-proof`` extracts the reference with ``git archive``, applies the
patch with ``patch -p1`` and reads both file lists with synthesis, which
writes the reference as read and each RTL as generic gates, with every
register kept by its name. The equivalence checker then runs two jobs, and
the target passes only if both prove equivalence:

- the paired job compares the two sets of gates register by register, so
  every register's next state and every output must agree from any state
  that the two designs share;
- the reset job compares the tree's gates with the unoptimised reference,
  from the state that the three asynchronous resets set, and lets the checker
  find the relation between the registers itself.

Neither job holds an input constant, so the scan controls are free. The
checker's own settings, and the lines that it printed, are kept with the tool
settings in ``tools/`` (``tools/README.rst``, section RTL proof).

Results
-------

We ran the target twice on commit ``5836377`` with 4 threads, on a machine
shared with other jobs. It took 4 min 31 s and about 5 min 30 s, nearly all
of it in the reset job. The table gives the second run.

.. list-table::
   :header-rows: 1

   * - Job
     - Claim
     - Compared
     - Verdict
     - Time
   * - paired
     - register by register, any shared state
     - 33,025 points, 13,105 registers a side
     - equivalent, certificate accepted
     - 4 s
   * - reset
     - from the resets, registers free
     - 3,125 points (248 outputs, 2,808 SRAM pins, 69 others)
     - equivalent, certificate accepted
     - 324 s (262 s in the first run)

After the patch every RTL file of the reference equals the tree's byte for
byte, so the proof confirms what a file comparison already shows. Its worth is
for later edits of the RTL, which the same target checks against release 1.2
without a rebuild of the release.

The planted fault
-----------------

``make rtl-proof-fault`` applies ``tests/cases/wrapping_counts.patch`` to a
copy of the tree's RTL, which turns the three saturating counts of every band
back into wrapping ones, and runs the paired job on it. The patch is written
as a reverse diff of ECO 1's hunk, so it is applied forward. The job must end
with a difference at ``underflow_count``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - paired job, wrapping counts
     - not equivalent, 16 differences at band 0's ``underflow_count``
     - 3 s (5 s for the target)
   * - reset job, wrapping counts, 1,200 s budget
     - no answer after 1,000 s of search
     - 1,001 s

The counterexample is one frame long. Band 0's ``underflow_count`` holds
65,535 and ``underflow`` is asserted, so the reference holds the count and the
faulty RTL wraps it to 0. The checker lists only the points near the first
difference, so the other counts and bands, which differ in the same way, are
not in the report. The reset job was tried on the same fault before the
target was written and gave no answer, because a trace from reset to the wrap
needs 65,536 underflows. For this reason the fault target runs the paired
job alone.

Not covered
-----------

- Glitches on clocks and resets and the clock-domain crossings are not
  checked, since both jobs run with the control rule off.
- The nine SRAMs are compared at their pins. Their contents and the macro's
  own behaviour are not.
- The paired job reads both RTLs through the same synthesis front end, so a
  misreading common to both would go unseen there. The reset job's reference
  is written before any optimisation, which narrows that gap but does not
  close it.
- The reset job compares behaviour after the resets only. Power-up before the
  first reset is covered by the paired job alone, and only for states that the
  two designs share.
- The model and bench changes of the patch, and the netlist and layout of
  release 1.2, are outside this proof.
