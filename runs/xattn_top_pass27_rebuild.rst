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

Second rebuild
--------------

The routed ECO of the first rebuild had not finished when its session
ended, and its build cache was lost again with the machine. Both levels
were built once more from an empty ``build/``, on a machine of the same
kind, by ``make tile-abstract tile-gds``, ``make top-final`` and ``make
top-eco-gds`` at ``b5859a2`` (the ECO read the makefiles of ``5d8307a``,
which make the ECO's route a stage of its own and change nothing that the
stages before it read). The flow's own GDS of the routed top was left
out, since sign-off reads the ECO's.

=======================  ==============================  =====================
stage                    first rebuild                   second rebuild
=======================  ==============================  =====================
tile placement, SS       +9.8 ps                         +9.8 ps
tile final report        +20.3 ps, +10.1 ps, 219.4 ps    the same
tile to its views        1 h 10 min                      1 h 06 min
top placement, SS        -6.3 ps, TNS -17.0 ps           the same
top clock tree, SS       +0.1 ps, +9.8 ps                the same
top global route, SS     +5.0 ps, -42.3 ps, 0 overflow   the same
top detailed route       43,990 to 128 markers,          the same markers,
                         1 h 28 min, 32.0 GB             1 h 23 min, 32.2 GB
top final stage          -14.1 ps (-25.7 ps), -68.0 ps   the same
top, synthesis to the    4 h 12 min                      3 h 43 min
end of the final stage
=======================  ==============================  =====================

The tile's hand-off views were built again (``make tile-handoff``, 0
faults in the read-back). The bump points that ``scripts/power_sources.py``
writes from the rebuilt floorplan equal ``signoff/xattn_top.sources.toml``
apart from the path in the first line. The flow therefore repeats on a
second machine at its pinned thread counts.

Not run yet
-----------

The routed ECO (``make top-eco-gds``) started on the rebuilt
``6_final.odb`` at 03:14. Its repair repeats that of the run record "Top,
twenty-seventh pass: second routed ECO" line for line (210 hold buffers,
no delay cell, 2,389 nets touched):

::

  stage    corner  setup_ps   hold_ps hold_ends slew_pins  cap_pins
  before   slow       -14.1     -37.1       362       306         0
  setup    slow         4.9     -34.3       152        19         0
  repair   slow         4.9      14.3         0        19         0
  repair   fast       195.6      10.0         0        15         0

Its detailed route started at 03:38 and was running at this commit. Its result, its
GDS, the top's sign-off, flat timing, scan shift and the floorplan check
on the ECO's database have not run, so the README and ``signoff/pending``
still give the first routed ECO's figures. From an empty build the whole
sequence needs about 14 hours on this machine (tile 1 h, top 3.7 h,
routed ECO with its final report and GDS 4 to 5.5 h, sign-off about 5 h
at ``-j 8``), more than one session.
