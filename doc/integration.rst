.. ==========================================================================
.. integration.rst : what chip integration needs from the engine
.. ==========================================================================

=========================================
Shenyangite-ANN engine integration notes
=========================================

.. sectnum::

Block
=====

The engine ``ann_engine`` is a hard block with four instances of the hardened
tile ``ann_tile`` inside it. It has one supply and one ground, two clocks and
two resets. Both streams and the register port are on its south edge, and the
scan and test ports on its north edge. Its function, floorplan and derived
sizes are given in the Shenyangite-ANN engine specification, and what is seen
at its ports in the Shenyangite-ANN engine interface.

Release 1.1 is commit 8d7924e. It adds clock gates at both levels (section
Clocks). Release 1.2 is commit 3a9b111. It adds spare cells and a revision
field in metal at both levels, and counts the memories' clock pins in the
core skew (section Spare cells and metal revisions). Both levels gave
SIGNOFF PASS on their whole runs (R34, R39) and on the release runs of R40.

After release 1.2 the spine's ``BATCHES_IN``, ``QUERIES_IN`` and
``DROPPED`` count each beat at the edge at which the port takes it, and
STATUS bit 5 stays set until the last result beat of a batch is taken
(interface, section Registers). The tile is unchanged, and the top was laid
out again from the mended RTL. At this commit both levels give SIGNOFF PASS
on their whole runs (R42 tile, R44 top) and on the release-flag runs of
R45. ID still reads 0x414E_4E01, so
software cannot tell this design from release 1.2 by reading ID. The views
described here come from the layouts of R42 and R43, and the figures of
earlier releases are named with their runs where they are kept for
comparison.

Unless a run is named, a figure in these notes comes from the views run of
R43, which is ``make views`` on those two layouts (section Hand-off views).

Outline and pins
================

The outlines and the south edge's pin order are frozen with the RTL. Both are
given in the following table, with the layers that each level uses.

==========  ======================  ==================  =====================
level       outline (um)            signal layers       pins
==========  ======================  ==================  =====================
ann_engine  349.164 x 424.440       M1 to M7            M5, south and north
ann_tile    72.036 x 184.680        M1 to M6            M4, spine edge
==========  ======================  ==================  =====================

The south edge carries 283 pins on M5 at a pitch of 0.144 um, west to east,
with each bus from bit 0 upwards. Their groups and the centres of the first
and last pin of each group are given in the following table.

=====  =====================================================  =====  ===========================
order  pins                                                   count  x from the west (um)
=====  =====================================================  =====  ===========================
1      ``clk``, ``rst_n``                                     2      154.236 to 154.380
2      ``s_axis_tvalid``, ``s_axis_tready``,                  134    154.524 to 173.676
       ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tdest``
3      ``m_axis_tvalid``, ``m_axis_tready``,                  68     173.820 to 183.468
       ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
4      ``reg_req``, ``reg_write``, ``reg_addr``,              77     183.612 to 194.556
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
5      ``reg_clk``, ``reg_rst_n``                             2      194.700 to 194.844
=====  =====================================================  =====  ===========================

The north edge carries the 42 scan and test pins on M5 at a pitch of
0.288 um, from ``scan_en`` at x = 168.636 um to ``scan_out[19]`` at
x = 180.444 um, in the order ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``, each bus from bit 0 upwards.

Power
=====

The engine has one supply ``VDD`` and one ground ``VSS``. Its abstract gives
both as straps on M9, 1.6 um wide across the whole height of the block, 32 of
``VDD`` and 33 of ``VSS``. Each rail's straps are 10.8 um apart, and the two
rails alternate 5.4 um apart. The chip's grid must connect to these straps
from above or on M9. The tile's supply and ground are M6 straps, which the
top's grid reaches.

The static IR drop limit of 3% a rail is shared between the levels, because
their drops add. Each level's share, counted from its own power pins at the
SS supply of 0.63 V, is given in the following table with the measured drop.
The chip's own drop to the engine's M9 straps is not part of these shares and
must be budgeted apart from them.

=====  =====  =========  ==========================  ===
level  share  drop (mV)  measured                    run
=====  =====  =========  ==========================  ===
tile   1.0%   6.3        0.54% VDD, 0.55% VSS        R42
top    2.0%   12.6       1.01% VDD, 0.90% VSS        R44
=====  =====  =========  ==========================  ===

The grid's M5 straps stop short of the pins, so the edge rows under the
south and north pin bands are cut and hold no cells (runs, record R23).

