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
R09    ann_tile    27f84c4   hold repair       +2.9    0       +2.7    0         0      7,459.1
R10    ann_tile    27f84c4   sign-off          +2.9    0       +2.7    0         0      7,459.1
R11    ann_engine  76e94df   detailed route    -2.3    -2.3    +3.6    0         0      84,766.2
R12    ann_engine  c8b5717   global route      -79.9   -5,106  -4.6    0         n/a    84,766.2
R13    ann_engine  0568fe1   routed repair     +6.7    0       +9.6    0         0      84,766.2
R14    both        0568fe1   flat timing       +3.0    0       +9.2    n/a       n/a    n/a
R16    ann_engine  05b7718   sign-off          -2.7    -12.8   n/a     0         fail   84,766.2
R17    ann_tile    d558731   sign-off          +2.9    0       +2.7    0         0      7,459.1
R18    ann_engine  6986a3d   sign-off          -12.1   -20.6   +8.8    0         0      84,766.2
R19    ann_engine  8e9c09b   final report      -12.6   -22.0   +8.8    0         0      84,766.2
R20    ann_tile    f9c44d7   sign-off          +2.2    0       +2.3    0         0      7,459.1
R21    ann_engine  13a7d8b   final report      +19.3   0       +9.2    0         0      84,753.4
R22    ann_engine  e235a8c   sign-off          +21.1   0       +9.3    0         0      84,753.4
R23    ann_engine  5d45f05   final report      +17.3   0       +9.8    0         0      84,753.4
R24    ann_engine  5d45f05   sign-off          +17.2   0       +9.9    0         0      84,753.4
R25    both        4200926   release           +17.2   0       +9.9    0         0      n/a
=====  ==========  ========  ================  ======  ======  ======  ========  =====  ========

Slack before a built clock tree is with ideal clocks. The overflow column
counts global-route edges over their real capacity. R19 is the flow's final
report with OpenRCX parasitics on the layout of R18. R25 gives the top's figures;
the tile's are those of R20.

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

R09 Tile hold repair
--------------------

The routing stage had padded the port paths of R05 and then taken the
padding back on 51 endpoints, because the inputs ``result_ready`` and
``fetch_ready`` share their first cells with paths that keep only 1.8 and
3.9 ps of setup at SS. The repair is a scripted stage on the routed database
(flow/tile/eco.tcl). It reads the final database and its parasitics at SS
and FF and pads every endpoint under 10 ps of hold at FF, keeping a change
only while the changed cell keeps 2 ps of setup at SS and no worst figure
gets worse. Sixteen delay buffers were placed and sixteen cells made weaker,
and 28 nets were routed again. The slack figures of the table are the
sign-off command's. Seventy endpoints stay under the 10 ps margin, because
their paths keep only 10 to 15 ps of setup at SS and the smallest delay
buffer costs about 24 ps there.

========================  ==========  ==========
figure                    R05         R09
========================  ==========  ==========
setup at SS, sign-off     +2.7 ps     +2.9 ps
hold at FF, sign-off      -7.5 ps     +2.7 ps
endpoints under 0 ps      16          0
router violations         0           0
logic cells               43,749      43,765
========================  ==========  ==========

R10 Tile sign-off
-----------------

The sign-off command ran whole on the tile after the hold repair (R09), on
the database of commit 27f84c4, in 21 minutes, and recorded its figures in
runs/signoff.csv. Its verdict::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ann_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures are listed in the following table.

========================  ===============
figure                    value
========================  ===============
setup slack at SS         +2.9 ps
hold slack at FF          +2.7 ps
clock latency at SS       169.0 ps
clock skew                12.5 ps
clock slew                50.6 ps
power (workload)          40.3 mW
static IR drop            0.70% (4.4 mV)
utilization               64.6%
========================  ===============

The DRC deck ran on 36 of the die's 152 windows, which is the command's
rule for a die of this size. Four mutants survived, within the bar: two in
the job intake's admission, one on a leaf buffer's enable and one on the
last slot's active flag. They still need better tests. The memories' power
and timing rest on typical views, so power, IR drop and the slack of paths
through them are estimates.

R11 Top clock tree and routing
------------------------------

