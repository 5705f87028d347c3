Clock-path slew on the release 1.1 databases
============================================

``scripts/clock_slew.sh`` measures the slew at every pin of a level's clock
network on its final layout and holds it to the clock-path limit that the
mode's constraints set (``set_max_transition -clock_path``). It runs one
OpenROAD session for each corner (SS, TT, FF) and mode (``func``,
``shift``), reads the database, the Liberty of the RVT, LVT and SLVT cells
at that corner, the committed constraints and the final SPEF, and traces
each clock from its port through buffers, inverters, clock gates and any
other cell to the register and macro clock pins. Every pin on the way is
checked: both pins of each buffer, the clock and gated clock pins of each
clock gate, every register clock pin, every macro clock pin and the clock
port. The check fails on a pin over the limit, on constraints without a
clock-path limit, on a register or macro clock pin that no trace reaches or
that has no slew or no rising clock arrival, on a clock pin without
extracted wire, and on a session that cannot read its inputs. The shift
sessions read the flop Liberty with the clock gates' conditional fall arc
mended, as the Vt stage's shift check does, since ``scan_en`` is held at 1
on its port.

Run 036 ran the check of commit a69678d on run 031's final databases: the
tile (``egcf_tile.odb`` and ``egcf_tile.spef``, with its SS, TT and FF
views) and the release 1.1 top (``egcf_top_1v1/final``). The committed
constraints set no clock-path limit yet, so you see the check fail on them
at every corner and mode (``sets no clock-path rise transition limit on
core_clk``). The slews below come from copies of the constraints in the
build folder with ``set_max_transition -clock_path 90 [all_clocks]`` added
after the clock uncertainties. The limit does not change a slew, so the
counts at 60 and 120 ps are read from the same sessions' pin lists.

.. code-block:: text

   make THREADS=2 tile-clock-slew CLOCK_SLEW_TILE_DB=... CLOCK_SLEW_TILE_SPEF=... CLOCK_SLEW_SDC_DIR=build/sdc90
   make THREADS=2 top-clock-slew CLOCK_SLEW_TOP_DB=... CLOCK_SLEW_TOP_SPEF=... CLOCK_SLEW_TILE_VIEWS=... CLOCK_SLEW_SDC_DIR=build/sdc90
   make THREADS=2 clock-slew-self-test CLOCK_SLEW_TILE_DB=... CLOCK_SLEW_TILE_SPEF=... CLOCK_SLEW_SDC_DIR=build/sdc90

Results
-------

Both modes gave the same slew at every pin, so each row stands for
``func`` and ``shift``. Slews are the larger of rise and fall, in ps, and
the last three columns count the pins over 60, 90 and 120 ps.

=========  ======  =====  =====  ==============================================================  ===  ===  ====
level      corner  pins   worst  where                                                           >60  >90  >120
=========  ======  =====  =====  ==============================================================  ===  ===  ====
egcf_tile  SS      4,056  76.7   ``clock_branch_0/A`` (BUFx24) on ``clock_root_0_net``           24   0    0
egcf_tile  TT      4,056  65.2   the same pin                                                    1    0    0
egcf_tile  FF      4,056  61.7   the same pin                                                    1    0    0
egcf_top   SS      6,745  164.9  ``clock_core_trunk_0/A`` (BUFx24) on ``clock_core_root_0_net``  44   16   7
egcf_top   TT      6,745  160.4  the same pin                                                    26   14   6
egcf_top   FF      6,745  161.9  the same pin                                                    24   14   6
=========  ======  =====  =====  ==============================================================  ===  ===  ====

.. code-block:: text

   SS_func   exit 1    clock_slew FAIL: egcf_top SS func, 6745 pins, worst 164.9 ps at clock_core_trunk_0/A (buffer), limit 90.0 ps, 16 over
             FAIL clock_core_trunk_0/A (buffer BUFx24_ASAP7_75t_R on clock_core_root_0_net) 164.9 ps, over its 90.0 ps limit
             FAIL clock_delay92/A (buffer BUFx2_ASAP7_75t_R on clock_core_root_0_net) 153.0 ps, over its 90.0 ps limit
             ...
             FAIL clock_delay62/A (buffer BUFx2_ASAP7_75t_R on clock_macro_group2_net) 124.9 ps, over its 90.0 ps limit

The tile passes 90 ps at every corner. Its 24 pins over 60 ps at SS lie at
the root: the clock port itself (60.4 ps, from the constraints' BUFx2
driving cell into the BUFx24 root), the root buffer's input (61.3 ps), the
15 clock gates hung on ``clock_root_0_net`` (up to 72.0 ps) and its two
branch buffers (63.9 and 76.7 ps), and the gated clock output and four
region buffers of the ``stage_clock[4]`` gate (up to 65.0 ps). The worst register clock pin is 45.2 ps at SS.