In the sustained workloads at SS, the layouts at this commit draw 214.94 mW
in the top with its four tiles (R44) and 31.79 mW in one tile (R42),
against targets of 251.5 mW and 32.2 mW. Release 1.2 drew 214.84 mW and
31.79 mW (R40), release 1.1 214.5 mW (R31) and 31.74 mW (R30), and release
1.0 314.4 mW (R24) and 40.27 mW (R20). The spare cells add
leakage only.

Every power figure and the drops of both levels are estimates. The memories' share of the
power rests on their typical-only views and on a fixed allowance of 3 mW for
each 256x256 and 2048x39 macro and 1.5 mW for every other macro, and the
drops take the memories' current from that allowance.

Clocks
======

The clocks are listed in the following table with their periods in both
modes.

=========  ===================================  ==========  ==========  ======================================
clock      source                               func        shift       relation
=========  ===================================  ==========  ==========  ======================================
clk        SoC core clock                       740.7 ps    10 ns       streams and all logic but the
                                                                        register port
reg_clk    SoC control fabric                   5 ns        10 ns       asynchronous to ``clk``, register port
                                                                        and scan chain 19 only
=========  ===================================  ==========  ==========  ======================================

Either clock may run slower than its nominal period, provided ``clk`` runs at
least four times as fast as ``reg_clk``. Every crossing between the clocks is
inside the register port, through its synchronizers. The insertion delay from
each clock port to the registers is given in the following table. The
engine's figures come from the views run of R43, for a zero slew at the port
and without OCV, and each Liberty view holds them as a table over the slew
at the port. The ``clk`` figures of the engine include the tile's own tree.
Their earliest pin is tile 2's earliest register at SS and a register of
strip 0's query slice at TT and FF, and their latest a memory clock pin
(result macro 1 at SS, bin bank 2 at TT and FF). The tile's figures, from
its ``clk`` pin, come from the final report of its flow (R34, R42), with a
``BUFx4_ASAP7_75t_R`` driving the pin, which reports SS and FF only.

=====================  ===================  ===================  ===================
clock                  SS (ps)              TT (ps)              FF (ps)
=====================  ===================  ===================  ===================
``clk``, engine        409.8 to 493.5       304.1 to 363.6       242.5 to 293.9
``reg_clk``, engine    58.0 to 63.5         43.4 to 48.0         35.1 to 39.1
``clk``, tile          201.6 to 258.2       not reported         118.4 to 152.2
=====================  ===================  ===================  ===================

The top's tree is balanced to the tile's insertion delay. From release 1.2
the core skew across both levels counts the clock pins of all 30 memories
with the registers. In the flat run of R43 these sinks of the top and the
four tiles lie within 423.1 to 496.3 ps at SS, so the core skew is 73.2 ps at
SS and 46.1 ps at FF, within the specification's 120 ps. The registers alone
lie within 423.1 to 472.1 ps at SS. The layout of release 1.2 gave 102.0 ps
and 65.9 ps (R40). In release 1.1 the registers' skew was 47.9 ps and
42.4 ps (R29), and with the memories counted it was 188.1 ps at SS (R33).

Release 1.1 gates ``clk`` ahead of every memory and of the larger data
registers at both levels, through integrated clock gates (specification,
section Clock gates): 87 gates in each tile and 40 in the spine.
``reg_clk`` has no gate. The tile's tree balances the branches below the
gates with the free ones, so its insertion delay is about 55 ps longer at SS
than in release 1.0 (R20). Each memory of the top hangs on the register tree
through its gate, and the memories' clock pins spread wider than the
registers. Every gate's enable and test enable are timed against its own
clock pin, and the worst of them keep +100.4 ps (tile) and +25.9 ps (top) of
setup at SS and +91.0 ps and +96.4 ps of hold at FF (R29).

Resets
======

Both resets are active low and can be asserted and released at any time. Each
passes a two-flop synchronizer on its own clock, which synchronizes assertion
and release, and no flip-flop of the engine has an asynchronous reset. The
minimum lengths, derived in the specification, section Reset lengths, are
given in the following table. They count edges of both clocks, so both clocks
must run while a reset is asserted. ``reg_clk`` may stop between accesses while
neither reset is asserted. Every clock gate is open while ``rst_n`` is in
effect, so the lengths hold for the registers behind the gates as well.

