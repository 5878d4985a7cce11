Unit clock gates, first attempt routed and second attempt at the tree stage
===========================================================================

This record follows run record *Unit clock gates at the root, judged at the
tree stage*. It holds the first attempt's routed run, which did not close,
and the second attempt at the same structure, which changes only the
always-running branch and the SRAM clocks in ``flow/cts.tcl`` (commit
``2cf0cb2``). Figures at the tree stage come from the database after
``flow/cts_repair.tcl`` and ``flow/cts_legalize.tcl``, measured with
``scripts/power.py`` (parasitics estimated from placement, activity from the
gate-level simulation of each workload) and ``scripts/clock_report.py``, one
session a corner, as in that record.

First attempt, routed
---------------------

``make signoff NUM_CORES=8`` ran from an empty build folder in a fresh clone
at ``78ebf16`` (the first attempt's flow of ``94d8289``), from 23:46 to 00:54
UTC. Its tree database equalled the one measured in the earlier record (MD5
``692292a1``), so the tree stage there rebuilds from the committed files. The
run stopped in the ECO stage:

=================================  ==============  ==============
Stage (SS setup, FF hold, ps)      Setup WNS       Hold WNS
=================================  ==============  ==============
Tree, after repair                 -24.2           +8.9
Global route, before repair        -436.6          -41.8
Global route, after repair         -86.9           -35.4
Detailed route (extracted)         -61.3           -67.2
=================================  ==============  ==============

* After detailed routing, 32 pins broke the slew limit, all on the map word
  nets into the map write registers (440 ps against 320 ps at worst), and the
  worst hold path ran from ``map_word[76]`` into a map write register of the
  east channel at the slow corner, whose clock came at 511 ps against 351 ps
  at the register that the port budgets count from.
* Over the routed parasitics the always-running branch's registers spread from
  383 to 550 ps at SS, and their mean stood at 448 ps against 388 to 419 ps in
  the units' subtrees. At the tree stage the same branch's mean had been 223.5 ps
  at FF against 202.0 to 209.7 ps in the units: the SRAM taps, moved onto the
  branch's nets last, had made the whole branch later.
* The ECO stage's ``repair_timing`` stopped with ``GRT-0013`` (a net not
  present in the global router's structures when merged with another). The
  run was not repeated.

Second attempt: the always-running branch
-----------------------------------------

The always-running branch is the only part of the compute tree that runs in
an empty crossing. In the first attempt's tree it drew 1.13 mW of the empty
crossing's 1.87 mW. Every tree buffer there was a ``BUFx12f``, which draws
about 4.6 uW at 1 GHz in itself, and half of the branch's 491 buffers drove
less than about 5 fF. The flow now changes four things on the branch and the
SRAM clocks; the specification's *Clock tree* section gives the rules.

#. Buffers below the branch's group gates, and its delay buffers that drive a
   single load, become ``BUFx6f`` where their loads' transition stays within
   40 ps at SS. ``BUFx6f`` has half the internal power and half the input
   capacitance. On the first attempt's tree the swap of every lightly loaded
   buffer moved the branch's register arrivals by -9 to +1 ps at FF.
#. A gate fed by delay buffers that feed nothing else moves to a net of the
   branch above the group gates, within 40 um, that arrives within 4 ps of its
   own. At most one gate found such a net in each trial after the first.
#. The SRAM taps hang from two feed buffers on the root's net, beside the
   root, one for each SRAM channel, and delay buffers alone bring each SRAM
   to its lead.
#. Each gate of ``map_`` port registers with at most 32 registers drives them
   itself, as an ``ICGx5`` above 12 registers. The slow-transition step of the
   flow then gave each of the 32 map write gates one buffer for the registers
   that it reached at more than 50 ps.

The trials ran from the first attempt's placement (``3_2_detail_place.odb``,
MD5 ``7e93f078``, the same in the routed run above) with the tree, repair and
legalization scripts run by hand at 6 or 7 threads. Each step came from what
the one before showed:

======================================  ===============  ===============  ==================================================
Trial (tree stage, placement            Empty / full     Pileup / full    What it showed
parasitics)
======================================  ===============  ===============  ==================================================
First attempt, reset copy on the        16.62%           42.05%           Gate enables from ports -25.2 ps, six SRAM
branch (earlier record)                                                   leads under 65 ps at FF
1: every branch buffer tried as         not measured     not measured     The gate-level simulation of the workload
``BUFx6f``, chain moves onto any                                          failed: a chain move had put a gate on a net
branch net                                                                below another group gate. Moves are now kept
                                                                          to the nets above the group gates
