==========================
RUACANA-EGCF specification
==========================

RUACANA-EGCF finds electron and photon clusters in one chip's share of the
Level-1 calorimeter trigger. A chip covers 8 azimuth (phi) rows by 6 towers of
the trigger region, and about 66 chips cover the detector. The core runs on
``core_clk`` at 1.122 GHz (891 ps), which is 28 times the 40.08 MHz bunch
crossing rate, so a crossing lasts 28 core cycles. It is built in the ASAP7
PDK as a top level, ``egcf_top``, that holds eight hardened copies of one
tile, ``egcf_tile``, and ten SRAM macros.

The ports, register fields and data formats that this design produces are
given in *RUACANA-EGCF interface*.


Function
========

Every tower carries ten supercell energies, each a 12-bit unsigned transverse
energy (ET) at 25 MeV per count: one presampler (PS), four front-layer cells
(F0 to F3), four middle-layer cells (M0 to M3) and one hadronic cell (HAD).
Ten input streams deliver one phi row each. Streams 0 and 9 are halo rows, and
every row has a halo tower at each end, so a row holds 8 towers of 10
supercells. A stream carries three supercells per cycle and delivers a row in
27 of every 28 cycles.

For every crossing the design does the following:

1. Each stream's gearbox packs its supercells into 60-bit words and writes
   them into the stream's own SRAM.
2. A crossing timer decides which streams belong to the crossing and numbers
   it.
3. A read sequencer reads the 16 words of the crossing from all ten SRAMs in a
   fixed order, replaces stale words by zero, and broadcasts each row to the
   three tiles that use it.
4. Each tile sweeps its 24 seed cells, one per cycle, computes the window sums
   and ratio tests of every seed, and keeps the four objects with the highest
   ET.
5. The output packer sends one frame of 17 words per crossing.

A new crossing is taken every 28 cycles without stall, whatever the number of
working points. The delay from a crossing's phase point to the last word of
its frame is the same for every crossing and at most 100 cycles, also when it
is counted from a stream that starts three cycles early.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels (RTL module, design, sign-off configuration)
     - ``egcf_top``, ``egcf_tile``
   * - Clocks (the SDC clock takes the port name)
     - ``core_clk`` (891 ps), ``ring_clk`` (10 ns, asynchronous)
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns and ``scan_en`` = 1
   * - Sizing parameter
     - ``WORKING_POINTS`` in ``egcf_pkg``, 3 as built, 2 to 4 allowed


Data and words
==============

Row r arrives on stream r (r = 0 to 9). Its towers are numbered 0 to 7
in eta, towers 0 and 7 being the halos, and the supercells of a tower come in
the order PS, F0, F1, F2, F3, M0, M1, M2, M3, HAD. Supercell s = 10 x tower
+ layer index, so a row has supercells 0 to 79.

A stream's beats are counted on ``sc_valid``. The beat that carries
``sc_start`` is beat 0, and beat b (0 to 26) carries supercells 3b,
3b + 1 and 3b + 2. Beat 26 carries supercells 78 and 79 and a pad that
is ignored. The 28th cycle of a crossing is idle. A beat without ``sc_valid``
is ignored, a beat after beat 26 is ignored, and every ``sc_start`` restarts
the stream's beat count. After a core reset a stream's beats are ignored until
its first start.

A word holds five supercells (60 bits), supercell 5w + j of word w in
bits 12j + 11 to 12j. Word 2t is {PS, F0 to F3} of tower t and
word 2t + 1 is {M0 to M3, HAD}, so a crossing is 16 words and a tower is
two. The SRAM word adds a 4-bit tag in bits 63 to 60.

.. list-table:: SRAM word and address
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - Address, 6 bits
     - {slot, word}, with slot = crossing number mod 4
   * - Data, bits 59 to 0
     - the word's five supercells
   * - Tag, bits 63 to 60
     - crossing number mod 16

Each SRAM therefore holds four crossings of its row. A slot is reused only
after four crossing periods (112 cycles), which is far longer than the
write-to-read time of any word (see `Latency schedule and margins`_).


Units and pipeline
==================

.. list-table:: Units of the top level
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``egcf_input_gearbox`` (10)
     - Registers its stream at the west edge, packs 3-supercell beats into
       5-supercell words and writes word w with its tag at {slot, w}.
   * - ``egcf_crossing_timer``
     - Locks the crossing phase, accepts or rejects every stream start,
       launches and numbers crossings, and keeps the input idle count (see
       `Crossing timer`_).
   * - ``egcf_sram_64x64`` (10)
     - Wrapper of the kit's ``fakeregfile_64x64`` (1R1W, 8.36 x 28 um), both
       ports on ``core_clk``, write mask tied high.
   * - ``egcf_read_sequencer``
     - Reads one address from all ten SRAMs in a cycle, registers the data
       beside each SRAM, checks freshness in the next stage, and drives the ten
       row buses from launch registers beside the SRAMs.
   * - ``egcf_config_ring``
     - The ``ring_clk`` shift register, the request and acknowledge handshake,
       the holding register, the active configuration and the status.
   * - ``egcf_output_packer``
     - Takes the four object slots of every tile, builds the frame and drives
       ``tob_*`` from registers at the east edge.

Row bus r (60 bits) carries stream r's words to tiles r - 2, r - 1
and r, wherever those exist. All ten buses share ``row_valid`` and
``row_word``, so every bus carries the same word number in the same cycle.
Tile t (0 to 7) owns phi row t + 1 and receives bus t as ``row_lo``, bus
t + 1 as ``row_mid`` and bus t + 2 as ``row_hi``.

.. list-table:: Units of the tile
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - Input registers
     - Register every input at the pin.
   * - ``egcf_window``
     - Holds 3 rows by 4 towers of supercells in flops (three active towers
       and one staging tower, 1,440 bits). It advances one tower every four
       sweep cycles, and the staging tower lets the next crossing's first
       towers load while the last seeds finish.
   * - Seed pipeline
     - Local-maximum test, window sums and ratio tests of one seed per cycle
       (see `Tile computation`_). The 16 x 12 multiplies take two stages.
   * - Object slots
     - Keep the four objects with the highest ET in sorted slots and send
       them on ``obj_*`` from output registers.

The bus schedule, the write cycle of every word and the planned cycle of
every later event are given in `Latency schedule and margins`_.


Crossing timer
==============

A start is a cycle in which ``sc_start[r]`` and ``sc_valid[r]`` are both high
at the pins. All cycles in this section are pin cycles of ``core_clk``. The
timer is either unlocked or locked, and in the locked state it keeps a
free-running count modulo 28 whose zero is the phase point.

Unlocked
   Every start is a candidate. The timer locks when at least 6 different
   streams (a majority of 10) start within four consecutive cycles t to
   t + 3, where t is the cycle of the earliest start of that group. The
   phase point is P = t. The starts in t to t + 3 are accepted for
   the first crossing, and earlier starts are rejected. In each cycle the
   timer looks at the starts of the last four cycles. It locks when the oldest
   of the four holds a start and at least 6 different streams started in the
   four, with the phase point at the oldest cycle. A start that leaves the
   four-cycle window without a lock is rejected.

Locked
   The phase points are P, P + 28, P + 56 and so on, kept through gaps
   in the input. A start in cycle s with \|s - P\ :sub:`k`\ \| <= 3 for
   a phase point P\ :sub:`k` is accepted for the crossing of that phase
   point, unless the timer is leaving its phase. Every other start is
   rejected.

Launch
   The decision for a phase point is made once its window P\ :sub:`k` - 3
   to P\ :sub:`k` + 3 has closed (for the lock point, once t + 3 has
   passed). A crossing is launched if at least one stream was accepted for
   it, and it then gets the next crossing number. The number has 12 bits,
   counts launched crossings only and is 0 for the first crossing after a
   core reset. A phase point without an accepted start launches nothing,
   gives no frame, sets no flag and leaves the number as it is.

