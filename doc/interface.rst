Vendace-SPB interface
=====================

Vendace-SPB takes the raw samples of one r sensor and one phi sensor of 2,048 strips each, corrects them, finds the clusters
of each sensor, pairs every r cluster with the phi clusters of its sector and sends each accepted pair as a 64-bit space
point. This document gives everything that can be seen at the ports and registers, to the bit, so that the block can be
verified from it. Internal structure is in the design plan.

Ports
-----

All ports except the AHB group are synchronous to ``core_clk``. The AHB group is synchronous to ``hclk``. The two clocks are
asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 8.8 ns (revision A) or 8.5 ns (revision B)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``r_raw_data``
     - in
     - 80
     - core_clk
     - eight 10-bit samples of the r sensor
   * - ``r_raw_valid``
     - in
     - 1
     - core_clk
     - ``r_raw_data`` holds a word
   * - ``r_raw_hdr``
     - in
     - 1
     - core_clk
     - the word is word 0 of an event; qualifies ``r_raw_tag``
   * - ``r_raw_tag``
     - in
     - 12
     - core_clk
     - event tag
   * - ``phi_raw_data``, ``phi_raw_valid``, ``phi_raw_hdr``, ``phi_raw_tag``
     - in
     - 80, 1, 1, 12
     - core_clk
     - the same for the phi sensor
   * - ``sp_data``
     - out
     - 64
     - core_clk
     - space point
   * - ``sp_valid``
     - out
     - 1
     - core_clk
     - ``sp_data`` holds a space point
   * - ``sp_ready``
     - in
     - 1
     - core_clk
     - the receiver takes the space point
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode; 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - both
     - scan chains; chains 0 to 14 on ``core_clk``, chain 15 on ``hclk``

HBURST, HPROT and HMASTLOCK are not used by this slave and are not ports.

Raw streams
-----------

Strip ``8w+i`` of word ``w`` is in bits ``[10i+9:10i]`` of ``X_raw_data``, as an unsigned sample. An event is 256 words
on consecutive cycles, word 0 marked by ``X_raw_hdr``. There is no back-pressure.

Each front end is idle after reset and after the last word of an event. While it is enabled and idle, a cycle with
``X_raw_valid`` and ``X_raw_hdr`` high starts an event: that word is word 0, ``X_raw_tag`` is the event's tag, and the
following 255 cycles are words 1 to 255, whatever the stream does in them. A header in the cycle after word 255 starts the
next event, so events can follow each other without a gap.

Streams that break these rules are handled as follows and counted in the ``FRAMING`` and ``GAPS`` counters.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``X_raw_valid`` low inside an event
     - the word is taken as eight zero samples; ``GAPS`` counts it
   * - ``X_raw_hdr`` high inside an event (a short event)
     - the word is taken as the next word of the running event; ``FRAMING`` counts it
   * - ``X_raw_valid`` high without a header while idle (a long event)
     - the word is ignored; ``FRAMING`` counts it
   * - ``X_raw_hdr`` high with ``X_raw_valid`` low
     - the header is ignored
   * - any word while the sensor is disabled and idle
     - ignored, not counted

Enabling a sensor takes effect at once for the ``FRAMING`` count, and its first event starts at its next header.
Disabling it lets a running event finish, counted as usual.

Correction
----------

The tables of a sensor hold, for every strip, a 10-bit pedestal and a 6-bit threshold. Word ``w`` of table 0 of a sensor
holds strips ``8w`` to ``8w+3``, and word ``w`` of table 1 holds strips ``8w+4`` to ``8w+7``. Strip ``j`` (0 to 3) of a
table word takes bits ``[16j+9:16j]`` (pedestal) and ``[16j+15:16j+10]`` (threshold).

Each strip is corrected in three steps, in signed integer arithmetic. The shift ``>>>`` rounds toward minus infinity.

