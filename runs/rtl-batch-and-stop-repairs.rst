Pairing repairs of a dropped batch read and of stops in a row
=============================================================

Two defects of the pairing repair of ``0d50065`` were repaired in one RTL change (commit ``1233732``), the second
change after the freeze at ``24455dd``. Both were found with a stream built for each, and each now has a test in the
testbench.

In the cycle after a batch read is dropped, the phi loader holds its read off and takes the walker back to the dropped
batch's start. When the batch waiting in the lanes started issue in that same cycle, the loader's count of batches
ahead less that issue was 1, the next batch's first r cluster was near and the hold after a drop was not yet set, so a
new batch began. It counted a read that was never made in ``ahead`` and ``info_count`` and set the checkpoint to the
walker's state from before the restore. From then on one batch seemed ahead with nothing in flight, no batch began,
and pairing hung with ``PAIR_BUSY`` high. No batch begins in that cycle now, so every count and register that a begin
moves agrees with the drop. In the drop cycle itself no batch can begin, since the batch in the lanes' next operands
and the landing one are both counted ahead.

The tally kept one copy of the half that a stopping writer restarts, shared by both event slots. A stopped event whose
other half is still being written is counted sector by sector as that writer goes on, so with the streams 510 cycles
apart the next event's stop overwrote the copy before the first event's last sector was counted, and ``TRUNCATED``
counted that sector with the next event's phi clusters. The tally now keeps one copy for each slot, for either writer
and any number of stops in a row.

Inputs of the defect reports
----------------------------

Scratch runs of each input with ``LANES`` = 6 on the RTL of ``0d50065`` (before) and ``1233732`` (after), as the tests
below run them:

.. list-table::
   :header-rows: 1

   * - input
     - before
     - after
   * - one event of 65 tests, all kept; sector 3's second batch is dropped in the cycle before its first starts issue
     - 58 of 65 points, then nothing; ``EVENTS`` 0 and ``STATUS`` 4 (``PAIR_BUSY``)
     - 65 points, ``EVENTS`` 1, ``LAST_TESTS`` 65, ``STATUS`` 0
   * - events ``0x700`` to ``0x704``, r stream 510 cycles behind, the first three stopped before any test
     - ``EVENTS`` +5, ``TESTS`` +72, ``TRUNCATED`` +52
     - ``EVENTS`` +5, ``TESTS`` +72, ``TRUNCATED`` +48

Tests
-----

Both inputs are tests in existing bench runs, unshortened: ``test=bursts`` ends with the dropped-batch event and
``test=stop`` with the three stops in a row. On the RTL of ``0d50065`` they fail with:

.. code-block:: text

   BENCH FAIL 58 of 65 space points of event 600 sent 400 cycles after its last word
   BENCH FAIL EVENTS reads 0 400 cycles after the last word of event 600, expected 1
   BENCH FAIL LAST_TESTS reads 1536 400 cycles after the last word of event 600, expected 65
   BENCH FAIL STATUS reads 00000004 400 cycles after the last word of event 600, expected 0
   BENCH FAIL TRUNCATED reads 52 after events 700 to 702 were stopped before their first test, expected 48

``LAST_TESTS`` reads 1536 there because ``CLEAR`` keeps the previous event's ``LAST_*`` set. With only the loader's
repair on the old RTL only ``test=stop`` fails, and with only the tally's only ``test=bursts``. On ``1233732`` all
twelve runs pass (16 of 16 items), with 256 cycles and 1,536 tests an event in the workload; the slowest run,
``test=stop``, takes 1.5 s. Sign-off's mutants check passes with 28 of 30 caught and the two survivors of P-12.
Coverage passes at 99.64% of lines (1,671 of 1,677) and 99.50% of branches (603 of 606). The misses are the two
crosstalk saturation arms of ``vendace_frontend`` (``value > 2047`` and ``value < -2048``), which no test drives,
and the tally's unreachable exit from a slot that is no longer valid.

Throughput figures
------------------

The sector start and pairing end figures of the interface document (Throughput) are now taken from the RTL's register
paths, in the commit message of ``b33fcce``: sector ``s`` starts at most ``49 + s`` cycles after its data, or at most
10 cycles after the last sector with tests before it has had its issue cycles, and pairing ends 6 cycles after the last
issue or at most 33 cycles after the last word. A scratch bench on 954 isolated events with nothing kept observed at
most 49, 50, 51 and 52 cycles for sectors 0 to 3, 10 cycles on the directed worst case of the held-back term (6 in
random events), an end exactly 6 cycles after the last issue and at most 33 cycles after the last word. The held-back
term rests on the recurrences of the loader's counts, checked cycle by cycle against the simulation, and a search over
about 3.2 million sector patterns; it is not proved.