Leave
   While locked, the timer goes on finding groups as it does unlocked: at
   least 6 different streams that start within four consecutive cycles t to
   t + 3, t being the earliest start of the group, found in the cycle in
   which the start in t leaves the four-cycle window. A group takes its four
   cycles, so the next group can begin at t + 4 at the earliest, and the
   lock takes the four cycles of its own group in the same way. A group
   whose starts all lie within 3 cycles of a phase point loses no start,
   and the timer keeps its phase. A group with a start more than 3 cycles
   from every phase point would lock at another phase point, and the timer
   leaves its phase in cycle t + 3. It then rejects every start and
   launches nothing more, except a crossing whose window holds a start
   accepted before the leave, which is launched at its decision. The
   crossings in flight drain, the timer unlocks as below and locks on the
   majority by the unlocked rule, and a stream left on the old phase is
   rejected in every crossing, as an early stream is at lock. A majority
   counted as the lock rule counts it thus either lies within the tolerance
   or makes the timer leave, whether it moves in one step or partly within
   the old tolerance, so fewer than 6 streams never hold the phase against
   a majority.

   The last crossing launched has its phase point at most at t + 6 (a
   start in t + 3 accepted for the phase point t + 6), so the timer is
   unlocked for a start at t + 83 or later, and a majority that starts
   every 28 cycles at its new phase relocks at most 84 cycles after its
   first start there. An input that repeats every 28 cycles, in which each
   stream starts at most once in 28 cycles, cannot hold two groups within
   28 cycles. After a lock on it, every later group therefore overlaps the
   four cycles of a phase point's group and lies within the tolerance, so
   such an input never makes the timer leave and lock again.

Unlock
   The timer returns to unlocked when no crossing is in flight. A crossing is
   in flight from its first accepted start until the last word of its frame
   has left, or until a core reset drops it. A phase point whose window holds
   an accepted start therefore keeps the timer locked until its decision.
   With back-to-back crossings the timer unlocks only after it leaves its
   phase. When the input stops, or after a leave, it unlocks once the last
   frame has left, about three crossing periods after the last launch. A
   majority that resumes at a new phase makes the timer leave, and fewer
   streams are rejected until the timer unlocks.

The accepted mask of a launched crossing is the set of streams accepted for
it. A word of a stream outside the mask is stale.

Stream r's alignment flag in a frame header is set when the stream had at
least one rejected start after the previous crossing's launch decision, up to
and including this crossing's launch decision. A sticky copy is set in the
cycle in which the timer rejects the start, and it is read through the
configuration ring, so a rejected start is seen there even when no crossing
is launched.

The gearbox labels a start with the number of the next crossing to be
launched. For a start at most three cycles late that is the crossing whose
window it falls in. The stream's words are written with that number's slot
and tag whether the start is accepted or not, and acceptance alone decides
whether they are fresh.

The input idle count is the number of cycles since ``sc_valid`` was last high
on any stream. A core reset sets it to zero. It gates configuration updates
(see `Configuration ring`_).


Freshness
=========

Beside the SRAMs the top keeps one written bit per stream and address (10 x 64
= 640 flops). A write sets the bit, a read of that address clears it, and a
core reset clears all of them. A word read for crossing n is fresh only when
three conditions hold:

1. its written bit is set,
2. its tag equals n mod 16, and
3. its stream is in crossing n's accepted mask.

A stale word goes on the bus as 60 zero bits. Stream r's stale flag in the
header is set when any of its 16 words of the crossing was stale, and a
sticky copy is set when the stale word is read.

The written bit catches a silent stream, a reset and a random start state, and
the tag catches a word left over from an earlier use of the slot. Because
every launched crossing reads all 16 addresses of its slot, the written bit of
an address is cleared at least once every four launched crossings, and a
4-bit tag cannot alias.

A read and a write of one address in the same cycle return the old word. The
written bit is then clear, or the tag is that of an older crossing, so the
word is stale (with the one exception given in `Limits of the
specification`_). With every stream at most three cycles late this never happens,
and the testbench asserts that no cycle reads and writes one address. The
kit's behavioural model of ``fakeregfile_64x64`` has a single address port
and does not match its abstract, so simulation uses a model of the macro with
the abstract's two ports and the read-old-word rule.


Tile computation
================

Let c = 4 x tower + m be the eta index of middle-layer cell m (M0 to M3 for
m = 0 to 3), so c = 0 to 31 over the row, and let the front cells F0 to F3 use
the same index. For a phi offset p of -1, 0 or +1 (``row_lo``, ``row_mid``,
``row_hi``) write M[p][c] and F[p][c] for the cells, and PS[p][T]
and HAD[p][T] for the single cells of tower T. The seeds are the middle
cells of towers 1 to 6, c = 4 to 27, taken one per cycle in increasing c.
The seed value is x = M[0][c] and T is the seed's tower.

Local maximum
   The seed must be greater than M[-1][c-1], M[0][c-1], M[+1][c-1] and
   M[-1][c], at least equal to M[+1][c+1], M[0][c+1], M[-1][c+1] and
   M[+1][c], and at least ``cfg_seed_threshold``. In (eta, phi) offsets the
   strict side is (-1,-1), (-1,0), (-1,+1) and (0,-1). A tied pair or a tied
   2 x 2 block in any direction therefore gives exactly one seed.

Neighbour row
   With L = M[-1][c-1] + M[-1][c] + M[-1][c+1] and H the same sum in
   row +1, the neighbour row is q = -1 when L >= H and q = +1 otherwise.
   A tie takes the lower phi row.

.. list-table:: Window sums of a seed
   :header-rows: 1
   :widths: 20 60 20

   * - Quantity
     - Cells
     - Largest exact value
   * - Core
     - M[0][c-1 to c+1] and M[q][c-1 to c+1], 6 cells
     - 24,570
   * - Environment
     - M[-1 to +1][c-3 to c+3], 21 cells
     - 85,995
   * - Cluster ET
     - core, F[0][c-1 to c+1], F[q][c-1 to c+1], PS[0][T] and
       PS[q][T], 14 cells
     - 57,330
   * - Width A
     - the sum of F[0][c+d] for d = -3 to +3
     - 28,665
   * - Width B
     - the sum of F[0][c+d] x d\ :sup:`2` for d = -3 to +3
     - 114,660
   * - Hadronic
     - HAD[-1 to +1][T-1 to T+1], 9 cells
     - 36,855

Every quantity is its exact sum clamped to 65,535 (16 bits). Only the
environment and width B can reach the clamp, and the saturation run drives
both there.

Three variables are tested at every working point w = 0 to
``WORKING_POINTS`` - 1 with the coefficient k = ``cfg_coefficient[36w +
12v +: 12]``:

.. list-table:: Ratio tests
   :header-rows: 1
   :widths: 15 15 70

   * - v
     - Variable
     - Passes when
   * - 0
     - Reta
     - core x 256 >= k x environment
   * - 1
     - Rhad
     - cluster ET x 256 >= k x hadronic
   * - 2
     - Width
     - A x 256 >= k x B

The compares are exact (a 24-bit left side against a 28-bit product), so a
tile has 3 x ``WORKING_POINTS`` multipliers of 16 x 12 bits. The level of a
variable is the number of leading passes, the largest n for which the tests
at w = 0 to n - 1 all pass (0 to ``WORKING_POINTS``). Working point 0 is
meant to be the loosest, but the level is defined whatever the order of the
coefficients.

