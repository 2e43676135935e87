Top floorplan
=============

``xattn_top`` is two rows of eight tiles facing a spine. The spine holds the
K/V banks, the bank read registers, the crossbar, the arbiter and the APB and
stream logic. Every external pin is on the south edge, and a strip of
standard-cell rows along that edge holds the port buffers under the four pin
channels. All sizes below follow from the tile outline, the SRAM outlines and
the wires that cross the spine, and ``flow/xattn_top/outline.py`` and
``flow/xattn_top/macros.tcl`` compute them from the LEF views at run time.

Layout
------

.. image:: ../runs/xattn_top_placed.png

* South row: tiles 0 to 7, R0, pins facing north.
* North row: tiles 8 to 15, MX, pins facing south.
* Group 0 is tiles 0-3 (south-west), group 1 tiles 4-7, group 2 tiles 8-11
  (north-west) and group 3 tiles 12-15. Tile h is head h.
* The channels between tiles are for routing only. Their rows are removed, so
  no cell, tap or repeater can land there.
* The south strip keeps rows only in an 80 um window under each pin channel
  (channels 1 to 4). Elsewhere it lies under a tile, and a cell placed there
  could reach the spine only across the tile.
* Spine, from the centre out: a central block of 100 um for the arbiter, bank
  read registers, crossbar, collector, APB and stream logic, then bank 1 and
  bank 0 to the west and bank 2 and bank 3 to the east, then the group bus
  repeaters.
* Each bank is its K macro, V macro and exponent macro side by side, in that
  order from the centre. The macros stand (84 um tall), west banks in MY and
  east banks in R0, so that every pin edge faces the centre. An 8 um gap on
  each pin edge is left for pin access and the hold buffers that the
  fakeram inputs need.
* The macros are centred in the spine height. The strip below them carries
  the buses of groups 0 and 1 and the strip above them those of groups 2
  and 3, so each group bus runs on the side of its own tiles.

Width
-----

The width is eight tiles and seven channels. Tile origins sit on a 0.432 um
grid, which is a multiple of both the site width (0.054 um) and the M5 track
pitch (0.048 um), so the tile pins stay on the top's tracks. The channel is
therefore rounded down to the grid.

=============================== ================== ===================
item                            placeholder tile   tile abstract
=============================== ================== ===================
tile outline                    120.0 x 80.0 um    147.37 x 99.09 um
tile pitch                      131.76 um          158.98 um
channel                         11.76 um           11.61 um
die width                       1,042.36 um        1,260.20 um
=============================== ================== ===================

The placeholder is the provisional 120 x 80 um abstract that the flow
generates while the tile flow has written no abstract yet. Once it has, the
flow reads the tile's own LEF and Liberty.

Spine height
------------

The spine height is set by the vertical cut through the inner bank on each
side (bank 1 to the west, bank 2 to the east). The worst line runs through
the middle of the inner K macro. Every horizontal wire from the central block
to the macros behind it, to the tiles beyond the cut and to the repeaters
crosses that line. ``flow/xattn_top/spine_cut.tcl`` counts them from the
netlist with the macros and tiles placed (``make top-cut``):

============================================== ============ =============
wires across the inner-bank cut (worst side)   placeholder  tile abstract
============================================== ============ =============
two group buses (544 data, 2 kind, 4 valid)    1,098        1,100
read data of the outer bank                    544          544
read data of the inner V and exponent macros   288          288
write bus, address and enables                 283          283
request, result, scan and reset of six tiles   477          635
total                                          2,690        2,850
============================================== ============ =============

With the wider tile, the centre group of tiles 3 and 11 also lies beyond
the east cut, which adds their request, result and scan wires.

The plan counted only the outer bank's read data. The inner bank's V and
exponent macros lie behind its K macro as seen from the centre, so their 288
read bits cross the same line.

Over a standing macro only M6 runs horizontally, because the fakeram LEF
obstructs M1 to M4. The open strips above and below the macros give M4 and
M6. M2 is left out of the count because the cells use it.