1. Pedestal: ``s = raw - pedestal``. The strip is a hit candidate if ``s > threshold``.
2. Common mode, over each group of 32 strips (words ``4k`` to ``4k+3``): ``S`` is the sum of ``s`` over the strips of the
   group that are not candidates and ``n`` their number. With ``n = 0`` the common mode ``cm`` is 0. Otherwise
   ``cm = (S * RECIP[n] + 32768) >>> 16``, where ``RECIP[n] = floor((131072 + n) / (2n))``
   (``RECIP[1] = 65536``, ``RECIP[32] = 2048``). Every strip that counts lies between -1023 and 63, so ``cm``
   does too. Then ``c = s - cm`` for every strip of the group.
3. Crosstalk: ``x = sat(c - ((XT * (left + right)) >>> 6))``, where ``left`` and ``right`` are the ``c`` of the
   neighbouring strips, ``XT`` is the sensor's 6-bit crosstalk fraction, and ``sat`` limits the result to -2048 to 2047. A
   neighbour in another segment counts as 0.

Segments are the units that no cluster crosses. The r sensor has four segments, its sectors: words 0 to 63, 64 to 127,
128 to 191 and 192 to 255. The phi sensor has an inner segment, words 0 to ``B-1``, and an outer segment, words ``B`` to
255, where ``B`` is ``P_BOUNDARY``; with ``B = 0`` it has one segment. Strip 0 and strip 2047 have no neighbour outside
the event.

Clusters
--------

A strip is a member if ``x > NEIGH`` or ``x > SEED``, and a seed if ``x > SEED``, with the sensor's 11-bit unsigned
thresholds. A run is a series of adjacent member strips within one segment. Each run is cut into pieces of four strips
from its first strip, so its last piece holds one to four strips. A piece that holds a seed is a cluster; a piece without
one is discarded.

For a cluster of ``size`` strips whose first strip is ``f`` and whose strip values are ``x0`` to ``x(size-1)``:

- charge ``Q = x0 + ... + x(size-1)`` (13 bits, at least 1),
- ``M = 0*x0 + 1*x1 + 2*x2 + 3*x3`` over its strips,
- position in eighths of a strip ``P = 8f + floor(8M / Q)``.

