Tile adder mapping
==================

The tile's window sums and ratio tests are adder trees, so the adder mapping
decides the clock. Run 002 repeated synthesis with the platform's stock
settings (full-adder map, Yosys's own ABC pass) and took the netlist through
the project's floorplan, scan and placement scripts, on the same outline as
run 004.

Before placement, with ideal wires, the stock netlist misses by 273 ps at
SS; the project's settings leave 7 ps::

    stock:   slow: setup WNS -273.2 ps, TNS -15332.8 ps
    project: slow: setup WNS 7.0 ps, TNS 0.0 ps

After placement and repair the stock netlist still misses on the environment
sum (``window_sums/environment_inner``)::

    Startpoint: window_sums/centre_core[0]$_DFF_P_
    Endpoint: window_sums/environment_inner[14]$_DFF_P_
                                    -80.59   slack (VIOLATED)

=============================  ==========  =========  ========
settings                       SS WNS      cells      area
=============================  ==========  =========  ========
stock adder map (run 002)      -80.6 ps    23,189     3,164.6
empty map, -noabc (run 004)    +0.4 ps     25,497     3,637.8
=============================  ==========  =========  ========

The stock map saves 13% of the area and misses the placed target of -45 ps,
so the tile keeps the empty adder map and ``-noabc``. ``ABC_AREA`` was not
tried, since the chosen settings meet the target.
