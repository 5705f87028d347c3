Shift-mode timing of the clock-tree stages
==========================================

Each level's clock-tree stage ends with a shift-mode hold repair
(``flow/tile/shift_hold.tcl``, ``flow/top/shift_hold.tcl``). Run 030 moved the
Vt stage's shift check onto the committed shift constraints, and this run
does the same for the clock-tree stages. Both stages, old and new, were run
on release 1.1's clock-tree databases (``egcf_tile_tree.odb`` and
``egcf_top_tree.odb`` of run 031, the functional repair included) in a build
folder of their own, with 3 threads. The old stage at 3 threads wrote
databases identical to run 031's.

Cause
-----

The stages sourced a version of ``flow/common/shift_hold.tcl`` that renamed
``set_case_analysis``, so the constraints' ``set_case_analysis 1`` on
``scan_en`` landed on the SDFH flops' SE pins only. The port and its buffer
tree stayed data. The clock gates' SE pins and the OR gates ahead of both
reset synchronizers were then timed, none of which the committed constraints
time. The top's worst shift paths under the override were these:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_ring_reset_sync/first_flop
   5000.00 5642.32 ^ input external delay
      0.20 7668.17 ^ u_ring_reset_sync/first_flop/SETN (DFFASRHQNx1_ASAP7_75t_R)
    891.00  891.00   max_delay
   -6764.17   slack (VIOLATED)

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_core_reset_sync/first_flop
             (removal check against rising-edge clock core_clk)
   -140.51   slack (VIOLATED)

Hold repair buffered the second kind. Eleven of the top's 24 shift hold
buffers sat on ``core_rst_n`` and ``ring_rst_n`` ahead of the synchronizers
(five before the port buffers ``input651`` and ``input654``, six inside
``u_core_reset_sync`` and ``u_ring_reset_sync``). The tile's worst setup path
was ``scan_en`` to the gating check of ``seed_control/gen_stage[3].stage_gate``
(7,600.3 ps).

Fix
---

``flow/common/shift_mode.tcl`` now holds what the Vt check had alone. It
writes copies of the flop Liberty in which the clock gates' falling-only
CLK to GCLK arc (``when : "(ENA) + (!ENA * SE)"``) has no condition, and
stops if a file has no arc to mend. Its check stops the session unless every
SE pin of the scan flops and clock gates holds 1, every register clock pin
has a clock and sees both of its edges, and ``check_setup`` is clean. The
shift-hold stages of both levels and the Vt stage's shift check source it.
The override is gone, so the stages read the committed shift constraints
with ``scan_en`` held at its port. The stages also write the worst shift
setup paths (``worst_setup_shift.rpt``) and print the cells that hold repair
adds. The clock-tree and Vt keys list the new file.

On release 1.1's databases the Vt check writes the same four reports as run
031 did (``vt_shift_before.txt`` and ``vt_shift_after.txt`` of both levels,
byte for byte). ``make tile-cts`` and ``make top-cts`` then reran only the
tree stage and the shift-hold stage of their level (79 s and 122 s). They
were given run 031's ``THREADS=8``, so that the tile's placement key held,
and an ``OPENROAD`` command with 3 threads. Both tree databases were
identical to run 031's, and both shift-hold databases identical to those of
the direct runs below.

Results
-------

Shift-mode worst slacks in ps, from ``shift_before.rpt`` (before the repair)
and ``shift.rpt`` (after it). Functional figures come from a separate
session that read each stage's output database with the functional
constraints, as the route stage opens it.

==================================  =================  =================
figure                              old (override)     new
==================================  =================  =================
tile shift setup SS / FF, before    7600.3 / 8470.0    9028.6 / 9145.0
tile shift hold SS / FF, before     0.1 / 3.6          0.1 / 3.6
tile shift setup SS / FF, after     7599.1 / 8469.8    9028.6 / 9145.5
tile shift hold SS / FF, after      4.8 / 6.2          4.8 / 6.2
tile hold buffers added             294                294
tile runtime                        28 s               25 to 28 s
tile functional setup SS, after     -16.6              -16.6
tile functional hold SS / FF        5.3 / 6.6          5.3 / 6.6
top shift setup SS / FF, before     -6764.2 / -5766.0  340.4 / 610.7
top shift hold SS / FF, before      -140.5 / -82.4     14.7 / 2.1
top shift setup SS / FF, after      -6741.2 / -5741.8  340.4 / 608.6
top shift hold SS / FF, after       14.4 / 4.8         14.4 / 4.8
top hold buffers added              24                 13
top runtime                         33 s               31 to 33 s
top functional setup SS / FF        8.0 / 280.9        8.0 / 280.9
top functional hold SS / FF         14.4 / 4.8         14.4 / 4.8
==================================  =================  =================

