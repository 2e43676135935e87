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
(13,195 um2 of cells + 23,748 um2 of SRAMs + 238,264 um2 of tile
footprints) / 0.52 = 529,233 um2, which at the fixed width of 1,270.57 um is
416.5 um of core height. The 52 um added to the spine gives 424.71 um of die
with room for the cells that routing adds. The ratio drops to 2.99:1,
below the specification's 3.5:1, because the width is fixed by eight tiles
and seven channels of at most 12 um, and with the routed tile (148.7 x 100.2
um against the plan's 108 x 72) both targets cannot hold at once. We keep the
utilization target, which the plan also puts ahead of the ratio, and list
the ratio as a miss. ``make top-cut`` repeats the cut count on every
floorplan.

Pins
----

Every pin is on the south edge, on M5. A tile blocks M1 to M6 and M7 over
it also carries power straps, so a port wire can reach the spine only
through a channel. Each pin group is therefore centred under a channel of
the south row:

=================================================== =======
pins                                                channel
=================================================== =======
encoder stream data (``kv_data``)                   1
query stream (``qry_``)                             2
encoder handshake (``kv_valid``, ``kv_ready``,      3
``kv_last``), resets and test pins, ``clk_core``,
APB and ``irq``
result stream (``out_``)                            4
=================================================== =======

``clk_core`` enters at the exact centre of the edge, under the spine's clock
trunk.

The encoder stream's handshake pins sit in the centre channel, west of the
test pins, because their registers (beat and row counts and ready) belong to
the central block and drive the bank writes and the heads' start checks.
From channel 1 ``kv_valid`` crossed about 450 um to them, and on the
sixteenth pass it missed its 500 ps budget by 189.3 ps at global route. The
data bits still go to the write data register at channel 1's mouth.

The pitch and the route of each stream follow from the tracks that a
channel and the strip offer. A stream is 259 to 263 wires.

* A channel is 11.61 um wide. Its vertical tracks are 322 on M3 (0.036 um),
  241 on M5 (0.048 um) and 181 on M7 (0.064 um). The M5 straps take about 8
  of them and the M7 straps about 30, which leaves about 706. At 70% use a
  channel carries 507 wires, so one stream fits in one channel with room
  for its hold and repeater buffers.
* The pins cannot all sit under the channel: 263 pins in 11.61 um would need
  a pitch of 0.044 um, below one M5 track. The pin placer packs a group at
  two M5 tracks (0.096 um), so a group is about 25 um wide and about 67 pins
  on each side of the channel must turn along the strip to reach it.
* The strip is 10.26 um high, with 213 M4 tracks and about 148 M6 tracks
  after the straps, so the 67 turns on each side use about a fifth of it.

Over a south tile M7 offers about 1,950 tracks between the straps (2,332
less about 16% for the straps). The first placements put pin groups under
the tiles to use them, and global route overflowed M7 there, so the streams
now keep to the channels.

South strip
-----------

The strip is 10.26 um high and holds only the port buffers. Its rows are
kept only in windows centred under channels 1 to 4 and removed under the
tiles. Without the windows, placement put port buffers and the result
stream's output flops under tiles 2 to 4, right below their loads in the
spine. Each such net crossed the tile row, where the tile blocks M1 to M6,
and the router left it on M3 and M5 over the tile.

On the second pass placement still pulled the encoder stream's input flops
into the window under channel 1: 974 cells, 316 of them flops, against 124
cells and no flop under channel 2. The router left 231 of its 263 markers
and the shorts that LVS found there. The windows are now kept for the port
buffers alone, so the port registers are placed in the spine at the
channel's mouth, about 110 um from their pins. Global placement sees the
windows blocked (``gplace_pre.tcl``). Its POST hook (``port_buffers.tcl``)
lifts the blockages, moves each port buffer beside its pin and makes the
windows an exclusive region of the port buffers, so that no later step puts
another cell there. A fence alone does not serve during global placement,
because timing-driven placement removes every buffer, fenced ones included,
before it places.

The window width (``TOP_STRIP_WINDOW``) is set by the widest pin group
measured from its channel centre:

* The APB group runs from 0.86 um to 37.2 um east of the channel centre
  (84 pins at 0.432 um). The test group runs 16.9 um to the west, and the
  encoder handshake pins lie about 18 um to the west.
* A stream group is 263 pins at 0.144 um, 37.9 um wide.
* A window of 80 um (40 um each side) covers the APB group with about 3 um
  to spare and a stream group with 21 um on each side.

The largest load is the result stream: 262 output buffers (0.073 um2) and
up to 262 output flops (0.365 um2), about 115 um2 against 778 um2 of rows in
a window.

Power grid
----------

The grid is sized for the top's sustained workload, in which each tile scans
a row every cycle. The top then draws 1,186 mW, 1,694 mA per rail at TT, and
each tile 66.1 mW, 94.4 mA (run record "Workload power at both levels"). The
specification gives the top 2.5% of static drop per rail, and we size for
2.0% (14 mV).

========= ============ =================== ==============================================
layer     direction    width, pitch        role
========= ============ =================== ==============================================
M1, M2    horizontal   rails, 0.54 um      standard-cell rails
M5        vertical     0.12 um, 10.8 um    rails to M6
M6        horizontal   0.288 um, 21.6 um   sparse, because M6 carries the spine buses
M7        vertical     0.544 um, 7.673 um  onto the tile M6 straps and the SRAM M4 straps
M7 pair   vertical     0.544 um, 161.1 um  over each tile column's centre line
M8        horizontal   1.8 um, 10 um       mesh
M9        vertical     1.8 um, 8.057 um    mesh, supply pins
========= ============ =================== ==============================================

Pitches are per net, and VDD and VSS alternate at half the pitch. The two
straps of an M7 pair stand 0.096 um apart, 0.32 um either side of the
centre line. The M6 pitch leaves the last regular pair 16 um short of the
north tile row, so one more pair runs 2.2 um below that row's edge. The
second pass, without it, dropped 3.29% in the rows there (23 mV at
y = 323.2 um) while the spine's average drop was 1.3 mV. The south edge has
a regular pair within 3 um.

The SRAM grid joins the macros' M4 straps to M7 by stacked vias, and the
tile grid joins the tiles' M6 straps to M7. V6 and V8 arrays are given cut
pitches of 0.078 um and 0.114 um to meet the via spacing rules. The SRAM
stacks use 0.080 um instead, because at 0.078 um a five-cut stack lands on
M5 with a width of 0.336 um, an even multiple of the M5 width, which the
deck forbids. The SRAM grid has a halo of 1 um on the macros' east and west
edges only. With a halo on the north and south edges too, the core's M5
straps stopped one row short of each macro, and the first row's VDD rail
had no via over the macro's width, the worst drop of the eighteenth pass.

Supply sources
~~~~~~~~~~~~~~

The supply sources stand for bumps (``make top-power-sources``). A bump is
a 16 um pad over an M9 strap of its net, fed at four points along the
strap. Bump columns stand on every fourth M9 strap of a net, 32.2 um apart,
and bump rows 40 um apart, with the VDD rows halfway between the VSS rows.
That makes 430 bumps for VDD and 400 for VSS, within the specification's
40 um pitch.

Tile pins
~~~~~~~~~

Sign-off feeds a macro's current into each of its pin shapes at the shape's
midpoint. A tile has 19 M6 pins of each net, each across the tile's whole
width, so its 94.4 mA enters the top at 19 points on the tile's centre
line, 5.0 mA at each. Two things follow.

* The M6 pin between such a point and the nearest M7 strap of its net is
  in series with the whole grid. It is 0.288 um wide, 1.32 ohm/um in
  sign-off's rules. With the second pass's 7.56 um M7 pitch a point could
  lie 3.8 um from the nearest strap, 2.5 ohm and 12.4 mV. The M7 pair puts
  a strap of each net 0.32 um from every point, 0.4 ohm and 2.0 mV.
* The bump columns of each net must run close to the centre lines. With
  40 um columns, which do not divide the 161.1 um tile pitch, the first
  trial's drop at a tile grew by 0.7 (VDD) to 1.0 mV (VSS) for every
  micrometre between its centre line and the nearest column of the net.
  The M9 pitch is therefore the tile pitch divided by 20, and the
  columns, four M9 pitches apart, fall 2.0 um either side of every centre
  line.

The M7 pitch is the tile pitch divided by 21. It must stay under 7.8 um so
that every exponent macro (8.36 um wide) has a full strap of each net across
it, and a whole number of pitches per tile puts the regular straps of both
nets 1.9 um from every centre line, clear of the pair.

Mesh
~~~~

Sign-off reads M7, M8 and M9 at 0.401 ohm a square. The platform's
extraction rules give M8 and M9 0.338 and 0.356 ohm a square, so in this kit
they are no thicker than M7, and we use sign-off's figure. The M8 and M9
straps are 1.8 um wide, below the 1.805 um from which the deck asks for two
cuts in every via and below its 2.0 um maximum (M8.W.5, M9.W.5). The gaps
of 3.2 um (M8) and 2.2 um (M9) are well above the 1.0 um spacing of wide
straps. M8 and M9 carry no signals.

Straps of width W at pitch P act for each net as a sheet of
Rs = 0.401 P / W ohm a square along them. A bump that feeds its own cell of
area A with a current I drops about (Rs I / 2 pi)(ln(R0 / r) - 0.5) to the
cell's edge, with R0 the radius of a circle of area A and r = 3 um for the
four points over 12 um of strap. Over the tile rows the load is
5.8 A/mm2, and for M8 and M9 together we take the geometric mean of their
sheets.

=================================== ============== ============== ==============
term                                second pass    first trial    this grid
=================================== ============== ============== ==============
M8 and M9 sheet (ohm a square)      5.0            2.2            2.2 and 1.8
bump cell, current                  40 x 40, 9.3   40 x 40, 9.3   32.2 x 40, 7.5
mesh spreading (mV)                 11.3           5.0            3.4
M7 between M8 straps (mV)           1.8            0.4            0.4
tile pin to nearest M7 strap (mV)   up to 12.4     2.0            2.0
=================================== ============== ============== ==============

The M7 term is the drop along an M7 strap that gathers the load of its
7.6 um wide band (48 uA/um at 6.3 A/mm2) and is fed at every M8 strap of its
net, 0.737 ohm/um x 48 uA/um x (P8 / 2)^2 / 2 for an M8 pitch P8.

The spreading estimate assumes a uniform load and reads low, since the tile
current arrives on the centre lines. On the second pass's grid it gave
13 mV for mesh and M7 together, while the two tiles whose centre line lay
within 0.1 um of a VSS strap read 20.0 and 21.4 mV on VSS.

With this grid sign-off read 10.9 mV (1.56%) on VDD and 13.2 mV (1.88%) on
VSS, both in a cluster of clock buffers in the spine at (772, 121) um. Every
tile read 6.6 to 6.9 mV on VDD and 8.4 to 8.8 mV on VSS. The figures come
from a scratch copy of the second pass's routed database with this grid in
place of its own (run record "Top IR drop at the sustained workload").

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
(lower half) and tile c + 8 (upper half). Within a chain the flops of one
clock net (a clock gate's output, or ``clk_core`` itself) follow each other
in a serpentine, and the groups follow from west to east, because a link
between two clock branches is a hold path across their skew. Each half of a
chain is turned so that its end lies nearer its port.

A ``scan_in`` port reaches only the SI pin of its chain's first flop, which
lies in the chain's own strip, up to 500 um from the centre channel. The flop
ignores SI while ``scan_en`` is low, so outside shift the constraints exclude
the ``scan_in`` ports from setup. In shift they keep their 5 ns budget.

The constraints have a third mode for the flow. It is func timing with
``scan_en`` left free, so that repair buffers the scan enable (10,446 pins)
and sees the shift paths. Sign-off always names func or shift.

Clock tree
----------

The ``clk_core`` tree is built in two parts (``cts_pre.tcl``,
``clock_tree.tcl``). The tree builder makes only the subtrees below the
taps, and the distribution above them is laid by script:

* Taps. The free registers are grouped by tile column and spine half, and a
  cluster of fewer than 32 joins its nearest neighbour. Each group gets a
  tap buffer at its centroid. Each clock gate is a tap of its own, with the
  tree builder's subtree on its output. ``pclk`` is built whole from an
  entry buffer beside its pin.
* Trunk. From the pin at the centre of the south edge up the centre channel
  to the spine centre, between the two halves of the SRAM row.
* Bands. From the spine centre a branch runs south and one north to the
  middle of the rows between the SRAM row and each tile row.
* H-tree. Along each band the tree splits west and east to the quarter
  points and again to one node for each pair of tiles, above or below the
  pair's centre. Every tile pin is then the same wire length from
  ``clk_core``.
* Branches. Every tile pin, tap, clock gate and SRAM clock pin is fed from
  its nearest node by a chain of its own.

Repeaters are BUFx16f at most 120 um apart, and the distribution's nets carry
a rule of double width and spacing. The balance then reads every branch's
leaves at SS: a tile's leaves are its flops, at the pin's arrival plus the
tile's own insertion from its timing view (224 ps at SS), a tap's or a
gate's are its registers, and an SRAM is its own leaf. Every branch short
of the latest one gets BUFx12f pad stages ahead of its root, in three
rounds, because legalization moves them. The tiles' insertion is thus in the
balance from the start, and no tile pin is padded afterwards.

Until the tree is built, the top's clocks are ideal, so synthesis and
placement time the tile by the placed tile's views, whose arcs also start at
an ideal clock. Those views carry no clock insertion. On the first pass the
placed view's clock tree path was the delay of the tile's unbuffered clock
net (1.62 ns), which the top's ideal timing took off every tile output arc,
so the tile outputs were untimed at placement. From the tree on, the routed
tile's views are read.

Known limits
------------

* The ratio is 2.99:1 against the specification's 3.5:1, because the core
  is sized for 52% utilization at a width that eight tiles and seven
  channels fix (Spine height). After the clock tree the second pass reads
  51.1%.
* Global route before repair left 570 overflow on the second pass, 39 on the
  third, 190 on the fourth (175 of it one scan-enable net over tile 2) and
  19 on the fifth, with the strip fenced.
* A clock gate is clocked ahead of its registers by its own delay and its
  subtree, about 130 to 190 ps with the designed tree, so a port input that
  reaches a gate's enable (``qry_valid``, ``out_ready``) has that much less
  of its cycle. On the fourth pass ``qry_valid`` missed by 246 ps before the
  tree's repair and was out of the ten worst paths after it.
* The tree builder's subtrees below the taps still have clock pins over
  60 ps at SS (128 on the fifth pass, the write gate's the worst at 147 ps).
  Closer buffers or smaller clusters made them worse.
* All figures rest on the typical-only fakeram views, so they are
  estimates.
