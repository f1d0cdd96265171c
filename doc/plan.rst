Vendace-SPB design plan
=======================

Vendace-SPB is the r-phi space-point builder of a strip-module data concentrator. It is one flat block, ``vendace``, in
IHP SG13G2, with nine SRAM macros and 81,782 standard cells at six lanes (the statement of work's estimate was
31,000). Revision A closes at 8.8 ns. Revision B is revision
A's routed database after timing ECO rounds and closes at 8.5 ns. The ports, registers and arithmetic are specified in
the interface document (Vendace-SPB interface).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (module)
     - instances
     - job
     - planned cells
   * - ``vendace_frontend``
     - ``u_fe_r``, ``u_fe_p``
     - framing, table read, pedestal, common mode, crosstalk
     - 3,000 each
   * - ``vendace_cluster``
     - ``u_cl_r``, ``u_cl_p``
     - seed and neighbour flags, run detection, charge and centroid, cluster queue, buffer writer
     - 1,800 each
   * - ``vendace_pair_array``
     - ``u_pair``
     - event matching, sector scheduler, phi loader with geometry read, radius and reciprocal, r broadcast, credit,
       result queue and collector, event counts
     - 2,500
   * - ``vendace_pair_lane``
     - ``LANES`` inside ``u_pair``
     - angle of its phi cluster at the broadcast radius, area test
     - 2,000 each
   * - ``vendace_formatter``
     - ``u_fmt``
     - 64-bit space point, output queue, valid/ready
     - 600
   * - ``vendace_ahb``
     - ``u_ahb``
     - AHB-Lite slave on ``hclk``
     - 2,500 with the bridge and the registers
   * - ``vendace_bridge``
     - ``u_bridge``
     - four-phase request and acknowledge between ``hclk`` and ``core_clk``
     -
   * - ``vendace_regs``
     - ``u_regs``
     - registers, counters, table access and its refusal rules
     -
   * - ``vendace_sram_sp256x64``
     - ``u_ped_r0``, ``u_ped_r1``, ``u_ped_p0``, ``u_ped_p1``
     - pedestal and threshold tables
     -
   * - ``vendace_sram_sp512x64``
     - ``u_geom``
     - phi strip geometry
     -
   * - ``vendace_sram_tp512x32``
     - ``u_clu_r0``, ``u_clu_r1``, ``u_clu_p0``, ``u_clu_p1``
     - cluster buffers, even and odd cluster numbers
     -
   * - ``vendace_clock_gate``, ``vendace_sync``, ``vendace_reset_sync``
     -
     - clock gate with test enable, two-stage synchronizer, reset synchronizer
     -

The planned cells add up to 31,200 at eight lanes, counted without buffers and ties. ``LANES`` is set in ``vendace_pkg``
after the first synthesis, within 6 to 12, to the value that comes nearest to 31,000 cells. The first synthesis gave
89,808 cells at eight lanes and 81,782 at six, each lane about 4,070, so ``LANES`` is 6 and pair tests per event are
256 x 6 = 1,536. The units outside the lanes came to three to seven times their estimates; the record of that synthesis
lists them.

Unit interfaces
---------------

The front end sends one corrected word a cycle, on consecutive cycles within an event. ``out_value`` holds the eight
12-bit signed strip values, strip ``i`` in bits ``[12i+11:12i]``. ``out_start`` marks word 0 and qualifies ``out_tag``.
``out_seg_end`` marks the last word of a segment (r: words 63, 127, 191 and 255; phi: word ``B-1`` when ``B`` is not 0,
and word 255).

The cluster writer reports to pairing. ``ev_start`` pulses, with ``ev_half`` and ``ev_tag``, when the writer begins an
event in a half, at least four cycles before its first write there. Pairing stops reading that half from the next cycle
on. ``word_done`` pulses once for every word of an event, in order, with the half, the word and the count of clusters
numbered up to and including that word, once every cluster that closed in those words has been written. A read issued in
the following cycle sees them.

Every macro output is registered inside its wrapper, next to the macro's pins, with no logic ahead of the register. A
read requested in cycle ``t`` is in the wrapper's output register in cycle ``t+2``. Port A of a cluster buffer is
written by its writer and port B is read by pairing.

A table access from the registers is a one-cycle ``tbl_req`` with the word, half, direction and write data. The owning
unit carries it out and answers with a one-cycle ``tbl_ack`` and, for a read, ``tbl_rdata``, within four cycles. The
registers issue one only while the unit is disabled and idle, so the unit never has to arbitrate.

The bridge hands the registers a one-cycle ``cmd_valid`` with address, direction and write data, and the registers
answer with a one-cycle ``rsp_valid``, ``rsp_error`` and ``rsp_rdata``. One command is outstanding at a time.

Pairing passes results to the formatter on a valid/ready handshake with the fields of the space point. Event ends,
unpaired halves and truncations reach the registers as one-cycle pulses with their counts.

Memories
--------

Sizes are taken from the kit's LEF views. The macros are used at their full depth except the cluster buffers, of which
128 records per half and macro are used, since an event holds at most 256 clusters a sensor.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - area (mm2)
     - content
   * - ``u_ped_r0``, ``u_ped_r1``, ``u_ped_p0``, ``u_ped_p1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 4 x 0.0932
     - word ``w`` of table 0 holds strips ``8w`` to ``8w+3`` and table 1 strips ``8w+4`` to ``8w+7``, each a 10-bit
       pedestal and a 6-bit threshold
   * - ``u_geom``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 0.1501
     - phi strip group ``g`` (strips ``4g`` to ``4g+3``): phi0, dphi, stereo offset, radial range
   * - ``u_clu_r0``, ``u_clu_r1``, ``u_clu_p0``, ``u_clu_p1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 4 x 0.1507
     - clusters of even and odd number. Address bit 8 is the buffer half and bits 6:0 the number halved.
   * - total
     -
     -
     - 1.125
     -

