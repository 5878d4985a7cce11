Clock tree with LVT buffers at LANES 9
======================================

This run built the clock tree with ``BUFx12f_ASAP7_75t_L`` in place of
``BUFx12f_ASAP7_75t_R``, root and SRAM clock buffers included, with the clock
wires still estimated on M5 and every other setting of the tree stage
unchanged. It asks how much of the unit clock gates' enable misses after the
tree goes away when the tree is faster. The stage ran on 8 threads from the
placement of the current RTL (commit ``5481a24``, placed WNS +0.4 ps with ideal
clocks). That placement differs from the one in `Clock tree at LANES 9`_ (a
slightly smaller die and 404 fewer cells), so the RVT tree was built again on
the same placement on 7 threads as a control. Every figure uses estimated
parasitics after placement and the SRAM's typical-only view with a 10% derate,
so every slack is an estimate.

.. _Clock tree at LANES 9: clock_tree.rst
.. _Power estimate at placement, LANES 9: power_estimate_placement.rst

Result
------

LVT buffers take 120 ps off the mean register arrival at the slow corner and
100 ps off the setup skew that OpenROAD reports, against the RVT control on the
same placement. The unit gates are still clocked 195 to 247 ps ahead of their
registers (the neutral gather 331 ps), because the tree builder still balances
each gate by its subtree, but the lead is 35 to 46 ps shorter for every gate and
68 ps shorter for the gather. Before repair the worst setup slack in ``func``
goes from -243 ps to -191 ps and TNS from -21,627 to -11,476 ps. After the
stage the ``func`` report shows -24.5 ps against -59.8 ps, and TNS of -780 ps
against -13,545 ps. No unit gate enable fails except the track input's
(-13.5 ps, from the ``trk_start`` port), where the control also leaves the
neutral gather's at -14.7 ps.

Hold goes the other way. The control's hold repair closed every hold path with
9,632 buffers, while the LVT run's stopped at -87.6 ps with 6,643 (RSZ-0064),
so the LVT tree is not better on every count.

===================================  ================  ===============  ===============
Item                                 RVT, last run     RVT, control     LVT
===================================  ================  ===============  ===============
Tree buffers (``report_cts``)        1,998             2,022            2,053
Delay buffers among them             438               457              492
Mean register arrival, slow (ps)     755.3             719.1            599.3
Mean register arrival, fast (ps)     353.8             335.1            306.5
Register arrival, 5th to 95th, slow  637 to 817        632 to 770       533 to 648
Setup skew on ``clk`` (ps)           650.2             609.6            510.0
WNS, TNS before repair               -381.3, -22,503   -243.4, -21,627  -190.8, -11,476
Hold WNS, TNS before repair          -269.5, -113,063  -215.3, -92,976  -171.1, -54,198
WNS, TNS after setup repair          -65.8, -1,730     -55.0, -2,981    -25.8, -536
Cells resized, buffers inserted      777, 131          677, 23          321, 26
Hold WNS, TNS after hold repair      -194.6, -35,032   +10.0, 0         -86.6, -10,761
Hold buffers in the database         7,321             9,632            6,643
End of stage, WNS and TNS            -148.5, -6,311    -59.8, -13,569   -24.5, -773
End of stage, hold WNS and TNS       -194.5, -34,569   +7.8, 0          -87.6, -9,781
``func`` report, WNS and TNS         -127.2, -6,071    -59.8, -13,545   -24.5, -780
``func`` report, hold WNS and TNS    -194.5, -40,569   -1.4, -2         -87.6, -8,745
Standard-cell area with taps (um2)   9,799             9,913            9,702
===================================  ================  ===============  ===============

Slack is in ps, setup at the slow corner and hold at the fast corner. The hold
buffer count is the number of ``hold*`` instances in the written database, all
``BUFx2_ASAP7_75t_R`` (0.073 um2 each), which come to 5.0% of the cell area in
the LVT run and 7.1% in the control. The tool's own summary line reports far
fewer (1 in the LVT run, 2,440 in the control, 299 in the last RVT run), so the
last run's record of 299 hold buffers understates them.