A seed gives an object when ``cfg_enable`` is set, the seed is a local
maximum (threshold included) and its cluster ET is at least
``cfg_object_threshold``. The tile keeps the four objects with the highest
cluster ET in sorted slots, slot 0 highest, and an equal ET goes to the lower
eta index. ``obj_overflow`` is set when more than four objects were kept. The
object's eta index is c - 4 (0 to 23). The tile sends its four slots on
``obj_*`` in four consecutive cycles, slot 0 first, at a fixed delay after the
cycle in which word 0 of the crossing is at its input pins.


Frame
=====

The packer takes the four slots of all eight tiles in the same four cycles,
because every tile has the same fixed delay. It sends 17 words per launched
crossing at a fixed delay after the objects: a header with the crossing
number, each tile's object count and overflow and the streams' alignment and
stale flags, then two object slots per word, tile 0 first. The formats are
given in *RUACANA-EGCF interface*, section Frame. Frames never overlap,
because 17 < 28, and the other 11 cycles of a crossing period are idle. A core
reset can cut a frame short, and the receiver discards a frame whose
``tob_valid`` falls before its 17th word.


Configuration ring
==================

The thresholds and coefficients are loaded through a shift register of
36 x ``WORKING_POINTS`` + 60 bits on ``ring_clk`` (168 bits at three working
points). Its 32 status bits sit at the ``ring_dout`` end, followed by the
object threshold, the seed threshold and the coefficients. The layout, the
status field and the protocol are given in *RUACANA-EGCF interface*, section
Configuration ring.

``ring_update`` and ``ring_capture`` open a request to the core over one
four-phase request and acknowledge pair, each crossing through an
``egcf_sync_bit`` two-flop synchronizer. While a request is open the ring side
leaves its register unchanged, so the core can copy it as static data. The
acknowledge carries a result bit (done or refused) that is stable while the
acknowledge is high, and the holding register is stable while the ring side
loads it.

For an update the core first checks that the input has been idle for at
least 100 cycles and that no crossing is in flight. It then copies ring bits
``RING_BITS`` - 1 to 32 into the holding register and waits until it has seen
the synchronized request high for three more cycles. Only then does it commit
the holding register to the active configuration, set ``cfg_enable`` and
acknowledge with done. If the first check fails it acknowledges with refused
and changes nothing. If the request falls during the wait it commits nothing
and does not acknowledge. The status bits are never committed.

The three-cycle wait protects the commit against a ring reset, which clears
the ring register and the request flop on one ``ring_clk`` edge. If the copy
took a partly cleared register, the request had fallen at the same edge and
reaches the core's synchronizer output no later than two cycles after the
copy. The third cycle covers wire skew between the ring register bits and the
request, up to one core cycle.

For a capture the core copies the active configuration and the status into
the holding register, clears the sticky flags (a flag set in the same cycle
is kept) and acknowledges with done. The ring side then loads its whole
register from the holding register, and at the same edge it lowers the
request and sets a loaded flag. When the core sees the request fall, it
reads that flag. If the ring side did not load, because a ring reset cleared
the request first, the core sets the copied flags again from the holding
register. Only a capture that the ring side loads therefore clears a flag,
and no flag set after the copy is lost. The loaded flag has no reset and
changes only at a load and when the next request opens, which the ring side
does only after the acknowledge has fallen, so it is static while the core
reads it.

The active configuration goes from launch registers at the top to every
tile, which registers it at its pins. It changes only at a commit, when no
crossing is in flight, or at a core reset, so its paths need no timing
exception.

A request closes, with its outcome in ring bits 1 and 0, when the ring side
has seen the acknowledge rise and fall again. Counted from the ring edge that
opens it, the core side needs about 8 core cycles (7.1 ns) to acknowledge an
update, the ring side sees the acknowledge at the third edge, lowers the
request there, and sees the acknowledge fall at the sixth edge. A request
opened at edge k must close no later than edge k + 9, which leaves three edges
of margin, so an input at edge k + 10 acts again.

The ring side also receives the core's synchronized reset through an
``egcf_sync_bit``. While it is high, a new request is refused at once and an
open one is closed as refused, and shifting goes on. An open request whose
acknowledge is seen at the same edge as the reset closes with the
acknowledge's result.

After a core reset the core side serves no request until two things have
happened: the ring side has seen the reset, and the request has been low since
the reset. The core learns the first from a third ``egcf_sync_bit``, which
brings the ring side's copy of the core reset back to ``core_clk``. A reset of
minimum length can end before the ring side sees it (up to three ring edges
later), and a request that opens in that gap is closed as refused when the
reset arrives there. Waiting for the echo keeps the core from serving such a
request, so it never acknowledges or commits what the ring side reports as
refused. A request that was open across the reset is ignored in the same way.
The wait ends about three ring periods after the reset ends at the latest,
before the ring side accepts its next request.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Loads
   * - ``core_clk``
     - 891 ps (10 ns in ``shift``)
     - The eight tile clock pins, the ten SRAMs (both ports), every other top
       flop and the core side of the ring.
   * - ``ring_clk``
     - 10 ns
     - The ring register, the ring side of the handshake and its two
       synchronizers. Asynchronous to ``core_clk``.

``core_clk`` enters at the north edge next to the keep-out, where the PLL
sits. Each tile's own tree has a mean insertion of 146 ps at SS (94 ps at
FF, sign-off's figure on a development build of release 1.2, run 037;
release 1.1: 250 and 134 ps). The tile's views give this mean for each
corner, from an ideal edge at the pin, in a ``.clock`` file beside each
model (124 and 85 ps), and the top's tree reads it. The top sets the tile's
registers 40 ps at SS (20 ps at FF) behind its own registers on purpose.
The paths from the top into the tiles are the tight ones, since they end at
the tiles' 80 ps input limit. With a lag of 15 ps, paths into tiles 2 and 3
of release 1.0 still missed setup by 22 ps after three rounds of repair at
global route, and on the trees of release 1.2 the tree stage without the
lag started 27 ps further from setup, with 62 more hold buffers (run 038).
The hold misses on the way in that the later clock brings are repaired on
the top's side. The top's ECO repairs them with 14 ps of hold uncertainty at
the tiles' clock pins instead of 8, because the tile's FF model read 5.2 ps
more hold than flat timing on the worst path into tile 7 (run 021: +3.2 ps
at the top, -2.0 ps flat). Only the ECO's session adds it; the constraints,
sign-off and flat timing keep 8 ps. The clock pins of the SRAMs are tapped
about 60 ps ahead of their neighbouring registers, which eases the SRAM's
50 ps hold time at the cost of 60 ps of setup on the write side. The top's
port registers are clocked within 30 ps of the mean clock arrival.

Every clock path has a slew limit of 89 ps, a tenth of the period, at every
corner (``set_max_transition -clock_path`` in the constraints). Sign-off
judges the slew at the registers' clock pins (60 ps at TT), and
``scripts/clock_slew.sh`` reads every pin of both trees against the 89 ps at
SS, TT and FF in both modes.

The tile's tree is built by ``flow/tile/cts.tcl`` in three stages of SLVT
cells below the pin: the root, then a clock gate or a branch buffer, then a
BUFx16f leaf of up to 28 flops within 40 um. Each gate's flops are spread
over the whole tile, and the clock nets' wire capacitance sets most of each
stage's delay, so the gates stand in one cluster near the pin, beside the
root, and their nets carry the long wires. A gate of more than four leaves
drives them through BUFx16f regional buffers, one for four leaves, and moves
a third of the way out towards them. Gates of 250 flops and more are
ICGx8DC, which drives its load in about half the time of ICGx5. The branch
buffer's flops, among them every port register, are clocked 14 ps ahead of
the mean arrival, because their inputs may change 30 ps after it and each of
them needed a hold buffer at the mean. SLVT clock cells are read beside the
logic's flavours and kept from repair (``FLOW_CLOCK_VT``). They take a
fifth to a third off each stage, but an SLVT BUFx16f takes 4.63 fJ a cycle
at TT against 2.53 fJ for an RVT BUFx12, so the tile's clock power rose from
0.82 to 1.11 mW (run 037).

