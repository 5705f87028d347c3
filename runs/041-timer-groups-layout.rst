Crossing timer's groups while locked: one new layout of the top
===============================================================

A majority that moved by three or four cycles kept the crossing timer on
its old phase. With all ten streams locked at P, streams 1, 2, 5, 7 and 9
moved to P + 28k + 3 and the others to P + 28k + 4. Only the five starts
outside the tolerance were counted for a leave, so the count never reached
six, the five streams at + 4 were rejected in every crossing, and the
crossings launched on the other five kept the timer locked. The same held
for a move of -3 and -4 cycles and for one to four streams one cycle
beyond the tolerance (design review A7).

Change
------

Commit 8243bc7 changes ``rtl/egcf_crossing_timer.sv`` and the documents.
While locked, the timer's four-cycle history keeps every start, inside the
tolerance or not, and finds groups as the lock rule does: 6 or more
streams in four cycles, found when the oldest start leaves the window. A
group empties the history, so it takes its four cycles, and the lock does
the same with its own group. Three flags mark the history cycles that lay
outside the tolerance. A group with such a start makes the timer leave in
its fourth cycle; a group inside the tolerance leaves the phase as it is.
The history now clears at a group, at lock and at unlock, where it cleared
at every cycle with nothing in flight or pending. The old window for the
leave count (phases 7 to 24) is gone.

At synthesis the timer grew from 565 to 631 cells (77.7 to 84.5 um2); the
top has 19,122 cells at synthesis against 19,097.

Bench
-----

The bench's ``relock_split`` test shares the ``relock_majority`` run. It
sends 20 cases: five-and-five splits at +3/+4 and -3/-4, one to four
streams one cycle beyond the tolerance, other partial moves, six and ten
streams at +4, two moves within the tolerance, and two steady inputs (one
stream at t, eight at t + 3 and one at t + 4 over 36 crossings; one at
t - 3, four at t and five at t + 1 over 20). It checks each frame's phase,
number, accepted streams, data, stale and alignment flags, the 84-cycle
bound, and that the steady inputs give a frame every 28 cycles with no
relock. On the timer before 8243bc7 (a copy of its RTL under ``build/``)
the run fails:

::

  ERROR core cycle 40990 ring cycle 3652: streams 1, 2, 5, 7 and 9 start 3 cycles late,
    the other five 4 cycles late: crossing 5: frame at the old phase, 28 cycles after the majority moved
  BENCH FAIL: 20 errors in test relock_split          (three working points)
  BENCH FAIL: 21 errors in test relock_split          (four working points)

