Top, twenty-fifth and twenty-sixth passes: reset copies, clock lines, repair on the route
=========================================================================================

The twenty-fourth pass (run record "Top, twenty-fourth pass") missed setup
by 54.2 ps on a tile reset path and read its worst IR drop at the first
repeaters of the clock branches that leave one node, and its global route
read -4.0 ps against -54.2 ps after the detailed route. This record reads
those three causes on the twenty-fourth pass's databases, gives the fixes,
and runs them as the twenty-fifth pass (``p25``, from synthesis). A fourth
cause, a register clocked through a far tap, was found while that pass ran;
its fix runs as the twenty-sixth pass (``p26``), from the twenty-fifth
pass's placement to the global route.

Causes on the twenty-fourth pass
--------------------------------

Tile resets. The RTL registers one copy of the core reset for the row path
and one for each tile, so that each copy can sit near its loads. Synthesis
merged the seventeen identical registers into one, ``tile_rst_n_q[0]``,
which drove every tile's ``rst_n`` and the row path. Placement put it at the
north-east register tap, and its path to tile 0 ran through nine buffers.
The RTL now holds each copy in a ``top_replica`` instance (``u_path_reset``
and ``g_tile[h].u_tile_reset``), as the arbiter's and collector's copies
already were, so synthesis keeps all seventeen.

Clock branch lines. The stagger of ``db0a7c5`` moved the branches'
repeaters along their wires only, so the first repeaters of the 23 branches
that leave the node at x = 800 um westward stood in five rows. The branches
of a node now run their horizontal wires on lines 2.16 um (eight rows)
apart, five branches to a line, alternately above and below the node
(``flow/xattn_top/clock_tree.tcl``). Counted on the tree's database, the
strong clock repeaters (``BUFx16f`` and ``BUFx12f`` of the distribution)
within one window are:

==========================  ===================  ===================
window                      twenty-fourth pass   twenty-fifth pass
==========================  ===================  ===================
22 x 2 um                   20                   7
10 x 10 um                  13                   17
20 x 20 um                  20                   19
==========================  ===================  ===================

The densest 10 um square now holds more repeaters, spread over about 37
rows instead of five, so each row's rails carry about one of them.

Global route against the extraction. The stage's setup repair left -4.0 ps
on one endpoint, and the detailed route's extraction read -54.2 ps. In a
scratch session on the twenty-fourth pass's global route database
(``5_1_grt.odb``), a full global route with the flow's settings read:

::

  PROBE before: slew 690 cap 0 hold_ends 698 setup_ends 83
  worst slack max -57.2
  worst slack min -53.8

with the written SDC and the same figures with the project SDC, so the
port budgets play no part. The stage had routed the repaired nets
incrementally, into the room that the first route left, and its estimate
was optimistic. The failing endpoints of the full route are the SRAM write
data of bank 3 (-57.2 ps), the arbiter's tile valid registers (-34.9 ps)
and the popped-plan copies of queues 9 and 15 (-30.4 ps), the classes that
sign-off found after the detailed route. Slew is repaired only on the
placement estimate before the route, and 690 pins were over the limit on
the route (sign-off counted 781 after the detailed route). In the same
session ``repair_design`` on the route took them to 2 in 1,330 s, and the
full route's setup then read -34.9 ps. A hold repair on the route found
1,279 endpoints under the 10 ps margin and placed about 4 buffers a
minute, so it was stopped.

The global route stage (``flow/xattn_top/groute_repair.tcl``) now repairs
slew on the route before its setup repair, and after the setup repair
routes the whole design again and repairs setup once more on that route.

Clock wire estimate. The twenty-second pass's branches to tiles and SRAMs
came out 20 to 28 ps earlier after the detailed route than at global route.
The suspicion was that the estimate ignores the distribution's double-width
rule. The estimate of the full route above was written as SPEF
(``estimate_parasitics -global_routing -spef_file``) and compared net by net
with the extraction of the routed database:

==========================  ======  ============  ============
nets                        count   R, extracted  C, extracted
                                    over estimate over estimate
==========================  ======  ============  ============
distribution (clock_*)      164     0.94          0.95
subtree (clknet_*)          477     0.83          0.88
signal (net*)               18,478  0.83          0.99
==========================  ======  ============  ============

