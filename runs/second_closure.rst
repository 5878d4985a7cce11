Second closure run: grid, port buffers and an ECO that routes again
====================================================================

This run took the closure run's misses (run record `Closure run: one-level
gating to sign-off`_) to their causes and built the block again on 8 threads, with ``make``
aimed at ``$(BUILD)/5_2_detail_route.odb``.
Synthesis, floorplan and taps were unchanged and kept. The power grid, scan
flops and global placement ran at commit ``3789f05``, detailed placement
through detailed route at ``5b4a978``, whose change was the detailed
placement's reach. ``make signoff NUM_CORES=8`` then ran at
commit ``43d2799`` from the ECO stage on: ECO with its default
``ECO_REPAIR=2``, fill, the final database, the GDS,
``signoff run signoff/tau_slice.toml --record`` and the own scripts. The
inputs of every stage up to detailed route are the same at ``5b4a978`` and
``43d2799`` (the commits between change only ``flow/eco.tcl`` and
``flow/eco_clock.tcl``), so a clean checkout of ``43d2799`` rebuilds this
database with that one command. That has not been run separately.

.. _Closure run\: one-level gating to sign-off: closure.rst

Changes and their causes
------------------------

* VSS drop 3.02% at (121.7, 65.3) um. Cause: the top row under the two
  abutting middle SRAMs; its VSS rail at y = 65.34 um got no via from the M5
  straps, which the 2 um SRAM halo stopped on that rail, so the row was fed
  from the channels 60 um apart. Change: the SRAM grid's halo is 1.5 um below
  the SRAMs (``flow/pdn.tcl``), inside the rows' 2 um cut, so that the M5
  straps reach past that rail. The new grid has 111 VSS vias under the middle
  pair between y = 64 and 67.3 um, against 75 (counted by a script on both
  grids).
* 205 map ports with no buffer between pin and logic. Cause: the flow never
  buffered its ports; a pin counted as buffered only where hold repair had put
  a buffer at it. Change: ``buffer_ports -inputs`` with ``BUFx4f`` at
  detailed placement, 453 input buffers before any repair.
* The ECO stage never completed. Cause: routing only the touched nets (see
  `ECO on the closure run's database`_). Change: the ECO removes every
  signal wire and routes the block again (pin access, global and detailed
  route).
* Port skew 62.8 ps at SS. Cause: the gates are tuned at FF on placement
  parasitics; the new tree also left east channel gates up to 40.1 ps late
  at FF. Change: the ECO moves lagging gates to an earlier ungated tree net
  and delays leading ones, to 20 ps at SS on the extracted routed database.

The reach of the detailed placement became the later stages' 2,000 sites and
400 rows, after eight input buffers of map pins above the SRAM block found no
free site within 100 rows (DPL-0036 in the first try of this build).

ECO on the closure run's database
---------------------------------

Before this build, the ECO was tried twice more on the closure run's routed
database, in a scratch folder, with the script run directly on 6 threads.

1. Routing only the 2,848 touched nets, with the guides of every other net
   cleared and a plain ``global_route`` (which routes only the nets without
   wires: 4.7 minutes here, against more than 46 for the incremental mode's
   end in the closure record). The detailed router's first iteration had
   793,801 markers at 30% and 1,275,957 at 60%, against wires of kept nets
   that it could not move, and the run was stopped.
2. With every signal wire removed and the block routed again: pin access,
   global route (5.6 minutes, no overflow) and detailed route (0 markers after
   7 iterations). The stage took 89.7 minutes in all. On its own extraction
   before and after:

   ================================  ==================  ==================
   Item (``func``, ECO extraction)   Before the ECO      After the ECO
   ================================  ==================  ==================
   Setup WNS, TNS (ps)               -32.06, -141.4      -337.33, -16,932.5
   Hold WNS, TNS (ps)                -34.74, -156.3      -37.38, -117.4
   Slew misses                       35                  281
   ================================  ==================  ==================

   The worst setup path after it, ``map_word[160]`` into a map write register
   of the east channel, starts at a pin that drives 37.1 fF and passes three
   hold buffers (``BUFx2``), two of which drive 35.6 and 38.9 fF over the SRAM
   block, with transitions of 300 and 322 ps. The 251 port buffers that the
   ECO had added touched 2,848 nets; their new nets were repaired on
   wire-load estimates (EST-0027), since they had no wires yet, and their
   routes crowded the block. The port buffers therefore moved to placement,
   and the ECO's setup and hold margins to 10 ps.

Stages of the new build
-----------------------