The top's tree is built by ``flow/top/cts.tcl``. A pin buffer at the head of
the channel between the middle and east tiles drives the registers' root and
the tiles' group buffers. The registers' root stands at the centre of its
trunks. Below each trunk is a clock gate, which drives its leaves, or a
regional buffer of the free flops, which drives up to eight leaves, and each
leaf is a BUFx16f of up to 28 flops within 40 um. Every tree cell is SLVT.
One group buffer for each row of tiles drives a tap buffer by each tile's
clock pin, and the register files hang on the registers' root through taps
of their own. Wires longer than 60 um get repeaters, the regions' nets
among them, since the root's net reached 165 ps of slew at SS with 140 um and
a region's net 201 ps at three far leaves (run 039). The middle level has no
rows, so a tree cell stands only above it or below it. Leaves below it get
regional buffers of their own there, which hang on the registers' root, and
every wire to a load on the other side of the middle level runs through the
gap beside or between its tiles that makes it shortest, with a repeater at
each end of the 63.3 um crossing. No clock wire crosses a tile: in run 039 a
region in the spine fed three leaves below the middle level by a wire round
tile T5, and their flops came 66 ps after the registers' mean. No tree cell stands within 7.4 um of a register file's side,
where the rows' rails have not yet met an M5 strap: at such a rail's end a
tap drew the top's worst VSS drop (run 039). The regions are balanced with BUFx2 delay buffers on the
mean of their arrivals at SS and FF, because the far regions' wires do not
speed up at FF as the cells do. For the same reason no tap can meet its
target at both corners. Each tap therefore gets delay buffers until its
misses at SS and FF are equal and opposite, and the registers' root gets
them when a tile's tap comes too late. The register files' taps aim 60 ps
ahead of the registers at SS and 35 ps at FF. In run 038 the registers' mean
arrival was 436.5 ps at SS and 284.4 ps at FF (release 1.1: 524.8 and
314.8 ps), and the tiles' registers 451.3 ps at SS.

Signals that cross between the two clocks are listed below. There are no
others.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - Direction
     - Method
   * - Request
     - ring to core
     - ``egcf_sync_bit``
   * - Acknowledge and its result bit
     - core to ring
     - ``egcf_sync_bit`` on the acknowledge, result bit held stable while
       the acknowledge is high
   * - Core synchronized reset
     - core to ring
     - ``egcf_sync_bit``
   * - Ring side's copy of the core reset (echo)
     - ring to core
     - ``egcf_sync_bit``
   * - Ring register bits ``RING_BITS`` - 1 to 32
     - ring to core
     - static while the request is open, copied after the synchronized
       request, committed after three more cycles
   * - Holding register
     - core to ring
     - static while the acknowledge is high, loaded after the synchronized
       acknowledge
   * - Loaded flag of a capture
     - ring to core
     - written at the edge that lowers the request, static until the next
       request opens, read after the synchronized request has fallen


Resets
======

``core_rst_n`` and ``ring_rst_n`` each pass through an ``egcf_reset_sync``.
Two DFFASRHQNx1 flops assert the reset asynchronously and release it on the
clock, and two ordinary flops of the domain then align the assertion to the
clock too, so every synchronous user sees the reset on the same edge. Control
flops take the synchronized reset synchronously, and datapath flops have no
reset. The input registers of ``sc_valid`` and ``sc_start``, and the output
registers of ``tob_*`` and ``ring_dout``, are control flops. The tiles receive
``core_rst`` registered once at the top and once inside the tile, so a tile
enters and leaves reset two cycles after the top logic. Both clocks must run
while either reset is asserted.

Counting clock edges of the domain from the first rising edge after the pin
changes, the synchronized reset rises after edge 2 and the control flops are
cleared at edge 3. After the pin rises (with the recovery time met at edge 1)
the synchronized reset falls after edge 4, and the logic works from edge 5.
With a pin low across L edges, the logic is held in reset for at least
L + 2 edges.

A core reset alone does the following:

* It clears the input pipeline, the crossing timer (unlocked, crossing
  number 0, input idle count 0), the 640 written bits, the read sequencer,
  the tiles' pipelines and the packer. A frame in progress is cut short.
* It sets the active configuration to zero with ``cfg_enable`` = 0, so no
  object is emitted, and clears the sticky flags.
* It puts the core side of the handshake in a state that serves no request
  until the ring side's copy of the reset has come back through the echo
  synchronizer and the request has been low since.
* It keeps the ring register and the SRAM contents. The SRAM words cannot be
  read as fresh afterwards because the written bits are clear.

A ring reset alone clears the ring register (``ring_dout`` = 0), the outcome
bits and the ring side of the handshake, so the core side sees the request
fall. An update that the core side has not yet committed is abandoned. One
that passed its three-cycle check before the request fell commits the whole
configuration that was in the ring, never part of it. Frames and the active
configuration are not affected otherwise.

.. list-table:: Minimum core reset length
   :header-rows: 1
   :widths: 55 45

   * - What must be cleared
     - Edges of ``core_clk`` needed
   * - Control flops of the top, the written bits, the timer, the handshake
       core side and the packer (synchronous reset)
     - 1
   * - Tile control flops (reset reaches them two edges later, for the same
       length)
     - 1
   * - Ring side sees the core reset through a two-flop synchronizer on a
       10 ns clock, so the synchronized reset must be high longer than one
       ``ring_clk`` period plus the flop's setup and hold
     - 12 (10.7 ns), so L >= 10
   * - The core waits for the echo of its reset from the ring side, so a
       reset must outlast the echo of the gap before it
     - at least one ``ring_clk`` period
   * - Specification
     - ``core_rst_n`` low for at least 16 cycles and at least one
       ``ring_clk`` period

Sixteen cycles hold the synchronized reset high for at least 18 cycles
(16.0 ns). Allowing one more cycle for the echo's synchronizer, that covers
any ``ring_clk`` period up to 16 x 891 ps = 14.2 ns. Two resets close
together then cannot leave the core waiting on the echo of the first while
the ring side has seen the second. With a slower ``ring_clk``, the reset must
also be at least one ``ring_clk`` period long.

.. list-table:: Minimum ring reset length
   :header-rows: 1
   :widths: 55 45

   * - What must be cleared
     - Edges of ``ring_clk`` in reset
   * - Ring register, request flop, outcome and request state (synchronous
       reset)
     - 1
   * - Core side sees the request fall (3 core cycles) and lowers the
       acknowledge (1 more), 3.6 ns, before the next ring edge
     - 1
   * - Acknowledge synchronizer shows the acknowledge low, so the ring side
       never leaves reset with the last handshake's acknowledge still high
     - 2
   * - Total, held for L + 2 edges
     - 4, so L >= 2
   * - Specification
     - ``ring_rst_n`` low for at least 4 cycles

The two cycles beyond the derived length cover a release that misses the
recovery window at edge 1 and random contents of the synchronizers at
power-up. The core-reset synchronizer on the ring side, which has no reset,
is flushed within the same two edges.


Scan and clock gating
=====================

Every flop except the two DFFASRHQNx1 flops of each reset synchronizer (four
in all, which have no scan twin) becomes an SDFH scan flop after
floorplanning and is stitched by location after global placement. The scan
ports are present in the RTL and are tied off until then. A chain holds flops
of one clock only.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 30 45

   * - Chains
     - Clock
     - Flops
   * - 2t and 2t + 1
     - ``core_clk``
     - tile t (t = 0 to 7)
   * - 16, 17, 18
     - ``core_clk``
     - top flops
   * - 19
     - ``ring_clk``
     - ring side

