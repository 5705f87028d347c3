==========================
RUACANA-EGCF design review
==========================

Before design work the plan was given, with the requirements only, to
reviewers who had no part in it. They worked concrete cases through it and
reported the faults they could show, R1 to R11 below. A second review of the
changed crossing timer, configuration ring and resets found S1 to S5. Every
fix is now part of *RUACANA-EGCF specification* and *RUACANA-EGCF interface*.
A review of release 1.1's implementation found C1 to C3.

The tests are runs of the top-level testbench: ``+test=workload`` and the
directed runs ``ties``, ``saturation``, ``alignment``, ``late``,
``freshness``, ``ring``, ``handshake``, ``frame_reset``, ``resets`` (with
two seeds), ``release_requests``, ``relock_majority``, ``relock_split`` and
``ring_reset_capture``. Sign-off takes at most twelve runs, so ``ties`` and
``freshness`` share one, as do ``alignment`` and ``late`` and the two
relock tests. A run that names several tests (``+test=ties,freshness``)
holds both resets between them.
Every run passes on the RTL, checked against the reference model frame by
frame. Sign-off runs the
``release_requests`` sweep at every fourth place of its core reset part, and
``make release-requests`` runs it alone at every place. The bench may not
observe the SRAM pins, so the rule that no cycle reads and writes one
address is checked through its effect: every accepted stream at most 3
cycles late must arrive with no stale flag and intact data.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two equal middle cells on an anti-diagonal, both 4095, each failed
       the other's strict compare, so a saturated electron gave no seed.
     - serious
     - Strict compare on (-1,-1), (-1,0), (-1,+1) and (0,-1), not strict on
       their mirrors, so a tied pair or 2 x 2 block gives exactly one seed.
     - ``ties``: tied pairs in four directions and a tied block, across a
       tower and a tile boundary
   * - R2
     - Any stream's start relaunched the schedule. A stream 3 or 4 cycles
       early put its tower 0 on the bus with the previous crossing's words
       14 and 15, and a start 14 cycles into a crossing renumbered every
       later crossing.
     - serious
     - A crossing timer locks the phase and then counts freely. Later starts
       are only accepted or rejected and flagged.
     - ``alignment``: streams 1 to 5 cycles early and late, a repeated start
       in mid-crossing
   * - R3
     - The late-stream margin was taken at tower 7, but word 7 (tower 3) is
       the tightest. With the sweep at 20, a stream 2 cycles late wrote it
       after its read, and at 3 cycles the read met the write on one
       address.
     - serious
     - Sweep start at 23, tolerance 3 cycles, and the write-to-read margin
       of every word derived (4 cycles for word 7).
     - ``late``: each stream 0 to 3 cycles late intact, 4 to 7 zeroed and
       flagged, with an assertion on intact data for every accepted stream. ``workload`` measures the latency.
   * - R4
     - The 4-bit tag alone passed a silent stream's old words as fresh every
       16 crossings, and after a core reset or from a random start one time
       in 16.
     - serious
     - A written bit per stream and address (640 flops), set by the write
       and cleared by the read and by a core reset. A word is fresh only
       with the bit set, the tag matching and the stream accepted.
     - ``freshness``: a stream silent for 20 crossings, a core reset with one
       stream resuming late, and the netlist from a random start
   * - R5
     - The ring held only configuration, so a refused update could not be
       read back, and a capture sampled ``core_clk`` flops on a ``ring_clk``
       edge with no handshake.
     - moderate
     - A 32-bit status field at the ``ring_dout`` end, and capture through
       the same request and acknowledge as update.
     - ``ring``: a refused update read back, captures during traffic and
       during a core reset
   * - R6
     - A core reset cut an acknowledge short. The ring side saw it only
       sometimes, and an unseen one led to a commit 100 cycles after the
       release without a new ``ring_update``.
     - moderate
     - A request that is open across a core reset is refused and never
       committed.
     - ``handshake``: a core reset in each of 120 core cycles after an update
       or capture edge and a ring reset in each ring cycle, each followed by a
       capture
   * - R7
     - The reset synchronizers need DFFASRHQNx1 flops for asynchronous
       assertion, and that cell has no scan twin.
     - moderate
     - The four synchronizer flops are the only flops off the chains, and
       shift mode holds both resets inactive.
     - Scan shift simulation through every chain, and the sign-off structure
       and clock-crossing checks
   * - R8
     - A core reset cut a frame short while frames were said to be always 17
       words.
     - moderate
     - The receiver discards a frame whose ``tob_valid`` falls before the
       17th word, and ``tob_frame`` always starts a new frame.
     - ``frame_reset``: a core reset at each word of a frame, then the first
       frame after release checked whole
   * - R9
     - Across the tile boundary, 150 ps inside the tile and 600 ps at the top
       with 85 ps clock to output, OCV, uncertainty and clock OCV summed to
       946 ps against 891 ps.
     - serious
     - At most 60 ps from a tile pin to its register in both directions, at
       most 580 ps at the top (830 ps in all), the freshness check before the
       bus launch register, and a spine register on ``obj_*`` if needed.
     - Placed timing of each level at SS, flat timing of the whole design at
       SS and FF
   * - R10
     - About 600 signals must cross the middle level to the south tiles, but
       M6 runs horizontally and carries the tiles' supply straps.
     - moderate
     - The crossing uses M7 or the two 12 um channels, and the top's M7
       strap pitch over the middle level leaves at least 600 tracks.
     - Global-route congestion map and overflow of the top
   * - R11
     - The tile was sized from synthesis area at 58%, without the SDFH swap
       (138 um\ :sup:`2` for 1,890 flops) and taps, so placement started
       near 60%.
     - moderate
     - The outline is sized from the placed area with scan, taps, tree and
       repair. First estimate 107 x 53.5 um, die 357 x 255 um.
     - Utilization measured at placement and after route
   * - S1
     - The input skipped one crossing. The timer launched an empty crossing
       at the next phase, unlocked a period later, and could relock only
       with no crossing in flight, so the two crossings after the gap were
       lost without a flag. Every pause also sent an empty frame that set
       all ten stale flags.
     - serious
     - Phase points are kept through gaps, a crossing is launched only when
       some stream starts within 3 cycles of its phase point, and the timer
       unlocks only when no crossing is in flight.
     - ``alignment``: a gap of one crossing, every later crossing framed
   * - S2
     - A ring reset cleared the ring bits and the request flop at slightly
       different times, so the core could copy a partly cleared ring while
       it still saw the request, and commit it.
     - serious
     - The reset synchronizer has two aligning flops, so the ring and the
       request clear on one ``ring_clk`` edge, and the core commits only
       after seeing the request for three more cycles after its copy.
     - ``ring`` and ``handshake``: a ring reset just before the edge that
       raises an update, and in each ring cycle of an update
   * - S3
     - The unlocked timer took its phase from the first start seen. A halo
       stream 10 cycles early set the phase, the nine aligned streams fell
       outside its window, and their words were zeroed in every crossing.
     - serious
     - The timer locks only when 6 of the 10 streams start within four
       cycles, and a start before that group is rejected.
     - ``alignment``: halo stream 10 cycles early, lock needs six streams
   * - S4
     - A ring request raised while the core was in reset waited for an
       acknowledge, and the ring ignored the shifts made meanwhile. After the
       reset the request was served and committed a configuration shifted by
       the missing bits.
     - serious
     - The ring side sees the core reset through a synchronizer, refuses a
       new request at once and closes an open one as refused, so shifting
       goes on. The core never serves a request that was open across its
       reset.
     - ``ring``: requests during a core reset, shifting checked after
   * - S5
     - With equal sums in the two neighbouring phi rows, the rule "the larger
       of r - 1 and r + 1" chose no row, so the core, the cluster ET and Reta
       were undefined.
     - moderate
     - The lower row r - 1 is taken when the sums are equal.
     - ``ties``: neighbour sums equal with different front and PS energy
   * - A1
     - One stream starting 3 cycles early joins the lock group and sets the
       phase, so the nine aligned streams sit 3 cycles late for as long as
       the timer stays locked, and a stream 1 cycle late is rejected.
     - minor
     - None. The phase follows the earliest start of the group, as the
       second review asked. The case is listed as a limit in the
       specification.
     - Not tested
   * - A2
     - A rejected start writes its words with the next crossing's tag. If the
       same stream then starts within tolerance but ``sc_valid`` gaps push a
       word past its read, the old word from the rejected start passes as
       fresh.
     - minor
     - None. Only valid gaps inside a crossing cause it, and the
       specification lists it as a limit.
     - Not tested
   * - A3
     - Three mutants survived the bench. In the crossing timer, bit 1 of
       the phase stuck at 0 in the tolerance compare (``phase <= 3``). In
       the configuration ring, the clear of ``request_stale`` stuck at 0,
       and the commit after three confirming cycles inverted, so that it
       commits after one. The ``ring`` run waited ten ring edges after
       every request, so it never saw the second mutant serve a request
       that was open across a core reset. That late acknowledge keeps the
       ring side busy after the request has closed as refused, and the
       shifts there are dropped.
     - minor
     - No design change. The ``ring`` run now watches 174 requests, each
       met by a core reset of minimum length that falls from 16 core
       cycles before to 12 after the request edge, at ring periods of 10,
       12.3 and 14.9 ns. It shifts at every ring edge, takes the close
       from ``ring_dout`` and checks the outcome and every later shift,
       which catches the ``request_stale`` mutant. ``make formal-mutants``
       proves the timer mutant equivalent with eqy: the compare with bit 1
       cleared is true exactly when the phase is at most 3. The
       confirmation mutant commits two core cycles early, inside a window
       in which no ring edge can fall, so no test reaches it, but it is
       not proved. With the specified clocks and reset lengths, abc pdr
       left it undecided after 90 minutes, and a bounded check finds no
       difference at ``ring_dout``, nor in the active configuration once
       ``quiet`` has been low for four core cycles, within 50 core cycles
       of a start from zeros. With a ring clock of two core cycles the same
       check fails, since the three cycles then guard the commit against
       a ring reset. It stays a survivor. The same sweep, moved to before
       the request edge, found A4.
     - ``ring`` run, ``signoff`` mutants (29 of 30 and 19 of 20 caught),
       ``make formal-mutants``
   * - A4
     - A core reset ends, and a ring request opens before the ring side
       has seen that reset through its synchronizer. When the reset arrives
       there, the ring side closes the request as refused. The core is
       already out of reset and serves the request, and its acknowledge
       keeps the ring side busy, so the shifts at the next one or two ring
       edges are dropped, although the interface says that a shift acts at
       every edge with no request open.
     - moderate
     - After a core reset the core side serves no request until the ring
       side has seen that reset and the request has been low since. A third
       ``egcf_sync_bit`` (``u_reset_echo_sync``) brings the ring side's copy
       of the core reset back to ``core_clk``, and ``request_stale`` clears
       only after it. A request that opens before the ring side sees the
       reset is then closed as refused with no acknowledge behind it. The
       fix is an RTL change after release 1.0 (commit c850ec6).
     - ``release_requests``: requests swept against the end of a core
       reset, a ring reset and both, at their minimum lengths and ring
       periods of 10, 12.3, 14.9 and 15.9 ns, with the outcome, the shifts
       after the close and a read-back of the active configuration checked.
       Sign-off watches 286 requests and ``make release-requests`` 1,061.
       On the ring of release 1.0 the whole sweep fails 102 requests (94
       opened one ring edge after the core logic left reset, 8 while it
       was in reset).
   * - A5
     - One stream left on the old phase held the timer. After a lock on all
       ten streams at P, stream 0 went on starting at P + 28k and streams 1
       to 9 moved to P + 28k + 14. Every crossing was launched on stream 0
       alone, so a crossing was always in flight, the timer never unlocked,
       and the nine streams were rejected, flagged and zeroed in every frame.
     - serious
     - While locked, the timer goes on finding groups of 6 or more streams
       as the lock rule does. A group with a start more than 3 cycles from
       every phase point makes it leave: it accepts no further start, the
       crossings in flight drain, and it unlocks and locks on the majority
       by the lock rule, at most 84 cycles after the majority's first start
       at its new phase. The stream left behind is rejected, as at lock
       (S3). A7 gives the rule its present form.
     - ``relock_majority``
   * - A6
     - A ring reset cut a capture after the core had copied the status and
       cleared the sticky flags, and before the ring side loaded the copy.
       The capture closed with outcome 00, and the next capture read a
       rejected start's alignment flag as 0.
     - minor
     - The ring side sets a loaded flag at the edge that loads a capture,
       and the core reads it when it sees the request fall. A capture that
       was not loaded sets the copied flags again, so only a loaded capture
       clears a flag, and a flag set after the copy is kept.
     - ``ring_reset_capture``
   * - A7
     - A majority that moved by three or four cycles split at the old
       tolerance. After a lock on all ten streams at P, streams 1, 2, 5, 7
       and 9 started at P + 28k + 3 and the other five at P + 28k + 4. Only
       the five outside the tolerance were counted for a leave, so the timer
       kept its phase and rejected them in every crossing. The same held for
       a move of -3 and -4 cycles, and for one to four streams one cycle
       beyond the tolerance while the rest sat at its edge.
     - serious
     - The leave count takes every start, inside the tolerance or not, in
       groups found as the lock rule finds them, each group taking its four
       cycles. A group with a start outside the tolerance makes the timer
       leave in the group's fourth cycle. An input that the lock rule locks
       on never makes the timer leave again, since every later group lies
       within the tolerance (one stream at t, eight at t + 3 and one at
       t + 4 stays locked at t).
     - ``relock_split``
   * - C1
     - Release 1.1's top route repeated because the global routes of its
       repair rounds ranked no critical nets, and on one database setup at
       global route was 8 ps worse than with the ranking (-28.1 against
       -19.9 ps). Started through make and directly, the stage also gave
       two different tops from one clock-tree database (-24.3 and -28.1 ps).
     - minor
     - Each repair round routes only the nets that it changed again, in an
       incremental global route, and the router keeps its default ranking.
     - run 034: three runs of the stage on one database (two direct, one
       through make) with identical guides, SPEF and routed DEF; +5.1 ps at
       global route
   * - C2
     - Whether the timing ECO's full reroute repeats was not known.
     - minor
     - None needed: two runs on one database gave identical guides, SPEF and
       DEF. The reroute can still lose much of the route stage's repair
       (-57.6 ps after it on run 034's new route, -73.1 ps in run 038), which
       its repair rounds take back.
     - run 034 (E1, E2, E3), run 038
   * - C3
     - Release 1.1's clock-tree stages timed the shift mode through an
       override that moved the constraints' case analysis on ``scan_en``
       from the port to the flops' SE pins. The clock gates' SE pins and the
       paths from the resets then counted as timed, and the stages reported
       -6,764 ps of shift setup on the top and buffered 11 reset paths that
       the committed constraints do not time.
     - minor
     - The tree stages read the committed shift constraints, with
       ``scan_en`` held at its port, and a copy of the flop Liberty whose
       clock-gate fall arc is unconditioned, as the Vt stage and sign-off
       do (``flow/common/shift_mode.tcl``). A stage stops if a scan enable
       pin is not held at 1 or a register clock pin has no clock.
     - run 035: the tile's and the top's shift-hold stages on run 031's
       tree databases, and four doctored inputs that stop them
