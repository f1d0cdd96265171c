Vendace-SPB integration notes
=============================

Vendace-SPB is a hard block, ``vendace``, in IHP SG13G2. Its die is 2,456.64 x 1,890.00 um around a core of
2,437.44 x 1,874.88 um, fixed at RTL freeze. Revision A closes at 8.8 ns. Revision B is built from revision A's final
database by timing ECO rounds, and keeps its function, macros, pins, power grid and clock tree, so the abstract is the
same for both and only the timing, netlist, parasitics and layout differ. The ports, registers and bus behaviour are
specified in the interface document (Vendace-SPB interface), and the floorplan in the design plan.

Figures below that come from a layout were taken from revision A's final database, unless revision B is named. Revision
B's pins, supply straps, keep-out and scan chains are the same.

Pins
----

Signal pins lie on the die's edge, on Metal3 on the west and east edges and on Metal2 on the north edge. The south
edge has no pin. Positions are pin centres in die coordinates, from the abstract that ``flow/scripts/handoff.tcl``
wrote from revision A's final database.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge and layer
     - position
   * - r raw stream
     - ``r_raw_data[79:0]``, ``r_raw_valid``, ``r_raw_hdr``, ``r_raw_tag[11:0]``
     - west, Metal3
     - y 1,320.90 to 1,434.30 um
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - west, Metal3
     - y 963.90 and 964.74 um
   * - phi raw stream
     - ``phi_raw_data[79:0]``, ``phi_raw_valid``, ``phi_raw_hdr``, ``phi_raw_tag[11:0]``
     - west, Metal3
     - y 156.66 to 564.90 um
   * - space points
     - ``sp_data[63:0]``, ``sp_valid`` (out), ``sp_ready`` (in)
     - east, Metal3
     - y 1,115.10 to 1,262.94 um
   * - AHB-Lite slave, bus clock and reset
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready`` (in), ``hrdata[31:0]``, ``hreadyout``, ``hresp`` (out)
     - east, Metal3
     - y 900.06 to 1,114.26 um
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north, Metal2
     - x 814.56 to 1,740.96 um

Every signal port meets a buffer before any logic.

Supply and layers
-----------------

The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the block's grid, 3.2 um wide, one of each net
every 75.6 um. They run the full height of the die except over the monitor keep-out, where they start at its north
edge. The chip connects to them from its own TopMetal2 grid. The block draws nothing on TopMetal2, which stays with the
chip, and the chip's TopMetal2 lines over the block must meet the kit's spacing rules, TM2.bR included. Block signals
use Metal2 to Metal5. The grid inside the block is Metal1 rails, horizontal Metal5 straps and the TopMetal1 straps.

The specification's limit on static IR drop is 3% on each rail, and the drops of the block and the chip add. Sign-off's
ir check on revision A's final layout on the designed clock tree (``runs/signoff-designed-tree.rst``, and the same in
release 1.0's run, ``runs/release-1.0.rst``) measured the
block's own drop from its TopMetal1 pins, static at the typical corner with the workload's activity at 8.8 ns:

.. list-table::
   :header-rows: 1

   * - rail
     - drop inside the block
     - left for the chip's grid up to the TopMetal1 pins
   * - ``VDD``
     - 0.68 mV (0.06%)
     - 2.94%
   * - ``VSS``
     - 0.80 mV (0.07%)
     - 2.93%

Sign-off's ir check on revision B's final layout at 8.5 ns (``runs/signoff-designed-tree.rst`` and
``runs/release-1.0.rst``) measured 0.69 mV (0.06%) on ``VDD`` and 0.83 mV (0.07%) on ``VSS``.

Monitor keep-out
----------------

An area of 335.04 x 831.60 um (6.00% of the outline) is reserved for the chip's process and temperature monitor and
its analog routing. It stands on the south edge, from x 935.04 to 1,270.08 um and from y 0 to 831.60 um. The block
places no cell, wire, grid, fill or pin there on any layer, and the abstract leaves the area out of its obstructions on
every layer. The monitor, its lines on any layer from Metal1 to TopMetal2, and the chip's TopMetal2 grid may cross it.
The monitor's lines leave the area through the south edge, since the other three sides border the block's cells.

