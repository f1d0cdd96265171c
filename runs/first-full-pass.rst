First pass through the clock tree and global route
==================================================

The placement of ``place-fences.rst`` (overflow 67 in its estimate) was taken through the clock-tree stage
(``flow/scripts/cts.tcl``) and the global-route stage (``flow/scripts/global_route.tcl``) with the scripts of the
commit that adds this record, at 8 threads. Detailed routing, fill, the final database, the GDS and the full sign-off
run were not reached in this pass.

Scan chains
-----------

``flow/scripts/scan.tcl`` stitched all 13,035 scan flops after global placement:

.. code-block:: text

   scan chain 0: 861 flops, ...
   scan chain 1: 863 flops, ...
   scan chain 15: 92 flops, u_bridge/u_ack_sync/q$_DFF_PN0_ to u_ahb/hresp$_DFFE_PN0P_
   scan flops stitched: 13035 of 13035

The project's shift simulation (``tests/scan/check_scan.py``) first passed on the stitched database of an earlier
placement with the same script (927 shift cycles, every chain at its traced length), and failed as it should on netlists made
bad by ``tests/cases/netlist_faults.py`` (two SCD nets swapped, a chain cut, a flop left off, chains of both clocks
crossed, a scan enable tied low). The reset check (``tests/xcheck/check_reset.py``) passed on the same database and
failed on netlists in which the reset of the ``hreadyout`` or ``sp_valid`` register was tied off.

Clock tree
----------

The first tree, with the trunk buffered every 100 um, put 15 to 16 buffers between the root and the far registers and
arrived there after 3.57 ns, while the macros' own tree arrived after about 1 ns. Repair then met a setup miss of
-2.08 ns at ``u_ped_r0/u_macro/A_MEN``. Trial trees on the same placement gave:

.. list-table::
   :header-rows: 1

   * - trunk buffer distance
     - level balancing
     - latest register arrival (slow)
     - setup WNS before repair
     - hold WNS before repair (fast)
   * - 100 um
     - no
     - 3.57 ns
     - -2.08 ns (at the macro enable)
     - not read
   * - 200 um
     - yes
     - 3.24 ns
     - -0.239 ns
     - -1.013 ns
   * - 300 um
     - yes
     - 2.93 ns
     - -0.256 ns
     - -0.967 ns

The flow keeps 300 um with level balancing. On the kept placement the stage inserted 1,294 hold buffers and ended at:

.. code-block:: text

   slow: setup wns -1.140 ns, tns -9.565 ns, hold wns 0.056 ns, tns 0.000 ns
   fast: setup wns 3.056 ns, tns 0.000 ns, hold wns 0.048 ns, tns 0.000 ns
   Design area 2885074 um^2 63% utilization.

The setup miss lies inside ``u_fe_r``, behind a string of 36 ``rebuffer`` cells that the placement's repair had laid
along one side path (``u_fe_r/rebuffer37810`` to ``rebuffer37845``, 3.4 ns). The global-route stage now takes out every
rebuffer cell that only drives the next one (125 of them) before it repairs again.

The project's measurement (``tests/measure_layout.tcl``) on the kept tree (``build/vendace/4_cts.odb``) reads a
``core_clk`` insertion of 1.044 to 1.902 ns at the slow corner and 0.453 to 0.831 ns at the fast corner over 12,943
registers, a skew of 0.858 ns and 0.379 ns, against the plan's 0.30 ns. Every macro's clock arrives ahead of its
output registers, by 0.011 ns (the phi cluster buffers' read clocks) to 0.229 ns at the slow corner. On the tree of the
placement before the channel was kept clear the phi cluster buffers' read clocks had arrived 0.055 to 0.060 ns late,
so that margin is thin. The skew miss is open.

.. code-block:: text

   FIGURE core_clk_slow_skew_ns 0.858
   FAIL: core_clk skew at the slow corner 0.858 ns over 12943 registers (at most 0.30 ns)
   FIGURE core_clk_fast_skew_ns 0.379
   FIGURE u_clu_p0/u_macro/B_CLK_slow_lead_ns 0.011
   FAIL: keep-out off the vertical centre line (x 935.04 to 1270.08 um, centre 1228.32 um)
   measure_layout: FAIL (3 of 28 targets)

On the same database the scan shift simulation passed (``PASS scan: 16 chains, 13035 flops, 927 shift cycles, 74 s``)
and so did the reset check (``PASS reset: no unknown control output for 500 core cycles after release``).

The stage's own report also shows two root buffers driving 16 loads against the kit's fanout limit of 8
(``clkbuf_0_hclk``, ``clkbuf_0_u_regs/event_clk``). This is open.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - tiles of zero capacity
     - where
   * - placement of ``place-fences.rst`` before the channel was kept clear, 50 passes
     - 5,888
     - 5,159
     - above ``u_ped_p0`` and inside the keep-out
   * - the same, a buffer on each crossing net
     - 7,739
     - 6,271
     - the same
   * - the same, two buffers on each crossing net (stage stopped, RSZ-3006)
     - 7,331
     - 6,097
     - the same
   * - kept placement, tree's non-default rules in place
     - not finished
     -
     - the router disabled one clock net's rule after each 30 passes and began again, for over 20 minutes
   * - kept placement, tree's non-default rules taken off, 30 passes
     - 971
     - 894
     - around ``u_geom`` and the loader channel, east column

.. code-block:: text

   Metal2          278945        155775           55.84%             1 /  1 / 80
   Metal3          499962        293301           58.66%             3 /  0 / 234
   Metal4          681193        167390           24.57%             1 /  3 / 463
   Metal5          871288        223415           25.64%             4 /  1 / 194
   Total          2331388        839881           36.02%             9 /  5 / 971

The remaining overflow lies on the geometry table's read bus (``geom_rdata``) and the pairing array's nets where they
meet ``u_geom`` and ``u_clu_p0`` across the 90 um loader channel. The next floorplan change is there.

After the global route, the stage's repair of slew and capacitance inserted 290 buffers in 199 nets. The incremental
route that follows it (``global_route -end_incremental``) then ran for over 45 minutes without output. A stack trace of
the running process showed a single thread in ``grt::GlobalRouter::endIncremental``, ``FastRouteCore::run`` and
``mazeRouteMSMD``, the other threads idle, so the router was negotiating the remaining overflow again for the changed
nets. The stage had not ended when this pass stopped, so no repaired timing at global route is recorded.

Not run
-------

Detailed routing, antenna repair after it, fill, the final database, the GDS, the hand-off views, the full sign-off
run in both modes, the TopMetal2 check on the GDS and the own scripts on a final database. The router's stage is
written (``flow/scripts/route.tcl``, ten passes at most) but was not started, because its run would not have ended
within this pass.
