Tau slice integration
=====================

The tau slice is one flat hard block, ``tau_slice``, on ASAP7. It finds
hadronic tau candidates in one phi sector, and the correlator carries six of
them. It takes tracks on its west edge and calorimeter maps on its north
edge, sends candidates from its east edge, and has its register port, clocks,
resets and scan ports on its south edge. The compute clock ``clk`` runs at
1.002 GHz and the register clock ``reg_clk`` at 125 MHz. The block contains
eight ``fakeram7_64x256`` SRAMs.

This guide gives what you need to place, route, power and time the block in
the chip that you cannot read from its views. The ports and their behaviour
are specified in the Tau slice interface document, and the design in the Tau
slice specification.

These notes are release 1.3's. Its RTL mends the status counters' path
across a reset of one domain (Tau slice design review, rows 42 and 43), and
release 1.2, which lacks the mend, is replaced by it.

The database of release 1.3, built with the flow of commit ``afaf23e`` (run
record *Release 1.3*), passes the sign-off command: a release run of the
command (``signoff run --release``) on it reads ``SIGNOFF PASS`` for
``tau_slice`` with 28 checks passed. Every target that the block's own scripts
measure is met as well, among them standard-cell power in empty crossings
at 14.97% of full load against 15% (see `Power and IR drop`_).
Unless a figure names another source, it comes from the routed database of
release 1.3, the sign-off report and the block's own scripts in the ``make
signoff`` run that finished it, and from ``make views`` and ``make power-reports`` on the same
database. Every timing and power figure rests on the SRAM's typical-only view
and is an estimate (see `SRAM view`_).

Outline and pins
----------------

The block is a rectangle of 243.648 x 164.160 um with its long side north and
its origin at the lower left corner. Its rows fill the core, which is inset by
1.728 um on the west and east edges and by 2.160 um on the south and north
edges. The SRAMs form a block of two rows of four, flush with the north core
edge and centred.

Pins sit on the edges as in the table. Each pin is a single shape on the
block's edge. The abstract gives every position.

=======  =====  ===============================================================
Edge     Layer  Ports
=======  =====  ===============================================================
West     M4     ``trk_start``, ``trk_bx``, ``trk_valid``, ``trk_word0``,
                ``trk_word1``
North    M5     ``map_`` ports, all over the middle column of SRAMs, in two
                halves 20 um wide at its ends, kept 1 um clear of the SRAM
                channels: ``map_word[0]`` to ``map_word[127]`` west, the
                rest east
East     M4     ``cand_valid``, ``cand_word``
South    M5     ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_``
                ports and ``scan_`` ports, within 40 um of the block's
                vertical centre line
Top      M9     ``VDD`` and ``VSS``, 15 straps each, across the whole block
=======  =====  ===============================================================

Layers
------

The block routes its signals on M1 to M7. The abstract covers M1 to M6, M8
and M9 whole, with the pins inside the cover, and covers M7 except for the
reserved tracks.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

One M7 track in three is kept free over the whole block for the chip's
sector-to-sector links. M7 is vertical, so the links run north to south across
the block.

==================================  ==========================================
Item                                Value
==================================  ==========================================
M7 track pitch                      0.064 um
First M7 track                      x = 0.016 um
Reserved tracks                     every third from the first, at
                                    x = 0.016 + 0.192 k um for k = 0 to 1268
Reserved tracks over the block      1,269 of 3,807
Free width about each reserved      0.048 um on each side of the track's
track                               centre line, over the full height
==================================  ==========================================

The free width is half the minimum M7 width (0.032 um) plus the minimum M7
spacing (0.032 um), so a link must be a minimum-width wire centred on its
track. A wider wire needs 0.072 um of spacing and would break the spacing to
the block's obstruction. The block's own M7 wires and its M7 power risers lie
on the other two tracks of each group of three. ``make views`` checks both
the abstract and the streamed layout against this rule (see `Building the
views`_).

