Both levels rebuilt from the checkout for the mended routed ECO
================================================================

The routed databases of the twenty-seventh pass and of its second routed
ECO were lost with the build cache, so the top cannot be signed off with
the mended ECO script until both levels are built again. We rebuild them
from a clean ``build/`` with ``make signoff-build`` at ``07ff22c``, whose
flow differs from that of the twenty-seventh pass (``44a3915``) only in the
routed ECO's script, and read each stage against the run record "Top,
twenty-seventh pass: both levels laid out again from the mended RTL".

Stages read so far
------------------

=======================  ==============================  ==============================
stage                    twenty-seventh pass             rebuild at ``07ff22c``
=======================  ==============================  ==============================
tile placement, SS       WNS +9.8 ps                     +9.8 ps
tile final report        setup +20.3 ps SS, hold         +20.3 ps, +10.1 ps, 219.4 ps
                         +10.1 ps FF, insertion 219.4 ps
tile whole sign-off      SIGNOFF PASS, 27 checks         SIGNOFF PASS, 28 checks
                                                         (signoff 1.6d)
tile scan shift          PASS                            PASS, 4 chains, 1,475 cycles
top synthesis            53,822 cells                    53,822 cells
top floorplan            die 1,270.566 x 424.710 um      the same; bump points written
                                                         from it equal
                                                         ``signoff/xattn_top.sources.toml``
top placement, SS        WNS -6.3 ps, TNS -17.0 ps       -6.3 ps, -17.0 ps
top clock tree, SS       setup +0.1 ps, hold +9.8 ps     +0.1 ps, +9.8 ps
top global route, SS     setup +5.0 ps, hold -42.3 ps,   +5.0 ps, -42.3 ps,
                         0 congestion markers            0 congestion markers
top detailed route       43,990, 11,116, 9,485, 713      the same, in 1 h 28 min at up
                         and 128 markers after           to 32.0 GB (12 threads)
                         iterations 0 to 4, 2 h 54 min
top final stage, SS/FF   setup -14.1 ps (TNS -25.7 ps),  -14.1 ps (-25.7 ps), -68.0 ps
                         hold -68.0 ps
=======================  ==============================  ==============================

The tile took 1 h 10 min to its views (8 threads after placement), and
its whole sign-off run (``make signoff-tile SIGNOFF_JOBS=6``) reads setup
+20.3 ps at SS, hold +10.1 ps at FF, 0 router and 0 deck markers, and IR
drop 0.18%. The top reached the end of its global route stage 2 h 38 min
after it started, and the end of its final stage 4 h 12 min after. Every
figure so far equals the twenty-seventh pass's,
so the flow repeats at its pinned thread counts and the routed database
that the mended ECO reads should be the one it read before.

Router on a loaded routed database
----------------------------------

A repair of the last router markers by rerouting only their nets was
tried on the routed tile: the wires of the 671 signal nets with a pin in
a 10 x 10 um window were destroyed, and ``detailed_route`` (8 threads, 5
passes) was run in a new session on ``6_final.odb``. It ended with 0
markers, but took 25 min, as long as the tile's own route, and changed
the wires of 64,163 nets that had not been touched. The router routes
every net again when it starts from a database, so on the top a repair of
this kind costs a whole detailed route (3 to 4 hours).

Not run yet
-----------

The GDS of the flow's own routed database was stopped, since sign-off
reads the ECO's, and the routed ECO (``make top-eco-gds``) started on the
rebuilt ``6_final.odb`` at once. At this commit it is running. Its result,
its GDS, the top's sign-off, flat timing, scan shift and the floorplan
check on the ECO's database have not run, so the README and
``signoff/pending`` still give the first routed ECO's figures.
