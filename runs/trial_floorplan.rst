Trial floorplan, placement and global route
===========================================

This run took the ``LANES`` = 8 netlist of the trial synthesis through the
floorplan, taps, power grid, scan flops and chains, placement and one global
route (``make floorplan place groute``, 8 threads). It judges the floorplan
before any clock tree or detailed routing. All timing here uses ideal clocks and
estimated parasitics, and the SRAM rests on its typical-only view with a 10%
derate, so every slack is an estimate.

.. image:: trial_floorplan_placement.png
   :alt: Placement density over the floorplan, SRAM block at the north edge

Floorplan
---------

========================  ===================================================
Item                      Value
========================  ===================================================
Core                      233.280 x 155.520 um (1.50:1), die 236.736 x 159.840 um
Starting utilization      53.4% (6,928 um2 of cells and 12,449 um2 of SRAMs)
SRAM block                173.0 x 93.6 um, flush north, 30.1 um from west and east
Rows beside the SRAMs     16 um in each channel, 28 um west and east
M7 tracks reserved        1,233 of 3,699, every third track over the whole die
Taps and end caps         4,641
Scan flops                10,418, in 8 chains of 1,272 to 1,278 on ``clk`` and one of 200 on ``reg_clk``
========================  ===================================================

The global router keeps 48% of its M7 resources after derating, against 68% to
75% on M2 to M6, so M7 keeps two thirds of the other layers' share.

The power grid uses M1 and M2 rails, M5 straps (0.12 um every 5.4 um) and M6
straps (0.288 um every 5.4 um), one-track M7 risers every 5.376 um, and M8 and M9
straps of 1.6 um every 16.2 um. Each SRAM has its own M5 straps every 2.7 um
across its M4 supply pins.

Placement
---------

=====================================  ============
Item                                   Value
=====================================  ============
Instances after placement              55,610 (4,641 of them taps)
Standard-cell area with taps           8,004 um2
Utilization, cells, taps and SRAMs     56.4%
Buffers from slew repair               480, on ``scan_en`` and one other net
Global placement time                  12.6 minutes
=====================================  ============

Timing
------

Slack is at the slow corner for setup and at the fast corner for hold.

=====================================  =====  =========  ===========  ==========
Stage                                  Mode   WNS (ps)   TNS (ps)     Hold (ps)
=====================================  =====  =========  ===========  ==========
Global placement                       func   -61.7      -4,594       -32.5
Detailed placement, before repair      func   -67.6      -5,058       \-
Detailed placement, after repair       func   -3.3       -7.3         -32.5
Global route                           func   -33.7      -3,775       -32.2
Global route                           shift  +6,560     0            -32.2
=====================================  =====  =========  ===========  ==========

In ``shift`` the scan enable holds every clock gate's test enable at 1, and
OpenSTA then passes no clock edge through the gate, so the flow leaves the gated
registers untimed in that mode. Sign-off times them.

Hold misses at 1,977 endpoints against ideal clocks after placement. 1,732 of
them are SRAM inputs, whose 50 ps hold gives the worst slack, and the other 245
are flops fed straight from input ports with a zero minimum delay (-6.5 ps at
worst). They wait for the clock tree, the SRAM clock tap that the plan
describes and hold repair.

Failing endpoints after global route, by the units at the two ends of each path
(registers on a unit's output take the top level's net name after flattening,
so they count as ``tau_slice``):

=================================  ==========  ================
Start unit, end unit               Endpoints   Worst slack (ps)
=================================  ==========  ================
tau_slice, cone lane               103         -33.7
cone lane, cone lane               74          -33.0
cone lane, tau_slice               5           -31.9
neutral gather, tau_slice          40          -28.5
neutral gather, neutral gather     26          -22.1
cone lane, output sorter           18          -20.3
track input, track input           1           -8.1
=================================  ==========  ================

The 20 worst endpoints after global route:

=======================================  =============================================  ==========
Start                                    End                                            Slack (ps)
=======================================  =============================================  ==========
``accumulate_pt[4]``                     ``gen_lane[5].u_cone_lane.pt_sum[4]``          -33.7
``accumulate_pt[4]``                     ``gen_lane[5].u_cone_lane.pt_sum[7]``          -33.4
``accumulate_pt[4]``                     ``gen_lane[5].u_cone_lane.pt_sum[2]``          -33.4
``accumulate_pt[4]``                     ``gen_lane[5].u_cone_lane.pt_sum[5]``          -33.4
``accumulate_pt[4]``                     ``gen_lane[5].u_cone_lane.pt_sum[1]``          -33.4
``accumulate_pt[4]``                     ``gen_lane[5].u_cone_lane.pt_sum[3]``          -33.3
``gen_lane[6].u_cone_lane.seed_phi[0]``  ``gen_lane[6].u_cone_lane.difference_phi[3]``  -33.0
``gen_lane[6].u_cone_lane.seed_phi[0]``  ``gen_lane[6].u_cone_lane.difference_phi[5]``  -32.2
``accumulate_pt[4]``                     ``gen_lane[5].u_cone_lane.pt_sum[6]``          -32.0
``gen_lane[7].u_cone_lane.cone_r2[0]``   ``claim[15]``                                  -31.9
``accumulate_pt[5]``                     ``gen_lane[0].u_cone_lane.pt_sum[11]``         -30.5
``accumulate_pt[5]``                     ``gen_lane[0].u_cone_lane.pt_sum[10]``         -30.5
``gen_lane[6].u_cone_lane.seed_phi[0]``  ``gen_lane[6].u_cone_lane.difference_phi[7]``  -29.6
``accumulate_pt[5]``                     ``gen_lane[0].u_cone_lane.pt_sum[12]``         -29.5
``accumulate_pt[5]``                     ``gen_lane[0].u_cone_lane.pt_sum[13]``         -28.9
``gen_lane[6].u_cone_lane.seed_phi[0]``  ``gen_lane[6].u_cone_lane.difference_phi[6]``  -28.7
``u_neutral_gather.cluster_energy[14]``  ``neutral_sum[44]``                            -28.5
``u_neutral_gather.cluster_energy[14]``  ``neutral_sum[12]``                            -28.4
``u_neutral_gather.cluster_energy[14]``  ``neutral_sum[60]``                            -28.2
``u_neutral_gather.cluster_energy[14]``  ``neutral_sum[28]``                            -28.1
=======================================  =============================================  ==========

The lane's pT accumulation (the saturating 16-bit add from the broadcast pT into
``pt_sum``), the lane's phi difference, the cone compare into the claim bits and
the gather's neutral sum are the paths to shorten in the RTL. Each misses by
less than 34 ps of the 998 ps period.

Congestion
----------

.. image:: trial_floorplan_congestion.png
   :alt: Share of tracks used or blocked in each gcell, SRAMs outlined

Both pictures are generated by ``make groute``, this one from the global
router's gcell data in the database. It shows, for each gcell, the share of the
M2 to M7 tracks that are used or blocked, from blue (under half) through yellow (80%) to red (full), and
any gcell over capacity in magenta. The SRAMs read high because their M1 to M4
are blocked and the map bus crosses them. No gcell is over capacity.

=======  ===========  ========  =======
Layer    Resources    Demand    Usage
=======  ===========  ========  =======
M2       644,091      189,800   29.5%
M3       876,639      202,467   23.1%
M4       674,787      145,591   21.6%
M5       768,653      43,425    5.7%
M6       616,292      54,103    8.8%
M7       310,893      612       0.2%
=======  ===========  ========  =======

The total wire length is 463,766 um, with no overflow on any layer. The channel
mouths carry no visible hot spot, so the half-density blockages over them can
stay as they are.

Failures on the way
-------------------

The first placement left ``scan_en`` with a single driver for all 10,418 scan
flops and the inferred clock gates::

    u_neutral_gather.gen_bank[0].u_map_channel.write_data[197]$_DFFE_PP_/SE  320.00 62047.82 -61727.82 (VIOLATED)

The functional constraints hold ``scan_en`` at 0 by case analysis, and repair
leaves a constant net alone. The placement stage now frees the scan ports before
repair, which then put 480 buffers on the scan enable tree and one other net. The setup
figures above changed by less than 2 ps with that fix.

While the flow was brought up, pdngen dropped every M7 riser that sat one track
from a reserved one, because it keeps more than the minimum spacing from an
obstruction. The risers now sit midway between two reserved tracks. The
detailed placer also counted every cell under a partial placement blockage as
off its row (DPL-0004), so the channel mouth blockages now last for global
placement only.

What was not run
----------------

No clock tree, hold repair, detailed route, extraction or IR analysis was run.
Sign-off ran only in its early form on the placed database: lock, placement
(taps), exceptions and constrained passed, and sdc failed only because the
limits give ``rst_n`` no input budget, although the specification gives it
400 ps.
