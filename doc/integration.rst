.. ==========================================================================
.. integration.rst : what chip integration needs from the engine
.. ==========================================================================

=========================================
Shenyangite-ANN engine integration notes
=========================================

.. sectnum::

Block
=====

The engine ``ann_engine`` is a hard block of about 375 x 430 um, with four
instances of the hardened tile ``ann_tile`` inside it. It has one supply and
one ground, two clocks and two resets. Both streams and the register port are
on its south edge, and the scan and test ports on its north edge. Its
function, floorplan and derived sizes are given in the Shenyangite-ANN engine
specification, and what is seen at its ports in the Shenyangite-ANN engine
interface.

Clocks
======

The clocks are listed in the following table. Periods in both modes are those
of the specification, section Clocks and modes.

=========  ===================================  ============================================
clock      source                               relation
=========  ===================================  ============================================
clk        SoC core clock                       streams and all logic but the register port
reg_clk    SoC control fabric                   asynchronous to ``clk``, register port only
=========  ===================================  ============================================

Both clocks run at the scan shift rate in the mode ``shift``. Every crossing
between the clocks is inside the register port, through its synchronizers.
The port budgets of section Port budgets count from the mean clock arrival at
the engine's port registers. The engine's clock insertion delay will be given
here from the first routed run of the top.

Resets
======

The resets are listed in the following table. Their minimum lengths are those
of the specification, section Resets.

=========  ===================  ===========================================================
reset      source               behaviour
=========  ===================  ===========================================================
rst_n      SoC reset of the     active low, can be asserted and released at any time,
           core clock domain    synchronized on assertion and release inside the engine
reg_rst_n  SoC control fabric   active low, can be asserted and released at any time,
                                synchronized on assertion and release inside the engine
=========  ===================  ===========================================================

No logic of the engine is reset asynchronously, so neither reset has a path to
a port that bypasses a clock edge. After a core reset the engine initializes
its result memory and takes no beat until ``STATUS`` shows the result memory
ready. Software must then send a map packet before the first query batch,
because a batch taken without a valid map returns every result with found
clear.

Port budgets
============

The budgets of the ports are listed in the following table. Each counts from
the mean clock arrival at the engine's port registers, and the minimum input
and output delays are zero.

===========================  =====  ============  ===============  ================
ports                        mode   clock         input delay max  output delay max
===========================  =====  ============  ===============  ================
``s_axis_*``, ``m_axis_*``   func   clk           300 ps           300 ps
``reg_*``                    func   reg_clk       2.5 ns           2.5 ns
every timed port             shift  clk, reg_clk  3.0 ns           3.0 ns
===========================  =====  ============  ===============  ================

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.
``rst_n`` and ``reg_rst_n`` are asynchronous inputs and have no budget.
``scan_en`` and ``test_mode`` are constant in each mode.

Pin placement
=============

The streams and the register port are placed on the south edge in the NoC
bridge's pin order, which the top's pin script (flow/engine/pins.tcl) writes.
The first layout places them as in the following table, on M5 at a pitch of
0.144 um, each bus from bit 0 upwards. The order is frozen with the outline,
which has not happened yet.

=====  =====================================================  ====================
order  pins                                                   x from the west (um)
=====  =====================================================  ====================
1      ``clk``, ``rst_n``                                     from 154.24
2      ``s_axis_*`` (133 pins)
3      ``m_axis_*`` (68 pins)
4      ``reg_*`` request, address, data, acknowledge (77)
5      ``reg_clk``, ``reg_rst_n``                             to 194.84
=====  =====================================================  ====================

The scan and test ports are placed on the north edge at a pitch of
0.288 um.

Power
=====

The top's power grid is on M8 and M9 and reaches each tile's M6 power pins.
The chip's grid is planned to connect to the engine's supply and ground on
M9. The static
IR drop limit of 3% a rail covers the engine from its own M9 pins, shared
between the top and the tiles as in the specification, section IR drop. The
chip's drop to those pins must be budgeted apart from it.

Hand-off views
==============

The views that the engine hands to chip integration are listed in the
following table. The tile's views are built by ``make tile``. The top's are
planned and do not exist yet, because the top is not routed.

=========  ============================================================  =========
view       contents                                                      built by
=========  ============================================================  =========
GDS        the tile, and the top merged with the tile                    tile only
LEF        abstracts of the tile and the top                             tile only
Liberty    timing models of the tile and the top at SS and FF            tile only
netlist    final Verilog of the tile and the top                         tile only
SPEF       parasitics of each level at each corner                       planned
SDC        constraints of the top in the modes ``func`` and ``shift``    planned
=========  ============================================================  =========

The memories have typical timing views only, so every timing figure of the
Liberty models rests on derated typical views and is an estimate. The final
budget table of the tile ports, with the flat-measured delay of every instance,
is handed over with the views.

Scan
====

The engine has 20 scan chains, which are listed in the following table. Chains
never mix clocks, so no lockup latch is needed.

=================  ===========  ===========================================
scan_in, scan_out  chains       contents
=================  ===========  ===========================================
bits 15:0          16           tile chains, tile t chain c at bit 4t + c
bits 19:16         4            spine chains
=================  ===========  ===========================================

Chains shift at 100 MHz in the mode ``shift``, with ``scan_en`` and
``test_mode`` both held high. Clock gates take their test enable from
``scan_en``. The chains are stitched in the layout flow, so the chain lengths
are known only from its first run. A scan shift simulation through every chain
of the final netlist is planned.
