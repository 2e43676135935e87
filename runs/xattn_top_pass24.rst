Top, twenty-fourth pass: scan stitch at the tile pins
====================================================

The twenty-third pass's global route missed setup on three scan hops from
tiles into the top, by up to 173.0 ps, with every other endpoint within
0.5 ps (run record "Top, twenty-third pass"). The twenty-fourth pass
(``p24``) runs the flow of ``db0a7c5`` from synthesis with ``make
top-groute TOP_VARIANT=p24`` and then ``make top-gds TOP_VARIANT=p24``, on
12 threads after placement. The RTL is that of ``569b064``, as on the
twenty-second and twenty-third passes.

Causes and changes
------------------

Scan stitch (``flow/xattn_top/scan_stitch.tcl``). Timing-driven placement
buffers each scan port's net to its tile like any long wire, and the
stitch kept those repeaters: the first hop of each tile's second half ran
from the tile's ``scan_out`` through them toward the south strip, and then
to the first flop of the half. A first try of this pass, which only moved
the flop nearest each tile pin to the end and start of the halves, stopped
because a north tile's output reached its port through more than eight
repeaters. The stitch now removes the repeaters between each scan port and
its tile (2 to 8 a net, 155 in all), ends the first half at the share's
flop nearest the tile's ``scan_in[0]``, and starts the second half at the
flop nearest the tile's scan output. The hops from those flops to the tile
pins are 64 to 333 um after global placement (``FLW-0974``), where a
tile's path to or from its pin takes about 440 ps of the cycle. The other
hops that the two moved flops leave run between top flops, with a whole
cycle.

Clock branch repeaters (``flow/xattn_top/clock_tree.tcl``). The
twenty-second pass's worst IR drop lay at 16 ``BUFx16f`` branch repeaters
that branches leaving one node westward had placed at the same two points.
The branches of each node now shift their repeaters along their wire in
turn, over nine positions 4 um apart, within what keeps every segment
under the 120 um limit, and the first repeater moves 0 to 16 um off the
node. On the tree's database the most branch repeaters within one
10 x 10 um window fell from 26 (twenty-second pass, at the node at
x = 800 um) to 14.

Leaf clock nets. On the twenty-second pass every clock pin over the TT
slew limit (61 pins, 177.2 ps worst) sat on three leaf nets that the tree
builder had spread over 232, 154 and 106 um (collector lane 3's hold
registers and a north register tap), each driven by one ``BUFx16f``. The
subtree split, which bisected only nets driving three or more buffers,
now also splits a leaf net whose loads span more than 100 um: 28 nets and
146 buffers against 23 and 105, and 79 clock pins over 60 ps at SS after
the tree against 100.

After the tree and at global route
----------------------------------

=========================  ==================  ==================  ==================
figure                     twenty-second pass  twenty-third pass   twenty-fourth pass
=========================  ==================  ==================  ==================
tree: setup at SS          -17.4 ps            -417.5 ps           -17.8 ps
tree: TNS                  -17.4 ps            -1,376.8 ps         -17.8 ps
tree: hold                 +9.1 ps             +9.1 ps             +8.0 ps
global route: setup at SS  +2.9 ps             -173.0 ps           -4.0 ps
global route: TNS          0                   -435.4 ps           -4.0 ps
global route: hold at FF   -41.4 ps            -44.6 ps            -36.3 ps
overflow                   0                   0                   0
track use                  14.68%              14.70%              14.62%
branches on the route      878 to 949 ps       890 to 952 ps       889 to 937 ps
=========================  ==================  ==================  ==================

After the tree the one failing endpoint is the write gate's enable from
``u_kv_ingress.kv_write``, as on the twenty-second pass. At global route
the one failing endpoint is ``out_ready`` into ``u_heads.head_state[0]``
(-4.0 ps), and no scan hop is among the worst. The pass went on to the
detailed route, with setup within the 30 ps that the plan allows there.

Clock branches after the detailed route (twenty-second pass)
------------------------------------------------------------

The balance script was run in report mode on the twenty-second pass's
routed database with its extraction at SS (a scratch session; the
database was only read), to compare each branch's median leaf arrival
with the same branch's at global route:

