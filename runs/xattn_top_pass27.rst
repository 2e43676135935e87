Top, twenty-seventh pass: both levels laid out again from the mended RTL
=========================================================================

Two faults of the RTL were mended after the twenty-sixth pass: a negative
score below the range saturated to +32,767 in the tile (``1b061c1``, run
record "Tile, rebuilt with the score saturation mend"), and the pclk half's
view of the core reset was forced to "running" by presetn, which after
overlapping resets could hang the APB bus or answer an executed access with
``apb_pslverr`` (``71ff9ae``). Both change the layout, so both levels are
built again from synthesis: the tile by ``make tile-abstract tile-gds`` at
``1b061c1`` (whole sign-off SIGNOFF PASS), the top by ``make top-gds`` and
then ``make top-eco-gds`` with the flow of ``44a3915`` (``TOP_VARIANT`` base,
12 threads after placement). The flow is that of the twenty-sixth pass
with the global route stage's last balance on the final route
(``97669e5``), which runs here for the first time, and the routed ECO of
``4fa5d66`` and ``97669e5``.

Stages
------

=====================  ==========================================================
stage                  reading
=====================  ==========================================================
synthesis              53,822 cells in the top module (16 tiles, 12 SRAMs)
floorplan              die 1,270.566 x 424.710 um, channels 11.61 um
placement              WNS -6.3 ps, TNS -17.0 ps at SS (ideal clocks, placed
                       tile views); 172 long scan hops fed through a buffer
floorplan check        ``make top-check-floorplan`` on ``3_place.odb``:
                       utilization 50.8%, every floorplan and scan item passes
                       but the aspect ratio (2.99:1 against 3.5:1 within 0.2)
clock tree             setup +0.1 ps, hold +9.8 ps at SS after repair (3,709
                       hold buffers); 91 branches, balance target 811.0 ps
                       after three rounds (1,251 pads); 88 of 12,550 clock
                       pins over 60 ps at SS, worst 204.4 ps at the write
                       gate's first buffer
=====================  ==========================================================

The global route stage's first session routed with 0 overflow (14.64% of
the tracks), read -112.9 ps before repair, and balanced the branches on
that route from 858.7 to 961.7 ps to a target of 901.3 ps (60 pads
removed, 70 added). The second session's route read -93.1 ps before its
repair, with the branches from 872.1 to 913.4 ps (target 903.9 ps, no pad
moved). The stage then read, at SS on its own estimate:

::

  worst slack max -93.1    (route before repair, TNS -4.81 ns)
  worst slack max -29.1    (after slew and setup repair, incremental route)
  worst slack max -41.9    (full route after the first repair, TNS -0.67 ns)
  worst slack max 5.0      (after the second repair and the last balance)
  worst slack min -42.3
  top_groute: congestion markers 0

The full route used 14.60% of the tracks with 0 overflow. The last balance,
new in this flow, read the branches on the final route from 869.3 to
916.2 ps (target 906.9 ps) and added 66 pads (one removed), so the tree
leaves the stage balanced on the route that the detailed router follows,
where the twenty-sixth pass left it balanced on the first route (branches
917 to 997 ps on its second). Hold is left to the routed ECO, as before.

Detailed route and final stage
------------------------------

``make top-gds`` went on from the global route stage's database (the
first detailed route of this pass was stopped by the session's end in its
pin access and left nothing). On 12 threads the router left these markers
after iterations 0 to 4, at up to 31.5 GB:

==========  =======  ==========
iteration   markers  time
==========  =======  ==========
0           43,990   53 min
1           11,116   1 h 12 min
2           9,485    26 min
3           713      14 min
4           128      4 min
==========  =======  ==========

The route took 2 h 54 min (10,438 s), against 1 h 56 min and 159 markers
on the twenty-sixth pass. Of the 128 markers, 66 are metal spacing, 35
end-of-line keep-out, 18 shorts, 6 end-of-line spacing and 3 cut
spacing; all lie within x = 541 to 778 um and y = 141 to 254 um, the
spine's centre among the SRAMs. The final stage (extraction, 92,410 nets)
then read, with each corner reading the SPEF on its own
(``6_final_timing.rpt``):

