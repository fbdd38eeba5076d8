.. ==========================================================================
.. spec.rst : Shenyangite-ANN engine specification
.. ==========================================================================

====================================
Shenyangite-ANN engine specification
====================================

.. sectnum::

Design
======

Shenyangite-ANN is the approximate nearest-neighbour correspondence engine of a
lidar registration accelerator. Software cuts a reference map of up to 8,192
points into 64 leaves of 128 points under a six-level split tree. The engine
walks each query point down the tree, bins it by leaf, and searches that leaf,
and also the sibling leaf when the query lies within a set margin of the last
split. For each query it returns the nearest map point that it found, by
squared distance.

The design is implemented in ASAP7 at 1.35 GHz (period 740.7 ps) at SS,
0.63 V, 100 C with 5% OCV, with hold also met at FF. It has two sign-off levels:
the search tile ``ann_tile``, a hardened partition placed four times, and the
top ``ann_engine``. The top holds a north-south spine with the map, the bins,
the results and all shared control, flanked by two columns of two tiles.

Data formats
============

Every point and query travels as a 64-bit word. Coordinates are signed 16-bit
values in two's complement. The word formats are given in the following table.

+----------------------+------------+-------------+-------------+----------------------------------------------+
| word                 | bits 15:0  | bits 31:16  | bits 47:32  | upper bits                                   |
+======================+============+=============+=============+==============================================+
| point                | x          | y           | z           | 60:48 point ID, 62:61 zero, 63 valid         |
+----------------------+------------+-------------+-------------+----------------------------------------------+
| query (input stream) | x          | y           | z           | 62:48 zero, 63 valid                         |
+----------------------+------------+-------------+-------------+----------------------------------------------+
| query entry (link)   | x          | y           | z           | 58:48 query index, 59 batch parity,          |
|                      |            |             |             | 60 single, 63:61 zero                        |
+----------------------+------------+-------------+-------------+----------------------------------------------+
| result (output)      | 25:0 distance, 38:26 point ID, 49:39 query index, 62:50 zero, 63 found                |
+----------------------+------------+-------------+-------------+----------------------------------------------+
| tree node            | threshold  | axis 17:16, |             | one node a 32-bit lane                       |
|                      |            | 31:18 zero  |             |                                              |
+----------------------+------------+-------------+-------------+----------------------------------------------+

The single bit of a query entry is set when the walker made no sibling copy
of the query, so the query has exactly one result in its batch.

A result entry of the result memory is 39 bits (distance 25:0, point ID
38:26). The empty value is all ones. A real distance never reaches the empty
distance, because its largest value is 3 x 4095\ :sup:`2` = 50,307,075, which
is below 2\ :sup:`26` - 1.

Distance
--------

For a query q and a valid point p, each coordinate difference is taken in 17
bits (for example dx = q.x - p.x) and its magnitude is saturated to 4,095. The
distance is dx\ :sup:`2` + dy\ :sup:`2` + dz\ :sup:`2`, which fits in 26 bits.
A point with bit 63 clear never wins. Between equal distances the lower point
ID wins, in the slot and in the merge, so the result does not depend on the
order in which tiles finish.

Tree walk
---------

The 63 split planes are held in heap order as nodes 1 to 63. Node n has the
children 2n and 2n + 1. At node n with axis a and threshold t, a query goes to
2n when its coordinate on axis a is less than t (signed compare), else to
2n + 1. Axis 0 is x, 1 is y, 2 is z, and the reserved value 3 compares z.
After six levels the node number lies in 64 to 127, and the leaf is that
number minus 64.

The margin m is an unsigned 16-bit value. At the last split (the node of level
six, numbered 32 to 63), the walker also copies the query to the sibling leaf
(leaf XOR 1) when the magnitude of the 17-bit difference between the
coordinate and the threshold is less than m. A margin of zero makes no copy.

Result of a query
-----------------

The result of a query with bit 63 set is the (distance, ID) minimum over the
valid points of its leaf and, when it was copied, of the sibling leaf. Found is
set when that set holds a valid point. Otherwise, and for a query with bit 63
clear, found is clear and the distance and ID fields are all ones. A batch
whose first beat arrived while the map was not valid returns every result with
found clear (section Map-valid flag).

Streams
=======

Input stream
------------

Queries and the map enter on the 128-bit ``s_axis`` stream. TDEST selects the
packet kind, TUSER marks a packet's first beat and TLAST its last beat. A
transfer takes place at a rising edge of ``clk`` with TVALID and TREADY both
high.

=====  ===============  ======================================================
TDEST  packet           beats
=====  ===============  ======================================================
0      query batch      1 to 1,024 beats, two queries a beat
1      map packet       16 tree beats, then 4,096 point beats
2, 3   reserved         accepted and dropped up to TLAST
=====  ===============  ======================================================

In a query batch, beat b carries query 2b in bits 63:0 and query 2b + 1 in
bits 127:64. The query index is its position in the batch. The batch holds 2B
queries, where B is its beat count, except that the upper lane of a beat
with TLAST is not a query when its bit 63 is clear. A batch cut by TUSER or by
the 1,024-beat limit keeps both lanes of its last beat. Beats past the
1,024th are dropped up to TLAST and counted in ``DROPPED``.

In a map packet, the tree beats carry 64 lanes of 32 bits, lane n in bits
32(n mod 4) + 31 down to 32(n mod 4) of tree beat n / 4. Lane 0 bits 15:0 hold
the margin, and lane 0 bits 31:16 are ignored. Lanes 1 to 63 hold the tree
nodes. Point beat k carries point 2k in bits 63:0 and point 2k + 1 in bits
127:64. Point p belongs to leaf p / 128. Software pads short leaves with invalid points. A map packet that
ends early leaves the map not valid, and beats past the 4,112th are dropped up
to TLAST.

TUSER on a beat that is not the first of a packet starts a new packet, and the
cut packet is treated as one that ended early. A map packet is held off
while any batch is binned or searched, so that the tree and the map change
only between batches. Because ``s_axis_tready`` comes from a flop, up to two
beats of a held packet can enter the input buffer before ``s_axis_tready``
falls. They wait there and are not written. A query batch is held off while a
map packet is written into the banks.

Output stream
-------------

Results leave on the 64-bit ``m_axis`` stream, one result a beat, batches in
the order in which they arrived, and within a batch in query order. TUSER is
set on the first beat of a batch and TLAST on its last. TVALID, once raised,
stays high with stable data until the beat is taken. Output back-pressure
stalls the engine and never loses a result.

Register port
=============

The register port is a request/acknowledge port on ``reg_clk``. The SoC drives
``reg_req`` high with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them stable until it samples ``reg_ack`` high. ``reg_ack`` is high for exactly
one ``reg_clk`` cycle for each access, and at that edge the access is complete.
The SoC may present the next access in the cycle that follows. ``reg_rdata`` is
valid with ``reg_ack`` after a read and holds its value until the next read is
acknowledged. Addresses count 32-bit registers.