With the mend it passes at three working points (sign-off's bench) and at
four (``make bench-points``, which also passes the workload run); each
relock case locks again 84 cycles after the first start at the new phase
(56 for all ten at +4). ``scripts/bench_points.sh`` fails on the old timer
(``bench points: FAIL, 1 of 2 runs at 4 working points``). The saturation
test's fixed three-element arrays now follow ``WORKING_POINTS``, so the
whole bench builds and passes at four working points.

Sign-off's function group on the merge (78e4d8e): bench 16 of 16, 100% of
lines and branches, mutants 29 of 30 and 19 of 20 with the same two
survivors as before (the timer's ``phase[1]`` in ``phase <= TOLERANCE``,
which ``make formal-mutants`` proves equivalent, and the ring's
``confirm_count`` compare, which it checks to its bounded depth). None of
the 50 drawn mutants fell in the new leave logic; eleven hand-made changes
to it, in scratch copies of the RTL, each failed the relock run.

The layout
----------

The tile's RTL and flow are unchanged, so its stages were reused from run
040. ``make top-gds THREADS=8`` built the top from synthesis in the same
development build folder.

==================================  ==============  ==============
Stage (stage figures)               Setup SS        Hold FF
==================================  ==============  ==============
placement                           +60.3 ps        -6.5 ps
tree stage, after hold repair       +11.5 ps        +3.3 ps
global route                        -3.4 ps         +5.0 ps
detailed route, extracted           -45.3 ps        -17.2 ps
ECO, before round 1 / round 2       -49.9 / -12.0   -2.3 / +1.7
ECO, Vt and final stage             +5.1 ps         +5.0 ps
==================================  ==============  ==============

The tree stage's five balancing rounds ended with the registers' mean at
448.0 ps SS and 286.7 ps FF (95 delay buffers, 67 repeaters). The Vt stage
swapped 3,970 cells and left 97.20% RVT, 1.49% LVT and 1.32% SLVT
(27,858 cells). The routed picture is ``runs/egcf_top_routed_041.png``.

Sign-off
--------

``make signoff THREADS=8`` on commit bb7335d, in the development build
folder, ran every step: ``SIGNOFF-ALL PASS``, 0 steps failed, 1 h 17 min. The tile's sign-off passed again (28 passed;
the tile's database is that of runs 039 and 040). The top's sign-off gave ``SIGNOFF PASS
egcf_top: 30 passed`` (excerpt in ``runs/egcf_top_signoff_041.txt``):

========================  ===================================================
Figure                    Top, run 041 (run 040)
========================  ===================================================
setup, SS                 +5.1 ps, ``u_config/active_config[118]`` to tile
                          T0's ``cfg_coefficient[90]`` (+3.2 ps)
hold, FF                  +5.0 ps, ``stream[4]``'s ``write_data[25]`` to its
                          register file's ``wdata_in[25]`` (+2.2 ps)
port skew                 24.6 ps SS, 25.6 ps TT, 27.5 ps FF (limit
                          44.55 ps), 0 of 452 port registers over (24.6 ps)
clock-pin slew, TT        38.2 ps (limit 60 ps) (34.0 ps)
static drop               VDD 1.1203%, VSS 1.3261% at ``stream[4].u_sram``,
                          limit 1.5% (1.194%, 1.3257%)
DRC                       pass, 219 of 1,092 windows; router violations 0
power                     129.90 mW, clock 6.35 mW (129.99, 6.47 mW)
cells                     19,122 at synthesis (19,097)
mutants                   29 of 30 and 19 of 20, the survivors of run 040
========================  ===================================================

The own checks of that invocation, on the final databases:

====================  =======  ============================================
Check                 Verdict  Figure
====================  =======  ============================================
hand-off views        PASS     built and agree (``make top-handoff``)
utilization,          PASS     tile and top
floorplan
four-state            PASS
scan shift            PASS     tile 2 chains; top 20 chains
flat timing           PASS     setup +5.1 ps at SS, hold +3.6 ps at FF
                               (top to tile), 0 violating endpoints; top
                               registers 415.3 / 266.9 ps mean
clock-path slew       PASS     top 63.5 ps at ``clock_core_gate2_leaf_4/A``
                               (SS), tile 67.1 ps, limit 89 ps, 0 pins over
Vt mix                PASS     top 97.20% RVT, 1.49% LVT, 1.32% SLVT; the
                               core's report passes
clock report          PASS     tile and top; the top's in
                               ``runs/egcf_top_clock_report_041.txt``
====================  =======  ============================================

The top's clock report: 448 clock-tree cells of ``core_clk`` (95 delay
buffers), 1,264 hold-repair cells (1,347 in run 040), clock power
6.346 mW, and the units add to sign-off's 129.904 mW; the crossing timer
is 645 cells and 0.196 mW.

Two earlier invocations on the same databases did not pass. The first,
on commit 78e4d8e, failed only the top's ``record`` (``fail power_mw:
129.9, recorded as 95.41``); every other step passed, and the top's clock
report did not run. A ``--record`` run had been started beside it before
the tile's run of that invocation had judged the tile's GDS, so it failed
``levels`` (``no run of its own has judged this GDS``), counted no tile in
its power (95.41 mW, the top without its tiles) and wrote that figure into
``runs/signoff.csv`` while the other run was still going. The record was
put back, and a second ``--record`` run, after the tile's run, gave
``SIGNOFF PASS egcf_top: 29 passed`` and wrote 129.904 mW (commit
6a24d2a). The second invocation, on 6a24d2a, passed the tile's and the
top's sign-off (``SIGNOFF PASS egcf_top: 30 passed``, ``record`` 18 of 18)
and failed ``top-handoff`` in 3 s: its views were up to date from the
first invocation, so ``make top-handoff`` did nothing and printed no check
line. It was stopped there, and commit bb7335d makes the step drop the
manifest first, so the check runs on views that are up to date.

Not done
--------

``make signoff`` ran in the development build folder, where the tile's
stages came from run 040; it was not run in a clean checkout. The bench
at four working points covers the relock and workload runs in ``make
bench-points`` and all twelve runs by hand through
``scripts/bench_points.sh``; sign-off's own bench, coverage and mutants run
at three. The hand-made changes to the leave logic are not a committed
check. Release 1.2's clock-tree targets remain unmet, as the README lists.
