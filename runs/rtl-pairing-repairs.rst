Pairing repairs after the RTL freeze
====================================

Five defects of the pairing array were repaired in one RTL change (commit ``0d50065``), after the freeze at
``24455dd``. Each was found with a stream built for it, and each now has a test in the testbench.

An event that had no test and was released while the phi loader still read the last batch of the event before it left
the loader in the released slot, waiting for a look-ahead that needs a live slot. The loader, and the phi stream walker
that steps through the slots the same way, now leave a slot that is no longer live. A stop's flush dropped the records
of the waiting event that the r walker had already read but left its ``reached`` flag set, so the event was released
unissued and the walkers waited in its slot. The flush now clears the flag, as an allocation does.

The loader started a batch's read only with at most one batch ahead, and that one only once at most six of its r
clusters were left to issue. Batches of ``LANES`` cycles then started 6 and 7 cycles apart, and a sector's second
batch, read before the first had begun issue, landed on occupied registers, was dropped and waited 13 cycles. The read
now starts once the waiting batch's first r cluster is in the last six stages of the reciprocal pipeline or at its
head, and a batch that starts issue in the same cycle counts as gone.

Results waited in eight-entry queues in each lane, and issue needed a credit in every lane, so a burst on one lane
stalled issue after three waiting results although the stated margin is 3 x ``LANES`` in all. The lanes now pass their
kept results to one queue in the collector, nine rows of ``LANES`` banks written in lane order and read one a cycle,
with one credit for the whole queue. The slot table grows from 16 to 26 entries to cover the results that can wait.

A stopped event's tests were counted sector by sector only while the event was live, so the sectors not yet written
at the stop were left out of ``TRUNCATED``. The tally now keeps the half that the stopping writer restarts, the bounds
and window counts of a released half are still captured while its writer finishes the event, and the event ends once
every sector is counted.

Inputs of the defect reports
----------------------------

Scratch runs of each input with ``LANES`` = 6, before (RTL of ``5352371``, and of ``76e8c9c`` for the truncation
count) and after (``0d50065``). These runs were made outside the repository; the tests listed below are the committed
form.

.. list-table::
   :header-rows: 1

   * - input
     - before
     - after
   * - event without a test released during the pairing of the one before
     - point ``0x1020d38057006425`` carries the phi cluster of ``0x103``; later events paired one event off
     - every event paired with its own clusters, 902 tests and 902 points, ``STATUS`` 0
   * - stop of an event still issuing, ``sp_ready`` high one cycle in three
     - ``0x201`` ended with ``LAST_TESTS`` and ``LAST_POINTS`` 0 of 16
     - ``0x201`` and ``0x202`` paired whole, ``TESTS`` + ``TRUNCATED`` = 414 + 18 = all 432 tests, ``STATUS`` 0
   * - 6 r and 60 phi clusters a sector, 100 events back to back
     - ``LAST_TESTS`` 1,254 of 1,440 from the seventh event
     - ``TRUNCATED`` 0, pairing ends 111 cycles after each event's last word; batches of 6 and 8 r clusters start 6
       and 8 cycles apart
   * - bursts within 3 x ``LANES`` (5 above one a cycle, and 18 above in four cycles), 120 events each
     - ``LAST_TESTS`` 1,530 of 1,536 at the 53rd event of the first input, then 1,374 and ``LAST_POINTS`` 234
     - ``TRUNCATED`` 0, 1,536 tests and 256 points every event, no credit stall; eight random rounds with bursts of
       14 to 18 above one a cycle, no credit stall
   * - stop before the stopped event's sector 3 is written
     - ``TRUNCATED`` +0 of 12
     - ``TRUNCATED`` +12; with the streams 250 to 510 cycles apart, either one behind, ``TESTS`` + ``TRUNCATED`` equal
       to all tests

Tests
-----

Each defect has a test in an existing bench run, written from the reports' inputs, with two of them shortened to keep
the bench inside its time limit: ``test=random`` (the event without a test), ``test=backpressure`` (the stop while
issuing, ``sp_ready`` high one cycle in three), ``test=edges`` (24 back-to-back events of 6 r and 60 phi clusters a
sector), ``test=bursts`` (16 events each of the base input and the two bursts) and ``test=stop`` (the stop before any
test issues, phi ahead and then r ahead). On the RTL of ``5352371`` the runs fail with these lines:

.. code-block:: text

   BENCH FAIL space point 1020d38057006425 with tag 258 is not an expected pair of that event
   BENCH FAIL event with tag 513: LAST_TESTS reads 0, expected 16
   BENCH FAIL pairing of event 865 ends 213 cycles after its last word, 88 later than the first of 24 back-to-back events of 6 r and 60 phi clusters a sector
   BENCH FAIL pairing of event 86e ends 163 cycles after its last word, 45 later than the first of 16 back-to-back events whose first batch keeps 6 pairs in one issue cycle
   BENCH FAIL TRUNCATED reads 0 after the phi writer stopped event 300 before its first test, expected 12

