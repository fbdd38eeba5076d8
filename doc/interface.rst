.. ==========================================================================
.. interface.rst : ports and registers as seen from outside
.. ==========================================================================

==================================
Shenyangite-ANN engine interface
==================================

.. sectnum::

Engine ports
============

The engine ``ann_engine`` is reached through an input stream, an output stream
and a register port. The streams run on ``clk`` and the register port on
``reg_clk``. Widths and bit fields are those of the specification, sections
Ports and Data formats. What each port shows is given in the following table,
where "in reset" means while the reset of the port's own clock is in effect.

==================  ==========  ===================  ============================================
port                clock       in reset             seen at the port
==================  ==========  ===================  ============================================
clk                                                  core clock
rst_n               none                             core reset, asynchronous input
reg_clk                                              register port clock
reg_rst_n           none                             register port reset, asynchronous input
s_axis_tvalid       clk         ignored              a beat is offered
s_axis_tready       clk         low                  the offered beat is taken (section Input
                                                     stream)
s_axis_tdata        clk         ignored              two queries, four tree lanes or two points
s_axis_tuser        clk         ignored              first beat of a packet
s_axis_tlast        clk         ignored              last beat of a packet
s_axis_tdest        clk         ignored              packet kind
m_axis_tvalid       clk         low                  a result beat is offered
m_axis_tready       clk         ignored              the offered beat is taken
m_axis_tdata        clk         no meaning           one result word
m_axis_tuser        clk         no meaning           first beat of a batch
m_axis_tlast        clk         no meaning           last beat of a batch
reg_req             reg_clk     ignored              an access is requested
reg_write           reg_clk     ignored              write when high, read when low
reg_addr            reg_clk     ignored              register address
reg_wdata           reg_clk     ignored              write data
reg_ack             reg_clk     low                  the access is complete
reg_rdata           reg_clk     no meaning           read data, valid with ``reg_ack``
scan_en             none                             low in function
test_mode           none                             low in function
scan_in             clk and     ignored in function  chain inputs
                    reg_clk
scan_out            clk and     no meaning in        chain outputs
                    reg_clk     function
==================  ==========  ===================  ============================================

Outputs described as having no meaning may hold any value, and a testbench
must not check them.

Input stream
============

Transfer rules
--------------

The input stream is an AXI4-Stream with the signals of section Engine ports.
TKEEP, TSTRB, TID and TWAKEUP are absent, so every byte of a beat is a data
byte. The rules that apply are listed in the following table.

=====================================================  ===================
rule                                                   kept by
=====================================================  ===================
a beat is taken at a rising edge of ``clk`` with       both
TVALID and TREADY high
TVALID, once high, stays high with TDATA, TUSER,       the source
TLAST and TDEST stable until the beat is taken
TREADY can be high or low with or without TVALID,      the engine
and can fall without a beat being taken
TREADY can depend on the TDEST of the offered beat     the engine
=====================================================  ===================

Packet layout, beat counts and the drop rules are in the specification,
section Input stream.

Back-pressure
-------------

``s_axis_tready`` is low in the cases of the following table. No beat is
taken and none is lost while it is low.

================================================  ==========  =========================================
case                                              beats held  held until
================================================  ==========  =========================================
core reset in effect                              all         the reset ends
result memory initialization after a core reset   all         ``STATUS`` shows the result memory ready
a map packet while any batch is binned or         TDEST 1     no batch is binned or searched
searched
a query batch while a map packet is written       TDEST 0     the map packet is written
the walker stalled on a full bin store            TDEST 0     a round frees chunks (section Binning)
bins held because a result half is not drained    TDEST 0     the drain frees the half
================================================  ==========  =========================================

Beats that are taken and then dropped are counted in ``DROPPED``. They are the
beats before the first one with TUSER set after a core reset, the beats of a
packet past its longest length, and the beats of a reserved TDEST.

Output stream
=============

The output stream follows the transfer rules of section Transfer rules with the
roles exchanged. ``m_axis_tvalid``, once high, stays high with stable data until
the beat is taken, and ``m_axis_tready`` can be held low for any number of
cycles. A batch gives one beat for each of its queries, in query order, with
TUSER on the first beat and TLAST on the last. Batches leave in the order in
which their first beats arrived. The result word is specified in section Result
of a query.

Register port
=============

Access cycle
------------

An access takes the steps in the following table, all at rising edges of
``reg_clk``.

====  ========================================================================
step  seen at the port
====  ========================================================================
1     the SoC raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
      ``reg_wdata``, and holds all four stable
2     the engine raises ``reg_ack`` for exactly one cycle, with ``reg_rdata``
      valid when the access is a read
3     the access is complete at the edge at which ``reg_ack`` is high
4     in the next cycle ``reg_req`` high starts a new access, and low leaves
      the port idle
====  ========================================================================

The number of cycles from step 1 to step 2 is not fixed, because the access
crosses to ``clk`` and back. During a core reset it has no bound (section Where
requests meet). ``reg_rdata`` holds its value from one read to the next.

Registers
---------

The addresses and fields are those of the specification, section Register
port. When each register changes is given in the following table. A read
returns the value at one ``clk`` cycle between steps 1 and 2, and which cycle
is not specified.

