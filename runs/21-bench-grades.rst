Run 21: the bench at two speed grades
=====================================

Speed grade 140 runs clk_smp at 6.982 ns (143.22 MHz) with clk_mem and clk_ring
unchanged, so clk_smp:clk_mem goes from 1.279 to 1.432. Release 2.1's bench
passed 12 of 12 runs at 7.820 ns and 10 of 12 at 6.982 ns. At 6.516 ns, an
earlier candidate period, ``saturation`` also ran into the watchdog. We traced
each miss with printed internal state in a copy of the bench outside the tree.
All three are the bench's or the generator's, and the RTL is unchanged. IDENT
stays 0xDE13.

The misses
----------

``wraps`` at 6.982 ns failed from the first sample of band 2's session after
the long pause:

.. code-block:: text

   MISMATCH wraps: band 2, edge 14298, sample 0: output (107, -1541), expected (-777, 1582) (m 2)

Phase, mu and ratio agreed with the model. The SRAM held the stream two words
ahead of the model's. The cause starts at edge 13444, where the run writes
CTRL(2) = 0 and puts band 2's stream driver into restart. ``pb_ready[2]`` was
low for one clk_mem cycle there because the buffer was at its room limit. The
driver took that low as the end of the session and offered word 0 again after
its fixed 24 clk_mem cycles, at 94.098 us. The CTRL(2) packet had queued behind
those of bands 0 and 1 (ring writes 12 clk_smp cycles apart are 83.8 ns at
6.982 ns, less than one constant handshake), so the disable reached clk_mem at
that same edge. Words 0 and 1 went into the ending session and were discarded,
as the interface specification allows, while the bench counted them for the
new one. At 7.820 ns the same sequence cleared by a few clk_mem cycles.

``underflow`` at 6.982 ns failed its room check at edge 12250 (the fill epoch
at 10050, plus 2200):

.. code-block:: text

   MISMATCH underflow: band 1: the stream stops at 3377 words with room left, 3326 accepted, pb_ready 1

From edge 10100, where the word limit is set, the writer took a word at every
clk_mem edge without a refusal, 0.698 words a clk_smp cycle. The generator's
lower bound assumed 0.75, which lies below 7.82 / 10 but above 6.982 / 10. Band
1 needed 1552 words and got 1501.

``saturation`` at 6.516 ns ran past the watchdog at edge 1,306,620 in its count
case, which starts at edge 4620. Each of the 65,600 restarts of band 2 took
20.0 clk_smp cycles (18.0 at 7.820 ns, 18.3 at 6.982 ns), because the writer's
rest and the handshakes are fixed in ns at the bench's 2.4 ns clk_mem. The case
needed 1,313,261 cycles against an allowance of 1,300,000.

Fix
---

- The model holds the three periods and the crossing times that follow from
  them (word seen by the reader, tail seen by the writer, enable arrival,
  disable in clk_mem, session start, count copy age). A model test checks the
  first two against edge timing over the clk_mem phases at 7.820, 6.982 and
  6.516 ns, and fails on figures frozen at the 127.875 MHz ratio
  (``tail seen after 9 cycles, given as 8`` at 6.982 ns).
- The generator takes ``--smp``, ``--mem`` and ``--ring`` in ns and ``--out``,
  derives every allowance from them, and writes ``clocks.hex`` (the periods in
  ps) beside the vectors. ``GEN_CASES_DIR`` still sets the folder. The write
  rate is the clk_mem rate in words a clk_smp cycle rounded down to 0.05, and
  allowances that place events are rounded up to whole steps, so the
  127.875 MHz values (LAND 300, READY 400, RING_STEP 12, MEM_END 16, RING_END
  28, HELD 640, write rate 0.75) come out as before. At 6.982 ns they are 350,
  450, 13, 16, 28, 717 and 0.65.
- The generator now checks that a writer has surely taken the words that a
  room or full check expects, and that an underflow count is read only once
  it has stood still for the copy's age. With the old fill time it stops where
  the bench did (``underflow: cycle 12250: band 1: the writer may have taken
  only 3212 of 3377 words by the check``), and with the old read time in
  ``wraps`` at 6.982 ns (``band 2: underflow count read 0 cycles after it may
  have changed``). These placements now follow the derived figures instead of
  fixed offsets: the fill checks and count reads of ``underflow`` and band 1's
  burst there, the count reads of ``wraps``, a ratio write in ``delaywrap``,
  and the trajectory-error restart and the mem-reset sweep (110 to 320 ns after
  the enable) in ``resets``. Each gives the old cycles at 7.820 ns.