=================================  ==================  ==================
Item                               Closure run         This run
=================================  ==================  ==================
Input buffers at placement         none                453
Setup after detailed placement     \-                  -19.67 ps before
                                                       repair
Tree: ``clk`` mean arrival, SS     400.8 / 201.8       399.7 / 201.7
late / FF early (ps)
Tree: SRAM lead at FF (ps)         51.9 to 73.9        63.0 to 74.5
Tree: setup / hold before repair   -209.5 / \-         -193.4 / -87.2
(ps)
After repair: setup / hold (ps)    -44.89 / +0.26      +2.72 / +6.75
Hold buffers at the tree           1,883               1,893
Global route: setup / hold before  -130.2 / -5.9       -227.9 / -7.5
repair (ps)
Global route: setup / hold at the  -63.9 / -23.6       -11.17 / +8.61
end (ps)
Global route: hold buffers         90                  138
Global route: extra iterations     10                  18
Detailed route: markers by         21,650 ... 0 (7)    22,656 ... 0 (10)
iteration
=================================  ==================  ==================

The global router's usage is highest over the two middle SRAMs, where the
map bus crosses the block, and at the top of the east channel, where the
input buffers of the map pins above the SRAMs came to rest: the last 34
markers of detailed routing were there, at (164, 159) um.

Stage times
-----------

=================================  ==================  ==================
Stage                              Closure run         This run
=================================  ==================  ==================
Grid and scan                      1.0 min, with       0.6 min
                                   floorplan, taps
Global placement                   12.0 min            14.3 min
Detailed placement                 1.6 min             1.5 min
Clock tree and tuning              6.7 min             6.8 min
Repair after the tree              6.3 min             5.5 min
Global route with repair           21.7 min            38.4 min
Detailed route                     47.5 min            62.7 min
=================================  ==================  ==================

A second run of 6 threads (the ECO trials above) shared the machine for most
of the time from the power grid to detailed route, which made 14 threads in
all.

ECO on this build's routed database
-----------------------------------

``make signoff NUM_CORES=8`` at ``43d2799`` ran the ECO stage with its
default ``ECO_REPAIR=2`` in 69.3 minutes on 8 threads (a CI run of 8 threads
shared the machine for 25 of them). It buffered 49 ports that still met
logic, moved 4 lagging port register gates to earlier tree nets and put 49
delay buffers in front of leading ones (every gate within 20.0 ps of the
mean at SS on its extraction), split one slow leaf clock net, inserted 20
buffers for slew and resized 41 cells for setup (37 of them threshold
voltage swaps). Hold repair did not run (see below). The full reroute then
ended at 0 markers after 6 iterations (22,432, 3,220, 2,339, 126, 20, 0).
On its own extraction:

================================  ==================  ==================
Item (``func``, ECO extraction)   Before the ECO      After the ECO
================================  ==================  ==================
Setup WNS, TNS (ps)               -21.60, -82.4       -122.49, -2,522.9
Hold WNS, TNS (ps)                +0.01, 0            -34.57, -248.6
Slew misses                       47                  100
================================  ==================  ==================

Two causes, read from the paths on the ECO's extraction:

* Setup and slew: the reroute is worse than the route that it replaced on
  the map bus. The worst path, ``map_word[153]`` into a map write register
  of the west channel, starts with the pin itself driving 39.7 fF
  (169.8 ps transition) to the first of three hold buffers, then the input
  buffer ``input7833`` and a ``BUFx16f`` into the register, whose data
  transition is 125.6 ps; 62 of the 100 slew misses are map write register
  data pins. The global route stage shaped these nets over two rounds of
  repair and incremental routing; one global route of the whole block from
  scratch does not, and on the closure run's database the same reroute gave
  -337.3 ps.
* Hold: the stage decided which repairs to run from the routed database's
  reading before its clock steps, and hold read +0.01 ps there, so hold
  repair was skipped. The delay buffers then clocked map write register
  groups later, and scan paths from a neighbouring group's register into
  them came 34.6 ps short (``tower_word[17]`` to ``tower_word[19]``'s
  ``SI``, through the ECO's delay buffers ``eco_clock_delay10586`` and
  ``eco_clock_delay10606``). Each repair now runs whatever the first reading
  was (commit ``fde2978``, which has not run yet).

The ECO's result was not taken to sign-off: its own extraction was worse on
every count than the routed database's. ``make signoff NUM_CORES=8
ECO_REPAIR=0`` at the same commit passed the routed database through and
gave the figures below.

Sign-off
--------