Port A of each two-port macro is written by the clusterizer and port B is read by pairing. The single-port tables are
read by the data path and written over AHB one 32-bit half at a time through the bit mask. The BIST inputs are tied off,
and ``A_DLY`` and ``B_DLY`` are tied to 1. Every signal pin of these macros lies on one long edge, on Metal2, which
faces south in R0.

Latency budget
--------------

A strip word must be written to the cluster buffers within 24 cycles of its input register. The bound comes from the
statement of work (Known risks). The front end delays each event header by 24 cycles and uses it to close the previous
event, so every cluster of that event must be in its buffer by then.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - reason for the count
   * - input register
     - 1
     - The raw streams arrive 3.4 ns into the cycle, so they are registered at the west pins with no logic ahead.
   * - table read (macro and output register)
     - 2
     - The address is the word index, issued a cycle ahead. The macro's access takes 5.2 ns of the cycle and its output
       is registered at its pins.
   * - pedestal
     - 1
     - Eight 10-bit subtractions and threshold compares in parallel.
   * - common mode (four-word group, multiply)
     - 5
     - The first word of a 32-strip group waits three cycles for the fourth. Two more cycles form the sum and count of
       the group, look up the reciprocal and multiply.
   * - subtract
     - 1
     - ``c = s - cm`` for eight strips.
   * - crosstalk (one word ahead)
     - 3
     - The right neighbour of strip 7 is strip 0 of the next word, which arrives a cycle later. The product with ``XT``,
       the shift, the subtraction and the saturation take two cycles.
   * - seed and neighbour flags
     - 1
     - Two 11-bit compares a strip.
   * - run detection
     - 1
     - The only loop of the pipeline. The carry from the previous word must be used in the next cycle, so this stage
       handles flags and strip counts only.
   * - queue entry
     - 1
     - Up to five closed clusters a cycle enter the queues of the two buffers in order, with their strip values.
   * - queue wait, at most
     - 3
     - A record taken as the fourth of its buffer's queue waits behind three, which leave one a cycle.
   * - charge, weighted sum, centroid
     - 3
     - Computed for the two records that leave a cycle. The divide ``floor(8M / Q)`` has a 5-bit quotient, because
       ``8M / Q`` is at most 24.
   * - buffer write register
     - 1
     - The write register drives the macro pins. On the phi side it is placed beside the keep-out, where it splits the
       long route to the phi cluster buffers.
   * - total, at most
     - 24
     -

The front end takes 13 cycles and the cluster writer 10 at most, so the worst write comes 23 cycles after the input
register. A cluster that finds its buffer's queue full is dropped and counted in ``DROP_QUEUE``.

Pairing throughput
------------------

Pairing broadcasts one r cluster a cycle to the ``LANES`` lanes, and each lane holds one phi cluster of the current
batch, so ``LANES`` tests are made each cycle. In the 256 cycles that an event occupies at the input, that is 256 x
``LANES`` tests (2,048 at eight lanes). Sector ``s`` of an event takes

``ceil(n_phi / LANES) * max(n_r, LANES)``

issue cycles, where ``n_phi`` counts the phi clusters of both of the sector's windows and ``n_r`` its r clusters. The
first factor is the number of batches, since a batch holds ``LANES`` phi clusters and a part batch leaves lanes idle.
The second is the length of a batch. Every r cluster of the sector is issued once per batch, and a batch cannot be
shorter than ``LANES`` cycles because the next batch is loaded into the lanes' second operand registers one phi cluster
and one geometry word a cycle. Both windows of a sector fill its batches without a gap between them.

Pairing reaches 256 x ``LANES`` tests in 256 cycles only when all of the following hold:

.. list-table::
   :header-rows: 1

   * - condition
     - reason
   * - The phi windows of every sector hold a multiple of ``LANES`` clusters.
     - Otherwise the last batch of the sector leaves lanes idle.
   * - Every sector holds at least ``LANES`` r clusters.
     - A shorter batch waits for the next batch to load.
   * - The event keeps at most 256 pairs.
     - The output passes one space point a cycle.
   * - Over any stretch of issue cycles, the kept pairs exceed the length of the stretch by at most 3 x ``LANES``.
     - The lanes share one result queue, in which 3 x ``LANES`` results can wait beyond the tests in flight, however
       they are spread over the lanes, and the output drains one a cycle. A larger burst stalls issue until the queue
       drains.

The sustained workload meets them all, with eight lanes, four sectors of 16 r and 32 phi clusters each, and one pair in
eight kept. Each sector takes ``ceil(32 / 8) * max(16, 8) = 64`` cycles, the event 256 cycles and 2,048 tests, and each
16-cycle batch keeps 16 pairs, one for every cycle of output.

The last condition matters even when the event keeps no more than 256 pairs. Take the sustained workload's shape with
two consecutive batches that keep every pair and the others none. The event keeps 256 pairs, within the third condition,
but the two batches produce 2 x 16 x 8 = 256 results in 32 issue cycles. The result queue holds 9 x 8 = 72 results,
counting tests in flight, so the last test of the burst can only issue after 256 - 72 = 184 results have left, at least
184 cycles after the burst began. The other 14 batches of the event still need 14 x 16 = 224 issue cycles, so the event
takes at least 184 + 224 = 408 cycles. The design review records this case as open (R2-2).

