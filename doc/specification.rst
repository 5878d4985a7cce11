Tau slice specification
=======================

The tau slice finds hadronic tau candidates in one phi sector of the Level-1
trigger correlator. The correlator ASIC carries six slices, one per phi
sector. For every bunch crossing a slice receives up to 24 tracks on its west
edge and a calorimeter cluster map on its north edge. It keeps the
highest-pT tracks as seeds, counts the tracks inside each seed's cone and
vertex window, adds the neutral energy of the map around each seed, and sends
the four best candidates east.

A crossing starts every 25 compute cycles at most once. The last candidate
word of a crossing leaves the block 44 cycles after its first track word, a
fixed latency that is 4 cycles inside the trigger's bound of 48. There is no
backpressure anywhere.

The block is one flat level, ``tau_slice``, hardened on ASAP7 at 1.002 GHz.
It contains eight ``fakeram7_64x256`` SRAMs and about 50,000 standard cells.
The size parameter ``LANES`` sets the number of cone lanes and the number of
seeds per crossing. Its accepted range is 6 to 10 and the value used in the
hardened block is given in `Size`_.

Conventions
-----------

Cycle numbers count compute clock (``clk``) periods. Cycle 0 of a crossing is
the cycle in which its ``trk_start`` is on the port. A value on an input port
in cycle *n* is sampled by the rising edge that ends cycle *n*. An output
that is "on the port in cycle *n*" is driven by a register loaded at the edge
that ends cycle *n* - 1 and holds its value for the whole of cycle *n*. In
the same way a register "holds" a result in cycle *n* when it was loaded at
the edge that ends cycle *n* - 1.

Coordinates are two's-complement fixed point in quarter-crystal units. A
calorimeter tower is 4 x 4 crystals, so a tower is 16 units wide in eta and in
phi. The slice covers 16 eta rows (eta 0 to 255) and 8 phi columns (phi 0 to
127) of towers.

``x >>> k`` is an arithmetic shift right, which rounds toward minus infinity.
Products are truncated this way, never rounded. ``sat11(x)`` limits a value to
the range -1024 to +1023 and ``sat16(x)`` an unsigned sum to 0 to 65535.

Data formats
------------

Track word
~~~~~~~~~~

Each track word on ``trk_word0`` or ``trk_word1`` is 96 bits wide.

======  =========  ===========================================================
Bits    Field      Meaning
======  =========  ===========================================================
15:0    pt         Transverse momentum, unsigned
30:16   curv       Curvature, 15-bit signed. Its sign gives the charge
42:31   phi0       Phi at the beam line, 12-bit signed
54:43   eta0       Eta at the beam line, 12-bit signed
66:55   z0         Longitudinal impact parameter, 12-bit signed
95:67   reserved   Ignored by the block
======  =========  ===========================================================

A track has charge -1 when ``curv`` is negative and +1 otherwise.

Tower word
~~~~~~~~~~

A map word is one eta row of eight towers. Tower (phi column) *c* occupies
bits ``32c+31`` to ``32c`` of ``map_word``. Each 32-bit tower word holds two
crystal clusters, cluster 0 in bits 15:0 and cluster 1 in bits 31:16.

======  ===========  =========================================================
Bits    Field        Meaning
======  ===========  =========================================================
11:0    et           Cluster transverse energy, unsigned
13:12   crystal_eta  Crystal row of the cluster inside its tower, 0 to 3
15:14   crystal_phi  Crystal column of the cluster inside its tower, 0 to 3
======  ===========  =========================================================

A cluster in tower row *r* and column *c* sits at the centre of its crystal:
eta = 16r + 4 crystal_eta + 2 and phi = 16c + 4 crystal_phi + 2.

Candidate word
~~~~~~~~~~~~~~

======  ============  ========================================================
Bits    Field         Meaning
======  ============  ========================================================
15:0    pt_total      sat16(charged pT sum + neutral ET sum)
26:16   eta           Seed eta at the calorimeter face, 11-bit signed
37:27   phi           Seed phi at the calorimeter face, 11-bit signed
49:38   z0            Seed z0, 12-bit signed
50      three_prong   1 for a three-prong candidate, 0 for a one-prong one
51      negative      1 when the candidate's charge sum is negative
56:52   crossing      ``trk_bx[4:0]`` of the crossing
63:57   reserved      Always 0
======  ============  ========================================================

Crossing schedule
-----------------

An accepted ``trk_start`` in cycle 0 opens a crossing. Its track words are on
the port in cycles 0 to 11, two per cycle. Every step below runs at a fixed
cycle whatever the number of tracks, so the schedule is the same for every
crossing. The last column gives the cycle in which the step's register holds
its result for the crossing's last track pair.

========================================================  =======  ==========
Step                                                      Cycles   Last
========================================================  =======  ==========
Track input register                                      1        12
Extrapolation, two multiplier stages                      2        14
Threshold compare and pair pre-sort                       1        15
Seed insert, single-cycle loop                            1        16
Seeds final, taken by the lanes and the gather            1        17
Second stream from the track store, two tracks a cycle    12       28
Broadcast trunk register and lane input register          2        30
Cone test: difference, square, sum and compare            3        33
Vertex arbitration                                        1        34
Lane accumulate                                           1        35
Neutral sums complete                                     1        36
Classify and add the neutral sum                          1        37
Sort, top four of ``LANES``                               3        40
Candidate words on ``cand_``                              4        44
========================================================  =======  ==========

The seed list holds the result of inserting track pair *k* (words in cycle
*k*) in cycle *k* + 5, so the seeds are final in cycle 16. Pair *k* is read
from the track store again in cycle 17 + *k* and reaches the trunk register
in cycle 18 + *k*, the lane input registers in 19 + *k*, the claim registers
in 22 + *k*, the grant registers in 23 + *k* and the lane totals in 24 + *k*.

Crossing *N* + 1 can start in cycle 25 of crossing *N*, so two crossings
overlap. The track store has two banks that alternate by crossing, because
crossing *N* + 1 is written (cycles 29 to 40 of crossing *N*) while crossing
*N* is still read (cycles 17 to 28). The lanes and the gather hold their copy
of the seeds from cycle 17, so the seed list is free for the next crossing,
whose first insert is held in cycle 30.

Track input and extrapolation
-----------------------------

Track words are accepted only in cycles 0 to 11 of an accepted crossing, and
``trk_valid[i]`` marks ``trk_word<i>`` as present. Track word *i* of cycle
*k* has the track index 2k + i. A word outside that window is ignored, so a
crossing never holds more than 24 tracks.

Each track is extrapolated to the calorimeter face with two true multipliers.
The coefficient tables are indexed by the eta bin
``bin = min(max(eta0 >>> 5, 0), 7)``.

.. code-block:: text

   phi = sat11(phi0 + ((curv * KPHI[bin]) >>> 8))
   eta = sat11(eta0 + ((z0 * KZ[bin]) >>> 7))

=====  ====  ====  ====  ====  ====  ====  ====  ====
bin    0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
KPHI   40    48    56    64    72    80    88    96
KZ     -48   -36   -24   -12   12    24    36    48
=====  ====  ====  ====  ====  ====  ====  ====  ====