* Over the macros: 84 um / 0.064 um = 1,312 M6 tracks. The core M6 straps
  (0.288 um, one pair every 21.6 um) take about 4%, which leaves 1,263.
* Open strips: 20.8 M4 and 15.6 M6 tracks per um, 35.9 per um after the
  straps.
* At 70% use the cut needs 2,850 / 0.7 = 4,071 tracks, so the open strips
  need (4,071 - 1,263) / 35.9 = 78.2 um.

The cut alone therefore asks for 84 + 78 = 162 um. The first full pass was
built at that height: its die was 1,277.21 x 373.68 um (3.42:1), the
utilization over the core came to 58.2% against the specification's 52%,
and global route left 829 overflow beside bank 1.

The spine is now 214 um (``TOP_SPINE``). The core that 52% asks for is
(13,121 um2 of cells + 23,748 um2 of SRAMs + 240,505 um2 of tile
footprints) / 0.52 = 533,400 um2, which at the fixed width of 1,277.21 um is
417.6 um of core height. The 52 um added to the spine gives 425.79 um of die
with room for the cells that routing adds. The ratio drops to 3.0:1,
below the specification's 3.5:1, because the width is fixed by eight tiles
and seven channels of at most 12 um, and with the routed tile (149.3 x 100.7
um against the plan's 108 x 72) both targets cannot hold at once. We keep the
utilization target, which the plan also puts ahead of the ratio, and list
the ratio as a miss. ``make top-cut`` repeats the cut count on every
floorplan.

Pins
----

Every pin is on the south edge, on M5. The stream groups are packed at
0.144 um and the centre group at 0.432 um. A tile blocks
M1 to M6 and M7 over it also carries power straps, so a port wire can reach
the spine only through a channel. Each pin group is therefore centred under
a channel of the south row:

=================================================== =======
pins                                                channel
=================================================== =======
encoder stream (``kv_``)                            1
query stream (``qry_``)                             2
resets and test pins, ``clk_core``, APB and ``irq`` 3
result stream (``out_``)                            4
=================================================== =======

``clk_core`` enters at the exact centre of the edge, under the spine's clock
trunk.

South strip
-----------

The strip is 10.26 um high and holds the port buffers and whatever flops
placement pulls toward the pins. Its rows are kept only in windows centred
under channels 1 to 4 and removed under the tiles. Without the windows,
placement put port buffers and the result stream's output flops under tiles
2 to 4, right below their loads in the spine. Each such net crossed the tile
row, where the tile blocks M1 to M6, and the router left it on M3 and M5
over the tile.

The window width (``TOP_STRIP_WINDOW``) is set by the widest pin group
measured from its channel centre:

* The APB group runs from 0.86 um to 37.2 um east of the channel centre
  (84 pins at 0.432 um). The test group runs 16.9 um to the west.
* A stream group is 263 pins at 0.144 um, 37.9 um wide.
* A window of 80 um (40 um each side) covers the APB group with about 3 um
  to spare and a stream group with 21 um on each side.

The largest load is the result stream: 262 output buffers (0.073 um2) and
up to 262 output flops (0.365 um2), about 115 um2 against 778 um2 of rows in
a window.

Power grid
----------

========= ============ ================= ===========================================
layer     direction    width, pitch      role
========= ============ ================= ===========================================
M1, M2    horizontal   rails, 0.54 um    standard-cell rails
M5        vertical     0.12 um, 10.8 um  rails to M6
M6        horizontal   0.288 um, 21.6 um sparse, because M6 carries the spine buses
M7        vertical     0.544 um, 7.56 um lands on the tile M6 straps and the SRAM M4 straps
M8        horizontal   1.6 um, 20 um     mesh
M9        vertical     1.6 um, 20 um     mesh, supply pins
========= ============ ================= ===========================================

Pitches are per net, and VDD and VSS alternate at half the pitch. The M7
pitch is chosen so that every exponent macro (8.36 um wide) has a full strap
of each net across it. The SRAM grid joins the macros' M4 straps to M7 by
stacked vias, and the tile grid joins the tiles' M6 straps to M7. V6 and V8
arrays are given cut pitches of 0.078 um and 0.114 um to meet the via spacing
rules. The M9 straps lie 20 um apart per net, so supply sources at a 40 um
pitch or less over the spine always land on a strap.

Scan
----

Every top flop is a scan flop except the four flops of the two reset
synchronizers, which keep their asynchronous clear and are bypassed in test
mode. Chain h (0 to 15) runs from ``scan_in[h]`` through half of its share
of the ``clk_core`` flops, through the four chains of tile h, and through the
other half to ``scan_out[h]``. A port thus meets only top flops, because a
tile pin's 722 ps budget and a port's 500 ps do not fit in one cycle together.
Chain 16 holds the ``pclk`` flops. The ``clk_core`` flops are split into
eight strips of equal count from west to east, and each strip goes to tile c
(lower half) and tile c + 8 (upper half). Each half of a chain is turned so
that its end lies nearer its port.

A ``scan_in`` port reaches only the SI pin of its chain's first flop, which
lies in the chain's own strip, up to 500 um from the centre channel. The flop
ignores SI while ``scan_en`` is low, so outside shift the constraints exclude
the ``scan_in`` ports from setup. In shift they keep their 5 ns budget.

The constraints have a third mode for the flow. It is func timing with
``scan_en`` left free, so that repair buffers the scan enable (10,446 pins)
and sees the shift paths. Sign-off always names func or shift.

Clock tree
----------

``clk_core`` enters at the centre of the south edge, and the tree builder
runs its trunk to the centre of the sink region, which is the spine's
centre, and balances it from there in an H-tree. The tiles and the clock
gates form the macro tree and the registers the register tree, both under
the same root. The builder uses BUFx16f and BUFx12f at 100 um spacing and
clusters of up to 30 sinks within 60 um.

Each tile clock pin carries the routed tile's own insertion (224 ps at SS,
read from its Liberty view). The builder's own balance left the top's
registers about 180 ps after the tiles' flops on the first pass, so
``cts_balance.tcl`` then gives each tile pin a chain of BUFx12f stages
(about 15 ps each), sized so that the pin's arrival plus the tile's insertion
meets the median arrival of the top's registers at SS. It measures again
after legalization and adds what is still missing. On the second pass's
placement the pins moved from 548 to 631 ps to within one stage of 646 ps,
against a register median of 870 ps.

