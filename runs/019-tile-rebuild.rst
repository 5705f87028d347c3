Tile rebuilt on the 58% outline with its input slew limit
=========================================================

Run 019 built the tile from its clock tree to its views with the scripts of
commit 890887b, and its threshold-voltage stage, final database, views and
GDS again with those of commit 7a2751c. The placement is run 018's, made
with the same scripts. It is the first tile built entirely by the committed
flow since the outline moved to 116.64 x 58.32 um.

Cause of the shift-mode hold buffers
------------------------------------

Run 018's shift-mode repair inserted 323 hold buffers. Every endpoint under
5 ps in that mode was an input port's register, not a scan link::

    slow: 323 endpoints under 5 ps
    port->D 323

The worst, ``cfg_coefficient[0]``, counted its input delay from
``window_sums/outer_column[0]``, whose clock arrives at 240 ps at SS,
while the mean register arrival is 267.5 ps. ``at_mean_arrival`` picks its
reference register from the wires that are timed when the SDC is read, and
the shift-hold, route, ECO and finish sessions read the SDC before any
parasitics. Every stage with a built tree now reads its constraints again
right after its first parasitics (``time_on_wires`` in
``flow/common/stage.tcl``).

With the right reference the inputs still start near zero (+0.05 ps at SS
in both modes on the tree database), since the 5% OCV on a 270 ps tree
takes 27 ps of the 30 ps hold budget. The shift-mode repair then adds 294
buffers to bring them to the 5 ps margin. These buffers sit on the input
ports and meet a real requirement, so they stay.

Other changes in the run
------------------------

- The chains visit their clock regions from the latest arrival to the
  earliest (22 regions in chain 0, 26 in chain 1).
- The ECO extracts the rerouted tile in a session of its own and repairs
  hold again while it reads under 5 ps. In this run the first extraction
  after the reroute read +5.1 ps, so no second round ran.
- The views take each input's setup from an 80 ps edge and its hold from an
  ideal edge, and carry ``max_transition : 80`` on all 326 data inputs.
- The threshold-voltage stage swapped 9,228 of 9,641 candidate LVT cells to RVT with no
  endpoint undone in either mode.

Results
-------

===================================  =============  =============
figure                               run 010        run 019
===================================  =============  =============
outline (um)                         114.48x57.24   116.64x58.32
hold buffers, tree stage (func)      532            17
hold buffers, shift repair           244            294
hold buffers, global route           78             0
hold buffers, ECO                    116            13
utilization after route              59.8%          57.1%
setup WNS SS, final (signoff)        +2.7 ps        +3.1 ps
hold WNS FF, final (signoff)         +3.5 ps        +6.6 ps
hold WNS SS, final (signoff)         not recorded   +6.3 ps
RVT share of cells                   62%            95.4%
router violations                    0              0
===================================  =============  =============

``scripts/utilization.tcl`` reads 57.08% with taps against the 58% limit.
The views report, at SS::

    inputs: setup slack 18.5 ps at an ideal edge, -6.8 ps at 80 ps
    inputs: hold slack 5.2 ps at an ideal edge, 29.6 ps at 80 ps

so an input driven at the 80 ps limit needs 6.8 ps more than the tile's
730 ps input budget gives. The SS model carries that setup, so the top
times it. The tile's own sign-off times its inputs from the BUFx2 driver
that its configuration names.

Sign-off
--------

``signoff run signoff/egcf_tile.toml --record`` on the final database
(commit 7a2751c) gave::

    SIGNOFF PASS egcf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +3.1 ps at SS and hold +6.3 ps at SS (+6.6 ps at FF) in both
modes, clock latency 250 ps and skew 65 ps at SS, static drop 0.36%
(2.6 mV), power 4.06 mW, 0 DRC violations and LVS clean. The RVT share of
the cells is 95.4% (``scripts/vt_mix.tcl``), against 60.2% on the ECO's
database.

What is left
------------

The shift-mode input buffers could go if the port registers' clock came
earlier than the mean arrival, but the input setup window at an 80 ps edge
is already 6.8 ps short, so that was not tried.