Synthesis
---------

``make synth`` at 8 threads, before on ``0d50065`` and after on ``1233732``:

.. list-table::
   :header-rows: 1

   * - module
     - before (um2)
     - after (um2)
   * - ``vendace_pair_tally``
     - 47,690
     - 63,124
   * - ``vendace_pair_loader``
     - 34,504
     - 34,311
   * - ``vendace``, with the macros
     - 2,542,172 (94,572 cells)
     - 2,557,546 (95,373 cells)

The second copy of the kept halves adds 180 flops. On the fixed core the start is 54.38% (54.06% on ``0d50065``,
52.08% at the freeze); the floorplan check passes.

Layout
------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clone of the repository, started after each flow change below;
each stage is redone only when its inputs change.

Placement. Global placement of this RTL left 67 cells in the monitor keep-out, as it had on ``0d50065`` (68), but this
time one of them was a phi front-end buffer (``u_fe_p/place32767``) at (1113, 528) um, which the legalizer moved to the
keep-out's east edge, 500 um from its logic. The placed block read -1.412 ns setup at the slow corner, with 2.03 ns of
slew at the buffer's driver, and the setup repair had stacked chains of up to 15 ``sg13g2_buf_1`` on the same paths;
after the tree stage's repairs the worst path read -2.537 ns. A scratch run with the setup repair's buffering left out
still read -1.322 ns, so the rebuffering was not the cause. The placement stage now moves each cell in the keep-out to
the mean location of the cells on its nets, or just outside the keep-out's nearest edge from there, before its repairs
and legal placement (commit ``e61337c``).

Clock tree. Timed on the tree stage's global route (a scratch script that routes the tree stage's database with the
global-route stage's settings and reads every ``core_clk`` register's clock arrival), the tree of ``0d50065`` spread its
register arrivals over 2.451 to 3.217 ns at the slow corner: the east loader and phi cluster channels' registers came
0.55 and 0.38 ns after the bulk, behind the east band's tap and nets of about 1 mm round the east macros' west ends,
and the east band came 0.15 ns before it. Every channel between the macros of a column is now a region with its own tap
and trunk chain, which turns in the column of rows beside the macros (commits ``fd8efec`` for the east column and
``624da9c`` for the west):

.. list-table::
   :header-rows: 1

   * - tree
     - slow spread (ns)
     - fast spread (ns)
     - latest registers
   * - ``0d50065``, three region taps
     - 0.766
     - not read
     - east loader channel
   * - ``1233732``, own taps for the east channels
     - 0.443
     - 0.236
     - west r and phi channels (front ends)
   * - ``1233732``, own taps for every channel
     - 0.276
     - 0.117
     - east r channel

The plan's targets are 0.45 ns slow and 0.20 ns fast on the finished block, where ``tests/measure_layout.tcl`` reads
them from sign-off's extraction; the figures above are the tree stage's estimate.

Stages of ``1233732`` with both changes, against those of ``0d50065`` (setup at the slow corner, hold at the fast
corner):

.. list-table::
   :header-rows: 1

   * - stage
     - ``0d50065``
     - ``1233732``
   * - placement
     - +0.004 ns, hold not repaired
     - +0.104 ns, hold not repaired; 63% utilization
   * - clock tree
     - +0.184 / +0.095 ns, 2,317 tree buffers (184 pads)
     - +0.276 / +0.095 ns, 2,376 tree buffers (189 pads), 910 hold buffers
   * - global route
     - +0.187 / -0.181 ns
     - +0.245 / +0.066 ns, no overflow
   * - detailed route
     - 0 violations, 0 antenna violations
     - 0 violations after three antenna rounds (4 nets in the second, none in the third); 6,319,558 um of wire,
       811,123 vias
   * - final stage, sign-off's extraction
     - -0.112 / -0.077 ns
     - -0.150 / -0.014 ns (one slow setup endpoint; slow hold -0.018 ns), the flow's own extraction reading the same;
       at 8.5 ns -0.450 ns, 5 endpoints (flow); 2,985,566 um2 (65%)

The layout was rebuilt from synthesis on a new machine, whose cache held none of the databases of the runs above, by
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clone at commit ``ca570a6``, from 22:31 UTC. Every stage gave
the figures of the table above again. Stage times: synthesis 3 minutes, floorplan under 1, global placement 10,
placement 6, tree 13, global route 48, detailed route 118 (with three antenna rounds), final stage 13.

Revision A's first round
------------------------

