Unit clock gates at the root, judged at the tree stage
=====================================================

This draft record judges the two-level clock gating of the specification
(*Clock gating and power*, *Clock tree*) at the tree stage, after
``flow/cts_repair.tcl`` and ``flow/cts_legalize.tcl``, before any routing. The
RTL is the unit gate change (commits ``4168fc8`` and ``d3742be``, merged), and
the flow is this branch at ``9d8273a``. The run was ``make build/flow/4_1_cts.odb
NUM_CORES=6`` from an empty build folder, with the tree stage run again twice on
its placement while the method below was worked out. The comparison is the fifth
closure run's tree-stage database (run record *Fifth closure run*, ``4_1_cts.odb``
MD5 ``cbb8e408``), measured here the same way: ``scripts/power.py`` with
parasitics estimated from placement and activity from the gate-level simulation
of each workload, and ``scripts/clock_report.py``, one session a corner.

Cause and method
----------------

The tree builder takes each clock gate as a sink of the tree above it and
balances the gated subtrees with delay buffers on the net above the gate. Given
the unit gates on the clock net, it put chains of up to nine delay buffers
between the root and the unit gates, the same as the failed nesting of the first
routed run (run record *First routed database and sign-off run*). The flow now
hangs the always-running branch from a buffer of its own (``clock_always``) before
the tree is built, so that the root's net carries only the unit gates, their
enable registers, the reset copy and that buffer. After the tree is built, each
of them is connected straight to the root, and the builder's buffers above them
go::

    Unit gates 8, registers on the root net 9
    Always-running branch: 163 clock pins
    Root net clknet_0_clk: 19 pins; removed 49 buffers above the subtrees
    Root net: 18 loads, the farthest 3.7 um from the root

The placement stage fixes these 17 cells on free sites within 5 um of the root's
site before global placement, and sizes the unit gates up to ``ICGx5``, because
from the wrapper's ``ICGx1`` a gate's trunk of up to 100 um to its subtree had
300 ps of transition at SS on a trial placement, against 89 ps from ``ICGx5``.

Inside each subtree the builder's delay chains came out too long. On the
always-running branch a gate's registers were about 4 ps later at FF for each
delay buffer above the gate than the registers of the one gate without delay
(215.4 ps), up to 75 ps later behind 12 buffers. The flow therefore moves each
gate whose registers are more than 10 ps late up its own chain, to a net within
40 um that is about that much earlier; 103 delay buffers were then left without
loads and removed. The nine subtrees are then brought to the latest one's mean
at FF by tree buffers between each unit gate and its first buffer, placed beside
that buffer::

    Round 0: 8 subtrees delayed toward 239.7 ps at the fast corner
    Subtree u_unit_gate_seed.u_cell     459 registers, FF mean  232.0, 1% to 99%  229.8 to  235.0, SS mean  467.5, 8 at top
    Subtree u_unit_gate_track.u_cell   2712 registers, FF mean  233.6, 1% to 99%  209.6 to  246.2, SS mean  486.6, 5 at top
    Subtree clock_always               2066 registers, FF mean  241.6, 1% to 99%  210.5 to  278.7, SS mean  477.0, 0 at top

The subtree means end within 9.6 ps of each other at FF and 19.1 ps at SS. The
SRAM taps, the port registers' gates and the ungated registers' tree are tuned
as before, but only among nets of their own subtree, with the SRAM taps last.

Results
-------

=============================================  =====================  =====================
Item (tree stage, placement parasitics)        Fifth closure run      Unit gates
=============================================  =====================  =====================
Full load, pileup, empty (mW, SS)              11.977, 5.713, 3.667   11.430, 4.865, 1.933
Empty / full (bar 15%, aim 13%)                30.61%                 16.91%
Pileup / full (bar 45%, aim 42%)               47.70%                 42.56%
Clock network in an empty crossing (mW)        2.958                  1.266
``clk`` mean insertion SS / TT / FF (ps)       428.7 / 291.1 / 216.1  475.0 / 319.7 / 235.0
``clk`` skew SS / TT / FF (ps)                 139.1 / 103.8 / 84.2   488.0 / 333.2 / 248.2
Same, without the nine registers at the root   \-                     181.0 / 116.7 / 88.9
Farthest ``trk_`` register SS / TT / FF (ps)   26.7 / 20.1 / 16.7     41.2 / 32.4 / 27.4
Farthest ``map_`` register SS / TT / FF (ps)   62.9 / 45.7 / 36.8     61.7 / 53.2 / 48.8
Farthest ``cand_`` register SS / TT / FF (ps)  12.3 / 7.0 / 4.1       9.0 / 6.6 / 5.3
Farthest ``rst_n`` register SS / TT / FF (ps)  5.6 / 1.5 / 0.6        348.9 / 255.7 / 204.3
SRAM clock lead at FF (ps, at least 65)        78.1 to 88.9           56.4 to 66.2
Setup WNS, TNS after repair (ps, SS)           +2.7, 0                -110.7, -5,697
Hold WNS after repair (ps, FF)                 +6.8                   +4.8
Hold buffers                                   1,893                  3,530
Delay buffers above the unit gates             \-                     0
Delay buffers below the unit gates             \-                     100 builder, 54 latency
Delay buffers on the always-running branch     238 builder, 6 tuning  64 builder, 16 tuning
Standard-cell area (um2)                       8,785.2                8,874.0
=============================================  =====================  =====================