KPHI is unsigned and KZ signed, both 8 bits. The saturation keeps a track that
bends out of the slice representable and stops a far track from wrapping into
it (phi0 = -2000 gives phi = -1024, not +48).

A track is a seed candidate when it is present and its pT is greater than
``SEED_THRESHOLD``. The multipliers take their operands from registers that
load only for present track words, so a missing track leaves them quiet.

Seed list
---------

The seed list holds ``LANES`` entries sorted by pT, highest first. Each entry
holds pT, eta, phi and z0 of a seed candidate. In each insert cycle the two
tracks of a pair, pre-sorted in the cycle before, are compared with every
entry, and each entry keeps its value or shifts down by one or two places.

Equal pT values are ordered by track index, so the earlier track ranks
higher. The final list is therefore the first ``LANES`` seed candidates in the
order of descending pT and then ascending track index. Fewer candidates leave
the lower entries empty.

The list is emptied in the first insert cycle (cycle 5) of every accepted
crossing, whether or not that crossing has any tracks. Its clock gate enable
is the registered first-insert bit ORed with the registered insert window
ANDed with the registered pair-valid bit, so no gate enable depends on the
compare result.

Entry *i* of the final list is the seed of lane *i*. Lane 0 holds the
highest-pT seed.

Track store and broadcast
-------------------------

The store keeps, for each of the 24 track positions of a crossing, the
extrapolated eta and phi, pT, z0, charge and a present bit. Pair *k* is read
in cycle 17 + *k* and passes through a trunk register at the centre of the
lane array and a lane input register in each lane. A lane input register loads
only while its lane holds a seed and the track is present, which is the
operand isolation for an empty lane.

Cone-match lanes and vertex arbitration
---------------------------------------

Lane *i* claims a track when the lane holds a seed, the track is present, and

* ``|d_eta| <= 255`` and ``|d_phi| <= 255``, where ``d_eta`` and ``d_phi`` are
  the track's eta and phi minus the seed's,
* ``d_eta^2 + d_phi^2 <= CHARGED_R2``, and
* ``|z0_track - z0_seed| <= Z0_WINDOW``.

Beyond 255 a difference is outside every cone, so the squarers take 8-bit
magnitudes.

A track claimed by several lanes is granted to the lowest-numbered of them,
which is the seed with the highest pT (ties fall to the earlier track, as in
the seed list). A seed's own track is claimed by its own lane unless a
higher-ranked seed also claims it.

Each lane accumulates over its granted tracks the track count, the charge sum
and the pT sum, ``sat16`` at every addition.

Neutral gather and map memory
-----------------------------

Memory organisation
~~~~~~~~~~~~~~~~~~~

Eight SRAMs of 64 words by 256 bits hold the maps of 32 crossings. SRAM *k*
holds eta rows *k* and *k* + 8, at address ``{trk_bx[4:0], row[3]}``, so a
crossing's map occupies slot ``bx[4:0]``. The three rows *r* - 1, *r* and
*r* + 1 of a seed's window always lie in three different SRAMs and are read
in one cycle.

Crossing numbers
~~~~~~~~~~~~~~~~

``trk_bx`` and ``map_bx`` carry the low 12 bits of a crossing count that
advances by one for every bunch crossing and never restarts at the orbit
boundary. A bunch number would not do, because 3564 bunches per orbit is not
a multiple of 32 and two crossings only 12 apart would share a slot. The low
five bits select the slot. The full 12 bits tell a late map from an early one.

Map arrival rules
~~~~~~~~~~~~~~~~~

A map arrives as 16 words on consecutive cycles with ``map_row`` 0 to 15 in
order. Two maps start at least 25 cycles apart. A map's first word arrives no
earlier than 30 crossings before its crossing's ``trk_start`` and its last
word no later than that ``trk_start``.

The block compares each map word with the latest accepted crossing. The lead
of a word is ``(map_bx - ref) mod 4096``. ``ref`` is the ``trk_bx`` of a
``trk_start`` accepted in the same cycle, or else the ``trk_bx`` of the latest
accepted crossing. A word is accepted when its lead is 1 to 30, or when its
lead is 0 and a ``trk_start`` is accepted in the same cycle. Any other word is
dropped, is not written, and increments ``DROPPED_MAP_WORDS``. While no
crossing has been accepted since the last compute reset, every map word is
accepted, also one in the cycle of the first accepted ``trk_start``.

An accepted word is always written to its SRAM, because a map write cannot
wait.

Slot complete flags
~~~~~~~~~~~~~~~~~~~

Each slot has a complete flag.

* An accepted row 0 word clears its slot's flag and opens a sequence.
* An accepted word that continues the open sequence (same ``map_bx``, the next
  row, the cycle after the previous word) extends it. Row 15 then sets the
  slot's flag and closes the sequence.
* Any other accepted word clears the flag of its own slot and closes any open
  sequence.
* A cycle without an accepted map word closes any open sequence.
* Crossing control clears the flag of a crossing's slot in cycle 36 of every
  accepted crossing, with or without seeds. A lost map 32 crossings later
  therefore reads zero neutral ET, never the old map.
* A compute reset clears every flag.

Each flag also keeps bits 11:5 of the ``map_bx`` that set it. A crossing
reads its map only when its slot's flag is set and the kept bits equal its
own ``trk_bx[11:5]``. Otherwise, in cycle 16, it reads zero neutral ET for
every seed. The kept bits stop a map whose own crossing never started (its
``trk_start`` was ignored or lost) from serving the crossing 32 later. A row 15 on the port in cycle *m* sets the flag in cycle *m* + 2,
so a map whose last word comes with its ``trk_start`` is in time.

Read scheduling
~~~~~~~~~~~~~~~

From cycle 17 the gather picks one seed a cycle, out of order. In each cycle
it picks the lowest-numbered pending seed none of whose three SRAMs (rows
*r* - 1, *r* and *r* + 1 modulo 8, also outside the slice) is blocked in that
cycle. A seed picked in cycle *i* has its read address
registered in cycle *i*, reads its SRAMs at the edge that ends cycle *i*, and
its neutral sum is held from cycle *i* + 4 (read address register, SRAM read,
tower select register, cluster tests, sum). A map word with ``map_valid``
high on the port in cycle *m*, outside the reset window, blocks the SRAM of
its row in cycle *m* + 2, whether or not it is accepted. An accepted word is
written at the edge that ends cycle *m* + 2.

Map rows arrive in order, so a write burst blocks a given triple of adjacent
SRAMs in at most 6 cycles of any 16. ``LANES`` seeds are then picked by
cycle ``LANES`` + 22 and their sums are held from cycle ``LANES`` + 26, which
is cycle 36 at ``LANES`` = 10. An exhaustive search over every seed row, every burst start
and every burst spacing of 25 cycles or more gives the same bound:

======  =================  =============
LANES   Last pick (cycle)  Sum held from
======  =================  =============
6       28                 32
7       29                 33
8       30                 34
9       31                 35
10      32                 36
======  =================  =============