Power straps and bumps
~~~~~~~~~~~~~~~~~~~~~~

M8 and M9 carry only power. The M8 straps run east to west, 1.6 um wide at a
pitch of 16.2 um, and are internal to the block. The M9 straps run north to
south, 1.6 um wide at a pitch of 16.128 um, VDD and VSS in turn, and are the
block's supply pins. Below M8 the grid has M7 risers, M5 and M6 straps and the
M1 and M2 rails.

The static IR analysis of the block is fed at the chip's bumps. The bumps of
each rail lie on a 50 um square grid, with VDD bumps at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the
block's lower left corner. Each bump has a 16 um pad that lands on the M9
straps of its rail below it. Place the chip's bumps and pads on this grid, or
the IR figures below no longer apply.

Clocks
------

``clk`` enters at its pin on the south edge and runs to the root of its tree,
a ``BUFx12f_ASAP7_75t_R`` (``clkbuf_0_clk``) on the block's vertical centre
line at (121.3, 64.0) um, in the logic south of the SRAM block.
``reg_clk`` enters on the south edge as well and has its root
(``clkbuf_0_reg_clk``) at (73.1, 8.1) um. The tree buffers are RVT,
``BUFx12f_ASAP7_75t_R`` and ``BUFx6f_ASAP7_75t_R``, with wires on M5 and
above. The clock gates whose enables come from the ``trk_`` and ``map_``
pins are LVT, and so are the buffers below port register gates that lagged
the mean after the route.

``clk`` is gated at two levels (specification, *Clock gating and power*).
The root drives 19 pins, all within 4.5 um of it: the eight unit gates
(``u_unit_gate_*``, ``ICGx5_ASAP7_75t_R``) and their eight enable registers,
the always-running branch (``clock_always``), and two buffers that feed the
SRAM clocks (``sram_clock_feed_west`` and ``sram_clock_feed_east``). Below
each unit gate its unit's subtree is built with its own balancing delay and
the gates of its register groups, so in an empty crossing the whole subtree
stops. The always-running branch clocks crossing control, the
synchronizers, the settings handshake, the track port register and the map
port and write registers, most of them behind group gates of their own. The
block has 484 clock gates in all. The SRAM clock pins lead the mean register
arrival by 71 to 83 ps at the fast corner and 167 to 195 ps at the slow one.

The insertion delays below are measured from each clock's pin to the clock
pins of the block's registers, SRAMs left out, with the constraints' derates
(clock report of the release 1.3 run). The earliest ``clk`` registers are the
unit gate enable registers at the root.

===========  ==========  =========  ======  ======  ======  ======
Clock        Corner      Registers  Min     Mean    Max     Skew
===========  ==========  =========  ======  ======  ======  ======
``clk``      SS, late    9,643      90.2    459.7   671.9   581.7
``clk``      FF, early   9,643      42.0    215.7   350.2   308.1
``reg_clk``  SS, late    203        219.4   227.9   235.5   16.0
``reg_clk``  FF, early   203        96.6    101.0   104.7   8.1
===========  ==========  =========  ======  ======  ======  ======

All figures are in ps. The port budgets count from the mean arrival midway
between the early and late arrivals, which the release 1.3 sign-off read as
423 ps at SS for ``clk`` and 209 ps for ``reg_clk``. Balance the chip's tree
so that the registers that drive or capture the block's ports are clocked at
that mean, and the budgets below are what your logic and wires may use.

``clk`` and ``reg_clk`` are asynchronous to each other. The block's only
crossing between them is its settings transfer, which is synchronized
inside the block, so the chip needs no timing relation between the two clocks.

Port budgets
------------

A budget is the part of the clock period that the logic outside the block
uses, counted from the mean clock arrival at the block's registers. An input
must therefore reach its pin no later than the mean arrival plus its budget
after the clock edge at the block's clock pin. For a ``trk_`` input at SS on
the release database that is about 432 + 400 = 832 ps. An output is valid at
its pin no later than the mean arrival plus the period less its budget. The
block's constraints
assume that every input is driven by a ``BUFx4_ASAP7_75t_R`` and that every
output carries 5 fF.