::

  worst slack max -14.1
  tns max -25.7
  worst slack min -68.0

The worst setup path runs from ``u_heads.ins_valid`` (clocked at 905.3 ps)
to the arbiter's ``plan_offer[74]`` (757.1 ps), so 148 ps of the clock's
arrival spread works against it. The worst hold paths come from
``scan_in[14]``, ``scan_in[12]`` and ``scan_in[13]`` into their chains'
first flops (-68.0 to -59.5 ps) and from ``kv_valid`` into the K/V
ingress registers (-57.7 ps), at FF. 309 pins exceed the 0.32 ns slew
limit. The worst four (516 to 517 ps) are AO222 inputs of the crossbar on
one net, bank 3's ``exponent_word[17]`` read data, which a ``BUFx3`` of the
placement's repair (``place81232``) drives to four pins.

Routed ECO, repair part
-----------------------

``make top-eco-gds`` (12 threads, hold margin 10 ps) balanced the branches
on the extraction, where they read 818.9 to 917.9 ps (target 876.7 ps, 47
pads removed, 32 added), and repaired on that extraction:

::

  stage    corner  setup_ps   hold_ps hold_ends slew_pins  cap_pins
  before   slow       -14.1     -37.1       362       306         0
  before   fast       174.6     -40.2       362       159         0
  setup    slow         4.5     -50.5       354        19         0
  setup    fast       193.1     -53.2       354        15         0
  repair   slow         4.5      13.3         0        19         0
  repair   fast       195.5       2.0         0        15         0

  [INFO FLW-0972] ECO: 2 delay cells in front of leftover hold endpoints.
  [INFO FLW-0974] ECO: 3515 nets touched by the repair.
  [INFO FLW-0978] ECO: 90661 untouched nets keep their 1065317 route guides.

On its estimate the repair meets setup and hold at both corners, with hold
at FF 8 ps inside the 10 ps margin, and leaves 19 pins over the slew limit
at SS. The extraction again reads the branches earlier than the global
route stage's last balance did (818.9 against 869.3 ps at the earliest).

Routed ECO, route and final stage
---------------------------------

The ECO's router left 45,476, 11,312, 9,691, 922, 177, 115, 97 and 97
markers after iterations 0 to 7 (3 h 05 min, 42.1 GB at most), and the
final stage extracted ``6_eco.odb`` and wrote ``6_final.*`` and the GDS
(``eco.done`` and ``gds.done``). Its report (``6_final_timing.rpt``):

::

  worst slack max -136.2
  tns max -3608.0
  worst slack min -9.7

The repair's estimate (+4.5 ps) did not hold. Each of its three repair
steps logged ``EST-0027 no estimated parasitics. Using wire load models``:
the ECO reads the routed extraction, and a net that the repair creates or
changes has no parasitics in it, so the 345 slew buffers, 54 hold buffers
and 2 delay cells were timed as if their wires had no resistance or
capacitance. The worst path shows it: ``qry_data[56]`` enters at the
south edge (474.1, 0) and its input buffer now drives a 108 um wire to the
first of seven hold buffers and one slew buffer that the repair put in the
path (125 ps for that stage, 1,954 ps arrival against 1,818 ps required).

Sign-off
--------

``signoff run signoff/xattn_top.toml --record -j 8`` on the routed ECO's
``6_final.odb`` and GDS, at ``1b04173`` (configuration as at ``5e68ee4``),
took 5 h. It ended SIGNOFF FAIL, with ir failed and the rest open. Passing: lock, size, design, equiv,
structure, bench, coverage, placement, rtl, gatesim, mutants, power,
crossings, parasitics, corners, grid, constrained, exceptions, sdc and
macros. Failing items:

==========  ==================  ================================================
check       item                reading
==========  ==================  ================================================
slack       setup/func/SS       -144.4 ps on 67 of 31,607 endpoints (4.075 ns in
                                all); the worst five are ``qry_data`` and
                                ``kv_valid`` into their ingress registers
slack       hold/func/SS,       -2.1 ps on 1 endpoint, ``scan_in[10]`` into
            hold/shift/SS       ``u_row_path.g_queue[9].u_queue.entry[25]``