The top's tree was built with the memories' clock pins taken off the clock
and joined to the nearest register leaf afterwards. The tree builder met
the tiles' insertion delay from their views: the tiles' registers and the
strip registers beside them lie within 37.8 ps of each other at SS and
30.8 ps at FF. Repair after the tree took setup at SS from -59.7 to
-18.5 ps once the router's price of area against slack was raised
(tools/repair_hook.tcl). Repair on global routes did not finish in 15
minutes and was stopped, so the routing stage only routes. The routed top
has no router violation. The flow's own extraction reads -2.3 ps of setup
at SS, from the result memory's read register to the merge's third stage,
which stands in signoff/pending, and +3.6 ps of hold at FF.

A partial sign-off run (slack, electrical, clocks) on the same database
passed func at SS with +1.1 ps of setup and at FF with +2.5 ps of hold. It
failed shift mode on three paths that came from the constraints: chain 19,
whose flops are on ``reg_clk``, was timed on ``clk`` (-3.33 ns), and the
core reset kept a hold check into its synchronizer in shift (-26.7 ps). The
SDC now times chain 19 on ``reg_clk`` and bounds the core reset as a
crossing in every mode.

A second partial run (placement, grid, macros, slack, clocks, electrical,
power) with the new SDC passed slack in every mode and corner, so the flow's
-2.3 ps stays only under the project's own row ``ann_engine_flow_setup``. It
confirmed that each tile counts with the 40.28 mW of its own run in the
top's power. The clocks check failed::

    fail slew/func/TT: 81.22 ps (at most 60),
    u_front.u_bin_store.new_wdata[27]$_DFF_PP_/CLK; 790 of 19536 pins over

The tree's leaves drive too many clock pins there, which stands in
signoff/pending. The top has not had a whole sign-off run.

R12 Top from a clean build
--------------------------

R11 was carried through its clock tree and routing stage by stage by hand.
The same stages run by make from a clean clone at commit c8b5717, on the
views of the repaired tile and with the corrected shift constraints, placed
the top with +3.4 ps of setup, but global routing then read -79.9 ps at SS
(TNS -5,106 ps), under the stage's gate of -50 ps, and the stage stopped
before detailed routing::

    global: SS setup worst -79.9 ps TNS -5106.4 ps, hold worst 7.2 ps
    Error: route.tcl, 37 route: setup -79.9 ps at SS on global routes, under -50.0 ps

The tile-to-strip clock spread on global routes was 74.3 ps at SS, against
37.8 ps in R11. CI therefore carries the top through placement only, and
``make engine`` stops at this gate from a clean build, until the top's
repair on global routes converges.

R13 Top from a clean build, routed
----------------------------------

Three faults of R11 and R12 were mended in the top's scripts, and the top
was built again from placement on (commit 0568fe1). The partial sign-off run
of R11 had read a static IR drop of 2.66% on VDD and 2.43% on VSS against
2.0%, at the spine's dense middle::

    fail drop/VDD: 2.6633 % (at most 2), 16.8 mV at rebuffer38808 (111.051, 345.87)

- Each memory's clock pin loads as much as 50 register pins. Hung on a
  register leaf, it raised that leaf's slew over the limit. Each memory now
  has a clock buffer of its own, fed from the net ahead of the nearest leaf.
- The M5 straps, which lift the M1 and M2 rails, stand at 5.4 um in place
  of 10.8 um. The router's own drop estimate of the placed top, at one
  activity for all nets, fell from an average of 30 to 14 mV a watt.
- The denser straps took the global-route edges over the upper layers'
  reserve from 4,300 to 7,700, and the nets led round them cost up to
  208 ps at SS. The reserve on M4 to M7 went from 0.30 to 0.15, which left
  2,000 edges over it and -112.7 ps.

Global routes read setup 95 ps worse at SS than extraction after detailed
routing did (-112.7 against -17.4 ps), so the route stage's gate is at
-150 ps, and a new stage repairs the routed database with the router's own
rounds on extracted wires. One round closed the top::

    Routed: setup slack -17.418, total -133.483, hold slack -8.027
    Round 1 kept: setup slack 6.733, total 0.000, hold slack 9.569

========================  ==========  ==========
figure                    R11         R13
========================  ==========  ==========
setup at SS, flow         -2.3 ps     +6.7 ps
hold at FF, flow          +3.6 ps     +9.6 ps
tile-strip skew at SS     37.8 ps     36.5 ps
memory clock spread, SS   n/a         25.5 ps
hold buffers after tree   1,747       555
router violations         0           0
========================  ==========  ==========

The route and repair stages were run on a copy of the database from the
tree stage with the committed scripts, and their results stand in build/
as make would write them. A clean build repeats them (the thread count is
pinned, and the global route gave the same figures twice).