A seed whose sum is not held by cycle 36 reads zero neutral ET and
increments ``GATHER_MISSES``, whether or not its slot's flag is set. Within the map arrival rules this cannot
happen for any ``LANES`` from 6 to 10.

Neutral sum
~~~~~~~~~~~

The window of a seed is tower column ``c = phi_seed >>> 4`` in tower rows
``r - 1``, ``r`` and ``r + 1``, where ``r = eta_seed >>> 4``. A tower whose
row lies outside 0 to 15 or whose column lies outside 0 to 7 contributes
zero. The test uses the full signed coordinate, so a seed that bent out of
the slice never reads a tower from the far edge.

Each of the six clusters of the window is inside the neutral cone when
``(eta_cluster - eta_seed)^2 + (phi_cluster - phi_seed)^2 <= NEUTRAL_R2``.
The neutral sum is the sum of the ET of the clusters inside. It cannot exceed
6 x 4095, so it never saturates.

Tower selection is done beside each SRAM. An 8:1 mux picks the seed's tower
from the 256-bit read word and registers it, so only 32 bits per SRAM travel
to the gather.

Output sorter
-------------

Each lane is classified in cycle 36, from the lane totals and the neutral
sums, and the result is held in cycle 37.

* A lane with exactly one granted track is a one-prong candidate.
* A lane with exactly three granted tracks and a charge sum of +1 or -1 is a
  three-prong candidate.
* Any other lane gives no candidate.

A candidate's ``pt_total`` is ``sat16`` of its charged pT sum plus its neutral
sum. The candidates are sorted by ``pt_total``, highest first, and equal
values are ordered by lane number. The first four are sent.

The crossing owns four output slots, in cycles 41, 42, 43 and 44. Slot *s*
carries candidate *s* with ``cand_valid`` high. A slot without a candidate has
``cand_valid`` low. ``cand_word`` changes only with ``cand_valid`` high and
holds its last value otherwise, so an empty crossing shows no activity on
``cand_``. After a compute reset ``cand_word`` is undefined until the first
candidate.

Settings and the register port
------------------------------

Register map
~~~~~~~~~~~~

=======  ===================  ======  =======  ================================
Address  Name                 Access  Default  Meaning
=======  ===================  ======  =======  ================================
0x0      SEED_THRESHOLD       RW      64       Seed candidates need pT above it
0x1      CHARGED_R2           RW      1600     Squared charged cone radius
0x2      NEUTRAL_R2           RW      1024     Squared neutral cone radius
0x3      Z0_WINDOW            RW      64       z0 window half-width, bits 11:0
0x4      GATE_OVERRIDE        RW      0        Unit clock gate overrides, bits 5:0
0x8      DROPPED_MAP_WORDS    RO      0        Map words dropped as late or early
0x9      GATHER_MISSES        RO      0        Seeds that missed the sum deadline
0xA      IGNORED_STARTS       RO      0        ``trk_start`` ignored as too close
=======  ===================  ======  =======  ================================

SEED_THRESHOLD, CHARGED_R2 and NEUTRAL_R2 hold bits 15:0. Bits that a
register does not hold read as 0. Other addresses read as 0 and
ignore writes, and so do writes to the read-only registers. The three status
counters count in the compute domain, saturate at 65535, and are cleared by a
compute reset. A read returns the counts as they stood at some moment in the
100 compute cycles before its request. A register reset clears the register
domain's copy of the counters, so a read in register cycles 2 to 8 after the
release returns 0 (cycles as in `Register reset alone`_). From cycle 9 the
copy holds counts taken after the release.

``GATE_OVERRIDE`` holds one bit for each unit's enable: bit 0 track input,
bit 1 track store, bit 2 seed list, bit 3 cone lanes and vertex arbitration,
bit 4 neutral gather, bit 5 output sorter. A set bit holds open the unit
clock gates that serve its unit (see `Clock gating and power`_) and forces
the unit's enable high in its register groups' load enables. The load
enables inside the unit, which hold state, stay in force, so an override
never changes a result.

Port protocol
~~~~~~~~~~~~~

The requester drives ``reg_req`` high together with ``reg_write``,
``reg_addr`` and ``reg_wdata`` and holds them until it sees ``reg_ack``. A
request on the port in ``reg_clk`` cycle *t* while ``reg_ack`` is low is
accepted, and ``reg_ack`` is high in cycle *t* + 1 for one cycle with
``reg_rdata``. For a write, ``reg_rdata`` returns the register's new value.
``reg_ack`` is always low in the cycle after an acknowledge, so a requester
that keeps ``reg_req`` high gets one acknowledge every two cycles.
``reg_rdata`` changes only with ``reg_ack`` high.

Settings transfer
~~~~~~~~~~~~~~~~~

The compute domain asks for a snapshot of all settings with a four-phase
request and acknowledge through two-flop synchronizers, and runs the
handshake continuously, also through a compute reset, so the request has no
reset of its own and follows the acknowledge. The register side holds the
snapshot stable while its acknowledge is high. In the same handshake the
register side takes a copy of the three status counters. The compute side
takes them at the edge at which it raises the request and holds them until it
has seen the acknowledge, whichever domain is reset. The first answer after a
register reset carries no counts, because they can have been taken before the
reset.

A new snapshot is applied only at an accepted ``trk_start``, where it feeds
the threshold compare. A second copy moves with the crossing into the lanes
and the gather in cycle 17, together with the seeds, so one crossing never
mixes settings although two crossings overlap.

Every crossing uses all its settings from one snapshot, and that snapshot is
the register domain's settings at some moment in the 128 compute cycles
before the crossing's ``trk_start``. A written setting therefore takes effect
from the first crossing whose ``trk_start`` is at least 128 compute cycles
after the write, and an earlier crossing uses either the old or the new
value. A snapshot taken just before the write needs one more round trip of
about 75 ns to carry it, so 128 cycles leaves a margin. While the register
domain is in reset no snapshot is taken, so a crossing whose window overlaps
a register reset may also use the settings of the 128 cycles before that
reset began.

Register accesses that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port has one requester, so two accesses never meet on an
address. A write during a settings transfer goes into the next snapshot, since
the snapshot register is separate from the registers that the port writes.

Resets
------

``rst_n`` resets the compute domain and ``reg_rst_n`` the register domain.
Both are active low, asserted asynchronously, and released synchronously to
their own clock, so each has an input budget and is timed into its reset
synchronizer: 400 ps of the ``clk`` period for ``rst_n`` and, like every
``reg_`` port, 3.2 ns of the ``reg_clk`` period for ``reg_rst_n``. Each domain synchronizes its reset with two flops. Only control
flops are reset. Every unit clock gate, and the clock gate of every group
that holds reset flops, opens while its domain's synchronized reset is
asserted, so every reset flop sees its reset whatever its unit's enable. The
unit gates take the reset from a second output flop of the compute
synchronizer, which releases at the same edge as the main output (see `Unit
gates`_).

Compute reset alone
~~~~~~~~~~~~~~~~~~~

Let cycle 0 be the first ``clk`` cycle at whose end ``rst_n`` is sampled high.