2: upper branch buffers kept            15.05%           40.89%           No branch net was early enough for the SRAM
``BUFx12f``                                                               taps, which hung on the branch's first net: the
                                                                          branch ended 33 ps later than the units at FF
3: SRAM feeds at the channel mouths,    14.96%           40.70%           Gate enables from ports -59.5 ps: the map
driven from the branch's first net                                        write gates stood up to 138 ps ahead of the
                                                                          mean at SS; two SRAMs led by 60.4 ps at FF
4: feeds driven from the root's net     14.96%           40.74%           Enables -15.6 ps, setup -13.6 ps after
                                                                          repair; four SRAMs at 62 to 64 ps after one
                                                                          delay buffer too many
5: gates of ``trk_`` and ``map_`` port  14.65%           40.45%           Enables +9.7 ps, setup -6.8 ps; a crossing
registers drive them straight                                             start register (``trk_``) 80.0 ps from the
                                                                          mean at SS, over the port skew bar
6: ``map_`` gates alone collapsed,      14.71%           40.48%           The committed flow; figures below
feeds beside the root (``2cf0cb2``)
======================================  ===============  ===============  ==================================================

Results of the committed flow
-----------------------------

=============================================  ========================  ========================
Item (tree stage, placement parasitics)        First attempt             Second attempt
=============================================  ========================  ========================
Full load, pileup, empty (mW, SS)              11.248, 4.730, 1.870      10.790, 4.368, 1.588
Empty / full (bar 15%)                         16.62%                    14.71%
Pileup / full (bar 45%)                        42.05%                    40.48%
``clk`` mean insertion SS / TT / FF (ps)       \-                        403.1 / 270.8 / 198.8
Farthest port register SS / TT / FF (ps)       51.0 / 36.8 / 30.2        48.2 / 31.9 / 23.3
Port register group offsets SS (ps)            \-                        track -28.3, map -7.3,
                                                                         candidate -24.2
SRAM clock lead at FF (ps, at least 65)        59.4 to 66.6              70.0 to 78.4
Gate enables from ports, setup at SS (ps)      -25.2                     -17.6, 3 of 55 below zero
Setup WNS, TNS after repair (ps, SS)           -24.2, -47                -16.9, -40
Hold WNS after repair (ps, FF)                 +8.9                      +8.8
Hold buffers                                   2,686                     1,696
Clock slew at TT, worst (ps, limit 60)         \-                        47.0
=============================================  ========================  ========================

The first attempt's column is the reset-copy tree of the earlier record; its
mean insertion was not taken from a one-corner session there. The farthest
port register is a map register in both.

