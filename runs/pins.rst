===============================
Pin tables of the routed levels
===============================

The chip floorplan needs the top's pins as they are placed, and the top
reuses the tile's. ``scripts/pin_table.py`` reads a level's final DEF and
writes three files into ``OUT_DIR`` (``build/views_work/LEVEL`` by
default): ``LEVEL_pins.csv``, ``LEVEL_pins.rst`` with a table by interface
and edge followed by one row per pin, and ``LEVEL_pins.tcl`` with one
``place_pin`` command per signal pin. Each file starts with the script, the
DEF and the commit it was made from. The supplies are listed as the box
round their straps, since the power grid script draws them::

    LEVEL=inari_trg OUT_DIR=build/views_work/inari_trg python3 scripts/pin_table.py

Every signal pin of both levels is a 0.20 x 0.72 um rectangle that touches
the die edge, so every command carries ``-force_to_die_boundary``:

=========  =====  ======  ======================================  ========  ============
Level      Edge   Layer   Interfaces                              Pins      Pitch (um)
=========  =====  ======  ======================================  ========  ============
inari_trg  west   Metal3  sample inputs                           96        3.78
inari_trg  east   Metal3  readout, trigger                        36        6.72
inari_trg  south  Metal2  test and scan, clocks and resets,       105       0.96
                          configuration
trg_tile   south  Metal4  tile-to-top, test and scan, clocks and  94        4.80, 14.40
                          resets                                            between
                                                                            groups
=========  =====  ======  ======================================  ========  ============

Check
=====

``scripts/pin_table.tcl``, run by the router, reads the level's floorplan
database, takes out every signal pin shape, writes that as
``LEVEL_pins_removed.def``, sources ``LEVEL_pins.tcl`` and writes
``LEVEL_pins_applied.def``. ``pin_table.py --check`` then compares the
shapes of each signal pin with the final DEF and fails on any difference:

==========================================  =========  ========  ======
DEF compared with 6_final.def               Level      Pins      Differ
==========================================  =========  ========  ======
``trg_tile_pins_applied.def``               trg_tile   94        0
``trg_tile_pins_removed.def``               trg_tile   94        94
``inari_trg_pins_applied.def``              inari_trg  237       0
``inari_trg_pins_removed.def``              inari_trg  237       237
``build/inari_trg/2_floorplan.def``         inari_trg  237       0
Commands with ``clk_core`` moved by 0.96    trg_tile   94        1
==========================================  =========  ========  ======

The last row is a copy of the tile's commands with one location changed,
which the check reports as::

    pin check: clk_core at [('Metal4', 546.14, 0.0, 546.34, 0.72)], expected [('Metal4', 545.18, 0.0, 545.38, 0.72)]

The commands are in each level's own coordinates. The chip's floorplan must
add the block's placement offset, and an orientation other than R0 is not
handled. The supplies were not checked by these commands.