``make signoff NUM_CORES=8`` at ``43d2799`` had run fill, the final database
and the GDS on the ECO's result and started the sign-off command; that was
stopped once the ECO's own extraction read worse. ``make signoff NUM_CORES=8
ECO_REPAIR=0`` at the same commit then took 39.6 minutes: the ECO stage
passing the routed database through, fill, final database and GDS in 2.8
minutes, ``signoff run signoff/tau_slice.toml -j 8 --record`` in 26.9
minutes and the own scripts in 9.9. The sign-off command read ``SIGNOFF
FAIL``, only because three rows of ``signoff/pending`` had nothing left under
them: hold in ``func`` and in ``shift`` and the VSS drop now pass. With those
rows removed and the rest updated (commit ``620e6c3``; ``f8707b1`` later
reworded one reason), the same command on
the same database, in 27.4 minutes, gave these lines (notes left out, long lines cut at 170
characters, the pending reasons dropped)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  bench        16 of 16 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 67 s
    PASS  crossings    5 of 5 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  placement    4 of 4 items passed, 288 s
    PASS  grid         7 of 7 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 432 s
    PASS  macros       7 of 7 items passed, 438 s
    PASS  lvs          7 of 7 items passed, 477 s
    OPEN  electrical   6 of 13 items passed, 515 s
            fail slew/func/SS: 32 pins over; worst _57874_/Y 0.3617 ns (at most 0.32), _57805_/Y 0.351 ns (at most 0.32)
            fail slew/func/TT: 5 pins over; worst _94384_/SE 0.3232 ns (at most 0.32), _94437_/SE 0.3222 ns (at most 0.32)
            fail slew/func/FF: 20 pins over; worst _94384_/SE 0.3375 ns (at most 0.32), _94437_/SE 0.3365 ns (at most 0.32)
            fail slew/shift/SS: 32 pins over; worst _57874_/Y 0.3617 ns (at most 0.32), _57805_/Y 0.351 ns (at most 0.32)
            fail slew/shift/TT: 5 pins over; worst _94384_/SE 0.3232 ns (at most 0.32), _94437_/SE 0.3222 ns (at most 0.32)
            fail slew/shift/FF: 20 pins over; worst _94384_/SE 0.3375 ns (at most 0.32), _94437_/SE 0.3365 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[1], scan_out[4], scan_out[6], scan_out[8]
    PASS  parasitics   3 of 3 items passed, 517 s
    PASS  corners      11 of 11 items passed, 518 s
    OPEN  slack        47 of 48 items passed, 519 s
            fail setup/func/SS: -0.022444 ns (at least 0), map_word[150] to u_neutral_gather.gen_channel[0].gen_register[1].gen_tower[4].tower_word[22]$_DFF_P_/D; 16 of 22214
    PASS  power        4 of 4 items passed, 537 s
    PASS  rtl          6 of 6 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  exceptions   3 of 3 items passed, 1302 s
    PASS  constrained  19 of 19 items passed, 1302 s
    OPEN  clocks       13 of 16 items passed, 1302 s
            fail port_skew/func/SS/clk: 0.066738 ns (at most 0.0499), u_neutral_gather.map_bx_q[5]$_DFFE_PP_/CLK at 0.3136, mean 0.3803; 16 of 1275 port registers over
            fail slew/func/TT: 99.11 ps (at most 60), u_output_sorter.candidate[7]$_DFFE_PP_/CLK; 1 of 9822 pins over
            fail slew/shift/TT: 99.11 ps (at most 60), u_output_sorter.candidate[7]$_DFFE_PP_/CLK; 1 of 9822 pins over
    PASS  sdc          21 of 21 items passed, 1304 s
    PASS  routing      5 of 5 items passed, 1587 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  drc          3 of 3 items passed, 1630 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=44 bench_crossing_cycles=25 synth_cells=54060 die_area_um2=39997 core_area_um2=38392 cell_area_um2=8818.3 wire_length_um=4.7509e+05 power_mw
    SIGNOFF OPEN tau_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the closure run, hold now passes in ``func`` and ``shift`` at every
corner (+0.78 ps at the worst), and so does the static IR drop on both
supplies, with VSS at 2.39% at an SRAM pin of bank 2 and VDD at 2.10% (3.02% and 2.08% before). The map ports have their
buffers. Setup at SS is 4.5 ps worse (-22.4 ps against -17.9 ps, 16
endpoints), on the same kind of path: ``map_word[150]`` into a map write
register of the west channel. Of the 32 slew pins at SS, the worst are the
drivers of the write data bits of the east channel (``_57874_``, an
``OA21x2`` at (165.6, 157.4) um that drives ``channel_data[476]`` into four
SRAMs, 362 ps) and the clock gates' scan enable pins, which are worse at FF
(20 pins, 338 ps) than at SS. The four ``scan_out`` ports without a buffer are
driven by their chains' last flops: the input buffers at placement leave the
outputs out, and the ECO's port buffers were not taken. Port skew is
66.7 ps at SS on ``u_neutral_gather.map_bx_q[5]``, whose gate the tree stage
tuned at FF on placement parasitics (40.1 ps at FF, 49.3 at TT), and the
clock slew miss is again ``u_output_sorter.candidate[7]`` (99.1 ps at TT).

