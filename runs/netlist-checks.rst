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
- The X check covers the idle engine with all inputs at 0 and all bands
  disabled, one reset sequence (the three ports released together) and one
  seed. It looks at the outputs only.
- The routed layout was checked once, from a copy, while its clock tree and
  routing settings were still being changed. The checks should run again on
  the routed layout that is signed off.
