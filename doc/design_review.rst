Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later on a second reading of the plan.
Each finding below was shown with a failing case. The fix went into the plan
and the interface specification before the RTL was written, and the last column
names the bench run (``+test=NAME``) or the flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1. Window at s-2..s+3 with mu = frac(d): a delay of 10.25 rendered 9.75,
       and code and carrier parted by 2 frac(d).
     - serious
     - read point t = t0 + n - d, window m-2..m+3 with m = floor(t) and
       mu = frac(-d)
     - ``delaywrap`` (delay ramp through many fractions, outputs and phase
       against the model), ``workload``
   * - R2. Power-of-two counts wrapped off the bank mapping, so reads came
       1,024 words off with ``dac_valid`` high.
     - serious
     - words modulo 3072 and samples modulo 12,288 on both sides, cyclic Gray
       code of 3072 states
     - ``wraps`` (over 3072 words, twice, checked across each wrap)
   * - R3. The carrier phase stepped by frac(2^20 x ratio) when the delay wrapped
       (0.32 cycle at L1).
     - serious
     - ratio 8.24, delay extended by a 4-bit wrap count, so 2^24 x ratio is an
       integer
     - ``delaywrap`` (up, down and by an epoch load)
   * - R4. A disabled band kept ``dac_valid`` high and its SRAMs reading, and
       put out 22 stale samples on re-enable.
     - serious
     - output registers, read enables and session control on the free clock;
       valid only from the new session's first epoch
     - ``disable``
   * - R5. A one-cycle ``rst_smp_n`` restarted the reader against the writer's
       old count.
     - serious
     - session handshake; each side clears its counts and holds its peer
       synchronisers clear until both confirm zero
     - ``resets`` (each reset alone, one cycle and long, a transfer in the
       first cycle after)
   * - R6. A ring-only reset after an even number of transfers started no
       transfer, so the bands kept old constants.
     - serious
     - the ring reset clears the constants' copies and handshake state in
       clk_smp and clk_mem through a synchronised clear
     - ``resets`` (ring reset after an even and an odd number of writes, and
       during a transfer)
   * - R7. The spare bank read the word under write at the head of the buffer.
     - serious
     - a bank reads only a published word that its window needs
     - ``underflow`` (start right behind the writer, refill after running dry)
   * - R8. A backward jump just past the guard read a word being overwritten.
     - serious
     - the reader takes a word more than 24 words behind its published tail as
       overwritten and calls it an underflow
     - ``jumps`` (back by 23, 24, 25 and 33 words)
   * - R9. Acceleration took the rate past one sample per sample inside an
       epoch.
     - serious
     - the rate saturates at every sample and each saturation is counted
     - ``saturation`` (both limits)
   * - R10. The 3% IR limit was not split between block and chip.
     - serious
     - the drop is measured from the block's TopMetal1 pins at assumed chip
       feed points; the integration notes give the feed points as a
       requirement on the chip's grid and the block's share of the 3% (1%)
     - sign-off ``ir`` with the stated sources
   * - R11. With 2.0 mm2 taken before scan, the die would reach 7.2 mm2.
     - minor
     - 2.0 mm2 is the scan netlist's; above 2.15 mm2 the RTL shrinks first
     - area of the scan netlist, recorded in runs/
   * - R12. A_CLK tapped like B_CLK arrives only 0.55 ns early, costing about
       660 hold buffers.
     - minor
     - own A_CLK tap higher on the clk_mem trunk, targets in the skew schedule
     - skew-schedule report after the first tree
   * - R13. A tail changing every 7.82 ns, bounded at 10 ns, can be sampled out
       of order.
     - minor
     - every crossing bounded by the shorter of its two periods
     - sign-off ``constrained`` and ``slack`` with the SDC's bounds
   * - R14. Equal 20 um margins gave a 1.2455:1 die.
     - minor
     - 25 um east and west, 20 um north and south
     - floorplan check script
   * - R15. The phase reached the complex multiply one cycle early.
     - minor
     - phase path delayed to meet its own sample
     - ``delaywrap`` (delay step with code and phase steps on the same sample)
   * - R16. A ratio written as two ring words could apply half old at an epoch
       between them.
     - minor
     - LO halves are held until the HI write commits both; constants apply at
       the epoch after they arrive
     - ``ring`` (epoch between RATIO_LO and RATIO_HI)
   * - R17. Jumps of any size aliased the narrow counts.
     - minor
     - a jump of 2,048 samples or more is a counted trajectory error and
       restarts the session
     - ``jumps``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1. In a pause longer than the buffer the reader's tail passed the
       written count, the fill read 3071 and the needed word aliased onto the
       oldest word of a full buffer, so stale samples came out valid.
     - serious
     - the reader keeps its lead over the written count as a wide signed
       number, and never publishes a tail beyond the written count it has seen
     - ``underflow`` (pause longer than 48 us, then resume)
   * - S2. Each band set t0 from its own delay, so two bands loaded with 1000.0
       and 1003.0 played the same sample in the same cycle.
     - serious
     - t(0) = 2 + REF - d(0) with REF a shared ring register; a window before
       stream sample 0 is invalid and not counted
     - ``ring`` (delays 1000.0, 1003.0 and 1000.9 with REF 1000)
   * - S3. ``rst_ring_n`` cleared the band enables in clk_smp and clk_mem
       asynchronously to those clocks, so session control and clock gates
       could take a partial change.
     - serious
     - the ring reset reaches those copies only as a synchronous clear after
       a two-flop synchroniser in each domain
     - ``resets`` (ring reset alone mid-traffic); sign-off ``crossings``
   * - S4. After ``rst_smp_n`` alone the band's enable copy returned to its
       default while the ring register still read enabled, depending on the
       parity of the ring's toggle.
     - serious
     - the constants' copies and their handshake ends are reset from the ring
       reset only
     - ``resets`` (each local reset after an even and an odd number of ring
       writes)
   * - S5. The rotator's sign was open, and the natural reading rotated by
       exp(+j 2 pi phase), inverting the carrier Doppler.
     - serious
     - the rotator multiplies by exp(-j 2 pi p)
     - ``doppler`` (against a delayed carrier computed apart from the model)

