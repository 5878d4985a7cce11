Tau slice interface
===================

The tau slice takes tracks on its west edge and calorimeter cluster maps on its
north edge, and sends up to four tau candidates per bunch crossing from its
east edge. Settings and status counters are reached through a register port on
the south edge, which runs on a separate clock. Field layouts, arithmetic and
register meanings are defined in the Tau slice specification, which is cited
here by section title.

Clocks
------

===========  =============  =============  ====================================
Clock        ``func``       ``shift``      Use
===========  =============  =============  ====================================
``clk``      0.998 ns       10 ns          Compute domain, 25 cycles per crossing
``reg_clk``  8.0 ns         10 ns          Register port, asynchronous to ``clk``
===========  =============  =============  ====================================

You can assume no phase relation between the two clocks. Cycle numbers in this
document count ``clk`` periods unless they are called register cycles, and
they follow the specification's *Conventions*.

Ports
-----

Ports are scalars or packed vectors. A budget is the part of the clock
period that the logic outside the block uses, counted from the mean clock
arrival at the block's registers. Inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and outputs to carry 5 fF. In ``shift`` mode each
port has a budget of 3.0 ns of the 10 ns period, and the budgets below apply
to ``func``.

West edge, tracks
~~~~~~~~~~~~~~~~~

=============  =====  =====  =====  ======  ==========================================
Port           Dir.   Width  Clock  Budget  Meaning
=============  =====  =====  =====  ======  ==========================================
``trk_start``  in     1      clk    400 ps  Opens a crossing in this cycle
``trk_bx``     in     12     clk    400 ps  Low 12 bits of the crossing count
``trk_valid``  in     2      clk    400 ps  Bit *i* marks ``trk_word<i>`` as present
``trk_word0``  in     96     clk    400 ps  Track 2\ *k* in cycle *k* of the crossing
``trk_word1``  in     96     clk    400 ps  Track 2\ *k* + 1 in cycle *k*
=============  =====  =====  =====  ======  ==========================================

North edge, maps
~~~~~~~~~~~~~~~~

=============  =====  =====  =====  ======  ==========================================
Port           Dir.   Width  Clock  Budget  Meaning
=============  =====  =====  =====  ======  ==========================================
``map_valid``  in     1      clk    500 ps  Marks a map word on the port
``map_bx``     in     12     clk    500 ps  Low 12 bits of the map's crossing count
``map_row``    in     4      clk    500 ps  Eta row of the word
``map_word``   in     256    clk    500 ps  Eight towers of one eta row
=============  =====  =====  =====  ======  ==========================================

East edge, candidates
~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  =====  ======  =========================================
Port            Dir.   Width  Clock  Budget  Meaning
==============  =====  =====  =====  ======  =========================================
``cand_valid``  out    1      clk    450 ps  Marks a candidate word
``cand_word``   out    64     clk    450 ps  Candidate, held while ``cand_valid`` is low
==============  =====  =====  =====  ======  =========================================

South edge, registers, clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====  ===========  ======  =====================================
Port           Dir.   Width  Clock        Budget  Meaning
=============  =====  =====  ===========  ======  =====================================
``reg_req``    in     1      reg_clk      3.2 ns  Request, held until ``reg_ack``
``reg_write``  in     1      reg_clk      3.2 ns  High for a write, low for a read
``reg_addr``   in     4      reg_clk      3.2 ns  Register address
``reg_wdata``  in     16     reg_clk      3.2 ns  Write data
``reg_ack``    out    1      reg_clk      3.2 ns  Acknowledge, high for one cycle
``reg_rdata``  out    16     reg_clk      3.2 ns  Register value, valid with ``reg_ack``
``clk``        in     1                           Compute clock
``rst_n``      in     1      clk          400 ps  Compute reset, active low
``reg_clk``    in     1                           Register clock
``reg_rst_n``  in     1      reg_clk      3.2 ns  Register reset, active low
``scan_en``    in     1      both                 Scan enable, low in ``func``
``scan_in``    in     9      see below            Chain inputs, low in ``func``
``scan_out``   out    9      see below            Chain outputs, not observed in ``func``
=============  =====  =====  ===========  ======  =====================================

Bits 7:0 of ``scan_in`` and ``scan_out`` carry the eight compute chains on
``clk`` and bit 8 carries the register chain on ``reg_clk``. In the RTL
``scan_out`` is tied low, and the chains exist only in the netlist. Each stage
inverts (specification, *Scan*), so allow for the number of stages when you
compare shifted data.

Crossing timing
---------------

A crossing is framed by its accepted ``trk_start`` and runs on a fixed
schedule, whatever the number of tracks. The table shows what you see at the
ports for one crossing that starts in cycle 0.

