Top, first pass to GDS
======================

This pass takes the top from the committed RTL through synthesis, placement,
clock tree, global route and detailed route, with the routed tile's views
(one corner a session) and the typical-only fakeram views. Figures at SS,
func timing as the flow reads it (the flow mode, with the ``scan_en`` setup
paths cut after the tree).

Collector and K/V ingress
-------------------------

The worst placed paths of the previous pass were the collector's tile select
into the pack register (-67 ps placed, -434.8 ps at global route) and
``kv_valid`` into the K/V write data clock gate (-74.2 ps placed). Two RTL
changes answered them:

* The beat mux of each collector lane is selected by a decoded copy of
  ``tile_q`` per tile, each a separate register that placement puts beside
  its own tile's mux gates. A first version copied ``ready_q`` instead, but
  ``ready_q`` waits for ``res_valid`` from the tile, so its copy saw the
  spine and back in one cycle and missed by 313.9 ps placed.
* The K/V write data register is gated by the registered ``kv_ready``
  instead of the accept term.

The top bench passes with unchanged figures after each change.

Tile views before the tree
--------------------------

With the routed tile's Liberty, whose arcs include the tile's 225 ps of
clock insertion, and ideal clocks at the top, the first placement saw 1,034
failing endpoints at -156 ps, all on tile outputs, while tile inputs looked
225 ps better than they are. Synthesis and placement now read the placed
tile's ideal-clock views, and the routed views come in at the tree.

=============================== =============== ===============
placed figure                   routed views    placed views
=============================== =============== ===============
WNS (ps)                        -313.9          -3.7
TNS (ps)                        -1,283.4        -15.8
DR-14, bank register to tile    not read        +4.2 ps
=============================== =============== ===============

The worst placed paths are now ``u_heads.ins_tiles`` into the request queue
copies of tile 8 (-3.7 ps) and ``out_ready`` into ``irq`` (-2.0 ps).

Clock tree
----------

The SRAM clock pins leave ``clk_core`` for the build and join the nearest
register-tree leaf after it::

  [INFO FLW-0990] Detached 12 SRAM clock pins for the tree build.
  [INFO CTS-0011]  Clock net "clk_core" for macros has 47 sinks.
  [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 4204 sinks.

The macro tree holds the 16 tiles and the 31 clock gates. The builder
balanced the register tree against the tiles with their Liberty insertion by
putting 20 delay buffers (about 290 ps) at the register tree's root, but the
register tree itself spans 420 to 585 ps over its 587 x 197 um sink region,
so the registers land at 835 to 997 ps while the tile pins are at 443 to
530 ps (665 to 755 ps at the tile flops)::

  259.7         network latency u_row_path.g_bank[0].u_bank.u_v.u_macro/clk
          997.0 network latency u_row_path.u_crossbar.row_valid[9]$_SDFF_PN0_/CLK
          737.2 skew

=============================== =============== ===============
after the tree                  before repair   after repair
=============================== =============== ===============
WNS (ps)                        -571.3          -172.5
TNS (ns)                        -361.9          -148.7
hold WNS (ps)                   -182.7          -88.9
=============================== =============== ===============

Setup repair was capped at 300 iterations. Every path from the top's
registers into a tile starts up to 240 ps late, and every path from a tile
into the top gains the same, so the tree, not the logic, sets these figures.
The next pass should build the register tree flatter (stronger buffers and
longer segments over the spine) or balance by hand, before any repair.

Global route
------------

The stock global route stage stopped twice. With the tree's net rules in
place the router dropped one rule a round and started over, at three to four
minutes a round, and after its power recovery it routed again without
allowing congestion (GRT-0116). ``flow/xattn_top/groute.tcl`` clears the
rules first and keeps the stock steps less that one. Five rounds took
10 min 7 s::

  Total         33780634       5716070           16.92%             9 /  5 / 829
  top_groute: cut bank 1 at x 564.0 um: M2 1057/2024 M4 1018/1625 M6 1242/2531, 3094 nets cross
  top_groute: cut bank 2 at x 713.2 um: M2 1211/2024 M4 833/1625 M6 1062/2531, 2754 nets cross

Both inner-bank cuts stay below their tracks (DR-11), as in every earlier
run, and the overflow sits beside bank 1 as before.

Timing at global route, before any repair on the routed wires, is WNS
-575.7 ps, TNS -476.8 ns and hold -72.7 ps. The worst path is DR-14 into
tile 7, where the bank register is clocked at 827 ps and the tile at 460 ps,
and the last group bus repeater drives 83 fF through a detour with 1.56 ns
of slew at the tile pin::

  827.0  827.0   clock network delay (propagated)
  ...
  2   83.1   32.0   63.5 1637.2 v place71770/Y (BUFx6f_ASAP7_75t_L)
            1556.1  519.1 2156.3 v g_tile[7].u_tile/row_data[469] (xattn_tile)

The request path from tile 6 into its queue (DR-15's other pair) is at
-123.2 ps.