The result queue has nine rows of ``LANES`` entries, one bank a lane. The kept results of an issue cycle are written in
lane order from the write position, so they fill consecutive banks whichever lanes kept them, and the output reads one
entry a cycle. The collector keeps a single credit, the free entries less ``LANES`` for every issue cycle in flight.
The credit is registered and the issue enable is formed from it a cycle ahead, counting that cycle's issue and read, so
the four issue cycles in the lanes, the cycle that forms the enable and the cycle that it enables hold six rows. The
other three rows are the 3 x ``LANES`` results that can wait. A lane one stage deeper would hold one more row.

Pairing of an event is stopped, and its halves released, when the start marker of the event two later reaches either
writer (DR-1 in the design review). With events back to back and the header of event ``N`` at cycle 0, the header of
``N+2`` is at cycle 512. Its marker reaches the writers 13 cycles later, at cycle 525, seven cycles before the first
clusters are written 20 cycles after the header, so the last test of ``N`` must issue before cycle 525. Sector 0 of
``N`` starts issue at most 49 cycles after the later of r word 63 and the last word of its phi windows (interface
document, Throughput). With those windows ending by word 127 (the inner segment when ``B`` is 128), that is cycle 176,
which leaves about 349 cycles for the 256 issue cycles of a full event. In general, if sector ``s`` can start at cycle
``t(s)`` and takes ``I(s)`` issue cycles, issue ends at the latest of ``t(s) + I(s) + ... + I(3) + 10 * (3 - s)`` over
the four sectors, since each change of sector can add up to 10 cycles, and this must come before cycle 525. Pairing
ends 6 cycles after the last issue cycle. An event that needs more, as the burst case above can (408 cycles against
about 349), has its last tests truncated in a back-to-back stream, and they are counted in ``TRUNCATED``.

SRAM timing
-----------

The clock-to-data delays below are read from the kit's slow Liberty files (1.08 V, 125 C) for the macros' data outputs.
The headline figure is the table's first entry, with 8 ps on the clock pin and 0.8 fF of load. The working point is 0.19
ns of clock slew and 10 fF, which is a register a few tens of microns from the pins. The larger of rise and fall is
given. The capture register is a scan flop (``sg13g2_sdfrbpq_1``) with a setup time of 0.34 ns at the slow corner, taken
at 18.6 ps on both pins, the larger of rise and fall. The setup uncertainty is 0.264 ns in both revisions (3% of 8.8 ns,
which is more than 3% of 8.5 ns), and the 5% derate is applied to the macro's delay.

.. list-table:: Read paths at the slow corner (ns)
   :header-rows: 1

   * - macro
     - clock to data, 8 ps and 0.8 fF
     - clock to data, 0.19 ns and 10 fF
     - with 5% derate
     - margin at 8.8 ns
     - margin at 8.5 ns
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.15
     - 5.24
     - 5.50
     - 2.69
     - 2.39
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6.42
     - 6.50
     - 6.82
     - 1.38
     - 1.08
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 6.56
     - 6.63
     - 6.97
     - 1.23
     - 0.93

The margin is the period less the uncertainty, the setup time and the derated delay. It is what remains for the wire
from the pins to the capture register, for clock skew, and for the derate on the parts of the two clock branches that
are not shared. Revision A is repaired with 0.3 ns of setup margin, so the 8.5 ns column applies from the first layout.
There the geometry table leaves 1.08 ns and the cluster buffers 0.93 ns. One ``sg13g2_mux2_1`` takes about 0.25 ns at
the slow corner (0.17 ns input slew, 10 fF), and a route across a channel to the lanes needs buffers of its own, so
logic or distance would take most of the margin. Every macro output is therefore registered next to its pins, with no
logic ahead of the register. Each macro's clock must not arrive later than those registers' clock, because a late macro
clock comes straight off the margin.

The input side is the opposite case. The slow Liberty gives the setup and hold times below, at 0.19 ns on both the clock
and the constrained pin, the larger of rise and fall.

.. list-table:: Input pins (ns)
   :header-rows: 1

   * - pins
     - setup, slow
     - hold, slow
     - hold, fast
   * - address
     - -0.59
     - 0.85
     - 0.34
   * - data and bit mask (single-port, two-port)
     - -0.71, -0.74
     - 0.94, 0.92
     - 0.34, 0.33
   * - memory and write enable
     - 0.45
     - 0.38
     - 0.17
   * - read enable
     - 0.13
     - 0.40
     - 0.19

Setup is small or negative, so paths into a macro have nearly the whole period, and the multiplexer between the data
path and table access may sit ahead of the pins. Hold is the harder check, and it is checked at the slow corner as well
as the fast one. A scan flop's clock-to-Q at the slow corner is about 0.37 ns (0.17 ns clock slew, 5 fF), or 0.35 ns
after the 5% early derate. With aligned clocks and the 50 ps hold uncertainty, a flop that drives a data or mask pin
directly misses hold by about 0.64 ns, and one that drives an address pin by about 0.54 ns. About 900 pins are affected:
the address, data and mask pins of the five single-port macros, and the address and write data of the two-port macros.
Delay cells on all of them would add about 3% to the block's cells. An early macro clock helps both sides, since every
0.1 ns of advance adds 0.1 ns to the read margin and to the input hold slack and costs only input setup, of which a
register driving the pin directly has more than 7 ns. The clock tree should therefore deliver each macro's clock ahead
of its neighbouring registers, and hold buffers cover what remains.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup uncertainty (func, shift)
     - hold uncertainty
     - runs
   * - ``core_clk``
     - 8.8 ns (revision A), 8.5 ns (revision B)
     - 40 ns
     - 0.264 ns, 1.2 ns
     - 0.05 ns
     - every unit except the AHB slave, and the core side of the bridge
   * - ``hclk``
     - 20 ns
     - 40 ns
     - 0.6 ns, 1.2 ns
     - 0.05 ns
     - the AHB slave and the bus side of the bridge

