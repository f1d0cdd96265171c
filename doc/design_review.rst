Vendace-SPB design review
=========================

The plan was reviewed against the statement of work before design work began. Every row below is a fault that was shown
with a concrete case, with the fix now in the plan or the interface document, or the reason why there is none, and the
bench run or flow check that covers it. Rows DR-1 to DR-10 come from the first review. Rows R2-1 to R2-6 come from a
second reading of the revised plan. DR-10 came up while the fix for DR-2 was written. Rows P-1 to P-13 came from the
project's own synthesis, placement, layout, sign-off and bench runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - high
     - Events arrive back to back. The first clusters of event N+2 reach the writer 20 cycles after its header, but
       pairing of event N held its buffer half until event N+1 closed, 24 cycles after that header. No half was free, so
       every second or third event was lost whole.
     - Pairing of event N stops and releases its halves when the start marker of event N+2 reaches either writer.
       Sectors start as soon as they are written, so pairing still has about 348 cycles per event.
     - bench run test=workload: no dropped event and no truncated test in the status registers
   * - DR-2
     - high
     - The first credit rule stopped issue while any queue had fewer free entries than the lane was deep. With 4-entry
       queues and 5 to 7 stages from issue to queue, no test was ever issued. Counting fewer stages lost results
       instead.
     - One result queue of nine rows of ``LANES`` entries shared by the lanes, one credit per free entry less
       ``LANES`` for every issue cycle in flight, and issue while the credit covers the next issue cycle.
     - bench run test=backpressure: ``sp_ready`` low for long stretches with a high kept fraction, no result lost, no
       hang, and throughput recovers
   * - DR-3
     - high
     - 256 x LANES tests per event could not be reached. Each event paid about 12 cycles of phi and geometry load before
       its first test (at most 1,952 of 2,048), and batches with few r clusters, or windows that are not a multiple of
       LANES, left lanes idle.
     - Issue continues without a gap across batches, sectors and events, with the next event's first batch loaded during
       the current one. The capacity formula and its conditions are stated.
     - bench run test=workload: ``FIGURE event_cycles`` at most 256 with ``FIGURE pair_tests_per_event`` at
       256 x LANES
   * - DR-4
     - high
     - Two isolated seeds in each of five consecutive words make ten clusters, against one 64-bit write a cycle and a
       4-entry queue. The tenth was dropped in a legal event far below the cap of 256 clusters.
     - 32-bit records alternate between the sensor's two macros, so two are written a cycle, and the queue holds eight.
       The latency stays within 24 cycles.
     - bench run test=bursts: bursts of 2 and 4 clusters a word at an event's end, no drop below the queue bound, and
       the last cluster written within 24 cycles
   * - DR-5
     - high
     - Radius and reciprocal were to be formed in the r writer's two cycles. A reciprocal needs a seed table and a
       Newton step, two dependent 16 x 16 multiplies, which take 5 to 6 cycles and broke the 24-cycle budget.
     - Radius and reciprocal are computed once per r cluster in a pipelined unit at the broadcast source, where the
       batch load hides its latency.
     - placed timing of that unit at the slow corner, and bench run test=workload, which compares every angle with the
       model bit for bit
   * - DR-6
     - high
     - The phi stream lost one event (a valid gap) while the r stream did not. Pairing then matched r event N+1 with phi
       event N+2 and the offset never cleared. The same followed a reset released between skewed headers, or one front
       end disabled.
     - Only halves with equal tags are paired. The half with the older tag (12-bit modular compare) is released unpaired
       and counted.
     - bench run test=tags (a missing phi event and skewed headers) and test=enable (one sensor disabled and enabled
       again, and a reset released between skewed headers)
   * - DR-7
     - medium
     - A seed at strip 2047, with strip 0 of the next event above the neighbour threshold, made one cluster across two
       events. In the same way r strips 511 and 512 merged across a sector edge, and phi strips across the inner and
       outer boundary.
     - The run carry is cleared at every segment edge and after word 255, and a run still open at the last strip of a
       segment closes in that word's cycle.
     - bench run test=edges: hits on both sides of every sector edge, the phi boundary and the event edge
   * - DR-8
     - high
     - Columns of 785 um held macros of 784.48 um with no room for a halo, and the three regions added up to 2,220 um in
       a 2,200 um core. A square keep-out of 470 um in the lower half blocked a channel mouth and left a corridor of
       121 um. Front-end channels of 200 um came to 74% density.
     - Columns of 805 um, a centre of 590 um, a keep-out of about 300 x 745 um against the west column (since moved, see
       R2-6), and front-end channels of 260 um.
     - floorplan check in CI (halos, keep-out, channel widths) and global-route congestion of the first placement
   * - DR-9
     - medium
     - The output passes one space point a cycle, so an event that keeps more than 256 pairs cannot finish 2,048 tests
       in 256 cycles, whatever the lanes do.
     - The bound is stated, and the throughput figure is measured on a stream that keeps at most one pair in eight.
     - bench run test=workload at that kept fraction, and test=backpressure above it, which shows the stall and no loss
   * - DR-10
     - medium
     - One 8-entry queue per lane and a credit AND over all lanes make a high-fanout issue enable across the centre.
     - The credit counts are registered and the issue enable is formed a cycle ahead from them.
     - placed timing of the scheduler at the slow corner
   * - R2-1
     - high
     - One phi window per sector cannot serve a phi sensor split into inner and outer strips at strip 1024. A sector
       then needs a window of 1,280 strips, which holds 80 phi clusters instead of 32 and takes 640 issue cycles.
     - Two programmed phi windows per sector, inner and outer, filled into batches without a gap. The sustained workload
       uses them.
     - bench run test=workload
   * - R2-2
     - medium
     - The throughput bound fails when kept pairs come in a burst. Two batches that keep every pair make the event take
       at least 408 cycles.
     - None in this revision, and the case is open. The bound's conditions are stated in the interface document.
       Storage for a burst of 256 results (about 10,000 bits beyond the result queue), or a recomputation lane at the
       output, is not built because either would add about 15,000 cells, a fifth of the block.
     - bench run test=backpressure (the stall without loss)
   * - R2-3
     - high
     - Five clusters can close in one word at a segment's last word (the carried run and strips 1, 3, 5 and 7), but the
       queue took four.
     - Run detection, the sums and the queue input take five a cycle.
     - bench run test=bursts
   * - R2-4
     - medium
     - An asynchronous core reset can disturb an SRAM access in progress, so the tables could be corrupted without any
       sign.
     - The specification states that the tables are undefined after a core reset and must be loaded again before the
       units are enabled.
     - the bench, which reloads the tables after every core reset (test=resets, test=reset_min)
   * - R2-5
     - high
     - An AHB write in the first cycle after ``hresetn`` rose was acknowledged and lost behind a reset synchronizer.
     - ``hresetn`` is released synchronously to ``hclk``, as AMBA requires, and resets the slave directly. Recovery and
       removal are timed from the port.
     - bench runs test=resets and test=reset_min (an access in the first cycle after each reset), and recovery and
       removal in sign-off timing
   * - R2-6
     - high
     - With the keep-out against the west column, the phi front end's only path north past ``u_ped_p0`` was a 20 um slot
       between the macro and the keep-out, about 85 tracks against about 180 signals.
     - The keep-out is moved about 60 um east, which leaves a vertical routing channel beside the phi table macro. At the
       outline of the six-lane netlist the channel is 80.96 um (336 tracks on Metal2 and Metal4) and the corridor to the
       east column 431.96 um.
     - floorplan check in CI, and the global route of the placement at six lanes, which still overflows where the phi
       data path crosses the keep-out (P-3, open)
   * - P-1
     - high
     - The first synthesis of the complete RTL gave 89,808 cells at 8 lanes, against the plan's 31,000, because the
       front ends, clusterizers and the pairing array outside the lanes are three to seven times their estimates.
     - ``LANES`` is set to 6, the value nearest 31,000 that the statement of work allows, which gives 81,782 cells and
       1,536 pair tests per event. The outline follows the netlist at 52% utilization. The locked goal of 2,048 tests
       per event, which assumes 8 lanes, is not met and is listed as pending.
     - first synthesis and placement records; bench run test=workload (``FIGURE pair_tests_per_event 1536``)
   * - P-2
     - medium
     - The cluster buffers' data inputs need about 0.4 ns of hold at the fast corner, and the writers' registers drive
       them directly, so placement shows -0.277 ns of hold there.
     - Hold is repaired after the clock tree with a margin of 0.05 ns; the tree stage ended at +0.048 ns of hold at the
       fast corner with 1,294 hold buffers.
     - hold at the fast corner after the tree (``runs/first-full-pass.rst``); sign-off timing once routed
   * - P-3
     - high
     - The placer puts the phi clusterizer east of the keep-out, beside its cluster buffers, while the phi front end
       lies west of it. The corrected words then cross the keep-out, and global routing overflows by 17,676. With the
       clusterizer held west, the front end (six times its estimate) still spread over its table macros, and its own
       nets overflowed the channel beside ``u_ped_p0`` into the keep-out.
     - Front-end channels of 460 um, the keep-out 120 um east of the west column (a 140.96 um channel), and fences
       for each front end in its channel and for the phi clusterizer in the west middle region during global
       placement, with the channel beside ``u_ped_p0`` kept clear of cells meanwhile. The placement's congestion
       estimate fell from 17,676 to 67.
     - global route of the placement and of the tree, before detailed routing starts
   * - P-4
     - medium
     - Of the eight entries of a lane's result queue, four were held for tests in flight and one for the cycle in which
       the issue enable is formed, so only three results a lane could wait without stalling issue, and a burst within
       a margin of 3 x ``LANES`` stalled when it fell on few lanes. The first statement of the throughput bound
       counted eight.
     - One result queue shared by the lanes, in which 3 x ``LANES`` results can wait however they are spread, and the
       bound stated with that margin in the interface document and the plan. The sustained workload keeps one pair in
       eight at six lanes, which leaves the output a quarter of its cycles free.
     - bench run test=workload (``FIGURE event_cycles 256``), and test=bursts (bursts of ``LANES - 1`` and 3 x
       ``LANES`` above one pair a cycle, with no truncation and a fixed end time)
   * - P-5
     - medium
     - The ``core_clk`` tree's register arrivals spread by 0.858 ns at the slow corner, against the 0.30 ns that the
       plan takes, because the 41 gated branches are balanced against the free registers only coarsely. Three tree
       buffers drove 16 loads against the kit's fanout limit of 8. The tree builder gave the SRAMs a tree of their own
       and balanced it with chains of delay buffers, so that three SRAM clocks came after their read registers'.
     - Tree nets over 8 loads are split over buffers of their driver's type. The SRAM clock pins are taken off before
       the tree is built and hung on the register tree afterwards, two stages ahead of their read registers' leaf,
       each through a buffer at its pin; every SRAM clock then leads (by 0.077 ns or more at the slow corner), and the
       spread fell to 0.670 ns slow and 0.295 ns fast. Open. The plan now derives its targets from the hold budget
       of a direct register pair (0.45 ns slow, 0.20 ns fast). Revision A's final layout spreads 1.014 and 0.558 ns,
       with ``u_geom``'s clock 0.483 ns behind its read registers. Moving each gate's clock by its registers' mean
       arrival reached only 0.707 ns after the tree. Closed on revision A's final layout: the tree stage now builds a
       tree designed from the floorplan (a trunk to three region taps, trees within the zones that no macro divides,
       balanced on a global route), which spread 0.417 and 0.318 ns once routed, and revision A's first ECO round trims
       its delay buffers from the routed extraction, with moves only on nets of at most 150 um. The final layout
       spreads 0.358 ns at the slow corner and 0.184 ns at the fast corner, and every SRAM clock leads its read
       registers by 0.059 ns or more. The fast corner keeps only 0.016 ns of its target. Open again on the RTL of
       ``0d50065``: the same tree on its placement spreads 0.602 ns slow and 0.412 ns fast on revision A's final
       layout, the late registers being the SRAM capture registers of the east loader and phi cluster channels,
       whose nets the trim may not change; every SRAM clock still leads its read registers. On the RTL of
       ``1233732`` every channel between the macros of a column is a region of its own with its own tap and trunk
       chain: the routed block's extraction spreads register arrivals by 0.342 ns slow and 0.197 ns fast, and revision
       A's first round removes two pad buffers of the tree, for a predicted 0.312 and 0.191 ns. The finished layout of
       that RTL has not yet been measured, so the item stays open.
     - ``tests/measure_layout.tcl`` on the final database (``runs/route-pass.rst``, ``runs/cts-designed.rst``,
       ``runs/revision-a-designed-tree.rst``, ``runs/rtl-pairing-repairs.rst``,
       ``runs/rtl-batch-and-stop-repairs.rst``)
   * - P-6
     - medium
     - After the tree, global routing overflowed by 971, nearly all of it where the geometry table's read bus and the
       pairing array meet ``u_geom`` and ``u_clu_p0`` across the 90 um loader channel: the placer had put lane logic
       into the east column's channels, and each such cell joined its lane across a macro.
     - While the placer runs, the loader and phi cluster channels have no rows, so only the macros' pin wires use
       them; the registers that a read-data pin drives are then put in front of their pins. Every global route after
       the tree ended without overflow.
     - global route of the tree's database (``runs/route-pass.rst``)
   * - P-7
     - low
     - With the keep-out 120 um east of the west column it reaches 41.76 um past the die's vertical centre line, while
       the plan places it off the centre line.
     - Closed. Off centre is taken as on the west column's side of the centre line, with a corridor of at least
       290 um to the east column, which the plan states with its reason. The keep-out's centre stands 125.76 um west of
       the line and the corridor is 372.16 um; crossing the line is allowed. A gap of 60 um, which cleared the line,
       narrowed the channel beside ``u_ped_p0`` to 80.96 um and overflowed there (3,226).
     - ``tests/measure_layout.tcl`` (fails on the keep-out mirrored to the east side, ``tests/cases``)
   * - P-8
     - high
     - The first full sign-off misses setup at the slow corner by 2.006 ns on the enables of the configuration clock
       gates in ``u_regs``: the gates' clock arrives about 1.1 ns before the launching registers', and the paths pass
       undersized gates with 1.5 to 2.2 ns of slew on long nets. After routing, 117 pins are over the slew limit and
       84 over the capacitance limit, among them hold buffers inserted at global route after the last slew repair.
     - Closed. The kit's wire RC read long nets a third light; every stage now takes values fitted to the
       extraction, and slew and capacitance are repaired again after hold buffering. The routed block meets setup at
       every corner (+0.267 ns at the slow corner, the gate enables included) with 6 slew and 10 capacitance pins
       over. The first ECO round repairs them and the hold misses, and its delay cells leave one SRAM input and eight
       drivers over a limit, which the second round buffers from the first round's extraction. On the designed tree's
       revision A the second round first left ``u_geom``'s ``A_DIN[62]``, driven by a ``buf_1`` of the placement
       stage, at 0.609 ns against its 0.5952 ns limit: the round's antenna pass had routed every SRAM net again and
       moved it from 0.468 ns. (Its electrical check was first reported here as failing on two fanout pins as well;
       sign-off counts antenna diodes as capacitance, not fanout, and had passed them.) The second round now also
       buffers each SRAM input over three quarters of the limit at its start, and sign-off's electrical check passes
       on revision A (19 of 19 items, ``runs/signoff-designed-tree.rst``).
     - sign-off's slack and electrical checks (``runs/rc-correlation.rst``, ``runs/closure-a.rst``,
       ``runs/eco-round.rst``, ``runs/revision-a-final.rst``, ``runs/revision-a-designed-tree.rst``,
       ``runs/signoff-designed-tree.rst``)
   * - P-9
     - medium
     - In shift mode the tester drives both clocks from one source, and the ``hclk`` tree arrives about 1.2 ns before
       ``core_clk``'s, so the crossings from ``hclk`` miss hold by up to 1.79 ns (first routed block) in capture; the
       core reset synchronizer misses removal by 0.369 ns.
     - Closed. No chain crosses between the clocks, and with ``scan_en`` high every flop loads its scan input, so the
       shift constraints leave out the hold of the data inputs of exactly the registers whose crossings the functional
       mode bounds. The tester holds ``core_rst_n`` high through shift, since an assertion would clear every chain
       past the bypassed synchronizer, and the shift constraints set it constant. On the routed block of ``838d0ef``
       the crossing hold misses (-1.271 ns) and the removal miss (-0.268 ns) were then gone, and crossings passed.
     - sign-off's slack and crossings checks, shift mode
   * - P-10
     - medium
     - Six lane registers are hung directly on a tree net of ``u_pair/g_lane[4]`` whose buffer the tree builder left
       in the loader channel, 550 um from its loads across ``u_geom``: 567 ps of clock-pin slew at the typical corner
       against 150 ps.
     - Closed for sign-off. On the third block the lane registers are clean, and the misses were at read registers
       of ``u_clu_p1`` (0.92 ns at the slow corner) and at seven other registers, each on a leaf net that the tree
       builder ran far from its buffer. Revision A's second ECO round puts a ``buf_8`` among every register whose
       clock pin is over 0.15 ns at the slow corner (9 registers on 7 leaf nets), and sign-off's clocks check passes
       on both revisions. The cause belongs to P-5: in the designed tree no leaf net crosses a macro and the worst
       clock-pin slew is 0.144 ns at global route, and sign-off's clocks check passes on its revision A.
     - sign-off's clock check
   * - P-11
     - medium
     - Sign-off's comparison of the final netlist with the RTL finds register next states and SRAM address inputs
       that differ, with 258 RTL registers that have no partner in the netlist, and ``design.json`` calls ``hresetn``
       synchronous although the RTL asserts it asynchronously. Equivalence of the final and synthesized netlists and
       the gate-level bench pass.
     - Closed. Every difference came from names: the memory pass merged the words of unpacked arrays into wide words
       and named the flip-flops after those, so the comparison paired the wrong bits and everything that reads them
       could not be compared. Memories are now mapped to flip-flops before that pass, with the same cell area, and
       ``design.json`` states ``hresetn`` as asynchronous in assertion. No functional difference was found.
     - sign-off's rtl check on the synthesized netlist (``runs/rtl-check.rst``) and on the final netlist
   * - P-12
     - low
     - Sign-off's mutants check leaves a survivor in the r clusterizer, the multi-seed flag of the third cluster to close
       in a word (``run_multi[2]`` of ``u_cl_r``) held at 1. The flag reaches only bit 31 of the cluster record, which
       is written to ``u_clu_r0`` and ``u_clu_r1``. Pairing takes bits 11:0 and 26:14 of an r record and bits 13:0 and
       26:14 of a phi record, and the cluster buffers are not visible on the bus. Bits 31:27 of every record (size,
       segment end, saturation and multi-seed flag) go no further than the buffers' read registers, so they reach no
       port, and no test can show a fault in them. Since the pairing repair a second survivor is the phi loader's
       geometry read enable (``geom_men`` of ``u_pair.u_loader``) left out of the reset. The register is loaded in every
       cycle after reset from registers that are reset, so the fault holds its power-up value only while
       ``core_rst_n`` is low, and a read of the geometry table then is dropped because its valid flags are held in
       reset; no port shows it.
     - None, since the RTL is frozen. The record keeps the fields that the interface document gives it, and the read
       registers of these bits stay without a load.
     - sign-off's mutants check, where they stay survivors within the bar of 26 of 30 (28 of 30 caught on
       ``0d50065``); every bench run passes on a copy of the RTL with the multi-seed fault applied
   * - P-13
     - high
     - Release 1.0 met none of the kit's minimum densities on the block's own layers (Metal2 20.1% against 35% over the
       die, Activ 30.6%, and 2 to 18 windows of 800 um a layer under 25%), which sign-off leaves out of a plain block.
       The fill drew the kit's 2 x 5 um tiles 1.0 um from wires, which fit only in the halos and the die margin, and no
       Activ fill.
     - One metal fill procedure for the final stage and every ECO round, with tiles down to 1 um wide at the kit's
       0.42 um, and a gap of 4.42 um on its layer (1.42 um above and below) at every signal net whose driver has less
       than 0.3 ns of setup slack, and on their own layer at the clock tree's trunk and tap nets; Activ fill in the
       streamed GDS outside every cell and the keep-out. Revision A's first round repairs setup to 0.25 ns. The last
       round of each revision draws its fill in passes that time it as grounded metal and give room to every net on a
       path under 0.02 ns. Metal2 keeps a 1 um gap and no side gap in the windows over the keep-out. Decaps fill the
       gaps west of the keep-out, which brings the Activ window at (400, 0) over 25%. TopMetal2 stays the chip's and
       the Activ window at (800, 0) cannot reach 25% without the keep-out's contents: both are listed open.
     - sign-off's DRC with the density rules on each revision (``make signoff`` and ``make density``) and the fill
       coupling check (``tests/fill_coupling.tcl``, one of the own checks). On the trials of commit ``9bf5792`` on
       the ``c3e49cf`` route, revision A passed the fill coupling check at both corners and the kit's density deck
       failed only the listed items (``runs/density-fill.rst``). Open until a release run passes both.
