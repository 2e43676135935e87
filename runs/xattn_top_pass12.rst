Top, twelfth to sixteenth passes: the clock and the group bus at global route
=============================================================================

The tenth pass (run record "Top, eighth pass", global route) read -174.2 ps
and -61.5 ns at global route. Its clock leaves spread from 645 to 800 ps
against 57 ps after the tree, and the group bus's repeaters read two to three
times their estimated delay. These passes trace both causes on the routed
parasitics and try a fix for each. None meets the criteria for detailed
routing (no overflow, setup within about 30 ps), so none was routed.

Causes on the tenth pass
------------------------

A session that loads ``5_1_grt.odb`` can estimate parasitics from the global
routes that the database keeps, in about a minute, so each cause was read
path by path against the placement estimate of the same netlist (clock wires
at M5's resistance, as the stage after the tree uses):

* The clock's long wires. The 120 um segments of the distribution read 20 to
  35 ps of wire delay at global route against 8 to 12 ps by the estimate,
  although the router kept them on M5 and M6. A row register of group 1
  arrived at 799.8 ps against 711.9 ps by the estimate.
* The tile clock pins. A tile's chain ended in a repeater at its node, up to
  120 um from the pin. Tile 4's last wire read 90.0 ps and 299 ps of slew at
  global route (25.5 ps by the estimate), and tile 4 was the latest branch,
  at 832.2 ps, with no pad to take out.
* The group bus's wires. The router laid the long repeater nets mostly on M2
  and M3 (46 and 36 ohm/um, against 12 to 20 on M4 to M7), where a net of
  about 130 um reads about 100 ps. The placement's repair had sized the
  repeaters on the platform's average wire (32 ohm/um), so BUFx2 to BUFx5
  drove 23 to 38 fF, with up to 222 ps of slew at SS.

Experiments on the tenth pass's netlist
---------------------------------------

Each row routes the tenth pass's netlist again from scratch in a scratch
session (6 threads, five congestion rounds) and reads the global route's
parasitics with no repair. The first row is the stage's own result, whose
repair was made for that route.

================================================ ========== ========== =========
route of the tenth pass's netlist                WNS        TNS        overflow
================================================ ========== ========== =========
stage's own (incremental after repair)           -174.2 ps  -61.5 ns   465
fresh route, stage's settings                    -297.4 ps  -86.9 ns   --
layer adjustments 0.6, 0.5, 0.3 on M2 to M4,     -311.7 ps  -106.8 ns  --
0.1 above
row bus repeaters sized to BUFx6f, INVx4 at      -174.2 ps  -27.1 ns   465
least, no new route
nets over 150 um (760) on M4 to M7               -285.8 ps  -114.3 ns  --
nets over 60 um with slack under 30 ps (9,325)   -165.1 ps  -13.4 ns   33,342
on M4 to M7
same, slack under -30 ps (3,928)                 -224.8 ps  -37.2 ns   6,412
================================================ ========== ========== =========

The router has no layer range for a signal net of its own, but it gives a
net that is marked as a clock and clocks no register the clock nets' range,
which these rows used. Every net over 80 um on M4 to M7 (22,238 nets) read
-113.5 ps and -9.3 ns in the scratch session, but on the twelfth pass's
first try it left 249,159 overflows, 157,488 of them on M4: the bands between
the SRAM row and the tile rows cannot carry the group bus on M4 and M6
alone, and M2 must carry part of it. A fresh route of the same netlist moved
the worst slack by 123 ps, so a setup repair made for one route does not
hold for the next. The layer marking is not part of the flow.

Changes
-------

* ``clock_tree.tcl`` (``f1d2444``): a tile's chain ends in a repeater at its
  clock pin.
* Global route in two sessions (``f1d2444``, ``7d11d19``). The first repairs
  slew on the estimate, sizes the row bus's repeaters to BUFx6f and INVx4 at
  least (``row_repeaters.tcl``), routes, and balances every branch of the
  tree to a common target on the routed parasitics by taking pads out of
  late branches and adding pads to early ones (``groute_balance.tcl``). The
  second routes again, reports the branches and the paths, and repairs
  setup. The sizing runs before the first route, because any resize made
  outside the resizer after a route stops its setup repair with EST-0104,
  with or without a new estimate (tried on the tenth pass's database).
* ``wire_rc.tcl`` (``f1d2444``): signal wires are estimated at the mean of
  M2 and M3 (41.3 ohm/um, 0.169 fF/um) for placement, the tree and the slew
  repair, where the router lays the long nets.
* ``cts.tcl``, ``groute_repair.tcl`` (``14944e5``): the setup repairs after
  the tree run without gate cloning.
* ``row_buses.tcl`` (``3376814``): the group bus bits are rebuilt as
  straight repeater chains after the tree is laid and before its repair
  (below).

Results
-------

The twelfth pass (``p12``) ran the tree and the global route stage of
``7d11d19`` on the ninth pass's placement, by ORFS's own targets. The
thirteenth (``make top-groute TOP_VARIANT=p13``) ran the flow of ``7d11d19``
from synthesis, with the new wire estimate.

======================================= =========== =========== ===========
figure at SS                            tenth       twelfth     thirteenth
======================================= =========== =========== ===========
placement WNS, TNS                      -4.2 ps,    (ninth's)   -25.4 ps,
                                        -24.7 ps                -34.8 ps
after the tree, WNS, TNS                -35.2 ps,   -35.1 ps,   -86.7 ps,
                                        -0.8 ns     -0.7 ns     -19.9 ns
hold buffers after the tree             3,110       2,523       2,183
first route: overflow                   --          570         743
first route: branches                   722-832     734-822     735-833
second route: overflow                  465         573         912
second route: branches                  --          769-836     793-863
before the setup repair, WNS, TNS       -203.7 ps,  -294.9 ps,  -326.0 ps,
                                        -73.2 ns    -117.2 ns   -92.0 ns
global route WNS, TNS                   -174.2 ps,  -196.1 ps,  -169.8 ps,
                                        -61.5 ns    -24.1 ns    -22.9 ns
global route hold (FF)                  -58.0 ps    -56.1 ps    -164.2 ps
row register to tile (DR-14)            -144.6 ps   -91.8 ps    -90.0 ps
SRAM to row register                    -94.0 ps    -82.7 ps    -83.1 ps
tile request to its queue (DR-15)       -31.7 ps    -87.2 ps    -36.3 ps
======================================= =========== =========== ===========

The balance brought the branches together on the route that it read, but
the second route moved every branch again, by 35 to 60 ps, and left them
spread over 66 to 70 ps. TNS fell to about 40% of the tenth pass's. The
worst twelfth-pass paths are ``kv_valid`` into the K/V ingress's row count:
the port's budget counts from the mean arrival (815.0 ps with the late
derate), while the capturing registers, early in a register tap's subtree,
read 673.4 ps with the early derate. The group bus into tile 7 still takes
about 950 ps from the row register's clock pin to the tile's pin, through
ten BUFx6f and BUFx16f repeaters whose M2 wires read 80 to 140 ps each.

The thirteenth pass's worst paths are in collector lane 2 and 3 and are a
fault of the flow: the tree stage's setup repair had cloned the register
tap ``clock_tap_south_5``, and the copy stayed on the clock port's net
behind the tree builder's long-wire buffers, so its registers were clocked
about 700 ps early. The repairs after the tree now run without gate cloning
(``14944e5``), and the fourteenth pass repeats the thirteenth with that
change. The run record "Top, seventeenth to nineteenth passes" later traced
the copy to the tree builder itself, not to the repair.

Group bus chains
----------------

The twelfth pass's group bus path into tile 7 was long because of its
shape, not only its wires: bit 90 of group 1 left its row register's
inverter at x = 844 um, ran west through two repeaters to x = 664 um, where
placement's repair had started the branch toward tile 4, and then ran east
through six more to tile 7's pin at about x = 1,128 um. ``row_buses.tcl``
(``3376814``) rebuilds every bit after the tree is laid and before its
repair: the bit's buffers are taken out, and one chain toward the west tiles
and one toward the east tiles run along the strip from the inverter, with a
BUFx12f every 60 um and a stub from the chain to each tile pin. On the
twelfth pass's tree in a scratch session:

============================================ ============ ============
worst row register to tile path (SS)         before       after
============================================ ============ ============
placement estimate (M2 and M3 wires)         -164.9 ps    +310.1 ps
fresh global route, no repair                --           +208.3 ps
repeaters                                    13,986       15,404
routed demand (pass, scratch route)          7.27 M       6.90 M
============================================ ============ ============

The fifteenth pass (``p15``) ran the tree and the global route stage of
``3376814``, which has the bus chains and no gate cloning, on the thirteenth
pass's placement, by ORFS's own targets. The fourteenth (``p14``) repeated
the thirteenth from synthesis with only the cloning change; its placement
came out identical to the thirteenth's, and it was stopped in its tree stage
when the bus chains were ready.

======================================= =========== =========== ===========
figure at SS                            twelfth     thirteenth  fifteenth
======================================= =========== =========== ===========
after the tree, WNS, TNS                -35.1 ps,   -86.7 ps,   -79.5 ps,
                                        -0.7 ns     -19.9 ns    -11.1 ns
hold buffers after the tree             2,523       2,183       2,172
first route: overflow, demand           570, 7.27 M 743, 7.33 M 386, 6.66 M
first route: branches                   734-822     735-833     757-839
second route: overflow                  573         912         469
second route: branches                  769-836     793-863     775-820
before the setup repair, WNS, TNS       -294.9 ps,  -326.0 ps,  -309.9 ps,
                                        -117.2 ns   -92.0 ns    -63.4 ns
global route WNS, TNS                   -196.1 ps,  -169.8 ps,  -207.0 ps,
                                        -24.1 ns    -22.9 ns    -35.4 ns
global route hold (FF)                  -56.1 ps    -164.2 ps   -120.0 ps
row register to tile (DR-14)            -91.8 ps    -90.0 ps    +246.2 ps
SRAM to row register                    -82.7 ps    -83.1 ps    -131.6 ps
tile request to its queue (DR-15)       -87.2 ps    -36.3 ps    -13.0 ps
congestion markers after repair         285         274         122
======================================= =========== =========== ===========

The bus chains took the group bus off the list of failing paths and cut the
routed demand by 9%. The worst paths at global route are now the K/V
stream's port inputs (``kv_valid`` into the ingress's row count, -207.0 ps)
and collector lane 2's select copies into ``pack_q`` (-207.0 ps). The port
path crosses about 450 um of wire from the south edge through four
repeaters of 80 to 110 ps each, against a budget that counts from the mean
arrival (795.4 ps) while its registers are clocked at 682.7 ps with the early
derate. The collector path crosses two mux stages with about 100 ps of wire
each before and after them. The SRAM stage into the row registers now has
the smaller share of the cycle, so the sixteenth pass moves the registers
150 um toward the banks (``row_registers.tcl``, ``fe3fa55``). Hold at FF misses by
up to 120 ps between the crossbar's kind registers, whose branches the second
route moved apart; the tree's hold repair ran on the estimate and the
routed ECO has not run.

The sixteenth pass (``make top-groute TOP_VARIANT=p16``) ran the flow of
``fe3fa55`` from synthesis, with the registers 150 um nearer the banks:

======================================= =========== ===========
figure at SS                            fifteenth   sixteenth
======================================= =========== ===========
placement WNS, TNS                      -25.4 ps,   -8.5 ps,
                                        -34.8 ps    -15.7 ps
after the tree, WNS, TNS                -79.5 ps,   -100.1 ps,
                                        -11.1 ns    -9.7 ns
hold buffers after the tree             2,172       2,566
first route: overflow, demand           386, 6.66 M 415, 5.90 M
first route: branches                   757-839     773-808
second route: overflow                  469         493
second route: branches                  775-820     788-809
before the setup repair, WNS, TNS       -309.9 ps,  -201.7 ps,
                                        -63.4 ns    -30.3 ns
global route WNS, TNS                   -207.0 ps,  -189.3 ps,
                                        -35.4 ns    -14.2 ns
global route hold (FF)                  -120.0 ps   -141.0 ps
row register to tile (DR-14)            +246.2 ps   +140.3 ps
SRAM to row register                    -131.6 ps   +40.6 ps
tile request to its queue (DR-15)       -13.0 ps    +1.7 ps
congestion markers after repair         122         9
======================================= =========== ===========

All three boundary paths now meet timing at global route, and the routed
demand fell by another 11%. The second route's branches spread over 21.2 ps.
A scratch session on the sixteenth pass's database split the misses:

* 42 input port endpoints fail, all on the K/V stream (``kv_valid`` and
  ``kv_last`` into the ingress's row count and ``kv_ready``), worst
  -189.3 ps. The outputs meet timing (+65.2 ps).
* 262 register endpoints fail, worst -120.0 ps in collector lane 2 (select
  copy into ``pack_q``). Its launch clock reads 862.9 ps with the late
  derate and its capture clock 687.2 ps with the early one.
* Hold at FF misses by 141.0 ps in collector lane 3, between the same kinds
  of registers, and no routed ECO has run.

Not run
-------

No pass was routed in detail, so there is no routed figure, no sign-off run,
no IR drop on a routed pass with the grid of ``8a7bce4``, and no flat timing
for these passes.