Revision B review
-----------------

The plan's section on revision B was read again by one reader who had only the
requirements and the plan, working cases at limits, errors and mode changes.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - R18. The ECO scripts add the synthesized cone as new cells, so a first
       fix of 12 gates gives 12 added cells and fails a frozen table of base
       layers. A spare input allows about 226 um of Metal2 before a diode, and
       a spare further away has no remedy.
     - serious
     - every group holds two antenna diodes; the metal-only mode of the edit
       (map onto spare types, nearest free spare, dead gates left, only changed
       nets routed) is the work of the release that first needs it
     - ``make check-spares`` (diodes in every group); that release's own
       sign-off with its base layers kept
   * - R19. A rebuild with another thread count or tool build can place one
       cell differently, and a frozen table against that rebuild passes while
       the new metal masks fit base layers that are not on the wafers.
     - serious
     - the release records a fingerprint of the routed database and DEF, a
       hash of each GDS layer without dates, and the tool versions and
       thread count, and a rebuilt start is compared with it
     - ``make check-fingerprint``, and ``check-fingerprint-fault`` (a shape
       moved on one layer)
   * - R20. Sign-off compares the netlist with the revised RTL itself, so a
       fold of ECO 1 that differed from its patch outside the bench's reach
       would pass.
     - serious
     - revision B's RTL is proved equal to release 1.1's RTL with ECO 1's
       patch applied
     - ``make rtl-proof`` (``runs/rtl-proof.rst``), and ``rtl-proof-fault``
   * - R21. A spare flip-flop kept from repair before the tree is built stops
       the tree builder.
     - minor
     - combinational spares are protected at insertion, spare flip-flops
       after the tree
     - ``make check-spares`` (clock of every spare flip-flop)
   * - R22. Plain spare flip-flops would leave a later fix's register off the
       chains.
     - minor
     - spare flip-flops are scan flip-flops with D tied low, stitched into
       their own domain's chains
     - ``make scan-shift`` (every chain flushed), ``make check-spares``
       (chain of every spare flip-flop)
   * - R23. By local majority clk_mem and clk_ring would get almost no spare
       flip-flops, since clk_mem is the majority only in the pass-through
       corridor.
     - minor
     - spare flip-flops shared by register count, each placed beside its own
       domain's registers
     - ``make check-spares`` (flip-flops by clock)
   * - R24. 120 groups do not fit at a 175 um pitch once the exclusions are
       taken out.
     - minor
     - count and pitch derived from the area left after the exclusions, and
       utilization reported with the spares
     - ``make check-floorplan``, ``make check-spares``
   * - R25. Nothing held revision B's pins and outline to release 1.2's, and
       fixed spare groups change the placement that pin placement follows.
     - minor
     - the pins are placed from the committed abstract, and the built abstract
       must equal the committed one
     - sign-off ``rebuilt`` on ``views/dre.lef``; geometry against release
       1.2's abstract in run 15

Metal fix 1 review
------------------

