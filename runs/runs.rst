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