A run stops at its first failure, so the second burst and the stop with r ahead do not run there in the committed
bench; on a scratch copy that skipped the earlier parts they failed too. On ``0d50065`` every run passes, in 24 s for
the twelve, and the workload still gives 256 cycles and 1,536 tests an event. Sign-off's mutants check passes with 28
of 30 caught: the multi-seed flag of P-12 and the loader's ``geom_men`` left out of the reset survive (P-12).
Coverage passes at 99.64% of lines and 99.34% of branches. Among the branches missed is the tally's exit from a slot
that is no longer valid (``vendace_pair_tally``, the ``!ctx_valid[slot]`` arm), which cannot be taken now that an event
ends only once the tally has counted it.

Synthesis
---------

``make synth`` at 8 threads, before on ``76e8c9c`` and after on ``0d50065``:

.. list-table::
   :header-rows: 1

   * - module
     - before (um2)
     - after (um2)
   * - ``vendace_pair_collect``
     - 71,814
     - 288,603
   * - ``vendace_pair_lane``, each of six
     - 56,812
     - 35,063
   * - ``vendace_pair_tally``
     - 28,523
     - 47,690
   * - ``vendace_pair_loader``
     - 39,874
     - 34,504
   * - ``vendace``, with the macros
     - 2,441,843 (87,962 cells)
     - 2,542,172 (94,572 cells)

The shared queue costs 216,789 um2 in the collector, of which the lanes give back 130,497. The kept halves of the tally
add 19,167 um2.

Outline
-------

The outline was sized at RTL freeze to 52% of the synthesized cells without buffers and the macros, and the
specification fixes it from then on. The repair adds 90,379 um2 of such cells (1,254,772 to 1,345,151 um2), so on the
same core the start is 54.06% instead of 52.08%. The floorplan check had judged the outline against the current
netlist and failed CI's run of ``0d50065``:

.. code-block:: text

   FAIL: outline at 54.06% of the synthesized cells and macros (target 52%, build/vendace/synth/1_synth.v)
   check_floorplan: FAIL (1 of 43 checks)

It now judges the outline against the frozen RTL's cell area, kept beside the fixed core size in the flow's settings,
checks the core's rows and sites against the fixed ones, and prints the current netlist's start. It was seen to fail
on a copy of the settings with 5,000 sites and the current cell area (``FAIL (2 of 44 checks)``). The 2 points of start
utilization are an open item; the placement reached 63% and global route no overflow on the same core.

Layout
------

``make route`` at 8 threads from an empty build folder on a clone of ``0d50065`` (15:15 to 17:24), with the floorplan,
constraints and flow of release 1.0:

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS
     - slow hold WNS
     - fast hold WNS
     - other
   * - placement (ideal clocks)
     - +0.004 ns (``u_fe_p`` crosstalk to ``out_value``)
     - -0.592 ns
     - -0.251 ns
     - 2,865,747 um2, 63% utilization
   * - clock tree
     - +0.184 ns
     - +0.159 ns
     - +0.095 ns
     - 2,940,952 um2, 64%
   * - global route
     - +0.187 ns
     - +0.126 ns
     - -0.181 ns
     - 0 overflow, 8.48 m of wire, 2,965,853 um2, 65%
   * - detailed route
     -
     -
     -
     - 0 violations, 0 antenna violations

