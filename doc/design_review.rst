Tau slice design review
=======================

The plan was reviewed by readers who had only the requirements and the plan,
and each row below is covered by the test or run named in it. Rows 13 to 17
come from a second review, and row 18 from a later reading of the
specification. Rows 19 to 28 come from a review of the one-level clock gating
and the new map write path, which replaced the nested gates after the first
routed run, read by someone who had no part in either. Rows 29 to 41 come
from a review of the two-level unit gating planned in the specification's
*Clock gating and power*, made apart from the plan's writing and worked cycle
by cycle against the RTL before any change for it. Rows 29 and 31 break the
plan and row 30 is a risk still to be measured, and the other rows are cases
that hold, with the test that must show them. Rows 42 and 43 are faults of
the settings transfer's status path across a reset of one domain, found in
release 1.2. A result reads "not run yet" until its test or
run has passed, and a part not yet run is named.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 27 23 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - Reset flops behind a clock gate see no clock edge while reset is
       asserted. Crossing control resets first and closes every gate, so
       ``cand_valid`` is unknown after power-up and stale slot flags survive
       a compute reset in mid-traffic.
     - Serious
     - Every reset flop's clock gate opens while its domain's synchronized
       reset is asserted. Synthesis folds the reset into the group's load
       enable (at first the unit gate wrapper passed the clock instead).
     - Four-state Icarus run, no control output unknown after reset.
       ``test=reset_compute``, a slot complete before the reset reads zero
       neutral ET after it.
     - Passed: four-state run and ``test=reset_compute`` at 535a761
   * - 2
     - Row 15 alone sets a slot's complete flag, so a partial map counts as
       complete. A compute reset that ends in mid-map leaves rows 8 to 15
       over an old map, and rows 2 to 5 lost upstream or a late map do the
       same.
     - Serious
     - The flag is set only by rows 0 to 15 of one ``map_bx`` on consecutive
       cycles. Any other accepted word clears it, late and early words are
       dropped and counted, and a compute reset clears every flag.
     - ``test=maps`` with a partial map, a broken sequence and a late map.
       ``test=reset_compute`` with a map cut by the reset.
     - Passed at 535a761
   * - 3
     - The neutral gather misses its deadline at ``LANES`` = 10. Ten seeds in
       one eta row, with a legal map burst blocking their SRAM triple twice,
       leave the tenth seed's sum one cycle late.
     - Serious
     - Seeds are picked around the write bursts, one pipeline cycle was
       added, and the last candidate word moved to cycle 44. The
       specification derives the bound for ``LANES`` 6 to 10 in *Read
       scheduling*.
     - ``test=gather_worst``, worst burst alignment at the chosen ``LANES``
       with no miss.
     - Passed at ``LANES`` = 9, last pick in cycle 31, at 535a761
   * - 4
     - A seed bent out of the slice reads towers from the far edge. At phi -5
       (column -1) the 3-bit column select picks column 7, and a seed in row
       16 reads row 0.
     - Serious
     - A window tower outside rows 0 to 15 or columns 0 to 7 contributes
       zero, judged on the full signed coordinate.
     - ``test=edges``, seeds out of the slice at every edge.
     - Passed at 535a761
   * - 5
     - One settings copy switched at ``trk_start`` changes the radii under
       the crossing in flight. A snapshot applied at the next start splits
       crossing *N*'s cone and cluster tests between old and new radii.
     - Serious
     - Settings travel with the crossing. The copy applied at ``trk_start``
       feeds the threshold, and a second copy moves into the lanes and the
       gather with the seeds.
     - ``test=registers``, a radius write whose snapshot lands between two
       starts. ``test=random``.
     - Passed at 535a761
   * - 6
     - The crossing number aliases at the orbit boundary. An orbit of 3564
       bunches is not a multiple of 32, so bunches 3552 and 0 share slot 0
       only 12 crossings apart.
     - Serious
     - ``trk_bx`` and ``map_bx`` carry the low bits of a crossing count that
       never restarts.
     - ``test=maps``, a count wrap from 4095 to 0 on both ports.
     - Passed at 535a761
   * - 7
     - Gating and threshold-voltage allowances use up the empty-crossing
       power budget. At about 1 µW per clocked flop at SS, the 90% gating
       floor and a seed list clocked in empty crossings give idle clocking of
       about 34% of full load, and SLVT at 32% leaks about 0.8 mW at SS and
       100 C.
     - Serious (estimate)
     - Every gate enable is built from registered valid and window bits, at
       least 98% of flops are gated, SLVT goes only on paths that the run
       records name, and the empty workload is the abort gap with all-zero
       maps still arriving.
     - Power estimate of ``test=workload``, ``test=pileup`` and
       ``test=empty`` at placement of the trial netlist, runs/, then the
       final power reports.
     - Passed at placement without a clock tree: empty 10.8% and pileup 34.1% of full load at 5481a24, after a fix to the track store read (21.1% before). Failed with the clock tree, on the final database of the first routed run with extracted parasitics at SS: empty 27.97% and pileup 46.22%, 3.08 of the empty crossing's 3.82 mW in the clock network (run record *First routed database and sign-off run*)
   * - 8
     - The SRAM pin map was wrong and a 14 µm channel is too narrow. The pins
       run the whole macro height, and about 690 wires reach the channel
       mouth against about 820 tracks, 85% before pin access.
     - Serious
     - The floorplan uses the real pin map and 20 µm channels, keeps the map
       pins clear of the channel columns, and plans the upper row's clock
       tap.
     - Global route congestion map of the trial floorplan, runs/.
     - Passed: no overflow on any layer at ``LANES`` = 8 (Trial floorplan record) and at ``LANES`` = 9 on the frozen RTL, where detailed routing left 4 M4 spacing markers at the west channels' SRAM read data pins (run record *First routed database and sign-off run*)
   * - 9
     - The SRAM block width and row stubs are wrong. Four 33.25 µm macros and
       two 14 µm channels make 161 µm, not 167 µm, and a 6 µm gap leaves 2 µm
       row stubs under the 14 µm tap rule.
     - Minor
     - The middle macros abut back to back, and the block is 173 µm wide
       with 20 µm channels.
     - Floorplan check script in CI, rows and keep-outs.
     - Passed on the trial placement
   * - 10
     - Far tracks wrap into the slice. A phi0 of -2000 narrowed to 11 bits
       becomes +48 in column 3, a phantom seed.
     - Minor
     - Extrapolated eta and phi saturate at -1024 and +1023.
     - ``test=edges``, out-of-range coordinates. The reference model's own
       saturation check.
     - Passed at 535a761
   * - 11
     - The seed list is reused while its crossing still needs it. Crossing
       *N* + 1 inserts while the gather still picks crossing *N*'s seeds.
     - Minor
     - The lanes and the gather take their own copy of the seeds in cycle
       17, before the next crossing's first insert.
     - ``test=workload``, back-to-back crossings at full load.
     - Passed at 535a761
   * - 12
     - The unit estimates do not reach 50,000 cells. They sum to 43,500 at
       ``LANES`` = 8.
     - Minor
     - The trial synthesis sets ``LANES`` within 6 to 10 to the value nearest
       50,000 cells.
     - Cell count at the first synthesis, runs/.
     - Done: ``LANES`` = 9 (Trial synthesis record)
   * - 13
     - Nothing clears the seed list when a crossing has no seed candidates,
       so the old seeds are used again and their cones catch the new
       crossing's soft tracks.
     - Serious
     - The list is emptied at the first insert of every accepted crossing,
       and the lanes load their seed valid bit every crossing.
     - ``test=edges``, a crossing without seed candidates right after a full
       one.
     - Passed at 535a761
   * - 14
     - A map slot stays complete after a crossing without seeds, so a lost
       map 32 crossings later is replaced by old data.
     - Serious
     - Crossing control clears the slot's flag in cycle 36 of every accepted
       crossing.
     - ``test=maps``, a lost map after a seedless crossing whose map was
       complete.
     - Passed at 535a761
   * - 15
     - Five-bit crossing numbers cannot tell a late map from an early one. A
       map 5 crossings late aliases a lead of 27 and overwrites the map
       stored for that crossing.
     - Serious
     - ``trk_bx`` and ``map_bx`` are 12 bits wide, and the lead rule uses the
       full difference.
     - ``test=maps``, a map 5 crossings late is dropped and counted and the
       stored map keeps its data.
     - Passed at 535a761
   * - 16
     - A clock gate override can change results, because a closed gate also
       holds state.
     - Serious
     - An override ORs into its unit's enable only, and the load enables
       inside the unit stay in force.
     - ``test=override``, the workload with every override set gives
       identical results.
     - Passed at 535a761
   * - 17
     - The 128-cycle window after a reset is counted from an asynchronous
       release, so a ``trk_start`` at the end of the window may or may not
       be accepted.
     - Serious
     - ``rst_n`` and ``reg_rst_n`` are released synchronously to their
       clocks with input budgets, and are timed into the reset synchronizers
       for recovery and removal.
     - ``test=reset_compute``, a ``trk_start`` in cycle 127 is ignored and
       one in cycle 128 accepted. Recovery and removal slack at sign-off in
       ``func``.
     - Bench passed at 535a761. Recovery and removal met at sign-off on the first routed database: ``rst_n`` recovery +270.6 ps at SS, removal +22.5 ps at FF (run record *First routed database and sign-off run*)
   * - 18
     - A complete map whose own crossing never starts (its ``trk_start``
       was ignored or lost) keeps its slot's flag set, and serves the
       crossing 32 later if that crossing's map is lost too.
     - Serious
     - Each flag keeps bits 11:5 of the map number that set it, and a
       crossing reads its map only when they equal its own.
     - ``test=maps``, an ignored start with a complete map, then the slot's
       next crossing with its map lost.
     - Passed at 535a761
   * - 19
     - The map port's registers of the gather (``map_bank``, the lead verdict, the
       sequence and slot flags, the dropped word counter, the write requests)
       would miss every map that arrives while the gather is idle if the
       gather's enable were folded into them, and the gather's override bit
       would then change a result.
     - Serious
     - Only groups that were behind a unit gate take their unit's enable. The map
       port's registers keep their own enables on the free clock.
     - ``test=map_channels``, an early map served with ``GATE_OVERRIDE`` at 0x00 and
       at 0x10. ``test=override``.
     - RTL passed at 1036564 (``test=map_channels``, ``test=override``)
   * - 20
     - The write pointer and the capture record of a channel, left without a reset,
       stay unknown in four-state simulation. Both write registers then load
       every word, and row 1 lands at row 0's address with no unknown on any
       output.
     - Serious
     - Both bits are reset by the compute reset. Assertions check that they are known
       out of reset and that the write select is known whenever an SRAM
       writes.
     - Four-state run with a map burst and a seed in it. ``test=map_channels``, rows
       0 and 1 back to back in the first map after a reset.
     - Passed at 1036564: four-state run and ``test=map_channels``. A copy
       without the pointer's reset fails the four-state run
   * - 21
     - Clock gates whose enable comes from a pin (track input register on
       ``trk_start`` and ``trk_valid``, crossing control behind
       ``start_accept``, the map input and write registers on ``map_valid``
       and ``map_row``) are checked at the gate's clock pin, which leads the
       mean by the depth of its subtree. The port skew check does not see that
       lead.
     - Moderate
     - The lead is measured after the tree and shows as setup slack at the gates'
       enable pins.
     - Setup at SS from ``trk_*`` and ``map_*`` to every clock gate enable, and the
       gates' clock lead, after the tree.
     - Tree stage at e75a5a3: worst setup at SS to the 54 gate enables
       reached from ports +3.4 ps; the map write gates lead their registers
       by 85 to 93 ps at SS (run record *One-level clock gating*). Closure
       run's routed database, sign-off extraction: +7.2 ps at SS, 0 of 54
       enables below zero, map write gates 86 to 113 ps ahead of their
       registers at SS (run record *Closure run*). Second closure run's
       routed database: +21.4 ps at SS, 0 of 54 below zero (run record
       *Second closure run*)
   * - 22
     - An ICGx1 driving 32 scan flops gives about 190 ps of clock slew at SS, and the
       450-flop seed list group and the 67-flop track input groups need two or
       three buffer levels below their gates, which lengthens the gates' lead.
     - Moderate
     - The tree builder buffers below each gate. The lead and the clock slew at those
       flops are measured after the tree.
     - Clock slew at the flops of the map write gates and gate lead by group, after
       the tree and at sign-off.
     - Tree stage at e75a5a3: worst clock transition at register clock pins
       41.7 ps at TT and 50.0 ps at SS. Closure run's routed database at
       sign-off: one pin over, 110.1 ps at TT on an output sorter register
       that legalization moved from its leaf buffer; every other register,
       the map write flops among them, at 45.0 ps or less at TT (run record
       *Closure run*). Second closure run: the same register, 99.1 ps at TT,
       the next 51.3 ps (run record *Second closure run*)
   * - 23
     - The 1,024 map write flops are port registers. One clocked 49.9 ps ahead of the
       mean, inside the port skew bar, leaves about -28 ps of hold at the SRAM
       write data pins, whose clock leads the mean for the address hold.
     - Moderate
     - Hold at the SRAM pins is repaired in the flow at both corners, and the SRAM
       clock lead is set for the SRAM's 50 ps hold with margin.
     - Hold at FF to every SRAM ``wd_in`` pin and the hold buffer share, at sign-off.
     - Closure run's routed database: no hold miss at an SRAM pin at any
       corner, SRAM clocks 65 to 96 ps ahead of the mean at FF, hold buffers
       1.60% of cell area (run record *Closure run*). Second closure run: no
       hold miss anywhere, SRAM clocks 74 to 92 ps ahead at FF, hold buffers
       1.67% (run record *Second closure run*)
   * - 24
     - Three or four words for one channel on consecutive cycles (rows 0, 1,
       4 and 5 of one map) make the third word's capture fall on the edge at
       which the SRAM writes the first.
     - Moderate
     - The SRAM samples its write data before the edge, which the hold check
       of row 23 covers.
     - ``test=map_channels``, runs of three to six words for one channel on
       consecutive cycles and rows of one SRAM back to back, in RTL and on
       both netlists. An out-of-order word clears its slot's flag, so it can
       never be read back, and the run reads back the map's own rows around
       it, each of which a wrong capture would change.
     - RTL passed at 1036564. Both netlists passed in sign-off's
       ``gatesim`` (24 of 24 items) on the closure run's database (run record
       *Closure run*)
   * - 25
     - Gate enables are deeper than an OR of valid bits and one AND: the track
       store's occupancy OR, the saturating counters' compares. Synthesis
       without ``-noabc`` folded the seed list's entry compare into its gate
       enable, which puts the insert loop through a clock gate.
     - Minor
     - Synthesis keeps ``-noabc``. A netlist check fails when a clock gate's enable
       cone holds ``entry_pt`` or ``candidate_pt``.
     - ``scripts/netlist_shares.py`` enable cone check on the synthesized and final
       netlists.
     - Passed on the synthesized netlist at ba1ebc3 (no gate below a gate,
       no enable from the insert loop). Seen failing on the frozen netlist
       (305 gates below a gate) and on a hand-made one
   * - 26
     - Every map bit now reaches both channels, 86 um apart, over the SRAMs where no
       buffer can stand.
     - Moderate
     - The map pins sit over the middle column, which both channels flank, so each
       bit turns both ways over the two middle SRAMs.
     - Global route overflow over the SRAM block, and setup at SS from ``map_word``
       to the write registers.
     - Closure run: no overflow, the map bus over the middle SRAMs the
       hottest area of the congestion map; setup at SS from ``map_word`` to
       the east channel's write registers -17.9 ps at sign-off, and hold
       -45.8 ps, both open (run record *Closure run*). Second closure run,
       with an input buffer at every pin from placement on: no overflow,
       hold met, setup -22.4 ps at SS (``map_word[150]`` into the west
       channel), open; the first cells on the nets of the map pins stand
       in the channels or below the block, 31 um from their pins on average
       and up to 117 um (run record *Second closure run*)
   * - 27
     - Each write data mux output drives four SRAM pins, so its toggling may cost
       what the halved register clocking saves.
     - Minor
     - The map write path power is measured by kind in the three workloads.
     - Power run record, map write path by kind, before and after.
     - Tree stage at e75a5a3: map write path 0.312 mW at full load and 0.217
       mW in an empty crossing, against 0.729 and 0.392 mW in the first routed
       run, muxes included (run record *One-level clock gating*)
   * - 28
     - The new path holds 1,024 data flops plus the 16-bit crossing and row register
       and six control flops, and clocks 272 flops per map row, not 256.
     - Minor
     - The figures are stated as counted.
     - Synthesized netlist flop count.
     - Synthesized at ba1ebc3: 9,822 flops and 473 clock gates
   * - 29
     - The reset term reaches the unit gates outside the enable registers.
       Each unit gate at the root takes the synchronized compute reset
       through the wrapper's OR, from the register that drives every reset
       flop of the block. That net is launched at the common latency *L*,
       and its fanout took about 470 ps to the unit gates' enables the last
       time they stood at the top of the tree (run record *Clock tree at
       LANES 9*, *Diagnosis*). At SS the slack is the 998 ps period less
       30 ps of uncertainty, 1.05 *L*, 72 ps of clock to QN, 20 ps for the
       OR, 57 ps of ENA setup and 494 ps of derated fanout. That is +62 ps
       at the plan's 250 ps, zero at 310 ps and -37 ps at 345 ps.
       *Enable timing* does not count this path.
     - Moderate, breaks beyond 310 ps of latency
     - A second output flop of the compute reset synchronizer, on the
       always-running branch and placed with the enable registers, drives
       only the unit gates' reset inputs. It asserts asynchronously and
       releases at the same edge as the main output, so the reset behaviour
       does not change. *Enable timing* gives this path and its budget.
     - Tree stage, setup at SS and hold at FF at every unit gate ENA with
       the reset term. Four-state run. ``test=reset_compute``.
     - RTL at d3742be: bench (``test=reset_compute`` among the 12 runs)
       and the four-state run pass on the RTL, and every run passes on the
       synthesized netlist. The copy is ``u_reset_synchronizer.gate_reset``,
       a set flop that synthesis keeps apart from the main output. Tree
       stage at 56a948b (``scripts/enable_timing.tcl`` on ``4_1_cts.odb``
       of the third attempt, placement parasitics): every unit gate ENA
       has +429.6 ps of setup at SS and +50.0 ps of hold at FF
   * - 30
     - The switching current at the root grows. The plan puts the root
       buffer, eight unit gates, eight enable registers, the always-running
       branch's delay and the delay buffers at the top of seven subtrees
       within about 15 um of (121.3, 63.5) um. That is where VSS dropped
       3.02% in the closure run, with the root and the ungated tree's delay
       chains together, before the grid change of the second closure run
       (now 2.39% at an SRAM pin). The IR run takes ``test=workload``
       activity, in which the windows are open 9 to 20 cycles in 25, so most
       of the 1.68 mW that balancing drew before still flows there.
     - Moderate, not shown to fail
     - In *Clock tree*, the delay buffers that bring a subtree to the common
       latency stand at the far end of its trunk, inside the unit's region,
       and those of the always-running branch along its own trunk. Only the
       root buffer, the unit gates and the enable registers stand at the
       root.
     - Static IR at SS with ``test=workload`` activity on the tree stage's
       database, with the worst drop in the rows around the root reported,
       then sign-off's IR check.
     - Sign-off's IR check passes on the routed database of 56a948b
       (``make signoff`` at 586f1ee): VDD 2.07%, VSS 2.37% at worst, against
       3%. The drop in the rows around the root was not reported apart, and
       no IR run was made on a tree-stage database
   * - 31
     - The flow and the netlist check find the unit gates by the pattern
       ``u_unit_gate*`` and the enable registers by ``*_enable``. The lane
       gates are ``gen_lane_group[g].u_unit_gate``, so the pattern misses
       three of eight gates, and the check would then report their group
       gates as gates below a gate. Synthesized flop names carry a bit index
       and a cell suffix (``u_register_port.pending[41]$_SDFFE_PN0P_``), so
       ``*_enable`` matches no register.
     - Minor, breaks
     - Find the unit gates as the ICG cells whose clock pin is on the root's
       net, and the enable registers as the flops that drive their enables,
       or give every unit gate instance a name that starts with
       ``u_unit_gate`` at the top of ``tau_slice``.
     - ``scripts/netlist_shares.py`` on the synthesized netlist reports
       eight unit gates and no other gate below a gate. The floorplan check
       finds 16 fixed cells at the root.
     - Unit gates named ``u_unit_gate_*`` (the lanes as one instance array),
       enable registers ``u_crossing_control.*unit_enable_*``. The
       netlist check on the synthesized netlist at d3742be finds eight unit
       gates, 312 group gates below them and no other gate below a gate.
       ``scripts/check_floorplan.py`` passes on the global placement of
       56a948b; it has no item for the cells at the root, so that part is
       not checked
   * - 32
     - Enable paths at SS and FF. Inputs launched at the common latency
       reach an enable register on the root with the period less the
       uncertainty, 1.05 *L* and the register's setup, which is 430 to
       500 ps for *L* of 250 to 330 ps, against about 150 ps
       for the 130 um from the track port register or the store's
       occupancy OR. Their hold has about *L* to spare. From an enable
       register to its gate, setup has about 850 ps, and hold at FF is the
       ``SDFHx1`` clock to QN (at least 33 ps) against the ENA hold of
       ``ICGx1`` (-8.6 ps) and 8 ps of uncertainty, so about +30 ps less the
       skew on the root net.
     - Holds
     - None to the structure. The 250 ps latency in *Enable timing* is below
       the about 365 ps that the closure run's tree gave after the clock port, and
       the budget should be stated for the measured latency.
     - Tree stage, setup at SS and hold at FF into every enable register
       and at every unit gate ENA, then sign-off.
     - Tree stage at 56a948b (``scripts/enable_timing.tcl``, placement
       parasitics): enable register D pins +61.7 ps setup and +81.0 ps hold,
       unit gate ENA pins +429.6 ps and +50.0 ps. Sign-off on the routed
       release 1.2 database (``make signoff`` from an empty folder at
       ``498d5da``): ``slack`` passes in both modes at every corner, setup
       +3.29 ps at SS and hold +7.64 ps at FF over every endpoint, these
       among them (run record *Release 1.2*)
   * - 33
     - A track's first word in cycle *k* after a run of empty crossings,
       with the track gate shut. The port register takes it at the end of
       *k* and the product register at the end of *k* + 1, both on the
       always-running branch. ``track_enable`` for *k* + 2 is loaded at the
       end of *k* + 1 from ``input_valid``, so the extrapolated register
       loads at the end of *k* + 2 for every *k* from 0 to 11, and the last
       candidate valid bit clears at the end of cycle 15, inside the window.
     - Holds
     - None
     - ``test=random`` (12 crossings with tracks after one without, 35 whose
       first word comes after cycle 0) and ``test=reset_compute``. An
       assertion in ``tau_slice`` that no register group below a unit gate
       has its load enable high while the gate's enable register is low,
       apart from the three skips that *Unit windows and enables* names.
     - The assertions stand in ``tau_slice`` at 4168fc8 and pass in all
       twelve bench runs. They leave out two skips, not three, because a
       lane without a seed loads nothing in cycle 16. Seen failing with the
       gather window or the sorter window one cycle short
   * - 34
     - A full crossing *N*, an empty *N* + 1 and a full *N* + 2. In *N* + 1
       the seed gate opens in cycle 4 on ``list_valid[0]`` and empties the
       list, the track gate opens in cycles 3 to 14 on ``bank_occupied`` and
       clears the present bits of *N* - 1, each lane group with a seed opens
       in cycle 16 and is emptied, ``read_start`` stays low, the gather is
       skipped, and the sorter stays shut because lane 0 is empty in cycle
       35. *N*'s sorter took its lane words in its cycle 36, before *N* + 1's
       cycle 16. In *N* + 2 the gather reloads its flag sample and pending
       seeds in cycle 16 and clears the sums at the end of cycle 17.
     - Holds
     - None
     - ``test=random`` and the assertion of row 33.
     - ``test=random`` passes with the assertions at d3742be
   * - 35
     - A map row in every crossing with the gather shut. Every map register
       and the channels' write address and request are on the
       always-running branch, the SRAM taps run every cycle, and the
       blocking test reads ``map_bank`` on that branch. The read request is
       cleared at the end of cycle 32, inside the gather window, so no SRAM
       stays in a read while the gather is shut.
     - Holds
     - None
     - ``test=empty``, ``test=maps`` and ``test=map_channels`` (maps with
       ``GATE_OVERRIDE`` at 0x00 and 0x10).
     - The three runs pass at d3742be, on the RTL and on the synthesized
       netlist
   * - 36
     - A compute reset while the sorter, lane and gather gates are shut. The
       synchronizer's output falls at once and the wrapper's OR opens each
       unit gate's latch in the next low phase, so the first edge after
       ``rst_n`` falls reaches every reset flop, and ``cand_valid`` is
       already low whenever the sorter gate is shut. At the release the
       unit gates latched the low reset before the releasing edge, so the
       reset flops take their last reset there. The enable registers are
       reset on the root from reset flops only.
     - Holds, with row 29
     - None beyond row 29
     - Four-state run. ``test=reset_compute``.
     - ``test=reset_compute`` passes on the RTL and on the synthesized
       netlist at d3742be, and the four-state run passes
   * - 37
     - ``scan_en`` in shift. The wrapper of every unit gate takes it as test
       enable, and the scan stage connects it to every inferred group gate.
       The first enable register of the chain's tail is reached from a
       register at the common latency, which has no hold risk. The others
       are reached from each other on the root net, where hold is the clock
       to QN against a few picoseconds of skew.
     - Holds
     - None. The plan's sentence that each enable register is reached from
       a register at the common latency holds for the first one only.
     - ``scripts/scan_shift.py`` through all nine chains, and hold in
       ``shift`` at FF, on the tree stage's database.
     - ``scripts/scan_shift.py`` passes on the tree stage's database of
       56a948b (nine chains, 9,840 flops, each chain's bits out as shifted
       in). Sign-off on the routed database of 56a948b (``make signoff`` at
       586f1ee) found a case that the review missed: the last enable register
       of a chain launches into ``scan_out[5]`` about 300 ps ahead of the
       mean, and ``output_hold`` in ``shift`` missed by 70.4, 67.8 and
       68.8 ps at SS, TT and FF. The flow now times the chain tails into
       ``scan_out`` for hold (1905d54); its routed result is in the run
       record *Unit clock gates, third attempt*
   * - 38
     - ``GATE_OVERRIDE`` set. Each bit only holds gates open, and every group
       load enable keeps its own valid term, so no register loads where it
       would not without the bit. A bit that drops at a crossing start
       cannot cut a window, since no window depends on it. Note that
       ``test=override`` holds every gate open and so cannot show a window
       that is too short.
     - Holds
     - None
     - ``test=override`` against ``test=workload``, and the assertion of row
       33 in every other test.
     - ``test=override`` and every other run pass with the assertions at
       d3742be
   * - 39
     - A settings transfer lands while every gate is shut. The snapshot
       goes into ``current`` on the always-running branch at the next start.
       The threshold is compared into the track gate's candidate register
       in cycles 3 to 15, and the lanes' and the gather's copies load in
       cycle 16 only where they are used. The next start changes
       ``current`` at the end of its cycle 1, after the crossing before has
       passed its cycle 16.
     - Holds
     - None
     - ``test=registers`` and ``test=reset_register``.
     - Both runs pass at d3742be
   * - 40
     - Status counters and crossings skipped whole. ``GATHER_MISSES`` adds
       nothing in a crossing without track words and is reset through the
       open gate. ``IGNORED_STARTS`` and ``DROPPED_MAP_WORDS`` count on the
       always-running branch, and an ignored start's words never set
       ``input_valid``. The sorter window of crossing *N* ends in *N* + 1's
       cycle 19, before *N* + 1's cycle 36, so two crossings' sorter windows
       never overlap.
       The insert loop gains one load from ``list_valid``, and no enable
       depends on a pT compare.
     - Holds
     - None
     - ``test=gather_worst``, ``test=maps``, ``test=registers``, and the
       seed loop's setup at SS on the tree stage's database.
     - The three runs pass at d3742be. Seed loop setup at the tree stage of
       56a948b: +2.0 ps at SS (``u_seed_list.entry_pt[133]``,
       ``scripts/enable_timing.tcl``, placement parasitics)
   * - 41
     - The empty-crossing estimate of about 11%. From the closure run's
       trial without balancing (2.164 mW empty, 10.525 mW full, at
       placement), less the plan's 0.5 mW of gates below unit gates and
       0.2 mW of the gather's read side, the empty crossing is about
       1.46 mW, or 12.2% of 12 mW and 13.9% of that trial's full load.
       Routing added about one point in the closure run (30.62% to 31.64%).
     - Minor (estimate), holds with 0 to 2 points to spare
     - None to the structure. The specification should give the range and
       keep the shared enable of the slot flags and kept bits ready.
     - ``scripts/power.py`` on the tree stage's database for the three
       workloads before any routing, then the final power reports.
     - Tree stage at 16.65% empty and 42.06% pileup (run record *Unit clock
       gates at the root, judged at the tree stage*), above the estimate.
       On the third attempt's routed database (``scripts/power.py`` in
       ``make signoff`` at 586f1ee, extracted parasitics) 15.77% empty and
       41.55% pileup: the empty estimate is missed by about 3.5 points
   * - 42
     - A register reset that falls while a request is out leaves the request
       high. At the first edge after the release the register side answers
       it with the status words held since the request rose, however long
       the reset lasted, so a read just after the release returns an old
       count (11 for a count of 12 held for about 790 compute cycles).
     - Serious
     - The register side takes no counts at its first answer after a
       register reset, so only a request raised after that answer carries
       them. A read in register cycles 2 to 8 after the release returns 0.
     - ``test=reset_status``, reads of ``IGNORED_STARTS`` just after 14
       register resets that fall 1 to 40 ns after the count changes.
     - Passes on the RTL of e8b4171, and fails on the RTL before it with
       reads of the count from before the reset
   * - 43
     - A compute reset clears the request under a register side that has
       already taken it into its synchronizer. One edge later the status
       words reload the cleared counters while the register side loads them,
       so 48 bits can load partly old and partly cleared, or go metastable.
       The crossing declaration claimed that the words were held.
     - Serious
     - The request takes no compute reset and follows the acknowledge, so the
       status words hold from the rise of the request until its acknowledge
       has been seen, whichever domain is reset. The RTL asserts this in
       reset too.
     - The assertion in ``register_port``, run in ``test=reset_status`` with
       12 compute resets that fall 1 to 56 cycles after the counter reaches
       1. Two-state simulation cannot show the torn load itself.
     - Passes on the RTL of e8b4171. The RTL before it, with the assertion
       added, stops at the first compute reset that falls while a request
       is out with the counter at 1