The registers are listed in the following table. Reads of other addresses
and of ``CLEAR`` return zero. Writes to other addresses and to read-only
registers are ignored.

=========  ===========  ======  ====================================================
address    name         access  contents
=========  ===========  ======  ====================================================
0x000      ID           RO      0x414E_4E in 31:8, revision in 7:0 (0x01)
0x001      STATUS       RO      0 map valid, 1 result memory ready, 2 map loading,
                                3 batch binning, 4 batch searching, 5 batch draining
0x002      CONFIG       RO      7:0 query slots a tile, 11:8 tiles (4)
0x003      SCRATCH      RW      32 bits, reset 0
0x004      CLEAR        WO      writing bit 0 set clears the counters below
0x008      BATCHES_IN   RO      query batches accepted
0x009      BATCHES_OUT  RO      batches whose last result beat was sent
0x00A      QUERIES_IN   RO      queries accepted
0x00B      JOBS         RO      jobs issued to tiles
0x00C      ROUNDS       RO      rounds started on a full bin store
0x00D      DROPPED      RO      input beats dropped
0x040+n    NODE[n]      RO      n = 0: margin in 15:0; n = 1 to 63: node n, threshold
                                15:0, axis 17:16
=========  ===========  ======  ====================================================

Bits that the table does not name read zero.

Bit 3 is set while the walker bins a batch, bit 4 from the claim of its result
half until its last result is merged, and bit 5 from the start of its drain
until its last result beat is taken. A batch that waits for a batch table or a
result half shows in none of these bits, while the batch that it waits for
does.

The revision field (ID bits 7:0) reads 0x01 in release 1.2 and in the
present layout, so ID reads 0x414E_4E01 as in earlier releases. Each bit comes from a pair of a tie-high
and a tie-low cell that stand side by side in one row, with the bit's net on
one of them (module ``revision_bit``). A later revision in metal only moves
that connection to the other cell of the pair, 0.16 um away, and changes no
base layer (section Spare cells). In the present layout (R43) each bit's
net runs on M1 and M2 from its tie cell, with V1 vias (bit 2 also on M3),
so the move changes M1, V1 and M2 beside the pair and nothing below. In the
layout of release 1.2 bit 0 was the one that also ran on M3.

The project's own check ``make id-read`` reads ID through the register port
on the top's final netlist and expects 0x414E_4E01. A copy of that netlist
with bit 1 moved to its tie-high cell must read 0x414E_4E03
(``make id-read-bad``).

Counters are 32 bits wide, wrap, and are cleared by a core reset and by
``CLEAR``. An event in the cycle at which a ``CLEAR`` takes effect may be
counted or lost. A read of ``NODE[n]`` while a map packet is taken returns the
old or the new node, and after a core reset it returns zero.

The access is owned by the ``reg_clk`` side. It holds the request, crosses it
to ``clk`` by a toggle and a two-flop synchronizer, and takes the read data
back into its own flops on the returning toggle. The request fields are held
stable while the toggle crosses.

Resets
======

Both resets are active low and can be asserted and released at any time. Each
passes a two-flop synchronizer on its own clock that synchronizes assertion as
well as release, so every handshake output changes only at a clock edge.

==========  ===============================================================  ==============================
reset       what it clears                                                   minimum length
==========  ===============================================================  ==============================
rst_n       every control flop on ``clk``, in the spine and in all four      64 ``clk`` cycles and 5
            tiles, the tree, the map-valid flag, the counters and the core   ``reg_clk`` cycles, whichever
            side of the register port. Data registers behind a valid flag    is longer
            and the macros keep their contents.
reg_rst_n   the ``reg_clk`` side of the register port                        5 ``reg_clk`` cycles and 4
                                                                             ``clk`` cycles
==========  ===============================================================  ==============================

While ``rst_n`` is in effect, ``s_axis_tready``, ``m_axis_tvalid`` and the
valid and ready of every tile link are low, so no transfer is taken by logic in
reset. The synchronized reset reaches the engine's port handshakes and the
spine's logic behind them at the same edge. Each tile takes it from the
spine's tile reset register through its own synchronizer, so the tile's side
of each link (its valid and ready) falls four ``clk`` edges later. Every
clock gate is open while the core reset is in effect (section Clock gates),
and registers behind a gate take the reset at the same edge as the others. A packet cut by the reset is lost. An output
batch cut by the reset is lost without TLAST.

After a core reset the engine writes the empty value into every entry of both
result macros (2,048 cycles) with ``s_axis_tready`` low. Then it drops input
beats until one with TUSER set, so a packet cut by the reset is discarded
whole.

A core reset alone stops the core side of the register port. The ``reg_clk``
side sees the reset through its own synchronizer, withholds the acknowledge
of an access in flight while it lasts, and sends the access again when it
ends, so the access completes exactly once. A write taken just before the
reset is lost with the other core state and takes effect after it.

A reset of the register port alone drops an access in flight without an
acknowledge. Whether such a write takes effect is not specified. The core side
sees the reset through its own synchronizer and clears its side of the
handshake, so no access is taken twice or started by the reset.

Map-valid flag
--------------

A core reset and the first beat of a map packet clear the map-valid flag. The
last point write of a complete map packet sets it. A batch whose first beat is
taken while the flag is clear is not searched, and each of its results has
found clear. This keeps a batch queued behind a core reset from walking a tree
of reset values.

Operation
=========

Each batch passes three phases. The walker bins its queries while they arrive,
the scheduler and tiles search its bins, and the drain sends its results,
while the next batch is binned and searched.

Binning
-------

The tree walker has two lanes and takes one query a lane each cycle through
six pipelined levels. Each query gives one bin entry, and two when it is
copied to the sibling leaf. The bin store holds 256 chunks of 16 entries in
eight 256x128 macros, word w of chunk c in bank (c + w) mod 8 at address c, so
one hot leaf spreads over every bank. Chunks come from a free list and return
to it once the query feed has read them. Each leaf of each of the two batch
tables is a linked list of chunks with its count and tail in flops. Each
chunk's first word holds a link to the previous chunk of its leaf in the
spare bits 63:61 and 59 of both entries, and the query feed restores the
parity bit from the job. A job reads its bin from the tail back. Binning
sustains one entry a cycle for a single hot leaf and for entries whose leaves
take turns in a fixed order: the beats of a batch of E entries are all taken
within E + 32 cycles of its first beat, the 32 cycles covering the walker and
bin-store pipeline. A beat's entries are binned in the order lower query, its
copy, upper query, its copy. A sequence that puts every write on one bank can
bring it down to two thirds of an entry a cycle.

