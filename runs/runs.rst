Runs
====

One row for each run that decided something. Slacks are at the slow corner in
mode ``func`` unless the record says otherwise. WNS and TNS are for clk_smp,
the clock that binds. Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - `01 <01-trial-synthesis.rst>`_ five bands
     - placement
     - -1.98
     - -68.1
     - not run
     - not run
     - not run
     - 2.93 (synthesis)
   * - `02 <02-three-bands.rst>`_ three bands
     - placement
     - -0.40
     - -10.7
     - -0.12 (fast, before repair)
     - not run
     - not run
     - 2.056 (placed)
   * - `03 <03-scan-order.rst>`_ first global route
     - global route, failed
     - +0.71 (placement parasitics)
     - 0.0
     - +0.10 (repair target)
     - 310,916 tracks
     - not run
     - not measured
   * - `04 <04-first-route.rst>`_ first routed layout
     - GDS
     - +0.67
     - 0.0
     - -0.046 (shift, fast)
     - 0
     - 0 (router)
     - 2.109
   * - `05 <05-port-buffers.rst>`_ whole flow, sign-off timing
     - GDS, sign-off timing
     - +0.627 (sign-off)
     - 0.0
     - +0.005 (shift, fast, sign-off)
     - 0
     - 0 (router)
     - 2.093
   * - `06 <06-retimed-signoff.rst>`_ retimed RTL, full sign-off
     - GDS, full sign-off
     - +0.582 (sign-off)
     - 0.0
     - +0.051 (shift, fast, sign-off)
     - 0
     - 0 (router and KLayout)
     - 2.060
   * - `07 <07-final-signoff.rst>`_ hold side of scan_in only
     - GDS, full sign-off
     - +0.822 (sign-off)
     - 0.0
     - +0.051 (shift, fast, sign-off)
     - 0
     - 0 (router and KLayout)
     - 2.051
   * - `08 <08-port-buffers-all.rst>`_ a buffer at every port
     - GDS, full sign-off, PASS
     - +0.784 (sign-off)
     - 0.0
     - +0.051 (func and shift, fast, sign-off)
     - 0
     - 0 (router and KLayout)
     - 2.071
   * - `09 <09-handoff-views.rst>`_ hand-off views of run 08
     - views, model against layout
     - +0.707 (hand-off SPEF)
     - 0.0
     - +0.041 (fast, hand-off SPEF)
     - not run
     - not run
     - 2.071
   * - `10 <10-skew-corners.rst>`_ SRAM clock leads at sign-off corners
     - routed leads
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2.071
   * - `11 <11-release-signoff.rst>`_ release, clean checkout
     - GDS, hand-off, full sign-off and release, PASS
     - +0.784 (sign-off)
     - 0.0
     - +0.051 (func and shift, fast, sign-off)
     - 0
     - 0 (router and KLayout)
     - 2.071
   * - `12 <12-handoff-trial.rst>`_ abstract with pin access, shift models, integration trial
     - views, abstract check, chip-level trial
     - +0.855 (trial top through the models)
     - 0.0
     - +0.050 (trial top, fast)
     - not run
     - 0 (trial's router)
     - 2.071
   * - `13 <13-release-signoff.rst>`_ release 1.1, clean checkout
     - GDS, hand-off, trial, full sign-off and release, PASS
     - +0.784 (sign-off)
     - 0.0
     - +0.051 (func and shift, fast, sign-off)
     - 0
     - 0 (router and KLayout)
     - 2.071
   * - `14 <14-eco1.rst>`_ release 1.2, ECO 1 on release 1.1's layout, clean checkout
     - ECO stage, GDS, hand-off, full sign-off of the ECO and release runs, PASS
     - +0.784 (sign-off)
     - 0.0
     - +0.051 (func and shift, fast, sign-off)
     - 0
     - 0 (router and KLayout)
     - 2.071
   * - `15 <15-revision-b.rst>`_ revision B, ECO 1 in the sources, spare cells, pins from the abstract
     - GDS, hand-off, own checks
     - +0.927 (flow)
     - 0.0
     - +0.055 (func and shift, fast, flow)
     - 0
     - 0 (router)
     - 2.077
   * - `16 <16-release-signoff.rst>`_ release 2.0, revision B from a clean checkout
     - GDS, hand-off, own checks, full sign-off and release runs, PASS
     - +0.691 (sign-off)
     - 0.0
     - +0.065 (func and shift, fast, sign-off)
     - 0
     - 0 (router and KLayout)
     - 2.077
   * - `17 <17-eco2.rst>`_ release 2.1, ECO 2 on revision B's spares, metal only
     - ECO stage, GDS, hand-off, own checks
     - +0.927 (flow)
     - 0.0
     - +0.097 (new register's D, fast, own report)
     - 0
     - 0 (router)
     - 2.077
   * - `18 <18-eco2-signoff.rst>`_ release 2.1, development sign-off of ECO 2
     - full sign-off, every check but record passed
     - +0.691 (sign-off)
     - 0.0
     - +0.065 (func and shift, fast, sign-off)
     - 0
     - 0 (router and KLayout)
     - 2.077
   * - `19 <19-release-signoff.rst>`_ release 2.1, revision B and ECO 2 from a clean checkout
     - own checks, both full sign-offs and the fix's release run, PASS
     - +0.691 (sign-off)
     - 0.0
     - +0.065 (func and shift, fast, sign-off)
     - 0
     - 0 (router and KLayout)
     - 2.077
   * - `20 <20-eco2-in-sources.rst>`_ ECO 2 in the sources, RTL proof, head laid out at 127.875 MHz
     - GDS, hand-off, own checks
     - +0.589 (flow)
     - 0.0
     - +0.077 (func and shift, fast, flow)
     - 0
     - 0 (router)
     - 2.071
   * - `21 <21-bench-grades.rst>`_ bench, model and vectors at both clk_smp grades
     - bench, coverage and mutants at both grades, 12 of 12 runs each
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `22 <22-grade140-survey.rst>`_ grade 140 survey of release 2.1's layout
     - timing of release 2.1's routed layout at both grades
     - -0.192 at 6.982 (+0.646 at 7.820, survey)
     - -0.369 (0.0 at 7.820)
     - +0.060 (func and shift, fast)
     - not run
     - not run
     - 2.077 (release 2.1's)
   * - `23 <23-count-copy-reset.rst>`_ count copy through a clk_smp reset, head laid out again at 127.875 MHz
     - GDS, hand-off, own checks, whole sign-off of both grades
     - +0.423 (sign-off); -0.415 at 6.982 (sign-off)
     - 0.0; -1.716 at 6.982
     - +0.057 (func and shift, fast, sign-off)
     - 1 Metal5 edge by one track
     - 0 (router and KLayout)
     - 2.071