The top's pins over 90 ps are all buffer inputs on four long nets: 11 on
``clock_core_root_0_net`` (the root BUFx24 at (189, 173) um drives four
trunk BUFx24, three BUFx16f repeaters and eight BUFx2 delay cells from
x = 55 to 280 um over 36 fF of wire), two on ``clock_core_pin_net`` (the
repeaters from the ``core_clk`` pin), two on ``clock_macro_group2_net`` and
one on ``clock_macro_group1_net``. These slews barely change from SS to FF,
because the wire, not the driver, sets them. Every register clock pin is
within 40.5 ps at SS, every tile clock pin within 15.9 ps and the register
files' clock pins within 51.1 ps (``stream[2].u_sram/u_macro/wclk``). The
register file has only a typical view, so its pin loads are typical at
every corner and its figures are estimates. A 90 ps or 120 ps limit needs
the top's root and those three nets rebuilt with repeaters. A 60 ps limit
also fails the tile at SS.

The top also fails on its SPEF, whatever the limit. ``read_spef`` finds
none of the four cells that release 1.1 added under
``u_config/u_reset_echo_sync`` (52 warnings STA-1648 and STA-1650), and it
leaves 8 drivers partly annotated, among them the clock leaf that drives
the two new flops:

.. code-block:: text

   FAIL clock pin u_config/u_reset_echo_sync/data_out$_DFF_P_/CLK has no extracted wire from clock_core_free_leaf_181/Y
   FAIL clock pin u_config/u_reset_echo_sync/first_stage$_DFF_P_/CLK has no extracted wire from clock_core_free_leaf_181/Y

The database lists no module for ``u_reset_echo_sync``, while every older
synchronizer has one. That may be why the SPEF's names do not resolve. The
cause was not traced further. The sign-off command extracts its own
parasitics and is not affected.

OpenSTA's ``report_check_types -max_slew`` did not report the clock-path
limit in these sessions. On the tile at SS with ``set_max_transition
-clock_path 50 [all_clocks]`` it reported no violation, although 38 of
its clock pins are above 50 ps. With ``set_max_transition 50
[all_clocks]`` it did report pins. A clock-path limit is therefore held
only by this check.

Self-test
---------

``make clock-slew-self-test`` runs the tile at SS in both modes and then
six damaged sessions, each of which must fail for its own reason. The input
passed (``worst 76.7 ps at clock_branch_0/A (buffer), limit 90.0 ps, 0
over``), and every damaged copy failed:

===============  ===========================================================================================  ====================================================================================
damage           how                                                                                          first failure
===============  ===========================================================================================  ====================================================================================
``limit``        the limits cut to a quarter in memory                                                        ``clock_branch_0/A`` 76.7 ps, over its 22.5 ps limit
``weak``         the most loaded tree buffer (``clock_free_leaf_14``, 24 loads) swapped to HB1xp67 in memory  ``object_sequencer/slot_index[0]$_SDFFE_PP0P_/CLK`` 329.6 ps, over its 90.0 ps limit
``unlimited``    the constraints' clock-path limits ignored                                                   ``sets no clock-path rise transition limit on core_clk``
``kit_liberty``  shift mode with the kit's flop Liberty                                                       3,172 register clock pins with no rising clock arrival
``unextracted``  a SPEF copy without the tree's nets                                                          ``clock driver clock_branch_0/Y has no extracted parasitics``
``missing``      a SPEF that does not exist                                                                   ``clock_slew ERROR: cannot read ...`` (exit 2)
===============  ===========================================================================================  ====================================================================================

The same self-test on the top failed on its input, as above, and every
damaged copy failed for its own reason (the ``weak`` buffer gave 364.4 ps
at ``u_packer/buffer[777]$_DFF_P_/CLK``).

A session took 15 to 25 s and at most 1.7 GB. The tile's six sessions took
51 s two at a time, the top's 76 s, and the self-test 2 min on the tile and
3 min on the top.

Not checked
-----------

- ``make signoff`` was not run. Its new steps read
  ``build/egcf_tile/final`` and ``build/egcf_top/final``. The top's final
  files are not yet written by ``make signoff``, so its step will fail
  until the top's build reaches them.
- The tile is checked alone, with the constraints' BUFx2 driver at its
  clock port. Inside the top its pin sees 15.9 ps, so the tile's root
  figures are pessimistic. The tile's tree within the top was not
  measured.
- The enable and scan enable pins of the clock gates carry data and are
  held by the data limits, not by the clock-path limit.
- The check reads the flow's own SPEF, one extraction for all corners.