R14 Flat timing and final budget
--------------------------------

``make flat-timing`` timed R13's top with the four tiles flat, each tile with
the parasitics of its own hold-repaired layout (R09), one corner and mode a
session. It closes in both modes at both corners.

==============  ========  ========  =========  ===============
corner, mode    setup     hold      clk skew   worst port margin
==============  ========  ========  =========  ===============
SS, func        +3.0 ps   +26.5 ps  32.9 ps    15.8 ps (max)
SS, shift       +410.9    +26.5     32.9       1,801.8
FF, func        +166.5    +9.2      33.3       46.2 (min)
FF, shift       +578.4    +9.2      33.3       46.2
==============  ========  ========  =========  ===============

The skew counts every register clock pin of both levels. The tightest port
group is ``result_valid`` (428.2 ps outside in u_tile0 against 444 ps). No
group came nearer than +6.2 ps to the tile at FF (``fetch_leaf`` of u_tile1),
against the first minimum budget of -40 ps. The budget was therefore set once
from this run: the minimum of every functional group is -10 ps, which leaves
16 ps for later top builds, and the maximum stays at 444 ps. The tile's
constraints keep -40 ps, which the sign-off command accepts for a minimum
budget of -10 ps, so the tile's layout stands. The final table is
doc/budget_table.rst.

RTL freeze
----------

The RTL is frozen at commit d558731. The runs R13 to R15 called for no
change to it, and the top's whole sign-off run (R16) called for one: the
gate-level runs of the top simulate the tiles as RTL from random starts, and
every random start stopped at time 0 on a tile assertion, with the
synchronized reset read low before any reset had reached the tile::

    %Error: pass_control.sv:239: Assertion failed in ann_engine_tb.dut.u_u_tile0.u_pass: 'assert' failed.

Each tile assertion now waits until the reset has been high for 16 edges in
a row, which a random start cannot fake and the shortest legal reset
exceeds. Only assertions read that count, and the tile's synthesized
netlist is unchanged (same SHA-256). The
outlines (engine 349.164 x 424.440 um, tile 72.036 x 184.680 um) and the
south edge's NoC pin order of doc/spec.rst are frozen with it. Coverage is a
CI step from here on. A later change to the RTL needs a reason from a
report, a review or a failing test.

R15 Surviving mutants
---------------------

The sign-off command's mutant check passed at both levels, with the
survivors of the following table. Engine survivor 16 is now caught by a
phase of the engine run hot_leaf that sends one batch to each map bank, so
that a tile asks for its second leaf behind the others' first. With the
mutant the bank stalls::

    cycle 24438: all leaves of map bank 3: 1 batches still outstanding after 2000 cycles

No stimulus within the specification was found for the other five, and none
was removed by a change to the design. The four tile survivors rest on
proofs that ``make mutant-proofs`` runs outside CI on the repository's own
RTL, with SymbiYosys (k-induction on smtbmc with z3) or ABC's PDR. Each
harness joins the modules that decide the property and leaves their other
inputs free, but for what the rest of the tile guarantees (an entry is read
only when ready, a job holds 1 to 256 queries). The first cycle is
in reset, and the reset is free after it. The open front end reads no
concurrent assertions, so the RTL's own assertions are left out of the
proofs and the harnesses state their properties themselves. A proof passes
only on the status PASS, so a failed or undecided induction, a time-out or
an error fails the target. The run gave::

    mutant proof intake: PASS (1 s)
    mutant proof slot: PASS (50 s)
    mutant proof leaf: PASS (0 s)
    mutant proof chain: PASS (102 s)

``make mutant-proofs-bad`` runs each harness once more with wider inputs or
a wider claim (job counts up to 511, job counts of zero, gap points taken as
read, valid points unequal between the copies), and each fails on its own
assertion with a trace::

    mutant proof intake: failed on held_taken, as it must
    mutant proof slot: failed on last_slot_active, as it must
    mutant proof leaf: failed on taken_read_enabled, as it must
    mutant proof chain: failed on state_equal, as it must

The first failure is also a stimulus for the second survivor, but a job count
above 256 lies outside the specification's range, so the tile testbench does
not send one. The survivors, with the reason and the proof behind each, are
listed in the following table.

======  ======================================  ==========================================  ====================
run     mutant                                  reason it survives                          proof
======  ======================================  ==========================================  ====================
tile    job intake, ``queue_room[1]`` stuck at  The queue room is exactly 256 whenever a    intake (job intake
        0 in the admission compare              job is held, so bit 1 is never read as      and query queue,
                                                one there.                                  k-induction)
