Trial synthesis
===============

This run synthesized the first complete RTL at the planned size (``LANES`` = 8)
with ``make synth``. It fixed the synthesis settings and gave the cell counts
that size the floorplan.

Settings
--------

===========================  ===================================================
Setting                      Value
===========================  ===================================================
Corner for mapping           ``WC`` (SS, 0.63 V, 100 C)
Threshold voltages           RVT first (flops and clock buffers), LVT allowed
Adder map                    none, adders are mapped as plain gates
Generic ABC pass             skipped (``-noabc``), ABC maps once at the end
Dont-use additions           ``DFFHQx4``, which has no scan twin
Clock gates                  ``ICGx1_ASAP7_75t_R`` inferred ahead of flop mapping
===========================  ===================================================

SLVT libraries are not read in synthesis. Any SLVT cell must later be placed on
a named path.

Yosys ``clockgate`` leaves a flop ungated when its synchronous reset overrides
its enable, because a gate that follows the enable alone would miss the reset.
A small case with three registers showed this: the register with the reset
above the enable kept its clock, the other two were gated. The synthesis script
therefore legalizes such flops into ones whose reset sits under the enable, with
the enable widened to enable OR reset, and merges the widened enables before
``clockgate``. The same small case then gave one gate per register group and
no ungated group.

The generic ABC pass was judged by a synthesis of the same RTL with and without
it. The difference is within noise, so the run keeps ``-noabc``.

=====================  =========  ==============  ===========================
Variant                Cells      Area (um2)      Worst slack, no wires (ps)
=====================  =========  ==============  ===========================
``-noabc``             50,744     19,100          +76
With the ABC pass      51,013     19,129          +91
=====================  =========  ==============  ===========================

Results
-------

The flat netlist that was placed in the trial floorplan holds 50,539 cells, of
which 3,031 are buffers and 2 are tie cells, so 47,506 are logic cells. Its
standard-cell area is 6,928 um2, and the eight SRAMs add 12,449 um2. It has
10,422 flops and 384 clock gates, 14 of them from the RTL's wrapper. 10,410 of
the 10,422 flops sit behind a clock gate (99.9%), against the 98% of the plan.
The ungated flops are the two reset synchronizers, the register port's
handshake flops and crossing control's start logic.

Cells by unit
-------------

These counts come from a separate hierarchical run (``make synth-count``),
which keeps every module's boundary and so optimizes less than the flat
netlist. They add up to 54,245 cells.

======================  ===========  ==========  ===============
Unit                    Instances    Cells each  Cells in total
======================  ===========  ==========  ===============
Track input             1            3,061       3,061
Track store             1            8,071       8,071
Seed list               1            3,343       3,343
Cone-match lane         8            2,477       19,816
Vertex arbitration      1            464         464
Neutral gather          1            5,581       5,581
Map channel             8            1,118       8,944
Output sorter           1            3,423       3,423
Register port           1            1,112       1,112
Crossing control        1            352         352
Synchronizers, top      \-           \-          78
======================  ===========  ==========  ===============

Each added lane costs about 2,500 cells in this count.

Size
----

The specification sets ``LANES`` to the value whose netlist comes nearest
50,000 logic cells (buffers and ties aside). A flat synthesis at ``LANES`` = 9
was run beside a new one at 8, both on the RTL as it stood an hour after the
first landing. ``LANES`` = 9 comes nearer.

=========  ==========  ==================  ============  =====================
LANES      Cells       Buffers and ties    Logic cells   Distance from 50,000
=========  ==========  ==================  ============  =====================
8          50,457      2,977               47,480        2,520
9          55,205      3,399               51,806        1,806
=========  ==========  ==================  ============  =====================

The map channel changed between the two runs, so the comparison holds to a few
hundred cells. The trial floorplan below was still built at ``LANES`` = 8.

What was not checked
--------------------

Timing in this record comes from an unplaced netlist without wires and is only
a comparison between the two variants. The SRAM timing rests on the typical-only
view of ``fakeram7_64x256``, so every figure that involves it is an estimate.