The tile's repair is unchanged. The new stage writes a database identical to
the old one, and its 294 buffers are the same. The top's 13 buffers drive the
same loads as 13 of the old 24 (four ``sc_data`` inputs, three SI pins and six
hold chains of the functional repair), and the 11 on the reset inputs are
gone. The top's worst shift setup path is now a real one:
``u_core_reset_sync/reset`` to ``u_config/u_core_reset_sync/first_stage`` on
``ring_clk``, 485.2 ps against the 891 ps core-to-ring bound (340.4 ps
slack). With either stage the top's functional setup at SS goes from 10.8 ps
on the tree database to 8.0 ps. The old stage ran once on each level and the
new one three times, on a machine busy with other jobs, and the checks add
no measurable time.

All 294 of the tile's shift hold buffers stand ahead of the input buffers of
the port registers. OpenSTA keeps the kit's unconditioned D-pin hold check
with SE held at 1, and on the tree database the same 294 D pins are under the
5 ps margin in both modes, where the functional repair had left them. The
shift repair buffers them all. The buffers take the tile's functional
setup slack at SS from -1.4 ps (TNS -3.3 ps) on the tree database to
-16.6 ps (TNS -1,837.5 ps), all on input paths such as
``cfg_seed_threshold[6]`` to ``seed_threshold[6]``. The route stage recovers
most of it (-5.4 ps after its repair in run 031). This is the same with the
old and the new stage.

Failing runs on doctored inputs
-------------------------------

Each input was doctored outside the repository, and the tile's or the top's
shift-hold stage was run on release 1.1's tree database. In every case the
stage stopped with exit 1 and wrote no database. The real inputs passed, as
above (``check: all 3568 scan enable pins held at 1``, ``check: all 3553
register clock pins clocked``, ``check: every endpoint constrained`` on the
tile, 5,775 and 5,790 on the top).

=============================================  ===================================================================
input                                          result
=============================================  ===================================================================
tile, RVT SS flop file whose ICGx5 arc reads   ``shift: 3172 of 3553 register clock pins are not clocked``,
``ENA + (!ENA * SE)`` (9 arcs mended, not 10)  ``not clocked: gen_point[0].gen_variable[0].ratio_test/carry_row[10]$_DFF_P_/CLK``
tile, RVT SS flop file with no arc to mend     ``shift: no clock gate arc to mend in .../asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``
tile, shift SDC without ``set_case_analysis``  ``shift: 3568 of 3568 scan enable pins are not held at 1``
top, shift SDC without ``ring_clk``            ``shift: 178 of 5790 register clock pins are not clocked``,
                                               ``not clocked: u_config/outcome[0]$_SDFFE_PP0P_/CLK``
=============================================  ===================================================================

The first runs of the two SDC cases found two holes, both closed
before the runs above. Without the case analysis the stage ran on and
added 297 hold buffers, since every register was clocked. Without
``ring_clk`` the edge count passed, because the timer's arrivals from the
unconstrained clock port reached the ring registers. The stage stopped only
at ``check_setup`` then. The check now also requires the SE pins held at 1
and a clock at each register clock pin.

Not checked
-----------

The stages downstream of the clock tree (route, ECO, swap, Vt, finish) were
not run on the new top database, and sign-off was not run, so the effect of
the 11 buffers fewer on the routed top was not seen. The tile's database is
unchanged, so its later stages are too. Flat timing
(``scripts/flat_timing.tcl``) still mends the Liberty with its own copy of
the pattern, and it was not run. The tile's D-pin hold buffers and their
cost to functional setup were left as they are.