The plan's section on release 2.1 was read by one reader who had only the
requirements and the plan, working cases in operation, at reset and against the
timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - R26. Tracing back from the changed registers' D pins never reaches the
       copy clock gate's enable. With the strobe low at edge 0 and high at
       edges 1 and 2 and a ratio arriving between them, the edited netlist
       would still open the gate at edge 2 and apply the ratio inside the
       epoch.
     - serious
     - the loads to move are taken from the released strobe net behind its
       buffers, clock-gate enables included, and checked against the users
       that the patched netlist names
     - ``make eco2-users``; equivalence of the fixed layout with the patched
       netlist; bench case of a ratio write during a held strobe (which tests
       the ``epoch`` register that applies the ratio, since the copy gate's
       output is not visible at the ports)
   * - R27. The reset rule named an edge at which the decoder is still in
       reset, so a strobe that rises at the first edge after ``rst_smp_n``
       and is held to the third gives no epoch, where a bench written from the
       plan expected one.
     - serious
     - epochs are taken from the decoder's release at the third edge, and a
       strobe that rises earlier is lost even if held (interface
       specification, section Trajectory)
     - bench cases of a strobe that rises at the decoder's first edge, or
       before it, and is held (no epoch until it drops); the model's
       self-check of a strobe that rises at the release edge. Whether that
       edge itself is an epoch cannot be seen at the ports, and rests on the
       equivalence proof (run 17)
   * - R28. The new register's D on the strobe's port net ahead of revision
       B's hold delay would have the block's thinnest hold margin, and a
       metal-only fix cannot add a delay cell.
     - serious
     - D is taken behind the port path's cells, through a spare inverter on
       the strobe's split, with as many stages as the path that fed revision
       B's ``epoch`` register (whose net now carries the edge), and the edit
       reads setup and fast-corner hold at every used spare
     - the fix's mapping table and risk paths (+0.097 ns at the fast corner,
       run 17); sign-off timing of ``dre_eco2``, hold at the fast corner in
       both modes (run 18)
   * - R29. Two partial sign-off runs are not a sign-off.
     - serious
     - one ``make signoff`` from a clean checkout rebuilds revision B, signs
       it off, applies the fix and signs it off
     - run 19: both configurations ended in SIGNOFF PASS and the own checks
       passed, and the fix's release run passed; the fix's development run is
       run 18
   * - R30. A metal revision number restarts on the next base, which would
       read 0xDE03 again with the edge rule.
     - minor
     - IDENT's bits 7 to 4 are a revision level that rises with every change
       that software can see and never goes down
     - bench read of IDENT (0xDE13 in release 2.1, 0xDE23 from revision C)

Speed grade review
------------------

The plan's section on the speed grade was read by one reader who had only the
requirements and the plan, working cases in operation, at the SRAM's and the
ports' limits and against the budgets. The section was first written for
153.45 MHz (6.516 ns). R31 moved it to 143.22 MHz (6.982 ns), and the rows
below give the later findings with the figures of that grade. Revision C's
closure is a later job, so several rows name a run that is still to be made.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - R31. At 6.516 ns a bank that reads on two consecutive edges is handed
       the next edge 6.516 ns after the last, while its data follows ``B_CLK``
       by 6.62 ns (6.95 ns derated). The macro gives one access per cycle, and
       its Liberty checks only a 0.4 ns pulse width, so sign-off would pass it.
     - serious
     - the grade is 140 x 1.023 MHz (6.982 ns), which holds the derated
       access. A faster grade needs banks that never read on consecutive
       edges, a later revision of the read architecture
     - run 22: the routed read paths' access is 6.640 ns, 6.973 ns derated,
       which fits 6.982 ns by 9 ps, while the Liberty's slowest entry
       (7.208 ns) does not, so revision C keeps release 2.1's ``B_CLK`` slews
       and ``B_DOUT`` loads. The read path keeps +0.319 ns with the present
       lead and needs 1.25 ns of lead for 0.5 ns (skew schedule, section Speed
       grade 140). Sign-off timing of the read paths at the slow corner is
       revision C's closure run
   * - R32. The strobe's path to the copy clock gate's enable fails first at
       the faster grade, and a survey of revision B's layout, which has no
       edge detection, would not see it.
     - serious
     - the survey times release 2.1's routed layout. In revision C the gate's
       enable is ``traj_epoch`` alone and the copies hold their value unless
       the strobe was low at the edge before, with hold cells on the branches
       to the D pins
     - run 22, timed as sign-off times it: +0.295 ns at 6.982 ns and
       +1.133 ns at 7.820 ns (run 17's +1.158 ns was derated too, but read
       the SDC before the parasitics). Revision C's change and its sign-off
       slack at the gate are the closure's (plan, section Speed grade 140)
   * - R33. The plan's 5% area allowance puts starting utilization at 0.669,
       which fails the floorplan check's 0.65 within 0.01.
     - serious
     - growth of the scan netlist is held to 2.5% (48,300 um2, utilization
       0.660), savings are counted first, and the rest is recovered in the
       RTL
     - the plan's area table (run 22's changes take about 31,700 um2, an
       estimate). The floorplan check and the global-route overflow report on
       revision C's first synthesis are the closure's
   * - R34. If the 127.875 MHz vectors had to stay release 2.1's byte for byte
       while a design fault changed the RTL, the locked bench would fail at
       that grade.
     - serious
     - the vectors stay release 2.1's only while no design fault is found.
       Otherwise both grades' vectors are made again from the fixed model,
       every difference is listed, and IDENT's level rises
     - run 21: every miss at 6.982 ns (``wraps``, ``underflow``) and at
       6.516 ns (``saturation``) was the bench's or the generator's, and the
       period-aware generator wrote release 2.1's vectors byte for byte. Run
       23 fixed a design fault, the count copy in a clk_smp reset, so both
       grades' vectors were made again from the fixed model, IDENT rose to
       0xDE23, and the run lists every difference from release 2.1's vectors.
       ``make check-model`` compares both grades' vectors with the
       generator's output