=============================  =====  =====  =========  ==========  =========
Ports                          Edge   Dir.   Clock      ``func``    ``shift``
=============================  =====  =====  =========  ==========  =========
``trk_``                       West   in     clk        400 ps      3.0 ns
``map_``                       North  in     clk        500 ps      3.0 ns
``cand_``                      East   out    clk        450 ps      3.0 ns
``rst_n``                      South  in     clk        400 ps      3.0 ns
``reg_req``, ``reg_write``,    South  in     reg_clk    3.2 ns      3.0 ns
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``     South  out    reg_clk    3.2 ns      3.0 ns
``reg_rst_n``                  South  in     reg_clk    3.2 ns      3.0 ns
``scan_in[7:0]``               South  in     clk        held low    3.0 ns
``scan_out[7:0]``              South  out    clk        unobserved  3.0 ns
``scan_in[8]``                 South  in     reg_clk    held low    3.0 ns
``scan_out[8]``                South  out    reg_clk    unobserved  3.0 ns
``scan_en``                    South  in     clk        held low    held high
=============================  =====  =====  =========  ==========  =========

The ``func`` period is 0.998 ns for ``clk`` and 8.0 ns for ``reg_clk``. In
``shift`` both clocks run at 10 ns.

On the release database the sign-off run's ``slack`` and ``clocks`` checks
pass, so every budget is met in both modes and at every corner. The
``clocks`` check also finds the port register that is clocked farthest from
the mean arrival, midway between its early and late arrivals, and holds it to
a limit for each mode. The ``func`` figures are in the table.

===========  ======  ========  ========  =============================
Clock        Corner  Offset    Limit     Farthest register
===========  ======  ========  ========  =============================
``clk``      SS      39.6 ps   49.9 ps   ``map_`` port register
``clk``      TT      35.0 ps   49.9 ps   ``map_`` write register
``clk``      FF      38.6 ps   49.9 ps   ``map_`` write register
``reg_clk``  SS      6.4 ps    400 ps    ``reg_ack`` register
``reg_clk``  TT      4.7 ps    400 ps    register port settings register
``reg_clk``  FF      4.4 ps    400 ps    register port settings register
===========  ======  ========  ========  =============================

The report's ``port_skew_ns`` of 0.340 is the worst over both modes. It comes
from ``port_skew/shift/SS/clk``, the sorter's unit gate enable register at
the root (``u_crossing_control.unit_enable_sorter``), the last flop of
chain 5, which drives ``scan_out[5]`` in ``shift`` and is checked there
against 0.5 ns.

Resets
------

``rst_n`` resets the compute domain and ``reg_rst_n`` the register domain. Both
are active low. You can assert either at any time without a clock, and you
must release each synchronously to its own clock within its budget in the
table above. Each feeds a two-flop synchronizer whose first stage is timed
against that budget, so the timing models carry setup and hold checks for
both ports. At power-up hold both low while the clocks start, then release
each.

Each reset acts on its own domain only. After ``rst_n`` rises, the ``trk_``
and ``map_`` ports ignore everything for 128 ``clk`` cycles. After
``reg_rst_n`` rises, the register port accepts a request in register cycle 2,
counted from the first cycle that samples the reset high. The interface
document gives the full behaviour in *Resets*.

Scan
----

Full scan uses nine chains that never mix clocks. ``scan_en`` drives every
scan flop's enable and every clock gate's test enable through a buffer tree
by region, each leaf buffer driving at most 16 pins within 30 um, and shift
runs at 100 MHz on both clocks. In the release 1.3 sign-off the worst slew at
every corner is on a pin other than a scan enable. The ASAP7 scan flop has only an inverted output, so a
chain with an odd number of flops inverts its data. The chain figures below
come from the scan shift simulation of the release 1.3 run, on the simulation
netlist of its database. It shifted 96 bits through every chain and read them
out as they went in.

