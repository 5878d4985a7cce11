First routed database and sign-off run
======================================

This run took the frozen RTL from the tree stage of `Clock tree on the frozen
RTL, and the pin registers' gates`_ (the second run, with the pin register
gates moved) through global route, detailed route, fill, the final database
and the GDS, on 8 threads, and then ran ``signoff run signoff/tau_slice.toml``
in full. The ECO stage was passed through with ``ECO_REPAIR=0``, because the
detailed route alone took two hours and the misses it would have met are the
design's, not an ECO's (see `What follows`_). It answers whether the flow
reaches a routed database and GDS, and lists every miss of the first full
sign-off run.

.. _Clock tree on the frozen RTL, and the pin registers' gates: clock_tree_port_registers.rst

Global route
------------

The stage ran for 92 minutes, most of it in the incremental routes after
repair. Global routing needed no extra iteration at first and ended with no
overflow; 40,685 of 122,976 gcells are above 80% of their tracks, most of them
over the SRAMs, whose obstructions take their lower layers. The worst spot
off the SRAMs is the top of the west SRAM channel, beside the map input
register.

===============================  ==================  ==================
Item                             Before repair       End of stage
===============================  ==================  ==================
WNS, TNS (``func``, slow)        -130.7, -12,587     -310.1, -2,432
Hold WNS, TNS (fast)             -15.2, -80          -17.2, -1,638
Setup violating endpoints        695                 \-
Hold violating endpoints         769                 \-
Hold buffers inserted            \-                  737
Overflow                         0                   0
Total wire length                \-                  573,974 um
===============================  ==================  ==================