* While ``rst_n`` is low, and from the first ``clk`` edge after it falls,
  ``cand_valid`` is low. Every crossing in flight is dropped and no word of it
  appears later.
* The map slot flags, the status counters and the compute copies of the
  settings return to their defaults.
* The track and map ports ignore everything on them in cycles 0 to 127. A
  ``trk_start`` in cycle 128 is the first that can be accepted, and map words
  are accepted from cycle 128.
* The settings handshake carries on, and the compute copies of the settings
  take a new snapshot within 128 cycles, so the first accepted crossing uses
  the register domain's current settings.
* The register domain carries on. Register accesses are acknowledged
  throughout.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

Let cycle 0 be the first ``reg_clk`` cycle at whose end ``reg_rst_n`` is
sampled high.

* While ``reg_rst_n`` is low the port never acknowledges, and ``reg_ack`` is
  low from the first ``reg_clk`` edge after it falls.
* Every setting returns to its default. A request on the port in cycle 2 or
  later is accepted.
* The compute domain keeps the last snapshot it took. The handshake recovers
  because the acknowledge returns to idle and the request follows it.
  Crossings that start at least 128 compute cycles after cycle 0 use the
  defaults.
* The status counters carry on, and the register domain's copy of them reads
  0 until it is renewed (see `Register map`_).
* Crossings in flight and the maps are not affected.

Crossing start rules
~~~~~~~~~~~~~~~~~~~~

A ``trk_start`` less than 25 cycles after the previous accepted one is
ignored, together with its track words, and increments ``IGNORED_STARTS``. A
``trk_start`` inside the reset window is ignored without counting. The
crossing number ``trk_bx`` is taken as given.

Clock gating and power
----------------------

The compute clock is gated at two levels. Beside the clock root stand the
unit gates, one for each region of the block that idles as a whole, and each
unit gate's enable register stands beside its gate. Below each unit gate its
unit's subtree is built, with its own balancing delay and with the gates of
the unit's register groups, which synthesis infers from their load enables
as before. A unit gate opens for the cycles in which its unit works on a
crossing and stays closed through an empty crossing, so the unit's whole
subtree stops with it. The registers that must catch a word that comes
without notice, and crossing control, which decides when the units work,
hang from the always-running branch of the root.

In an empty crossing only the root, the unit gates' clock pins, their enable
registers and reset copy, the SRAM taps and the always-running branch are
clocked. Those are the only clock nets that toggle in every cycle. The group
gates below a unit gate serve a unit that is partly busy, such as a lane without a seed in
a crossing with tracks.

Unit gates
~~~~~~~~~~

Every unit gate is an instance of ``clock_gate`` in ``tau_slice``. Its clock
input is the root net, its enable is its enable register in
``crossing_control``, its test enable is ``scan_en`` and its reset input is a
copy of the synchronized compute reset, so the gate passes the clock while the
compute domain is in reset. The copy is a second output flop of the compute
reset synchronizer (``u_reset_synchronizer.gate_reset``), beside the root,
and it drives only the unit gates. It is active high on a set flop, so that
synthesis cannot merge it with the main output, and it asserts and releases
with that output. The modules whose registers hang from a unit gate take the
gated clock on their clock input, and a module with registers on two
branches takes a second clock input. These are ``track_input`` (``clk`` and
``track_clk``), ``track_store`` (``track_clk`` and ``broadcast_clk``),
``neutral_gather`` and ``map_channel`` (``clk`` and ``gather_clk``).

=============================  =========================================  ==============================================  =========
Instance                       Enable register                            Registers below it                              Override
=============================  =========================================  ==============================================  =========
``u_unit_gate_track``          ``unit_enable_track``                      Extrapolated and candidate registers of         0, 1
                                                                          ``track_input``, present bits and entries of
                                                                          ``track_store``
``u_unit_gate_seed``           ``unit_enable_seed``                       Every register of ``seed_list``                 2
``u_unit_gate_lane[g]``        ``gen_lane_group[g].unit_enable_group``    Every register of lanes 3\ *g* to 3\ *g* + 2    3
``u_unit_gate_broadcast``      ``unit_enable_broadcast``                  Trunk register of ``track_store``, every        1, 3
                                                                          register of ``vertex_arbiter``
``u_unit_gate_gather``         ``unit_enable_gather``                     Read side of ``neutral_gather``, and the read   4
                                                                          address, read request and tower select
                                                                          registers of each ``map_channel``
``u_unit_gate_sorter``         ``unit_enable_sorter``                     Every register of ``output_sorter``, the        5
                                                                          ``cand_`` registers among them
=============================  =========================================  ==============================================  =========

The lane gates are one instance array, so every unit gate's flat name
matches ``u_unit_gate_*`` (the cell is ``u_unit_gate_lane[0].u_cell``, for
example). The enable registers stand in ``u_crossing_control`` and every
flat name matches ``u_crossing_control.*unit_enable_*``. In the synthesized
netlist a flop is named after the register that it holds, with a suffix for
its type (``u_crossing_control.gen_lane_group[0].unit_enable_group$_SDFF_PN0_``),
which the pattern also matches. Each lane group's enable is a register of its
own in a generate block because synthesis would otherwise name its flop after
the gate's enable pin.

The lanes form ``ceil(LANES / 3)`` groups of three, so with ``LANES`` = 9
there are three lane groups and eight unit gates. The seed list is packed at
the top, so a group whose first lane has no seed has no seed at all. The last
column gives the ``GATE_OVERRIDE`` bits that hold the gate open. The
broadcast trunk belongs to the track store in the RTL but stands at the
centre of the lane array, so it hangs from the broadcast gate with the
arbiter.

Always-running branch
~~~~~~~~~~~~~~~~~~~~~

These registers hang from the root through the always-running branch. Most
of them sit behind group gates of their own, as before.

===========================================  ======================  ===================================================
Registers                                    Module                  Reason
===========================================  ======================  ===================================================
Counters, windows, crossing numbers and      ``crossing_control``    They decide when the units work
counter of ignored starts
Gate enable registers                        ``crossing_control``    They stand at the root, clocked with the gates
Settings handshake, compute side             ``register_port``       The handshake runs continuously
(request, status hold, pending and current
settings)
Synchronizers and reset synchronizers        ``synchronizer``,       Never gated
                                             ``reset_synchronizer``
Track port register (``input_valid`` and     ``track_input``         A track's first word comes without notice
the input fields)
Product register, first multiplier stage     ``track_input``         It loads in the cycle after a word arrives, before
                                                                     any enable can know of it
Map input register, write pointers, capture  ``neutral_gather``      Maps arrive while the gather is idle, in every
record, write select, map write registers,                           crossing, empty ones too
lead verdict, dropped word counter, row
sequence, completion record, slot flags and
the crossing bits kept with them
Write address and write request              ``map_channel``         As above
===========================================  ======================  ===================================================

The product register is the only change of branch beyond the port
registers. A word on the port in cycle *k* is registered at the end of cycle
*k*, and the product register takes it at the end of cycle *k* + 1. A unit
enable that passes that edge would have to be registered from the pins at the
end of cycle *k*, at the root, and that register would then be a port
register clocked far from the mean. The product register keeps its group
gates, whose enables are its own valid bits, so it is clocked only for
present tracks.

