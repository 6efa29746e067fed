021: the top's grid from a drop budget, and the partitions' pins on its lattice
================================================================================

Runs 014 and 015 left the top's static drop at 11.27% and, with a trial mesh as dense as M8
and M9 allow, at 4.82%. Before changing the grid again we read the trial's own segment file
(``ir/VDD.current.csv``). The drop analysis ties a hardened block's current to one node for each
of its pin shapes, at the point of the shape nearest to the block's centre. The partition's pins
were its 23 whole M6 straps a rail, so each partition's 137 mA entered the top's grid on one
vertical line through its centre:

.. code-block:: text

   M6,416.0680,7.6590,M6,424.1490,7.6590,1.784e-03     (along the strap, into the centre node)
   M6,102.8680,7.6590,M7,102.8680,7.6590,3.270e-03     (one V6 stack next to the centre)
   M6,92.0680,7.6590,M7,92.0680,7.6590,2.582e-04       (the next one, 10.8 um away)

The fix is in the pins, not in more metal. The partition's supply pins are now short boxes on its
M6 straps (``flow/supply_pins.tcl``) at the crossings of a lattice centred on the partition, VDD
every 2.7 um and VSS half a pitch off, with none in the 4 um band along the spine-side edge. The
top lays its M7 straps over each partition on the same lattice, in one grid for R0 and MX and one
for MY and R180, since pdngen counts them from the instance's left edge. Both levels' analyses now
meet at these points. The mesh keeps the trial's 2 um straps every 6.25 um on M8 and M9, and each
bump's sources spread over every strap of its rail under its 16 um pad (``flow/bumps.tcl``), 480
points a rail. The plan's section Top grid and drop budget derives the segments.

A check in a scratch session counted the V6 arrays inside each partition after the power grid
stage: 1,653 VDD and 1,630 VSS in each of the four orientations, one for every pin.

The register files' V4 arrays had given the 382 markers of M4.W.3 in run 013: the generated arrays
fill the macros' 96 nm supply bars. With ``-max_rows 1`` pdngen still filled the bar (enclosure
36 nm), and 0.12 um straps or ``-fixed_vias VIA45`` alone gave arrays of three cuts whose M4 is
also 96 nm. Pairs of the kit's fixed via (``-fixed_vias {VIA45} -max_columns 2``) keep M4 at
24 nm on all 594 of them.

Figures, each from ``signoff run --only power,ir`` on a layout of this work. The top's runs took
the partitions at their measured 95.8 mW through ``power.macro_mw`` in a scratch copy of the top's
configuration, because the partition's own run was in another folder; the first top run without
it counted them at 0 W and is left out.

.. list-table::
   :header-rows: 1

   * - Layout
     - kva_attn VDD / VSS
     - kva_engine VDD / VSS
   * - run 014 (whole straps as pins, 1.6 um mesh every 25 um)
     - 0.33% / 0.34%
     - 11.27% / 10.75%
   * - run 015 trial (2 um mesh every 6.25 um)
     - not run
     - 4.82% / 4.21%
   * - pins every 5.4 um, none within half a pitch of either edge, register straps 0.12 um
     - 1.69% / 0.53%
     - 0.90% / 0.87%
   * - pins every 5.4 um out to the edges
     - 0.71% / 0.53%
     - not run
   * - pins every 2.7 um with the 4 um band, register straps 0.216 um, fixed V4 pairs
     - 0.52% / 0.53%
     - 0.90% / 1.45%

The top now has most of its 2.5% left; its worst points are a page-table memory's pins on VDD and
a clock buffer at the west basis memory's corner on VSS, not the partitions. The partition misses
its 0.5% by 0.02 to 0.03 points, at the centre of an accumulator register file on both rails. Its
drop did not move when the register straps halved or the pins came closer, and it was 0.34% in
run 013 with the generated arrays (and whole straps as pins), whose two cuts are each nine times
the area of a fixed via's. So the
cause is the V4 cut area that M4.W.3 leaves on the register files' bars, which carry about 8 mW
each through a 6 um outline. A lower current there is the remedy that keeps the DRC clean.
