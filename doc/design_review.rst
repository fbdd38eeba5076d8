.. ==========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ==========================================================================

======================================
Shenyangite-ANN engine design review
======================================

.. sectnum::

Findings
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, clocks and power, and the design's own hazards. A
second review worked the fixed plan again. The findings, and how the
specification now settles each one, are listed in the following table. Rows
R1 to R10 come from the first review, R11 to R15 from the second, and R16 to
R19 were found while deriving the sizes of the specification and in the first
RTL and layout runs. R20 to R24 come from a review of the change to the result
memory's access plan that R16 called for, worked against the requirements and
the specification of section Merge and drain only. R25 to R31 come from a
review of the clock gates of release 1.1, worked against the requirements,
the specification and the change only, and they name layout and sign-off
runs of runs/runs.rst. R32 to R42 come from a review of release 1.2 (spare
cells, the revision field and the memories' clock arrivals), worked against
the requirements, the specification and the change only, before any layout
of it was run.

Engine runs are those of the engine testbench (tb/ann_engine_tb.sv), tile
runs those of the tile testbench (tb/ann_tile_tb.sv). A status of passed
names runs of the benches at commit 5cbc243 that passed, planned means that
the test or run does not exist yet, and open means that no fix and no test
are decided. Rows R20 to R24 name runs of the engine testbench at commit
c16aee1.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 18 5

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A leaf load without contention took 8 edges, because the register at
       each macro output was missing from the 7-edge table. The worst route,
       map bank 0 to tile 3's port, is about 450 um, not 300 um.
     - high
     - The 4:1 point select moved between the mid-channel tile word register
       and the link strip register, giving the edges of section Leaf fetch.
     - leaf-fetch testbench (tb/leaf_fetch_tb.sv) and the RTL assertion of
       the first-point latency, placed and flat timing of each hop at SS
     - bench passed, flat timing passed (run R14)
   * - R2
     - Back-to-back batches of 2,048 queries with full bins left the tiles idle
       while the next batch was binned, because chunks were freed only after a
       whole search. The rate fell to about 0.34 pairs a cycle, and a rate
       measured from the last query beat hid it.
     - high
     - Chunks return to a free list when read, the bin store keeps tables for
       two batches, and the batch parity travels in the entry and the result.
       The rate is measured in steady state.
     - engine run workload (``throughput_ratio`` at least 1)
     - passed
   * - R3
     - After power-up or a core reset in mid-batch the result memory held old
       entries, which have no valid bit, so the first merge kept a stale
       nearer distance and reported it as found.
     - high
     - The result memory is written with the empty value after every core
       reset, before a query batch is accepted.
     - engine runs core_reset (from a random start state) and random
     - passed
   * - R4
     - With every query in one leaf, a chunk lay in one single-port bank, so
       16 entries took 24 bank cycles, 0.67 queries a cycle against the 2
       that the stream delivers.
     - medium
     - Word w of chunk c is placed in bank (c + w) mod 8.
     - engine run hot_leaf
     - passed
   * - R5
     - Split planes written on the register port while a batch was walked, or
       a map packet taken before the scheduler started, had queries binned by
       one tree searched in another map.
     - medium
     - Planes and margin travel at the head of the map packet, and a map
       packet is held off while any batch is binned or searched.
     - engine run map_behind_batch
     - passed
   * - R6
     - A register read in flight when the core reset fell alone gave torn read
       data, or ran twice and put every later acknowledge one access off.
     - high
     - The ``reg_clk`` side owns the access and its read data, sees the core
       reset through its own synchronizer, withholds the acknowledge and
       completes the access exactly once after the reset.
     - engine runs core_reset (reset in each phase of an access) and reg_port
       (register port reset alone)
     - passed
   * - R7
     - With ``m_axis_tready`` low during the drain of batch k while batches
       k + 1 and k + 2 were searched, batch k + 2 merged into the undrained
       half of batch k and corrupted both.
     - high
     - Each result half has a drained flag, and no batch merges into a half
       before it is drained, so back-pressure stalls the engine.
     - engine run backpressure
     - passed
   * - R8
     - A core reset in mid-packet let a synchronously reset
       ``s_axis_tready`` take a beat at the reset edge, the rest of the packet
       was taken as a new packet, and an output packet cut by the reset had no
       TLAST.
     - medium
     - Stream handshakes are low from reset assertion, TUSER marks first beats
       on both streams, and after a core reset the input drops beats until a
       marked one.
     - engine run core_reset
     - passed
   * - R9
     - A 12-bit square and its carry-propagate add in one stage took about
       625 ps of LVT logic, which with flop and margins exceeds 740.7 ps and
       closes only with SLVT beyond 25%.
     - medium
     - The distance takes five pipeline stages, with partial products reduced
       to carry-save form in one and the three squares added by one adder in
       the next.
     - tile run workload (``pass_cycles``), placed timing of the tile at SS,
       the SLVT share script
     - placed, SLVT 0%
   * - R10
     - A link strip to tile register hop has about 45 ps of hold margin at
       FF, so the 120 ps of skew allowed across levels could break hold in any
       instance, and a single 444 ps budget gave the tile's own run no hold to
       fix.
     - medium
     - Tile budgets carry minimum delays, and each tile pads its own ports.
       The tile is rebudgeted once from the flat run.
     - flat timing of all four instances at SS and FF with extracted
       parasitics, budget table for each port group and instance
     - passed: +9.2 ps hold at FF flat, every group at least +6.2 ps
       outside, final minimum budget -10 ps (run R14, doc/budget_table.rst)
   * - R11
     - One parity bit cannot tell batch n from batch n + 2. With 256 queries of
       batch n in one leaf and one query in each of batches n + 1 and n + 2,
       batch n + 2 could merge into the half of batch n before it was
       drained.
     - high
     - No job of batch k is issued until its result half is drained of batch
       k - 2.
     - engine run parity_n2
     - passed
   * - R12
     - The top's IR check could leave out the current of the tiles.
     - medium
     - No change. In the top's IR run the sign-off command loads a hardened
       block with the power of its own run, so each tile counts with its full
       power.
     - IR-drop run of the sign-off command at the top, which confirms the
       load
     - passed: 1.01% on VDD and 1.08% on VSS against 2.0%, each tile with
       40.28 mW (run R18)
   * - R13
     - An asynchronous reset assertion could change the stream handshakes
       inside the adjacent bridge's setup window.
     - medium
     - Both resets are synchronized on assertion as well as release, and the
       port handshakes fall at a clock edge together with the logic behind
       them. The latency is part of the minimum reset length.
     - engine run core_reset, the SDC (no asynchronous path to a port)
     - passed
   * - R14
     - Batches queued behind a core reset were searched with the reset values
       of the split planes.
     - high
     - The map-valid flag marks such a batch, and its results have found
       clear.
     - engine run core_reset
     - passed
   * - R15
     - When the query index parity follows the leaf, all tiles merge into one
       result macro at a time, and the drain fell to 0.333 pairs a cycle
       (section Result-memory bandwidth).
     - medium
     - The single bit (query entry bit 60, result link bit 51) marks a query
       without a sibling copy, whose result is written without a read.
     - engine run merge_single
     - passed
   * - R16
     - With every query copied to its sibling and the parity following the
       leaf, the result macros bound the engine at exactly 0.400 pairs a cycle,
       with no margin (section Result-memory bandwidth).
     - low
     - The drain writes its entries back in idle cycles (R21), the merge
       leaves holes for a waiting drain read (R20), and binning no longer
       waits for a free chunk that it does not need (R22). The bound becomes
       0.444 pairs a cycle (section Result-memory bandwidth).
     - engine run merge_single (``copy_pairs_per_kcycle``)
     - passed: 430.1 against 400, from 357.9
   * - R17
     - The rule that ``s_axis_tready`` is low while TDEST is 1 needs a path
       from the ``s_axis_tdest`` port to the ``s_axis_tready`` port, which has
       740.7 - 300 - 300 - 20 = 120.7 ps. A registered ready instead takes the
       beats that the input registers can hold before it falls.
     - medium
     - The specification now states the rule at the port. Up to two beats of
       a held map packet enter the input buffer, wait there and are not
       written until the batches in flight are searched.
     - engine run map_behind_batch
     - fixed
   * - R18
     - The first tile port budget (maximum 444 ps, minimum -75 ps on inputs
       and -120 ps on outputs) cannot be closed inside the tile. A cell is
       about 2.6 times slower at SS than at FF, so the hold padding needed at
       FF breaks setup at SS. The routed tile missed hold by 74 ps at FF on
       271 port endpoints with setup met, and met hold only by missing setup
       on 340 port paths by up to 131 ps.
     - high
     - The minimum delays become -40 ps on inputs and outputs, and the top
       pads the rest of the hold on its own side, where its 444 ps leave
       room. The flat run of all four instances sets the final budget.
     - sign-off slack and electrical groups of the tile, flat timing of the
       four instances at FF
     - fixed: flat hold +9.2 ps at FF, final minimum budget -10 ps, tile
       sign-off passes with it (runs R14, R17)
   * - R19
     - Binning falls to two thirds of an entry a cycle when every write of a
       sequence falls on one bin bank, because a merged word needs three
       accesses of one single-port bank.
     - low
     - None. Chunks spread a leaf over every bank, so only a contrived order
       of leaves reaches this case, and binning still outruns the search.
     - engine runs hot_leaf and random measure the ordinary cases only
     - open
   * - R20
     - The merge owned a macro whenever it asked for it. A stream of
       read-modify-writes picked every other cycle fills the loaded macro, so
       with every query copied and the parity following the leaf the drain of
       batch k got no cycle during either half of the search of batch k + 1.
       The search took 8,192 cycles and the drain 2,048 after it, 10,240
       cycles for 4,096 pairs, exactly 0.400 pairs a cycle (engine run
       merge_single with R21 and R22 alone, 400.0).
     - medium
     - A drain read that waits on a macro held by the merge is registered as
       a hold. The merge then leaves out its pick for that macro once, in a
       cycle in which the pick could have read, at most once in four cycles.
       The read slot two cycles later and the write slot three cycles after
       that both serve drain reads, so each drain read on the loaded macro
       costs it one access.
     - engine run merge_single (``copy_pairs_per_kcycle``), assertions
       ``hole_kept_0`` and ``hole_kept_1``, which fail when the hole ignores
       a write in flight
     - passed: 430.1
   * - R21
     - The drain wrote the empty value back before it read its macro again,
       so each drained entry cost two accesses of its macro in the half in
       which the merge loaded it. With every query copied each half needed
       4,096 merge and 1,024 drain accesses of one macro, 5,120 cycles for
       2,048 pairs, no faster than 0.400.
     - medium
     - The drain reads in query order and writes back later, in address
       order on each macro, in cycles that neither the merge nor a drain read
       uses. The half is marked drained when both macros have caught up. The
       loaded macro then serves only the reads, 9,216 cycles for 4,096 pairs.
     - engine runs merge_single (``merge_pairs_per_kcycle`` 482.4 to 500.0),
       backpressure and parity_n2, assertion ``clear_behind_read``, which
       fails when a write-back may pass its read
     - passed
   * - R22
     - Binning waited for a free chunk even for an entry that fitted in its
       leaf's tail chunk. A batch of exactly 256 chunks (2,048 queries, every
       one copied) took the last free chunk before its last entries were
       binned and started a round. The round held off binning of the next
       batch while its jobs were issued, and the tiles stood idle for about
       1,800 cycles at the next batch boundary.
     - medium
     - An entry that fits in its tail chunk is binned without a free chunk,
       and a round is asked for only when the waiting entry opens a chunk.
     - engine runs merge_single (no round for two such batches, 357.9 to
       400.0 with R21 alone) and full_store (a round for more than 256
       chunks)
     - passed
   * - R23
     - Holes serve drain reads only. The write-backs of the loaded macro
       wait until its half of the search ends, so the drained half is freed
       up to one half of a search later than its reads end.
     - low
     - None. The next batch of that parity claims the half only after every
       job of the batch between is issued, by which time the other macro is
       loaded. A stream of five copied batches, run outside the testbench,
       gave 430.1 pairs a thousand cycles with holes for write-backs and
       without.
     - engine run merge_single
     - open
   * - R24
     - The hole adds a term to the merge's pick, the drain's write-back
       enable now also waits on a drain read of the same cycle, and binning
       accepts an entry on one more term. All inputs of these terms are
       flops, but the merge's pick and the macro enables are the paths that
       missed setup by 12.1 ps in the top's second sign-off run.
     - medium
     - The change adds 28 flops (write-back pointers and backlogs, holds and
       hole timers) and no wide select. The top was closed again with it.
       Placement missed by 12.0 ps on the tree walker to bin store path and
       on the merge's grant to its turn register, and the clock tree stage
       repaired both.
     - layout of the top, run R21 (+19.3 ps of setup at SS on OpenRCX
       parasitics); whole sign-off run R22 (+21.1 ps at SS, +9.3 ps of hold
       at FF); rebuilt with the edge rows cut, whole sign-off run R24
       (+17.2 ps at SS, +9.9 ps of hold at FF, SIGNOFF PASS)
     - passed
   * - R25
     - The data gate of a slot could miss the load of its last distance
       register: if the enable lacked that register's valid bit, a stream
       that ends with idle cycles would leave the last point uncompared.
     - high
     - None needed. The slot has four registers after the point register
       (magnitude, squares, sums, distance), and the enable ORs the valid
       bit ahead of each of the five loads. The fifth valid bit loads only
       the best register, which has a gate of its own.
     - tile and engine runs on the RTL and on both netlists (sign-off
       bench and gate-level checks), equivalence of both levels, and the
       mutants drawn in the gates' enables, which proofs showed change no
       output
     - passed (R30, R31)
   * - R26
     - The delay below the gates adds latency. Either the tree leaves the
       gated registers late, or it delays every free register, the tile's
       port registers too, which moves the tile's insertion delay that the
       top is balanced to.
     - high
     - The tile's tree balances the gated branches with the rest, so its
       insertion delay at SS rose from 149.9 to 192.8 ps (R20) to the
       figures of R29. The top is balanced to the tile's new views, and
       the flat run and the budget table were made again.
     - flat run of the four instances at SS and FF in both modes, budget
       table
     - passed (R29)
   * - R27
     - The reason given for leaving ``test_mode`` unread said that a gate
       whose test enable is held at 1 passes no clock in static timing,
       which would leave every gated register untimed in shift.
     - medium
     - Shift holds only ``test_mode`` and leaves ``scan_en`` free, so no
       gate's test enable is held. The reason now given is that capture
       must exercise the enables.
     - sign-off timing in shift (constrained and slack checks), scan shift
       through every chain of both levels
     - passed (R28 to R31)
   * - R28
     - The slot array streams points in 6,144 of the tile workload's 6,797
       cycles, so the data and best gates are open in about 90% of the
       cycles and save little.
     - medium
     - Measured rather than assumed: the tile fell from 40.27 to 31.13 mW,
       mostly in the memories and the holding words. The data and best
       gates stay, because they stop 385 flops of each slot whenever the
       array is idle, and no run was made without them.
     - tile power in sign-off (R26, R27)
     - passed
   * - R29
     - The memories' gates take the raw chip enable, which can be deeper
       than the enable rule allows, and is checked at the gate's clock pin,
       earlier than the macro's own pin by the gate's delay. Map bank 0 is
       on the leaf-load path.
     - medium
     - The specification states the exception, because a registered
       superset would clock the macro in cycles that do not access it. The
       gating checks are timed with every other check.
     - sign-off slack at both levels, gating checks included, at SS and FF
       in both modes
     - passed (R30, R31)
   * - R30
     - The plan's memory saving counted each macro's 0.13 mW of leakage as
       clock power.
     - low
     - None. The goals are judged on the sign-off command's power figure,
       not on the plan's sum.
     - sign-off power at both levels
     - passed (R30, R31)
   * - R31
     - A gate of low drive on a memory's clock pin could break the clock
       slew limit, and power could be charged at the full clock rate if the
       gated clock pins had no activity of their own.
     - medium
     - Each memory's gate stands beside its clock pin. The sign-off power
       takes activity at every clock pin from the gate-level workload, so
       stopped clocks count.
     - sign-off clock and power checks at both levels
     - passed (R30, R31)
   * - R32
     - The cover of 20 um was measured only in the spares stage, ahead of
       the clock tree. Clock buffers, repair and hold buffers and the
       tile's hold cells are placed later, and a lattice point dropped
       for want of logic (a link strip between two port groups) could
       leave such a buffer 30 um or more from any cluster.
     - high
     - The project's own check reads each level's final DEF and fails on
       any cell without a complete cluster within 20 um (make
       spare-cover, in make signoff and CI). The stage keeps 4 um in hand
       by covering every cell within 16 um. The top's clock-tree stage,
       after its repair, gives every cell then beyond 16 um a cluster of
       its own and stops on any cell beyond 20 um.
     - spare-cover at both levels; spare-cover-bad with one region's
       spares cut away must fail; the clock-tree stage's own stop
     - passed (R36, R43); failed in R41 on a wire buffer of the top's
       tree-stage repair in the channel between tiles 0 and 1, 27.43 um
       from any cluster, before the clock-tree stage topped up the
       cover
   * - R33
     - The flat run counts every register clock pin against those on a
       rising clk or reg_clk edge. The spare flops have their clock tied
       low, so about 2 flops a cluster would stop the run.
     - high
     - The flat run leaves out flops named as spare flops, and reports
       their number.
     - flat run in both modes at SS and FF
     - passed (R36)
   * - R34
     - The revision pairs could be taken apart before the spares stage:
       constant folding in synthesis, or repair merging tie cells of one
       value. The first layout of the change merged five tie-low cells of
       the pairs in placement.
     - medium
     - The pair's cells carry dont_touch in the RTL, and the layout marks
       them and the bit's net dont_touch from the floorplan on. The
       spares stage stops unless it finds eight pairs, one cell of each
       with loads, reading the release's field. The own check reads the
       field and the abutment on the final DEF.
     - spares stage of the top; spare-cover at the top;
       spare-cover-bad with one pair's cell moved must fail
     - passed (R33, R36)
   * - R35
     - Moving a memory's gate onto a later leaf costs its read paths setup
       slack and its address and data pins hold slack, and the stage
       decides at SS only, against one register of one leaf.
     - medium
     - The stage compares each memory with the earliest leaf that clocks
       registers, and moves only a memory more than 20 ps ahead of it.
       Repair runs after the move. The flat run judges the skew with every
       memory counted, and slack, at SS and FF in both modes.
     - flat run; sign-off slack at both levels
     - passed (R36, R37)
   * - R36
     - A cluster could stand against a macro's halo, and the floorplan
       check reads the placed DEF, which has no spares yet.
     - medium
     - The rows are cut at the halos in the floorplan, and a cluster is
       placed only within a row segment, so none can enter a halo. Sign-off
       checks placement and macros on the final layout.
     - sign-off placement and macros checks at both levels
     - passed (R34, R37)
   * - R37
     - The spare flops are registers that the RTL lacks, with a tied clock
       and an open output, and each tie-low net has 13 loads under
       dont_touch. Equivalence, structure, clocks or the fanout limit
       could trip on them.
     - medium
     - Nothing is listed for them in the sign-off configuration. The
       checks are run on the final layouts.
     - sign-off structure, equiv, rtl, clocks, constrained and electrical
       checks at both levels; own equivalence of both levels
     - passed (R34, R36, R37, R39, R40, R42, R44); the top's clocks check
       failed in R37 on 7 register clock pins behind a bank's read gate,
       not on a spare, and passed from R39 on with the slow leaves sized up
   * - R38
     - The spare flops carried no dont_touch, on a note that the tree
       builder stops at a flop under dont_touch. Their clock pins are on a
       tie net, so the builder never reaches them, and without the mark a
       later repair could remove or resize them.
     - low
     - A trial with every spare flop under dont_touch built the tile's
       tree with the same figures, so every spare cell now carries it.
     - spare-cover counts two flops a cluster on each final DEF
     - passed (R33, R36)
   * - R39
     - The field's value is not compared anywhere, and the benches, which
       stay at their release 1.0 content, read no ID value. A change of the
       pair's selection in the RTL could pass the benches. The
       specification's first word "one layer" is not enforced: the tie
       cells' outputs are on M1, so a swap changes M1, V1 and M2 beside
       the pair.
     - low
     - The spares stage stops on a field other than the release's, the own
       check compares the field on the final DEF, and equivalence ties the
       netlist to the RTL. An own bench reads ID through the register port
       on the top's final netlist, and a copy with bit 1 moved to its
       tie-high cell must read 0x414E_4E03 and fail against the release's
       value. The specification says which layers a revision changes.
     - spares stage; spare-cover at the top; id-read and id-read-bad;
       sign-off equiv and rtl
     - passed (R36, R37, R39, R40, R43, R44); id-read is a zero-delay run,
       so the crossing's timing rests on the sign-off crossings check
   * - R40
     - The new checks (the stage's own stops, the spare cover, the memory
       count of the flat run) were not seen to fail.
     - low
     - spare-cover-bad cuts spares and moves a pair's cell. The flat run
       with the memories counted was run on the layout of release 1.1 and
       failed on its skew of 188.1 ps. The stage's stops were met in the
       first layouts (merged pairs, clusters with no room in the channels
       between macros).
     - spare-cover-bad; flat run on the layout of R32
     - passed (R33, R36)
   * - R41
     - The specification named sections and figures that did not exist,
       described the clusters as placed on free sites, and said that no
       memory leads the registers while the stage allows a lead of 20 ps.
     - low
     - The specification was corrected in the same change.
     - none
     - passed
   * - R42
     - The requirements put a change that is asked for as an ECO into a
       script on the frozen database. This release changes the base layers
       on purpose, so it rebuilds both levels instead.
     - low
     - None. Release 1.2 is a new base, and a later metal-only change on it
       is the ECO that the spares and the revision field prepare for.
     - none
     - accepted