Clocks
------

``core_clk`` runs at 8.8 ns in revision A and 8.5 ns in revision B. ``hclk`` runs at 20 ns (50 MHz). The two are
asynchronous, and the block needs no phase relation between them. Both clock trees are built inside the block, and
their insertion delays are in the Liberty views.

The block was timed with a setup uncertainty of 0.264 ns on ``core_clk`` (3% of 8.8 ns, and 3.1% of 8.5 ns), 0.6 ns on
``hclk`` and 1.2 ns on both in shift mode, and a hold uncertainty of 50 ps, with 5% on-chip variation. Jitter beyond
these figures must be covered at chip level.

Port budgets
------------

The budget is the part of the period spent outside the block, counted from the mean clock arrival at the block's
registers. The minimum external delay is 0 for every port. The block was timed with an ``sg13g2_buf_4`` driving each
input and 20 fF on each port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - raw streams
     - ``core_clk``
     - 3.4 ns input delay
   * - ``sp_data``, ``sp_valid``
     - ``core_clk``
     - 4.2 ns output delay
   * - ``sp_ready``
     - ``core_clk``
     - 4.2 ns input delay
   * - AHB inputs and ``hresetn``
     - ``hclk``
     - 9 ns input delay
   * - AHB outputs
     - ``hclk``
     - 9 ns output delay
   * - scan ports
     - ``core_clk`` (chains 0 to 14, ``scan_en``, ``scan_mode``), ``hclk`` (chain 15, ``scan_en``, ``scan_mode``)
     - a quarter of the period, in both modes
   * - every port in shift mode
     - both at 40 ns
     - 10 ns

The raw streams have no back-pressure and must deliver the 256 words of an event on consecutive cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum length
   * - ``core_rst_n``
     - asynchronous
     - at any time, through a two-stage synchronizer on ``core_clk``
     - 4 ``core_clk`` and 4 ``hclk`` cycles, both clocks running
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk``, within the AHB input budget (0 to 9 ns after the clock)
     - 8 ``hclk`` cycles

``hresetn`` belongs to the AHB port group. It reaches the slave's registers without a synchronizer, so its recovery and
removal are timed from the port, and a transfer in the first cycle after the release is taken normally. ``core_rst_n``
must last long enough for the reset state to pass into ``hclk``, so that a bus access waiting on the core is answered
with ERROR. The tables have no reset, so software must load all five again after every core reset before it enables
the units. What each reset clears is given in the interface document (Vendace-SPB interface, Resets).

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by ``core_clk`` and
chain 15 by ``hclk``, so no chain crosses between the clocks.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``core_clk``
     - 861
   * - 1 to 14
     - ``core_clk``
     - 863 each
   * - 15
     - ``hclk``
     - 92

The lengths were counted by ``make scan-check`` on revision A's final database, which also shifts a pattern through
every chain. In test, ``scan_mode`` is 1. It bypasses the reset synchronizers and holds the memory enables of all nine
macros low. ``scan_en`` at 1 shifts the chains and enables every clock gate. Both are 0 in functional mode. Shift runs
at 25 MHz on both clocks, which the tester drives from one source.

``core_rst_n`` must be held high (deasserted) for the whole of shift. Because ``scan_mode`` bypasses the core reset
synchronizer, an assertion would clear every core chain at once, and the shift constraints set it constant. The hold of
the data inputs of the bridge's crossing registers is not checked in shift mode, since these inputs carry no shift data
while ``scan_en`` is 1. The capture cycle (``scan_en`` at 0 with ``scan_mode`` at 1) is not a timed mode, so patterns
should mask the captured values of those registers.

The macros are not covered by scan and their BIST ports are tied off. The pedestal, threshold and geometry tables can be
written and read back over AHB, but the cluster buffers cannot be reached from the bus.

Known limits
------------

- The block sustains one event every 256 cycles with 1,536 pair tests per event at ``LANES`` = 6 (256 tests a lane),
  not the specification's 2,048, which assumes eight lanes. The sustained workload of the sign-off bench measured
  256 cycles and 1,536 tests per event.
