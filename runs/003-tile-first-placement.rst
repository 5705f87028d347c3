Tile first placement
====================

Run 003 placed the tile on a first outline of 119.88 x 59.94 um, sized from
the synthesis area with the scan swap, taps and 7% of repair. It missed by
5 ps at SS, on input ports only, and came out at 52.5% utilization. Run 004
fixed both.

Input budget
------------

Every violation went from an input pin through the port buffer to its pin
register::

    804.00  804.00 ^ input external delay
     20.45  829.53 ^ input1661/Y (BUFx3_ASAP7_75t_L)
     -39.57  824.43   library setup time
                -5.24   slack (VIOLATED)

The input delay (804 ps) left 60 ps for the buffer, the wire and the
register's setup together, and the SDFH setup alone takes 40 ps at SS. The
60 ps of the boundary budget counts from the pin to the register's input,
so the input delay is now 891 - 27 - 60 - 40 = 764 ps, in both modes and in
the sign-off port budget. The top's side still fits: 85 ps clock-to-output,
580 ps and 5% OCV make 700 ps, which leaves 64 ps for the clock offset
between the levels.

Outline
-------

Run 003's placed area was 3,645.9 um2 of cells and 25.5 um2 of taps. At 58%
that asks for a core of 6,330 um2. With the die twice as wide as high, a
0.54 um margin and the height on a multiple of two rows, the die is
114.48 x 57.24 um (core 113.40 x 56.16 um), against the first estimate of
107 x 53.5 um, which assumed half the flops.

Result
------

==========================  ==================  ==================
figure                      run 003             run 004
==========================  ==================  ==================
die (um)                    119.88 x 59.94      114.48 x 57.24
cells / area (um2)          25,542 / 3,645.9    25,497 / 3,637.8
taps (um2)                  25.5                24.4
utilization                 52.5%               57.5%
SS setup WNS / TNS          -5.2 / -636.3 ps    +0.4 / 0 ps
FF setup WNS                +25.2 ps            +63.4 ps
hold WNS (FF)               -0.2 ps             +0.3 ps
Vt (cells)                  not counted         62% RVT, 38% LVT
scan chains                 1,776 + 1,777       1,776 + 1,777
==========================  ==================  ==================

Run 004's report::

    stage: cells 25497, area 3637.8 um2, taps 836 (24.4 um2)
    stage: core 6368.5 um2, utilization 57.5%
    stage: slow: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 16.8 ps
    stage: fast: setup WNS 63.4 ps, TNS 0.0 ps, hold WNS 0.3 ps

The closest internal paths are the window sums: the four-column environment
sum (``window_sums/outer_column`` to ``environment_outer``, 18 cells deep,
+0.5 ps), the first sums out of the seed extraction
(``seed_extract/middle`` to ``window_sums/outer_column`` and ``low_core``,
+1.3 to +2.8 ps) and the saturating third stage (``environment``,
``width_b``). Of 183 endpoints within 30 ps, 111 are pin registers and
outputs held to the 60 ps budgets, and the rest lie in ``window_sums``.

Both chains were traced from ``scan_in`` to ``scan_out`` in the placed
database, through every SDFH flop once, with every SE pin on ``scan_en``.
``signoff run --early`` on run 004 passed lock, placement (taps),
exceptions, constrained and sdc.

Not checked: the clock tree, routing and extracted timing. Clocks are ideal
and hold is not repaired yet, so the hold figures only show the starting
point. The picture ``egcf_tile_placed.png`` shows run 004 with the cells
coloured by unit: ratio tests (blue) at the west end under the coefficient
pins, the window (red) and seed extraction (orange) in the middle, window
sums (green) around them and object selection (purple) at the east end by
the object pins.
