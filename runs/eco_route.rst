Routed ECO trials
=================

The routed ECO stage repairs hold, slew and capacitance on a routed database
and routes it again (``flow/common/eco_route.tcl``,
``make top-eco`` and ``make tile-eco`` in ``mk/eco.mk``). It reads the routed
database, the flow's own extraction (``6_final.spef``, once for each corner
with ``read_spef -corner``) and the project SDC with the tree built, so its
figures before repair are sign-off's. Its output is a flow variant of its own
(``<variant>_eco``), whose ``6_eco.odb`` goes through the stock final stage
for extraction and the timing report, and through ``do-gds`` for the GDS.
The routed database is only read.

The steps follow the ECO notes of ``signoff help closing``, except that every
net is routed again:

- ``remove_fillers``
- at the top, the clock balance of the global route stage
  (``groute_balance.tcl``) once more on the routed extraction: pads
  (``clock_pad_eco_*``) are added to early branches and taken from late
  ones, toward the median branch arrival
- the route guides of every signal net kept, and ``odb::dbWire_destroy``
  on every signal net, so that ``repair_timing`` does not take the design
  for routed and look for its changed nets in a global route that the
  session does not hold
- ``est::set_parasitics_src placement``: the extraction stays on every net,
  and each net that a repair step creates or changes gets a placement
  estimate (Steiner tree, wire RC of ``setRC.tcl``); the nets that the
  balance changed are estimated by ``est::estimate_parasitic_net``
- after the balance and after each repair step, a check that stops the run
  when no parasitics source is set (FLW-0969, the case that logs EST-0027)
  or when a driver that the extraction annotates has no parasitics
  (FLW-0970), read from ``report_parasitic_annotation -report_unannotated``
- ``repair_design`` with the flow's 20% slew and capacitance margins, with
  ``test_mode`` released from its case analysis at the top, as at global
  route
- ``repair_timing -setup``, so that the hold repair after it keeps what it
  gained (added for the eighteenth pass, see "Top, eighteenth pass: routed
  ECO and sign-off")
- ``repair_timing -hold`` with the flow's hold margin (10 ps at the top,
  15 ps in the tile), then an ``HB1xp67`` delay cell by ``insert_buffer``
  in front of each endpoint that is still negative (RSZ-0064)
- ``detailed_placement`` with every unchanged cell ``LOCKED``, and
  ``PLACED`` again after it; every touched net is estimated again where
  its cells now stand, and checked as above, before the report
- the global route stage's routing layers (``groute_pre.tcl`` at the top),
  ``pin_access`` and one ``global_route`` of every net with the flow's
  settings, after which every untouched net gets back its kept guides
- ``detailed_route`` (at the top with ten passes after the first), again
  after destroying the wire of any net named in a DRT-1231 error
- filler cells, ``global_connect`` and ``6_eco.odb`` with its SDC

