008: first route of kva_engine
==============================

The top was built on the routed partition's views with its own clock structure: a trunk of four
BUFx24 buffers from the south pin up the spine to a tap just south of the query memory at the
die centre, and one tree from the tap to the four partition clock pins, the top's registers and,
after the tree, the five SRAM clock pins. Global routing ended far from closing:

.. code-block:: text

   figures: stage grt setup_wns_ps -139.0 setup_tns_ps -20586.6 hold_wns_ps 11.1 cells 67386
   [INFO RSZ-9972] Found 7216 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 8259 buffers in 7238 nets.
   [INFO RSZ-0032] Inserted 6388 hold buffers.
   Total          7252944       1044545           14.40%            15 / 18 / 5558

The congestion map (red for gcell edges over capacity, grey for the partitions and memories)
puts nearly all of it at the channel's two mouths, where the basis memories stand, and in the
channel's east arm:

.. image:: ../doc/images/kva_engine_congestion_008.png

Three causes were found.

* The repair on global routes buffered 7,238 nets into and over the partitions against
  crosstalk, which no limit of the sign-off asks for. Those cures are now off in the layout hook
  of the tool.
* The partition's views had been rebuilt with the LVT tree (insertion about 255 ps at SS), but
  the top's placement and tree stages were kept, because the flow keyed them on the views' paths
  and not their content. The tree was balanced to the old views' 370 ps, and the 6,388 hold
  buffers followed from that. Every layout stage now lists the blocks' views among its inputs.
* Detailed routing stopped before its first pass: 1,600 partition pins had no access.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_attn0/bist_fail[0] (kva_attn). 1600 pins have none ...
   1600 pins of blocks lie on no track of their layer ...

The partitions stood at 4.5 and 135.85 um, where their M4 and M6 pins fall between the top's
tracks. Moving each partition onto the grid is not enough for the two mirrored about x (u_attn1
MX, u_attn3 R180). The kit's M4 tracks lie 12 nm off the edge and its M6 tracks 16 nm, so after
a flip about x the two layers need offsets that differ by 8 nm modulo 16 nm, and no position
puts both on track. Both levels now move the M6 tracks to 12 nm, keeping their pitch, and the
floorplan moves each partition toward the die centre until every pin is on a track (u_attn0 to
4.512, 135.744 um). The channel narrows from 8.000 to 7.848 um and the margins widen to 4.512 um.
The partition's clock and broadcast pins follow its own new M6 tracks.

After these changes (run 009) global routing of the top gave 3,482 tracks of overflow, setup
+4.7 ps and 53,693 cells.
