Netlist checks on the placed and routed layouts
===============================================

The placed layout of commit ``4738025`` holds 136,465 cells, among them 13,109
scan flip-flops (``sg13g2_sdfrbp_1`` and ``_2``), 23 clock gates and the nine
SRAMs. The flops are stitched into 16 chains by location after global
placement, 13 on clk_smp, 2 on clk_mem and 1 on clk_ring. We ran the three
netlist checks of ``tools/verify.mk`` on the netlist that the layout tool
writes from ``build/dre/3_place.def``, and each check once more on a planted
fault. The runs used 4 threads.

.. code-block:: text

   make equivalence equivalence-fault scan-shift scan-shift-fault xcheck xcheck-fault

Together with ``xcheck-layout`` they took 555 s, nearly all of it in the two
proofs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``equivalence``, layout netlist against RTL
     - equivalent (exit 0), 232 outputs and 2,808 SRAM pins compared
     - 402 s, 2.5 GB
   * - ``scan-shift``, 128 bits through each chain
     - 16 of 16 chains pass at their reported lengths
     - 6.5 s
   * - ``xcheck``, RTL after the three resets
     - every output known from cycle 1 after release
     - 0.1 s
   * - ``xcheck-layout``, the same bench on the layout netlist
     - every output known from cycle 1 after release
     - 0.8 s

The synthesis rerun that writes the inner stages as hints for the equivalence
checker gave a netlist identical, byte for byte, to ``build/dre/synth/dre.v``,
so the hints belong to the layout that was checked. The proof matches
registers by function rather than one to one, holds ``scan_en`` and
``scan_mode`` at 0 and compares the nine SRAMs at their pins. The checker
also replayed and accepted the certificate of the proof.

Synthesis removed 129 register bits that nothing reads, 43 in each band's
rotator (the last CORDIC angle stage, ``cordic_z[6]``, and eight bits each of
``gain_low_i``, ``gain_low_q`` and ``product_byte0``), which its register record
lists as unused. Every other register bit of the RTL has a flop of its name.

Chain lengths from the flow's report:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0, 2, 4, 6, 8, 10
     - clk_smp
     - 909
   * - 1, 3, 5, 7, 9, 11, 12
     - clk_smp
     - 910
   * - 13, 14
     - clk_mem
     - 348
   * - 15
     - clk_ring
     - 589

The lengths add up to the 13,109 scan flops of the netlist. Every output that
the X check reads comes from a register with an asynchronous reset
(``scan_out`` is a constant in the RTL and gated off in the layout), so all of
them were known by the time the reset ports fell at 100 ns. ``pb_ready`` and
``dac_valid`` showed X until then, which shows that the run is four-state.

Faults
------

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Outcome
     - Time
   * - ``equivalence-fault``
     - ``gen_band[0].band_unit._40720_`` (NAND into ``rotator.cosine[2]``)
       made a NOR
     - not equivalent (exit 1), difference at ``dac_data[12]``
     - 141 s
   * - ``scan-shift-fault``
     - last flop of chain 13 fed from the input of the flop before it
     - chain 13 alone fails, 74 of 128 bits
     - 6.1 s
   * - ``xcheck-fault``
     - reset of ``ring_out_data`` removed in ``ring_node.sv``
     - ``ring_out_data`` X until the end of the window
     - 0.2 s

Two further reset faults were tried by hand with ``FAULT_RTL`` and
``FAULT_REGISTER``. A missing reset of ``dac_valid`` in ``dre_band.sv`` left it
X until cycle 2, which the check catches only because it asks for known
outputs from cycle 1. A missing reset of ``writer_ack`` in ``band_session.sv``
was not found. With the inputs at 0 every band stays disabled, and the disable
masks the X at ``pb_ready``. The RTL run is also X-optimistic, since an
``if`` on X takes its ``else`` branch.

Routed layout
-------------

The first routed layout (``build/dre/6_final.def``) came from the same
synthesis netlist, with the chains stitched again in a new order and the same
lengths. We ran the checks on a copy of it, with ``VERIFY_LAYOUT`` and
``SCAN_REPORT`` pointing at the copy. Its netlist holds 137,676 cells once the
136,857 fill cells and one antenna diode are left out, among them the clock
tree and 187 hold delay cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Placed
     - Routed
   * - ``equivalence``
     - equivalent, 402 s
     - equivalent, 362 s
   * - ``equivalence-fault``
     - found at ``dac_data[12]``, 141 s
     - found at ``dac_data[0]``, 146 s
   * - ``scan-shift``
     - 16 of 16 chains
     - 16 of 16 chains
   * - ``scan-shift-fault``
     - chain 13 alone fails
     - chain 13 alone fails
   * - ``xcheck-layout``
     - known from cycle 1
     - known from cycle 1

