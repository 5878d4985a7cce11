One-level clock gating, judged at the tree stage
================================================

This record judges the RTL change made after the first routed run (run record
`First routed database and sign-off run`_) at the clock tree stage, before
any routing. In that run every unit sat behind a clock gate of its own, with
the register groups' gates below it, and the tree had 568 ps of mean register
arrival at SS, 307 ps of skew, delay-buffer chains on every ungated branch and
port registers up to 173 ps from the mean. The RTL now gates at one level:
every gate hangs from the free clock, each unit's enable is folded into its
groups' load enables, and the map word is captured from the pins into two
write registers in each SRAM channel, each clocked by eight gates of 32 flops
(specification, *Clock gating and power*). The review of the plan is rows 19
to 28 of the design review.

The figures come from ``make cts`` at commit ``e75a5a3`` on 8 threads
(``4_1_tree.odb``, then ``4_1_cts.odb`` after repair), from
``scripts/clock_report.py`` on ``4_1_cts.odb`` with parasitics estimated from
placement, one session a corner, and from ``scripts/power.py`` on the same
database. The first routed run's figures come from the same clock report on
its final database, with extracted parasitics, so the two columns differ in
parasitics as well.

.. _First routed database and sign-off run: first_route.rst

Synthesis
---------

==============================  ==================  ==================
Item                            Frozen RTL          One-level gating
==============================  ==================  ==================
Standard cells, synthesized     7,573.8 um2         7,298.4 um2
Flops                           about 11,100        9,822
Clock gates                     449                 473
Gates below another gate        305                 0
Flops behind a gate             99.88%              99.86%
Flops clocked per map row       528                 272
==============================  ==================  ==================

``scripts/netlist_shares.py`` now fails on a gate below a gate and on a gate
whose enable starts at the seed list's entries or candidate. It was seen to
fail on the frozen netlist (305 gates below a gate) and on a hand-made
netlist whose gate enable comes from an ``entry_pt`` flop.

Clock tree
----------

The tree builder takes the clock gates for macro sinks and clustered them by
four over up to 94 um; they are now clustered by eight over 30 um, which took
the mean arrival at SS from 415.4 to 370.5 ps before the later steps. The
builder balances the gates' subtrees with about 250 delay buffers on the
ungated tree. A trial without that balancing (``-no_insertion_delay``) left
50 ungated tree buffers in place of 330 and a mean of 337.9 ps at SS, but the
arrival spread grew from 87 to 146 ps between the 1st and 99th percentile and
the port registers' gates came out up to 60 ps late at FF, with no net of the
small ungated tree early enough to bring them back, so the balancing stays.

After the tree, each SRAM tap and each port register gate more than 20 ps from
the mean at FF moves to an early enough tree net and then takes delay buffers
in front of its clock input, the ungated registers' own tree (ten registers,
fed through sixteen delay buffers, 83 ps late at SS) moves to an earlier net,
and three leaf nets whose far registers saw more than 50 ps of clock
transition at SS get a buffer beside those registers. The repair then runs in
a session of its own, because ``repair_design`` stopped with ORD-2018 in the
session that had built and tuned the tree.

=======================================  ======================  ======================
Item                                     First routed run        One-level gating, tree
=======================================  ======================  ======================
``clk`` mean arrival SS / TT / FF (ps)   568.4 / 388.6 / 289.9   379.1 / 257.2 / 190.6
``clk`` skew SS / TT / FF (ps)           306.6 / 217.6 / 165.6   135.0 / 99.4 / 78.7
Ungated tree buffers                     \-                      330, 254 of them delay
Port register farthest from the mean,    173.2 / 131.2 / 106.7   30.7 / 22.9 / 19.3
SS / TT / FF (ps, bar 49.9)
Clock slew at TT (ps, bar 60)            67.8, 6 pins over       41.7, none over
SRAM clock lead at FF (ps)               -28.6 to 58             50.0 to 79.0
SRAM clock lead at SS (ps)               21.0 to 142             139.5 to 164.2
Setup WNS after repair (ps, SS)          -310.1 at global route  +1.36
Hold WNS after repair (ps, FF)           -17.2 at global route   +7.64
Hold buffers inserted at the tree        \-                      1,754
Setup at gate enables from ports (SS)    -37.6 ps                +3.4 ps
=======================================  ======================  ======================

