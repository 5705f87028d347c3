make signoff from a clean checkout, second attempt
==================================================

Run 024 is ``make signoff THREADS=8`` in a fresh clone with an empty
``build/``, started at 01:52 UTC on commit d45855d. The top's scripts changed
while its tile ran (commit 543ca05 added the swap stage, 870124e its slew
pass), so at 03:26 UTC, once the top's routing stage had written its
database and before its ECO had done any work, the run was stopped, the
clone moved to commit 870124e and ``make signoff`` started again in it.
That commit changes no input of the tile's stages nor of the top's stages
up to routing, so those stages came from the clone's cache (their content
keys were unchanged); the top's ECO and later stages ran afresh.

First invocation, commit d45855d:

==================  =======  ========  ======================================================
step                verdict  seconds   last line
==================  =======  ========  ======================================================
tile-build          PASS     2,497     views: max_transition 80 on 325 of 326 data inputs
tile-signoff        PASS     589       SIGNOFF PASS egcf_tile: 28 passed
top-build           stopped            in its ECO, for the restart
==================  =======  ========  ======================================================

Second invocation, commit 870124e:

==================  =======  ========  ======================================================
step                verdict  seconds   last line
==================  =======  ========  ======================================================
tile-build          PASS     1         (cached)
tile-signoff        PASS     616       SIGNOFF PASS egcf_tile: 28 passed
top-build           FAIL     1,174     swap stage aborted (OpenSTA assertion, signal 6)
top-signoff         NOT RUN
top-handoff         NOT RUN
tile-utilization    PASS     2         utilization PASS: egcf_tile
tile-floorplan      PASS     5         check_floorplan PASS: egcf_tile
top-floorplan       NOT RUN
four-state          PASS     6
tile-scan-shift     PASS     37
top-scan-shift      NOT RUN
flat-timing         NOT RUN
tile-vt-mix         PASS     2         vt_mix PASS: egcf_tile
top-vt-mix          NOT RUN
core-vt-mix         NOT RUN
==================  =======  ========  ======================================================

``make signoff`` printed SIGNOFF-ALL FAIL: 8 steps did not pass.

The tile came out as in run 019 (the ``record`` check passed against run
019's figures), now with the models' input limit on 325 of 326 inputs.
``signoff run signoff/egcf_tile.toml --release`` on this tile, started by
hand after the first tile-signoff, printed SIGNOFF PASS (28 passed).

The top
-------

The routing stage ran the same scripts as run 023's, but the top's route
does not repeat from run to run: when the shared stage code was moved to
``flow/common``, seven runs of the same route stage on the same input gave
four different results. The ECO here left setup at -22.0 ps at SS,
on the same path as run 023 (``u_sequencer/stream[3].launched[30]`` to
``tile[3].u_tile/row_lo_data[30]``, which run 023's ECO left at -3.2 ps),
hold at -0.2 ps at FF on ``stream[0].u_sram/u_macro/wdata_in[16]`` (the
register file's 50 ps hold time), and four pins over their slew limit
after its reroute (up to 0.350 ns).

The swap stage of commit 870124e then stopped on an OpenSTA assertion
(``std::vector::operator[]`` in a ``TableBlock<Edge>``, signal 6) after the
first of several swaps: it took each path's pins from path objects that a
swap had already invalidated, which run 023's single path never showed.
Commit 65013ee collects the cells of every path by name before any swap,
and lets flops move too. Run on this ECO database outside the build
(scripts of 65013ee), the stage kept 19 swaps and took setup from -22.0 to
+16.4 ps; 3 of the 4 slew pins fell under the limit and ``wire17048/A``
stayed over; hold stayed at -0.2 ps, which no swap can mend, since the
path's cells are already on the slowest flavour.

So this checkout's top would not sign off as routed: a hold miss of 0.2 ps
at a register file and one slew pin, both left by the ECO's full reroute.
Run 025 took run 023's build folder, whose route and ECO left neither, to
``make signoff`` on commit 65013ee.