=============  ==============================  ======================================
Cycle          Ports                           What happens
=============  ==============================  ======================================
0              ``trk_start``, ``trk_bx``       The crossing opens
0 to 11        ``trk_valid``, ``trk_word<i>``  Track pair *k* in cycle *k*
0 at latest    ``map_``                        Last word (row 15) of its map
25 at soonest  ``trk_start``                   The next crossing can open
41 to 44       ``cand_valid``, ``cand_word``   Output slots 0 to 3
=============  ==============================  ======================================

Track words
~~~~~~~~~~~

The block samples track words only in cycles 0 to 11 of an accepted crossing.
Word *i* of cycle *k* is track 2\ *k* + *i* and is present when
``trk_valid[i]`` is high. The index counts positions, so an empty position
still uses its index, which decides pT ties. The fields are given in the
specification's *Track word*.

Map words
~~~~~~~~~

A map is 16 words on consecutive cycles, rows 0 to 15 in order, all with the
same ``map_bx``. The block stores it in slot ``map_bx[4:0]`` of 32 and judges
each word by its lead over the latest accepted crossing, following the
specification's *Map arrival rules*. While ``trk_bx`` advances by one every
25 cycles, this means the first word of crossing *N*'s map can come in the
cycle of crossing *N* - 30's ``trk_start``, and the last word no later than
the cycle of crossing *N*'s ``trk_start``. A row 15 in the same cycle as
its crossing's ``trk_start`` is in time.

The lead counts from accepted crossings, not from time. Keep ``trk_start``
running every 25 cycles with the count advancing by one, as in the abort gap,
where crossings carry no valid track words. If you skip starts, a map more
than 30 crossings ahead of the latest accepted crossing is dropped.

A crossing reads neutral ET only from a complete map, which is 16 accepted
words in the order above on consecutive cycles. Any other map gives every seed
of its crossing zero neutral ET (specification, *Slot complete flags*). The
tower layout is in the specification's *Tower word*.

Candidate words
~~~~~~~~~~~~~~~

Each crossing owns the four slots in cycles 41 to 44. Slot *s* carries
candidate *s* in order of decreasing ``pt_total``, so with *n* candidates
``cand_valid`` is high in the first *n* slots and low in the rest. The last
slot fixes the latency from the first track word at 44 cycles for all
crossings. Slots of successive crossings never overlap, because crossings start
at least 25 cycles apart.

``cand_word`` changes only while ``cand_valid`` is high and otherwise holds
its last value, so an empty crossing shows no activity on the port. The fields
are given in the specification's *Candidate word*, and the ``crossing`` field
carries ``trk_bx[4:0]``.

Register port
-------------

Protocol
~~~~~~~~

You drive ``reg_req`` high together with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and hold them until you see ``reg_ack``. A request on the port
in register cycle *t* while ``reg_ack`` is low is accepted, and ``reg_ack`` is
high in cycle *t* + 1 with ``reg_rdata``. A write changes the register at the
``reg_clk`` edge that ends cycle *t*, and its ``reg_rdata`` returns the new
value.

=============  ===============================  ===========  =========================
Reg. cycle     ``reg_req``                      ``reg_ack``  ``reg_rdata``
=============  ===============================  ===========  =========================
*t*            High, with the access fields     Low          Previous value
*t* + 1        Ignored                          High         Value of this access
*t* + 2        Low, or the next request         Low          Unchanged
=============  ===============================  ===========  =========================

``reg_ack`` is always low in the cycle after an acknowledge, so a request that
is still high in cycle *t* + 2 is accepted as a new access. Drop ``reg_req``
in that cycle unless you mean to repeat the access. An access therefore takes
two register cycles. ``reg_rdata`` changes only with ``reg_ack`` high.

Register map
~~~~~~~~~~~~

Defaults and meanings are given in the specification's *Register map*. The
table adds what you see at the port.

=======  =====================  ======  =========  ===================================
Address  Name                   Access  Bits held  A read returns
=======  =====================  ======  =========  ===================================
0x0      ``SEED_THRESHOLD``     RW      15:0       The register
0x1      ``CHARGED_R2``         RW      15:0       The register
0x2      ``NEUTRAL_R2``         RW      15:0       The register
0x3      ``Z0_WINDOW``          RW      11:0       The register
0x4      ``GATE_OVERRIDE``      RW      5:0        The register
0x8      ``DROPPED_MAP_WORDS``  RO      15:0       The count of the latest transfer
0x9      ``GATHER_MISSES``      RO      15:0       The count of the latest transfer
0xA      ``IGNORED_STARTS``     RO      15:0       The count of the latest transfer
=======  =====================  ======  =========  ===================================