.. list-table:: Cluster record (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - ``P``, position in eighths of a strip
   * - 26:14
     - ``Q``, charge
   * - 28:27
     - ``size - 1``
   * - 29
     - the last strip of the cluster is the last strip of its segment
   * - 30
     - a strip of the cluster has ``x = 2047``
   * - 31
     - the cluster holds more than one seed

A cluster closes in the word of its last strip if that strip is the fourth of its piece or the last of a segment.
Otherwise it closes in the word that holds the strip after its last strip, where that strip is seen not to be a member,
which is the next word only when the last strip is strip 7 of its word. The clusters of an event are
numbered from 0 in closing order, and within a word in strip order, which is also the order of their first strips.

Up to five clusters can close in one word. They enter a cluster queue of four records for each of the sensor's two
cluster buffers, even numbers for buffer 0 and odd numbers for buffer 1. Each cycle each buffer's queue first writes its
oldest record, then the clusters that closed in the word at the queue input enter in order. A cluster that would be
number 256 or higher is dropped and counted in ``DROP_CAP``. Otherwise, if the queue of its buffer holds four records, it
is dropped and counted in ``DROP_QUEUE``. A dropped cluster gets no number, so the clusters after it in the same word meet
the same full queue and are dropped too. Within an event the numbers alternate between the buffers, so the queue behaves
as one of eight records that writes its two oldest a cycle; at an event's start the new event's cluster 0 can meet the
old event's last even record. Words reach the queue input on consecutive cycles within an event, so the model of the
queue needs only the cycle at which each event starts.

Pairing
-------

The writers fill the two halves of their sensor's cluster buffers alternately, one event each, starting with half 0
after reset. Pairing takes the oldest half of each sensor that it has not released, and matches them as soon as
both have started, so that an event is matched, and its first batch loaded, while the one before it is still being
paired. If their tags are equal, the event is
paired. Otherwise the half with the older tag is released unpaired and counted in ``UNPAIRED``, and the other is kept.
Tag ``a`` is older than tag ``b`` when ``(b - a) mod 4096`` lies from 1 to 2047. With tags 2048 apart, the phi half
is released. While ``PAIR_EN`` is 0, pairing starts no event:
every half is released unpaired as soon as its event starts, and a half that is waiting for its partner when ``PAIR_EN``
is cleared is released unpaired. Every half released unpaired is counted in ``UNPAIRED``. An event whose pairing has
begun finishes.

A half is also released when its writer starts the event two after it. If that event was being paired, its pairing stops
there, both its halves are released, and ``TRUNCATED`` counts the tests that were not issued. If it was waiting for a
partner, it is counted in ``UNPAIRED``.

Both writers start an event 13 cycles after its header. A start's release comes before any match, which waits for the
next cycle without a start.

Each r sector ``s`` (0 to 3) of a paired event is tested against the phi clusters of its two windows. Window ``j`` of
sector ``s`` (``j = 0`` inner, ``j = 1`` outer) holds the phi clusters that close in words ``PHI_WIN.lo`` to
``PHI_WIN.hi`` of the sector's register, when its enable bit is set and ``lo <= hi``. The r clusters of sector ``s`` are
those that close in words ``64s`` to ``64s+63``. Every r cluster of the sector is tested once against every phi cluster
of its windows; where the two windows overlap, a phi cluster in both is tested once. Sector ``s`` starts once the r writer has written every cluster of the sector and the phi writer every
cluster of both windows, and after sector ``s-1`` has issued its tests, so pairing of an event begins before the event
has been received whole.

For an r cluster with position ``Pr`` in sector ``s`` and charge ``Qr``, and a phi cluster with position ``Pp`` and charge
``Qp``, the test is computed in unsigned 16-bit arithmetic unless stated:

- radius ``R = (R_BASE + (((Pr mod 4096) * R_PITCH) >> 8)) mod 65536``,
- reciprocal ``INV = min(65535, floor(2^30 / R))``, and 65535 for ``R = 0``,
- geometry word ``G`` = word ``floor(Pp / 32)`` of the geometry table, with ``phi0 = G[15:0]``, ``d = G[31:16]``
  (signed), ``dphi = G[43:32]``, ``rmin = G[53:44]``, ``rmax = G[63:54]``,
- ``k8 = Pp mod 32``, the phi strip's place in its group of four, in eighths,
- angle ``A = (phi0 + ((k8 * dphi) >> 3) + ((d * INV) >>> 14)) mod 65536``, where ``d * INV`` is a signed product,
- the pair is kept if ``(A - LO) mod 65536 <= (HI - LO) mod 65536`` with the sector's bounds, and
  ``rmin <= R[15:6] <= rmax``.

.. list-table:: Space point (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63:52
     - event tag
   * - 51:36
     - angle ``A``
   * - 35:20
     - radius ``R``
   * - 19:10
     - ``Qr[12:3]``
   * - 9:0
     - ``Qp[12:3]``

The order of the space points is free, within an event and between events; each carries its event's tag. A space point
is transferred in a cycle in which ``sp_valid`` and ``sp_ready`` are both high. Once ``sp_valid`` is high it stays high,
and ``sp_data`` stays unchanged, until the point is transferred. While ``sp_valid`` is low, ``sp_data`` holds the last point
transferred (0 after a core reset). Back-pressure on ``sp_ready`` never loses a point: it
stalls pairing, and a stall long enough to reach the event two later truncates pairing as above.

Throughput
----------

Pairing issues one r cluster a cycle to all lanes, each lane testing it against one phi cluster of the current batch of
``LANES`` phi clusters. Sector ``s`` of an event takes at most ``ceil(n_phi / LANES) * max(n_r, LANES)`` issue cycles,
where ``n_r`` and ``n_phi`` are its r and phi clusters, and none when either is zero (a partial last batch takes
``max(n_r, b)`` cycles for its ``b`` phi clusters). An event of 256 words arrives every 256
cycles at most, so pairing keeps up, with ``256 * LANES`` tests per event, when every sector's phi windows hold a multiple
of ``LANES`` clusters, every sector holds at least ``LANES`` r clusters, the event keeps at most 256 pairs, and over any
stretch of issue cycles the pairs kept are at most the stretch's length plus ``3 * LANES``. The output passes one
point a cycle. The lanes share one result queue of ``9 * LANES`` entries, of which ``6 * LANES`` are held for the tests
in flight and for the cycle in which the issue enable is formed, so ``3 * LANES`` results can wait without stalling
issue, however they are spread over the lanes. Every condition is needed: without the last, a burst of kept pairs stalls
issue until the queue drains.

While ``sp_ready`` has not held pairing back, sector ``s`` starts issue at most ``49 + s`` cycles after the latest of r
word ``64s+63``, the last word of its phi windows and the same words of the sectors before it (each sector before it
adds one cycle, whether it has tests or is empty), or, if that is later, at most 10 cycles after the last
sector with tests before it, in its own event or the one before, has had the issue cycles given above, counted from
that sector's first issue cycle. Pairing of an event ends 6 cycles after its last issue cycle, or at most 33 cycles
after its last word if that is later. The writers start an event 13 cycles after its header (Pairing), so in
a back-to-back stream an event is paired whole when its last test issues before the writers start the event two later.

Registers
---------

The registers are 32 bits wide at word addresses. Only 32-bit transfers (``hsize = 2``) at addresses with
``haddr[1:0] = 0`` are accepted; any other transfer gets an ERROR response at once, without reaching the core. An
address not listed below gets ERROR from the core. ``hrdata`` changes only on a read with an OKAY response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5653_0601
     - [31:16] 0x5653, [15:8] ``LANES``, [7:0] revision 1
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``R_EN``, [1] ``P_EN``, [2] ``PAIR_EN``, [3] ``CLEAR`` (write 1 to clear the counters from ``EVENTS`` to ``CLUSTERS``; reads 0)
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] ``R_BUSY``, [1] ``P_BUSY``, [2] ``PAIR_BUSY``
   * - 0x0010
     - ``R_XTALK``
     - RW, r
     - 0
     - [5:0] ``XT`` of the r sensor
   * - 0x0014
     - ``R_THR``
     - RW, r
     - 0x07FF_07FF
     - [10:0] ``SEED``, [26:16] ``NEIGH``
   * - 0x0018
     - ``P_XTALK``
     - RW, phi
     - 0
     - [5:0] ``XT`` of the phi sensor
   * - 0x001C
     - ``P_THR``
     - RW, phi
     - 0x07FF_07FF
     - [10:0] ``SEED``, [26:16] ``NEIGH``
   * - 0x0020
     - ``P_BOUNDARY``
     - RW, phi
     - 0
     - [7:0] ``B``, the first word of the outer phi segment; 0 for one segment
   * - 0x0024
     - ``R_GEOM``
     - RW, pair
     - 0
     - [15:0] ``R_BASE``, [31:16] ``R_PITCH``
   * - 0x0030 + 4s
     - ``SECTOR[s]``
     - RW, pair
     - 0
     - [15:0] ``LO``, [31:16] ``HI``, the sector's angle bounds
   * - 0x0040 + 8s + 4j
     - ``PHI_WIN[s][j]``
     - RW, pair
     - 0
     - [7:0] ``lo`` word, [15:8] ``hi`` word, [16] enable
   * - 0x0080
     - ``CYCLE``
     - RO
     - 0
     - core cycles since the core reset ended, wrapping
   * - 0x0084
     - ``EVENTS``
     - RO
     - 0
     - events whose pairing has ended
   * - 0x0088
     - ``LAST_TAG``
     - RO
     - 0
     - tag of the last event whose pairing ended
   * - 0x008C
     - ``LAST_TESTS``
     - RO
     - 0
     - [16:0] its pair tests issued
   * - 0x0090
     - ``LAST_POINTS``
     - RO
     - 0
     - [16:0] its pairs kept
   * - 0x0094
     - ``LAST_END``
     - RO
     - 0
     - ``CYCLE`` at the end of its pairing
   * - 0x0098
     - ``TESTS``
     - RO
     - 0
     - pair tests issued, wrapping
   * - 0x009C
     - ``POINTS``
     - RO
     - 0
     - pairs kept, wrapping
   * - 0x00A0
     - ``DROP_QUEUE``
     - RO
     - 0
     - [15:0] r, [31:16] phi
   * - 0x00A4
     - ``DROP_CAP``
     - RO
     - 0
     - [15:0] r, [31:16] phi
   * - 0x00A8
     - ``UNPAIRED``
     - RO
     - 0
     - [15:0] r, [31:16] phi, halves released unpaired
   * - 0x00AC
     - ``TRUNCATED``
     - RO
     - 0
     - pair tests not issued because pairing was stopped
   * - 0x00B0
     - ``FRAMING``
     - RO
     - 0
     - [15:0] r, [31:16] phi
   * - 0x00B4
     - ``GAPS``
     - RO
     - 0
     - [15:0] r, [31:16] phi
   * - 0x00B8
     - ``CLUSTERS``
     - RO
     - 0
     - [15:0] r, [31:16] phi, clusters written
   * - 0x2000 + 8w + 4h
     - r table 0
     - RW, r
     - undefined
     - word ``w`` (0 to 255), half ``h`` (0: bits 31:0, 1: bits 63:32)
   * - 0x2800 + 8w + 4h
     - r table 1
     - RW, r
     - undefined
     - as r table 0
   * - 0x3000 + 8w + 4h
     - phi table 0
     - RW, phi
     - undefined
     - as r table 0
   * - 0x3800 + 8w + 4h
     - phi table 1
     - RW, phi
     - undefined
     - as r table 0
   * - 0x4000 + 8g + 4h
     - geometry table
     - RW, pair
     - undefined
     - group ``g`` (0 to 511), half ``h``

A write to a register or table marked r, phi or pair gets an ERROR response, and changes nothing, while the unit that
reads it is enabled (``R_EN``, ``P_EN``, ``PAIR_EN``) or busy (``R_BUSY``, ``P_BUSY``, ``PAIR_BUSY``). A table read in
that state gets ERROR too. Register reads are always allowed. A write to a read-only register gets ERROR. ``R_BUSY`` is
high from the header that starts an r event until every cluster of it is written, and ``P_BUSY`` likewise. ``PAIR_BUSY``
is high while pairing holds a half or has tests or space points in flight.

Counters of 16 bits, ``EVENTS`` and ``TRUNCATED`` included, stop at 0xFFFF. ``CYCLE``, ``TESTS`` and ``POINTS`` are
32 bits and wrap. ``CLEAR`` keeps ``CYCLE`` and the ``LAST_*`` set. Reserved bits read 0. A read in the cycle in which a counter
changes returns the value from before the change. ``CLEAR`` wins over an increment in the same cycle. The ``LAST_*``
registers change together when an event's pairing ends: its last test has passed the lanes, or, if its pairing was
stopped, the r words of every sector and the phi windows of the event are written.
``CLUSTERS`` adds an event's clusters once they are all written, and ``TESTS`` and ``POINTS`` add an event's tests and
pairs when its pairing ends.
Software that reads several of them reads ``EVENTS`` before and after to see that none changed.

Bus transfers
-------------

A NONSEQ or SEQ transfer with ``hsel`` and ``hready`` high is taken in its address phase. Its data phase has wait states
(``hreadyout`` low) while the access crosses to the core and back, 5 to 9 ``hclk`` cycles. Read data is valid
on ``hrdata`` in the cycle in which ``hreadyout`` rises with ``hresp`` low. ``hrdata`` then holds that data until the next read
completes, and is 0 after ``hresetn``. An ERROR response takes two cycles: ``hresp``
high with ``hreadyout`` low, then both high. An ERROR from the core takes its two cycles after the same wait states. IDLE and BUSY transfers get a zero-wait OKAY. Transfers are carried out in
order, one at a time.

Table access and the data path never meet on a macro, since access is refused while the unit that reads the table is
enabled or busy. The cluster buffers are not visible on the bus.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - what the other domain sees
   * - ``core_rst_n``
     - 4 ``core_clk`` and 4 ``hclk`` cycles, both clocks running
     - every core register: configuration, counters, pipelines, cluster buffer halves, pairing and output
     - bus transfers get ERROR from at most 4 ``hclk`` cycles after assertion until at most 5 ``hclk`` cycles after
       ``core_rst_n`` rises (one cycle less when no synchronizer stage is metastable), at once, with a single wait cycle as
       for a refused size (in the first ``hclk`` cycle after ``hresetn`` rises, after two wait states, and in the second
       after one); a transfer waiting on the core gets ERROR
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - the AHB slave and the bus side of the bridge
     - the core keeps running with its configuration; a bus access in flight is carried out whole in the core or not at
       all, and its response is lost

``core_rst_n`` is asserted asynchronously and released through a two-stage synchronizer on ``core_clk``. While it is
asserted, the raw streams are ignored and ``sp_valid`` is low; after release, each front end waits for the next header.
The tables have no reset, and an asynchronous reset can disturb an access in progress, so their contents are undefined
after a core reset: software loads all five tables again before it enables the units. ``hresetn`` must be released
synchronously to ``hclk``, as AMBA requires; it resets the AHB slave directly, so the first transfer after its release is
taken normally.

Test modes
----------

In functional mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` at 1 the reset synchronizers are bypassed and
the memory enables of all nine macros are held low. ``scan_en`` is the test enable of every clock gate. In shift mode
both clocks run at 40 ns with ``scan_en`` and ``scan_mode`` at 1.

With ``scan_mode`` at 1 and ``scan_en`` at 0, the bus and the registers work as in functional mode, but no macro is read
or written. A table write gets its usual response and leaves the table unchanged, and a table read returns undefined
data.

A macro whose memory enable is low does no operation and keeps the data of its last read on its outputs, and the
register at its read pins takes that data again in every cycle. Every read that the data path makes while ``scan_mode``
is 1 therefore returns, whatever its address, the word that the macro read last before ``scan_mode`` rose. For the
cluster buffers this means:

- Pairing gets the same record from a buffer for every cluster that it reads there. The space points of an event paired
  while ``scan_mode`` is 1 carry at most two r records, one from each r buffer, and two phi records, combined as a pair
  test combines them.
- A record written while ``scan_mode`` is 1 is lost, and the buffer keeps its earlier contents.

The front ends' pedestal reads and pairing's geometry reads are held in the same way. The clusters of an event received
while ``scan_mode`` is 1 are found from the held pedestal words, the tests are issued for the clusters found, and each
test is made with the held records and geometry word. The counters count these clusters, tests and pairs as in
functional mode.

Since shift and capture neither write nor read the macros, their contents are kept through a scan test. The registers
at the macros' read pins capture the same word in every capture cycle, which depends on the reads made before the test,
so a scan test must take their captured values as unknown.

The scan chains are stitched by the layout flow in the order of the cells' placement, so the position of a given
register in its chain is not fixed by this document.
