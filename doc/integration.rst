Vendace-SPB integration notes
=============================

Vendace-SPB is a hard block, ``vendace``, in IHP SG13G2, with a core of 2,437.44 x 1,874.88 um at the six-lane netlist and a
narrow margin for the pins around it (die 2,456.64 x 1,890.00 um). The outline was fixed at RTL freeze. Revision B
keeps revision A's pins, macros, power grid and clock tree, so its abstract is the same and only its timing, netlist,
parasitics and layout differ. The ports, registers and bus behaviour are specified in the interface document
(Vendace-SPB interface), and the floorplan in the design plan.

Ports and timing budgets
------------------------

The block is timed with every port driven by an ``sg13g2_buf_4`` and loaded with 20 fF. The budget is the part of the
period that is spent outside the block, and the minimum external delay is 0 for every port.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - edge
     - budget outside the block
   * - r raw stream
     - ``r_raw_data[79:0]``, ``r_raw_valid``, ``r_raw_hdr``, ``r_raw_tag[11:0]``
     - ``core_clk``
     - west, upper half
     - 3.4 ns input delay
   * - phi raw stream
     - ``phi_raw_data[79:0]``, ``phi_raw_valid``, ``phi_raw_hdr``, ``phi_raw_tag[11:0]``
     - ``core_clk``
     - west, lower half
     - 3.4 ns input delay
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     -
     - west, middle
     - ``core_rst_n`` is asynchronous
   * - space points
     - ``sp_data[63:0]``, ``sp_valid`` (out), ``sp_ready`` (in)
     - ``core_clk``
     - east, upper middle
     - 4.2 ns output delay, and 4.2 ns input delay on ``sp_ready``
   * - AHB-Lite slave
     - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` (in),
       ``hrdata[31:0]``, ``hreadyout``, ``hresp`` (out)
     - ``hclk``
     - east, lower middle
     - 9 ns input and output delay
   * - bus clock and reset
     - ``hclk``, ``hresetn``
     - ``hclk``
     - east, lower middle
     - ``hresetn`` is timed as an AHB input
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - both
     - north, between the macro columns
     - a quarter of the period in both modes

In shift mode every port gets a quarter of the 40 ns period outside the block. The raw streams have no back-pressure and
must deliver the 256 words of an event on consecutive cycles.

Clocks and resets
-----------------

``core_clk`` runs at 8.8 ns in revision A and 8.5 ns in revision B. ``hclk`` runs at 20 ns (50 MHz). They are
asynchronous to each other, and the block needs no phase relation between them. In shift mode both run at 40 ns. The
block was timed with a setup uncertainty of 3% of the period (0.264 ns on ``core_clk``, 0.6 ns on ``hclk``) and a hold
uncertainty of 50 ps. Clock jitter beyond these figures must be accounted for at chip level. Both clock trees are built
inside the block, and their insertion delays are given in the block's Liberty view.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum length
     - effect
   * - ``core_rst_n``
     - asynchronous
     - at any time, synchronized inside the block
     - 4 ``core_clk`` and 4 ``hclk`` cycles, both clocks running
     - Clears the core. Bus transfers get ERROR from at most 3 ``hclk`` cycles after assertion until at most 4 ``hclk``
       cycles after the reset ends. The tables are undefined afterwards.
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk``, as AMBA requires
     - 8 ``hclk`` cycles
     - Clears the AHB slave and the bus side of the bridge. The core keeps running with its configuration, and a bus
       access in flight is carried out whole or not at all.

``hresetn`` is used without a synchronizer, so its release must meet the recovery and removal times of the slave's
registers against ``hclk``. A transfer in the first cycle after the release is taken normally. After every core reset
the software must load all five tables again before it enables the units.

Supply and layers
-----------------

The supply pins are the full-length vertical TopMetal1 straps of the block's grid (VDD and VSS). The chip connects to
them from its own TopMetal2 grid. The block draws nothing on TopMetal2, which stays with the chip, and the chip's
TopMetal2 lines over the block must meet the kit's spacing rules, TM2.bR included. Block signals use Metal1 to Metal5.
Static IR drop inside the block is at most 3% on each rail, measured from its TopMetal1 pins. The drop of the chip's
grid up to those pins adds to it, so the chip must keep its own share within its budget.

Monitor keep-out
----------------

An area of 335.04 x 831.60 um (6.00% of the outline) is reserved for the chip's process and temperature monitor and
its analog routing. It stands on the south edge of the die, from x 935.04 to 1,270.08 um and from y 0 to 831.60 um in
the die's coordinates, so it lies in the lower half. The block places no cells, wires or grid
there on any layer, and its TopMetal1 straps stop at the area's edges. The monitor's lines leave the area through the
block's south edge.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by ``core_clk`` and
chain 15 by ``hclk``. Test requires ``scan_mode`` at 1, which bypasses the core reset synchronizer and holds the memory
enables of all nine macros low. ``scan_en`` at 1 shifts the chains and enables every clock gate. Shift runs at 25 MHz on
both clocks. Both signals are 0 in functional mode. The chains are stitched by placement: chain 0 holds 861 flops,
chains 1 to 14 hold 863 each and chain 15 holds 92, and a buffer stands at each scan port.
The macros are not covered by scan and their BIST ports are tied off. The pedestal, threshold and geometry tables can be
written and read back over AHB, but the cluster buffers cannot be reached from the bus.

Hand-off views
--------------

``make handoff`` builds the views from the final database of a revision. None of them exists yet, because the block
has not been routed in detail. The Liberty views keep the SDC's ``sg13g2_buf_4`` drivers at the inputs, so their input
arcs include that cell's delay.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - status
   * - GDS
     - the block's layout with its cells and macros
     - to be produced by the routed revision
   * - LEF
     - outline, pins, obstructions on Metal1 to Metal5 and TopMetal1, with the monitor keep-out left open
     - to be produced by the routed revision
   * - Liberty
     - timing model of the ports at the slow and fast sign-off corners
     - to be produced by the routed revision
   * - netlist
     - Verilog netlist after routing, with the macros as instances
     - to be produced by the routed revision
   * - SPEF
     - extracted parasitics of the flow's extraction rules
     - to be produced by the routed revision
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
     - to be produced by the routed revision
