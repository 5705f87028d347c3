======================
RUACANA-EGCF interface
======================

``egcf_top`` takes ten supercell streams on its west edge, sends one frame of
trigger objects per bunch crossing on its east edge, and is configured
through a serial register ring on its north edge. Inside it, eight copies of
``egcf_tile`` each find the clusters of one phi row. This document gives what
you see at the ports of both levels, and the outcome wherever two requests
meet on one address or resource. The design behind it is in *RUACANA-EGCF
specification*.

Every signal is active high except ``core_rst_n`` and ``ring_rst_n``. Inputs
are sampled on the rising edge of their clock, and outputs change after it.
``WORKING_POINTS`` (written WP in tables) is 3 as built and may be 2 to 4.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 14 8 47

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - Core clock, 1.122 GHz (891 ps), next to the keep-out.
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - north
     - Core reset, asserted asynchronously, released on ``core_clk``.
   * - ``sc_data``
     - 360
     - in
     - ``core_clk``
     - west
     - Stream r in bits 36r + 35 to 36r, three supercells a beat.
   * - ``sc_valid``
     - 10
     - in
     - ``core_clk``
     - west
     - Beat valid, stream r in bit r.
   * - ``sc_start``
     - 10
     - in
     - ``core_clk``
     - west
     - First beat of a crossing, stream r in bit r. Counts only with
       ``sc_valid``.
   * - ``tob_data``
     - 64
     - out
     - ``core_clk``
     - east
     - Frame word. Zero when ``tob_valid`` is low.
   * - ``tob_valid``
     - 1
     - out
     - ``core_clk``
     - east
     - High on each of the 17 words of a frame.
   * - ``tob_frame``
     - 1
     - out
     - ``core_clk``
     - east
     - High on the header, word 0 of a frame.
   * - ``ring_clk``
     - 1
     - in
     -
     - north
     - Ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous
     - north
     - Ring reset, asserted asynchronously, released on ``ring_clk``.
   * - ``ring_din``
     - 1
     - in
     - ``ring_clk``
     - north
     - Serial data into the ring's top bit.
   * - ``ring_shift``
     - 1
     - in
     - ``ring_clk``
     - north
     - Shift the ring one bit toward ``ring_dout``.
   * - ``ring_capture``
     - 1
     - in
     - ``ring_clk``
     - north
     - Open a capture request.
   * - ``ring_update``
     - 1
     - in
     - ``ring_clk``
     - north
     - Open an update request.
   * - ``ring_dout``
     - 1
     - out
     - ``ring_clk``
     - north
     - Ring bit 0.
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - Scan shift enable. Low in functional mode.
   * - ``scan_in``
     - 20
     - in
     - ``core_clk``, chain 19 ``ring_clk``
     - south
     - Scan chain inputs. Chains 2t and 2t + 1 are in tile t.
   * - ``scan_out``
     - 20
     - out
     - ``core_clk``, chain 19 ``ring_clk``
     - south
     - Scan chain outputs.

The ring ports stand on the north edge west of the keep-out, and ``core_clk``
and ``core_rst_n`` next to it. The edges hold 380 (west), 66 (east), 9
(north) and 41 (south) pins, 496 in all. Timing at the ports is given by the
sign-off constraints: 360 ps input delay on ``sc_*``, 400 ps output delay on
``tob_*`` and 5 ns on the ring ports.


Tile ports
==========

