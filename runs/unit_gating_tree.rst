Unit clock gates at the root, judged at the tree stage
======================================================

This draft record judges the two-level clock gating of the specification
(*Clock gating and power*, *Clock tree*) at the tree stage, after
``flow/cts_repair.tcl`` and ``flow/cts_legalize.tcl``, before any routing. The
RTL is the unit gate change (commits ``4168fc8`` and ``d3742be``, merged), and
the flow is that of ``216afa7``. The placement came from ``make
build/flow/4_1_cts.odb NUM_CORES=6`` in an empty build folder, and the tree stage
was then run again on it, with its repair and legalization, as the method below
was worked out. The comparison is the fifth closure run's tree-stage database
(run record *Fifth closure run*, ``4_1_cts.odb`` MD5 ``cbb8e408``), measured here
the same way: ``scripts/power.py`` with parasitics estimated from placement and
activity from the gate-level simulation of each workload, and
``scripts/clock_report.py``, one session a corner.

Cause and method
----------------

The tree builder takes each clock gate as a sink of the tree above it and
balances the gated subtrees with delay buffers on the net above the gate. With
the unit gates on the clock net it put chains of up to nine delay buffers
between the root and the unit gates, as in the failed nesting of the first
routed run (run record *First routed database and sign-off run*). The flow now
hangs the always-running branch from a buffer of its own (``clock_always``)
before the tree is built, so that the root's net carries only the unit gates,
their enable registers, the reset copy and that buffer. After the tree is built
each of them is connected straight to the root, and the builder's buffers above
them are removed::

    Unit gates 8, registers on the root net 9
    Always-running branch: 163 clock pins
    Root net clknet_0_clk: 19 pins; removed 49 buffers above the subtrees
    Root net: 18 loads, the farthest 3.7 um from the root

The placement stage fixes these 17 cells on free sites within 5 um of the root's
site before global placement, and sizes the unit gates up to ``ICGx5``. From the
wrapper's ``ICGx1`` a gate's trunk of up to 100 um to its subtree had 300 ps of
transition at SS on a trial placement, against 89 ps from ``ICGx5``.

Inside each subtree two things set the latency. The deepest group gates, such as
the product register's gate of 122 registers on the always-running branch, took
89 ps from the gate's clock pin to its registers at FF from ``ICGx1``, and the
builder pads every other gate of the subtree up to them. Its delay chains also
came out too long: a gate's registers were about 4 ps later at FF for each delay
buffer above it than those of the gate without delay, up to 75 ps behind 12
buffers. The flow sizes the 107 group gates of more than 32 registers up to
``ICGx5`` before the tree, and after it moves each gate whose registers are more
than 10 ps late up its own chain to a net within 40 um that is about that much
earlier (89 delay buffers were then left without loads and removed). The nine
subtrees are then brought to the latest one's mean at FF by tree buffers between
each unit gate and its first buffer, placed beside that buffer::

    Round 0: 8 subtrees delayed toward 210.3 ps at the fast corner
    Subtree u_unit_gate_sorter.u_cell   655 registers, FF mean  201.4, 1% to 99%  192.2 to  212.4, SS mean  401.4, 2 at top
    Subtree u_unit_gate_track.u_cell   2712 registers, FF mean  207.6, 1% to 99%  168.7 to  224.6, SS mean  433.4, 2 at top
    Subtree clock_always               2066 registers, FF mean  221.0, 1% to 99%  194.3 to  243.5, SS mean  438.4, 0 at top

The SRAM taps, the port registers' gates and the ungated registers' tree are
tuned as before, but only among nets of their own subtree and with the SRAM taps
last. That tuning left the always-running branch 10.7 ps above the target, so the
subtree means end 19.6 ps apart at FF and 37.0 ps at SS.

Results
-------

The middle column is the same flow without the sizing of the group gates.