An entry that fits in its leaf's tail chunk is binned whether or not a chunk
is free. When an entry needs a new chunk, no chunk is free and the searching
batch cannot free one, the walker stalls, the scheduler searches the binned
part of the batch as a round, and binning resumes. A batch of exactly 256
chunks therefore needs no round. Because the merge keeps the nearer answer, a
batch searched in several rounds gives the same results.

Scheduling
----------

When a batch's binning ends (or a round starts), the scheduler repeatedly
gives the fullest remaining bin of that batch to a free tile as a job of at
most 256 queries. Between equal counts the lower leaf goes first, and a job
goes to the free tile with the lowest number. A job of batch k is issued only
when the result half of its parity has been drained of batch k - 2, because
one parity bit cannot tell batch k from batch k - 2.

Search
------

A tile takes a job (leaf, count), requests its leaf, loads the 128 points into
a free ping-pong buffer one point a cycle, and queues the job's query entries
in its 256-entry queue. A pass streams the leaf through a systolic chain of
``QUERY_SLOTS`` slots against up to that many queries. Each slot computes the
distance in five pipeline stages and keeps the best (distance, ID) in a
one-cycle compare-and-keep. At the end of a pass each slot's best leaves on the
result link, one a cycle. Shadow queries load during the previous pass, so
passes run back to back in about 128 + ``QUERY_SLOTS`` + 8 cycles, within the
limit of 160. A job of more queries than slots runs several passes over one
buffer while the other buffer loads the next job's leaf.

A tile returns exactly one result for each query entry of a job. A leaf with
no valid point gives the empty value.

Leaf fetch
----------

A leaf request returns its first point at the tile port within 7 cycles when
no other tile uses the same map bank. Counting from the edge at which the
tile's fetch handshake is taken (edge 0), the registers are listed in the
following table.

====  =====================================================================
edge  register
====  =====================================================================
1     fetch request in the link strip beside the tile
2     fetch engine and arbiter queue in the crossbar channel
3     granted address captured by the map bank
4     bank word in the bank output register beside the macro
5     bank word in the crossbar's tile word register
6     first point, selected 4:1 from the word register, in the link strip
7     point captured by the tile
====  =====================================================================

Each map bank has an arbiter that keeps an arrival-ordered queue of the tiles
that request it, ties in tile order, and grants one word at a time, the
bounded-wait queued arbitration of *Support for multiprocessor
synchronization and resource sharing in System-On-Programmable Chips with
SoftCores* (section 2). A tile with more words to fetch joins the back of the
queue after each grant. With four tiles on one bank each gets a word in four
cycles, which is one point a cycle, so a tile is never starved once its first
word arrives. A tile waits for at most three grants to other tiles before each
of its words.

Merge and drain
---------------

The merge takes the four result links and keeps the nearer (distance, ID) for
each query in the result half of its batch parity. The two result macros are
interleaved by the lowest bit of the query index, and each holds two halves of
1,024 entries. A result with the single bit set is written without a read,
since it is its query's only result. Any other result is merged by
read-modify-write, with forwarding between results for one query in flight.
The merge picks one of the four input registers a cycle in rotating order and
takes the picked result in the next cycle, so a tile's register is not picked
in two cycles running. A result that needs a read is not picked while the
record in stage 1 of the merge is bound for the same macro, since that record
writes in the cycle of the read.

When every result of a batch is merged, the drain reads the batch in query
order and sends it on ``m_axis``. It writes the empty value back into each
entry that it has read, in address order on each macro, in cycles that neither
the merge nor a drain read uses. The half is marked drained when every entry
is read and written back. Merging into a half waits until its previous batch
is drained.

The merge and the drain share the macros by the priorities of the following
table.

========  ==========================  =========================================
priority  access                      when
========  ==========================  =========================================
1         merge read or write         whenever the merge pipeline holds one
2         drain read                  in query order, when the output buffer
                                      has room
3         drain write-back            behind the reads of its own macro
========  ==========================  =========================================

The merge picks one result a cycle, and a read-modify-write on one macro can
be picked every other cycle, so the merge alone can fill a macro. A drain read
that waits on a busy macro is registered as a hold, and the merge then leaves
out its pick for that macro in one cycle in which the macro could have taken
a read. This hole frees the macro two cycles later, for the waiting read, and
again three cycles after that, in the write slot of the pick left out, which
the drain uses for its next read of the macro. The merge gives a macro at most
one hole in four cycles.

Clocks and modes
================

The clocks are listed in the following table with their periods in both
modes.