Every tile port is on the tile's north edge and on ``core_clk``. Every input
is registered at the pin, and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 10 7 59

   * - Port
     - Width
     - Dir
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock, delivered by the top tree ahead of the top's registers by the tile's own mean insertion (250 ps at SS and 134 ps at FF in run 019), less 40 ps at SS and 20 ps at FF. The tile's views give the insertion.
   * - ``core_rst``
     - 1
     - in
     - Synchronous reset from the top, registered at the pin.
   * - ``row_lo_data``
     - 60
     - in
     - Word of phi row t (bus t).
   * - ``row_mid_data``
     - 60
     - in
     - Word of phi row t + 1 (bus t + 1), the row the tile owns.
   * - ``row_hi_data``
     - 60
     - in
     - Word of phi row t + 2 (bus t + 2).
   * - ``row_valid``
     - 1
     - in
     - The three row words are valid.
   * - ``row_word``
     - 4
     - in
     - Word number w of the row words.
   * - ``cfg_enable``
     - 1
     - in
     - A configuration has been committed. Objects are kept only when set.
   * - ``cfg_seed_threshold``
     - 12
     - in
     - Minimum seed value.
   * - ``cfg_object_threshold``
     - 16
     - in
     - Minimum cluster ET of an object.
   * - ``cfg_coefficient``
     - 36 x WP
     - in
     - Coefficient of working point w and variable v in bits 36w + 12v + 11
       to 36w + 12v.
   * - ``obj_valid``
     - 1
     - out
     - High for the four object slots of a crossing.
   * - ``obj_data``
     - 32
     - out
     - Object of the current slot. Zero when ``obj_valid`` is low.
   * - ``obj_overflow``
     - 1
     - out
     - More than four objects were kept. Held for the four cycles, zero
       otherwise.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable.
   * - ``scan_in``
     - 2
     - in
     - Scan chain inputs.
   * - ``scan_out``
     - 2
     - out
     - Scan chain outputs.

A tile has 219 + 36 x WP inputs and 36 outputs, which is 327, 363 and 399
pins at two, three and four working points.

The ``cfg_*`` inputs change only at a commit, when no crossing is in flight,
or at a core reset. The top drives them to all tiles from one set of
registers.

Row words
---------

The top sends the 16 words of a crossing to every tile at fixed offsets from
*B*\ :sub:`0`, the cycle in which word 0 is at the tile's input pins. The tile
may rely on these offsets. ``row_valid`` is high only in these cycles, and the
data and ``row_word`` are ignored when it is low. The next crossing's word 0
comes 28 cycles after the previous one at the earliest.

.. list-table:: Row word schedule
   :header-rows: 1

   * - Word
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Offset
     - 0
     - 1
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 12
     - 13
     - 16
     - 17
     - 20
     - 21
     - 24
     - 25

A word holds supercells 5w to 5w + 4 of its row, supercell 5w + j in bits
12j + 11 to 12j. Word 2t is {PS, F0, F1, F2, F3} of tower t and word 2t + 1 is
{M0, M1, M2, M3, HAD}. A stale word arrives as zero.

Objects
-------

For every crossing the tile raises ``obj_valid`` for exactly four consecutive
cycles, slot 0 first, at a fixed delay after *B*\ :sub:`0`. The delay is the
tile's own constant (about 44 cycles), and the top takes the objects whenever
``obj_valid`` is high. The tile sends its four slots even when no object was
kept, so every crossing gives a frame. The object format is given in
`Frame`_.


Input streams
=============

Stream r carries phi row r (streams 0 and 9 are halo rows), 8 towers of 10
supercells. Supercell s belongs to tower s / 10 and to layer s mod 10 in the
order PS, F0, F1, F2, F3, M0, M1, M2, M3, HAD, so a row has supercells 0 to
79. Each supercell is a 12-bit unsigned ET at 25 MeV per count.

.. list-table:: Beat format of stream r
   :header-rows: 1

   * - Beat
     - Bits 36r + 11 to 36r
     - Bits 36r + 23 to 36r + 12
     - Bits 36r + 35 to 36r + 24
   * - b = 0 to 25
     - supercell 3b
     - supercell 3b + 1
     - supercell 3b + 2
   * - 26
     - supercell 78
     - supercell 79
     - ignored

A crossing is 27 beats, beat 0 with ``sc_start``, and the 28th cycle is idle.
Beats are counted on ``sc_valid``, and a beat with ``sc_valid`` low is
ignored. Every ``sc_start`` restarts the beat count, and beats after beat 26
are ignored until the next start. After a core reset a stream's beats are
ignored until its first start. Within a crossing you must send the 27 beats in
consecutive cycles, because a gap delays the later words toward their read.


Crossing timer
==============

