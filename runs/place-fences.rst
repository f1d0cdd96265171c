Placement with fences
=====================

The placement at six lanes (commit ``a231487``) overflowed by 17,676 in its global-route estimate. Binned by location,
17,021 of it lay on tiles inside the keep-out, where the capacity is zero, and the nets named there were the phi front
end's own (``u_fe_p/corrected``, ``u_fe_p/signal``), the phi clusterizer's and the configuration from ``u_regs``:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:u_fe_p/corrected\[2\]\[102\] net:u_fe_p/signal\[0\]\[466\]
           comment: capacity:0 usage:2 overflow:2
           bbox = (928.8000, 108.0000) - (936.0000, 115.2000) on Layer -

The front end and the clusterizer had been spread across the keep-out. The placer sees its placement blockage but not
its routing blockage, so a unit's cells were put on both sides of it. Each attempt below was judged on the global-route
estimate of the legal placement (``flow/scripts/place.tcl``), at 8 threads.

.. list-table::
   :header-rows: 1

   * - attempt
     - tool's result
     - diagnosis
   * - fence of the whole west column for both front ends and clusterizers, kept through legal placement
     - ``[ERROR DPL-0036] Detailed placement failed`` on 2,159 instances
     - repair buffers inside the fence join no group, and the legalizer keeps non-members out of it
   * - the same fence, lifted before legal placement
     - DPL-0036 on 39 instances at the r raw pins
     - the placer took the fence's bounding box as free: 1,255 to 1,606 cells lay over each west table macro
   * - fence of the lower west column for the phi units, table macros covered by placement blockages
     - region utilization reported as 95.7%
     - the placer counts the keep-out's blockage into every fence's fixed area, wherever it lies
   * - front-end channels of 420 um, keep-out 120 um east of the column, one phi fence over ``u_ped_p0``
     - overflow 17,156, of it 16,582 on tiles of zero capacity
     - the phi front end straddled ``u_ped_p0``, so its internal nets had to pass the 141 um channel beside it
   * - channels of 460 um, one fence per front end inside its channel, one for the phi clusterizer in the west middle
       region, the keep-out's blockage lifted while the placer runs (the keep-out has no rows)
     - overflow 5,934; slow setup WNS +0.183 ns, fast hold -0.242 ns (ideal clocks)
     - kept

.. code-block:: text

   fence r_channel: 12072 cells, 1318.14 to 1741.48 um
   fence phi_channel: 12020 cells, 146.34 to 569.68 um
   fence phi_middle: 8369 cells, 728.46 to 1030.09 um
   Metal2          281204        147538           52.47%             1 /  4 / 532
   Metal3          502460        290424           57.80%             5 /  1 / 2829
   Metal4          681193        140791           20.67%             1 /  8 / 745
   Metal5          871288        186637           21.42%             5 /  1 / 1828
   Total          2336177        765390           32.76%            12 / 14 / 5934

That placement was taken through the clock tree, and its global route (30 to 50 passes) overflowed by 5,888, 5,159
of it again on tiles of zero capacity: above ``u_ped_p0`` and inside the keep-out. The nets named there were mostly the
pairing array's. The placer had filled the 141 um channel beside ``u_ped_p0`` with about 2,300 of the pairing array's
cells, whose nets then crossed the keep-out, and which took the channel's tracks from the phi side's wires.

.. list-table::
   :header-rows: 1

   * - attempt
     - tool's result
     - diagnosis
   * - a buffer in the channel for each of the 196 nets that crossed ``u_ped_p0`` and above the keep-out for each of
       the 137 that passed under its top, at global route
     - overflow 7,739
     - the buffers' own nets overflowed where the channel was already full of cells
   * - two buffers for each such net, one at each end of the path around the block
     - overflow 7,331; then ``[ERROR RSZ-3006] Failed to insert buffer before loads``, since the buffers were
       marked not to be touched
     - the same cause; the buffers were taken out again
   * - the channel beside ``u_ped_p0`` covered by a placement blockage while the placer runs, on the placement above
     - overflow 67; slow setup WNS -0.723 ns inside ``u_fe_r`` (common-mode sum), fast hold -0.180 ns
     - kept

.. code-block:: text

   Total          2336177        773718           33.12%             5 /  1 / 67

The kept placement was made from the synthesis of commit ``24455dd`` with the scripts of ``5667069``, at 6 threads.
``make ci THREADS=8`` on a clean clone of the commit that fixes the outline gave the same figures (setup WNS -0.723 ns,
hold -0.180 ns, overflow 67).

Not checked here: the fences' effect on the scan chains' wire length, and whether the r clusterizer would route better
fenced as well. The worst setup path moved into the r front end with the last change and was left to the repairs after
the clock tree.