Signed-off layout
-----------------

We ran the netlist checks again on the layout of run 08, which was signed off,
after extending the X check to traffic and moving the planted equivalence fault
to a gate where the proof decides. The layout in ``build/dre`` was not built
again. Its floorplan stamp no longer matches ``flow/outline.tcl``, whose message
identifier changed after the build, so make was told to take the DEF as it
stands.

.. code-block:: text

   make -o build/dre/6_final.def VERIFY_DIR=/var/cache/olearia/s2/netchk/verify THREADS=4 netlist-checks

The whole list passed in 11 min 18 s on 4 threads, nearly all of it in the two
proofs, and again in 10 min 7 s after small edits to the scripts. The netlist holds 135,890 cells once the physical cells are left out,
among them 13,082 scan flip-flops, 155 delay cells and 709 hold buffers.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``equivalence``
     - equivalent (exit 0), certificate accepted
     - 567 s, 3.3 GB
   * - ``equivalence-fault``
     - not equivalent (exit 1), difference at ``pt_out[5]`` in frame 4
     - 97 s, 2.0 GB
   * - ``scan-shift``
     - 16 of 16 chains pass at their reported lengths
     - 3.5 s
   * - ``scan-shift-fault``
     - chain 13 alone fails, 74 of 128 bits
     - 4.8 s
   * - ``xcheck``
     - 8 outputs and 146 state signals known at every sample after release,
       traffic on every band after every reset
     - 0.35 s
   * - ``xcheck-fault``
     - ``ring_out_data`` X in 126 samples, until the first ring word
     - 0.48 s
   * - ``xcheck-session-fault``
     - ``writer_state`` X in 26 clk_mem samples after release, in each band
     - 0.41 s
   * - ``xcheck-layout``, run apart from the list
     - 8 outputs known at every sample, as many valid samples as the RTL
     - 3.6 s

The chains now hold 907 or 908 flip-flops on clk_smp (13 chains), 348 on
clk_mem (2) and 589 on clk_ring (1), which adds up to the scan flip-flops of the
netlist.