=============  ========  ==================  ======================  ===========
branches       count     median shift        range                   median pads
=============  ========  ==================  ======================  ===========
tiles          16        -27.6 ps            -46.2 to -8.4 ps        8
select taps    16        -25.3 ps            -37.2 to -2.9 ps        22
SRAMs          12        -19.6 ps            -30.0 to -3.6 ps        20
other gates    15        -8.6 ps             -56.1 to +3.7 ps        12
register taps  8         -6.4 ps             -19.3 to +9.8 ps        13
config gates   16        +10.0 ps            -2.2 to +19.0 ps        14
=============  ========  ==================  ======================  ===========

The branch medians spread from 837.9 to 950.1 ps after the detailed
route against 878.3 to 948.6 ps at global route. The shift does not follow
the pads (tiles have the fewest, select taps the most), but the wire: the
long branches to the tiles and the SRAMs come out earlier on the
extraction than on the global route's estimate, and the short, gated
branches in the crowded centre (the sixteen configuration gates) later.
A likely cause is that the estimate does not count the clock's
non-default rule (double width) in the wire's resistance; this has not
been checked. The routed ECO balances the branches once more on the
extraction, before its own route.

Detailed route and final report
-------------------------------

``make top-gds TOP_VARIANT=p24`` on 12 threads: the detailed route took
1 h 23 min and 32.1 GB, with 42,534, 10,506, 9,005, 626 and 91 markers
after its five iterations (twenty-second pass 72). The 91 are 37 metal
spacing, 34 end-of-line keep-out, 16 shorts, 3 end-of-line spacing and
1 cut spacing markers. The final stage (extraction, report, IR) took
29 min and 14.1 GB.

The flow's final report on its own extraction reads setup -54.2 ps at SS
(TNS -1,109.5 ps) and hold -44.8 ps at FF. Setup lost 50 ps between the
global route and the extraction, as on the twenty-second pass (+2.9 ps to
-28.5 ps).

Sign-off without the ECO
------------------------

``signoff run signoff/xattn_top.toml -D top_run=p24 -D top_eco=p24``
with ``--only slack,clocks,electrical,ir`` (``-j 8``) and, in a run of its
own, ``--only lvs,routing``, each with its own ``--out``. A first
``lvs,routing,drc`` run was killed by the kernel for memory beside the
flat timing run, and ``drc`` was not run again on this pass for time.

.. code-block:: text

   OPEN  slack        32 of 39 items passed, 1434 s
     fail setup/func/SS: -0.054198 ns (at least 0), tile_rst_n_q[0]$_DFF_P_/QN to
       g_tile[0].u_tile/rst_n; 65 of 31575 endpoints miss, by 0.9547 ns in all
     fail hold/func/SS: -0.054624 ns (at least 0), scan_in[5] to
       u_registers.g_config[6].config_q[16]$_DFF_P_/SI; 26 of 31589 endpoints miss
     fail hold/func/TT: -0.048374 ns, 116 endpoints; hold/func/FF: -0.049428 ns, 343 endpoints
   OPEN  electrical   7 of 13 items passed, 1433 s
     fail slew/func/SS: 781 pins over; worst place78371/A 0.5433 ns (at most 0.32)
     fail slew/func/TT: 436 pins over; fail slew/func/FF: 318 pins over
   OPEN  clocks       14 of 16 items passed, 3842 s
     fail slew/func/TT: 85.408 ps (at most 60), u_row_path.insert_first[312]$_SDFF_PP0_/CLK;
       20 of 10210 pins over
   OPEN  ir           0 of 2 items passed, 5630 s
     fail drop/VSS: 3.3746 % (at most 2.5), 23.6 mV at clock_branch_63_0 (794.34, 143.64)
     fail drop/VDD: 2.7739 % (at most 2.5), 19.4 mV at clock_branch_71_0 (796.338, 143.37)
   OPEN  lvs          6 of 7 items passed, 1328 s
     fail shorts: 14 shorts: VDD to _23837_ to _46737_, _24036_ to net82133, ...