Own scripts on the final database
---------------------------------

======================================  ========================  ==========  ======
Script                                  Figure                    Bar         Result
======================================  ========================  ==========  ======
``fourstate.py``                        no unknown control        \-          pass
                                        output after reset
``scan_shift.py``                       9 chains, 9,818 flops     \-          pass
                                        shifted at 100 MHz
``netlist_shares.py``, gates below      0                         0           pass
gates
``netlist_shares.py``, enables from     0                         0           pass
the insert loop
``netlist_shares.py``, gated flops      99.86%                    >= 90%      pass
``netlist_shares.py``, SLVT cells       0.00%                     <= 32%      pass
``netlist_shares.py``, hold buffers     1.67% (2,015 cells,       < 8%        pass
                                        147.2 um2)
``power.py``, empty / full              31.59%                    <= 15%      fail
``power.py``, pileup / full             48.29%                    <= 45%      fail
``clock_report.py``, port skew          66.7 / 49.3 / 40.1 ps     49.9 ps     fail
SS / TT / FF                                                                  at SS
``clock_report.py``, clock slew at TT   99.1 ps, one pin          60 ps       fail
``clock_report.py``, setup at the       +21.4 ps at SS            >= 0        pass
enables reached from ports
``clock_report.py``, utilization        33.99% of the core less   \-          \-
                                        the SRAMs
======================================  ========================  ==========  ======

The clock report's insertion delay at the register clock pins:

=====================  ============  ============  ============
``clk``                SS, late      TT, midway    FF, early
=====================  ============  ============  ============
Mean (ps)              410.9         279.2         207.9
Skew (ps)              135.5         97.3          77.9
SRAM lead on the mean  163.1 to      104.8 to      74.0 to
(ps)                   195.8         126.4         92.3
=====================  ============  ============  ============

Power
-----

``scripts/power.py`` on the final database, with the sign-off run's SS
parasitics and the activity of the gate-level simulation of each workload:
12.950 mW at full load, 6.254 mW mean pileup and 4.092 mW for an empty
crossing (31.59% and 48.29%; 12.815, 6.173 and 4.055 mW in the closure run).
The clock network is 3.358 mW of the empty crossing, 1.730 mW of it the
ungated tree's delay buffers. Nothing in this run aimed at power, and the
three tree-stage attempts of the closure record stand. Sign-off's own power
check read ``power_mw = 48.001`` for ``test=workload``.

Operand isolation holds as before in ``test=pileup``: the track input
multipliers (873 cells) toggled 0 times in the 650 cycles without a valid
track, and the seven empty cone lanes 0.0008 times a net a cycle, all of it in
the pT accumulator.

What stays open, and what comes next
------------------------------------

* Setup, slew and port buffers on the map bus: the map pins sit on the north
  edge over the SRAM block, and a pin's first cell can only stand in a
  channel or below the block, 31 um from its pin on average and up to 117 um
  (Manhattan, on the final database). Next: place the map pins over the channels,
  or route the map bus's first segment on M6 and M7 with a non-default rule;
  buffer the ``scan_out`` outputs at placement as well.
* The ECO does not work on this block as written, in either form: routing
  only the touched nets makes the detailed router fail against the kept wires,
  and routing the block again loses what the global route stage's repairs did
  for the map bus. Its three attempts are in the closure record and above.
  The port register gate tuning at SS and the slow clock split belong in the
  global route stage, where the incremental route works, ahead of the last
  repair.
* Port skew and clock slew: the same two registers as in the closure run,
  left by the tree stage. Tuning the gates at SS on the global route's
  parasitics is the next attempt.
* Power: as in the closure record.

Known weaknesses of this run: the ECO's port gate walk and the walk over the
ungated tree repeat ``flow/cts.tcl``'s (``duplicates`` flags the second);
``flow/cts.tcl`` was not changed so that the tree stage would not be redone.
The stages up to detailed route and the ECO ran beside other runs of 6 and 8
threads, which made their times longer than on a quiet machine.