The trials below ran an earlier version, which destroyed only the wires of
the nets that the repair touched and routed them by ``global_route
-start_incremental`` and ``-end_incremental``. The detailed router takes up
every net with a guide again in any case, and on the top that version
stalled at 14,747 markers (run record "Top, eighteenth pass: routed ECO and
sign-off"), so every net is now routed again from one global route.

The trials below, and every routed ECO up to the twenty-seventh pass, ran
before the script gave new and changed nets parasitics: such a net had none
until the final stage extracted it (EST-0027, wire load models), so their
figures after repair are optimistic by the wire of the new nets. Both trials ran with nice, an OOM score of 1000 and
4 threads.

Tile
----

The routed tile of the base variant
(``build/flow/results/asap7/xattn_tile/base/6_final.odb``, whose views and
GDS the top's second pass reads) passes sign-off, with 9.3 ps of hold at FF,
so it has little to repair. It ran twice with ``make tile-eco
TILE_ECO_CORES=4``, with the work area, input and input stamp pointed at the
base variant, once with a hold margin of 25 ps (``TILE_ECO_HOLD_MARGIN=25``)
to give the ECO real work, and once with the flow's 15 ps.

=========================  ================  ================
figure                     margin 25 ps      margin 15 ps
=========================  ================  ================
endpoints under margin     5,007             316
hold buffers               4,450             300
slew buffers               2                 2
cells placed again         4,544             336
nets with new wires        8,802             643
markers after each pass    5,178, 639, 593,  473, 180, then
                           23, 0             DRT-1231
detailed route             53 min, 19.9 GB   see below
=========================  ================  ================

With the 25 ps margin the router ended with 0 markers after five passes. Its
first pass cost as much as on the fresh route (64 min of CPU against 69),
because it visits the whole die, and the later passes were shorter. The
script was changed while this run was going, and OpenROAD, which reads its
script as it goes, failed on the line that writes the database, so the run
wrote nothing.

With the 15 ps margin the router stopped in its third pass on DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin u_value_delay.g_stage\[4\].codes\[241\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0975] ECO: no access point on u_value_delay.g_stage\[4\].codes\[241\]$_DFF_P_/SE, routing net6605 again.
   [INFO GRT-0009] rerouting 102 nets.

The retry destroyed that net's wire, and the router started again from pin
access and its first pass, 42 min into the route. That second route was
stopped before it ended, so the 15 ps run has no database, final report or
marker count.

The script's own figures, with the new nets still unrouted:

=============  ==========  ==========  ==========  ==========
run            SS setup    SS hold     FF setup    FF hold
=============  ==========  ==========  ==========  ==========
before         +13.7 ps    +27.6 ps    +190.8 ps   +9.3 ps
margin 25 ps   +14.8 ps    +41.9 ps    +182.1 ps   +25.0 ps
margin 15 ps   +13.6 ps    +28.4 ps    +181.1 ps   +15.0 ps
=============  ==========  ==========  ==========  ==========

Neither run had a hold endpoint, slew or capacitance violation before or
after the repair (the 25 ps run counted slew and capacitance with an earlier
version of the report, whose counts were wrong, so only the 15 ps run's
zeros stand).

Top
---

The top ran on the second pass's routed database
(``build/flow/results/asap7/xattn_top/base/6_final.odb``, flow of
``48a5f01``, 263 router markers) with ``make top-eco TOP_ECO_CORES=4
ECO_SKIP_ROUTE=1``, which stops after the repair and writes nothing. It
reads the checkout's SDC, which since the third pass puts the 320 ps slew
limit on every pin, tile inputs included, so 1,873 pins miss it at SS
where sign-off of the second pass counted 71.

=====================  ===========  ===========  ===========  ===========
figure                 SS before    SS repair    FF before    FF repair
=====================  ===========  ===========  ===========  ===========
setup WNS              -259.5 ps    -229.8 ps    +113.6 ps    +138.5 ps
hold WNS               -81.9 ps     +10.5 ps     -73.9 ps     +10.0 ps
hold endpoints         3,174        0            3,174        0
slew violations        1,873        13           1,576        6
capacitance            0            0            0            0
=====================  ===========  ===========  ===========  ===========

The figures before repair match sign-off of the second pass (setup -259.5 ps
at SS, hold -73.9 ps at FF over 3,172 endpoints). The endpoint count covers
both corners. ``repair_design`` inserted 2,714 buffers in 2,240 nets and
resized 8 cells in 43 s. ``repair_timing -hold`` found 4,473 endpoints under
the margin and inserted 10,697 hold buffers in 244 s, and left no endpoint
for the delay cells. Detailed placement moved exactly the 13,419 new and
resized cells, by 0.3 um on average and 106.3 um at most. The run took
8 min 56 s and 7.5 GB.

The hold repair started from -113.0 ps, after the slew repair's buffers,
against -81.9 ps before them, and we have not looked into the difference. It
took about 2.4 buffers an endpoint,
because the flow's dont-use list bars the HB delay cells (``*xp*``). Freeing
them for the ECO should cut the count, which we have not tried.

Kept wires without guides
-------------------------

The top's second ECO run (run record "Top, eighteenth pass: routed ECO and
sign-off") routed every net again, and the new route moved the clock and
undid the repair's hold margin. A probe on the routed tile asked whether
the router leaves a net alone when the net keeps its wire but has no guide.
Every 1,000th signal net (65 nets) lost its wire and kept its guides, and
the other 64,920 kept their wires and lost their guides. Then
``detailed_route -droute_end_iter 3`` ran on 8 threads:

- Track assignment took only the 65 nets' guides (257 vertical and 189
  horizontal wires), but each pass still visited the whole die: 18 min
  and 17 GB.
- The router ended with 147 markers, all metal spacing between clock nets
  of the bank gates and the supply rails, on nets without guides, which it
  did not clear (258, 148, 147, 147 after each pass). The routed tile had
  none.
- Every kept net's wire differed afterwards by its length and shape count,
  so whether the router rewrote the same geometry or moved it is not
  known from this probe.

Keeping wires by taking away their guides is therefore not a way to hold
the clock in place, as it stands.

What did not run
----------------

- The top's detailed route, extraction, final report and GDS on the
  second pass. In the tile the router's first pass after the ECO cost as
  much as on a fresh route, and on the top that pass took 4 h 51 min of CPU
  and 30 GB on the second pass, which did not fit in the time we had. They
  ran on the eighteenth pass (see its run record).
- ``make tile-eco-gds``, which runs the flow's ``do-gds`` in the ECO
  variant. At the top it ran on the eighteenth pass.
- The estimate from the incremental global route that stands in when no SPEF
  is given.
- The DRT-1231 retry with the real router. In a scratch session on the
  routed tile, with the router replaced by a stand-in that fails once with
  DRT-1231, the retry found the pin in the router's messages, destroyed the
  net's wire and called the router again.
- Delay cells for leftover hold endpoints inside a run, since neither run
  left one. ``insert_buffer`` with ``HB1xp67`` in front of the tile's worst
  hold endpoint was tried in a scratch session, and took it from 9.3 ps to
  over 10 ps.
- A whole ``signoff run`` on an ECO database. Part of one ran on the
  top's (run record "Top, eighteenth pass: routed ECO and sign-off").