The SRAM clock pins are taken off ``clk_core`` for the build. Afterwards each
gets a buffer of its own beside its pin, fed from the input of the nearest
leaf buffer of the register tree. Left on the net, the builder hangs them on
the macro tree beside the tiles, and on the first pass a leaf net of that
tree clocked bank 0 about 400 ps ahead of its bank registers. The register
tree has no leaf near the macros, so the feed wires run 3 to 205 um.

Until the tree is built, the top's clocks are ideal, so synthesis and
placement time the tile by the placed tile's views, whose arcs also start at
an ideal clock. Those views carry no clock insertion. On the first pass the
placed view's clock tree path was the delay of the tile's unbuffered clock
net (1.62 ns), which the top's ideal timing took off every tile output arc,
so the tile outputs were untimed at placement. From the tree on, the routed
tile's views are read.

Known limits
------------

* The ratio is 3.0:1 against the specification's 3.5:1, because the core
  is sized for 52% utilization at a width that eight tiles and seven
  channels fix (Spine height). After the clock tree the second pass reads
  51.1%.
* The overflow beside bank 1 is gone with the taller spine. The global
  route leaves 570 overflow before repair, 530 of it on M3 over and beside
  tile 2, where the query stream's port wires climb channel 2 to the spine.
* The clock gates sit upstream of their registers, so they are clocked
  about 230 ps ahead of the mean arrival that the port budgets count from.
  A port input that reaches a gate's enable (``qry_valid``, ``out_ready``)
  then has too little of its cycle left, and misses by up to 285 ps before
  repair.
* The register tree has no leaf near the macros, so the SRAM clock buffers
  are fed over wires of up to 205 um and clock the SRAMs after the median
  register.
* All figures rest on the typical-only fakeram views, so they are
  estimates.