The tool's own lines, LVT run::

    Cells used:
      BUFx12f_ASAP7_75t_L: 2053
    Compute registers 10903, mean clock arrival 306.5 ps early at the fast corner, 599.3 ps late at the slow corner

    Clock clk
     636.84 source latency gen_lane[0].u_cone_lane.reset_n$_DFF_PN0_/CLK ^
    -156.88 target latency u_neutral_gather.u_clock_gate.u_cell/CLK ^
     509.96 setup skew

    0* | ... | -190.786 | -60614.8 | -11476.3 | 362 | u_track_input.u_clock_gate.u_cell/ENA
    final | ... | -25.776 | -103.6 | -535.9 | 38 | gen_lane\[5\].u_cone_lane.pt_sum\[4\]$_SDFFE_PP0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    0 | ... | -171.089 | -54238.059 | u_reset_synchronizer.first_stage$_DFF_PN0_/RESETN
    final | ... | -86.624 | -10760.897 | ...gen_bank[5].u_map_channel.sram_write_data[45]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Unit gates against their registers
-----------------------------------

Each gate's clock arrival at the slow corner is set against the mean arrival of
the registers below it, reached through tree buffers and the inner clock gates.
The enable slack is after repair, in the stage's own session with the scan
ports freed. Both columns come from the same placement.

==================  ==============  ==============  ==============  ==============
Unit gate           Lead, RVT (ps)  Lead, LVT (ps)  Enable, RVT     Enable, LVT
==================  ==============  ==============  ==============  ==============
Cone lanes 0 to 8   241 to 269      197 to 228      +27 to +117     +13 to +91
Neutral gather      399             331             -14.7           +32.6
Output sorter       281             247             +5.8            +9.7
Seed list           260             213             +98.7           +160.4
Track input         269             233             -40.0           -13.5
Track store         258             212             +107.8          +130.0
Vertex arbiter      236             195             +102.6          +141.0
==================  ==============  ==============  ==============  ==============

In both runs the worst enable paths after repair start at ``seed_load`` in
lane 0 or at the compute reset register. The remaining setup misses in the LVT
run are data paths (``accumulate_pt`` into the lanes' ``pt_sum``, -24.4 ps, and
the lanes into the output sorter, -18.9 ps).

Cost
----

The tree holds 31 more buffers than the RVT control, and 35 more delay buffers
balance the faster tree. At the slow corner a ``BUFx12f`` leaks 38.7 nW in LVT
against 5.7 nW in RVT (Liberty, mean over its states), so the tree adds about
0.07 mW of leakage. That is about 0.9% of the full-load power in the
`Power estimate at placement, LANES 9`_ and would raise its empty-crossing
ratio from 10.8% to about 11.6%, within the 15% bar. The power scripts were not run on this
tree. LVT cells are not SLVT, so the SLVT share is unchanged.

What follows
------------

The flow's tree stage still uses RVT buffers. The LVT tree is clearly better
for setup, but its hold repair ended 88 ps short where the RVT control's closed,
so the hold repair of the LVT tree must be understood before the buffer is
changed. The LVT run's first hold endpoint was the reset synchronizer's
``RESETN`` removal check (-171.1 ps), which the control did not show, and that
is the first place to look.

Neither tree removes the cause named in `Clock tree at LANES 9`_, the unit gates
clocked ahead of their registers, so the RTL or clock structure change proposed
there still stands. The scan input hold misses remain the worst hold paths in
the LVT run, so the chains still need ordering by clock branch after the tree.

What was not run
----------------

Only the tree stage and the ``func`` report were run. The ``shift`` report,
global and detailed routing, the power scripts and any sign-off check were not
run on this tree.
