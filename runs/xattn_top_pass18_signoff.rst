Top, eighteenth pass: routed ECO and sign-off
=============================================

The eighteenth pass (flow of ``88a416e``, run record "Top, seventeenth to
nineteenth passes") was routed to GDS with 104 router markers, and the
flow's final report read -156.5 ps of setup on ``kv_data``. This record
reads that figure, runs the routed ECO on the database and gives the first
sign-off run of a pass after the second.

The final report's figure
-------------------------

The flow's final report times the written SDC (``6_final.sdc``), in which
every port delay hangs on one reference register
(``row_register[335]`` of group 2, at 884.0 ps with the late derate), not
on the mean arrival that the project SDC computes on the loaded
parasitics. A session that reads the routed database, the flow's SPEF once
per corner and the project SDC in func mode, as sign-off does, gives:

::

  MEAN slow 823.8 fast 587.5
  worst slack max -166.6
  tns max -4603.7
  worst slack min -33.9

There are 115 failing setup endpoints at SS: 38 write data registers of
the K/V ingress, 31 popped flags and their copies in the request queues,
14 tile valid registers in the arbiter, and scan inputs of three collector
pack registers and a select copy. Hold misses at FF on 464 endpoints (218
SRAM write data registers and 136 insert registers among them), and 905
pins exceed the 320 ps slew limit at SS.

The ``kv_data`` paths have two causes:

* The extracted route moved the clock branches. Their median leaf
  arrivals (late derate) spread from 844.8 to 908.8 ps against 877.8 to
  925.5 ps at global route, and the K/V data gate's branch went from
  899.7 ps to 844.8 ps, the earliest of the 83. The write data registers
  capture at 764.8 ps with the early derate while the port's delay counts
  from 879.9 ps.
* The tree stage's hold repair (3,317 buffers on 1,773 endpoints) put six
  buffers on each of these bits, on both sides of the BUFx12f port buffer.
  The port net runs 31.6 fF to the first of them, and the port buffer
  drives 33 fF back to the ones beside the register, so each bit takes
  about 600 ps from its pin to the register.

The detailed route did not lengthen the port nets, as the earlier record
guessed. The final report's reference register explains the other 4 ps.

Routed ECO
----------

The ECO stage (``flow/common/eco_route.tcl``, run record "Routed ECO
trials") gained two steps for this run, both before its hold repair:

* The global route stage's clock balance runs once more on the routed
  extraction. It took 33 pads from late branches and added 33 to early
  ones, aiming at 876.0 ps.
* ``repair_timing -setup`` runs after the slew repair, so that the hold
  repair keeps what it gained.

It ran with ``make top-eco TOP_VARIANT=p18
TOP_ECO_INPUT_STAMP=build/flow/results/asap7/xattn_top/p18/6_final.odb``
on 12 threads, alone on the machine. The script's own figures, with the new
nets still unrouted (EST-0027, so optimistic by their wire):

=============  =========  =========  ==============  =========
step           SS setup   FF hold    hold endpoints  slew pins
=============  =========  =========  ==============  =========
before         -166.6 ps  -31.9 ps   464             905
setup repair   -3.7 ps    -31.6 ps   604             57
hold repair    -3.7 ps    +10.0 ps   0               57
=============  =========  =========  ==============  =========

The slew repair inserted 737 buffers on 868 nets and resized 47 cells in
35 s. The setup repair resized 205 cells (87 up, 118 to a faster Vt) and
swapped pins on 20, in 315 s, and left one endpoint, ``u_heads.irq`` from
``out_ready``, at -3.7 ps. The hold repair needed no delay cell afterwards.

The detailed route failed:

::

  [INFO GRT-0009] rerouting 5117 nets.
  Total         38102213        297314            0.78%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 57061.
  ...
  [INFO FLW-0976] ECO: 14747 router markers.

The incremental global route counted only the demand of the 5,117 nets
that it routed, 0.78% of the tracks, against 14.67% on the pass's own
global route, because the router keeps no demand from a database that it
reads. The touched nets' guides therefore ran through full regions, and
the router's five passes went from 57,061 markers to 24,371, 22,854,
15,357 and 14,747, mostly shorts on M2 to M6 in the spine's centre
(x = 300 to 800 um, y = 150 to 250 um), in 1 h 19 min and 37.6 GB. It also
hit DRT-1231 on one pin once, and started again after destroying that
net's wire. The database is not usable, and its final stage was stopped.

The ECO now runs a full global route before the incremental one
(``GLOBAL_ROUTE_ARGS``, as the global route stage does before its repair),
so that every net carries its demand. That change has not run at the top
yet.

Port net names
--------------

The first sign-off try on the routed database failed ``structure``:

::

  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": scan_in[16], test_mode
  fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": port_buffer_scan_in_16.A, port_buffer_test_mode.A

The database joins both ports to their buffers, but the port buffer script
named the port's net ``port_buffer_*_port``, and ``write_verilog`` joins an
input port to its net only when the net has the port's name, so the netlist
that sign-off reads left both buffer inputs floating. Outputs get an
``assign`` and were correct. ``port_buffers.tcl`` now gives the port's net
the port's name, and the final stage (``final_rc.tcl``) renames any port
net that still differs, with an error where it cannot. The eighteenth
pass's final stage ran again with it (``do-6_report``, FLW-0987: 19 port
nets renamed), and the GDS stayed as it was, since net names do not enter
it.

Sign-off
--------

``signoff run signoff/xattn_top.toml -D top_run=p18 -D top_eco=p18 --out
build/signoff/xattn_top.p18 -j 10 --record`` at ``67e9759``, on the
eighteenth pass's routed database without the ECO. A first try at
``-j 12`` was killed for lack of memory after 30 min, when its own Python
process held 31 GB while the final stage ran beside it; the run that counts
ran with only the own checks beside it.

=============  =============================  ==============================
check          second pass                    eighteenth pass
=============  =============================  ==============================
structure      pass                           pass (after the net names)
gatesim        fail (stale pending row)       pass
slack          setup -259.5 ps at SS on       setup -166.6 ps at SS on 114
               2,814 endpoints, hold          endpoints, output setup
               -73.9 ps at FF on 3,172,       -10.8 ps (``out_valid``), hold
               shift setup -622 ps            -31.9 ps at FF on 457, shift
                                              setup met
clocks         port skew 81.7 ps, 124 clock   port skew 48.6 ps, 33 clock
               pins over 60 ps at TT          pins over 60 ps at TT (worst
                                              152.1 ps)
electrical     71 pins over 0.32 ns at SS,    905 pins over 0.32 ns at SS
               three unbuffered scan ports    (worst 0.506 ns), every port
                                              buffered
lvs            35 shorts                      13 shorts
ir             3.29% (tiles idle), 5.83%      VDD 5.74%, VSS 3.00% at the
               VDD at the workload            workload
drc            14,381 V6 spacing markers in the   160 M5.W.3, 2 M4.S.2 and 1
               SRAM grids, 39 near router     V5.S.1-2-3 markers, no V6
               markers                        marker (1,101 windows)
routing        255 markers, 55 shorts         104 markers (the router's),
                                              in the spine's centre
=============  =============================  ==============================

The run took 2 h 51 min and ended:

::

  SIGNOFF FAIL xattn_top (not signed off): 22 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``record`` failed only because its pending row, which stood for the missing
baseline, had nothing left under it once the run wrote the top's first 23
figures to ``runs/signoff.csv``; the row is removed, so the same results
now read OPEN. The mean ``clk_core`` arrival is 823.8 ps at SS, 667.6 ps at
TT and 587.5 ps at FF, the skew at the top's registers 128.5 ps, and the
workload power 1,213.3 mW at TT. The router's 104 markers that the run
names lie in the spine's centre among the SRAMs (x = 558 to 635 um,
y = 179 to 227 um).

The worst setup path in func at SS is the scan hop from tile 15's
``scan_out[3]`` into a select copy of collector lane 3 (-166.6 ps), which
func mode times with ``scan_en`` held at 0. The other misses are the
``kv_data`` bits read above (-151.4 ps), the request queues' popped flags
and their copies, and the arbiter's tile valid registers. Hold misses at
FF are the SRAM write data registers behind the K/V write data registers
and the insert registers, by up to 31.9 ps, as the routed ECO's session
found.

The worst drop is no longer in the tiles but among the clock pads between
the SRAMs at the spine's centre (VDD 40.2 mV at ``clock_pad_204``, x =
709 um, y = 261 um), where the cells sit in channels between macros.

Own checks
----------

* ``make check-targets`` on this database: PASS (top utilization 51.5%,
  SLVT 10.0%, channels 11.88 um).
* ``make top-scan-shift``: PASS, 17 chains, 6,338 cycles at 10 ns, largest
  process 3.2 GB.
* ``make flat-timing`` at SS: FAIL on setup (-145.4 ps, 112 endpoints),
  hold (-48.9 ps, 122) and clock skew over both levels (180.2 ps against
  100 ps, tile flops at 821.1 to 898.3 ps and top flops at 831.9 to
  967.2 ps). DR-14 reads +225.1 ps and DR-15 +138.4 ps. At FF, setup is met
  (+55.5 ps) and hold misses by 41.0 ps on 464 endpoints; the kernel then
  killed that session for lack of memory, with the sign-off run beside it,
  before its skew figures, so FF flat skew is not measured.

Not run
-------

* The routed ECO with the full global route, and so no ECO database of this
  pass. Sign-off judged the routed database as the route left it.
* Flat skew at FF (killed, see above).
* The top's hand-off views from this database; they exist from the second
  pass's.