=======  ==========================  =========  =======  ==============
Chain    Ports                       Clock      Flops    Inverts
=======  ==========================  =========  =======  ==============
0 to 7   ``scan_in[i]``,             clk        1,205    yes
         ``scan_out[i]``
8        ``scan_in[8]``,             reg_clk    201      yes
         ``scan_out[8]``
=======  ==========================  =========  =======  ==============

In ``func`` hold ``scan_en`` and every ``scan_in`` low.

Timing models
-------------

The Liberty models describe the block in ``func`` at SS and FF. Each was
written in a session with only its own corner loaded, from the block's
extracted parasitics and its ``func`` constraints without
``set_driving_cell``. The arcs therefore count from the block's pins and
leave out the input driver, and your own driver's delay into the pin
capacitance of the model adds to them.

The models were compared with flat timing of the same ports on the same
database and corner, by ``make views`` on the release database. The
comparison shows three limits that you must allow for.

* The setup and hold checks at the inputs carry no on-chip variation. They
  equal flat timing without derates to within 0.01 ps, while flat timing with
  the block's 5% derates needs 12 to 32 ps more at SS and 7 to 23 ps more at
  FF on the sampled ports. Derates that you set at the chip do not reach
  inside these checks.
* The clock-to-output arcs lie between flat timing without derates and flat
  timing with the block's derates. They are 10 to 21 ps earlier than flat
  timing with derates at SS and 6 to 12 ps earlier at FF, so allow that much
  for setup at the chip register that captures an output.
* Each output has one clock-to-output table, the late one. Hold at the chip
  that reads it, even from the FF model, sees an output 48 to 79 ps (SS) or
  23 to 38 ps (FF) later than flat timing's early arrival.

Time the models with propagated clocks at the chip. With an ideal clock,
OpenSTA takes the model's clock tree delay out of every arc, as though the
block's own tree were ideal too. Use the models for planning and early
closure with the margins above. For the chip's sign-off, time the block flat
from its netlist, its SPEF and its written constraints.

There are no ``shift`` models, because OpenSTA passes no clock through a
clock gate whose test enable is held high, so a ``shift`` model would hold
the arcs of only the few ungated flops. Time ``shift`` flat.

SRAM view
---------

``fakeram7_64x256`` has only a typical Liberty view, which the block reads at
both corners. Its constraints derate the SRAM's cell delays by 10% early and
late instead of the 5% used elsewhere. Every timing figure that passes
through an SRAM rests on that view. These are the map write from the channel
registers into the SRAMs, the gather's read, and the SRAM input hold, which
the release database meets at every corner with the SRAM clocks 71 to 83 ps
ahead of the mean at FF. The timing models' arcs end and
start at registers and do not pass through an SRAM. The IR analysis takes
2 mW for each SRAM at full access rate (specification, *Power grid*) instead
of the view's own figure.

The kit has no layout for this SRAM. Its cell in the GDS is empty, and the
netlists instantiate it as a black box. Supply the SRAM's layout and its LVS
view at the chip, and simulate the netlist with the kit's cell models and the
SRAM model under ``rtl/sim``.

Power and IR drop
-----------------

The power figures are standard-cell power at SS from ``make power-reports``
on the release database, with extracted parasitics and activity from
gate-level simulation of the testbench workloads. The SRAMs are not included.

==================================  ========  ================
Workload                            Power     Clock network
==================================  ========  ================
Full load                           11.66 mW  4.21 mW
Mean pileup (8 tracks, 2 seeds)     4.72 mW   2.17 mW
Empty crossings                     1.75 mW   1.06 mW
==================================  ========  ================