Three groups on this branch load on port bits, because their data would
otherwise be clocked in every cycle. They are the track port register on
``trk_start`` and ``trk_valid``, crossing control's start registers on
``trk_start``, and the map registers on ``map_valid`` and ``map_row``. A
group whose flops are reset, on either branch, has its reset ORed into its
load enable.

Unit windows and enables
~~~~~~~~~~~~~~~~~~~~~~~~

An enable register that holds 1 in cycle *c* lets its gate pass the edge that
ends cycle *c*. It was loaded at the edge that ends cycle *c* - 1, and the
gate latches it while the clock is low in cycle *c*. The table therefore
gives, in a crossing's own cycle numbers, the cycles in which each enable is
high, which are the edges at which its unit loads. Each condition is
evaluated by crossing control in cycle *c* - 1.

=========================  ==========  ==========================================================================
Enable register            High in     When
=========================  ==========  ==========================================================================
``unit_enable_track``      2 to 15     A track word has been registered in the crossing (``input_valid`` high in
                                       any cycle from 1 to *c* - 1)
\                          3 to 14     The crossing's store bank still holds an earlier crossing's tracks
                                       (``bank_occupied[write_bank]``)
``unit_enable_seed``       4 to 15     A track word has been registered in the crossing, or the list holds a
                                       seed (``list_valid[0]``)
``unit_enable_group``      16          A track word was registered in the crossing, or lane 3\ *g* holds a seed
                                       (its ``seed_valid``)
\                          17 to 34    Lane 3\ *g* took a seed in cycle 16 (``list_valid[3g]`` in cycle 16)
``unit_enable_broadcast``  17 to 34    The read side started in cycle 16 (``read_start``)
``unit_enable_gather``     16 to 35    A track word was registered in the crossing
``unit_enable_sorter``     36 to 44    Lane 0 holds a seed in cycle 35
=========================  ==========  ==========================================================================

Each enable register also loads 1 while one of its override bits is set, and
the gate wrapper ORs in the reset copy, so every unit gate passes the clock
while the compute domain is in reset. ``scan_en`` drives the
gates' test enables, so every gate passes the clock in shift. The enable
registers are reset to 0.

Crossings start at least 25 cycles apart, so the windows of one unit never
overlap from one crossing to the next. A crossing's track and seed windows
end before the next crossing starts, the lane, broadcast and gather windows
end before the next crossing's cycle 16, and the sorter's before the next
crossing's cycle 36. Crossing control keeps what each window needs past the
next start. The gather and broadcast enables hold themselves to the end of
their windows once set, with the back counter marking the end. The sorter
window is counted by a register of its own, loaded with 8 in cycle 35 and
counted down to 0, because the back counter stops in cycle 36. The lane
windows read the lanes' own ``seed_valid``, which changes only at the end of
cycle 16. The track, seed, lane and gather windows use a bit
(``track_seen``) that records a registered track word and is cleared by the
next accepted start.

The windows cover every edge at which a register of the unit can load. The
table below lists every register group in ``rtl/``, its clock and the edges
at which it loads for a crossing that starts in cycle 0.

======================  ==============================================  =============  ==========================
Module                  Registers                                       Clock          Loads at the end of cycles
======================  ==============================================  =============  ==========================
``crossing_control``    All, and the enable registers                   Always         Any
``register_port``       Compute side                                    Always         Any
``track_input``         Port register                                   Always         0 to 12
``track_input``         Product register                                Always         1 to 13
``track_input``         Extrapolated register                           Track          2 to 14
``track_input``         Candidate register                              Track          3 to 15
``track_store``         Present bits and entries                        Track          3 to 14
``track_store``         Trunk register                                  Broadcast      17 to 29
``seed_list``           Entry valid bits and fields                     Seed           4 to 15
``cone_lane``           Seed, settings copy, totals cleared             Lane group     16
``cone_lane``           Lane input, difference, square, claim           Lane group     18 to 33
``cone_lane``           Totals                                          Lane group     23 to 34
``vertex_arbiter``      Delay line, grants, granted pT and charge       Broadcast      18 to 34
``neutral_gather``      Map port registers and slot flags               Always         Any
``neutral_gather``      Read side (window, picks, cone tables, sums,    Gather         16 to 35
                        miss counter)
``map_channel``         Write address and request                       Always         Any
``map_channel``         Read address, read request, tower select        Gather         16 to 35
``output_sorter``       All                                             Sorter         36 to 44
======================  ==============================================  =============  ==========================

A window closes only where no register of its unit would load, or where the
load it skips would write a register with its own value or a value that
nothing reads.

* In a crossing without a track word and with an empty list, the seed list's
  first insert (end of cycle 4) would load zeros into zeros. A list that
  still holds seeds opens the window and is emptied.
* The store's present bits of a pair without a track are rewritten only
  where they hold an earlier crossing's tracks, which the second
  ``unit_enable_track`` term covers.
* In a crossing without a track word, a lane group whose first lane holds no
  seed loads nothing in cycle 16, because a lane's seed registers load only
  where the lane or the list holds a seed. A group that still holds seeds
  opens for cycle 16 and is emptied. A group without a seed loads nothing in
  cycles 17 to 34, because every load enable of a lane needs its seed.
* In a crossing without a track word the gather is skipped whole. It would
  clear the neutral sums, sample the slot flag and load the pending seeds,
  but no lane holds a seed, so the sorter does not start and reads no sum,
  the flag sample and the pending seeds are loaded again in the next
  gathered crossing's cycle 16 before they are used, and the miss counter
  would add zero. The read request of each channel is low at the end of the
  gather's previous window, so a skipped crossing leaves no SRAM read on.
* The sorter without a seed in lane 0 loads nothing, and ``cand_valid`` is
  already low from the end of the previous window.
* The broadcast trunk without a read start keeps ``stream_valid`` low, so
  the arbiter loads nothing.

An override bit only adds edges at which its unit loads nothing, so an
override never changes a result, as before.

Assertions in ``tau_slice`` check in every bench run that no register group
below a unit gate has its load enable high in a cycle in which the gate's
enable register is low. Each module with registers below a unit gate gives
the OR of their load enables for this check, and synthesis removes it with
the assertions. Two loads are left out of the check, because the windows
skip them on purpose: the seed list's first insert into an empty list
without a candidate, and the gather's loads in cycle 16 of a crossing whose
list is empty.

Enable timing
~~~~~~~~~~~~~

The ICG latches its enable while its clock is low and holds it while the
clock is high. An enable register and its gate stand side by side on the root
net, so the same edge reaches both within a few picoseconds. The path from
the register to the gate's enable has nearly the whole period for setup, and
its hold is the register's clock-to-output delay against the latch's hold
at the rising edge. Each enable register drives its gate alone.

