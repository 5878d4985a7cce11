Release 1.3: status words across a reset of one domain
=======================================================

This record follows run record *Release 1.2*. Release 1.3 changes the
settings transfer's status path in ``rtl/register_port.sv`` and rebuilds the
block from an empty folder with the flow of release 1.2, whose scripts and
constraints are unchanged but for one comment in the ``func`` SDC. The run
at ``e8b4171`` reads ``SIGNOFF FAIL`` on setup alone, -47.1 ps at SS on map
write gate enables from the ``map_`` pins, with every own target met (below,
*The run at e8b4171*), so release 1.3 is not signed off. Two changes of the
ECO's port register gate order, tried on the run's detailed route, did not
reach the end of the flow.

The faults
----------

Both faults break what the documents promise for a reset of one domain alone
in mid-traffic (design review, rows 42 and 43).

#. A register reset cleared the acknowledge and the register side's copy of
   the counters, but left the compute side's request high and its status
   words held since the request rose. At the first edge after the release
   the register side answered that request and loaded the held words,
   however long the reset had lasted.
#. A compute reset cleared the request. If the register side had already
   taken it into its synchronizer, it still answered it, while the compute
   side, seeing neither request nor acknowledge, reloaded its status words
   with the cleared counters one edge after the reset. The register side
   then loaded words that had changed up to a whole ``clk`` period before
   its edge, and the crossing declaration's reason, that the words were
   held, was not true.

The mend
--------

* The request takes no compute reset. It follows the synchronized
  acknowledge (``transfer_request <= ~ack_seen``, the four-phase rule as
  before), which the register reset defines, so the handshake runs through a
  compute reset and the status words change only at the edge at which the
  request rises, and hold until its acknowledge has been seen.
* The register side takes no counts at its first answer after a register
  reset (``status_stale``, set in reset and cleared when that answer's
  acknowledge falls). Only a request raised after that answer carries
  counts, and those are taken after the release.
* The RTL asserts that the status words hold from the rise of the request
  until its acknowledge has been seen, in reset or not. It compares with
  ``===``, so that the unknown words before the first load at power-up count
  as held in the four-state run.
* The crossing declaration's reason in ``signoff/tau_slice.toml`` and the
  comment on the ``clk`` to ``reg_clk`` bound in the ``func`` SDC say what
  holds now. The bound itself is unchanged.

The snapshot path was read against the same two cases and is unchanged. The
snapshot changes only at the register edge at which the acknowledge rises.
A register reset holds the acknowledge low for at least one register cycle,
so the compute side, which takes the snapshot in the one cycle in which it
sees the acknowledge with its request high, has seen it fall before the
register side can answer again. A compute reset no longer touches the
handshake, and the compute copies of the settings keep their defaults until
the first answer after the release.

The tests
---------

The new generated test reset_status (7,768 cycles) runs on the locked
testbench as a second bench, because the bench holds twelve runs (test
cases, *Runs of the status test*). Its register resets fall 1 to 40 ns after
``IGNORED_STARTS`` changes and are held for 2 to 100 register cycles, with
reads in register cycles 2, 5 and 8 after each release, which must return
0, and one once the count has been quiet for 200 compute cycles. Its compute
resets fall 1 to 56 cycles after the counter reaches 1, while the assertion
on the status words watches.

==================================  ================================  ============
RTL                                 reset_status                      Other tests
==================================  ================================  ============
Before e8b4171                      Fails, 5 mismatches, the first a  Pass
                                    read of 0xA in register cycle 48
                                    that expected 0 and got 1
Before e8b4171, compute side only,  Stops at 5,609 ns on the failed   Pass
with the new assertion              assertion in ``register_port``
e8b4171                             ``BENCH PASS``                    Pass
==================================  ================================  ============

A trace of the handshake at each reset, in a copy of the RTL at e8b4171 that
printed it, showed the third register reset (100 register cycles) falling
while the request was out and not yet through the register side's
synchronizer, with the count changed since the request rose, which is the
case of design review row 42, and three compute resets falling while a
request was out with the counter at 1 in its status words. Over 400 register
resets of 1 to 23 cycles at every phase of the handshake, in a bench of
``register_port`` alone, a read first returned the renewed copy in register
cycle 9 every time, and over 5,000 reads the counts were 25 to 66 compute
cycles older than the start of the read's register cycle. A copy that printed
the snapshot at each load of the compute copies of the settings found it
unchanged in the ``clk`` cycle before every load, in reset_status,
reset_register, reset_compute, registers and random, each from three random
starts. These benches and copies were scratch work and are not in the tree.

The sign-off command's mutant run at e8b4171 with the second bench caught 27
of 30 mutants (4 more proved equivalent) and 19 of 20 control mutants. Mutant
33, new in the draw, survives and changes no result (design review,
*Surviving mutants*); the twelve tests and reset_status pass with it put into
the RTL by hand.

The run at e8b4171
------------------

One ``make signoff NUM_CORES=6`` in a fresh clone at ``e8b4171``, from an
empty build folder, ran the flow of release 1.2 on the mended RTL. A second
clone at 5 threads gave the same readings up to the ECO and was stopped. The
flow's own readings, setup at SS and hold at FF in ps:

================================  =========  =========
Stage                             Setup      Hold
================================  =========  =========
Tree stage                        -22.55     +5.92
Global route, after repair        -118.51    -32.15
ECO, before                       -74.57     -57.60
ECO, after its route              -49.83     -1.57
Threshold voltage swaps           -42.59     +2.36
Shortcut step                     -62.35     -47.96
Repair step, after its route      -61.66     +6.50
Second swap pass                  -47.44     +6.50
Leakage recovery                  -47.29     +6.50
Sign-off, ``func``                -47.1      +6.5
================================  =========  =========

Sign-off failed on ``slack`` alone (47 of 48 items): five paths at SS, all
from the ``map_`` pins, the worst from ``map_row[1]`` to the enable of the map
write gate of channel 0, register 1, tower 7 (-47.1 ps), then two more gate
enables (-12.6 and -11.7 ps) and two map write registers (-9.2 and -9.0 ps).
Every other check that had run by then passed, hold at FF by +6.5 ps among
them.

The ECO is where the run fell behind release 1.2. There the ECO moved one
port register gate; here the port register gates lagged the mean after the
route, and the ECO moved 32 of them to earlier nets of the ungated tree. A
move clocks the gate itself earlier, and so the setup of its enable, which
comes from ``map_valid`` and ``map_row[1]`` on the north edge through five
buffers, one of them driving a route with a 182 um detour past the SRAM
block. The worst map write gate enable read -9.5 ps on the detailed route's
extraction and -42.0 ps after the ECO and the swaps, on a gate clocked 139 ps
ahead of the mean register arrival. The shortcut step's buffers on that net
and the hold buffers that the new routes needed then cost another 20 ps,
which the repair step won back only in part.

Sign-off and the own scripts on the run's database:

==========================================  ===================  ==================
Item                                        Run at e8b4171       Bar
==========================================  ===================  ==================
Verdict                                     ``SIGNOFF FAIL``,    \-
                                            27 passed, failed:
                                            ``slack``
Setup WNS, ``func`` SS / TT / FF            -47.1 / +77.2 /      >= 0
                                            +141.5 ps
Setup endpoints missed at SS                15 of 22,272,        0
                                            -142.3 ps in all
Hold WNS, ``func`` FF / SS / TT             +6.5 / +13.4 /       >= 0
                                            +14.7 ps
Port skew, ``func`` SS / TT / FF            36.1 / 42.3 /        <= 49.9 ps
                                            43.2 ps
Clock slew at TT                            48.9 ps              <= 60 ps
Worst slew, SS                              311.6 ps             <= 320 ps
Static IR drop, worst rail                  2.38%                <= 3%
DRC                                         0                    0
Cell area                                   8,806.8 um2          \-
Placed cells                                59,161               \-
Four-state reset run                        pass                 \-
Scan shift, 9 chains, 9,841 flops           pass                 \-
Flops behind clock gates                    99.77%               >= 90%
Hold buffers, share of cell area            2.62%                < 8%
SLVT cells                                  0.00%                <= 32%
Empty crossings / full load                 14.78%               <= 15%
Mean pileup / full load                     40.35%               <= 45%
==========================================  ===================  ==================

Standard-cell power at SS with the run's extracted parasitics was 1.718 mW in
empty crossings and 4.690 mW at mean pileup (``scripts/power.py``). The
mutant run in this sign-off, on the bench alone, since the configuration at
e8b4171 had no second bench yet, passed both bars.

.. image:: release_1_3_e8b4171_layout.png
   :width: 400
   :alt: Routed layout of the run at e8b4171

Two ECO orders on the same detailed route
-----------------------------------------

Both trials start from the run's detailed route database, copied with its
stamps into a fresh clone, so that ``make signoff NUM_CORES=6`` redoes the ECO
and every stage after it.

* At ``946ccba`` the ECO first makes a lagging gate LVT with the buffers
  below it, which keeps the gate's own clock pin where it was, and moves only
  the gates that still lag. It made 75 cells LVT and still moved 34 gates.
  Its setup repair ended at -28.3 ps on its estimate, against -42.6 ps in the
  run, and the ECO read -38.04 ps after its route and -46.21 ps after the
  swaps. It was stopped there.
* At ``5eef186`` a gate that still lags moves no further than its enable's
  setup slack allows, and stays where that slack is 5 ps or less. The ECO
  made the same 75 cells LVT, moved 32 gates, each no further than its
  enable allowed, and held 6 in the
  last round. Setup repair ended at -7.6 ps on its estimate, the ECO read
  -53.44 ps after its route, and the swaps took that to -26.13 ps.

The shortcut step of the second trial stopped in its detailed route with
``DRT-1231`` (a pin without an access point), after about 9 minutes. Neither
trial reached sign-off, and the second stopped on a fault that the shortcut
step does not handle, so the flow keeps the order of release 1.2, and the
database of the run at e8b4171 is the best complete one.

What stays open
---------------

* Setup at SS misses by 47.1 ps on the run's database, on five paths from the
  ``map_`` pins to map write gates and registers, and stands in
  ``signoff/pending``. Release 1.3 is therefore not signed off, and release
  1.2 stays the last signed-off database, with the two faults that this
  release mends.
* The ECO order that speeds up gates before moving them, with each move held
  to its enable's setup slack, ended the swaps 16.5 ps better than the run
  but was not carried to the end. Its shortcut step needs the remedy for
  ``DRT-1231`` (destroy the wires of the nets that the router names and
  route again) before it can be judged.
* The views and power reports were not built from this database, and the
  release run of the sign-off command was not made, since it fails
  ``slack``.
* The open items of run record *Release 1.2* stand.