In ``shift`` mode both clocks run at 10 ns, ``scan_en`` is 1 and both resets
are held inactive, because the asynchronous input of each synchronizer is the
OR of its reset pin and ``scan_en``.

Clock gates are ``egcf_clock_gate`` wrappers of ICGx1 cells, with SE driven
by ``scan_en``. They gate the window, the seed pipeline, the object slots,
the frame buffer and the configuration registers. A gate's enable is high
whenever the reset of its domain is asserted, so every gated control flop
takes the synchronous reset.


Floorplan
=========

The die is a rectangle 1.4 times as wide as it is high, and each tile is a
2:1 rectangle. The tile's outline was set again at RTL freeze from the routed
tile of run 010, whose cells and taps, clock tree and hold buffers included,
cover 3,817 um\ :sup:`2`. At 58% they need a 6,581 um\ :sup:`2` core. A
core 2:1 and a multiple of two rows high, with the 0.54 um margin, gives the
outline below, which the die-area goal of the tile's limits (6,870
um\ :sup:`2`) allows.

.. list-table:: Tile outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Routed cells and taps, run 010
     - 3,817 um\ :sup:`2`
   * - Core needed at 58% utilization
     - 6,581 um\ :sup:`2`
   * - Core, a multiple of two rows high
     - 115.56 x 57.24 um (6,614.7 um\ :sup:`2`)
   * - Outline with a 0.54 um margin
     - 116.64 x 58.32 um (6,802.4 um\ :sup:`2`)

The routed utilization of the tile on this outline is given in the run
records. Stitching the scan chains one clock region at a time took about 770
hold buffers out of the tile, so it now lies further under 58% than the
derivation assumed. The earlier outline, 114.48 x 57.24 um, came from the
placed area of run 004 and gave 59.94% after route.

The first estimate of 107 x 53.5 um assumed 1,890 flops, and the tile has
3,553.

Three columns of tiles with 12 um channels and 6 um edge margins give a die
width of 2 x 6 + 3 x 114.48 + 2 x 12 = 379.44 um, and a height of
379.44 / 1.4 = 271.03 um. The channels take the largest width the
specification allows, because they carry part of the vertical crossing
described below. The margins hold the top's pin access and the scan routing
along the south edge. The keep-out for the PLL takes a quarter of the width
and a third of the height at the northeast corner, 94.86 x 90.34 um. It holds
no cells and no macros, and routing blockages cover M1 to M7 for every net.
M8 and M9 cross it with power only.