==============================================  =====================  =====================  =====================
Item (tree stage, placement parasitics)         Fifth closure run      Unit gates, ICGx1      Unit gates, final
==============================================  =====================  =====================  =====================
Full load, pileup, empty (mW, SS)               11.977, 5.713, 3.667   11.430, 4.865, 1.933   11.252, 4.733, 1.873
Empty / full (bar 15%, aim 13%)                 30.61%                 16.91%                 16.65%
Pileup / full (bar 45%, aim 42%)                47.70%                 42.56%                 42.06%
Clock network in an empty crossing (mW)         2.958                  1.266                  1.217
``clk`` mean insertion SS / TT / FF (ps)        428.7 / 291.1 / 216.1  475.0 / 319.7 / 235.0  421.7 / 283.5 / 208.1
``clk`` skew SS / TT / FF (ps)                  139.1 / 103.8 / 84.2   488.0 / 333.2 / 248.2  413.0 / 284.0 / 214.4
Same, without the nine registers at the root    \-                     181.0 / 116.7 / 88.9   175.7 / 123.5 / 96.5
Farthest ``trk_`` register SS / TT / FF (ps)    26.7 / 20.1 / 16.7     41.2 / 32.4 / 27.4     24.3 / 17.2 / 15.6
Farthest ``map_`` register SS / TT / FF (ps)    62.9 / 45.7 / 36.8     61.7 / 53.2 / 48.8     40.7 / 35.2 / 31.9
Farthest ``cand_`` register SS / TT / FF (ps)   12.3 / 7.0 / 4.1       9.0 / 6.6 / 5.3        28.6 / 20.6 / 16.2
Reset copy (``rst_n``) SS / TT / FF (ps)        \-                     348.9 / 255.7 / 204.3  300.0 / 219.5 / 175.2
Other ``rst_n`` registers SS / TT / FF (ps)     5.6 / 1.5 / 0.6        \-                     2.9 / 3.6 / 6.8
SRAM clock lead at FF (ps, at least 65)         78.1 to 88.9           56.4 to 66.2           54.2 to 66.5
Setup WNS, TNS after repair (ps, SS)            +2.7, 0                -110.7, -5,697         -34.1, -119
Hold WNS after repair (ps, FF)                  +6.8                   +4.8                   +8.0
Hold buffers                                    1,893                  3,530                  2,712
Delay buffers above the unit gates              \-                     0                      0
Delay buffers below the unit gates              \-                     100 builder,           99 builder,
                                                                       54 latency             29 latency
Delay buffers on the always-running branch      238 builder, 6 tuning  64 builder, 16 tuning  51 builder, 13 tuning
Standard-cell area (um2)                        8,785.2                8,874.0                8,809.8
==============================================  =====================  =====================  =====================

The port register offsets are the farthest register of each group from the
mean, midway between early and late at each corner as sign-off counts them,
against the port skew bar of 49.9 ps. The SRAM leads come from the clock
report's one-corner sessions; the tree stage's own session, with both corners
loaded, read 60.7 to 72.6 ps. A first tree with neither the correction of the
surplus delay nor the sizing drew 11.921, 5.299 and 2.231 mW (18.72% and
44.45%), with 105 builder delay buffers on the always-running branch.

The final empty crossing splits by kind and branch as follows, from the same
power reports (``test=empty``, with full load beside it).