Four-state check in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle run is kept, with every input at 0 and the three resets released
together at 501.3 ns. Its reset ports now fall at 1 ns, before the first clock
edge, instead of at 100 ns. Before, the logic ran for about ten clk_smp cycles
from X ahead of the reset, and because an ``if`` on X takes its ``else`` branch
in the RTL, that run cleared registers that had lost their reset
(``ring_out_valid`` and the tracker's ``written_now`` among them).

After 5 us of idle the bench reads every ring register at its reset value,
writes REF and the RATIO and CTRL registers of each band, and goes on reading
every register in turn. Each band is offered a playback word at every clk_mem
edge and ``pt_in`` changes at every edge. Every 256 clk_smp cycles the bench
sends a rate word for each band, a delay word for each band whose output is
valid, and an epoch, so that each session starts from the delay that its
integrator kept from reset. Each reset is then asserted alone for three cycles
of its clock, 12 us apart, in the order ``rst_smp_n``, ``rst_mem_n``,
``rst_ring_n``. The ring, trajectory and stream drivers start again so that
their first transfer meets the third edge after the port rises, and the
constants are written again after ``rst_ring_n``.

Outputs are read at every falling edge of their clock from the first release
to the end, and so is the state behind them. That state is the registers and
synchronisers of ``band_session``, the counts, published count and enables of
the writer, the flags, counts and tail of the reader, the reset synchronisers,
the trajectory stage and both sides of the three handshakes in the ring node
(146 signals, vectors counted once). The run also fails if an input is ever X,
if no output is X before the reset, or if a band has no valid sample, accepted
word or ring word after a reset.

.. list-table::
   :header-rows: 1

   * - Phase
     - From (ns)
     - clk_smp
     - clk_mem
     - clk_ring
     - Valid samples a band
   * - idle
     - 501.30
     - 639
     - 500
     - 125
     - 0
   * - traffic
     - 5,501.30
     - 1,540
     - 1,204
     - 301
     - 991
   * - after ``rst_smp_n``
     - 17,544.17
     - 1,541
     - 1,205
     - 301
     - 1,250
   * - after ``rst_mem_n``
     - 29,595.00
     - 1,558
     - 1,218
     - 305
     - 1,256
   * - after ``rst_ring_n``
     - 41,780.00
     - 1,535
     - 1,200
     - 300
     - 1,017

A phase after a reset starts where the synchroniser releases the domain, at
the second edge of its clock after the port rises (``rst_smp_n`` fell at
17,510.28 ns and rose at 17,533.74 ns). In all, 6,813 clk_smp, 5,327 clk_mem
and 1,332 clk_ring cycles were checked.

The session fault removes the reset of ``writer_state`` in ``band_session.sv``,
the writer's side of the session handshake. ``band_writer.sv`` holds the counts
that a session clears, not the session itself. ``writer_state`` then stays X for
26 clk_mem cycles after the idle release, until the writer's rest count runs out
and it arms, and the reader's synchronised copy for 32 clk_smp cycles. No
output shows it, since the disabled bands hold ``pb_ready`` low. The target
passes only if the run fails with ``writer_state`` among the unknown state.

To see what the check finds, we removed the reset of each register of 14
modules in turn, by hand with the planting script (100 registers, the loop in
``sync_bits`` left out).

.. list-table::
   :header-rows: 1

   * - Bench
     - Missing resets found
     - Found at an output
   * - idle only, outputs, reset at 100 ns
     - 4 of 100
     - 4
   * - idle and traffic, outputs and state
     - 63 of 100
     - 23

The 37 that pass are reloaded, or masked by the band's session mark, before they
reach an output or the probed state in this run. They are the tracker's
position and step registers (22), the aligner's window
registers (7), the valid pipes of the interpolator and rotator and the
rotator's output (4), the ratio and gain taken at an epoch (2), the SRAM write
address and the ring's copy of the counts, which is refreshed before the first
ring read.

A register that has lost its reset keeps its value through a reset in traffic,
so a missing reset shows as X only from power-up, and the session fault is
found in the idle run. The resets in traffic show that no X from registers
without a reset (the held data of the handshakes, data registers, the SRAM
contents) reaches the outputs or the session state after a reset. With the
planted fault the writer also stays running through ``rst_mem_n``, so the
session does not end as the specification requires, which the X check does not
judge.

Equivalence fault
~~~~~~~~~~~~~~~~~

The target used to flip the first NAND that drives a D pin. On this netlist that
is ``gen_band[0].band_unit._39778_``, which feeds ``half3_a[0]`` and
``half5_a[0]`` of the interpolator. In a copy of the job with a 600 s budget
the checker gave no answer (exit 2) after 154 s. Its runs from reset made the
changed registers differ from the RTL's, but no port showed it, because a port
sees them only after a session has started, a window has been written and about
20 pipeline stages have passed. No proof was possible either. The target took
that as a refusal.

The target now asks the netlist for the gate that drives the D pin of
``capture_bus.first_stage[5]``, the first pass-through stage, and makes it an
inverter. That gate is ``hold33687``, a hold buffer behind the input buffer of
``pt_in[5]``. The register's D logic is the two buffers alone, and ``pt_out[5]``
shows it one edge later from registers reset to zero, so the checker refutes the
netlist with a trace of four frames from reset. The target passes only on exit
1 with the difference at ``pt_out[5]``. An undecided proof of the clean netlist
still fails ``equivalence``, which passes on exit 0 alone.

Clock gates
~~~~~~~~~~~

The X check also holds each band's datapath clock to its gate. The gate's
latch is open while clk_smp is low, so the gated clock may rise only where the
band's enable or ``scan_en`` was high at the falling edge before. The run
passed with no such edge. ``xcheck-gate-fault`` ties the test enable of the
datapath gates to 1 in a copy of ``rtl/dre_band.sv``, which is the change of
mutant 15 in the sign-off command's draw, applied to every band. The check then
failed with the gated clock of each band running from 11.73 ns, 1,348 to 1,471
edges with the gate closed. The sign-off bench cannot see this, because it
reads the ports alone and no port shows a running clock.

Not checked
-----------

- The proof holds ``scan_en`` and ``scan_mode`` at 0 and leaves out
  ``scan_out``, so test mode rests on the shift simulation alone. Capture
  through the functional logic in test mode is not simulated.
- With three clocks the proof does not look for glitches on clocks and
  resets, nor at the clock domain crossings. The RTL may start in any state
  that serves, so the proof says nothing about power-up.
- The SRAMs are compared at their pins only.
- The shift simulation has no delays, so hold on the shift paths is left to
  the timing reports. The chain lengths come from the flow's report, and only
  their total is compared with the netlist.
- The X check has one seed and one traffic pattern. The buffers never fill,
  so ``pb_ready`` never falls for room, and no underflow, trajectory error or
  disable in traffic is run. A missing reset shows only from power-up.
- The layout netlist is read at its outputs only, since its flat names differ
  from the RTL's hierarchy.
- The signed-off layout was checked as built for run 08, without running the
  flow again on the files of this commit.
