Tile first synthesis
====================

The tile was synthesised with ``make tile-synth``: OpenROAD-flow-scripts
``synth`` at the slow corner (``CORNER=WC``), hierarchical, RVT for flops and
LVT allowed for logic, with DFFHQx4 barred so that every flop maps to DFFHQN
and has a scan twin. Adders are left to ABC (empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS=-noabc``), which run 002 justifies.

With ``WORKING_POINTS`` at 3 the netlist holds 25,887 cells against the
estimate of 25,000::

    25887 3.43E+03 cells
    3553 1.04E+03 DFFHQNx1_ASAP7_75t_R
      15    3.937 ICGx1_ASAP7_75t_R
    Chip area for top module '\egcf_tile': 3425.483520

The same RTL was synthesised with ``WORKING_POINTS`` at 2 and 4 from a copy
of the package in the build folder. Each working point adds three ratio
tests of about 1,100 cells (142 um2) each, and 201 flops.

================  =======  ==========  =====
WORKING_POINTS    cells    area (um2)  flops
================  =======  ==========  =====
2                 22,509   2,985.4     3,352
3                 25,887   3,425.5     3,553
4                 29,277   3,866.8     3,754
================  =======  ==========  =====

The tile holds 3,553 flops, almost twice the 1,890 that the first area
estimate assumed. Flops are 30% of the cell area, so the scan swap adds
259 um2 (0.073 um2 a flop) and the outline had to be redone (run 003).

Not checked here: timing (see runs 002 to 004) and the netlist's function.
