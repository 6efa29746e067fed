015: trial of a denser top mesh (not adopted)
=============================================

Run 014 put the top's drop at 11.27% on VDD with the partitions' power. As a trial we built the
top again from its power grid in a scratch build folder, with the M8 and M9 straps of the power
grid script changed as below and everything else as at commit ec1583d, and ran
``--only power,ir`` on it from a copy of the top's configuration that named the scratch layout
and its bump points. The change is not in the repository, and the layout of run 012 stays the
one that the sign-off judged.

.. code-block:: text

   -set mesh_pitch [expr {$::env(BUMP_PITCH) / 2.0}]
   +set mesh_pitch [expr {$::env(BUMP_PITCH) / 8.0}]
   -add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
   -add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
   +add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch $mesh_pitch -offset 2.0
   +add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch $mesh_pitch -offset 2.0

The grid script refused 5 um straps (PDN-0107: the widest M8 is 2 um), so the trial uses 2 um
straps every 6.25 um a rail, which cover about two thirds of both layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 014
     - trial
   * - worst drop, VDD
     - 11.27% (78.9 mV at ``u_attn3``)
     - 4.82% (33.7 mV at ``u_attn2``)
   * - worst drop, VSS
     - 10.75% (75.2 mV at ``u_attn3``)
     - 4.21% (29.5 mV at ``u_attn3``)
   * - worst drop of the top's own cells, VDD
     - 48 mV, in the channel
     - 12 mV, in the channel
   * - setup WNS at SS after routing (flow's own)
     - +9.1 ps
     - +2.4 ps
   * - global route overflow
     - 45
     - 67
   * - router violations
     - 0
     - 0

The mesh was most of the drop, but the trial still misses the top's 2.5%. Its worst points are
at the partitions, and each is reported at the partition's centre (424.149, 196.581 for
``u_attn2``), while the top's own cells stay within 12 mV. What is left lies between the mesh
and the partitions' M6 pins, in the M7 straps of 0.544 um every 10.8 um a rail, or in how the
drop analysis spreads a hardened block's current over its supply pins, which this trial did not
establish. The next layout of the top needs both looked at before its grid changes, and its
whole sign-off after that. Timing, DRC and the other checks were not run on the trial.