tile    job intake, ``held & ~take`` stuck at   A held job is taken in its first cycle      intake
        0                                       for job counts of 1 to 256.
tile    slot 15 ``query_active`` stuck at 1     The first query of every pass is shifted    slot (pass control
                                                into slot 15, so the flag is set whenever   and all 16 slots,
                                                the slot reads it, as the first distance    PDR)
                                                of a pass leaves its pipeline.
tile    leaf buffer 0 ``en`` stuck at 1         The mutant adds reads in cycles with the    leaf (leaf buffers
                                                enable low. Those cycles never write, and   and pass control,
                                                no point that the slots take as present     k-induction), chain
                                                comes from such a read. A point read in a   (two slot chains,
                                                gap reaches no output of the slot chain.    k-induction);
                                                                                            partly argued
engine  tile 1 result drain, ``drain_done``     The tile bench catches it (runs random,     argued only
        high on every shift                     queue, backpressure). In the engine the
                                                merge drains a tile within 35 of the 88
                                                cycles that would expose it (smallest
                                                margin 53 cycles, run merge_single), so
                                                the engine's ports cannot reach it.
======  ======================================  ==========================================  ====================

Two steps of the leaf buffer proof are argued, not proved. The chain proof
cuts each slot's distance and ID registers and assumes them equal in both
copies for a valid point, because a two-copy proof of a single slot with its
squares did not finish within 15 minutes (smtbmc with Yices). The distance
pipeline holds no reset, enable or feedback on its data, so equal valid
points and queries give equal distances four cycles later. The step from the
leaf proof to equal point data rests on the macro model, in which a read
with the write enable low changes only the read data. The engine survivor
has no proof, since a proof on the whole engine was not attempted. Its
margin comes from the engine's mutant run of R15, before the merge's grant
was registered a cycle later, and was not measured again.

R16 First whole sign-off run of the top
---------------------------------------

The sign-off command ran whole on R13's top (configuration of commit
05b7718). It was stopped after 115 minutes, once every check but clocks,
routing and levels had reported, because four of them had failed and the
fixes called for a new layout. The failures were the following::

    FAIL  gatesim      0 of 20 items passed
          synth/test=reg_port,seed=6: %Error: pass_control.sv:239: Assertion failed in ann_engine_tb.dut.u_u_tile0.u_pass
    FAIL  crossings    2 of 3 items passed
          unlisted/func: 95 crossings with no [[crossing]] entry
    FAIL  drc          3 of 6 items passed
          rule/M6.W.2: 1019 of 'Max. vertical width of M6 : 640nm'
          rule/M7.W.2: 61 of 'Max. horizontal width of M7 : 640nm'
          rule/V7.M7.EN.1: 148 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    FAIL  slack        35 of 36 items passed
          setup/func/SS: -0.002689 ns, s_axis_tvalid to u_front.u_stream_in.spare_data[24]$_DFFE_PP_/D; 7 of 43018 endpoints miss

- The gate-level runs simulate the tiles as RTL from random starts, and a
  tile assertion fired at time 0 in every one of them. The RTL change is
  described in section RTL freeze.
- The register port's toggles, in-reset flags and held data, and the scan
  inputs in func mode, had no [[crossing]] entry. With the entries of
  signoff/ann_engine.toml a crossings run passes 6 of 6 items.
- The grid's stacks from M5 to M8 and from the tiles' M6 pins to M9 left
  pads on M6 and M7 of up to 1.6 um across those layers' direction, and
  V6 and V7 arrays of 13 and 14 rows, whose last V7 cut had no enclosure.
  The stacks now have at most five rows (core) and one column (tiles).
  The deck ran on 301 of the die's 1,505 windows.
- The flow had read +6.7 ps at SS, and the command's extraction read 9.4 ps
  less on the input paths from ``s_axis_tvalid``. The repair on the routed
  database now aims at 10 ps.

Everything else that reported passed: lock, design, size, bench, structure,
coverage, equivalence (synthesized and final netlists), mutants (one
engine survivor, R15), RTL equivalence, LVS, placement, grid, power
(each tile with the 40.28 mW of its own run), static IR drop (0.85% on VDD,
1.13% on VSS, against 2.0%), electrical, parasitics, macros, corners, sdc,
constrained and exceptions.

R17 Tile sign-off with the final budget
---------------------------------------