These figures, and the table below, are those of the top of run 014, which
was built on the earlier 114.48 um tile. On the 116.64 um tile the same rules
give 2 x 6 + 3 x 116.64 + 2 x 12 = 385.92 um by 275.66 um (106,381
um\ :sup:`2`, under the top's die-area goal of 107,400 um\ :sup:`2`).
``flow/top/floorplan.tcl`` derives every position from the tile's LEF, so the
top's next build takes these sizes without a change of script.

.. list-table:: Regions of the die (um)
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - x
     - y
   * - Die
     - 0 to 379.44
     - 0 to 271.03
   * - South level (T0, T1, T2)
     - 6 to 120.48, 132.48 to 246.96, 258.96 to 373.44
     - 6 to 63.24
   * - Channel between the south and middle levels
     - 6 to 373.44
     - 63.24 to 75.24
   * - Middle level (T5, T4, T3)
     - 6 to 120.48, 132.48 to 246.96, 258.96 to 373.44
     - 75.24 to 132.48
   * - Spine
     - 6 to 284.58
     - 132.48 to 207.79
   * - Spine under the keep-out
     - 284.58 to 373.44
     - 132.48 to 180.69
   * - North level (T6, T7), mirrored
     - 6 to 120.48, 132.48 to 246.96
     - 207.79 to 265.03
   * - Ring logic
     - 246.96 to 284.58
     - 207.79 to 265.03
   * - Keep-out
     - 284.58 to 379.44
     - 180.69 to 271.03

The vertical stack is 6 + 57.24 + 12 + 57.24 + 75.31 + 57.24 + 6 = 271.03 um,
so the spine is 75.31 um high and narrows to 48.21 um under the keep-out. The
row buses follow that bend.

The tiles lie on a snake, so the three tiles of every row bus are neighbours.
T0, T1 and T2 stand on the south level from west to east, T3, T4 and T5 on the
middle level from east to west, and T6 and T7 on the north level from west to
east. Every tile has all its pins on its north edge. The north-level tiles are
mirrored about the x axis (MX), so their pin edge faces the spine as the
middle level's does, and the south level's pin edges face the channel under
the middle level.

The ten SRAMs stand in the spine's west half in row order, as five mirrored
pairs (0 and 1, 2 and 3, and so on, from west to east). The kit's macro has
every signal pin on one 28 um edge. In each pair the even SRAM is mirrored
about the y axis (MY) so that its pins face east, the odd SRAM faces west,
and the channel between them holds both SRAMs' write, read and launch
registers and their written bits. The macros are centred in the spine's
height (y = 156.14 to 184.14), which leaves about 24 um above and below for
the buses toward the north and middle levels. The pairs run from x = 18 to
209.6 um, each pair's macros facing a 20 um channel for their registers,
after a band of input registers at the west edge. The gearboxes sit between the input registers and
their SRAMs. The read sequencer's address logic sits at the centre of the
pairs, the configuration launch registers east of them, and the packer at
the spine's east end under the keep-out. The ring logic sits between T7 and
the keep-out, under its pins.

Row buses to the south level, and the south tiles' ``obj_*``, configuration
and scan signals, must cross the middle level. M6 runs horizontally and holds
the tiles' supply straps, so the crossing uses M7 over the middle level or the
two 12 um channels. The count is five buses (buses 0 to 4, 300 bits), the
shared configuration (29 + 36 x ``WORKING_POINTS`` bits), ``row_valid``,
``row_word`` and ``core_rst`` (6), three tiles' ``obj_*`` (102) and scan
(12), which is 557 signals at three working points and 593 at four. The top's
M7 strap pitch over the middle level must leave at least 600 free tracks.
A 114.48 um tile offers about 1,790 M7 tracks, and one 12 um channel offers 250 M5
and 187 M7 tracks.

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``sc_data`` (360), ``sc_valid`` (10), ``sc_start`` (10), all at the
       spine's west end (y = 135.64 to 210.34)
     - 380
     - M4, M6
   * - East
     - ``tob_data`` (64), ``tob_valid``, ``tob_frame``, at the spine's east
       end (y = 135.64 to 182.77)
     - 66
     - M4, M6
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_din``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_dout`` above the ring logic,
       and ``core_clk``, ``core_rst_n`` next to the keep-out, all west of
       x = 289.44
     - 9
     - M5, M7
   * - South
     - ``scan_en``, ``scan_in`` (20), ``scan_out`` (20)
     - 41
     - M5, M7
   * - Total
     -
     - 496
     -

On the west edge 380 pins share 75.31 um, a pitch of 0.40 um on each of M4
(0.048 um track pitch) and M6 (0.064 um).

.. list-table:: Tile pins, all on the north edge
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``WORKING_POINTS``
     - 2
     - 3
     - 4
   * - Inputs (219 + 36 x ``WORKING_POINTS``)
     - 291
     - 327
     - 363
   * - Outputs
     - 36
     - 36
     - 36
   * - Total
     - 327
     - 363
     - 399

The tile's pins are on M5 (vertical, 0.048 um pitch), which offers 2,385
tracks along the 114.48 um edge, so even four working points use fewer than one
track in five.


Power grid
==========

A tile has M1 and M2 rails, vertical M5 straps and horizontal M6 straps, and
its M6 straps are its supply pins. The top uses the same layers in the spine
and the channels, and adds M7, M8 and M9 over the whole die. M8 and M9 cross
the keep-out. The chip's bumps are modelled as source points on M9 on a 40 um
pitch for each rail.

Over each pair of register files in the spine the top adds M5, M6 and M7
straps, tied to the register files' supply pins and fed from the M8 and M9
grid, which brought the worst rail from 4.16% (run 014) to 1.40% (run 021).
Where a register file's M7 strap ends 28 nm inside an M8 strap, the grid
generator puts a via from M7 to M8 on that sliver, partly outside M8, which
breaks V7.AUX.1 (19 markers in run 021). ``flow/top/pdn.tcl`` therefore
removes every M7 to M8 via that no M7 strap and M8 strap both enclose; the
strap keeps its vias where it crosses an M8 strap whole.

Power is about 100 mW at the typical corner, which is an estimate. Over the
die less the keep-out (0.083 mm\ :sup:`2`) that is about 1.2 W/mm\
:sup:`2`. The analysis counts 1.8 mW for each SRAM.

The static drop of each rail is limited to 2%, and since the drop inside a
tile adds to the drop from the bumps to its pins, the limit is split between
the levels.

.. list-table:: Static IR-drop split
   :header-rows: 1
   :widths: 50 25 25

   * - Share
     - Limit
     - At 0.7 V
   * - Inside a tile, from its M6 pins
     - 0.5%
     - 3.5 mV
   * - Top, from the bumps to the tile pins and the top's cells
     - 1.5%
     - 10.5 mV
   * - Total
     - 2.0%
     - 14 mV


Timing budgets
==============

Every path across the tile boundary has a register at each end. Every tile
input is registered at the pin and every tile output comes from a register.
The budget below is at SS with 5% OCV on the data path, 27 ps of setup
uncertainty and 12 ps of clock OCV on the unshared clock branches. The SDFH
clock-to-output (85 ps) and setup (30 ps) at SS are estimates.

.. list-table:: Top register to tile register, at SS (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - First plan
     - Now
   * - Launch register clock to output
     - 85
     - 85
   * - Top, wire and any logic, to the tile pin
     - 600
     - 580
   * - Tile pin to its register
     - 150
     - 60
   * - 5% OCV on the data path
     - 42
     - 36
   * - Setup of the capturing flop
     - 30
     - 30
   * - Setup uncertainty
     - 27
     - 27
   * - Clock OCV on unshared branches
     - 12
     - 12
   * - Total against 891
     - 946
     - 830
   * - Slack
     - -55
     - +61

The path from a tile's output register to the packer has the same budget
(60 ps inside the tile, 580 ps at the top). If the wire from a south tile to
the packer does not fit, a register in the spine is added to ``obj_*`` and
paid from the spare latency. The freshness check stands before the bus launch
register, so the 580 ps of the row bus holds only wire and buffers. The
longest row bus, from the SRAM pairs to a south-level tile, is about 250 um.

.. list-table:: Port budgets, at SS (ps)
   :header-rows: 1
   :widths: 40 60

   * - Port
     - Budget
   * - ``sc_*`` in, 360 ps input delay
     - 891 - 360 - 27 - 30 = 474 to the input register at the west edge,
       451 before OCV
   * - ``tob_*`` out, 400 ps output delay
     - 891 - 400 - 27 = 464 from the clock of the output register at the
       east edge, 357 for the wire after its 85 ps and OCV
   * - ``ring_*``, 5 ns input and output delay on 10 ns
     - about 4.9 ns
   * - SRAM read, clock tapped 60 ps early
     - 891 + 60 - 27 - 12 - 30 - 229 = 653 for the wire to the read
       register before its own OCV, with the macro's 218 ps output delay
       plus OCV
   * - SRAM write, clock tapped 60 ps early
     - 891 - 60 - 27 - 12 - 50 - 89 = 653 for the wire from the write
       register before its own OCV, with the macro's 50 ps setup

The SRAM figures rest on the kit's single abstract timing model of the macro
and are estimates. Hold is checked at FF with 8 ps of uncertainty, and the
SRAM inputs need hold buffers at every corner.

The top must bring every data input of a tile within 80 ps of slew at each
corner. The tile's timing models carry this limit as each input's
``max_transition``, so that the top's repair buffers its long buses to the
tiles during placement, in the channels and the spine. The models' setup and
hold constraints are scalar, and a slower edge lengthens an input's setup and
shortens its hold. Each model therefore takes its setup constraints from an
80 ps edge and its hold constraints from an ideal edge, which bounds every
slew up to the limit. At SS the tile's worst input setup slack is 18.5 ps at
an ideal edge and -6.8 ps at 80 ps, so an input driven at the limit needs
6.8 ps more than the 730 ps budget gives, which the top's timing sees
through the model (run 019). Flat timing gives the exact figure.

The limit stands only on inputs that carry a setup or hold constraint, which
are 325 of the tile's 326 data inputs. ``scan_en`` has none, since both modes
hold it by case analysis, so no figure of the tile depends on its edge, and
its pin keeps the cells' own limit of 320 ps. The top's ``scan_en`` tree
meets that limit like any other net.

The top's ECO (``make top-eco``) repairs the routed top on extracted
parasitics and then routes every signal net again, since the detailed router
stopped on breaks when only the changed nets lost their wires. That full
reroute moves wires that the repair was timed on: in run 024 it took 5.2 ps of
hold from a register-file input (-0.2 ps at FF after a 5 ps margin) and left
four ``scan_en`` pins over their 320 ps limit. The ECO therefore extracts the
new routes and runs up to two more repair rounds (``flow/top/eco_round.tcl``)
while setup at SS, hold at either corner (with the ECO's 14 ps at the tiles'
clock pins) or a slew limit misses. A round repairs slew with 20% in hand,
moves the driver of a pin still over its limit to the next stronger size that
brings it under on the extracted wire, puts a repeater halfway along a wire
that the strongest driver cannot carry, then repairs setup (3 ps aim) and hold
(5 ps). Its cells are legalised among locked cells, only the nets whose pins
changed lose their wires, and incremental global and detailed routing route
them again, so every other net keeps the wire it was timed on. On run 024's
ECO database one round took setup from 5.0 to 9.1 ps at SS, hold from -4.9
to +3.9 ps (with the 14 ps) and the slew misses from 4 to 0, with 126 nets
routed again and no routing violation.

The top's route stage repairs on each new global route, up to three rounds.
Each round runs its repair inside an incremental global route
(``global_route -start_incremental`` and ``-end_incremental``), so only the
nets that the repair and its legalisation changed are routed again, and
every other net keeps the guide that the repair was timed on. The router
keeps its default ranking of critical nets. A second full global route in
the same session ranked its nets on slacks that it estimated without the
pins the repair had added, and its guides differed from run to run (run
029). Without the ranking, the full route repeated only for one way of
starting the stage: started through make, or with its log through ``tee``,
it gave another route from the same clock-tree database (runs 029, 031 and
034). Three runs
of the stage with the incremental routes on that database, two from the
shell and one through ``make top-route``, gave the same guides, SPEF,
reports and routed DEF. At 4 threads, setup at global route read +5.1 ps
against -28.1 ps for the full routes, and after detailed routing -16.0 ps
against +5.6 ps, which the timing ECO took to +12.0 ps (run 034).

The port budgets count from a register that sits at the mean clock arrival.
Every stage of the flow reads its constraints again once it has timed its
wires, because the register is picked from the arrivals timed when the
constraints are read. Read before any wire, the pick was a register 27 ps
early, and the tile's shift-mode repair buffered 323 inputs that met their
budget (run 018).

The functional constraints hold ``scan_en`` at 0, so the scan paths from one
flop's QN to the next one's SI are timed only in the shift mode. Each level's
clock-tree stage therefore ends with a shift-mode hold repair
(``flow/common/shift_hold.tcl``), after the tree and the functional repair,
with the same 5 ps margin. It reads the committed shift constraints, which
hold ``scan_en`` at 1 on its port, as sign-off does. With SE held at 1, the
condition on the kit's falling-only CLK to GCLK arc of every clock gate is
true, and OpenSTA then disables the gate's unconditional arc, so no rising
edge would reach a gated flop. The repair therefore reads copies of the flop
Liberty in which that arc has no condition (``flow/common/shift_mode.tcl``).
Before it repairs, the stage stops unless every SE pin of the scan flops and
clock gates holds 1, every register clock pin sees both edges of its clock and
``check_setup`` is clean. It reports the shift-mode slacks before and after
the repair (``shift_before.rpt`` and ``shift.rpt`` in the stage's folder).
On release 1.1's clock-tree databases the shift setup slack is 9,029 ps on the
tile and 340 ps on the top at SS, and the repair adds 294 and 13 hold buffers
(run 035). The 340 ps at the top is the core-to-ring bound of 891 ps, which
the shift constraints keep.

Flops, the clock tree and hold buffers start on RVT cells, logic on LVT, and
SLVT is used only where a path needs it, which is likely in the multiplies and
the environment sum. After timing closure a swap to RVT by slack brings each
level to at most 28% SLVT and at least 30% RVT cells, with setup and hold met
at both corners.


Threshold-voltage mix
=====================

Each level, the tile and the top, must hold at most 28% SLVT cells and at
least 30% RVT cells. The shares count every standard cell of the level,
clock-tree, tie and hold cells included, and leave out fill, decap, tap
cells and macros.

At the top, a swap stage (``make top-swap``, ``flow/top/setup_swap.tcl``)
comes between the ECO and the recovery. The ECO routes every signal net
again, and the new routes can take a few ps from a path that the ECO left at
its 3 ps aim. The stage moves the RVT cells of each path under 3 ps at SS to
LVT cells of the same layout, so the routes and their parasitics stay, and
keeps a swap only where every path through the cell and through the drivers
of its inputs keeps 5 ps of hold at both corners (or what it had, if less)
and no slew or capacitance limit is newly broken. Flops and clock cells are
left alone. On run 023's ECO database it took setup from -3.2 to +8.0 ps
with 9 swaps, and hold stayed at 3.1 ps.

The recovery stage (``make tile-vt``, ``make top-vt``) runs on each level's
routed database after the ECO stage (at the top, after the swap stage), and
the finish stage reads its database. It moves a cell to the same cell of a higher threshold (LVT to RVT,
as SLVT is not used) where the timing allows, most leaky cells first. A pair
of flavours has the same size, site, pins and routing obstructions and
differs only in its implant layers, so a swap needs no new routing. The stage
compares the LEF views of every pair before its first swap and refuses a
pair that differs.

The stage extracts the routed database itself and reads the constraints
again once the parasitics are loaded, so that the port budgets count from
the register at the mean clock arrival on these wires. A swap stays only
where every path through the cell, and through the drivers of its inputs,
keeps the margins below at both corners. A path that is already under a
margin may not get worse. After the swaps, every endpoint is checked again in
the functional and the shift mode, the latter in a session of its own with
the shift constraints, and the swaps on a path that misses are undone. That
session reads the shift constraints and the mended flop Liberty as the
clock-tree stage's shift-mode repair does (see Timing budgets), and stops on
the same checks.

.. list-table:: Recovery margins
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Margin
     - Reason
   * - Setup at SS
     - 5 ps
     - The routes stay, so only the difference between the flow's timing and
       sign-off's remains, 0.9 ps on the tile (run 010) and none on the
       top (run 014). The ECO itself aims at 3 ps.
   * - Hold at FF and SS
     - 5 ps
     - This also covers the 4 to 6 ps that flat timing can take from a
       tile's hold.
   * - Slew and capacitance
     - no new violation
     - Cells on a net that is already over a limit keep their threshold.

Some cells keep their threshold whatever their slack. Clock-tree cells and the
flops on the tree keep it, so that the clock latency and the port budgets
counted from it stay as they are. Cells on a path through a tile's pins keep
it, at the tile and at the top, because flat timing reads those paths worse
than either level alone.

You can check one level's mix and leakage at the typical corner with
``scripts/vt_mix.tcl`` (``LEVEL``, ``DB``, and ``LIBERTY`` for leakage). It
fails where the mix is missed. The whole core is reported by
``tclsh scripts/vt_core.tcl`` from the tile and top databases before and after
recovery (``TILE_BEFORE``, ``TILE_AFTER``, ``TOP_BEFORE``, ``TOP_AFTER``): the
top, one tile for each tile instance and the ten register files. It reads
each database with ``scripts/vt_mix.tcl`` in a session of its own, and
``scripts/vt_mix.tcl`` refuses those four variables, so neither script can
start itself again. The register files' leakage comes from their abstract
Liberty and is an estimate. A figure that is missing is reported as missing
and never counted as zero.

.. list-table:: Threshold-voltage mix and typical leakage, tile run 019 and release 1.1 top run 031 (after the patch)
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Part
     - RVT before
     - RVT after
     - Leakage before (uW)
     - Leakage after (uW)
   * - Tile (26,188 cells)
     - 60.2%
     - 95.4%
     - 12.12
     - 4.58
   * - Top (28,297 cells after the patch)
     - 83.1%
     - 97.7%
     - 7.42
     - 4.26
   * - Core cells (top and eight tiles)
     - 62.9%
     - 95.7%
     - 104.38
     - 40.89
   * - Core with the ten register files
     -
     -
     - 1,393.4
     - 1,329.9

The patch of release 1.1 adds 15 cells to the top after its Vt stage, with
the flavours that synthesis gave them, so the top's figures after the patch
are read from the patched database.

No level uses SLVT. Each register file counts at 128.9 uW from its abstract
Liberty.


Latency schedule and margins
============================

Cycle 0 is the phase point P, which for an aligned crossing is the cycle in
which every stream's beat 0 is at the pins. All cycles are pin cycles of the
top.

A word is written when the beat that completes it has passed the input
register, the gearbox and the write register. The last supercell of word w
is 5w + 4, which arrives in beat floor((5w + 4) / 3), so the word is
written at the macro in cycle floor((5w + 4) / 3) + 3. The bus schedule
starts at B\ :sub:`0` = 15, which is 8 cycles before the sweep start S =
23. The bus carries tower 0 at S - 8, tower 1 at S - 4, tower 2 at S -
2 and tower k (3 to 7) at S + 4(k - 3), two words each, and the next
crossing starts at B\ :sub:`0` + 28. ``row_valid`` is high with each word
and ``row_word`` gives w.

An SRAM read is at most four cycles before the word's bus cycle (read,
register beside the SRAM, freshness check, launch register), and the table
takes four, the smallest margin. A stream that is d cycles late writes
every word d cycles later, so a word stays fresh while d is less than its
write-to-read margin.

.. list-table:: Write-to-read margin of every SRAM word
   :header-rows: 1
   :widths: 8 12 10 8 10 10 10 12 12

   * - Word
     - Tower, cells
     - Last cell
     - Beat
     - Write
     - Bus
     - Read
     - Write to read
     - Largest lateness kept
   * - 0
     - 0, PS F
     - 4
     - 1
     - 4
     - 15
     - 11
     - 7
     - 6
   * - 1
     - 0, M HAD
     - 9
     - 3
     - 6
     - 16
     - 12
     - 6
     - 5
   * - 2
     - 1, PS F
     - 14
     - 4
     - 7
     - 19
     - 15
     - 8
     - 7
   * - 3
     - 1, M HAD
     - 19
     - 6
     - 9
     - 20
     - 16
     - 7
     - 6
   * - 4
     - 2, PS F
     - 24
     - 8
     - 11
     - 21
     - 17
     - 6
     - 5
   * - 5
     - 2, M HAD
     - 29
     - 9
     - 12
     - 22
     - 18
     - 6
     - 5
   * - 6
     - 3, PS F
     - 34
     - 11
     - 14
     - 23
     - 19
     - 5
     - 4
   * - 7
     - 3, M HAD
     - 39
     - 13
     - 16
     - 24
     - 20
     - 4
     - 3
   * - 8
     - 4, PS F
     - 44
     - 14
     - 17
     - 27
     - 23
     - 6
     - 5
   * - 9
     - 4, M HAD
     - 49
     - 16
     - 19
     - 28
     - 24
     - 5
     - 4
   * - 10
     - 5, PS F
     - 54
     - 18
     - 21
     - 31
     - 27
     - 6
     - 5
   * - 11
     - 5, M HAD
     - 59
     - 19
     - 22
     - 32
     - 28
     - 6
     - 5
   * - 12
     - 6, PS F
     - 64
     - 21
     - 24
     - 35
     - 31
     - 7
     - 6
   * - 13
     - 6, M HAD
     - 69
     - 23
     - 26
     - 36
     - 32
     - 6
     - 5
   * - 14
     - 7, PS F
     - 74
     - 24
     - 27
     - 39
     - 35
     - 8
     - 7
   * - 15
     - 7, M HAD
     - 79
     - 26
     - 29
     - 40
     - 36
     - 7
     - 6

Word 7 (the middle layer of tower 3) is the tightest, with 4 cycles, so a
stream up to 3 cycles late loses nothing, which is the crossing timer's
acceptance window. A stream 4 or more cycles late is rejected by the timer,
and its words are stale whatever the SRAM returns. An early stream only adds
margin. Reads and writes of one crossing go to the same slot at different
words, and the next use of the slot is 112 cycles later.

.. list-table:: Latency schedule (planned)
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - Beat 0 of an aligned crossing at the pins
     - 0
   * - Launch decision, with the starts of cycle 4, which count for the
       next crossing
     - 5
   * - First SRAM read (word 0)
     - 11
   * - Word 0 at the tiles' input pins (B\ :sub:`0`)
     - 15
   * - Sweep start S, first seed (c = 4)
     - 23
   * - Last seed (c = 27)
     - 46
   * - ``obj_valid`` at the tile pins, 4 cycles, tile delay about 44 after
       B\ :sub:`0`
     - about 59 to 62
   * - Frame words 0 to 16 at the ``tob_*`` pins
     - about 64 to 80
   * - Limit for the 17th word
     - 100

Every offset is a constant, so the latency, about 80 cycles, is the same for
every crossing. The bus schedule is fixed. The tile's delay and the packer's
delay are constants chosen by their RTL, and the workload run measures the
latency, its spread (which must be 0) and the frame interval (28). The tile
pipeline and the packer can grow by about 20 cycles before the limit binds.


RTL freeze
==========

Release 1.0's RTL was frozen at commit 3d4ae64. The first full pass to GDS
and sign-off at both levels (runs 010, 013 and 014) called for no change to
it: what these runs found lies in the clock tree, the repair, the power grid
and the GDS stream. A later change to ``rtl/`` needs a reason from a report,
a review or a failing test, and its commit message gives that reason.

Release 1.1 changes one module, ``egcf_config_ring``, to close design review
A4 (see Configuration ring). ``rtl/`` holds the release 1.1 RTL, which the
bench, coverage, mutants and ``make ci`` read, and which release 1.2 keeps
frozen. ``eco/a4_ring_request.patch`` is the change from release 1.0. Release
1.1 patched it into the release 1.0 top with the functional ECO below; its
release commit, 124107a, still builds it that way. On main the top is
synthesised from ``rtl/`` with no patch stage.


Functional ECO
==============

Release 1.1 is the release 1.0 top with the configuration ring fix patched
into its routed database, as a block already handed to chip integration is
fixed. Every other cell keeps its place, and the tiles are release 1.0's.
The stages stay in the flow for a later change of the same kind: the change
is a patch in ``eco/``, named by ``ECO_PATCH``, which make applies to a copy
of ``rtl/``, and the base is the top's database after its Vt stage.

.. list-table:: ECO stages (``flow/top/functional_eco.mk``)
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``make fix-synth``
     - Synthesises the patched copy of ``rtl/`` with the top's settings
       (``build/egcf_top_eco/synth``).
   * - ``make fix-patch``
     - Writes both synthesised netlists flat (``flow/top/netlist_dump.tcl``)
       and compares every cone end (register and macro inputs, output ports)
       by simulating both netlists on 4,096 random patterns per cone start
       with the cells' Liberty functions (``flow/top/eco_patch.py``). A
       register whose next state differs, and every new register, is in the
       patch with the gates of its new cone and the nets where that cone
       starts. Registers are matched by name without the synthesis suffix
       that names their kind.
   * - ``make fix-eco``
     - On the top's database after its threshold-voltage stage
       (``flow/top/functional_eco.tcl``): adds each new register as an SDFH
       scan flop on its partner's clock leaf and scan enable, copies the new
       cones with the database's nets at their starts, moves each cone end
       onto its new cone, removes the gates left without a load, puts the new
       flops on the partner's scan chain ahead of it (a synchronizer's first
       stage followed by its second), places the new cells among locked
       cells, routes the nets whose pins changed, and repairs on the
       extracted routes with up to two rounds of the timing ECO
       (``flow/top/eco_round.tcl``), each routing only the nets it changes.
   * - ``make fix-final``, ``make fix-gds``
     - Fill, checks, DEF, netlist, SPEF and GDS, as the top's finish.
   * - ``make fix-signoff``
     - ``signoff run`` with ``FIX_CONFIG``, the change's own configuration:
       the top's locked limits, equivalence of the final netlist with the
       changed RTL, and a ``[frozen]`` table against the base database that
       keeps ports, pins, pin order, outline, placement and the clock tree.
       Release 1.1's was ``signoff/egcf_top_1v1.toml`` at commit 124107a.


Limits of the specification
===========================

* The tile area, the die size that follows from it, the power of 100 mW and
  every SRAM timing figure are estimates until placement and a proper SRAM
  model replace them.
* The timer needs 6 of the 10 streams to start within four cycles to lock,
  and it tolerates a stream up to 3 cycles early or late. While it is locked
  it moves its phase only by leaving it and locking again. After a phase
  change of a majority or of the whole input it therefore relocks only when
  the last frame in flight has left, up to three crossing periods after the
  majority's first start at the new phase, and the crossings in between give
  no frame. One group of 6 streams that restart within four cycles, one of
  them outside the tolerance, even once, makes the timer leave.
* Freshness assumes that a stream sends the 27 beats of a crossing in
  consecutive cycles. A gap in ``sc_valid`` inside a crossing delays the
  later words. A word delayed past its read is stale, unless the same stream
  wrote that address earlier from a rejected start labelled with the same
  crossing number. Such a word is passed as fresh with the older data.
* At lock the phase point is the earliest start of the majority group, so an
  early stream inside the group moves the phase point. With one stream 3
  cycles early and the others aligned, the others sit 3 cycles late for as
  long as the timer stays locked, and a stream 1 cycle late is rejected in
  every crossing.