The two clocks are asynchronous. The only crossings are the bridge and the core reset state. The bridge passes a request
and its acknowledge through two-stage synchronizers (``vendace_sync``). Address, direction and write data are held
stable from the request until the acknowledge, and read data and error from the acknowledge until the request falls, so
they are sampled only while stable and need no synchronizer of their own. They must reach their receiving registers
within one period of the receiving clock, since the synchronized request can arrive that soon. The constraints bound
every crossing to one ``core_clk`` period, the shorter of the two, instead of cutting it. The core reset state is
synchronized into ``hclk`` so that the slave answers ERROR while the core is in reset. All registers and counters live
in the core domain and are read through the bridge, so no multi-bit value crosses unqualified.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
     - minimum length
   * - ``core_rst_n``
     - asynchronously
     - at any time, through ``vendace_reset_sync`` (two stages on ``core_clk``)
     - 4 ``core_clk`` and 4 ``hclk`` cycles, both clocks running
   * - ``hresetn``
     - asynchronously
     - synchronously to ``hclk``, by the system, and used directly
     - 8 ``hclk`` cycles

The core reset must last long enough for its state to pass the synchronizer into ``hclk``, so that a bus access waiting
on the core is answered with ERROR. It clears every core register. The tables have no reset and are undefined after a
core reset, because an asynchronous reset can disturb an access in progress (R2-4).