The enable registers' inputs come from crossing control's counters, from the
track port register's valid bits, from the store's occupancy, from the seed
list's valid bits, from the lanes' ``seed_valid`` and from the
``GATE_OVERRIDE`` bits. Those registers are
clocked at the common latency of the subtrees, about 250 ps at SS after the
root, so each path into an enable register has the period less that
latency, the uncertainty and the register's own setup, about 600 ps at SS.
The longest is from the track port register at the west edge, about 130 um
from the root. The seed list's valid bits are also outputs of the insert
loop, so they reach crossing control through one buffer and the loop sees a
single added load. No enable is taken from a pT compare.

The reset term reaches the unit gates from the reset copy, not from the main
output of the reset synchronizer, whose fanout to every reset flop took
about 470 ps to the unit gates' enables when they last stood at the top of
the tree (run record *Clock tree at LANES 9*, *Diagnosis*). The copy stands
beside the root with the enable registers and drives only the eight gates,
through the OR in each gate wrapper. It is set from ``rst_n``, so it is a
port register of ``rst_n`` and is clocked from the always-running branch at
the common latency, within the port skew bar of the mean. Its path to ENA is
budgeted at SS as follows, launched at the common latency (422 ps at SS in
run record *Unit clock gates at the root, judged at the tree stage*) and
captured at a gate on the root net.

====================================================  =========
Item                                                  ps
====================================================  =========
Period                                                998
Setup uncertainty                                     -30
Clock to output of the copy, loaded by eight ORs      about -125
OR of the reset into the enable                       about -20
Wire to the eight gates, within about 15 um           about -15
ENA setup of ``ICGx1``                                -57
Common latency of the launch and 5% derate            about -445
Slack                                                 about +280
====================================================  =========

The copy's data input comes from the synchronizer's first stage, which is
clocked at the same latency, so that path has about the whole period. Both
outputs take their data from the first stage at the same edge, so the unit
gates' reset term and the reset of the flops release together.

The unit gates, the enable registers and the reset copy are placed before
global placement, in the rows just below the SRAM block on the die's
vertical centre line, where the tree stage then puts the root. The flow finds
them by name (``u_unit_gate_*``, ``u_crossing_control.*unit_enable_*`` and
``u_reset_synchronizer.gate_reset*``) and fixes them there, 17 cells at
``LANES`` = 9.

Clock tree
~~~~~~~~~~

The tree is built from the root down in three parts, and no delay buffer
stands between the root and a unit gate.

#. The root buffer drives the unit gates' clock pins, the enable registers
   and the first buffer of the always-running branch, all within about 15 um
   of it, with no balancing delay on that net.
#. Below each unit gate the tree builder builds the unit's own subtree, with
   the unit gate's output as that tree's root. The group gates are its sinks,
   clustered as before, and their subtrees are balanced against each other
   with delay buffers on the unit's own nets. The always-running branch is
   built in the same way from its first buffer.
#. The unit subtrees and the always-running branch are then brought to one
   common latency. The target is the mean register arrival of the deepest
   subtree at the fast corner. Every other subtree gets delay buffers at its
   top, between its unit gate's output and its first buffer, until its mean
   arrival is within 10 ps of the target, and the always-running branch gets
   them on its first net. The same spread is checked at the slow corner
   against the port skew bar.

Each delay buffer therefore sits below a unit gate, apart from the few on the
always-running branch, and stops when its unit idles. The port registers'
gates are tuned within their own subtree, as given in `Clocks and
constraints`_. The track and map port registers are on the always-running
branch and the ``cand_`` registers below the sorter gate.

The tree buffers are ``BUFx12f`` (RVT), which leaks a seventh of the LVT
one's leakage in every workload, stopped or running. The buffers below the
clock gates whose enables come from the ``trk_`` and ``map_`` pins are made
LVT after the build, so that those gates lead their registers by no more than
they did on the LVT tree and the enables keep their setup time. Before the tree is built, the root
buffer's net is split: the unit gates, their enable registers and the reset
copy stay on it, and every other clock pin moves to a buffer of its own,
``clock_always``, beside the root, which the builder then takes as the root of
the always-running branch. Group gates of more than 32 registers are sized up
to ``ICGx5``, because the deepest gates set the latency that the builder pads
every other gate of a subtree to.

The always-running branch is the only part of the tree that runs in an empty
crossing, so after the build three things are done to it alone.

* A gate of ``map_`` port registers with at most 32 registers and only tree
  buffers below it drives its registers itself, as an ``ICGx5`` where it has
  more than 12, and a buffer takes those of its registers whose clock
  transition would exceed 50 ps at the slow corner. Below two buffer levels the
  map write gates stood about 90 ps ahead of their registers at the slow
  corner, which the enables decoded from ``map_valid`` and ``map_row`` could
  not meet.
* Its buffers below the group gates, and its delay buffers, are sized down to
  ``BUFx6f`` wherever their loads' transition stays within 40 ps at the slow
  corner. ``BUFx6f`` has half the internal power and half the input
  capacitance of ``BUFx12f``. Its other buffers above the group gates keep
  ``BUFx12f``, because the port registers' gates move onto them. The units'
  subtrees keep ``BUFx12f``: they stop in an empty crossing, and a smaller
  buffer there saves power at full load alone.
* A gate fed by delay buffers that feed nothing else moves to a net of the
  branch above the group gates, within 40 um, whose arrival at the fast corner
  lies within 4 ps of its own, and the chain goes. A net below another group
  gate would put the gate behind that gate's enable.

The SRAMs' clocks come from two feed buffers on the root's net, beside the
root, one for each SRAM channel, each driving the taps of its channel's four
SRAMs. Delay buffers go in front of a feed while all four of its
SRAMs lead the common latency by more than 80 ps at the fast corner, and then
in front of each tap that leads by more than 75 ps, so that each SRAM leads by
about 60 to 75 ps. The feeds' long wires scale less between the corners than
the registers' tree, so a lead of 79 ps at the fast corner is 188 ps at the
slow one, where it costs the write data's setup. Fed from the branch's nets, the taps had loaded them with eight long
branches and made the whole branch about 30 ps later than the units.

The enable registers are clocked at the root, well ahead of the registers
around them. They are stitched at the tail of one compute chain, so that
their only shift path leads to ``scan_out``, and each is reached from a
register clocked at the common latency, which is a path without a hold
risk. The path from the last of them to ``scan_out`` does carry one: launched
about 300 ps ahead of the mean at the slow corner, it reached ``scan_out[5]``
70 ps before the shift mode's minimum output delay of 0 at the mean allows
(run record *Unit clock gates, third attempt*). The flow therefore times the
chain tails into ``scan_out`` for hold, which the functional constraints leave
unobserved, and its hold repair buffers them.

The netlist check of the gates allows a group
gate below a unit gate whose name matches ``u_unit_gate_*`` and no other
gate below a gate, counts a flop once whether one or two gates stand above
it, and prints the number of unit gates.

Power in an empty crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table compares the clock network of the fifth closure run's empty
crossing (run record *Fifth closure run*, SS, extracted parasitics) with the
estimate for this structure. The estimate is not a run. It counts about 150
group gates on the always-running branch of the 473, about 120 of them the
map port's, and takes for each the fifth closure run's share of leaf buffer
power (0.58 mW over 473 gates, 1.2 uW), plus about 0.3 uW for a closed
``ICGx1`` (the Liberty internal energy of a closed gate at SS, with a 2.06 fF
clock pin).