The same reports give the eight SRAMs 22.64 mW at full load from their
typical-only view. Mean pileup takes 40.49% of the full-load standard-cell
power, within the block's target of 45%, and empty crossings 14.97%, within
the target of 15%. Leakage is 0.155, 0.174 and 0.193 mW of these figures,
rising as more clocks stand still, since a stopped gated clock holds its
buffers' inputs low. In an empty
crossing the unit gates stop every unit's subtree, and what still runs is the
root, the always-running branch, the SRAM taps and the map write path, since
a map arrives in every crossing.

The static IR drop at SS, with 2 mW for each SRAM and the supplies ideal at
the bump pads given above, is within the block's limit of 3% of the supply on
each rail in the release 1.3 sign-off.

======  ===============  ============================================================
Rail    Drop             Worst point
======  ===============  ============================================================
VDD     2.07% (13.0 mV)  An SRAM clock tap buffer (``sram_clock_tap_1``) at (85.6, 161.7) um
VSS     2.38% (15.0 mV)  An SRAM (``u_neutral_gather.gen_bank[2].u_map_sram.u_ram``) at (138.4, 138.3) um
======  ===============  ============================================================

The block is flat and took the whole limit for itself, so the chip's drop
from its supply to those pads adds to the block's. Budget the chip's grid and
package for the sum.

Building the views
------------------

``make views`` builds every view from the final database into
``build/views``. It first runs the flow for any stage whose inputs changed,
which can take hours. To build the views from a kept database instead, name
it with ``VIEWS_DATABASE`` and keep its DEF and GDS beside it under the same
name. The openroad sessions use four threads each (``VIEWS_THREADS``),
and ``make -j 4 views`` runs four of them at once.

=========================  ===========================================================
File                       Content
=========================  ===========================================================
``tau_slice.gds``          Layout as the flow streams it
``tau_slice.v``            Netlist without supplies and without physical-only cells,
                           for simulation
``tau_slice.lvs.v``        Netlist with every cell, taps and fillers included, and the
                           supply connections, for LVS
``tau_slice.lef``          Abstract with pins, supply pins and obstructions
``tau_slice_func_SS.lib``  Timing model at SS
``tau_slice_func_FF.lib``  Timing model at FF
``tau_slice_SS.spef``      Extracted parasitics for SS
``tau_slice_FF.spef``      Extracted parasitics for FF, the same extraction as for SS,
                           because the platform's rules hold one process corner
``tau_slice_func.sdc``     Constraints of ``func``, every port budget written against
                           an explicit reference pin
``tau_slice_shift.sdc``    Constraints of ``shift``, written in the same way
=========================  ===========================================================

You can build one view alone as ``make build/views/FILE``. The SPEF equals
the one that sign-off extracts from the same database, apart from its date
line. The constraints' reference pins are register clock pins inside the
block, so read them at the chip with the block's instance as the current
instance, together with its netlist and SPEF. On an earlier routed database the written ``func`` constraints gave the
same worst setup and hold slack as the block's own constraints. That
comparison was not repeated on the release database.

Two checks guard the views, and a view is copied into ``build/views`` only
once its check passes. Their logs are kept in ``build/views/work``.

* ``scripts/check_abstract.py`` holds the abstract to the reserved tracks,
  the M7 cover, the covers of M1 to M6, the pins, their layers and sides, and
  the supply pins, and holds the GDS's own M7 wires clear of the reserved
  tracks. The covered abstract with M7 obstructed whole must fail it on the
  reserved tracks alone, which shows that the check can fail.
* ``scripts/compare_timing_model.py`` compares each model's arcs on a few
  ports of each interface with flat timing, as described in `Timing models`_.

On the release database, ``make views VIEWS_THREADS=4`` took about 8
minutes, one session at a time, beside the release run's sign-off command on
6 threads and the power reports on 3. The extraction took 54 s, each timing
model 95 s, and the two modes' constraints 93 s and 103 s. The largest
session, one of the constraints sessions, peaked at 2.3 GiB (2,361,428 KB).