- The output passes at most one space point a cycle, so an event that keeps more than 256 pairs takes longer than
  256 cycles. A burst of kept pairs that exceeds its stretch of issue cycles by more than 3 x ``LANES`` stalls issue
  until the result queue drains, and no storage for a larger burst is built (Vendace-SPB design review, row R2-2).
  Nothing is lost in the stall.

Density and fill
----------------

The block is delivered filled to the kit's density rules (Vendace-SPB design plan, Fill and density): metal fill on
Metal1 to Metal5 and TopMetal1 in the database, Activ fill in the GDS, nothing on TopMetal2 and nothing in the
keep-out. The abstract obstructs Metal1 to TopMetal1 over the block outside the keep-out, so a chip's fill cannot reach
inside it, and the block's fill must not be changed after sign-off. Two rules are the chip's to meet:

- TopMetal2, which the block leaves free (0% over the block against the kit's global minimum of 25%).
- Activ in the 800 um window from (800, 0) to (1600, 800) um, 42% of which is the keep-out: the block's part of it
  holds rows of cells, where Activ fill may not lie, and the window reaches 21.5% against 25% with the keep-out empty
  (trial passC of the current flow, ``runs/density-fill.rst``). The keep-out's contents must add about 22,400 um2 of
  Activ, 8.3% of the keep-out's 268,032 um2 inside that window. The window at (400, 0) um reaches 29.4% with the
  decaps that the block places west of the keep-out.

Release 1.0 predates this fill and is below the kit's minimum densities: over the die, Activ 30.6%, Metal1 30.2%,
Metal2 20.1%, Metal3 23.8%, Metal4 27.6% and Metal5 29.3% against 35% (``runs/release-1.0.rst``; these figures count
the SRAMs' own layout, ``runs/density-fill.rst``).

Sign-off's extraction does not count fill, so the signed-off timing holds the fill's coupling only as margin. The
last round of each revision times its own fill as grounded metal, an upper bound for floating fill, and gives room to
the nets of every path under 0.02 ns, and the project's fill coupling check fails a revision whose worst setup slack
at the slow corner or hold slack at the fast corner is negative with the fill. In the trial passB of revision A the
worst setup slack at 8.8 ns went from +0.151 ns to +0.023 ns with the fill, and hold from +0.071 ns to +0.085 ns.
Release 1.1 is made only once that check passes on both revisions of one release run.

Hand-off views
--------------

``make handoff`` builds the views of both revisions under ``build/handoff/revision_a`` and
``build/handoff/revision_b``, each from that revision's final database. The views and the SDC files are written from
constraints read with ``NO_PORT_DRIVERS`` set, so the ports carry no driving cell and the chip adds its own drivers'
delay. The test inputs are held as in sign-off's modes. Each corner and each mode is written in an OpenROAD session of
its own, so that no view mixes the delays of two corners, and the build stops if a driving cell is still on a port.
``tests/check_views.py`` then reads the three Liberty views back and fails unless they have the same pins and arcs and
every delay in them (clock insertion at the clock ports, clock-to-output at the outputs) is longer at the slow corner
than at the typical one and longer there than at the fast one.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``vendace.gds``
     - the block with its cells and macros, streamed from the final DEF by KLayout
   * - ``vendace.lef``
     - outline, pins, and obstructions on Metal1 to TopMetal1 over the die except the monitor keep-out; TopMetal2 is open
   * - ``vendace_slow.lib``, ``vendace_typ.lib``, ``vendace_fast.lib``
     - port timing at the slow (1.08 V, 125 C, maximum RC), typical (1.2 V, 25 C, nominal RC) and fast (1.32 V, -40 C,
       minimum RC) corners, in the functional mode
   * - ``vendace.v``
     - Verilog after routing, with the macros as instances and without fill and decap cells
   * - ``vendace_slow.spef``, ``vendace_typ.spef``, ``vendace_fast.spef``
     - the extraction with the kit's nominal rules for the typical corner, and with the wire capacitance scaled by 1.12
       and 0.88 for the slow and fast corners
   * - ``vendace_func.sdc``, ``vendace_shift.sdc``
     - the constraints of the functional and shift modes as the slow corner's session read them, with every port
       budget resolved to a number and without driving cells