Slack is in ps on global route parasitics, in the stage's session with the scan
ports freed. The setup repair ended at -71.9 ps (``map_valid`` into the map
input register's gate) before hold repair; hold repair then took the worst path
to -310.1 ps. A separate report session, which routes the stage's database
again, read -293.1 ps and a hold WNS of -179.6 ps::

    Failing endpoints by unit (start -> end: endpoints, worst slack)
      port -> neutral_gather                       22    -293.13
      neutral_gather -> neutral_gather             92    -219.40
      port -> tau_slice                             3     -96.86
      tau_slice -> cone_lane                       34     -28.57
      cone_lane -> output_sorter                    6      -4.87
      neutral_gather -> tau_slice                   1      -0.99

The ``shift`` mode met setup (+6,373 ps) and hold (+18.2 ps).

.. image:: first_route_congestion.png
   :width: 480
   :alt: Global route usage, red over 90% of the tracks

Detailed route
--------------

The router's violation count by iteration::

    25231 5092 4823 1146 743 588 545 442 376 277 139 122 107 99 91 91 15

The first iteration took about 30 minutes and later ones 2 to 5 minutes each.
It stopped after its 64th iteration with 4 violations, all M4 spacing between
SRAM read data pins and their wires at the top of the west channels. The stage
ran for 2 hours 22 minutes with a peak of 12.4 GB.

ECO, fill and GDS
-----------------

The ECO stage ran with ``ECO_REPAIR=0``: it renamed one net and passed the
database through. The rename was needed because the second scan stitch had
moved ``scan_out[8]`` to a new last flop while the old last flop's buffered
net, which also feeds a functional gate, kept the name ``scan_out[8]``, and
the written netlist then merged it with the port and gave it two drivers
(``scripts/netlist_shares.py`` found it on the tree stage's database and not
on the placed one). The stitch itself now renames such a net. Fill first
stopped with DPL-0050, since it had RVT fillers only, and passed with the LVT
fillers added. The final database holds 62,809 standard cells in 9,478.9 um2,
57% of the core with the SRAMs, and the GDS was streamed with the platform's
layer map (148 cells; the SRAM has no layout and stays a black box).

.. image:: first_route_layout.png
   :width: 480
   :alt: Routed layout

Sign-off
--------

``signoff run signoff/tau_slice.toml -j 14`` ran in 27 minutes. The tool's own
lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 48 s
    FAIL  structure    4 of 6 items passed, 55 s
            fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output": cand_word[57], ...
            fail unread_input: 58 unread inputs not listed under [[allow]] what = "unread_input": trk_word0[67], ...
    PASS  design       14 of 14 items passed, 61 s
    PASS  bench        15 of 15 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    FAIL  crossings    1 of 2 items passed, 165 s
            fail unlisted/func: 116 crossings with no [[crossing]] entry: u_register_port.snapshot[9] (reg_clk) to ...
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 348 s
    PASS  gatesim      22 of 22 items passed, 351 s
    PASS  placement    4 of 4 items passed, 374 s
    PASS  rtl          6 of 6 items passed, 409 s
    PASS  grid         7 of 7 items passed, 528 s
    PASS  lvs          7 of 7 items passed, 571 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 663 s
    FAIL  electrical   0 of 13 items passed, 663 s
            fail slew/func/SS: 143 pins over; worst _86754_/Y 0.8803 ns (at most 0.32), ...
            fail capacitance/func/SS: 1 pins over; worst _86754_/Y 54.06 fF (at most 46.08)
    PASS  corners      11 of 11 items passed, 666 s
    FAIL  slack        42 of 48 items passed, 667 s
            fail setup/func/SS: -0.23565 ns (at least 0), map_word[240] to u_neutral_gather.gen_bank[0].u_map_channel.write_data[240]$_DFFE_PP_/D; 73 of 24756 endpoints miss, by 2.342 ns in all
            fail setup/func/TT: -0.058131 ns (at least 0), map_word[240] to ...write_data[240]$_DFFE_PP_/D; 2 of 24756 endpoints miss, by 0.0703 ns in all
            fail hold/func/FF: -0.009728 ns (at least 0), u_neutral_gather.gen_bank[0].u_map_channel.read_address_q[2]$_DFFE_PP_/QN to u_neutral_gather.gen_bank[0].u_map_sram.u_ram/addr_in[2]; 49 of 24754 endpoints miss, by 0.1268 ns in all
            fail hold/shift/SS: -0.14176 ns (at least 0), scan_in[5] to gen_lane[2].u_cone_lane.square_phi[4]$_DFFE_PP_/SI; 8 of 24763 endpoints miss, by 0.8179 ns in all
            fail hold/shift/TT: -0.10196 ns (at least 0), scan_in[5] to ...; 8 of 24763 endpoints miss, by 0.5988 ns in all
            fail hold/shift/FF: -0.081806 ns (at least 0), scan_in[2] to u_register_port.pending[41]$_SDFFE_PN0P_/SI; 57 of 24763 endpoints miss, by 0.602 ns in all
    PASS  macros       7 of 7 items passed, 672 s
    PASS  power        4 of 4 items passed, 817 s
    PASS  ir           2 of 2 items passed, 1246 s
            note: static, with ideal supplies: VDD at the 45 points of power.sources; VSS at the 36 points of power.sources
    PASS  drc          3 of 3 items passed, 1298 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 37109 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  routing      4 of 5 items passed, 1405 s
            fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt: inst:u_neutral_gather.gen_bank[4].u_map_sram.u_ram and u_neutral_gather.gen_bank[0].read_data[0] at 68.548 115.224 um, ...
    PASS  exceptions   3 of 3 items passed, 1590 s
    FAIL  clocks       11 of 16 items passed, 1590 s
            fail port_skew/func/SS/clk: 0.17317 ns (at most 0.0499), u_neutral_gather.gen_bank[0].u_map_channel.write_data[20]$_DFFE_PP_/CLK at 0.3531, mean 0.5263; 444 of 505 port registers over
            fail slew/func/TT: 67.775 ps (at most 60), u_neutral_gather.gen_bank[0].u_map_channel.read_address_q[1]$_DFFE_PP_/CLK; 6 of 11105 pins over
    PASS  constrained  19 of 19 items passed, 1590 s
    PASS  sdc          21 of 21 items passed, 1590 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tau_slice: run once with --record, and commit it
    figures: bench_latency_cycles=44 bench_crossing_cycles=25 synth_cells=55288 die_area_um2=39997 core_area_um2=38392 cell_area_um2=9478.9 wire_length_um=5.0142e+05 power_mw=48.236 period_ns=0.998 setup_slack_ns=-0.23565 hold_slack_ns=-0.14176 timed_endpoints=49688 exceptions=12 excepted_endpoints=473 max_delays_ns=0.998
    SIGNOFF FAIL tau_slice (not signed off): 22 passed; failed: structure, crossings, routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The design is one flat level, so these are the flat timing figures. The
static IR drop was 2.19% on VDD and 2.44% on VSS (``ir/VDD.log`` and
``ir/VSS.log``), fed at the bumps' pads.

After the run, the configuration gained ``[[allow]]`` entries for the reserved
bits 95:67 of the track words and 63:57 of the candidate word (specification,
*Track words* and *Candidate words*), and ``[[crossing]]`` entries for the
settings transfer: its request and acknowledge synchronizers, and the snapshot
and status words qualified by them. ``signoff run --only structure,crossings``
then passed both, structure with 7 of 7 items and crossings with 5 of 5 (``SIGNOFF PARTIAL``, 2 passed). The other misses stand in ``signoff/pending``.

Own scripts on the final database
---------------------------------

======================================  ====================  ==========  ======
Script                                  Figure                Bar         Result
======================================  ====================  ==========  ======
``fourstate.py``                        no unknown control    \-          pass
                                        output after reset
``scan_shift.py``                       9 chains, 11,101      \-          pass
                                        flops shifted at
                                        100 MHz
``netlist_shares.py``, gated flops      99.88%                >= 90%      pass
``netlist_shares.py``, SLVT cells       0.00%                 <= 32%      pass
``netlist_shares.py``, hold buffers     4.13% (5,373 cells)   < 8%        pass
``power.py``, empty / full              27.97%                <= 15%      fail
``power.py``, pileup / full             46.22%                <= 45%      fail
``clock_report.py``, utilization        36.5% of the core     \-          \-
                                        less the SRAMs
``clock_report.py``, ``clk`` insertion  568 ps mean at SS,    \-          \-
                                        skew 307 ps
======================================  ====================  ==========  ======

``power.py`` read the sign-off run's SS parasitics. Full load is 13.65 mW of
standard cells, pileup 6.31 mW and an empty crossing 3.82 mW, of which the
clock network takes 6.22, 3.79 and 3.08 mW. The gather, with the map write
path, is 2.29 mW of the empty crossing's 3.82.

What follows
------------

The clock structure is the next work, since it drives the setup, port skew,
hold and power misses together: the register-group gates should hang from the
free clock with the unit enable folded into their enables, so that no gate
sits below another; the map input register's gate should be split into gates
of a few dozen registers with its enable buffered away from the pin's other
loads; and the pin registers' clock lead must stay within the 50 ps port skew
at every corner. The congested top of the west SRAM channel, where the map
input register and its hold buffers meet the read data, holds the electrical
and routing misses. The ECO stage's repair, and a run of ``make signoff`` from
a clean checkout, have not been run yet.