``make eco`` on that route (from 17:51) extracted the final stage at -0.112 ns setup (slow) and -0.077 ns hold (fast).
Revision A's first round found the tree's register arrivals spread by 0.589 ns slow and 0.443 ns fast, with SRAM
clocks 0.222 ns short of their lead, and trimmed two pad buffers of the tree (predicted 0.575 and 0.398 ns, no
shortfall; the same measure predicted 0.372 and 0.160 ns on release 1.0's route). It added 123 instances, resized 6
and moved 4, and reached:

.. code-block:: text

   routed, slow: setup wns 0.102 ns, tns 0.000 ns, hold wns 0.246 ns, tns 0.000 ns
   routed, fast: setup wns 2.810 ns, tns 0.000 ns, hold wns 0.097 ns, tns 0.000 ns
   routed: slew violations 4, capacitance violations 13

The second round started from sign-off's extraction of the first at +0.311 ns setup and +0.094 ns fast hold. Its
first run (at ``313b86e``) added 61 and then 96 instances and routed to:

.. code-block:: text

   routed, slow: setup wns 0.312 ns, tns 0.000 ns, hold wns 0.260 ns, tns 0.000 ns
   routed, fast: setup wns 2.891 ns, tns 0.000 ns, hold wns -0.062 ns, tns -0.062 ns
   routed: slew violations 0, capacitance violations 1

Both misses came from nets that the round routed again without editing them:

- The hold miss is ``u_geom/u_macro/A_DIN[55]``. In sign-off's extraction of the first round its driver, a buf_1
  from the placement stage's repair (``u_geom/load_slew39695``), took 0.53 ns over a long route and the pin held
  +0.350 ns. The round's antenna passes route every net on an SRAM pin again from its guide, and the new route made
  that stage 0.146 ns, so the pin fell to -0.062 ns. The SRAM's clock comes 0.38 ns after the loader register that
  launches the path (``clkbuf_pad_86`` on the loader channel), and the macro's hold time is 0.32 to 0.38 ns.
- The capacitance miss is ``u_regs/cfg_r_xtalk[1]`` at 0.31 pF against 0.30 pF. It was just under the limit at the
  start, so no edit took it, and the new routes around the round's edits put it over.

Commit ``145657a`` adds a guard for the first (``flow/eco_edits/sram_hold_guard.tcl``), which revision A's second
round and both rounds of revision B source before their own edits. It reads each SRAM input's fast hold slack with its
last stage, the driver and the wire to the pin, cut to 0.10 ns, and puts a delay cell (dlygate4sd3_1) in front of each
input under the 0.1 ns hold margin that way, next to the pin, when the pin's setup slack is at least 1.0 ns. On the
first round's result it found 48 inputs (``A_DIN[55]`` among them, +0.350 ns and -0.081 ns with its stage of 0.531 ns cut), the least setup
slack among them 6.35 ns. For the second, the round also buffers each driver over nine tenths of its Liberty limit
(22 drivers, ``cfg_r_xtalk[1]`` among them). A probe of both on the first round's database, before the run, listed
the same pins.

The round then added 128 instances (48 delay cells) and 32 antenna diodes in three antenna passes, and routed to:

.. code-block:: text

   routed, slow: setup wns 0.282 ns, tns 0.000 ns, hold wns 0.254 ns, tns 0.000 ns
   routed, fast: setup wns 2.884 ns, tns 0.000 ns, hold wns 0.067 ns, tns 0.000 ns
   routed: slew violations 0, capacitance violations 0

The worst fast hold is now the input of ``u_clu_p1``'s macro from ``u_cl_p/bus_data[1][5]``, whose net the round
buffered for capacitance. Its fill passes read -0.047 ns setup with grounded fill on the first pass, gave room to 20
nets and widened 3, and read +0.101 ns on the second. The project's fill coupling check then passed revision A at
+0.101 ns setup (+0.180 ns without fill) and +0.057 ns hold (+0.067 ns without).

The tree's register arrivals on the finished revision A spread by 0.602 ns at the slow corner and 0.412 ns at the fast
corner over 13,833 registers (``tests/measure_layout.tcl``), against the plan's 0.45 and 0.20 ns, so that check fails.
The late registers are the SRAM capture registers of the east column's loader and phi cluster channels, behind the
channel buffers and long leaf nets of ``clkbuf_tap_east``, and every SRAM clock still leads its capture registers. The
first round's trim may change only nets of at most its span limit, and the nets above those channels are longer. The
tree on this placement was not rebuilt in this run. Hold is met at every corner all the same, since the ECO rounds
repair it, but the hold buffers that the spread costs are in the layout.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clone of commit ``561a657`` (whose stages equal those of the
route above; 23:35 to 01:01 for revision A's sign-off) gave, for revision A:

.. code-block:: text

   SIGNOFF PASS vendace: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures, now in ``runs/signoff.csv``: setup +0.180 ns at the slow corner and hold +0.067 ns at the fast corner
(shift mode +0.097 ns), clock slew 117.1 ps, IR drop 0.078% (0.93 mV), DRC 0 violations with the density rules left
out, 118,556 placed cells, 1,844,603 um2 of cells at 64.99% of the core, 6.34 m of wire and 58.7 mW. The RTL
comparison rests 62 of 43,316 compare points on 20,000 random cycles. The project's own checks on revision A passed
(scan: 16 chains, 13,925 flops; reset; the shift-mode measurement, 9 targets; TopMetal2; fill coupling, above) except the layout measurement, which fails
the tree's spread (above) and passes its other 27 targets, every SRAM clock leading its capture registers by 0.045 ns
or more (``u_clu_r1`` at the fast corner). Revision A's density run (``signoff/vendace_density.toml``, 1,728 s) gave SIGNOFF FAIL: besides the two listed
items (AFil.g2 and TM2.c), Metal2 in the 800 um window from (800, 0) to (1600, 800) um over the keep-out reads 24.410%
against 25% (M2Fil.h; the run's summary gives the window's centre, (1200, 400) um, for both window rules), so
revision A of this RTL does not meet the kit's density rules.

Revision B's rounds, built beside revision A's sign-off: the first put a delay cell in front of 10 SRAM inputs and
with its repairs added 15 instances, resized 4 and moved 3, and routed at +0.257 ns setup at 8.5 ns and +0.100 ns
fast hold with no slew or capacitance miss; the second found no path that misses and no SRAM input to guard, added
nothing, and drew the fill, whose passes read -0.063 ns with grounded fill on the first pass (93 nets given room, 3
widened) and +0.033 ns on the second. Neither the sign-off of revision B's first round nor that of its final layout
ran: the run was stopped after revision A's sign-off, so the revision B rows of ``runs/signoff.csv`` are still those
of release 1.0's RTL.
