Integration notes
=================

``dre`` is a hard block of 2575.68 x 2056.32 um with three bands, nine SRAMs and
three asynchronous clocks. These notes give what the chip must provide around
it. The ports and registers are specified in the interface specification, and
the outline is derived in the implementation plan.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``pb_data``, ``pb_valid``, ``pb_ready`` above each band's macro columns,
       ``clk_mem``, ``pt_out`` at the west end
   * - South
     - ``pt_in`` at the west end
   * - East
     - ``dac_data``, ``dac_valid``, each band at its own row
   * - West
     - ``traj_*``, ``ring_*``, ``clk_smp``, ``clk_ring``, resets, ``scan_*``

Signal pins are on Metal2 and Metal3. The block routes on Metal1 to TopMetal1
and leaves TopMetal2 to the chip.

Timing at the boundary
----------------------

Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded with
20 fF. Port delays count from the mean clock arrival at the block's registers,
so the chip's clock tree must reach each clock pin with the latency that the
neighbouring blocks see, and the block's own insertion delay is held to 3.0 ns
to match them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block (ns)
   * - playback
     - clk_mem
     - 4.5 in and out
   * - pass-through
     - clk_mem
     - 5.0 in and out
   * - band outputs
     - clk_smp
     - 3.5 out
   * - trajectory
     - clk_smp
     - 3.9 in and out
   * - register ring
     - clk_ring
     - 16 in and out
   * - scan, in shift mode
     - every clock at 40 ns
     - 16 in and out

The resets are asynchronous inputs. Each is synchronised inside the block and
may come from any clock or from a pad. All three clocks must run while a reset
is asserted.

Power
-----

The supply pins are the TopMetal1 vertical straps, ``VDD`` and ``VSS``. The
SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them inside the block
through Metal5 straps. No second supply is needed.

The static IR-drop limit of 3% a rail is the block's own. We measure it from
the TopMetal1 pins, fed at the points where an assumed chip grid of TopMetal2
straps crosses them. The chip's own drop in its TopMetal2 grid and above comes
on top of ours, so the chip must budget its grid for the sum. The pitch of the
assumed feed points and the measured drop are given in the sign-off
configuration and in the runs record of the sign-off run.

Test
----

``scan_mode`` at 1 bypasses the reset synchronisers and ``scan_en`` at 1 opens
every clock gate and selects the scan inputs. The 16 chains never cross a clock
domain, so each chain can be shifted with its own clock at up to 25 MHz.
``scan_out`` is zero while ``scan_mode`` is 0.

SRAMs
-----

The nine ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros have their BIST ports tied
inactive, so the chip cannot test them through BIST. Their clock pins are on
scheduled offsets of the block's clock trees, given in the skew schedule.