=========  ===================  ==================================  ===================
reset      clears               minimum length                      at nominal clocks
=========  ===================  ==================================  ===================
rst_n      every control flop   64 ``clk`` cycles and 5             47.4 ns
           on ``clk``, in the   ``reg_clk`` cycles, whichever is
           spine and the tiles  longer
reg_rst_n  the ``reg_clk``      5 ``reg_clk`` cycles and 4 ``clk``  25 ns
           side of the          cycles, whichever is longer
           register port
=========  ===================  ==================================  ===================

After ``rst_n`` is released the engine initializes its result memory for
2,048 ``clk`` cycles with ``s_axis_tready`` low. Software must then send a map
packet before the first query batch, because a batch taken without a valid
map returns every result with found clear. What the ports show around each
reset is given in the interface, section Resets at the ports.

Port budgets
============

The top's constraints set the delays outside the engine that are given in the
following table. Each counts from the mean clock arrival at the engine's port
registers. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a
4 fF load.

=============================  =====  =======  ==========  ==========  =================================
ports                          mode   clock    input max   output max  other
=============================  =====  =======  ==========  ==========  =================================
``s_axis_*``, ``m_axis_*``     func   clk      300 ps      300 ps      minimum delays 0
``reg_*``, ``reg_rst_n``       func   reg_clk  2.5 ns      2.5 ns      minimum delays 0
``rst_n``                      both                                    at most 740.7 ps from the port
                                                                       to its synchronizer, no hold
                                                                       check
``scan_in``, ``scan_out``      func                                    at most 7.0 ns inside, no hold
                                                                       check
``scan_en``, ``test_mode``     func                                    held at 0
``s_axis_*``, ``m_axis_*``     shift  clk      3.0 ns      3.0 ns      minimum delays 0
``reg_*``, ``reg_rst_n``       shift  reg_clk  3.0 ns      3.0 ns      minimum delays 0
``scan_in``, ``scan_out``      shift  clk      3.0 ns      3.0 ns      bits 18 to 0, minimum delays 0
``scan_in``, ``scan_out``      shift  reg_clk  3.0 ns      3.0 ns      bit 19, minimum delays 0
``scan_en``                    shift  clk      3.0 ns                  at most 7.0 ns to the ``reg_clk``
                                                                       chain
``test_mode``                  shift                                   held at 1
=============================  =====  =======  ==========  ==========  =================================

In the mode ``shift`` only ``test_mode`` is held, so the tree of ``scan_en``
is timed against the 10 ns test clock, with both the shift and the capture
paths.

The tile's ports are budgeted for all four instances at once. The maximum
delay outside the tile is 444 ps in func and 6.0 ns in shift. The sign-off
configuration and the budget table give a minimum of -10 ps in func and
-40 ps in shift. The tile's own constraints keep the first minimum of -40 ps
in func as well, because the tile is closed to that stricter value on purpose.
In the flat run every tile port group keeps at least 61.1 ps of margin to its
maximum and 9.8 ps to its minimum in every instance (R43). Every group is
listed in the tile port budget table. The layout constraints bound the top's
scan enable to 3 ns from its port, its share of the shift period, and its
tree also reaches the test enable of every clock gate. At the tiles' pins it
keeps at least 1,489.3 ps of the shift budget at SS in every instance (R29).

Scan
====

The engine has 20 scan chains, which are listed in the following table with
their lengths in the final layout of R43. Chains never mix clocks, so no
lockup latch is needed.

=======  ===========================  =======  ======================
chains   contents                     clock    length (flops)
=======  ===========================  =======  ======================
0 to 15  tile t chain c at 4t + c     clk      2,534, and 2,533 on c = 3
16, 17   spine                        clk      6,478 each
18       spine                        clk      6,477
19       register port                reg_clk  169
=======  ===========================  =======  ======================

The chains shift at 100 MHz in the mode ``shift``, with ``test_mode`` and
``scan_en`` both at 1. The top only passes ``test_mode`` on to the tiles,
which read it nowhere, so it has no arc in the Liberty views. The kit's scan
flop has an inverted output only, so a chain of odd length inverts the data
it shifts.

Release 1.1 adds clock gates at both levels, and ``scan_en`` is the test
enable of every one of them. With ``scan_en`` at 1 every gate is open, so
every scan flop shifts. In capture, with ``scan_en`` at 0, each gate follows
its functional enable, and a flop behind a closed gate keeps the value
shifted into it, which the test patterns must model. ``test_mode`` stays
unread. The gates' latches are not on a chain. The scan enable's tree
reaches the test enable of every gate, and it is timed there in the mode
``shift`` against the 10 ns test clock.

