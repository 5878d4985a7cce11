Clock tree at LANES 9
=====================

This run took the ``LANES`` = 9 RTL from synthesis through the floorplan,
placement and the clock tree (``make cts``, 6 threads up to placement and 4 for
the tree). It decides whether the tree is good enough to start routing. It is
not: after repair the worst setup slack in ``func`` is -127 ps, and scan input
hold misses of up to 195 ps remain, against the start condition of about
-30 ps, so no detailed routing was started. Every figure uses estimated
parasitics after placement, and the SRAM rests on its typical-only view with a
10% derate, so every slack is an estimate.

Synthesis and placement
-----------------------

=====================================  ===================================================
Item                                   Value
=====================================  ===================================================
Cells after synthesis                  55,927 (8 of them SRAMs), 7,627 um2 of standard cells
Core                                   240.192 x 159.840 um, die 243.648 x 164.160 um
Starting utilization                   52.3%
Scan flops                             11,101, in 8 chains of 1,360 to 1,363 on ``clk`` and one of 200 on ``reg_clk``
Inferred clock gates                   432, besides the RTL's own
Global placement time                  8 minutes on 6 threads
Worst setup slack, ideal clocks        -8.3 ps before repair, +3.9 ps after (``func``, slow corner)
=====================================  ===================================================

The early sign-off run on the placed database passed lock, taps, sdc,
constrained and exceptions (``SIGNOFF PARTIAL``, 5 passed).

Tree settings
-------------

==================================  ======================================================
Setting                             Value
==================================  ======================================================
Tree buffers                        ``BUFx12f_ASAP7_75t_R`` throughout, root included
Clock wires                         ``set_wire_rc -clock -layer M5``
Sink clustering                     on, with the tool's default size and diameter
Non-default rules                   none (``-apply_ndr none``)
Dummy loads                         none, since the tool picks an LVT inverter for them
                                    that the database has no LEF for (CTS-0118)
Root                                ``clkbuf_0_clk`` moved onto the die's vertical centre
                                    line, 4 um below the SRAM block
SRAM clocks                         taken off before the tree, joined after it through one
                                    buffer beside each SRAM's clock pin
==================================  ======================================================

The die centre (121.8, 82.1) lies inside the SRAM block, where the two middle
macros abut, so the root sits at (121.3, 64.5), the nearest row below the block
on the same line. The tree builder had put it at (87.6, 98.0), inside the block's
west channel.

The tree holds 1,998 buffers for 11,411 sinks, and the register clock arrives
on average 755 ps after the edge at the slow corner and 354 ps at the fast
corner.

SRAM clock offset
-----------------

Each SRAM's buffer is fed from the ungated tree net that puts the SRAM about
50 ps ahead of the mean register arrival at the fast corner. The script moves
each buffer's input along the tree until the lead is within 10 ps, for up to
eight rounds.

======  ==================  ==================
Bank    Fast corner (ps)    Slow corner (ps)
======  ==================  ==================
0       45.3                127.4
1       55.9                146.4
2       59.3                167.0
3       59.0                166.6
4       41.9                106.8
5       43.0                108.2
6       39.9                108.0
7       39.3                107.1
======  ==================  ==================

Banks 6 and 7 ended 10 to 11 ps short of the target, because one buffer still
alternated between two tree nets in the last rounds. The lead is largest at the
slow corner, where it costs the SRAM's input paths setup time and gives the read
paths the same time back.

Timing after the tree
---------------------

Slack is in ps for ``func`` with the scan ports freed, setup at the slow corner
and hold at the fast corner, in one session with both corners loaded.

==========================  =========  ===========  ==========  =============
Point                       WNS        TNS          Hold WNS    Hold TNS
==========================  =========  ===========  ==========  =============
Placement, ideal clocks     +3.9       0            \-          \-
Tree, before repair         -381.3     -22,503      -269.5      -113,063
After setup repair          -65.8      -1,730       \-          \-
After hold repair           \-         \-           -194.6      -35,032
End of stage, legalized     -148.5     -6,311       -194.5      -34,569
``func`` report             -127.2     -6,071       -194.5      -40,569
==========================  =========  ===========  ==========  =============

The last row comes from ``make cts-reports``, one session for each mode with
the scan ports held as the mode's SDC holds them. The stage loses 80 ps of
setup in its last legalization, which has to reach far enough to place two hold
buffers (see below), and that loss is not understood yet. Standard-cell area
with taps grows from 8,721 um2 after placement to 9,799 um2.

Failing setup endpoints in the ``func`` report, by the units at their ends:

=================================  ==========  ================
Start unit, end unit               Endpoints   Worst slack (ps)
=================================  ==========  ================
port, neutral gather               8           -127.2
cone lane, output sorter           119         -75.0
tau_slice, cone lane               66          -48.4
port, tau_slice                    1           -40.7
cone lane, neutral gather          1           -38.1
port, track input                  1           -30.9
neutral gather, neutral gather     2           -16.6
cone lane, cone lane               5           -16.3
=================================  ==========  ================

Every hold miss in the ``func`` report is a scan input (``SI``), since the scan
flop's model times that pin whatever ``scan_en`` holds; the worst is
``u_neutral_gather.gen_bank[3].u_map_channel.write_request`` at -194.5 ps. The
``shift`` report meets setup and hold (+15.4 ps), but there OpenSTA passes no
clock through a gate whose test enable is held at 1, so it leaves the gated
registers untimed, and only sign-off judges them.

Setup repair resized 777 cells (622 of them to a faster Vt), inserted 131
buffers and cloned 13 gates, and left 74 endpoints failing, the worst at an
inferred clock gate's enable. Hold repair found 3,624 failing endpoints, inserted
299 buffers (2.5% more cell area) and stopped at a worst of -194.6 ps
(RSZ-0064).