The empty crossing splits by owner as follows, counted from the power
reports' instance figures by the tree's connectivity (register clock pins are
the flip-flops' internal power).

===============================================  ===========  ===========  ===========
Owner (mW, SS, empty crossing)                   First        Second       Full load,
                                                 attempt      attempt      second
===============================================  ===========  ===========  ===========
Always-running branch, delay buffers             0.352        0.268        0.268
Always-running branch, tree above group gates    0.195        0.184        0.184
Always-running branch, tree below group gates    0.307        0.114        0.244
Always-running branch, group gates               0.084        0.087        0.095
Always-running branch, register clock pins       0.245        0.245        0.530
SRAM feeds and taps                              0.134        0.134        0.134
Root buffer and registers at the root            0.022        0.023        0.024
Units, trees, delay, gates, register pins        0.112        0.112        4.899
Map write path                                   0.224        0.222        0.332
Rest (logic)                                     0.195        0.199        4.080
Total                                            1.870        1.588        10.790
===============================================  ===========  ===========  ===========

Both ratios are within their bars at the tree stage, but the empty crossing
only by 0.29 points, and routing raised the ratios by about one point in the
closure runs. The largest owners left are the branch's delay buffers
(0.27 mW, 40 of them on the branch, most in chains that balance the gates
near the root against the west edge's port and product registers) and the
flip-flops' own clock pin power.

Second attempt, routed
----------------------

``make signoff NUM_CORES=8`` ran from an empty build folder in a fresh clone
at ``2cf0cb2``, from 01:51 to 02:45 UTC, and stopped in the ECO stage:

=================================  ==============  ==============
Stage (SS setup, FF hold, ps)      Setup WNS       Hold WNS
=================================  ==============  ==============
Global route, before repair        -536.1          -1.5
Global route, after repair         -121.0          +9.9
Detailed route (extracted)         -148.1          -3.4
ECO, estimated after repair        -22.5           \-
=================================  ==============  ==============

* Hold came out far better than in the first attempt (-3.4 against -67.2 ps),
  and the always-running branch no longer trails the units.
* The worst setup paths after detailed routing ran from ``map_word`` pins
  through long wire buffers into map write registers of the west channel
  (-123.7 ps, two registers; the rest within -36 ps), and from the map write
  registers into the write data pins of banks 6 and 7 (up to -19.3 ps). Those
  SRAMs lead the registers by 78 ps at FF but by 186 ps at SS: their feed's
  long wire scales differently between the corners than the register tree.
* The ECO's setup repair took the estimate from -44.9 to -22.5 ps with a
  margin of 10 ps, removing 14 buffers, and hold repair added 213 buffers.
  Then the global router's incremental update stopped with ``GRT-0228``
  (horizontal edge usage 65535 against 3300, an underflow). Both attempts'
  ECO stops came after buffer removals, so the ECO's setup repair now keeps
  every buffer (``-skip_buffer_removal``, commit ``17f8439``).
* The ECO stage run again on the same detailed route with that change, at 6
  threads, from 03:00 to 03:25 UTC: its setup repair again ended at an
  estimated -22.5 ps with the 10 ps margin (95 cells resized, 6 buffers
  added), hold repair added 213 buffers, and the global router's incremental
  update then stopped with ``GRT-0116`` (global routing finished with
  congestion). No ECO database was written.
* ``make signoff NUM_CORES=8`` from an empty build folder in a fresh clone at
  ``17f8439``, from 02:59 to 04:00 UTC, read the same slacks after global
  route (-121.0 and +9.9 ps) and detailed route (-148.1 and -3.4 ps), made the
  same ECO repairs (setup estimate -22.5 ps, 213 hold buffers) and stopped
  with the same ``GRT-0116``. Its detailed route database differs from the
  run at ``2cf0cb2`` by MD5 (``e9b14098`` against ``d786d902``) at equal
  slacks; the difference was not looked into.

.. image:: always_branch_route.png
   :width: 480
   :alt: Second attempt after detailed routing, SRAM block at the north edge

The picture is the second attempt's detailed route database (``make signoff``
at ``2cf0cb2``), drawn by ``scripts/layout_image.tcl`` without the supply
nets.

What failed or went unchecked
-----------------------------

* The first attempt did not route to a signed-off database: setup -61.3 ps and
  hold -67.2 ps after detailed routing, and the ECO stopped with ``GRT-0013``.
  The second attempt's routed run also stopped in the ECO, with ``GRT-0228``,
  at setup -148.1 ps after detailed routing.
* The second attempt's routed misses are data paths that the global route
  stage's repair left at -121.0 ps: the map word nets from the north pins to
  the west channel's map write registers, and the write data into banks 6 and
  7, whose SRAMs lead by 186 ps at SS against 78 ps at FF. The SRAM feeds'
  lead at SS was not bounded by the flow, which tunes it at FF alone.
* The second attempt's tree still misses setup by 16.9 ps after repair, and
  three map write gates' enables by up to 17.6 ps. Trial 5 met the enables,
  and trial 6 differs from it only in the track port gates and the feeds'
  place, so the spread between the two is not explained.
* The one map port register at 48.2 ps leaves 1.7 ps to the port skew bar at
  SS before routing.
* The 14-buffer delay chain that feeds one gathered register and a group of
  ten from the branch's first net is still there: no net of the branch within
  40 um arrived within 4 ps of it.
* ``scripts/scan_shift.py`` on the second attempt's tree database (trial 6)
  passed: nine chains, 9,840 flops, each chain's bits out as shifted in.
* Not run on the second attempt's tree: IR drop near the root (design review
  row 30), the floorplan check and the ``shift`` mode reports.
* The first attempt's ECO stop (``GRT-0013``) was not reproduced or traced; the
  link to the buffer removals rests on the second attempt's log alone.