The ``routing`` check of the second run, which reads the routed layout
back strip by strip, had written 46 strip reports after about 65 minutes
and was stopped unfinished to land this record, so it has no result.

Clocks. The port skew, which missed its window by 1.2 ps on the
twenty-second pass, passes at every corner, and the clock pins over the TT
slew limit fell from 61 (177.2 ps) to 20 (85.4 ps), after the split of
the wide leaf nets.

IR drop. Both rails got worse: 3.37% on VSS and 2.77% on VDD, against
2.52% and 2.57% on the twenty-second pass. The old worst spot, 80 um west
of the node at x = 800 um, is gone, but the node itself is now the worst:
the first repeaters of the branches that leave it, which the stagger
moves 0 to 16 um along their wire, all go west along one line, so the
placer put 23 of them, with two other ``BUFx16f``, into five adjacent
rows within 22 x 1.4 um (x = 783.8 to 805.8 um, y = 143.1 to 144.2 um).
Why this strip draws more than the twenty-second pass's cluster at the
same node (26 branch repeaters within a 10 um square, not its worst spot)
is not settled; two leaf buffers of the collector's output clock and two
slew repair buffers now sit beside it too. Staggering along the wire alone
is therefore not a fix: the next pass is to spread a node's first
repeaters across rows, or to let the branches that leave a node in one
direction share their first stages in a small tree.

Setup. No scan hop is among the failing endpoints. The worst path is the
reset of tile 0, whose register ``tile_rst_n_q[0]`` was placed at the
north-east register tap and reaches the south-west tile through nine
buffers (837 ps); the other four named paths are the arbiter's
``took_row`` copy into the popped-plan copies of queues 8 and 9
(-40.0 ps), as on the global route's list. Hold. The worst endpoints at
SS and FF are the first flops of chains 5 and 4 behind their ``scan_in``
ports (-54.6 and -46.1 ps at SS), which the stitch now joins directly
instead of through the repeaters toward the tile, then query input
registers behind ``qry_data`` (-40.6 ps); 343 endpoints miss at FF
against 555 on the twenty-second pass. Both are left
to the routed ECO, which has not run on this pass.

Own checks
----------

* ``make flat-timing-ss`` (this pass's netlist and extraction): setup
  -40.0 ps on 64 endpoints, hold -65.9 ps on 37, clock skew over both
  levels 169.4 ps for setup and -289.6 ps for hold against 100 ps (tile
  flops 855.8 to 922.4 ps, top flops 818.6 to 1,018.1 ps), DR-14
  +218.3 ps, DR-15 +90.5 ps, 776 s and 15.4 GB.
* ``make flat-timing-ff``: setup +179.2 ps, hold -60.7 ps on 362
  endpoints, clock skew 140.0 ps for setup and -202.0 ps for hold (tile
  flops 594.3 to 652.4 ps, top flops 573.5 to 717.0 ps), 800 s and
  15.9 GB.
* ``make top-scan-shift``: PASS, 17 chains, 6,338 cycles: the new stitch
  joins every chain.
* ``make check-targets``: PASS, utilization 51.5%, channels 11.88 um, SLVT
  10.1%.

drc on the twenty-second pass's GDS
-----------------------------------

``signoff run ... -D top_run=p22 -D top_eco=p22 --only drc`` (``-j 8``,
5,819 s, 12 GB of window files), the first ``drc`` run on the grid of
``b7dc8fe``:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 5819 s
     fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm' at (719.12, 226.78)
     note: the deck ran on 1101 of the die's 5504 windows; --seed draws others
     note: 812211 markers lie in 21 rules that stock blocks break too, and are not judged

The two markers lie where the router's own report on that pass has an M6
marker (``5_route_drc.rpt``, bbox 719.119 226.773 to 719.125 226.784).
No V6 spacing marker (14,381 on the second pass) and no M5.W.3 marker
(160 on the eighteenth) remains in the windows drawn, so the grid's
classes are gone; what is left belongs to the router's markers.

Not run
-------

* The routed ECO on this pass (about 2.5 h and 44 GB, alone), and so the
  whole sign-off run with ``--record``.
* ``drc`` on this pass's GDS.