``hresetn`` has no synchronizer. The AMBA reset is released synchronously to ``hclk``, and the master may start a
transfer in the first cycle after the release. Behind a synchronizer the slave would still be in reset in that cycle,
and the transfer would be acknowledged and lost (R2-5). Recovery and removal at the slave's registers are therefore
timed from the port. Eight ``hclk`` cycles let an access in flight finish in the core, or be dropped, and the handshake
return to idle on both sides before the slave leaves reset.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` at 8.8 ns or 8.5 ns, ``hclk`` at 20 ns
   * - ``shift``
     - 1
     - 1
     - both at 40 ns (25 MHz)

``scan_mode`` bypasses the core reset synchronizer, so ``core_rst_n`` drives the core's registers directly in test, and
holds the memory enables of all nine macros low. ``scan_en`` is the shift enable of every scan flop and the test enable
of every clock gate, so gated clocks run while the chains shift. Every flop is a scan flop. There are 16 chains, 15 on
``core_clk`` and one on ``hclk``, so no chain crosses clocks. The clock gates are ``vendace_clock_gate`` wrappers around
``sg13g2_slgcp_1``: one per lane, one per front end, one per cluster writer and one per register bank.

The ``core_clk`` tree is built once, for 8.5 ns, and frozen with the rest of revision A.

Floorplan
---------

The block's estimate is 31,200 cells, about 0.8 mm2 at a mean of 26 um2 a cell (0.8 mm2 over 31,000 cells), and its
macros take 1.125 mm2. At 52% utilization, with standard cells and macros counted over the whole core and the keep-out
included, the core needs (0.8 + 1.125) / 0.52 = 3.70 mm2, which at 1.3:1 is 2,194 x 1,688 um. Until RTL freeze the
outline follows the latest synthesis by this rule, and at freeze it is fixed. The figures below are given for a nominal
core of 2,200 x 1,690 um (3.718 mm2). The columns keep their width, and the centre and the middle regions of both
columns take up any difference. The die adds a narrow margin for the pins on each side. Coordinates are in microns from
the core's south-west corner.

At six lanes the synthesis holds 1.256 mm2 of cells, so the same rule gives a core of 2,437.44 x 1,874.88 um
(4.570 mm2, 52.1%). The RTL was frozen at commit ``24455dd`` and the outline fixed with it, at a core of 496 rows by
5,078 sites (2,437.44 x 1,874.88 um) in a die of 2,456.64 x 1,890.00 um (4.643 mm2). From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, and its record in the runs. The columns stay 805 um wide and
the centre grows to 827.44 um. The layout of this netlist differs
from the nominal figures below in three places, all set by its first placements (see Floorplan of the six-lane netlist).

A column holds the widest macro, 784.48 um, with a halo of 20 um on its inner side, so it is 805 um wide. The macros are
flush with the outer edge of the core, where they need no halo. Macros are R0 (pins facing south) or MX (pins facing
north), never turned, because their supply pins run upright on Metal4 and the Metal5 straps must cross them. The pins of
every macro face a channel, and each channel includes the 20 um halos of the macros on both of its sides.

.. list-table:: Column heights (um)
   :header-rows: 1

   * - column
     - stack, south to north
     - total
   * - west
     - ``u_ped_p1`` 118.78, phi front-end channel 260, ``u_ped_p0`` 118.78, clusterizers 694.88, ``u_ped_r1`` 118.78, r
       front-end channel 260, ``u_ped_r0`` 118.78
     - 1,690
   * - east
     - ``u_clu_p1`` 219.77, phi channel 150, ``u_clu_p0`` 219.77, loader channel 90, ``u_geom`` 191.34, formatter and
       AHB band 229.58, ``u_clu_r1`` 219.77, r channel 150, ``u_clu_r0`` 219.77
     - 1,690

The keep-out must cover about 6% of the outline, 0.223 mm2. A square of that area (470 um) left a corridor of about 120
um in the centre and blocked a channel mouth (DR-8), so the keep-out is narrow and tall. At 300 um wide and 745 um tall
it covers 0.2235 mm2 (6.0%). It stands on the south edge, so that the monitor's analog routing leaves the block there
without crossing it, and its top leaves 100 um below the centre line.

Against the west column the keep-out closed the phi front end's path (R2-6). The keep-out faces the whole phi front-end
channel, so the front end's output, table access and configuration, about 180 signals, must run north past ``u_ped_p0``
to the clusterizers. The macro blocks Metal1 to Metal4 and Metal5 runs east and west, so the only vertical tracks were
on Metal2 and Metal4 (0.48 um pitch) in the 20.52 um between the macro and the column's edge. That is about 85 tracks
(20.52 / 0.48 on each layer) for 180 signals. The keep-out is therefore placed 60 um east of the west column. The gap
beside ``u_ped_p0`` becomes 80.5 um, which gives 335 vertical tracks, counted without cells, and the corridor east of
the keep-out is 590 - 60 - 300 = 230 um wide (224 um at the estimate).

.. list-table:: Regions
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - content
   * - ``u_ped_r0`` (R0), ``u_ped_r1`` (MX)
     - 0 to 784.48
     - 1,571.22 to 1,690, and 1,192.44 to 1,311.22
     - r tables, facing each other across the r front-end channel
   * - r front-end channel
     - 0 to 805
     - 1,311.22 to 1,571.22
     - ``u_fe_r`` and the r tables' output registers
   * - clusterizers
     - 0 to 805
     - 497.56 to 1,192.44
     - ``u_cl_r`` and ``u_cl_p`` up to their writers
   * - ``u_ped_p0`` (R0), ``u_ped_p1`` (MX)
     - 0 to 784.48
     - 378.78 to 497.56, and 0 to 118.78
     - phi tables, facing each other across the phi front-end channel
   * - phi front-end channel
     - 0 to 805
     - 118.78 to 378.78
     - ``u_fe_p`` and the phi tables' output registers
   * - routing channel
     - 784.48 to 865
     - 0 to 745
     - the phi front end's path north past ``u_ped_p0``
   * - keep-out
     - 865 to 1,165
     - 0 to 745, and the die's margin below
     - no cells, no wires and no grid on any layer
   * - corridor
     - 1,165 to 1,395
     - 0 to 745
     - lanes, the phi writer's bus, and the operand buses from the phi and loader channels
   * - centre
     - 805 to 1,395
     - 745 to 1,690
     - pairing array and lanes, fed from the r channel, and the phi writer's register stage at the keep-out's
       north-east corner
   * - ``u_clu_r0`` (R0), ``u_clu_r1`` (MX)
     - 1,514.51 to 2,200
     - 1,470.23 to 1,690, and 1,100.46 to 1,320.23
     - r cluster buffers
   * - r channel
     - 1,395 to 2,200
     - 1,320.23 to 1,470.23
     - r writer and the r read registers
   * - formatter and AHB band
     - 1,395 to 2,200
     - 870.88 to 1,100.46
     - ``u_fmt``, ``u_ahb``, ``u_bridge`` and ``u_regs``, beside the east pins
   * - ``u_geom`` (R0)
     - 1,415.52 to 2,200
     - 679.54 to 870.88
     - geometry table
   * - loader channel
     - 1,395 to 2,200
     - 589.54 to 679.54
     - geometry output registers, address and write registers
   * - ``u_clu_p0`` (R0), ``u_clu_p1`` (MX)
     - 1,514.51 to 2,200
     - 369.77 to 589.54, and 0 to 219.77
     - phi cluster buffers
   * - phi channel
     - 1,395 to 2,200
     - 219.77 to 369.77
     - phi writer and the phi read registers

The two-port macros are 119.5 um narrower than their column, and that strip on their west side adds room to the east
channels and the centre. The phi front end's output leaves the west column above the keep-out. The phi writer's bus
crosses the centre north of the keep-out and turns south through the corridor, well over 1 mm in all, and its register
stage splits that route inside the latency budget.

.. list-table:: Placement density at 26 um2 a cell
   :header-rows: 1

   * - region
     - area for cells (mm2)
     - cells
     - density
   * - each front-end channel, 220 x 784.48 um between halos
     - 0.173
     - 3,000
     - 45%, or 54% at the front end's 31 um2 a cell
   * - clusterizers, 654.88 x 805 um between halos
     - 0.527
     - 3,600
     - 18%
   * - centre, without the keep-out
     - 0.774
     - 18,500
     - 62%
   * - formatter and AHB band, 189.58 x 805 um between halos
     - 0.153
     - 3,100
     - 52%
   * - whole core, without macros and keep-out
     - 2.369
     - 31,200
     - 34%

The front end is mostly pipeline registers, so its cells are larger than the block's mean. At 31 um2 a cell a 200 um
channel came to 74% (DR-8), and the 260 um channel comes to 54%. Each cluster channel faces about 90 driven pins on each
of its two macros, and its 150 um give 2 x 357 horizontal tracks on Metal3 and Metal5 for the writer and read buses. The
loader channel's 90 um give 2 x 214 tracks for the geometry bus.

Pins are placed where their logic sits.

.. list-table:: Pins
   :header-rows: 1

   * - group
     - pins
     - edge and position
   * - r raw stream
     - 94
     - west, facing the r front-end channel (y 1,311 to 1,571)
   * - phi raw stream
     - 94
     - west, facing the phi front-end channel (y 119 to 379)
   * - ``core_clk``, ``core_rst_n``
     - 2
     - west, middle
   * - space points
     - 66
     - east, upper part of the formatter and AHB band (y 871 to 1,100)
   * - AHB-Lite slave, ``hclk``, ``hresetn``
     - 92
     - east, lower part of the same band
   * - scan
     - 34
     - north, between the columns (x 805 to 1,395)

The 158 east pins fit the band's 229 um at the 0.42 um pitch of Metal3 and Metal5.

Signals use Metal1 to Metal5. The grid is Metal1 rails, Metal5 straps (horizontal) and TopMetal1 straps (vertical),
whose full-length straps are the block's supply pins. Nothing is drawn on TopMetal2. The Metal5 straps cross every macro
on its supply pins and take at most one track in ten, so buses can cross the macros on Metal5. The grid stops at the
keep-out's edges. Static IR drop is at most 3% on each rail.

The first placement must confirm these figures, which rest on the cell estimate:

- the mean cell area of 26 um2, and 31 um2 in the front ends, from the first synthesis,
- the centre's density of 62%, the highest in the block, and whether lanes spread into the clusterizers' region,
- the use of the 335 tracks beside ``u_ped_p0`` by the phi front end's 180 signals,
- the congestion of the 230 um corridor, which carries the phi writer's bus and the phi and geometry operand buses,
- the channel widths of 260, 150 and 90 um, from global-route congestion,
- pin access to the macros' Metal2 pins within the 20 um halos.

Floorplan of the six-lane netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each front end holds 0.183 mm2 of cells (12,000), six times the estimate, and each clusterizer 0.141 mm2. A 260 um
channel has 220 um of rows between the halos, 0.177 mm2, so the front end spilled over its own table macros into the
middle region, and thousands of its internal nets had to pass the channel beside ``u_ped_p0``. The first placements
also spread the phi units across the keep-out, whose routing blockage the placer does not see. Global routing then
overflowed by 17,676, nearly all of it on tiles inside the keep-out.

The front-end channels are therefore 460 um, which gives 423 um of rows (0.341 mm2) and a density of 60% for the front
end with its table output registers. The west middle region shrinks to 471 um. The keep-out stands 120 um east of the
west column, so the channel past ``u_ped_p0`` is 140.96 um (586 tracks on Metal2 and Metal4) and the corridor to the
east column 371.96 um. Global placement holds each front end in its channel and the phi clusterizer in the lower 70% of
the west middle region, by fences that are lifted again before legal placement. The r clusterizer and the pairing array
are free. The channel beside ``u_ped_p0`` is covered by a placement blockage while the placer runs, since the placer
otherwise fills it with pairing logic whose nets cross the keep-out. With these changes the overflow of the
placement's congestion estimate fell from 17,676 to 67.

In the east column the placer also put lane logic into the loader channel and the phi cluster channel, from where each
cell joined its lane across ``u_geom`` or ``u_clu_p0``; after the tree global routing overflowed by 971 there. While
the placer runs, those two channels therefore have no rows, and the registers that a read-data pin of ``u_geom``,
``u_clu_p0`` or ``u_clu_p1`` drives are then put in front of their pins, so that the channels carry the macros' pin
wires and their read registers only. Every global route after the tree then ended without overflow. Global
placement still leaves some cells in the keep-out, mostly its own timing buffers, and the legalizer would move each to
the nearest free row, which can be across the keep-out from its nets, so before legal placement each goes to the mean
location of the cells on its nets, or just outside the keep-out's nearest edge from there. The keep-out stays
120 um east of the west column: at 60 um it would clear the die's vertical centre line, but the channel past
``u_ped_p0`` would narrow to 80.96 um, and the placement's estimate then overflowed by 3,226 there and inside the
keep-out (``runs/route-pass.rst``).

The statement of work asks for an off-centre keep-out in the lower half. Off centre is taken to mean on the west
column's side of the die's vertical centre line, because the keep-out exists to leave a wide corridor between itself
and the east column for the lanes' buses and the phi writer's detour. The rule is therefore that the keep-out's centre
lies west of the centre line and that at least 290 um stay free between its east edge and the nearest east-column
macro halo beside it. Crossing the centre line is allowed. The keep-out's centre stands at 1,102.56 um, 125.76 um west
of the line, and the corridor is 372.16 um wide; ``tests/measure_layout.tcl`` checks both.

.. list-table:: West column of the six-lane netlist (um, from the core's south edge)
   :header-rows: 1

   * - region
     - y
     - content
   * - ``u_ped_p1`` (MX)
     - 0 to 118.78
     - phi table 1
   * - phi front-end channel
     - 118.78 to 582.12
     - ``u_fe_p``, the phi tables' output registers and the phi raw input buffers (fenced)
   * - ``u_ped_p0`` (R0)
     - 582.12 to 700.90
     - phi table 0
   * - west middle region
     - 700.90 to 1,171.80
     - ``u_cl_p`` (fenced in its lower 70%) and part of ``u_cl_r``
   * - ``u_ped_r1`` (MX)
     - 1,171.80 to 1,290.58
     - r table 1
   * - r front-end channel
     - 1,290.58 to 1,753.92
     - ``u_fe_r``, the r tables' output registers and the r raw input buffers (fenced)
   * - ``u_ped_r0`` (R0)
     - 1,753.92 to 1,872.70
     - r table 0

Scan chains
~~~~~~~~~~~

The flow replaces every flop by its scan twin before the grid is built and stitches the chains after global placement.
The 12,943 ``core_clk`` flops (861 in chain 0, 863 in each of chains 1 to 14) are cut into 15 strips of equal count by x, and each chain runs south through the west
half of its strip and north through the east half, so it starts and ends near the north edge. Chain 15 holds the 92
``hclk`` flops. A chain never ends on a synchronizer's first stage. Each scan port has a buffer at its end of the chain.

Clock tree
~~~~~~~~~~

The ``core_clk`` tree is built by the flow's own script from the floorplan, not by the tree builder. A
``sg13g2_buf_16`` at the ``core_clk`` pin drives chains of ``buf_16`` repeaters, 400 um apart at most, along the
pin's row (y = 960 um, which crosses no macro) and then north or south, to one tap for each region: the west middle,
the centre, the east band, and each of the five channels between the macros of a column (the r and phi channels of
the west column, and the r, loader and phi channels of the east column). A channel can be entered only from its open
end, since Metal4 is blocked over the macros and Metal5 runs east and west, so its chain turns north or south in the
column of rows 20 um outside the macros' halos and runs along the channel to its tap. Hung off a region's tap, a
channel's tree sat behind a net of about 1 mm round a macro's end, whose delay the balance misjudged by up to 0.5 ns.
A region is divided into zones, the stretches of rows that no macro or the keep-out divides: the channels, the west
middle, the centre north of the keep-out, the corridor and the slot beside it, and the east band. Registers are grouped zone by
zone into groups of at most 8, the kit's fanout limit, by bisection across the wider spread, with ``buf_8`` leaves and
``buf_16`` above, so that no leaf net crosses a macro. Each of the 41 clock gates gets a tree in every zone that holds
its registers, joined by a ``buf_16`` that stands beside the gate, and the gate stands among its own registers, so that
its enable is timed where its clock arrives. Each SRAM clock pin has a ``buf_8`` in front of its pins, in the channel
of its read registers, and joins that zone's tree. ``hclk``'s 92 registers beside the east pins are left to the tree
builder.

A wire into a channel must go round a macro's end, which the placement estimate does not see, so the tree is balanced
on a global route with the global-route stage's settings. From the deepest node up, each node's children are brought
to the same mean slow-corner arrival by chains of ``buf_4`` delay buffers (about 0.15 ns each), the route is renewed
after each level, and a last pass corrects the whole tree. An SRAM clock counts as arriving 0.30 ns later than it
does, so that it ends about that much ahead of its read registers. Hold is repaired after the tree with a margin of
0.1 ns, and setup with the margin of 0.3 ns that the closing plan gives revision A. Before global routing a diode goes
beside every SRAM input, the tied BIST inputs included, and beside every gate that an SRAM output drives, since the
macros' abstracts carry no antenna figures and their own wire and output drivers count on the layout. After detailed
routing, antennas are repaired in up to five rounds. The final stage reports timing from the extraction with the
wires' capacitance scaled to the slow and fast corners' maximum and minimum RC (1.12 and 0.88), which gives sign-off's
slack.

The tree builder's tree, which the first layouts used, spread the arrivals over 1.3 ns at the slow corner at global
route, ran leaf nets across macros, and clocked the geometry table after its read registers.

Skew target
~~~~~~~~~~~

The skew is the spread of clock arrival over all ``core_clk`` registers, measured on the final database at each corner.
Its target comes from the hold budget of a register that feeds another with no logic between them, which the scan
chains and the pipelines have throughout the block. With aligned clocks such a pair keeps about 0.2 ns of hold slack
at the fast corner: the scan flop's clock-to-Q is 0.17 ns (0.16 ns after the 5% early derate), its hold time about
-0.10 ns, and the hold uncertainty 0.05 ns. Within that skew, no such pair needs a delay cell wherever its two
registers stand, and hold repair stays with the SRAM inputs and the few paths that are shorter still. The target is
therefore 0.20 ns at the fast corner. The tree's buffers are about 2.2 times slower at the slow corner (``sg13g2_buf_8``
at 190 fF), so the same tree spreads about 0.45 ns there, and the slow corner's target is 0.45 ns.

Timing ECO rounds
~~~~~~~~~~~~~~~~~

The last misses of a routed block are repaired by rounds on its final database. A round reads sign-off's extraction of
its start at each corner, repairs, gives each net that it made at a macro pin its diode, legalizes the new and resized
cells with every other cell locked, routes again only the nets whose pins changed, repairs antennas, fills, and writes
a final database, netlist, extraction and GDS in a folder of its own. The router must not read wires that the
extraction has rewritten (it read 877,938 violations on an unchanged block), so a round never extracts before it
routes. The tree's nets and buffers are held, and a round stops if it changes them, unless its script opens the tree,
which only revision A may do.

Nets that a round creates have no extraction until the round is routed, so a round cannot judge the slew of the nets
that its own hold buffers drive. Revision A therefore takes three rounds: the first repairs slew and capacitance, setup
with 0.25 ns of margin and hold with 0.1 ns, and the second repairs slew and capacitance from the first round's
extraction and puts a tree buffer among any registers whose clock pin is over 0.15 ns at the slow corner. The second
round's route and antenna passes give nets that it did not edit new neighbours, whose coupling only the extraction of
its result shows, so the third applies the second's rules again to that extraction. Revision B's
rounds start from revision A's final database at 8.5 ns with the tree frozen, one script each, and together may touch
at most 3% of its instances.

The first round's setup margin is set for the metal fill. Timed with the fill as grounded metal, the paths that keep
their room beside the fill lost up to 0.14 ns in the release run of commit ``c3e49cf``, and routing a round's repairs
gives back about 0.1 ns of the margin that repair estimates. With 0.05 ns the routed block kept +0.077 ns, and the
bound took it to -0.063 ns on those paths. With 0.25 ns the routed block keeps +0.15 ns, which covers that loss. Revision
B's rounds keep the default 0.05 ns, since the fill passes below give room to the nets of every path that the fill
takes under the margin.


Fill and density
~~~~~~~~~~~~~~~~

The block is delivered filled, since a chip's fill cannot reach inside the abstract and fill added after sign-off would
change the timing that was signed off. The kit's density rules cover Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2: each layer between 35% and 60% over the die (Activ 35% to 55%, GatPoly at least 15%, TopMetal1 and
TopMetal2 25% to 70%), and Activ and Metal1 to Metal5 between 25% and 75% (Activ 65%) in every window of 800 x 800 um,
stepped by 400 um. The macros count with their own layout. TopMetal2 is the chip's, so the block draws nothing on it
and leaves that rule to the chip. Nothing is drawn in the monitor keep-out on any layer.

Metal fill is drawn into the database by one procedure (``flow/metal_fill.tcl``) that the final stage and every ECO
round run last, so extraction, LVS and the frozen comparison see it. It finds the die and the keep-out by query and
fills three areas around the keep-out, the area above it 1 um clear of the other two. Tiles run along each layer's
routing direction: the kit's 2 x 5 um first, then widths of 1.75, 1.5, 1.25 and 1 um and shorter lengths, so that the
strips between pin-access stubs, wires and rails take fill too. Fill stands 0.42 um from every wire and pin and from
other fill, the kit's minimums (MFil.c, MFil.b), because Metal2 reaches 35% over the die only so: at 0.6 um it held
about 32%. Metal5 tiles stand 0.6 um apart, since Metal5 is free over the macros and would pass the 60% maximum.
TopMetal1 keeps the kit's fill rules.

Fill at 0.42 um adds coupling to every wire beside it, so some nets are given room. Every signal net whose driver has
less than 0.3 ns of setup slack at the period gets a further 4 um on its own layer, where the fill beside a wire adds
the most capacitance, and 1 um on the layers above and below, where only fill over the wire and just beside it adds
much. The slack of a driver is that of the worst path through its net, so every net of every path within 0.3 ns is
chosen, whatever its start point and endpoint. The core_clk tree's trunk and tap nets (``clknet_root``,
``clknet_trunk_*``, ``clknet_tap_*``) get 4 um on their own layer, because fill beside a tap net delays a whole region's
registers: 0.11 ns of the worst loss in the release run of ``c3e49cf`` was such skew. The leaf nets get no extra gap, since a gap at every clock
net took Metal2 over the keep-out under its minimum. TopMetal1 gets no extra gap, so that its fill is the same in every
revision. The gap is drawn as special wires of a scratch net that the fill reads and that is removed afterwards.

The worst paths cross the 800 um density windows over the keep-out, where the keep-out takes 42% of the window at
(800, 0) and the rest must carry the 25% minimum. Metal2 is the short layer there, so in the four windows that overlap
the keep-out Metal2 keeps no side gap and only 1 um on its own layer, except at nets whose room has been widened.

An ECO round chooses the nets from sign-off's extraction of its start, and the final stage from the placement
estimate. That fill is only a start, since the next round takes it off. A revision's last round leaves its metal fill
to the fill passes (``flow/fill_pass.tcl``), which choose from the database that the fill is drawn on. The
first pass takes the nets within 0.3 ns from the round's extraction of its routed result. Each pass then draws the
fill, writes the database, extracts it with the fill as grounded metal at the slow corner, and times it. A net on a
path under 0.02 ns of setup slack with the fill gets room if it had none, and if it had, its side gap becomes 2 um on
every layer and the keep-out windows' exceptions no longer apply to it. The passes end when no path is under the
margin. The round fails if four passes do not get there, or if a pass finds nothing more to widen. Every pass
writes its nets and slacks beside the database.

Sign-off's extraction leaves fill out, so ``tests/fill_coupling.tcl`` (``make fill-coupling``, one of the project's
own checks in every sign-off) extracts each revision with its metal fill added to the ground net, an upper bound for
floating fill, and fails when the worst setup slack at the slow corner or the worst hold slack at the fast corner is
negative with the fill.

Activ cannot be filled over a cell, and the database holds no Activ, so Activ fill is added to the streamed GDS in the
block's top cell by ``flow/util/fill_front_end.py``, which make runs after every stream. It finds the die, the keep-out
and the cell outlines from the DEF and the GDS, keeps the kit's distances to the cells' Activ, GatPoly, contacts and
wells, and fills the margin between core and die and the macro halos with strips up to 5 um wide. GatPoly is filled
only if the cells alone are under 15%, and they are not (16.3%). The two windows over the keep-out hold rows of cells
and the keep-out only, so their Activ stays under 25%, and they are listed open.