The top decides from the starts which crossings to launch and which streams
belong to them. A start is a cycle with ``sc_valid[r]`` and ``sc_start[r]``
both high. The phase point P of a crossing is the cycle that the schedule and
the latency are counted from, and for aligned streams it is the cycle of
beat 0.

.. list-table:: Locking and acceptance
   :header-rows: 1
   :widths: 45 55

   * - Situation
     - Result
   * - Unlocked, at least 6 different streams start within four cycles t to
       t + 3, t being the earliest of them
     - Locks with P = t. The starts in t to t + 3 are accepted and the
       crossing is launched.
   * - Unlocked, a start not followed by such a group within its four-cycle
       window
     - Rejected. Without a lock nothing is launched.
   * - Locked, a start within 3 cycles of a phase point P + 28k
     - Accepted for that phase point's crossing, unless the timer is leaving
       its phase.
   * - Locked, any other start, a repeated start in mid-crossing included
     - Rejected. The stream's beat count still restarts.
   * - Locked, no accepted start within 3 cycles of a phase point
     - No crossing, no frame, no flag. The crossing number is not advanced.
   * - Locked, a group as the first row counts it: at least 6 different
       streams start within four cycles t to t + 3, t being the earliest of
       them and later than the four cycles of the last group (the lock's
       included). Every start of the group is within 3 cycles of a phase
       point.
     - The timer keeps its phase. The group's starts are accepted by the
       third row.
   * - Locked, such a group with at least one start more than 3 cycles
       from every phase point (a majority or the whole input moves to a new
       phase, in one step or partly within the old tolerance)
     - The timer leaves its phase in cycle t + 3. Every later start is
       rejected. A crossing whose window holds a start accepted before the
       leave is still launched, and nothing after it. The timer unlocks
       after the 17th word of the last launched crossing's frame, so a start
       in cycle P\ :sub:`L` + 77 or later (P\ :sub:`L` being that
       crossing's phase point, at most t + 6) meets the unlocked timer,
       which locks by the first row. A majority that starts every 28 cycles
       at its new phase gets its phase point at most 84 cycles after its
       first start there, and a stream left on the old phase is then
       rejected in every crossing.
   * - No crossing in flight, and no accepted start waiting for its launch
       decision
     - The timer unlocks.
   * - Core reset
     - Unlocked, crossing number 0.

A crossing is in flight from its first accepted start until the last word of
its frame has left. A start sampled at the edge after the one that puts the
last crossing's 17th word on ``tob_*`` still finds that crossing in flight,
and a start sampled one edge later finds the timer unlocked. The launch
decision for a phase point is made once cycle P + 3 has passed. A start in
cycle P + 4 or later comes after the launch decision for P. Its alignment flag
goes to the header of the next crossing launched, and the gearbox labels it
with that crossing's number. A launched crossing gets the next crossing number, a 12-bit
count of launched crossings that wraps at 4,096.

The accepted mask of a crossing is the set of streams accepted for it. All 16
words of a stream outside the mask are stale. So is a word whose address has
not been written since its last read or the last core reset, or was last
written for another crossing number. Neither happens to an accepted stream
that sends its beats in consecutive cycles and starts at most three cycles
late. A stale word goes to the tiles as zero.

Stream r's alignment flag in a header is set when the stream had a rejected
start after the previous crossing's launch decision, up to and including this
crossing's. Its stale flag is set when any of its 16 words of the crossing
was stale. The sticky copies in the ring status are set when the timer
rejects a start and when a stale word is read, so they also record rejected
starts when no crossing is launched.


Frame
=====

Every launched crossing gives one frame of 17 consecutive words with
``tob_valid`` high, and ``tob_frame`` high on word 0 only. In idle cycles
``tob_valid``, ``tob_frame`` and ``tob_data`` are zero. Back-to-back crossings
give a frame every 28 cycles. The 17th word leaves a fixed number of cycles
after the crossing's phase point, the same for every crossing and at most
100 (about 80 as planned).

.. list-table:: Header, word 0
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63 to 52
     - Crossing number.
   * - 51 to 42
     - Alignment flags, stream r in bit 42 + r.
   * - 41 to 32
     - Stale flags, stream r in bit 32 + r.
   * - 4t + 3 to 4t
     - Tile t (0 to 7): {overflow, count}, with count the number of used
       slots (0 to 4).

.. list-table:: Object words 1 to 16
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31 to 0
     - Slot g = 2k of word 1 + k (k = 0 to 15).
   * - 63 to 32
     - Slot g = 2k + 1 of word 1 + k.

Slot g is slot g mod 4 of tile g / 4, so word 1 holds slots 0 and 1 of tile
0, word 2 its slots 2 and 3, and word 16 slots 2 and 3 of tile 7.

.. list-table:: Object, 32 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31
     - Used.
   * - 30 to 26
     - Eta index of the seed, 0 to 23 (middle-layer cell c - 4).
   * - 25 to 10
     - Cluster ET, saturated at 65,535.
   * - 9 to 7
     - Reta level, 0 to WP.
   * - 6 to 4
     - Rhad level, 0 to WP.
   * - 3 to 1
     - Width level, 0 to WP.
   * - 0
     - Zero.

An unused slot is all zeros. A tile's slots are sorted by cluster ET, slot 0
highest, and an equal ET puts the lower eta index first. A level is the
number of working points passed from working point 0 up to the first
failure. The tests themselves are given in *RUACANA-EGCF specification*,
section Tile computation.

A core reset can end a frame before its 17th word. You must discard a frame
whose ``tob_valid`` falls before the 17th word. ``tob_frame`` always starts a
new frame.


Configuration ring
==================

The ring is one shift register, ``ring[RING_BITS-1:0]`` with ``RING_BITS`` =
36 x WP + 60, clocked by ``ring_clk``. ``ring_dout`` is ``ring[0]``.

.. list-table:: Ring fields
   :header-rows: 1
   :widths: 40 20 20 20

   * - Field
     - WP = 2
     - WP = 3
     - WP = 4
   * - Ring length
     - 132
     - 168
     - 204
   * - Status
     - 31:0
     - 31:0
     - 31:0
   * - ``cfg_object_threshold``
     - 47:32
     - 47:32
     - 47:32
   * - ``cfg_seed_threshold``
     - 59:48
     - 59:48
     - 59:48
   * - Working point 0, Reta
     - 71:60
     - 71:60
     - 71:60
   * - Working point 0, Rhad
     - 83:72
     - 83:72
     - 83:72
   * - Working point 0, width
     - 95:84
     - 95:84
     - 95:84
   * - Working point 1, Reta
     - 107:96
     - 107:96
     - 107:96
   * - Working point 1, Rhad
     - 119:108
     - 119:108
     - 119:108
   * - Working point 1, width
     - 131:120
     - 131:120
     - 131:120
   * - Working point 2, Reta
     -
     - 143:132
     - 143:132
   * - Working point 2, Rhad
     -
     - 155:144
     - 155:144
   * - Working point 2, width
     -
     - 167:156
     - 167:156
   * - Working point 3, Reta
     -
     -
     - 179:168
   * - Working point 3, Rhad
     -
     -
     - 191:180
   * - Working point 3, width
     -
     -
     - 203:192

In general the coefficient of working point w and variable v (0 Reta, 1 Rhad,
2 width) is ``ring[60 + 36w + 12v +: 12]``, which is
``cfg_coefficient[36w + 12v +: 12]``.

.. list-table:: Status, ring bits 31 to 0
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 1:0
     - Outcome of the last request (see below). Written by the edge at
       which the request closes, up to two edges before it (at the opening
       edge when refused at once), and 00 after a ring reset.
   * - 4:2
     - ``WORKING_POINTS``.
   * - 14:5
     - Sticky alignment flags, stream r in bit 5 + r.
   * - 24:15
     - Sticky stale flags, stream r in bit 15 + r.
   * - 25
     - ``cfg_enable``, a configuration has been committed since the last core
       reset.
   * - 31:26
     - Zero.

Bits 31 to 2 are loaded only by a capture. An update never commits the status
bits, so you may shift in any value there.

.. list-table:: Outcome codes
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Meaning
   * - 00
     - No request has closed since the ring reset.
   * - 01
     - Done. An update was committed, or a capture was loaded.
   * - 10
     - Update refused. Nothing changed.
   * - 11
     - Capture refused. The ring was not loaded.

Protocol
--------

At a ``ring_clk`` edge with no request open, the ring does the first of the
following that applies:

1. ``ring_update`` = 1 opens an update request.
2. ``ring_capture`` = 1 opens a capture request.
3. ``ring_shift`` = 1 shifts: ``ring <= {ring_din, ring[RING_BITS-1:1]}``.

So an update wins over a capture in the same cycle, the capture is dropped,
and a shift at the edge that opens a request is dropped too. While a request
is open, ``ring_din``, ``ring_shift``, ``ring_update`` and ``ring_capture``
are ignored and the ring does not change. A request opened at edge k closes no
later than edge k + 9, so you wait 10 cycles and act again at edge k + 10 or
later. When it closes the outcome is in bits 1 and 0, and ``ring_dout`` shows
bit 0 of it at once. ``ring_clk`` may stop and restart outside a reset, also
with a request open. The core side goes on, and an open request closes once
``ring_clk`` runs again.

An update is done when no ``sc_valid`` was sampled high at the 100
``core_clk`` edges before the first ``core_clk`` edge after the ``ring_clk``
edge that opens the request, and no crossing is in flight then. After a core
reset those 100 edges begin at edge 4 after the rise. The active
configuration then becomes ``ring[RING_BITS-1:32]`` as it was when the request
opened, ``cfg_enable`` is set and the outcome is 01. The rest of the ring is
unchanged. Otherwise the update is refused (10) and nothing changes.

A capture is done whenever the core is out of reset. The whole ring is then
loaded with the active configuration in bits ``RING_BITS-1`` to 32, the
status in bits 31 to 2 and the outcome 01 in bits 1 and 0, and the sticky
flags are cleared in the core. A capture that a ring reset cuts before the
ring is loaded is not done and clears no flag. A flag that is set in the
cycle of the capture's copy or later is kept for the next capture.

While the ring side sees the core in reset, a new request is refused at once
with 10 or 11, and an open request whose acknowledge has not been seen is
closed with the same codes. Shifting works throughout.

To load a configuration you shift ``RING_BITS`` bits in, ``ring[0]`` first and
``ring[RING_BITS-1]`` last, raise ``ring_update`` for one cycle, wait 10
cycles, and read the outcome. To read back you raise ``ring_capture`` for one
cycle, wait 10 cycles, and then read ``ring_dout`` before each of
``RING_BITS`` shifts, which gives ``ring[0]`` first. A read-back by shifting
loads ``ring_din`` at the same time.


Resets
======

Either reset may be asserted at any time, alone or with the other, and both
clocks must run while it is asserted. The edges below are counted from the
first rising edge of the domain's clock after the pin changes, with the
recovery time met at that edge (one edge later otherwise).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - 
     - ``core_rst_n``
     - ``ring_rst_n``
   * - Minimum low time
     - 16 ``core_clk`` cycles and at least one ``ring_clk`` period (16
       cycles cover ring periods up to 14.2 ns)
     - 4 ``ring_clk`` cycles
   * - Logic cleared
     - At edge 3 after the fall
     - At edge 3 after the fall
   * - First edge that acts on an input
     - Edge 5 after the rise
     - Edge 5 after the rise
   * - Outputs while in reset
     - ``tob_valid``, ``tob_frame`` and ``tob_data`` zero
     - ``ring_dout`` zero
   * - Inputs ignored while in reset
     - ``sc_data``, ``sc_valid``, ``sc_start``
     - ``ring_din``, ``ring_shift``, ``ring_capture``, ``ring_update``
   * - Cleared
     - Every crossing in flight and the frame being sent, the timer
       (unlocked, number 0, idle count 0), the written bits, the sticky
       flags. The active configuration becomes zero with ``cfg_enable`` = 0.
     - The ring register, the outcome bits (00) and the ring side of the
       handshake.
   * - Kept
     - The ring register and the SRAM contents (never read as fresh).
     - The active configuration, the crossings and the frames.
   * - Seen by the other domain
     - The ring side refuses requests while its synchronized copy of the core
       reset is high, up to 3 ring edges after the core logic leaves reset.
       The core serves no request until that copy has come back to it and the
       request has been low since the reset.
     - The core side sees the request fall and abandons an update it has not
       committed.

A beat sampled at edge 5 after ``core_rst_n`` rises is the first that counts,
and a ring input sampled at edge 5 after ``ring_rst_n`` rises is the first
that acts. After a core reset an update is refused until the input has been
idle for 100 core cycles, counted from edge 4 after the rise, while a capture
is done as soon as the ring side no longer sees the reset.

A tile follows ``core_rst`` one edge after its pin register samples it. While
the tile is in reset ``obj_valid``, ``obj_data`` and ``obj_overflow`` are
zero and the row words are ignored. The top holds ``core_rst`` high for at
least 18 cycles, and the tile needs one.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SRAM read and write of one address in one cycle
     - The read returns the old word. The written bit and tag then make it
       stale, so it goes out as zero with the stream's stale flag. It never
       happens for a stream at most 3 cycles late.
   * - Written bit set by a write and cleared by a read in one cycle
     - The order is free. The read sees the bit from before the cycle, and
       the next read of that address belongs to a crossing with another tag.
   * - ``ring_update`` and ``ring_capture`` at the same edge
     - The update opens and the capture is dropped.
   * - ``ring_shift`` at the edge that opens a request
     - Dropped.
   * - ``ring_shift``, ``ring_update`` or ``ring_capture`` while a request is
       open
     - Ignored, not queued.
   * - Update during traffic (idle under 100 core cycles, or a crossing in
       flight)
     - Refused, outcome 10, nothing changes.
   * - Capture during traffic
     - Done, outcome 01.
   * - Any request while the ring side sees the core reset
     - Refused at once, 10 or 11. The ring keeps shifting.
   * - Request opened after a core reset ends, before the ring side sees
       that reset
     - Closed with 10 or 11 when the ring side sees the reset. The core
       ignores it, so nothing is committed and shifts act at every edge once
       it has closed.
   * - Core reset during an open request
     - If the ring side sees the acknowledge before the reset or at the same
       edge, the request closes with the acknowledge's result, 01 for a
       commit or a capture (an update's commit is then cleared by the
       reset). Otherwise it closes with 10 or 11. Nothing is committed after
       the reset without a new ``ring_update``, and a capture then shows a
       zero configuration with ``cfg_enable`` = 0.
   * - Ring reset during an open request
     - Outcome 00. The active configuration is either unchanged or the whole
       configuration that the ring held before the reset, never a part of it.
       A capture cut before the ring is loaded leaves the sticky flags set.
   * - Core reset and ring reset together
     - Ring cleared, outcome 00, active configuration zero with
       ``cfg_enable`` = 0. A request opened after both resets end is refused
       (10 or 11) while the ring side still sees the core reset, and served
       after that.
   * - Ring reset alone, then a request
     - The core side is unaffected. A request opened from edge 5 after
       ``ring_rst_n`` rises is served as usual.
   * - Core reset during a frame
     - The frame ends early and is discarded by the receiver. The next frame
       starts with ``tob_frame``.
   * - Two starts of one stream within one acceptance window
     - Both are accepted, and the later one restarts the stream's words.
   * - A capture's copy and a sticky flag set in the same core cycle
     - The flag is kept for the next capture.
   * - Equal cluster ET of two objects in one tile
     - The lower eta index takes the lower slot.
   * - Equal sums of the two neighbour phi rows
     - The lower row (r - 1) forms the core and the cluster ET.
   * - Equal middle-layer cells around a seed
     - Strict on the lower-eta side and on (0, -1), not strict on the
       others, so a tied pair or 2 x 2 block gives one seed.
   * - Objects of the eight tiles
     - All arrive in the same four cycles. Their order in the frame is fixed
       by the slot number.