===========  ================  ==========================================================
register     after core reset  changes
===========  ================  ==========================================================
ID           constant          never (bits 7:0 are the revision, 0x01 in release 1.2 and after)
STATUS       all bits clear    with the engine's state, result memory ready set when the
                               initialization ends
CONFIG       constant          never
SCRATCH      zero              on a write
CLEAR        reads zero        a write with bit 0 set clears the six counters
BATCHES_IN   zero              plus one for each query batch whose first beat is taken
BATCHES_OUT  zero              plus one when the last beat of a batch is taken
QUERIES_IN   zero              plus one for each query taken
JOBS         zero              plus one for each job taken by a tile
ROUNDS       zero              plus one for each round started on a full bin store
DROPPED      zero              plus one for each input beat taken and dropped
NODE[n]      zero              when a map packet's tree beats are taken
===========  ================  ==========================================================

The revision in ID bits 7:0 is set in metal. Each bit is the output of one of
two tie cells that stand side by side (specification, section Register port),
so a metal-only revision of the engine changes the field by moving one
connection a bit, and software can tell such revisions apart by reading ID.
The upper 24 bits stay 0x414E_4E.

Tile ports
==========

The tile ``ann_tile`` is tested on its own by the tile testbench, so its links
are specified here as ports. Every link follows the transfer rules of section
Transfer rules, with valid and ready in place of TVALID and TREADY. Widths and
fields are those of the specification, section Tile ports. Each link is listed
in the following table.

=======  =============  ============================================================
link     direction      order and count
=======  =============  ============================================================
job      spine to tile  one job (leaf, count) at a time, taken when the tile can
                        queue it
query    spine to tile  exactly ``job_count`` entries for each job, after the job,
                        in job order, ready possibly low until the job is taken
fetch    tile to spine  one request for each taken job that has a free leaf buffer
leaf     spine to tile  every point of the leaf for each request, in point order,
                        requests served in the order taken
result   tile to spine  exactly one result for each query entry, in any order
=======  =============  ============================================================

Without contention on its map bank, a tile's first point arrives within the
latency of section Leaf fetch. Later points can come with gaps when other
tiles use the same bank. While ``rst_n`` is in effect the valid and ready of
every link are low.

Where requests meet
===================

Wherever two requests can meet on one address or resource, the outcome seen at
the ports is given in the following table, with the section of the
specification that holds the rule. "Order free" means that a testbench must
accept every order.

=========================================  ===========================================================  ========================
case                                       seen at the ports                                            rule
=========================================  ===========================================================  ========================
several tiles request one map bank         each tile gets all points of its leaf in point order, the    Leaf fetch
                                           words granted in arrival order, ties in tile order, one
                                           word a grant
two results for one query                  the nearer result, the lower point ID on equal distance,     Distance, Merge and
                                           whatever order the results came in                           drain
merge and drain on one result macro        every result is sent, none lost, interleaving order free     Merge and drain
a batch merges into a half not yet         the batch's jobs wait until the half is drained, so batch    Scheduling
drained (batch k + 2 behind batch k)       k + 2 never corrupts batch k
a map packet behind a batch in flight      the map packet is held off, and the batch is searched in     Input stream
                                           the old map
a query batch behind a map packet          the batch is held off until the map is written, and is       Input stream
                                           searched in the new map
a full bin store                           the binned part is searched as a round (``ROUNDS`` counts    Binning
                                           it), and the results are those of one search
a register access and a core reset         ``reg_ack`` is withheld during the reset, and the access     Resets
                                           completes exactly once after it. A write taken just
                                           before the reset takes effect after it. A read returns
                                           a value from after the reset.
a register access and a register port      the access is dropped without ``reg_ack``, and whether a     Resets
reset                                      write takes effect is not specified
a batch queued behind a core reset         the map-valid flag is found clear, and every result of       Map-valid flag
                                           the batch has found clear
a ``CLEAR`` write and a counter event in   the event is counted or lost, order free                     Register port
one cycle
a ``NODE[n]`` read during a map packet     the old or the new node, order free                          Register port
=========================================  ===========================================================  ========================

Resets at the ports
===================

What the ports show around each reset is given in the following table. The
minimum lengths are in the specification, section Resets, and the
synchronizer latencies in section Reset lengths.

=========================  ======================================================================
event                      seen at the ports
=========================  ======================================================================
``rst_n`` asserted         after the synchronizer latency ``s_axis_tready`` and ``m_axis_tvalid``
                           fall at one ``clk`` edge, and the tile's side of every tile link
                           (its valid and ready) four ``clk`` edges later. A packet being
                           taken is lost, and an output batch being sent ends without TLAST.
``rst_n`` released         ``s_axis_tready`` stays low until the result memory is initialized.
                           Beats are then taken, and dropped up to the first one with TUSER
                           set. The next output beat is the first beat of a batch.
access at the first        taken, and acknowledged once the ``reg_clk`` side has seen the
cycle after ``rst_n``      release
``reg_rst_n`` asserted     ``reg_ack`` is low. The streams carry on.
``reg_rst_n`` released     an access held on the port from the first cycle is taken when the
                           port leaves reset, and acknowledged once
=========================  ======================================================================