The scan shift simulation of the own checks (``make scan-shift-engine``)
through every chain of R43's final layout, with each tile simulated from its
own final netlist, passed in 10,314 shift cycles (``make own-checks``, R43),
with every clock gate opened by ``scan_en``. It found every scan flop of
both levels on exactly one chain (10,135 in each tile and 19,602 in the
spine). The simulation accepts either polarity at a
chain's output, so it does not check the inversion.

Spare cells and metal revisions
===============================

From release 1.2 both levels carry spare cells in their base layers, so
that a later fix can be made in the metal and via layers alone. The figures
of the own check on the final layouts of R43 are given in the following
table.

========  ========  ===========  ===========  ============  ===========
level     clusters  spare cells  area (um2)   share         worst cover
========  ========  ===========  ===========  ============  ===========
tile      46        506          63.7         0.86%         16.20 um
engine    232       2,552        321.3        1.84%         15.98 um
========  ========  ===========  ===========  ============  ===========

Each cluster holds an inverter, a buffer, NAND2, NOR2, AOI21, OAI21 and
XOR2 gates, two flip-flops and a tie-high and a tie-low cell, all RVT, with
every input on one of the two ties and every output open (specification,
section Spare cells). Every placed cell has a complete cluster within 20 um.
The spare instances are named ``spare_<n>_<role>``. A change cuts an input
from its tie and connects it in metal, and a spare flop must also be
connected to a clock net. Spare flops are on no scan chain.

The ID register's bits 7:0 are the revision field, 0x01 in release 1.2 and
in the present layout.
Each bit is driven by one of the two tie cells of ``rev_bit[b].u_pair``,
which stand side by side, so a metal revision moves the bit's connection to
the other cell and software reads the new value from ID.

Hand-off views
==============

``make views`` builds the views of both levels from their final databases into
``build/views/ann_tile`` and ``build/views/ann_engine``. They are listed in
the following table.

===============================  ==========================================================
file                             contents
===============================  ==========================================================
``LEVEL.gds``                    layout, the top's with the tile's layout merged in
``LEVEL.lef``                    abstract with pins, supply straps and obstructions
``LEVEL_SS.lib``, ``_TT``,       timing model at each corner, one corner a session, from
``_FF``                          constraints without a driving cell
``LEVEL.v``                      final Verilog netlist
``LEVEL_SS.spef``, ``_TT``,      parasitics at each corner
``_FF``
``LEVEL_func.sdc``,              each mode's constraints, written out at SS on the final
``LEVEL_shift.sdc``              parasitics
===============================  ==========================================================

Each level's SPEF comes from OpenRCX on its final DEF, the extraction that the
sign-off command runs, and its timing views are written on the same
parasitics. The kit's extraction rules hold one process corner, so the three
SPEF files of a level hold the same extraction. The top's views read the
tile's views of the same folder, so both levels must come from one build.
Either final database can be taken from a copy of a finished build, which is
then read as it stands and never rebuilt, for example:

.. code-block:: sh

   make views ENGINE_FINAL_DIR=/path/to/final TILE_FINAL_DIR=/path/to/eco VIEWS=build/views

``make check-views`` then checks the views once. It compares every Liberty
view's pins, directions and arcs with the ports of the netlist, and the clock
of each arc with the port's domain. It compares each abstract's pins with the
netlist and its size with the frozen outline, checks the top's south edge
against the specification's pin order, layer and pitch, and compares the
tile's abstract with its GDS (die area, pin names and layers). ``make
check-views-bad`` runs it on a broken copy and must see it fail. On the views
run both passed::

    check_views: 0 misses, 6 notes, PASS
    check_views failed on every break, as it must

The six notes say that ``test_mode`` has no arc in either level's view at any
corner.

Estimates
=========

The memories have typical timing and power views only. Sign-off derates their
timing by 10%, and every figure that rests on them is an estimate. That covers
the setup and hold slack of paths into and out of the memories at both
levels, and the power and IR drop figures of section Power.

No arc of the Liberty views passes through a memory. In the views run no
port of the top reached a memory without a register between, at any corner.
The same search, run once by hand on the tile, found none there either. Every
Liberty view still carries a line in its head that marks arcs through a
memory as estimates, because a later layout could add one.
