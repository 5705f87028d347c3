make signoff from a clean checkout
==================================

Run 022 is ``make signoff THREADS=8`` in a fresh clone of commit 6103f8c,
started at 21:52 UTC with an empty ``build/``, beside other runs on the same
machine and at a lower priority than they.

==================  =======  ========  =====================================================
step                verdict  seconds   last line
==================  =======  ========  =====================================================
tile-build          PASS     2,889     views: max_transition 80 on 326 data inputs
tile-signoff        PASS     608       SIGNOFF PASS egcf_tile: 28 passed (record included)
top-build           PASS     4,115     gds: wrote build/egcf_top/final/egcf_top.gds
==================  =======  ========  =====================================================

The tile came out exactly as run 019: the same final report and a
byte-identical SS model, and its sign-off passed the ``record`` check
against run 019's figures. The top's ECO and finish reports are identical
to run 021's.

The top's sign-off, the own checks and flat timing were still running
when this record was written, so the run has no verdict here and is not
finished. Run 021 built the top from the same scripts, and its sign-off
and flat timing are in run record 021. Note that commit 6103f8c still lists the
drop rows as pending and holds run 014's top figures in
``runs/signoff.csv``, which the ``ir`` and ``record`` checks of a top at
run 021's figures do not accept.