=========  =======================================  ==========  ==========
name       kind                                     func        shift
=========  =======================================  ==========  ==========
clk        core clock                               740.7 ps    10 ns
reg_clk    register port clock, asynchronous        5 ns        10 ns
=========  =======================================  ==========  ==========

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. The mode
``shift`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, so that the
shift paths (``scan_en`` at 1) and the capture paths (``scan_en`` at 0) are
both timed against the 10 ns test clock. Either clock may run slower than its
nominal period, provided ``clk`` runs at least four times as fast as
``reg_clk``. Uncertainty is 20 ps for setup and 8 ps for hold on every clock
in every mode. Flip-flops use synchronous resets
from the synchronizers, because the kit's scan flops have no asynchronous
reset. Chains never mix clocks, so no lockup latch is needed. Each tile has
four chains (``scan_in[4t + 3:4t]`` for tile t). The spine's own flops on
``clk`` form chains 16 to 18 and its ``reg_clk`` flops chain 19.

Clock gates
-----------

From release 1.1, clock gates on ``clk`` stop the clock of the memories and
of the larger data registers in the cycles in which they do not load. The
reason is the power of release 1.0 (section Power). ``reg_clk`` has no gate.

Every gate is an instance of one wrapper, ``clock_gate``, around the kit's
integrated clock gate with test enable (an ``ICGx`` cell of the LVT
library). The cell latches the OR of its two enables while ``clk`` is low
and passes ``clk`` while the latched value is 1. The wrapper's ports are
listed in the following table.

===========  =====  ========================================================
port         dir    description
===========  =====  ========================================================
clk          in     free clock
enable       in     functional enable, sampled before the rising edge
test_enable  in     test enable, ``scan_en`` of the level
gated_clk    out    ``clk`` in the cycles whose enable or test enable is 1
===========  =====  ========================================================

A gate's enable must be high in every cycle in which a register behind it
loads a value that is read later. For most groups it is a superset of the
load conditions of the registers behind the gate. Data registers of a
pipeline, which load in every cycle, are gated by the OR of the valid bits
that say their value will be used. Every register keeps its own load
multiplexer, so a gate that is open longer than needed changes nothing. Each
enable is taken from a register or from at most two levels of logic after
registers, because of the gate's timing check (section Gate timing). The
memories' gates are the exception: they take the chip enable as the macro
does, because a registered superset would clock the macro in cycles that do
not access it, and their gating checks are timed like every other.

Each memory has two gates in its wrapper, at both levels. The first sits
ahead of the macro's clock pin with the chip enable as its enable, so the
macro is clocked only in the cycles that access it. The second clocks the
register beside the macro, and its enable is the chip enable delayed by one
flop in the wrapper. The macro's read port changes only after an access, so
in every other cycle that register would load the value that it already
holds.

Every enable also includes the synchronous reset of its level (``rst``, the
register after the level's reset synchronizer). Every gate is therefore open
while its domain is in reset, every register behind it takes the synchronous
reset, and the minimum reset lengths of section Resets still hold.

Scan and test enable
--------------------

The test enable of every gate is the level's ``scan_en`` input. In shift
(``scan_en`` at 1) every gate is open, so every scan flop is clocked. In
capture (``scan_en`` at 0) each gate follows its functional enable. A
register behind a closed gate then keeps its shifted value, and the enable
logic itself is tested. The gates' latches are not on a chain. Flops behind
gates share the chains of their clock with the other flops, because the
trees below the gates are balanced with the rest (section Clock trees).

``test_mode`` stays unread. Driving the test enable from it would hold every
gate open in capture as well, which leaves the enables untested.

Tile gates
----------

Each query slot has five gates, and each memory of the tile has two. They
are listed in the following table, where the flops are those behind one
gate. Every enable also includes ``rst``.

=================  =================================  ======  ================================  =====
group              registers                          flops   enable, OR of                     gates
=================  =================================  ======  ================================  =====
slot data          point word, the distance stages    333     valid bit of ``point_in``,        16
                   and their point IDs                        ``point_valid``, the first three
                                                              distance valid bits
slot shadow        shadow word                        61      ``shadow_shift``                  16
slot query         query and query tag                61      ``first_in``                      16
slot best          best (distance, ID) and result     52      ``distance_valid``,               16
                   tag                                        ``distance_first``
slot hold          hold word                          52      ``capture``, ``hold_shift``       16
query skid         four skid entries of the queue     256     entry captured                    1
leaf buffer        macro clock pin                    none    chip enable                       2
query queue        macro clock pin                    none    chip enable                       1
read data          register beside each macro         64      chip enable of the cycle before   3
total                                                                                           87
=================  =================================  ======  ================================  =====

``hold_shift`` is a compare of the result drain's count of slots left and
an AND with the skid's state, two levels after their flops. ``first_in`` comes from the previous slot's register, or for
the first slot from the pass control's register. The valid, first and last
bits and the other control flops with a reset stay on the free clock. The
gates cover 559 flops of each slot and 9,392 flops of the tile in all, of
the 10,132 flops that the tile held in release 1.0 (R20).

Spine gates
-----------

Each memory of the spine has two gates, and each tile link of the leaf-fetch
crossbar one. They are listed in the following table, where the flops are
those behind one gate. Every enable also includes ``rst``.

=================  =================================  ======  ================================  =====
group              registers                          flops   enable, OR of                     gates
=================  =================================  ======  ================================  =====
map bank           macro clock pin                    none    chip enable                       8
bin bank           macro clock pin                    none    chip enable                       8
result memory      macro clock pin                    none    chip enable                       2
map read data      register beside the macro          256     chip enable of the cycle before   8
bin read data      register beside the macro          128     chip enable of the cycle before   8
result read data   register beside the macro          39      chip enable of the cycle before   2
crossbar words     three slot words of one tile       768     word arriving, any slot valid     4
                   link
total                                                                                           40
=================  =================================  ======  ================================  =====

The crossbar's slot words also shift while every slot of their link is
empty, but the shifted words are then never read, so the gate stays closed
in those cycles. These gates cover 6,222 flops, of the 19,568 flops that
the spine held in release 1.0 (R23). The bin counts and tails, the map
writer's node registers and the query feed buffers are candidates for
further gates. A gate is added on them only where its enable meets the rule
of section Clock gates, and it is then listed in this table.

Clock trees
-----------

In the tile, the stock tree builder builds the root tree to the gates' clock
pins and to the registers on the free clock, and a subtree below each gate,
with the skew bounded across all register clock pins.

At the top, release 1.0 took each memory's clock pin off the net before the
tree was built, and then hung it on a buffer of its own, fed from the net
ahead of the leaf buffer nearest the pin. From release 1.1 the memory's gate
takes the place of that buffer. Its clock pin is taken off the net before the
tree is built and hung at the same point, and the gate drives the memory's
clock pin. The read-data and crossbar gates stay on the stock tree, with a
subtree below each.

From release 1.2 the skew across both levels is counted over every register
clock pin, behind a gate or not, and over the clock pins of all 30 memories,
the tiles' included, and it must stay within 120 ps at SS and FF. The net
ahead of a leaf buffer can lie high in a short branch, and a leaf can feed
clock gates alone. In release 1.1 this clocked map bank 0 at 333.7 ps at SS,
109 ps ahead of the earliest register (flat run of R32), and made the skew
with the memories 188.1 ps. The tree stage of release 1.2 therefore compares
each memory's arrival with the earliest leaf that clocks registers. A memory
that runs more than 20 ps ahead of that leaf has its gate hung again at the
nearest leaf that clocks registers, on the leaf net or on the net ahead of
it, whichever brings the memory nearer the mean arrival of those leaves. In
the present layout (R43) this moves map bank 4 (from 365.7 to 488.5 ps at
SS) and map bank 5 (from 368.8 to 494.2 ps). No memory is clocked early or late for the
timing of its paths, and each memory trails the registers by about its
gate's delay into the memory's clock pin.

A launch register may be clocked early by design. The merge's pick reads
the words of four input slices that stand beside the strips, up to 200 um
away, and after repair at the tree stage the launch register of a pick path
that still fails is clocked from the net ahead of its leaf, provided its own
input keeps 50 ps of setup slack. It may lead its leaf by at most 40 ps,
and buffers on its clock pin take back any more, so that it stays within
the 120 ps with the latest memory. Hold repair follows the move. In the
layout of release 1.2 this moved one register, bit 39 of input slice 3,
30.3 ps ahead of its leaf. In the present layout (R43) the step moves no
register.

A leaf whose net runs along a narrow channel between macro columns can
reach its registers slower once routed than the tree's aim of 60 ps. The
routing stage therefore reads the clock slew at every leaf's register
clock pins on the global routes, sizes each leaf buffer that exceeds 60 ps
at SS up to BUFx16f, and mends the routes before detailed routing
(runs R37 and R38).

Gate timing
-----------

Each gate's enable and test enable are checked for setup and hold against
the gate's own clock pin (the clock gating check). That pin is reached
earlier than the registers behind the gate, by the gate's delay and the
insertion delay of its subtree. A path to an enable therefore has that much
less of the period than a path between registers, which is why each enable
comes from a register or a shallow cone. The hold check at the gate gains the
same amount. The test enable is timed in the mode ``shift`` against the 10 ns
test clock.

Ports
=====

Engine ports
------------

The ports of ``ann_engine`` are listed in the following table.

==================  =====  =====  =====================================
port                dir    width  description
==================  =====  =====  =====================================
clk                 in     1      core clock
rst_n               in     1      core reset, active low
reg_clk             in     1      register port clock
reg_rst_n           in     1      register port reset, active low
s_axis_tvalid       in     1      input stream
s_axis_tready       out    1
s_axis_tdata        in     128
s_axis_tuser        in     1      first beat of a packet
s_axis_tlast        in     1      last beat of a packet
s_axis_tdest        in     2      packet kind
m_axis_tvalid       out    1      output stream
m_axis_tready       in     1
m_axis_tdata        out    64     result word
m_axis_tuser        out    1      first beat of a batch
m_axis_tlast        out    1      last beat of a batch
reg_req             in     1      register port
reg_write           in     1
reg_addr            in     10
reg_wdata           in     32
reg_ack             out    1
reg_rdata           out    32
scan_en             in     1      test
test_mode           in     1
scan_in             in     20     15:0 tile chains (tile t, chain c at 4t + c), 19:16 spine
scan_out            out    20
==================  =====  =====  =====================================

Tile ports
----------

The ports of ``ann_tile`` are listed in the following table. Every tile port
is driven by or captured in a flip-flop at the tile boundary.

==================  =====  =====  ==========================================
port                dir    width  description
==================  =====  =====  ==========================================
clk                 in     1      core clock
rst_n               in     1      core reset from the spine, active low
scan_en             in     1
test_mode           in     1
scan_in             in     4
scan_out            out    4
job_valid           in     1      job link
job_ready           out    1
job_leaf            in     6
job_count           in     9      1 to 256 queries
query_valid         in     1      query link, query entries
query_ready         out    1
query_data          in     64
fetch_valid         out    1      leaf request
fetch_ready         in     1
fetch_leaf          out    6
leaf_valid          in     1      leaf link, 128 points a request, in order
leaf_ready          out    1
leaf_data           in     64
result_valid        out    1      result link
result_ready        in     1
result_data         out    52     25:0 distance, 38:26 ID, 49:39 query index,
                                  50 batch parity, 51 single
==================  =====  =====  ==========================================

Every tile link follows the rule of the streams: a transfer takes place at a
rising edge of ``clk`` with valid and ready both high, and valid, once raised,
stays high with stable data until the transfer. The spine sends a job on the
job link before its query entries, and sends the entries on the query link in
job order, exactly ``job_count`` of them for each job. A tile may hold
``query_ready`` low until it has taken the job. The results of a job leave in
any order, because each carries its query index and batch parity. A tile raises ``fetch_valid`` only for a
job that it has taken and for which it has a free leaf buffer. The spine sends
exactly 128 points for each request, in order, and serves a tile's requests
in the order in which it took them.

Memories
========

All 30 memories are the kit's fakeram macros. Each stands behind a wrapper
module with its own behavioural model, because some ship with no model or with
one that ORs writes. A wrapper registers the macro's read data next to the
macro, so read data appears two cycles after the address, and it holds its
value from one access to the next. The wrapper also holds the clock gates of
the macro and of that register (section Clock gates). The macros' timing
views are typical only, so sign-off derates them by 10%, and every figure
that rests on them is an estimate. The memories are listed in the following
table.

==============  =================  ==============  =====  ===================
memory          macro              size (um)       count  level
==============  =================  ==============  =====  ===================
map bank        fakeram7_256x256   33.25 x 84.0    8      top, leaf k in
                                                          bank k / 8
bin bank        fakeram_256x128    16.72 x 84.0    8      top
result          fakeram7_2048x39   20.33 x 166.6   2      top
leaf buffer     fakeram7_128x64    16.72 x 21.6    2      tile
query queue     fakeram_256x64     16.72 x 42.0    1      tile
==============  =================  ==============  =====  ===================

Map word a of bank k / 8 holds points 4a' to 4a' + 3 of leaf k, where a is
32(k mod 8) + a', point 4a' + i in bits 64i + 63 to 64i.

Floorplan
=========

Outline
-------

The engine is a near-square rectangle of about 375 x 430 um by the first
estimate (section Spine and engine outline). The outlines are frozen with
the RTL at the sizes of the following table, which the layout runs sized
from the synthesized cells (runs R05 and R08). Each channel between a tile
and the spine is 5.05 um, and the channel between the two tiles of a column
is 9.6 um.

======  ======================  ==============
level   outline (um)            die area (um2)
======  ======================  ==============
engine  349.164 x 424.440       148,199.2
tile    72.036 x 184.680        13,303.6
======  ======================  ==============

Two columns of two tiles flank a north-south spine, with the
tiles' pin edges facing the spine. The tiles are placed as in the following
table, which is also their crossbar order.

====  ==========  ===========
tile  position    orientation
====  ==========  ===========
0     south-west  R0
1     north-west  R0
2     south-east  MY
3     north-east  MY
====  ==========  ===========

The east tiles are mirrored, so one abstract serves all four. Channels between
tiles, and between a tile and the spine, are at most 10 um wide. Both streams
and the register port are on the south edge in the NoC bridge's pin order,
which is frozen with the outline. Scan and test ports are on the north
edge.

The south edge carries its pins on M5 at a pitch of 0.144 um, west to east,
in the groups of the following table. Each bus runs from bit 0 upwards.

=====  =====================================================================
order  pins
=====  =====================================================================
1      ``clk``, ``rst_n``
2      ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``,
       ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tdest``
3      ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``,
       ``m_axis_tuser``, ``m_axis_tlast``
4      ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
5      ``reg_clk``, ``reg_rst_n``
=====  =====================================================================

Tile
----

Each tile is about 80 x 205 um (section Tile outline). Its three macros stand
along its outer edge with their pins facing inward. The slot chain folds
between the macros and the port edge, with the first slot near the leaf
buffers and the last near the result port. The ports occupy the middle of the
spine edge, grouped in crossbar order.

Spine
-----

The spine is about 195 um wide. Its columns, from west to east, are listed in
the following table.

=================  ===================================================  =============  ==========
column             contents                                             orientation    width (um)
=================  ===================================================  =============  ==========
west link strip    link registers of tiles 0 and 1                                     rest
west macro column  three bin banks, a result macro at the south end     R0, pins west  20.33
west map column    map banks 0 to 3 from the south, a bin bank at the   MY, pins east  33.25
                   north end
crossbar channel   bank output registers beside the macros, fetch                      rest
                   engines, bank arbiters and tile word registers in
                   the middle, walker, bin writer and input stream
                   logic at the south end
east map column    map banks 4 to 7 from the south, a bin bank at the   R0, pins west  33.25
                   north end
east macro column  three bin banks, a result macro at the south end     MY, pins east  20.33
east link strip    link registers of tiles 2 and 3                                     rest
=================  ===================================================  =============  ==========

The result macros stand at the south, near the output stream.

Layers and power
----------------

Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's
power grid, which reaches each tile's M6 power pins.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a
later functional change can be made in metal only. Each cluster contains the
cells of the following table in RVT, in two adjacent rows about 3.1 um
wide, or one cell a row where a channel between macros is narrower than
that.

=======  ==============  =====  ===============
role     cell            count  inputs tied to
=======  ==============  =====  ===============
inv      INVx2           1      tie-low
buf      BUFx2           1      tie-low
nand2    NAND2x1         1      tie-high
nor2     NOR2x1          1      tie-low
aoi21    AOI21x1         1      tie-high
oai21    OAI21x1         1      tie-low
xor2     XOR2x1          1      tie-low
dff0-1   DFFHQNx1        2      tie-low (D and CLK)
tiehi    TIEHIx1         1      (drives the tie-high net)
tielo    TIELOx1         1      (drives the tie-low net)
=======  ==============  =====  ===============

Every spare instance is named ``spare_<n>_<role>`` and every revision cell
``rev_bit[b].u_pair.u_high`` or ``u_low``, so that a change can name them
by wildcard. Spare inputs are tied through the cluster's own tie cells, so a
change cuts a tie connection and reconnects the input in metal. Outputs are
left open. The spare flops have their clock tied low, so they stand on no
scan chain and no clock tree: they are added after the chains are stitched,
and a flop that is neither clocked nor observed cannot be tested by scan. A
change that uses one connects it to a clock and accepts it as unscanned.
The spares draw leakage only.

A stage of its own (``spares``) places the clusters after placement and
repair, and before the clock tree. It reads the rows, the fixed cells
(macros, taps) and the blockages from the floorplan and sets the clusters on
a diamond lattice of 14 um pitch, which leaves no point more than 14 um
(Manhattan) from a lattice point. A lattice point with no logic in the four
pitch squares around it is dropped, so that the clusters follow the logic.
Every cell that is then more than 16 um from a complete cluster gets a
cluster of its own nearby. A cluster is placed on sites clear of fixed cells
and blockages and within a row segment, and is then fixed. The logic cells
that it overlaps are moved aside when the level is legalized again. Fixed
placement keeps repair, the clock tree, the router and fill from moving them, and every spare cell and tie
net is also marked dont_touch, so that repair neither sizes, buffers nor
removes them. The spare flops' clock pins are on the tie-low net and not
on a clock net, so the tree builder does not reach them. The 4 um between
the stage's 16 um and the limit of 20 um is left for the buffers and moves of
the later stages. At the top, the tree and its repair can also put buffers
where the spares stage found no logic, such as the channels between the
tiles, so the clock-tree stage, after its repair, gives every cell then more
than 16 um from a complete cluster a cluster of its own in the same way, and
stops on any cell beyond 20 um. The spares stage also places the revision
pairs at the top, each beside the cell that carries its net.

The cover rule is that every placed standard cell of a level has a complete
cluster within 20 um, Manhattan distance from cell centre to cell centre.
The project's own check (``make spare-cover``) measures it, the clusters'
contents and the revision field on each level's final layout. The units
that a change is most likely to touch, the slot array, leaf buffers and pass
control in the tile and the scheduler, merge, CSR, register port, tree
walker and stream units in the spine, are covered by the same rule, and the
check reports the worst distance in each unit. The figures of each release
are given in the README and in the run records.

Sizes and margins
=================

The figures in this section are derived from the ones above. Those that rest
on the typical-only SRAM views, on the assumed cell area or on the planned pass
length are estimates until a run measures them.

Pass cycles
-----------

A pass streams the 128 points of a leaf into the slot chain, one a cycle. The
last point needs ``QUERY_SLOTS`` cycles to reach the last slot, and the
pipeline adds 8 cycles: two for the leaf buffer read through its wrapper, five
distance stages and the compare-and-keep. Because shadow queries load during
the previous pass, passes follow each other at this spacing. The pass length
at the ends of the accepted range is given in the following table.

===========  ===========  ====================
query slots  pass cycles  margin to 160 cycles
===========  ===========  ====================
8            144          16
16           152          8
===========  ===========  ====================

These are planning figures. The tile testbench measures the longest pass it
sees (``FIGURE pass_cycles``).

Throughput
----------

With full bins every pass carries ``QUERY_SLOTS`` query-leaf pairs. At 16 slots
four tiles retire 4 x 16 / 152 = 0.421 pairs a cycle, against 0.4 required
(estimate).

The requirement scales with the slots. Four tiles must each finish
``QUERY_SLOTS`` pairs within 160 cycles, which is ``QUERY_SLOTS`` / 40 pairs a
cycle, or 25 x ``QUERY_SLOTS`` pairs in a thousand cycles. The sustained
workload of the engine testbench is therefore held to

    throughput_ratio = pairs_per_kcycle / (25 x query_slots) >= 1

and the derived rate gives 421 / 400 = 1.05 at 16 slots (estimate).

The paths that feed the tiles keep up with that rate, as the following table
shows for 16 slots.

======================  =========================================  ==========================================
path                    capacity                                   demand
======================  =========================================  ==========================================
stream and walker       two queries a cycle, binning at least one  0.421 entries a cycle
                        entry a cycle
query link of a tile    one entry a cycle                          16 entries a pass of 152 cycles
result link of a tile   one result every two cycles from each      16 results a pass of 152 cycles
                        tile, one a cycle from all four
leaf load of a job      128 points one a cycle, after 7 cycles     hidden behind one pass of 152 cycles
                        (at most 3 more with four tiles on a
                        bank)
result macros           section Result-memory bandwidth
======================  =========================================  ==========================================

Result-memory bandwidth
-----------------------

Each result macro is single-port and makes one access a cycle. The cost of
each kind of access is listed in the following table.

==============================  ==========================================
access                          cost on its macro
==============================  ==========================================
merge of a result, single set   one write
merge of any other result       one read and one write
drain of a query                one read
write-back of a drained entry   one write, in a cycle left idle
==============================  ==========================================

The macros are interleaved by the lowest bit of the query index, and the drain
goes in query order. A drain of d beats a cycle therefore needs d / 2 reads a
cycle of each macro, and it can go no faster than the busier macro allows.
The write-backs are not in that order. They wait for idle cycles of their own
macro, and they only have to finish before the next batch of the same parity
claims the half.

The load is worst when the index parity follows the leaf, so that all four
tiles feed one macro at a time. Take a batch of 2,048 queries without sibling
copies, the even queries in 16 leaves of 64 entries and the odd queries in 32
leaves of 32. The scheduler issues the fuller even bins first, so for the first
half of the search every result goes to one macro, and for the second half to
the other. At the derived rate a half lasts 1,024 / 0.421 = 2,432 cycles. In
that time the drain of the previous batch must send half of its 2,048 beats,
which costs 512 reads of each macro. The write-backs of the loaded macro move
to the other half of the search, where that macro has 2,432 - 512 = 1,920
cycles left for its 1,024 write-backs. The loaded macro's budget for one half
is given in the following table (estimates).

====================  ===============  ===============  ===============  =================================
case                  merge accesses   cycles left for  drain reads      outcome
                                       the drain        needed
====================  ===============  ===============  ===============  =================================
without single bit    2,048            384              512              half takes 2,560 cycles,
                                                                         0.400 pairs a cycle
with single bit       1,024            1,408            512              meets, 896 cycles to spare
====================  ===============  ===============  ===============  =================================

Without the single bit this batch would sit exactly at the required rate, so
results of queries without a sibling copy are written without a read.

The single bit does not help a batch in which every query has a sibling copy.
With the same parity pattern the batch holds 4,096 query-leaf pairs, and each
half of its search brings 2,048 read-modify-writes (4,096 accesses) to one
macro. The drain of the previous batch needs 1,024 reads of each macro over
the whole search, and the loaded macro must serve its share of them in its
own half, through the holes, at one access for each read. The write-backs of
each macro fall in the other half. The search of the batch takes at least the
cycles of the following table (estimates).

==============================  ===================  ===================
term                            first half (macro 0  second half (macro 1
                                loaded)              loaded)
==============================  ===================  ===================
merge accesses                  4,096                4,096
drain reads on the loaded       r                    1,024 - r
macro
==============================  ===================  ===================

The two halves take 8,192 + 1,024 = 9,216 cycles for 4,096 pairs, which is
4,096 / 9,216 = 0.444 pairs a cycle, 11% above the required 0.4 and above the
tiles' own rate. The write-backs add 1,024 accesses to each macro in the half
in which it is not loaded, where it has 9,216 / 2 - 1,024 = 3,584 cycles free
at the least.

The engine run merge_single measures both cases with the parity pattern
above, on 16 slots: 500.0 pairs a thousand cycles for three batches without
copies (``merge_pairs_per_kcycle``) and 430.1 for two batches with every query
copied (``copy_pairs_per_kcycle``). The window of the second figure
holds the whole search of the second copied batch, 9,524 cycles against the
9,216 derived. The rest is the start and the end of the search, when fewer
than four tiles deliver results. The bench holds the copied case to at least
420 pairs a thousand cycles, the derived 444 less about 5% for that start and
end, so that a merge whose holes fall where they free nothing fails it.

Leaf-load budget
----------------

The leaf load has the longest route in the engine. Its worst case runs from map
bank 0, at the south end of the west map column, to tile 3's port in the middle
of its spine edge, about 320 um from the south edge. The fetch engines, the
bank arbiters and the tile word registers stand in the middle of the crossbar
channel, at about half the height of the outline, so every long hop runs to or
from there. The worst route of each edge of section Leaf fetch is estimated
from the outline in the following table.

====  ======================================================  ================
edge  hop                                                     route (um)
====  ======================================================  ================
1     tile 3's fetch port to the east link strip              under 20
2     link strip to the arbiter in mid-channel                about 200
3     arbiter to map bank 0's address pins                    about 200
4     macro to the bank output register beside it             under 20
5     bank output register to the tile word register          about 200
6     tile word register through the 4:1 select to the        about 200
      east link strip
7     link strip across the channel to tile 3's capture       under 20
====  ======================================================  ================

The data route from bank 0 to tile 3's port sums to about 450 um with the
detours around the macros, and no edge carries more than about 200 um of it,
within the budget of about 250 um for one cycle. Placed timing of each hop and
the flat run of all four instances at SS replace these estimates.

Tile outline
------------

The tile area rests on an assumed mean cell area, taken from the kit's cell
sizes in the following table.

=======================  ==========
cell                     area (um2)
=======================  ==========
SDFHx1 (scan flop)       0.365
DFFHQNx1                 0.292
FAx1                     0.204
XOR2xp5                  0.131
NAND2xp5                 0.058
INVx1                    0.044
=======================  ==========

With about one scan flop in five cells and about 0.06 um2 for the rest, the
mean is about 0.12 um2 a cell. This is an estimate, to be replaced by the cell
area of the first synthesis.

The tile's 72,000 cells then take 72,000 x 0.12 = 8,640 um2. Its macros take
2 x 16.72 x 21.6 + 16.72 x 42.0 = 1,424.5 um2. At 62% utilization (cells and
macros over the core) the core needs 10,064.5 / 0.62 = 16,233 um2, which is
80 x 203 um at the width that the engine outline allows. The tile is planned
at about 80 x 205 um (estimate). The macro column along its outer edge is
2 x 21.6 + 42.0 = 85.2 um high, well within the tile's height.

Spine and engine outline
------------------------

The spine's height is set by its macro columns. A macro column holds three bin
banks and a result macro, 3 x 84 + 166.6 = 418.6 um. A map column holds four
map banks and a bin bank, 4 x 84 + 84 = 420.0 um. An outline of about 430 um
leaves 11.4 and 10.0 um for the core margin and the halos at the column ends.

Across the spine the macros take 2 x 20.33 + 2 x 33.25 = 107.16 um of the
195 um, leaving 87.84 um for the two link strips and the crossbar channel. The
spine's macros cover 8 x 2,793.0 + 8 x 1,404.5 + 2 x 3,387.0 = 40,353.8 um2,
and the top's 32,000 cells at 0.12 um2 take 3,840 um2, so the spine is filled
to (40,353.8 + 3,840) / (195 x 430) = 52.7% (estimate).

The engine's width is 2 x 80 + 2 x 10 + 195 = 375 um. Its height is the
spine's 430 um, since two tiles and their channel need only
2 x 205 + 10 = 420 um.

Clocks and port budgets
-----------------------

Every port budget counts from the mean clock arrival at the port registers.
The time left inside the block is the period less the outside delay and the
setup uncertainty, as in the following table.

====================  =======  ==============  ===========================
interface             clock    outside (max)   inside
====================  =======  ==============  ===========================
streams               clk      300 ps          740.7 - 300 - 20 = 420.7 ps
register port         reg_clk  2.5 ns          5.0 - 2.5 - 0.02 = 2.48 ns
tile ports, first     clk      444 ps          740.7 - 444 - 20 = 276.7 ps
====================  =======  ==============  ===========================

The first tile budget gives 60% of the period to the outside
(0.6 x 740.7 = 444.4 ps). Its minimum delays come from hold. A link strip to
tile register hop has about 45 ps of hold margin at FF (estimate), and the skew
allowed across the levels is 120 ps, so the inputs get 45 - 120 = -75 ps and
the outputs the whole skew, -120 ps. Each tile pads its own ports for them. The
tile is rebudgeted once from the flat run of all four instances with extracted
parasitics, and the final budget table replaces these values.

The routed tile could not meet these minimums. A cell is about 2.6 times
slower at SS than at FF, so the padding that hold needs at FF takes more
than the 276.7 ps that setup leaves inside at SS (run R04). The tile's
minimum delays are therefore -40 ps on inputs and outputs, and the top pads
the rest of the hold on its side of the boundary, within its own 444 ps. The
flat run checks the sum. The top's clock
tree is balanced to the tile's insertion delay to keep the skew across levels
within 120 ps.

IR drop
-------

The static IR drop limit of 3% a rail is shared between the levels, because
their drops add. The tile's drop runs from its M6 power pins to its cells, and
the top's from the M8 and M9 grid to the tile pins and the spine's cells. The
top carries the current of the spine and all four tiles across the whole
outline, so it takes the larger share. The shares at the SS supply of 0.63 V
are given in the following table.

=====  =====  ===========  ===================================================
level  share  drop (mV)    macro load
=====  =====  ===========  ===================================================
tile   1.0%   6.3          two leaf buffers and the query queue at 1.5 mW,
                           4.5 mW
top    2.0%   12.6         eight map banks and two result macros at 3 mW, eight
                           bin banks at 1.5 mW, 42 mW, and each tile at the
                           power of its own run
=====  =====  ===========  ===================================================

In the top's IR run the sign-off command loads each hardened tile with the
power of the tile's own run, so the tiles' full current is part of the top's
figure. The first IR run of the top confirms this.

Reset lengths
-------------

A reset must last until every synchronizer that carries it has passed it on and
the logic behind has spent one edge in reset. An asynchronous edge can miss the
first clock edge that follows it, so one edge is counted for its arrival. The
terms of each minimum length in section Resets are listed in the following
table.

=========  =============  =======  ====================================================  =====
reset      side           clock    terms                                                 edges
=========  =============  =======  ====================================================  =====
rst_n      core           clk      arrival 1, two synchronizer flops 2, output flop 1,   9
                                   tile reset register 1, the tile's two synchronizer
                                   flops and output flop 3, one edge in reset 1
rst_n      register port  reg_clk  arrival 1 of the core side's in-reset flag, which     5
                                   rises one ``clk`` edge after the core's own
                                   synchronizer (this side does not synchronize
                                   ``rst_n`` itself), two synchronizer flops 2,
                                   register behind them 1, one edge at which the
                                   acknowledge is withheld and the access marked to be
                                   sent again 1
reg_rst_n  register port  reg_clk  arrival 1, two synchronizer flops 2, output flop 1,   5
                                   one edge in reset 1
reg_rst_n  core           clk      arrival 1, two synchronizer flops 2, one edge at      4
                                   which the core side clears its side of the
                                   handshake 1
=========  =============  =======  ====================================================  =====

The core reset must also be seen by the ``reg_clk`` side, or an access in
flight would be lost on the core side while the ``reg_clk`` side waits for it.
At the nominal clocks those 5 ``reg_clk`` cycles are 25 ns, or 33.8 ``clk``
cycles. A core reset of 64 ``clk`` cycles (47.4 ns) covers the 9 ``clk`` edges
and the 25 ns with almost two to one margin, and the second term of the rule
keeps the ``reg_clk`` side covered when ``reg_clk`` runs slower than 200 MHz. The
result memory is initialized after the release, so its 2,048 cycles are not
part of the length.

Power
-----

Release 1.1 adds the clock gates of section Clock gates to cut the power of
release 1.0, which had none. The power of release 1.0 at SS in the sustained
workloads of the testbenches comes from the sign-off runs R20 (tile) and R24
(top). Its shares and the targets of release 1.1, 20% lower, are given in the
following table. The top's rows count the spine alone, and its tiles row
holds four copies of the tile's own figure.

=========================  ===========  ===========
share                      tile (mW)    top (mW)
=========================  ===========  ===========
tiles                                   161
memories, Liberty views    11.3         68
memories, fixed allowance  4.5          42
flops                      15.6         24.9
clock tree                 4.0          9.4
other logic                4.8          9.0
total of release 1.0       40.27        314.4
target of release 1.1      32.2         251.5
=========================  ===========  ===========

The fixed allowance is the macro load of section IR drop, which sign-off
adds for each macro, and the gates do not change it. Each memory's Liberty
view charges about 3.77 mW for its clock pin in every cycle, accessed or not,
which is nearly all of the Liberty share (3 x 3.77 = 11.3 mW in the tile and
18 x 3.77 = 67.9 mW in the spine). Most of the flop power is also spent at
the clock pins, about 1.2 to 1.5 uW a flop at 1.35 GHz.

Behind its gate a memory's clock pin draws power only in the cycles that
access it. The duty of each memory's chip enable in the same workloads, and
the clock pin power that is left with the gates, are given in the following
table (estimates).

=============  =====  =====  =====  ====================
memory         level  count  duty   clock pins (mW)
=============  =====  =====  =====  ====================
query queue    tile   1      0.226  0.85
leaf buffer    tile   2      0.678  5.11
map bank       top    8      0.048  1.45
bin bank       top    8      0.080  2.41
result         top    2      0.548  4.13
=============  =====  =====  =====  ====================

The tile's memory clock pins then draw 5.96 mW, which is 5.35 mW less, and
the spine's 7.99 mW, which is 59.9 mW less. The tile must lose
40.27 - 32.2 = 8.07 mW, so about 2.7 mW must come from the slot and
read-data gates. The shadow, query and hold groups of a slot load in only a
few cycles of each pass. The top must lose 314.4 - 251.5 = 62.9 mW. The
memory gates of the spine and of the four tiles give
59.9 + 4 x 5.35 = 81.3 mW, more than the top needs before the power of the
gates and their enables is taken off (estimate).

The memories' share rests on their typical-only Liberty views and on the
fixed allowance, so it is an estimate, and so is every power figure that
includes it. The figures of release 1.1 come from its own sign-off runs on
the same workloads: 31.74 mW in the tile (R30) and 214.5 mW in the top
(R31), of which the spine's memories draw 10.4 mW of Liberty power.