================================================  ===========  ==========
Owner (mW, SS)                                    Empty        Full load
================================================  ===========  ==========
Always-running branch, delay buffers              0.353        0.353
Always-running branch, tree below group gates     0.307        0.522
Always-running branch, tree above group gates     0.198        0.198
Always-running branch, SRAM taps                  0.131        0.131
Always-running branch, group gates                0.084        0.093
Always-running branch, register clock pins        0.060        0.316
Units, tree buffers                               0.093        1.811
Units, delay buffers (builder's and latency)      0.012        0.614
Units, group gates and unit gates                 0.001        0.218
Units, register clock pins                        0.000        2.287
Root buffer, registers at the root, ``reg_clk``   0.044        0.044
Map write path                                    0.224        0.354
Logic                                             0.361        4.312
Total                                             1.873        11.252
================================================  ===========  ==========

By unit, the empty crossing's largest owners are the neutral gather 0.592, the
map write path 0.514, the shared clock tree 0.335 and crossing control 0.133 mW,
and the cone lanes fell from 0.381 to 0.114 mW.

Reset copy on the always-running branch
---------------------------------------

A ``make build/flow/4_1_cts.odb NUM_CORES=6`` in the main checkout's build
folder at ``221c8a8``, with the flow of ``216afa7``, gave the same
``4_1_cts.odb`` as the measured tree (MD5 ``198022dc``), so the figures above
rebuild from the committed files. The reset copy's offset then came from the
flow alone: it is fixed beside the root, and ``flow/cts.tcl`` hung it on the
root's net. The flow now leaves it on the always-running branch, still fixed beside the root, so that it is clocked with the other
``rst_n`` registers. Its path to the unit gates stays a few micrometres long.
The tree stage run again on the same ``3_2_detail_place.odb`` at 6 threads,
and measured in the same way, gave:

=============================================  =====================  =====================
Item (tree stage, placement parasitics)        Reset copy at root     Reset copy on branch
=============================================  =====================  =====================
Full load, pileup, empty (mW, SS)              11.252, 4.733, 1.873   11.248, 4.730, 1.870
Empty / full, pileup / full                    16.65%, 42.06%         16.62%, 42.05%
``rst_n`` registers SS / TT / FF (ps)          300.0 / 219.5 / 175.2  10.9 / 1.5 / 2.8
Farthest ``map_`` register SS / TT / FF (ps)   40.7 / 35.2 / 31.9     51.0 / 36.8 / 30.2
SRAM clock lead at FF (ps, at least 65)        54.2 to 66.5           59.4 to 66.6
Setup WNS, TNS after repair (ps, SS)           -34.1, -119            -24.2, -47
Hold WNS after repair (ps, FF)                 +8.0                   +8.9
=============================================  =====================  =====================

The ``rst_n`` registers now stand within 11 ps of the mean at every corner.
The tree below moved with the new sink, and the farthest map write register
is now 51.0 ps from the mean at SS, 1.1 ps over the port skew bar. The
setup misses are still at the map registers' gate enables (-25.2 ps in the
clock report).

What failed or went unchecked
-----------------------------

* Neither aim is met at the tree stage: empty 16.65% against 13% (and the
  specification's 15%), pileup 42.06% against 42%. The remaining owner is the
  always-running branch, which runs in every cycle: 0.353 mW of delay buffers
  that balance its 154 group gates against its deepest ones (the product and
  track port registers in the west), and 0.505 mW of tree buffers. Without that
  delay the empty crossing would come to about 1.52 mW of 10.90, or 13.9%, an
  estimate that is not a run.
* Setup fails after repair by 34.1 ps at the enables of nine map register gates
  (``gen_tower[*].u_clock_gate``), whose enables come from ``map_valid`` and
  ``map_row``, and these gates stand up to 25 ps late at FF. Their delay chain
  stands 63 um away, below the SRAM block, and moves to other nets of the
  always-running branch went back and forth for six rounds.
* The SRAMs lead by 54.2 to 66.5 ps at FF in the clock report, six of eight
  below the 65 ps that the SRAM's input hold needs.
* The reset copy ``u_reset_synchronizer.gate_reset`` is set from ``rst_n`` and
  is therefore a port register of ``rst_n``. Clocked at the root it stood
  300 ps ahead of the mean at SS. The flow now leaves it on the always-running
  branch (section above). The specification's *Enable timing* still places it
  at the root.
* The common latency is 422 ps at SS, not the 250 ps that *Enable timing*
  assumes. The enable registers met setup after repair, by 10.6 ps at
  ``unit_enable_track``.
* ``-delay_buffer_derate 0.6`` was tried against the surplus delay and changed
  nothing: the tree had the same 306 delay buffers, so the option does not reach
  the balancing of gated subtrees.
* The comments of ``flow/global_place.tcl`` were tidied after the placement
  that this record measures, so its stamp differs and ``make`` will place again.
  The measured tree was built by the committed ``flow/cts.tcl`` in a scratch
  folder and copied into the build folder, and its repair and legalization
  were run with the Makefile's commands. No ``make`` from an empty folder at
  the committed flow has reproduced these figures yet.
* The tree with the reset copy on the branch was built from the same
  placement by the tree, repair and legalization scripts run by hand, not by
  ``make``.
* Not run: the IR drop around the root (design review row 30), the scan shift
  through the chains with the enable registers at their tails, the floorplan
  check, the ``shift`` mode reports and anything after the tree stage.