Bits that a register does not hold read as 0, also in the ``reg_rdata`` of a
write. Every other address reads as 0. A write to a read-only or unused
address is acknowledged like any other access and changes nothing, and its
``reg_rdata`` is what a read of that address would return.

The status counters count in the compute domain and reach the port through the
settings transfer, so a read returns the counts of a moment shortly before
your request. The specification's *Register map* gives how old they can be,
and what a read returns just after a register reset.

When a setting takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A written setting is used by each crossing whose ``trk_start`` comes at least
128 compute cycles after the write, and a crossing in the 128 cycles before
that uses either the old or the new value (specification, *Settings
transfer*). Each crossing takes all its settings from one snapshot, so the
threshold, both radii and the z0 window of a crossing always come from one
moment. Writes reach the snapshot in the order you make them, so a crossing
inside that window can see your earlier writes in force and your later ones
not yet. To change several settings for one crossing, write all of them at
least 128 compute cycles before its ``trk_start``.

``GATE_OVERRIDE`` forces unit enables high, which only widens the clock gates'
enables, and no write to it changes any output (specification, *Register
map*).

Resets
------

``rst_n`` and ``reg_rst_n`` are active low. You can assert each at any time,
and you must release it synchronously to its clock within the budget in
the port table, because each feeds a two-flop reset synchronizer that is timed
for recovery and removal. Each reset acts on one domain, as given in
the specification's *Resets*. At power-up you hold both low, and each domain
then follows the rules below.

Compute reset
~~~~~~~~~~~~~

Cycle 0 is the first ``clk`` cycle at whose end ``rst_n`` is sampled high.

=============  =========================================  ==========================================
Ports          While low and in cycles 0 to 127           Back in use
=============  =========================================  ==========================================
``trk_``       Ignored, and a ``trk_start`` is not        A ``trk_start`` in cycle 128 is the first
               counted                                    that can be accepted
``map_``       Ignored, not counted, and no SRAM is       Map words from cycle 128, all of them
               blocked                                    accepted up to and in the cycle of the
                                                          first accepted ``trk_start``
``cand_``      ``cand_valid`` low from the first ``clk``  Cycle 41 of the first accepted crossing,
               edge after ``rst_n`` falls                 and ``cand_word`` is undefined until the
                                                          first candidate
``reg_``       Acknowledged as usual                      Never stops
=============  =========================================  ==========================================

A compute reset drops every crossing in flight. Words that already left stay
valid, and no later slot of such a crossing shows ``cand_valid`` high. All
map slots lose their complete flags, so each stored map and any map cut by the
reset are lost, and a crossing reads zero neutral ET until a complete map for
it arrives from cycle 128 on. The three status counters return to 0. A read
of a counter before the first transfer after the release can still return the
count from before the reset. The register domain keeps its settings, and the
first accepted crossing uses them.

Register reset
~~~~~~~~~~~~~~

Register cycle 0 is the first ``reg_clk`` cycle at whose end ``reg_rst_n`` is
sampled high.

=============  =========================================  ==========================================
Ports          While ``reg_rst_n`` is low                 Back in use
=============  =========================================  ==========================================
``reg_``       No acknowledge, and ``reg_ack`` is low     A request on the port in register cycle 2,
               from the first ``reg_clk`` edge after      acknowledged in cycle 3, and every
               ``reg_rst_n`` falls                        request after it
Compute ports  ``trk_``, ``map_`` and ``cand_`` carry on   Never stop
=============  =========================================  ==========================================

A request that was pending when ``reg_rst_n`` fell gets no acknowledge. If you
keep it on the port, it is accepted in register cycle 2. Every setting returns
to its default, and a read from cycle 2 returns the default. Crossings that
start at least 128 compute cycles after register cycle 0 use the defaults.
Earlier crossings whose 128-cycle window overlaps the reset can also use the
settings from before the reset (specification, *Settings transfer*). Crossings
in flight, stored maps and the status counters are not affected, but a read
of a counter returns 0 until the register side's copy is renewed
(specification, *Register map*).

Where requests meet
-------------------

This section gives the outcome at the ports wherever two requests meet on one
address or resource, or states that their order does not matter.

Map write and gather read on one SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The map write always wins, because it cannot wait. A valid word on the port in
cycle *m*, outside the reset window, blocks the SRAM of its row
(``map_row[2:0]``) in cycle *m* + 2 whether it is accepted or not, and the
gather reads another seed in that cycle. The order in which the gather reads a
crossing's seeds does not show at the ports. Within the map arrival rules every
seed's sum is ready in time for any ``LANES`` from 6 to 10, so map timing has
no effect on the results. Maps closer than 25 cycles break those rules and can
delay a seed past its deadline. That seed then reads zero neutral ET and
``GATHER_MISSES`` counts it (specification, *Read scheduling*).