=====================================================  ===============  ==========
Owner (mW, SS)                                         Fifth closure    Estimate
=====================================================  ===============  ==========
Balancing delay on the ungated tree                    1.68             0
Upper tree, now the root and its net                   0.21             0.03
Unit gates closed, and their enable registers          \-               0.02
Always-running branch, delay to the common latency     \-               0.03
Always-running branch, distribution                    \-               0.12
Leaf buffers at the clock pins of gates always         0.58             0.19
clocked
Gates, and the branches below them                     0.74             0.14
SRAM taps                                              0.12             0.12
Delay buffers in front of port register gates,         0.07             0.04
and the rest
Total                                                  3.40             0.69
=====================================================  ===============  ==========

With the rest of the empty crossing's 4.14 mW unchanged (0.74 mW, less the
gather's read side), the empty crossing comes to about 1.4 mW. Full load
loses part of its 1.68 mW of balancing delay, which now runs only while its
unit works, so the ratio comes to about 11% against full loads of 12 to 13
mW, under the specification's 15%. The closure run's trial without
balancing delay agrees (run record *Closure run*, *Power*). Its empty
crossing drew 2.16 mW with every gate fed from the ungated tree, and this
structure takes off about 0.5 mW of the 323 gates now below unit gates and
about 0.2 mW of the gather's read side, which leaves about 1.45 mW at
placement. At mean pileup every crossing opens the track, seed, broadcast
and gather windows and the first lane group, and the estimate is about 4.5
mW, or about 36%.

The synthesized netlist of the change holds 164 group gates on the
always-running branch and 312 below the unit gates, against the about 150
and 323 counted above, so the estimate stands to within about 0.02 mW.

If the always-running branch comes out higher, its gate count is the
reserve. The 32 slot flags and the 32 groups of kept crossing bits each have
a gate of their own, and each set can load on one shared enable with the
same values, which takes about 60 gates off the branch, or about 0.09 mW.

Operand isolation
~~~~~~~~~~~~~~~~~

Only operands of present tracks and of lanes that hold a seed reach the
multipliers, squarers and adders, so an empty crossing leaves the datapath
still. At least 98% of the flops are behind a clock gate.

Map write registers
~~~~~~~~~~~~~~~~~~~

Each SRAM channel holds two 256-bit map write registers, which capture the
map word straight from the pins. Banks 0, 1, 4 and 5 face the west channel
and banks 2, 3, 6 and 7 the east one, so a word's channel is ``map_row[1]``.
A word on the port in cycle *m* is captured at the edge that ends cycle *m*
into the register named by its channel's pointer, and the pointer flips. A
write select, loaded at the edge that ends cycle *m* + 1, then steers that
register onto the write data of the channel's four SRAMs, which write it at
the edge that ends cycle *m* + 2. A second word for the same channel in cycle
*m* + 1 goes to the other register, and one in cycle *m* + 2 is captured by
the edge at which the SRAM samples the first. Each register is clocked by
eight gates of 32 flops, one for each tower, so that each gate sits with its
bits. A map row therefore clocks 256 data flops and the 16-bit crossing and
row register.

Each of the 32 gates takes its enable, ``map_valid`` and the word's channel
bit and the register's pointer, from a three-input AND cell of its own
(``AND3x1_ASAP7_75t_R``, instantiated in the RTL), which the placer puts
beside the gate. The enable arrives from the pins 500 ps after the mean clock
arrival and must meet a gate whose clock leads its registers by about 73 ps
at the slow corner. Synthesis shares one enable term between the eight gates
of a register and the pointer's capture term, and the placer put that shared
logic with the gather's logic south of the SRAM block, 50 to 100 um from the
gates; a kit cell is not merged, so each gate keeps its own (run record *Unit
clock gates, third attempt*).

Clocks and constraints
----------------------

=========  ============  ==============  ========================================
Clock      Port          Period          Use
=========  ============  ==============  ========================================
clk        ``clk``       0.998 ns        Compute domain, 25 cycles per crossing
reg_clk    ``reg_clk``   8.0 ns          Register port, asynchronous to ``clk``
=========  ============  ==============  ========================================

Both clocks run at 10 ns in the scan shift mode. The setup uncertainty is
30 ps and the hold uncertainty 8 ps in both modes. Cells and nets carry 5%
early and late derates, and the SRAMs 10%, because their timing view is
typical only. Port budgets count from the mean clock arrival at the
registers and are given in the interface document. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

The two domains meet only in the settings transfer. Its request and
acknowledge cross through two-flop synchronizers. The snapshot is held stable
while the acknowledge is high, and the status words from the rise of the
request until its acknowledge has been seen, whichever domain is reset. Each
of these paths is bounded to one ``clk`` period without the clock latency,
and carries no hold check.

The ``clk`` tree is rooted on the die's vertical centre line, in the nearest
row below the SRAM block, since the centre itself lies inside the block. Its
buffers are ``BUFx12f_ASAP7_75t_R``, LVT below the clock gates whose enables
come from the pins, and its wires are planned on M5 and above. The root drives the unit gates and the always-running branch, and
each unit's subtree is built and balanced below its unit gate, as given in
`Clock gating and power`_. The group gates are clustered by eight over 30 um
within each subtree. The SRAM clock pins are taken off the tree before it is
built and joined afterwards through one buffer beside each pin, fed from one
of the two feeds beside the root, with delay buffers that bring the SRAM to
about 65 ps ahead of the mean register arrival at the fast corner, as given
in `Clock gating and power`_. The SRAM's 50 ps input hold
is then met by the registers' own clock-to-output delay. Every port
register's gate, and the ungated registers' own subtree, is brought within
20 ps of the mean at the fast corner in the same way, from nets of its own
branch, so that each port register stays inside the port skew bar at every
corner, and a register whose clock transition exceeds 50 ps at the slow corner
gets a buffer of its own. Before they are tuned, the port registers' gates
whose own clock transition exceeds 50 ps at the slow corner get a buffer
beside them too, because a gate's setup time at its enable grows with that
transition: 13 map write gates at 100 to 116 ps needed 73.5 ps of setup
against 52.9 ps at 20 ps. The constraints are then read again with the tree
built and the clocks propagated in a session of its own, and setup and hold
are repaired at the slow and fast corners with a 10 ps hold margin, with the
scan inputs timed as in the shift mode.

Floorplan
---------

The block is one flat level with its long side north, about 1.5:1, sized for
53% starting utilization. The SRAMs form a block of two rows of four, flush
with the north core edge and centred. In each row two pairs face each other
across a 20 um channel, with the SRAM west of a channel mirrored (MY) and the
one east of it unturned (R0), so the pins of four SRAMs face each channel and
the middle two macros abut back to back. The two rows stand 1.056 um apart,
so that an upper SRAM's lowest read data pin, at its bottom edge, can be
reached without breaking the spacing to the SRAM below, and the gap is 22 M4
pitches, so that the lower SRAMs' pins stay on the M4 tracks. The block is 4 x
33.25 + 2 x 20 = 173 um wide and 2 x 46.8 + 1.056 = 94.656 um tall. Each
channel holds the map write registers and the read address and tower select
registers of its four SRAMs. The map port's pins sit over the middle column,
which both channels flank, in two halves 20 um wide at its two ends:
``map_word[0]`` to ``map_word[127]`` at the west end and the rest of the map
port at the east end, so that each half turns into the nearer channel.