Count copy review
-----------------

The count crossing's reset changed in revision C (run 23), so the plan's
paragraph on the ring crossings and the specification's sections on resets,
the register ring, constants and crossing times were read by one reader who
had only the requirements, the plan and the specification, working each reset
alone and overlapped, short and long, at each point of a handshake round.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - R35. The plan's speed-grade section gave revision C release 2.1's
       function and a register-for-register proof against release 2.1's RTL,
       while the specification gives revision C IDENT 0xDE23 and a count copy
       that reads 0 inside a long clk_smp reset. Built as the plan said, the
       head would read 0xDE13 and the old counts; with the change, the stated
       proof would fail at IDENT and the count handshake.
     - serious
     - the plan lists the change under RTL freeze and in the speed-grade
       section, and the proof applies the change as a patch to release
       2.1's RTL first
     - run 23: RTL proof against release 2.1's RTL with
       ``tests/cases/count_crossing.patch``; ``resets`` (24 count reads
       inside long clk_smp resets) and ``ring`` (IDENT 0xDE23)
   * - R36. The counts clear asynchronously when ``rst_smp_n`` falls, and the
       snapshot register, which that reset no longer touches, can load them
       at that very edge. SATURATION at 65,535 and a fall 0.1 ns before a
       load edge can leave a mix such as 3,855 in the copy for one refresh, a
       value that is neither old nor new.
     - minor
     - not fixed. The proposed fix, a reload three edges after each fall of a
       synchronised ``rst_smp_n``, lengthens every round and adds control
       that no simulation without delays can reach. The value lasts one
       refresh (46 cycles, 51 at 6.982 ns) after a reset that clears the
       counts, and the specification now states that window
     - none; listed open in run 23
   * - R37. The order table promised that a reset of one domain during a
       ring transfer completes it and leaves the ring registers unchanged.
       A ``rst_ring_n`` between a GAIN command and its data word drops the
       write and returns GAIN to 34,953, as the reset table requires.
     - minor
     - the row is split: ``rst_smp_n`` and ``rst_mem_n`` let packets and
       transfers complete, and ``rst_ring_n`` loses them and resets the
       registers and copies
     - ``resets`` (ring resets of one and eight cycles and inside a packet,
       with reads of CTRL, GAIN and IDENT after each)

Checked and holding, as the reader worked them: a one-cycle ``rst_ring_n``
reaches both synchronised clears (at least five clk_smp and four clk_mem
samples); a long ring reset with a request in flight, an acknowledge in flight
or the handshake idle leaves both sides at 0 together; the first request after
a ring reset waits at a synchroniser held at 0; the count copy after a ring
reset is refreshed within about 280 ns, inside 256 and 287 cycles; the
constants' clear acts by the fourth edge against the six that the
specification gives; the steady age of 359 ns and 355 ns, and 256 and 287
cycles as 2 us rounded up; a long clk_smp reset (the copy reads 0 within
359 ns); a one-cycle clk_smp reset (the old count readable for up to 359 ns,
within the bound); a clk_mem reset during a constants round; overlapping clk_smp
and ring resets in either order; a constant written one clk_ring cycle before a
ring reset; power-up with every reset asserted; and IDENT after any reset.