Register write during a settings transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port writes the registers, and the transfer copies a separate snapshot,
so the two never meet. A write made during a transfer goes into the next
snapshot, and the rules in `When a setting takes effect`_ apply. There is one
requester, so two accesses cannot meet on an address (specification, *Register
accesses that meet*).

Map word for a slot being read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Crossing *N* reads slot ``N[4:0]`` from cycle 17 until its last seed is read.
While ``trk_bx`` advances by one every 25 cycles, a word for that slot in
this time carries crossing *N* or *N* + 32. Its lead is then 31 or more, or 0
without a ``trk_start`` in its cycle, so it is dropped and counted in
``DROPPED_MAP_WORDS``, and the read sees crossing *N*'s map unchanged. The
word still blocks its SRAM as above. If ``trk_bx`` advances faster than
that, such a word can be accepted. It is then written at once and clears the
slot's flag, and a seed read after the write sees the new row.

``trk_start`` less than 25 cycles after the previous one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start is ignored and increments ``IGNORED_STARTS``. Its ``trk_bx`` is not
used, it opens no crossing, it gives no output slots, and it clears no map
slot. A map word with lead 0 in its cycle is dropped, because no start is
accepted in that cycle. The spacing counts from the latest accepted start, so
a start 25 or more cycles after that one is accepted even if an ignored one
came in between. Track words are taken by the window of the accepted
crossing, so words that fall in its cycles 0 to 11 belong to it and the rest
are ignored. A ``trk_start`` held high for several cycles counts as one start
in each cycle. In the reset window a start is ignored without counting
(specification, *Crossing start rules*).

More than 24 track words
~~~~~~~~~~~~~~~~~~~~~~~~

Only cycles 0 to 11 of an accepted crossing are sampled, so a crossing never
holds more than 24 tracks. A word in cycle 12 or later, or outside any
crossing, is ignored and not counted. Drop surplus tracks before they reach
the port.

Equal pT
~~~~~~~~

Ties are broken by position, and the order is fixed in each case.

* In the seed list the earlier track (lower index 2\ *k* + *i*) ranks higher
  and takes the lower lane. With more seed candidates than ``LANES``, the
  candidates kept are the first ``LANES`` in that order (specification, *Seed
  list*).
* A track claimed by several seeds goes to the lowest lane, which is the
  higher pT or, for equal pT, the earlier track (specification, *Cone-match
  lanes and vertex arbitration*).
* Candidates of equal ``pt_total`` leave in order of lane number
  (specification, *Output sorter*).

Map word for a crossing that has started
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word whose crossing has been accepted is late. It is dropped, is not
written, and increments ``DROPPED_MAP_WORDS``. The one exception is a word in
the same cycle as its crossing's accepted ``trk_start``, which is in time. A
dropped word ends any open sequence, so a map that is late only in part leaves
its slot incomplete and its crossing reads zero neutral ET. The full 12-bit
difference tells a late map from an early one, and a late map does not overwrite
a map already stored for a later crossing in the same slot (specification,
*Map arrival rules*).

Lost map
~~~~~~~~

The slot of every accepted crossing is cleared in the crossing's cycle 36,
whether or not the crossing has seeds. A crossing 32 later whose map is lost
therefore reads zero neutral ET, never the old map (specification, *Slot
complete flags*). A map lost only in part gives the same result, because any
gap leaves the slot incomplete.

Only an accepted crossing clears its slot, so a complete map whose
``trk_start`` is ignored or never sent keeps its slot's flag set. Each flag
also keeps bits 11:5 of the map's ``map_bx``, and a crossing reads the map only
when they equal its own ``trk_bx[11:5]``. A crossing 32 later whose map is lost
entirely therefore reads zero neutral ET here too.

Crossing-count wrap
~~~~~~~~~~~~~~~~~~~

``trk_bx`` and ``map_bx`` wrap from 4095 to 0 with no effect at the ports. The
lead is taken modulo 4096 and the slot from the low five bits, which run on
from 31 to 0. The ``crossing`` field of the candidate word carries
``trk_bx[4:0]`` through the wrap (specification, *Crossing numbers*).

Units that overlapping crossings use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two crossings are in the block at once, but while starts are 25 or more
cycles apart they never claim one resource in the same cycle (specification,
*Crossing schedule*). The track store alternates its two banks by crossing,
the seed list is free once the lanes and the gather take their seeds, each
crossing carries the settings it started with, and the output slots of
successive crossings are at least 25 cycles apart. Nothing at the ports
depends on how the two crossings interleave inside the block.