The tool's own lines::

    Clock clk
     788.76 source latency gen_lane[0].u_cone_lane.reset_n$_DFF_PN0_/CLK ^
    -168.57 target latency u_neutral_gather.u_clock_gate.u_cell/CLK ^
     650.19 setup skew

    0* | ... | -381.302 | -70677.9 | -22503.1 | 435 | u_neutral_gather.u_clock_gate.u_cell/ENA
    final | ... | -65.849 | -66959.3 | -1730.4 | 74 | _94819_/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | 0 | 299 | 0 | +2.5% | -194.597 | -35031.867 | ...gen_bank[3].u_map_channel.write_request...
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Diagnosis
---------

Two kinds of path fail, and both come from the nested clock gates.

**Unit clock gate enables.** Every unit's gate sits at the top of its own
subtree, which holds the inferred register-group gates and their trees. The tree
builder balances each gate by its subtree's insertion delay, so a unit gate is
clocked 300 to 600 ps before the registers that it serves. Its enable, however,
is launched by registers at the full latency, so the gating check loses the
whole subtree's delay. Repair recovers most of it on the enable logic, but not
all. On the same tree at ``LANES`` = 8, before repair, every unit gate missed,
from -97 to -337 ps, launched by one of three points:

=====================================================  =================================
Launch point                                           Unit gates whose enable misses
=====================================================  =================================
Compute reset register (``reset_n`` into the gates)    neutral gather, seed list,
                                                       track store, output sorter,
                                                       lanes 4 and 5
``seed_load`` register                                 lanes 0 to 3, 6 and 7
``trk_start`` input port                               track input
=====================================================  =================================

The reset register is ungated, so the tree builder delays it with a chain of 28
buffers to the mean latency (817 ps). It then reaches the gates' enables through
a fanout tree of about 470 ps. Feeding that register from 18 buffers down the
chain (625 ps) cut the neutral gather's miss from -337 to -145 ps, and feeding
it from the chain's start (229 ps) made the worst hold miss 533 ps instead of
257 ps, so neither is kept.

**Scan shift hold.** The chains are stitched by location at global placement,
before the tree exists, so neighbouring flops often hang on different gated
branches. At ``LANES`` = 8 the register arrivals spread from 548 to 807 ps at
the slow corner (5th to 95th percentile 604 to 783 ps), and the worst hold
misses after the tree are all scan inputs (``SI``), by up to 250 ps.

On the ``LANES`` = 8 placements, the tree builder's option ``-balance_levels``
gave the same tree, ``-no_insertion_delay`` gave a worse one (-413 ps, hold
-304 ps), and smaller sink clusters (24 sinks within 40 um) changed the worst
slack by 12 ps.

What follows
------------

Repair bought the enable paths back with 777 resized cells and 131 buffers, and
the structure will cost the same again after routing. One of these changes to
the RTL or the clock structure removes the cause:

* give each unit gate's enable a register of its own next to the gate,
  clocked from the gate's own clock net, for the reset term, ``seed_load`` and
  ``trk_start``, and let the flow clock those registers with their gates;
* or fold the unit enable into the register-group gates, so that the design
  has one level of clock gates. The placement estimate had ideal clocks, so it
  does not say what the tree below each unit gate costs in empty crossings,
  and this option gives that saving up.

Two smaller changes shrink the same paths and keep the structure. The tree's
insertion delay (755 ps at the slow corner) sets how early a unit gate is
clocked, and LVT tree buffers with M5 clock wires gave about 300 ps on a block
of this size in the closing notes. The reset term reaches the unit gates over
the reset net's 470 ps fanout tree, and a low-fanout copy of the synchronized
reset for the gate enables alone would take that off. Either change alters the
clock structure, so it goes through the design review before the RTL changes.

In the flow, the scan chains must be ordered by clock branch after the tree is
built, so that the scan hold misses go away without thousands of buffers, and
the 80 ps that the last legalization loses must be found. The map input into
the gather (-127 ps) and the lanes' outputs into the sorter (-75 ps) are the
worst functional paths.

Failures on the way
-------------------

The first run of this stage stopped after hold repair, because the detailed
placer could not place two hold buffers within its default reach::

    [INFO DPL-0035]  hold12656
    [INFO DPL-0035]  hold12654
    [ERROR DPL-0036] Detailed placement failed.

The legalization after repair now has the same wider reach as the one after the
tree, and the stage was run again from the same placement.

While the stage was brought up on the ``LANES`` = 8 placement, a root buffer
inserted on ``clk`` before the tree made the tree builder skip the whole
ungated tree (CTS-0105, net already has a clock buffer), the dummy loads named
an LVT inverter without a LEF in the database (CTS-0118), and a gated tree's
first buffer landed inside the SRAM block beyond the placer's reach
(DPL-0036). The root is now moved after the tree is built, dummy loads are off,
and the legalization after the tree reaches further.

What was not run
----------------

Global and detailed routing, fill, the final database, the GDS and the full
sign-off run were not started on this tree, so this round has no routed
layout, DRC count or layout picture. To try the routing scripts, the unrepaired
``LANES`` = 8 tree was routed globally outside the flow: no gcell overflowed
(17.3% of the M2 to M7 resources used, 489,084 um of wire), the antenna repair
found no diode cell in the platform (GRT-0246) and nothing to repair, and the
antenna check found 0 net and 0 pin violations, as expected with no antenna
rules in the technology LEF. Its detailed route was stopped 7 minutes into the
first pass on 4 threads (30% done, 4,336 violations so far), so the fill, final
database and GDS scripts are still untried.