The port register groups sit at -11.5 (``trk_``), -2.9 (``map_``), -29.2
(``cand_``) and -5.0 ps (``rst_n``) from the mean at SS. Before repair the
tree stage read -75.6 ps of setup and -112.4 ps of hold, most of the hold
misses in shift paths between leaf groups and at the chain heads, which the
flow now times from ``scan_in``.

The mean arrival stays above 300 ps at SS. Of the 379 ps, 47 ps is the clock
port's own input transition into the root buffer, about 100 ps is the delay
buffers that balance the gates' subtrees, and the gate and its subtree take
60 to 70 ps.

Power at the tree stage
-----------------------

``scripts/power.py`` on ``4_1_cts.odb`` (parasitics estimated from
placement, activity from the gate-level simulation of each workload):

=====================================  ======================  ======================
Item (mW, SS)                          First routed run        One-level gating, tree
=====================================  ======================  ======================
Full load (``test=workload``)          13.651                  11.902
Mean pileup (``test=pileup``)          6.310                   5.667
Empty crossings (``test=empty``)       3.818                   3.644
Empty / full (bar 15%)                 27.97%                  30.62%
Pileup / full (bar 45%)                46.22%                  47.62%
Clock network, empty                   3.081                   2.949
Map write path, full / empty           0.729 / 0.392           0.312 / 0.217
=====================================  ======================  ======================

Both ratios still miss. The gating change cut the full load by 1.75 mW, most
of it register clock power behind the unit gates, and the empty crossing by
only 0.17 mW, so the empty ratio rose. Of the empty crossing's 3.644 mW, the
ungated tree draws 2.273 mW in every cycle of every workload: 1.488 mW in the
254 delay buffers that balance the gates' subtrees, 0.535 mW in the leaf
buffers that drive the 473 gates' clock pins, 0.132 mW in the upper tree and
0.118 mW in the SRAM taps. The gates themselves and their idle branches draw
0.676 mW. The map write path halved (0.312 against 0.729 mW at full load,
first column with extracted parasitics), as the plan expected, and the write
data muxes that drive four SRAM pins each are included in it.

Operand isolation holds: the track input multipliers (869 cells) toggled 0
times in the 650 cycles of ``test=pileup`` without a valid track, and 0.39
times a net a cycle in the 120 with one. The empty lanes 2 to 8 toggle 0.0005 to
0.0011 times a net a cycle against 0.046 in the two seeded lanes, all 8,037
of their toggles in the pT accumulator's adder, which sees the shared
accumulate bus ahead of the grant select.

What the ratios need is an ungated tree that costs less than about 1.5 mW in
an empty crossing. Without the balancing buffers it would still draw about
0.8 mW and the gates 0.7 mW, for about 21% (an estimate from the branches
above, not a run), and the port registers then missed their skew bar.
One trial took the repaired tree-stage database and swapped its 241 delay
buffers to ``BUFx4f_ASAP7_75t_L``, with no other change. The delay buffers
then drew 0.705 mW in place of 1.488, the empty crossing 2.830 mW of 11.088
(25.52%) and the pileup 4.853 mW (43.77%, within its bar), but the weaker
chains spread the arrivals (skew 190.1 ps at SS against 135.0) and put a
``cand_`` register 56.1 ps from the mean at SS, over the port skew bar, and a
gate enable from a port 20.2 ps short of setup. Smaller delay cells with the
port registers tuned again after them, or fewer gates, are the next
candidates; the flow still uses the ``BUFx12f`` chains.
