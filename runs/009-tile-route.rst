Tile routing
============

Run 009 routed the tile of run 008 on M2 to M5, with M1 for pin access only.
``flow/tile/route.tcl`` routes globally, repairs with global-route
parasitics, and goes on to detailed routing only when the global route has
no overflow, setup at SS is within 10 ps and hold within 2 ps.

Global route
------------

The global route had no overflow on any layer, and the tile is far from
crowded::

    M2    154717   68476   44.26%   0 / 0 / 0
    M3    224283   81740   36.45%   0 / 0 / 0
    M4    172745   29103   16.85%   0 / 0 / 0
    M5    165577    4594    2.77%   0 / 0 / 0

Setup got 21 ps worse than with placement parasitics, on the window sums and
on the inputs. The first repair removed 61 buffers to win setup and so took
away the hold buffers that the tree stage had put on the inputs::

    [INFO RSZ-0059] Removed 61 buffers.
    final |  ...  | -10.218 | -398.962 | row_data[56]$_DFF_P_/D

The setup repair now keeps every buffer (``-skip_buffer_removal``), and the
repair left the figures in the table, inside the gate.

Detailed route
--------------

``detailed_route`` finished with no violation and no antenna violation in
4 min 44 s on 8 threads: 106,828 um of wire and 248,243 vias, almost all on
M2 to M4.

Extracted timing
----------------

With OpenRCX parasitics both ways (the platform's via resistances, one set of
rules for both corners) the routed tile missed setup on input paths that
carry a hold buffer from the tree stage, which was sized on the placement
estimate of the tree::

    cfg_coefficient[7] -> coefficient[7]   setup  -11.84 ps (SS)

A first sign-off timing run on this layout also found 225 clock nets without
parasitics: the tree script had named each buffer's output net after the
buffer, and a net and an instance of one name are one name in the SPEF. The
nets now end in ``_net``.

==============================  =============  ===============
figure                          global route   after its repair
==============================  =============  ===============
SS setup WNS / TNS (ps)         -29.1 / -2372  -8.1 / -68.4
hold WNS SS / FF (ps)           +7.8 / +0.4    +7.8 / +1.2
overflow                        0              0
cells / utilization             26,615 / 59.6% 26,705 / 59.8%
router violations                              0
==============================  =============  ===============

The last few ps go to the repair on extracted parasitics (run 010).
Utilization is 1.8 points above the 58% target, and the outline is not this
stage's to change.