=====================  ==========================================================
Region                 Units
=====================  ==========================================================
West strip             Track input beside the ``trk_`` pins, then track store and
                       seed list
South band, centre     Cone lanes with the broadcast trunk and vertex arbitration,
                       lanes 0 to 2 in the middle, 3 to 5 west and 6 to 8 east
Centre line, below     Clock root, unit clock gates and their enable registers
the SRAM block
Below the SRAM block   Map crossing and row register, gather scheduler, cluster tests, sums
SRAM channels          Map write, read address and tower select registers
East strip             Output sorter and the output register at the ``cand_`` pins
South edge, centre     Register port, synchronizers and scan ports
=====================  ==========================================================

The outline follows from the synthesized area at the RTL freeze (see `RTL
freeze`_). The standard cells take 7,573.8 um2 and the eight SRAMs
8 x 33.25 x 46.8 = 12,448.8 um2, so 53% starting utilization needs a core of
37,778 um2, or 238.0 x 158.7 um at 1.5:1. Rounded up to whole groups of eight
rows and to the 1.728 um grid where sites and M7 tracks meet, the core is
240.192 x 159.840 um, at 52.2%, and the die 243.648 x 164.160 um. The SRAM block then leaves a strip of 33.6 um
west and east of it and 66 um below it, and the rows in each channel are 16 um
long after a 2 um halo on each side, above the 14 um that a row needs for its
taps.

Each lane group of `Clock gating and power`_ is kept to its own part of the
south band, so that the subtree of its unit gate covers only that part.

A channel's 16 um of rows carry about 940 vertical tracks on M3, M5 and the
free two thirds of M7 (0.036, 0.048 and 0.064 um pitches). About 420 wires
leave its south mouth: the 256-bit write data, four 32-bit towers, and the
addresses and enables of four SRAMs.

Signals route on M1 to M7. One M7 track in three is blocked over the whole
block, evenly, for the chip's sector-to-sector links that pass over it, and
the global router's M7 capacity is reduced to match. M8 and M9 carry only
power.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps. The
SRAMs' M4 supply pins join M5 straps that cross them. Via stacks from M6 to M8
sit on M7 tracks that are not reserved. The core's straps stay 2 um clear of
the SRAMs, except 1.5 um below them, so that the M5 straps cross the top rail
of the last row under the SRAM block; at 2 um that rail had no via under the
two abutting middle SRAMs (run record *Second closure run*).

The chip's bumps over the block are on a 50 um square grid for each rail.
VDD bumps sit at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i,
50 + 50j) um from the die's lower left corner, each with a 16 um pad on the
M9 straps below it. These are the feed points of the static IR analysis. The
limit is 3% of the supply on each rail at the slow corner, with 2 mW added for
each SRAM. The block is flat, so the limit is not shared between levels.

Scan
----

Full scan uses eight chains in the compute domain, on ``scan_in[7:0]`` and
``scan_out[7:0]``, and one chain in the register domain on ``scan_in[8]``
and ``scan_out[8]``. The chains are stitched by location after global
placement, each compute chain in a strip of the die in serpentine order, and
stitched again once the clock tree is built, with the flops of each leaf clock
net kept together and the leaf groups in serpentine order, so that a chain
changes clock branch only between groups. Chains do not mix clocks and no
chain ends on a synchronizer's first stage. ``scan_en`` drives every scan
flop's enable and every clock gate's test enable, through a buffer tree built
by region at placement, each leaf buffer driving at most 16 pins within
30 um, so that the slew at every pin stays well under the kit's 320 ps limit
(target 100 ps at placement). The scan flop of ASAP7 has
only an inverted output, so the chains invert. In the RTL the scan ports exist
and ``scan_out`` is tied low. Shift runs at 100 MHz on both clocks.

Size
----

``LANES`` is 9. The trial synthesis gave 47,500 logic cells at
``LANES`` = 8 and about 51,800 at ``LANES`` = 9, so 9 comes nearest the
planned 50,000. The counts and the runs that gave them are in the run
records. The gather's read bound holds at 9, with the last sum held from
cycle 35.

RTL freeze
----------

The RTL is frozen from commit ``2056ce3``, the last change before it being
the track input's pin registers moved onto the free clock, so that no unit
gate enable comes from a pin. At the freeze the synthesized netlist
(``make synth``, slow corner) holds 7,573.8 um2 of standard cells and
12,448.8 um2 of SRAM, and the floorplan is fixed at that area's outline:

==============================  ===========================================
Item                            Value
==============================  ===========================================
Standard cells, synthesized     7,573.8 um2
SRAMs                           8 x 1,556.1 = 12,448.8 um2
Core                            240.192 x 159.840 um = 38,392.3 um2
Die                             243.648 x 164.160 um = 39,997.3 um2
Starting utilization            52.2%, for 53% at 1.5:1 rounded up to the grids
==============================  ===========================================

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason. The outline
stays fixed, so a change of area shows as a change of utilization.

Two changes have been made since the freeze. The first was made for the
reason of the first routed run (run record *First routed database and sign-off run*). Its nested clock
gates, a unit gate above the gates of the unit's register groups, gave a mean
clock arrival of 587 ps at the slow corner, chains of delay buffers on every
ungated branch and most of an empty crossing's power in the clock network, and
its map input register, on one gate with 272 flops, missed setup. The gating
now has one level with each unit's enable folded into its groups' enables,
and the map word is captured from the pins into two write registers in each
SRAM channel (see `Clock gating and power`_). The synthesized netlist then
holds 7,298.4 um2 of standard cells, 9,822 flops and 473 clock gates, for a
starting utilization of 51.4% in the fixed outline.

The second was made for the reason of the power reports of the fifth
closure run (run record *Fifth closure run*). It is a change of the
clock architecture. The empty crossing drew 4.137 mW of standard-cell power
against 13.009 mW at full load, 31.80% against the specification's 15%, and
3.399 mW of it was the clock network, most of it in the balancing delay and
leaf buffers of the ungated tree, which run in every cycle. The change puts a
unit clock gate for each region that idles as a whole beside the clock root,
above the register groups' gates, with its enable registered beside it by
crossing control and its reset taken from a second output of the compute
reset synchronizer. It keeps the track input's product register on the
always-running branch, gives the modules with registers on two branches a
second clock input, and builds each unit's balancing delay below its unit
gate (see `Clock gating and power`_). No port, register or cycle at the
ports changes, and the bench passes unchanged. The synthesized netlist then
holds 7,286.4 um2 of standard cells, 9,845 flops and 484 clock gates, eight
of them unit gates, with 99.8% of the flops behind a gate, for a starting
utilization of 51.4% in the fixed outline.