The tile ran whole again with the final minimum budget of -10 ps (R14) and
the RTL of the freeze, whose tile netlist is the same as R10's. Every figure
equals R10's, and the run wrote them to runs/signoff.csv unchanged::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ann_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

R18 Second whole sign-off run of the top
----------------------------------------

The top was built again with the grid's shorter via stacks and the routed
repair's six rounds (commits f613c55 and 263e23f). The repair took setup at
SS from -34.8 to -2.1 ps in three rounds and took the fourth back for too
little gain. A fresh clone repeated the build in CI at commit 6986a3d, and
its 22 steps passed. The sign-off command then ran whole on it in 113
minutes and wrote its figures to runs/signoff.csv::

    PASS  gatesim      20 of 20 items passed
    PASS  crossings    6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  slack        35 of 36 items passed
          setup/func/SS: -0.012113 ns, u_back.u_merge.g_input[3].u_slice.out_valid$_SDFFE_PP0P_/QN
          to u_back.u_merge.stage0_entry[35]$_DFF_P_/D; 4 of 43018 endpoints miss, by 0.0206 ns in all
    FAIL  clocks       16 of 17 items passed
          pending/slew/*: nothing fails under the pending row ann_engine:clocks:slew/*: remove the row
    SIGNOFF FAIL ann_engine (not signed off): 27 passed; failed: slack, clocks

The clock slew at TT now passes, since each memory has its own clock
buffer, and the clocks check failed only because its pending row still
stood. The row is removed. The setup miss stands in signoff/pending. The
command reads 10 ps less there than the flow's extraction, on the merge's
choice of one result a cycle out of four tiles, which drives the enables
of every input slice. No run after the row's removal was made, so the
design is not signed off.

========================  ===============
figure                    value
========================  ===============
setup slack at SS         -12.1 ps
hold slack at FF          +8.8 ps
static IR drop            1.01% VDD, 1.08% VSS
power (workload, SS)      313.5 mW
synthesized cells         70,341
router violations         0
========================  ===============

``make flat-timing`` on the same layout reads -2.1 ps of setup at SS on the
same endpoint, +9.2 ps of hold at FF, a core skew of 30.1 ps at SS and
23.5 ps at FF across both levels, and at least 30.9 ps (maximum) and
15.2 ps (minimum) of margin on every tile port group in every instance. The
budget table of doc/budget_table.rst comes from this run.

R19 Setup correlation of the flow and sign-off
----------------------------------------------

On the layout of R18 the flow's final report read -2.1 ps of setup at SS
on the merge's pick path, and the sign-off command -12.1 ps. Both figures
were reproduced by hand on copies of that build: the flow's final session,
and an OpenROAD session set up from the sign-off command's own script and
log, which read -12.1126 ps as its report did. The path's stages summed by
segment are given in the following table, in ps with derates applied.

==========================  ==========  ==========  ========
segment                     flow        sign-off    change
==========================  ==========  ==========  ========
launch clock, cells         372.33      374.21      +1.88
launch clock, nets          61.03       68.32       +7.29
data path, cells            614.13      612.16      -1.97
data path, nets             44.98       51.65       +6.67
capture clock, cells        327.50      326.70      -0.80
capture clock, nets         52.02       56.72       +4.70
clock reconvergence         15.05       15.45       +0.40
library setup time          24.91       25.34       +0.44
slack                       -2.11       -12.11      -10.01
==========================  ==========  ==========  ========

Cell delays differ by at most 1.2 ps a stage, so the gap lies in the
wires. The rules file, corner, derates, drivers, loads and constraints are
the same in both sessions, and the two timers agree within 0.5 ps on one
SPEF. The router's extraction splits each wire into pieces of at most
50 ohm with its capacitance spread along them. OpenRCX, as the sign-off
command runs it, keeps a straight wire as one resistor with half of its
ground capacitance at each end and its coupling at one end. On the first
clock trunk, for example, the flow's SPEF holds 31 resistors and the
sign-off SPEF 8, one of them 1,294 ohm, and the Elmore delays are 10.1 and
12.6 ps. No extraction setting of the router moved its figure past
-4.0 ps.

The final stage of the top now extracts the final DEF with OpenRCX, as the
sign-off command does, and its report reads those parasitics before the
constraints (commit 8e9c09b). On the layout of R18 that report read the
figures of the following table.

===================  =========  ==============  =========
figure (ps)          flow R18   flow with fix   sign-off
===================  =========  ==============  =========
setup WNS at SS      -2.1       -12.6           -12.1
setup TNS at SS      -2.1       -22.0           -20.6
setup WNS at FF      +180.4     +167.7          +167.1
hold WNS at FF       +10.1      +8.8            +8.8
===================  =========  ==============  =========

Two smaller differences remain. The flow reads its constraints before any
parasitics, so its port paths take another reference register and are 2
to 5 ps optimistic in the repair stages. The routed repair still runs on
the router's extraction, so it aims at 20 ps of setup (commit b415b16).
The tile's final SPEF is the router's too. Shift mode, the TT corner and
the tile pins were not compared.

R20 Tile re-close with the scan enable timed in shift
-----------------------------------------------------

The shift mode held ``scan_en`` at 1 and func held it at 0, so the scan
enable's own tree was timed in no mode. Shift now holds only
``test_mode``. A sign-off timing run on the tile of R17 with that change
failed hold in shift on the scan enable pins::

    fail hold/shift/FF: -0.037206 ns (at least 0), scan_en to u_slots.g_slot[1].u_slot.result_tag[0]$_DFFE_PP_/SE; 85 of 30616 endpoints miss

The layout constraints cut the scan enable only for setup now, so hold
repair covers its pins (commit f9c44d7), and the tile was built again from
synthesis in 4 minutes. The whole sign-off run then gave SIGNOFF PASS and
wrote its figures to runs/signoff.csv (14.6 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ann_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ==========  ==========
figure                           R17         R20
===============================  ==========  ==========
setup slack at SS                +2.9 ps     +2.2 ps
hold slack at FF                 +2.7 ps     +2.3 ps
timed endpoints                  41,102      51,234
power (SS)                       40.28 mW    40.27 mW
===============================  ==========  ==========

The tile's constraints keep the first minimum port budget of -40 ps,
stricter than the -10 ps of its sign-off configuration, on purpose.

The tile was later built again from placement at the same thread count,
which gave the same DEF to the byte, and a second whole run compared its
figures with the record (15.4 minutes)::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS ann_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R21 Top re-close with the registered pick and the result-memory plan
--------------------------------------------------------------------

Two RTL changes took their reasons from runs. The merge's pick is now a
registered one-hot grant, taken a cycle later (commit 8f173c1, reason R18).
The result-memory access plan of design review rows R20 to R22 lifts the
copied case to 430.1 pairs a thousand cycles (merge d41a1b8, reason R16).
All ten engine runs pass. The top was closed again from synthesis with the
tile of R20, the routed repair aiming at 20 ps, and the final report on
OpenRCX parasitics. The whole flow took 15 minutes at 4 threads.

The first such build met timing in func, but the flat run failed in shift,
where the scan enable is now timed::

    flat: MISS SS shift setup -365.6 ps, failing endpoints 20
    flat: MISS SS shift tile port group scan_en (in) of u_tile2: max outside delay 6488.9 ps against 6000.0 ps

With its setup check cut in the layout constraints, the scan enable's tree
had been left to the repair, which strung up to 66 buffers ahead of some of
its loads. The same layout of R18 had 28 there, never timed, since shift
held the scan enable at 1. The layout constraints now bound the scan enable
to 3 ns from its port, its share of the shift period (commit 13a7d8b), and
the build was repeated. Its figures are given in the following table.

=======================  ============  ============
figure                   R18           R21
=======================  ============  ============
setup WNS at SS, placed  n/a           +2.9 ps
setup WNS at SS, routed  -34.8 ps      +0.1 ps
setup WNS at SS, final   -2.1 ps       +19.3 ps
hold WNS at FF, final    +10.1 ps      +9.2 ps
core skew, tiles and     38.1 ps SS    39.3 ps SS
strips (flow)            23.3 ps FF    29.2 ps FF
router violations        0             0
=======================  ============  ============

The R18 column's final figures come from the router's extraction, and the
R21 column's from OpenRCX. The merge path of R18 is no longer among the
worst: the worst setup path at SS runs from the tree walker to the bin
store. ``make flat-timing`` on this layout and the tile of R20 passed every
session in 1 minute::

    flat: SS func setup 9.3 ps (0 failing), hold 26.5 ps (0 failing), clk skew 38.1 ps, tile port margin 58.0 ps (latest)
    flat: SS shift setup 502.5 ps (0 failing), hold 26.5 ps (0 failing), clk skew 38.1 ps, tile port margin 1883.9 ps (latest)
    flat: FF func setup 193.3 ps (0 failing), hold 9.2 ps (0 failing), clk skew 37.3 ps, tile port margin 16.4 ps (earliest)
    flat: FF shift setup 626.1 ps (0 failing), hold 9.2 ps (0 failing), clk skew 37.3 ps, tile port margin 46.4 ps (earliest)

The scan enable reaches the tiles' pins 576 to 1,009 ps after the port at
SS, against the 3 ns that the tile's shift budget leaves. The budget table
of doc/budget_table.rst was generated again from this run.

R22 Whole sign-off run of the top after the re-close
----------------------------------------------------

The sign-off command ran whole on the layout of R21, with the tile of R20,
and wrote its figures to runs/signoff.csv in 106 minutes. A first attempt was stopped on
an unlisted crossing: with the scan enable free in shift, the capture path
from ``rst_n`` into the core reset's synchronizer is searched in shift too.
It is now listed for shift as well (commit e235a8c), and the run was
started again. Its verdict lines were::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  crossings    9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 5.7425 % (at most 2), 36.2 mV at clkbuf_6_5__f_clk (198.666, 0)
    PASS  clocks       16 of 16 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL ann_engine (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup, hold, DRC, LVS, gate-level simulation, crossings, equivalence,
mutants, coverage and the benches pass. The flow's final report and the
command agree within 2 ps, as R19 predicted. The figures are given in the
following table.

========================  ===============  ===============
figure                    R18              R22
========================  ===============  ===============
setup slack at SS         -12.1 ps         +21.1 ps
flow's final report, SS   -2.1 ps          +19.3 ps
hold slack at FF          +8.8 ps          +9.3 ps
static IR drop            1.01% VDD,       1.03% VDD,
                          1.08% VSS        5.74% VSS
power (workload, SS)      313.5 mW         314 mW
router violations         0                0
========================  ===============  ===============

The IR check fails on VSS. Every node above the 2% limit, 329 of them, lies
on the VSS rail of the bottom row at the south edge, between x = 149 and
199 um, under the band of the south pins, where the grid has no straps. The
drop grows evenly along the rail from its fed west end, 2.4 mV at x = 149 um,
to 36.2 mV at its east end, where the clock tree's buffer
``clkbuf_6_5__f_clk`` and two repair buffers were placed in this build. The
rail therefore carries their current along 50 um of M1. In R18 no such cell
stood there. The miss is listed in signoff/pending. Either rows under the
pin band must be kept free of cells that draw current, or the grid must
reach them; neither was done in this run, so the top is not signed off.

R23 Top with the edge rows cut under the pin bands
--------------------------------------------------

The grid's M5 straps stop short of the pins on the south and north edges,
and the grid builder drops a strap's via to a rail that lies under the
pins' keep-out. In the layout of R21, the VSS straps under the south band
began at y = 0.517 um, above the bottom row's VSS rail at y = 0, while the
VDD straps began at 0.247 um and reached the VDD rail at 0.27 um. So the
bottom row's VSS rail had no via between x = 151.5 and 200 um, which is the
miss of R22. Under the north band, two VSS straps (x = 173.1 and 178.5 um)
ended at y = 424.0 um, below the top row's VSS rail at 424.44 um. Off the
south stretch, every node of R22 stayed within 6.0 mV on VSS (0.95%) and
6.4 mV on VDD (1.03%).

The floorplan now cuts the edge row under each pin band. The cut runs from
one strap pitch (5.4 um) before the band's first pin to one strap pitch
after its last (commit 5d45f05). That is 148.824 to 200.256 um at the south
edge and 163.224 to 185.856 um at the north edge. No cell then hangs on an
unfed stretch of rail. The top was built again from the floorplan with the
tile of R20, in 18 minutes at 4 threads, and its figures are given in the
following table.

=======================  ============  ============
figure                   R21           R23
=======================  ============  ============
setup WNS at SS, placed  +2.9 ps       +24.6 ps
setup WNS at SS, routed  +0.1 ps       +8.1 ps
setup WNS at SS, final   +19.3 ps      +17.3 ps
hold WNS at FF, final    +9.2 ps       +9.8 ps
cells after placement    111,255       116,038
router violations        0             0
=======================  ============  ============

The final figures come from OpenRCX. No cell stands on the bottom row
between 148.824 and 200.256 um or on the top row between 163.224 and
185.856 um. Global placement came out differently. The first repair on
placed cells then buffered 1,288 nets with 3,249 buffers, against 979 nets
and 2,371 buffers in R21, and the layout has about 3,500 more buffers than
R21's. The other checks on this layout passed as follows:

- ``make flat-timing``, 1 minute::

      flat: SS func setup 8.0 ps (0 failing), hold 26.5 ps (0 failing), clk skew 32.3 ps, tile port margin 60.2 ps (latest)
      flat: SS shift setup 252.1 ps (0 failing), hold 26.5 ps (0 failing), clk skew 32.3 ps, tile port margin 1842.3 ps (latest)
      flat: FF func setup 176.4 ps (0 failing), hold 9.9 ps (0 failing), clk skew 31.3 ps, tile port margin 25.6 ps (earliest)
      flat: FF shift setup 507.5 ps (0 failing), hold 9.9 ps (0 failing), clk skew 31.3 ps, tile port margin 55.6 ps (earliest)

  The budget table was generated again from it (commit a34a5bd). The scan
  enable reaches the tiles' pins 566 to 1,005 ps after the port at SS.
- ``make check-views``, 2 minutes: 0 misses and 6 notes, with the south
  edge's 283 pins from x = 154.224 to 194.832 um in the frozen order.
- ``make own-checks``, 2 minutes: the scan shift through all 20 chains
  passed in 10,296 shift cycles, with the same chain lengths as R21. The
  four-state reset check passed at both levels, and the SLVT share is 0%.
- The early sign-off run on the placed DEF, as CI runs it, gave
  SIGNOFF PARTIAL with 5 passed, taps judged on all 116,038 cells.

A clean clone of commit a34a5bd built ``make tile engine`` in 26 minutes.
The final DEF of its top equals the DEF of this build byte for byte.

R24 Whole sign-off run of the top with the cut rows
---------------------------------------------------

The sign-off command ran whole on the layout of R23, with the tile of R20,
and wrote its figures to runs/signoff.csv (``--record``) in 127 minutes. A
fresh-clone CI run at commit a34a5bd ran beside it and passed 22 of 22
steps. The sign-off run's verdict lines were::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  crossings    9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ann_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are given in the following table, against those of R22.

========================  ===============  ===============
figure                    R22              R24
========================  ===============  ===============
setup slack at SS         +21.1 ps         +17.2 ps
flow's final report, SS   +19.3 ps         +17.3 ps
hold slack at FF          +9.3 ps          +9.9 ps
static IR drop            1.03% VDD,       1.08% VDD,
                          5.74% VSS        1.15% VSS
power (workload, SS)      313.7 mW         314.4 mW
cell area                 16,732 um2       17,276 um2
wire length               1.671 m          1.778 m
router violations         0                0
========================  ===============  ===============

The top gives SIGNOFF PASS, and the tile gave it in R20, so both levels are
signed off. The IR row is gone from signoff/pending, which is now empty.
The cell area and the wire length moved by more than the record check's 2%
(R23 explains the extra buffers), so this run wrote a new record. As the
notes of the run say, the DRC deck ran on 301 of the die's 1,505 windows,
and the memories' power and timing views are typical only, so power, IR
drop and the paths through the memories are estimates.

R25 Release 1.0
---------------

Release 1.0 is commit 4200926. It was cut by ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone. The clone was made at commit
a34a5bd, and ``make tile engine`` built both levels in it from committed
files in 26 minutes (R23). It was then fast-forwarded to 4200926, which
changes only runs/, doc/ and README.rst. So ``make signoff`` found every
stage up to date, and it ran both release runs and the own checks on that
build. The release runs compare every figure with runs/signoff.csv and allow
no open item. Their verdict lines were::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS ann_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ann_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run took 103 minutes. The lock check had nothing to
compare in the clone, since the locked limits lie outside the repository.
The release run of the tile in the working build, which has the lock beside
it, gave SIGNOFF PASS with 29 passed, the lock check among them, and
record 15 of 15, in 17 minutes. Every figure of both release runs equals
runs/signoff.csv. The own checks that ``make signoff`` runs after them all
passed in the same run:

- both floorplan checks;
- the scan shift at both levels (20 chains of the top in 10,296 shift
  cycles), the four-state reset check and the SLVT share (0%);
- the flat run in func and shift at SS and FF, with the figures of R23;
- equivalence of both levels (EQUIVALENT);
- the check of the hand-off views (0 misses, 6 notes).

``make signoff`` took 124 minutes in all and exited with status 0.