- The bench takes ``+vectors=DIR``, reads ``clocks.hex`` and stops at time 0
  when the vectors were made for other periods. Its word-seen window, restart
  wait and count-case watchdog come from the periods. A restarting stream takes
  ``pb_ready`` low as the session's end only once the end has surely reached
  the writer: after a CTRL write, 5 clk_ring and 10 clk_mem cycles (300 ns)
  after its data word enters the ring.
- The interface specification gives the crossing times for both grades in a
  table (section Crossing times), and the source's rule after a disable.

The first grade-140 sign-off run on the fixed bench left mutant 90 alive
(``band_session``, the reader's request condition stuck at 1 for band 1). It
shows only when an enable reaches the writer before the reader. At 7.820 ns
``testmode`` catches it by phase, but at 6.982 ns the reader always sees the
enable first in simulation (at most 4 clk_smp edges, 27.9 ns, against more
than 3 clk_mem edges, 30 ns). The count case now ends by enabling band 1 while
clk_mem runs at the bench's 2.4 ns, where the writer sees it first, and
``pb_ready[1]`` must rise once. The mutant fails that at both grades
(``band 1: pb_ready rose 2 times after an enable and is now 1``).

Results
-------

The 127.875 MHz vectors from the fixed generator equal release 2.1's byte for
byte (all 24 hex files against ``eb00e31``), and ``clocks.hex`` is new.
Grade 140's vectors are in ``tests/cases_g140/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 bench
     - Fixed bench
   * - Runs passed at 7.820 ns
     - 12 of 12
     - 12 of 12
   * - Runs passed at 6.982 ns
     - 10 of 12
     - 12 of 12
   * - Runs passed at 6.516 ns (fixed bench with vectors made for it, not
       kept)
     - 9 of 12
     - 12 of 12
   * - Bench, 12 runs, wall time at 7.820 / 6.982 ns
     - 12.2 s / 11.0 s
     - 11.2 s / 9.9 s
   * - RTL simulation of the 12 runs (sign-off), 7.820 / 6.982 ns
     - 12.5 s / not run
     - 11.3 s / 10.5 s
   * - Lines and branches, both grades
     - 716 of 717, 292 of 294 at 7.820 ns
     - 716 of 717, 292 of 294
   * - Mutants, all and control logic, both grades
     - 28 of 30, 19 of 20 at 7.820 ns
     - 28 of 30, 19 of 20

Both configurations pass with ``--only lock,design,bench,coverage,mutants`` and
``-j 4``, in 4 min 38 s and 4 min 47 s, one after the other:

.. code-block:: text

   dre:      PASS  mutants      2 of 2 items passed, 277 s
   dre:      SIGNOFF PARTIAL dre (not signed off): 5 passed; not run: gatesim, ...
   dre_g140: PASS  mutants      2 of 2 items passed, 286 s
   dre_g140: SIGNOFF PARTIAL dre_g140 (not signed off): 5 passed; not run: gatesim, ...

The release bench from ``eb00e31``, run the same way at 7.820 ns without the
lock check, gave the same figures and the same three survivors. Survivors 14,
15 and 100 are release 2.1's own (the count copy's clock-gate
enable and a clock gate's test pin), with the reasons that the bench mutant
record gives. No check from the specification reaches them, since a copy
refreshed early is allowed.

``make check-bench-grade-fault`` (``tools/bench.mk``) runs each grade's
vectors at the other grade's period and stops on the period message, and at
their own, where a short run passes:

.. code-block:: text

   tests/cases/ at 6.982 ns: vectors in tests/cases/ were made for clk_smp 7.820 ns, clk_mem 10.000 ns and clk_ring 40.000 ns, and the bench runs them at 6.982, 10.000 and 40.000 ns
   tests/cases_g140/ at 7.820 ns: vectors in tests/cases_g140/ were made for clk_smp 6.982 ns, clk_mem 10.000 ns and clk_ring 40.000 ns, and the bench runs them at 7.820, 10.000 and 40.000 ns

With the period check taken out of a copy of the bench, the target fails,
because the 127.875 MHz ``latency`` run passes at 6.982 ns.

What was not run or checked
---------------------------

- Gate-level simulation, the full sign-off and the own netlist checks were not
  run. Sign-off checked lock, design, bench, coverage and mutants only.
- Simulation has no synchroniser that resolves late, so the late edge that
  each crossing figure allows was checked only in the model test, not in the
  RTL.
- The ``check-model`` target compares only ``tests/cases/`` with the
  generator. Grade 140's folder was written by the generator and compared by
  hand.
- Wall times come from a machine that ran a sign-off beside them, so they are
  for comparison only.
