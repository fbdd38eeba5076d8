.. ==========================================================================
.. runs.rst : table of layout and sign-off runs
.. ==========================================================================

====
Runs
====

.. sectnum::

Table
=====

Each run that decided something is listed in the following table, with its
record below. Setup is worst slack at SS and hold worst slack at FF, both in
ps. Area is the cell area that synthesis reports, macros included.

=====  ==========  ========  ================  ======  ======  ======  ========  =====  ========
run    level       commit    stage reached     WNS     TNS     hold    overflow  DRC    area um2
=====  ==========  ========  ================  ======  ======  ======  ========  =====  ========
R01    ann_tile    ec258bc   synthesis         n/a     n/a     n/a     n/a       n/a    7,826.9
R02    ann_tile    21af572   placement         +8.9    0       n/a     n/a       n/a    7,826.9
R03    ann_tile    0ad8384   placement         +10.2   0       n/a     n/a       n/a    7,459.1
R04    ann_tile    ceb91c2   detailed route    +4.5    0       -75.2   0         2      7,459.1
R05    ann_tile    ceb91c2   detailed route    +0.5    0       -6.1    0         0      7,459.1
R06    ann_engine  fe41b82   placement         -100.2  -2,582  n/a     n/a       n/a    85,952.1
R07    ann_engine  fe41b82   placement         +30.5   0       n/a     n/a       n/a    85,952.1
R08    ann_engine  5cbc243   placement         -13.0   -27.8   n/a     n/a       n/a    84,766.2
=====  ==========  ========  ================  ======  ======  ======  ========  =====  ========

Slack before a built clock tree is with ideal clocks. The overflow column
counts global-route edges over their real capacity.

Records
=======

R01 Sizing parameter
--------------------

The first synthesis of the tile at 740.7 ps gave 41,953 cells and 10,933
registers at 16 slots. A trial at 12 slots gave 29,356 cells and at 8 slots
20,409. The tile estimate is 72,000 cells, and 16 is the top of the accepted
range, so ``QUERY_SLOTS`` is 16. The whole engine therefore has about 232,000
synthesized cells (four tiles of 40,456 and a top of 69,820, run R08) against
the estimate of 320,000. No logic is added to reach the estimate.

R02 and R03 Tile placement
--------------------------

R02 placed the tile at 62% on an outline of 73.9 x 189.5 um with +8.9 ps of
setup slack. Synthesis had kept 752 flops that were constant zero, 47 in each
slot's distance pipeline, behind one tie cell with 751 buffers. The RTL now
registers only the live bits of the carry-save stages. R03 has 40,456 cells
and +10.2 ps.

R04 and R05 First tile budget
-----------------------------

R04 carried the tile through the tree and routing with the plan's first
budget (maximum 444 ps, minimum -75 ps on inputs and -120 ps on outputs).
Setup closed, but 271 port endpoints missed hold at FF, the worst by 74.0 ps
in the sign-off command's slack group::

    fail hold/func/FF: -0.074 ns ... 271 endpoints (67 outputs)

Hold repair that was allowed to take setup slack met hold but left 340 port
paths short of setup at SS by up to 131 ps, because a cell is about 2.6 times
slower at SS than at FF. The router also left two M4 spacing faults where a
memory's corner read pin lay 48 nm from the next memory's obstruction.

The budget's minimum delays became -40 ps on both sides (design review R18),
and the memories are spaced by whole rows. R05 routed with no router
violation, +0.5 ps of setup at SS and -6.1 ps of hold at FF in the flow's own
report. The sign-off command's slack group read -7.5 ps on 3 of 20,484
endpoints, all from ``result_ready`` into the result skid flop, which stands
in signoff/pending. Its electrical group passed.

========================  ==========  ==========
figure                    R04         R05
========================  ==========  ==========
setup at SS (ps)          +4.5        +0.5
hold at FF (ps)           -75.2       -6.1
hold endpoints missed     271         3
router violations         2           0
========================  ==========  ==========

R06 to R08 Top placement
------------------------

With the link strips free, the strip-to-arbiter and strip-to-merge paths
crossed the spine and missed by up to 536 ps. Placement regions for each link
of each strip, beside that link's pins, brought R06 to -100.2 ps. A second
timing repair after legalization gave +24.4 ps, and R07, on the views of the
routed tile, +30.5 ps. R08 adds the spine's own scan flops and chains (16 to
19), which cost 43.5 ps at the worst path, and stays within the 37 ps allowed
at placement. Its worst paths are in the tree walker's level registers.

Not run yet
===========

The top's clock tree, routing, GDS and whole sign-off, the flat timing of
the four instances, and a whole sign-off run of the tile.