The port register offsets are midway between early and late at each corner, as
sign-off counts them, against the port skew bar of 49.9 ps. The SRAM leads are
from the clock report's one-corner sessions; the tree stage's own session, with
both corners loaded, read 65.0 to 74.9 ps. A first tree without the correction of
the surplus delay drew 11.921, 5.299 and 2.231 mW (18.72% and 44.45%), with 105
builder delay buffers on the always-running branch.

By kind and branch, the empty crossing's 1.933 mW splits as follows, from the
same power reports (``test=empty``, with full load beside it).

================================================  ===========  ==========
Owner (mW, SS)                                    Empty        Full load
================================================  ===========  ==========
Always-running branch, delay buffers              0.440        0.440
Always-running branch, tree below group gates     0.307        0.522
Always-running branch, tree above group gates     0.159        0.159
Always-running branch, SRAM taps                  0.131        0.131
Always-running branch, group gates                0.084        0.091
Always-running branch, register clock pins        0.060        0.316
Units, tree below unit gates and group gates      0.093        1.788
Units, delay buffers (builder's and latency)      0.014        0.710
Units, group gates and unit gates                 0.001        0.208
Units, register clock pins                        0.000        2.288
Root buffer, registers at the root, ``reg_clk``   0.045        0.045
Map write path                                    0.228        0.395
Logic                                             0.367        4.338
Total                                             1.933        11.430
================================================  ===========  ==========

By unit, the empty crossing's largest owners are the shared clock tree 0.517,
the map write path 0.496, the neutral gather 0.479 and crossing control 0.134
mW, and the cone lanes fell from 0.381 to 0.115 mW.

What failed or went unchecked
-----------------------------

* Neither aim is met at the tree stage: empty 16.91% against 13% (and the
  specification's 15%), pileup 42.56% against 42%. The remaining owner is the
  always-running branch, which runs in every cycle: 0.440 mW of delay buffers
  that balance its 154 group gates against its deepest one (122 registers,
  89 ps below its gate at FF), and 0.466 mW of tree buffers. Without that delay
  the empty crossing would come to about 1.49 mW of 10.99, or 13.6%, an
  estimate that is not a run.
* Setup fails after repair, -110.7 ps at the map registers of the west
  channel. Their gates came out 35 ps late at FF, so hold repair put up to six
  buffers on each ``map_word`` pin path, which cost the setup at SS. The moves
  to earlier nets went back and forth for six rounds: the gates' own delay chain
  stands 63 um away, below the SRAM block. The gate enables from ``map_`` miss
  setup by up to 76.8 ps at SS in the clock report.
* The reset copy ``u_reset_synchronizer.gate_reset`` is set from ``rst_n`` and
  is therefore a port register of ``rst_n``, but the specification clocks it at
  the root, 349 ps ahead of the mean at SS, far outside the port skew bar of
  49.9 ps. This needs a change of the RTL or of the plan (for example a copy
  whose assertion is not a path from ``rst_n``), which this record does not make.
* The common latency at SS is 475 ps, not the 250 ps that *Enable timing*
  assumes. The enable registers still met setup after repair (+5.0 ps at
  ``unit_enable_group`` of lane group 2).
* ``-delay_buffer_derate 0.6`` was tried against the surplus delay and changed
  nothing: the tree had the same 306 delay buffers, so the option does not
  reach the balancing of gated subtrees.
* Not run: the IR drop around the root (design review row 30), the scan shift
  through the chains with the enable registers at their tails, the floorplan
  check, the ``shift`` mode reports and anything after the tree stage.