slack       hold/func/FF,       -1.5 ps on 1 endpoint, ``kv_data[35]`` into
            hold/shift/FF       ``u_kv_ingress.kv_wdata[35]``
clocks      slew/func/TT,       171.8 ps against 60 ps on 21 of 10,226 clock
            slew/shift/TT       pins, the worst ``u_collector.g_lane[1].hold_data_q[114]``
electrical  slew/func/SS, TT,   116, 47 and 34 pins over 0.32 ns; the worst
            FF (and shift)      (0.669 ns at SS) is the crossbar AO221 input
                                ``_62867_/B2`` on bank 2's ``exponent_word[9]``
lvs         shorts              16 shorts, two of them to VSS and one to VDD,
                                one between bank 1's ``read_data[173]`` and the
                                crossbar's ``select[51]``
drc         rule/M5.AUX.3,      4, 4, 2 and 4 markers in the deck's 1,101 of
            M5.S.1, M5.S.2,     5,504 windows, at x = 555 and 715 um, in the
            M6.S.1              spine's centre
routing     rules and shorts    97 markers: 38 M5 and 40 M6 spacing (most
                                between VDD and signal nets at x = 715.5 um),
                                2 M5 end-of-line keep-out, 17 shorts (1 on M2,
                                3 on M5 to the supplies, 13 on M6)
ir          drop/VSS            2.58% against 2.5% (run of its own, below)
==========  ==================  ================================================

Port skew passes at every corner. In the slack check, setup in shift mode,
hold at TT, recovery and removal, clock gating and pulse width pass. The ir
check
stopped with an error: the bump points of ``signoff/xattn_top.sources.toml``
were written from an earlier pass's floorplan, and the die of this pass is
narrower, so points lay on no strap. ``make top-power-sources`` wrote them
again from this pass's floorplan (``8a78101``), and ``signoff run --only ir``
on the same database then read 2.06% (14.4 mV) on VDD, met, and 2.58%
(18.0 mV) on VSS against 2.5%, worst at the clock distribution buffer
``clock_south_east_0_1`` at (796.1, 143.1) um (1 h 12 min). The
twenty-sixth pass read 2.24% and 2.02% with the earlier points.

Own checks
----------

* ``make top-check-floorplan-final`` on the ECO's ``6_final.odb``: fails
  the aspect ratio (2.99:1) only. Its first run also failed the clock of
  chains 0, 7, 8, 14 and 15, because 816 flops sit behind more than 32
  cells of the tree (most of them balance pads) and the trace stopped at
  32; with the bound at 256 (``9ebc66b``) every chain reads one clock.
* ``make check-targets``: PASS, utilization 51.6%, channels 11.61 um, SLVT
  share 10.4% of the top's standard cells.
* ``make top-scan-shift``: PASS, 17 chains, 6,339 cycles, on the ECO's
  netlist.
* ``make flat-timing`` on the routed ECO, both netlists and extractions
  (``build/checks/flat/ss.log``, 1,110 s, 15.5 GB), FLAT TIMING FAIL at SS:

  ::

    setup_wns_ps                     -134.1   (61 endpoints)
    hold_wns_ps                      -8.1     (2 endpoints)
    dr14_setup_slack_ps              199.6
    dr15_setup_slack_ps              68.7
    tile_latency_min_ps / max        838.7 / 902.8
    top_latency_min_ps / max         850.3 / 949.9
    skew_setup_ps                    129.4    (limit 100)
    skew_hold_ps                     -234.8   (limit 100)

  At FF (1,062 s, 15.8 GB) it fails hold and skew: setup +163.6 ps, hold
  -10.4 ps on 12 endpoints, skew 123.7 ps for setup and -167.4 ps for
  hold, tile flops 571.7 to 636.8 ps, top flops 580.4 to 665.4 ps.

Not run
-------

* ``make top-handoff``: the top's hand-off views were last built on the
  second pass's database.
* ``make power``: workload power was last run at ``56684e6``; the sign-off
  ``power`` check of this pass reads 1,205.6 mW.
* No ECO has run on the routed ECO's database, so the misses above stand
  as the sign-off run read them. The next ECO needs wire parasitics on the
  nets that its repair creates before it can be trusted at the ports.