Sign-off's extraction of the final stage (``build/signoff/start``) gave the clock trim (``flow/util/clock_trim.py``)
2,417 tree buffers and gates over 14,013 registers and 13 SRAM clock pins, a delay buffer of 0.136 ns slow and 0.057
ns fast (median of 189), and a spread of register arrivals of 0.342 ns slow and 0.197 ns fast with a shortfall of
0.019 ns in the SRAM clocks' lead. It removed ``clkbuf_pad_169`` (394 pins), which took the shortfall to 0, and
``clkbuf_pad_143`` (1,279 pins), for a predicted spread of 0.312 ns slow and 0.191 ns fast. The round then repaired
slew and capacitance (6 and 18 misses in the extraction) and hold, added 64 instances, resized 5, moved 3 and removed
the two pad buffers, routed 141 nets again, and ended (``build/vendace_eco``, its own extraction):

.. code-block:: text

   routed, slow: setup wns 0.106 ns, tns 0.000 ns, hold wns 0.301 ns, tns 0.000 ns
   routed, fast: setup wns 2.717 ns, tns 0.000 ns, hold wns 0.100 ns, tns 0.000 ns
   routed: slew violations 4, capacitance violations 12

The 4 slew and 12 capacitance misses are the second round's to mend. The extraction and the round took about 90
minutes.
``runs/1233732_round1.png`` is this round's layout, drawn by ``flow/util/draw_layout.py`` from its DEF.

Revision A's second round
-------------------------

Sign-off's extraction of the first round (``build/signoff/extract_eco``) reads what the round's own extraction did
not: at the second round's start, setup -0.088 ns at the slow corner (TNS -0.112 ns, three endpoints), hold +0.080 ns
at the fast corner, 4 slew and 12 capacitance misses. A scratch timing run on that extraction (the first 73 lines of
``flow/scripts/eco.tcl`` and ``report_checks``) names the three misses: ``sp_ready`` to ``u_fmt/spare_data[19]``,
``[13]`` and ``[10]``. On the worst, a hold delay cell at the port takes 0.639 ns, and ``u_fmt/place35922``, a
``sg13g2_buf_1`` of the placement stage's repair, drives 0.161 pF with 1.018 ns of slew and 0.896 ns of delay. The
second round repaired no setup and buffered only drivers over nine tenths of their capacitance limit (0.27 pF for
that cell), so it would have left this path as it was.

The second round now reads the paths under 0.1 ns of setup slack at the slow corner before any of its edits, and puts
a ``buf_8`` beside each driver on them with an edge over 0.8 ns, taking all of its loads, unless its capacitance pass
buffers that driver already (``flow/eco_edits/slow_drivers.tcl``, the method of revision B's second round, which now
calls the same file for the paths under 0 ns).

The layout was rebuilt from synthesis once more on a new machine (``make build/vendace_eco/final/6_final.odb
THREADS=8`` on a clone at ``5c3c320``, from 06:30 UTC), and every stage and the first round gave the figures above
again (route 09:46, final stage 10:00, first round 11:40). On the final stage with sign-off's extraction of it, the
selection reads 3 paths under 0.1 ns and 9 drivers with an edge over 0.8 ns (a scratch run of the file; the first
round does not call it). On sign-off's extraction of the first round (``build/signoff/extract_eco``) the second round
at ``d752683`` read 3 paths under 0.1 ns with one such driver:

.. code-block:: text

   paths under 0.1 ns at the slow corner: 3, drivers on them with an edge over 0.8 ns: 1
   slow driver u_fmt/place35922/X (sg13g2_buf_1): edge 1.018 ns, load 0.161 pF, least hold slack at the pin 0.733 ns
   long net: 6 loads of u_fmt/place35922/X behind eco_slow_1

With all its edits the round added 136 instances and routed 262 nets again. It was stopped in its routing when this
record was written, so its result, its extraction and sign-off's reading of the ``sp_ready`` paths are not known. A
scratch run of the same edit on that extraction, in which the buffered net keeps its extracted wire on the ``buf_1``
side and the new net has none, reads -0.017 ns on the worst of the three paths; that estimate puts the long wire on the
wrong side of the new buffer, so it bounds the gain from below and shows no result.

The round's first run stopped with a Tcl error in its capacitance pass: the input port ``scan_in[15]`` stood in the
list of nets near the design limit that the pass sets, and the pass looked it up as a cell pin. The pass now passes
over a port, which has no Liberty limit in its table, and stops on a name that is neither pin nor port
(``flow/eco_edits/revision_a_round2.tcl``). Run again with that change, the round went past the pass (it buffered 22 SRAM outputs over
0.048 pF) and into its routing, and was stopped there.

Not run
-------

Revision A's second round to its end, with its fill passes, and the GDS, revision B's rounds, the project's own
checks and the three sign-offs (``vendace``, ``vendace_revb_round-1``, ``vendace_revb``) with the density runs had
not run when this record was written. So the finished layout's
clock spread, the density of Metal2 in the window at (800, 0) um and every sign-off figure of this RTL are not known.