The distribution's wires keep their resistance within 6% of the estimate,
so the double width is counted. The earlier arrival on the long branches
follows from about 11% less RC on the distribution and 27% less on the
subtree nets, against their estimates. The spread of capacitance between
nets is wide (0.62 to 1.30 of the estimate between the tenth and ninetieth
percentiles on the distribution's nets over 5 fF), which explains why the
shift differs from branch to branch. No change follows yet.

Far register taps. On the twenty-fourth pass's extraction the leaf
arrivals under each register tap spread from 4 ps (south and north tap 2)
to 74 ps (south tap 6). The outliers are single registers far from their
tap:

::

  clock_tap_south_6 at 1002.402 143.1, 257 leaves
    982.8 u_row_path.u_crossbar.row_valid\[3\]$_SDFF_PN0_  (833.7, 143.6) driver wire88284 (908.2, 143.9) fanout 2
    920.3 u_collector.g_lane\[1\].pack_q\[128\]$_DFFE_PP_  (1014.1, 143.4) driver clkbuf_leaf_8_clock_tap_south_6_net

``row_valid[3]``, alone in its tile column, had joined the nearest cluster
of 32 or more registers, 170 um east, and was clocked 70 ps after the rest
of that tap, the latest top register of the flat timing run (982.8 ps,
against tile 3's flops in the flat setup skew of 202.4 ps). In the
twenty-fifth pass's placement the new reset copies sit near their tiles,
alone in their columns too, and joined taps up to 300 um away in the same
way. The tree script (``flow/xattn_top/cts_pre.tcl``) now lets a small
cluster join another only within 60 um, and gives it a tap of its own
otherwise; the twenty-sixth pass has 16 taps where the twenty-fifth has 8.

Leaf arrivals after the tree, by the placement estimate (late clock at SS,
every top register under each tap or gate; a scratch session on each
pass's ``4_cts.odb``):

==========================  ===================  ===================
figure                      twenty-fifth pass    twenty-sixth pass
==========================  ===================  ===================
register taps               8                    16
widest tap spread           241.5 ps (north 6)   30.8 ps (south 4)
latest top register         1,097.5 ps           878.4 ps
all top registers           781.5 to 1,097.5 ps  781.5 to 878.4 ps
==========================  ===================  ===================

On the twenty-fifth pass the reset copies of the west and east tiles
joined the taps of the collector's pack registers, 300 um and more away,
and came out up to 240 ps after their taps. The earliest leaf on both passes
is under the K/V data gate (781.5 ps), whose 256 registers spread 96.9 ps.

Runs
----

The twenty-fifth pass ran ``make top-groute TOP_VARIANT=p25`` from
synthesis at ``51c86db``, with the global route stage's script as committed
in ``6ba0474`` (edited before that stage began). The twenty-sixth pass
copied the twenty-fifth pass's placed database (``3_place.odb`` and its
SDC) and ran the tree and both global route sessions through ORFS's own
targets and ``run`` with the scripts of ``6ba0474``, the same calls that
the make recipes use, so it has no make stamps. Both ran on 12 threads
after placement.

=============================  ==================  ==================  ==================
figure                         twenty-fourth pass  twenty-fifth pass   twenty-sixth pass
=============================  ==================  ==================  ==================
tree: setup at SS              -17.8 ps            -10.9 ps            -8.8 ps
tree: TNS                      -17.8 ps            -14.6 ps            -23.4 ps
tree: hold                     +8.0 ps             +8.5 ps             +8.5 ps
clock pins over 60 ps (SS)     79                  89                  74
branches, pads                 83, 1,233           83, 1,300           91, 1,496
route: setup before repair     -81.8 ps            -184.4 ps           -287.1 ps
slew repair on the route       (none)              510 pins,           532 pins,
                                                   713 buffers         769 buffers
first setup repair             237 endpoints       299 endpoints       247 endpoints
full route after it            (not run)           -52.7 ps,           -25.8 ps,
                                                   TNS -2.19 ns        TNS -85.1 ps
second setup repair            (none)              121 endpoints       10 endpoints
global route: setup at SS      -4.0 ps             +0.1 ps             +0.5 ps
global route: hold at FF       -36.3 ps            -57.9 ps            -27.0 ps
overflow, track use            0, 14.62%           0, 14.51%           0, 14.51%
branches on the route          889 to 937 ps       917 to 957 ps       917 to 997 ps
=============================  ==================  ==================  ==================

The worst path before the repair is on both new passes the write strobe
into bank 0's exponent macro address, whose clock arrives about 110 ps
before the strobe register's. The second repair on the full route is
what the twenty-fourth pass lacked: its full route read -57.2 ps where
the stage reported -4.0 ps. The global route stage takes 85 to 105
minutes with the two new steps, against 27, most of it in the slew repair
on the route.

The twenty-sixth pass's hold at FF is half the twenty-fifth pass's, with
no register left far from its tap. Its branch arrivals, on the second
session's fresh route, spread over 80 ps: the branches with many pads
(the single-register taps and the select taps, 22 to 24 pads) and two tile
branches came out 70 to 85 ps later than on the first session's route, on
which the balance had been made. On the twenty-fifth pass the same
comparison gives -45 to +27 ps. A scratch session routed the tree's
database and the first session's database afresh and traced tile 4's clock
path on each:

::

  stage                    tree database   first session's database
  clock_south_east_0/Y     65.4 ps         89.7 ps
  clock_south_east_1/Y     67.6 ps         94.7 ps
  tile 4 clock pin         1308.0 ps       1375.7 ps (one pad more)

Two 120 um segments of the H-tree's south-east arm, which every branch of
its two nodes shares, read 24 and 27 ps slower on the second route. The
route stage clears the distribution's double-width rule before routing and
allows clock nets on M5 to M7 (``groute_pre.tcl``), so each global route
chooses the trunk's layers and detours anew, and the balance made on one
route does not hold on the next. Routing the distribution on fixed layers
ahead of the rest, or balancing again on the final route, is the next
change; neither has run.

The twenty-fifth pass's detailed route was stopped in its first router
iteration (80% done, 27,344 markers) so that the twenty-sixth pass, which
carries every fix of the twenty-fifth and the far taps' as well, could be
routed in this session.

Detailed route of the twenty-sixth pass
---------------------------------------

``do-5_2_route`` with ``DETAILED_ROUTE_END_ITERATION=4`` on 12 threads took
1 h 56 min (32.4 GB), beside a CI run and scratch sessions for part of it,
and left 43,088, 10,583, 8,560, 650 and 159 markers after its five
iterations (twenty-fourth pass 91):

::

  Viol/Layer          M2     M3     M5     M6
  EOL                  4      1      0      6
  Metal Spacing        1     10     41     41
  Short                9      1      2      8
  eolKeepOut          24      3      2      6

Metal spacing on M5 and M6 rose from 37 to 82 markers. 56 of them lie
within x = 540 to 560 um, y = 180 to 240 um, at bank 1's V macro pin edge,
between the supply straps and the macro's read data nets or the nets of
new repair buffers (``net82041``, ``net82002``), where the eighteenth
pass's markers lay too. Whether the slew repair on the route put its
buffers into that pin-access strip has not been checked.

Own checks on the twenty-sixth pass's routed database
-----------------------------------------------------

Run at ``6ba0474`` on ``6_final.*`` of the flow's final stage, without the
routed ECO:

* ``make flat-timing-ss``: setup -9.7 ps on 41 endpoints (twenty-fourth
  pass -40.0 ps on 64), hold -93.4 ps on 38 (-65.9 ps on 37), clock skew
  over both levels 162.2 ps for setup and -251.9 ps for hold against
  100 ps (169.4 and -289.6 ps), tile flops 836.9 to 950.7 ps, top flops
  767.5 to 1,010.8 ps, DR-14 +201.0 ps, DR-15 +110.4 ps, 869 s and
  15.4 GB.
* ``make top-scan-shift``: PASS, 17 chains, 6,339 cycles (one more than
  before, from the reset copies).
* ``make check-targets``: PASS, utilization 51.5%, channels 11.88 um,
  SLVT 10.1%.
* The stock IR analysis of the flow's final stage, with its own power
  (0.21 W, not the sustained workload that sign-off's ``ir`` uses), reads
  6.05% on VDD against 6.48% on the twenty-fourth pass and 6.13% on the
  twenty-second. It ranked those two passes as sign-off's ``ir`` did
  (2.77% against 2.57% on VDD), so the clock lines are likely to have
  helped, but this is not a sign-off figure.

Not run
-------

* Sign-off (``slack``, ``clocks``, ``electrical``, ``ir``, ``lvs``,
  ``routing``, ``drc``) on the twenty-sixth pass, flat timing at FF, the
  flow's own final timing report (still running at this record), and the
  routed ECO.
* The twenty-fifth pass's detailed route (stopped).