Three points that the plan left open are settled in the Tau slice
specification: a ``trk_start`` closer than 25 cycles to the previous one, more
than 24 track words, and equal pT. Their outcome at the ports is given in the
Tau slice interface, under *Where requests meet*.

Surviving mutants
-----------------

On the RTL of e8b4171 the sign-off command's mutant run, with reset_status as
a second bench, catches 27 of 30 mutants (4 more proved equivalent) and 19 of
20 control mutants, above its bars. Four survive, and the table gives why
the testbench misses each. The four-state run is not part of the mutant run,
and it fails on mutant 11.

======  ==================================================  ============================================
Mutant  Change                                              Why the testbench misses it
======  ==================================================  ============================================
7       The seed list's insert load held at 1               It only adds loads of unchanged values
11      A lane unit gate's reset term inverted, so the      The bench starts from zeros, so the locked
        gate is shut in reset and open after it             testbench still misses it. The four-state
                                                            run now catches it. It requires every clock
                                                            gate whose reset input is not tied off to
                                                            pass every clock edge but the first while
                                                            its domain's synchronized reset is low, and
                                                            every reset register to hold its reset
                                                            value just before its reset is released.
                                                            On a copy of the RTL with the lane gates'
                                                            ``.reset_n (~unit_gate_reset)`` changed to
                                                            ``.reset_n (unit_gate_reset)`` it failed
                                                            for each of the three lane gates in both
                                                            compute resets, and the first line was
                                                            ``GATE SHUT IN RESET
                                                            fourstate_tb.dut.u_unit_gate_lane[0]: 0 of
                                                            12 clock edges passed while
                                                            fourstate_tb.dut.u_reset_synchronizer.reset_out_n
                                                            was low, 0.000 to 11.976 ns``
33      The west write channel's row test held true, so     The loaded register is always the one that
        each map word, west or east, loads the west         the channel's pointer names next, which no
        register that the channel's pointer names           pending SRAM write reads. The next west word
                                                            is captured into it and overwrites the east
                                                            word first, so the mutant changes only the
                                                            SRAM's write data in cycles without a write
103     The sorter window counter's stop test inverted      It only widens the sorter's window, which
                                                            costs power and changes no result
======  ==================================================  ============================================
