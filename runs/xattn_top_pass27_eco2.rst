Top, twenty-seventh pass: the routed ECO again, with parasitics on its nets
==========================================================================

The routed ECO of the twenty-seventh pass (run record "Top,
twenty-seventh pass: both levels laid out again from the mended RTL")
repaired on the routed extraction with no parasitics source, so every net
that its repair created or changed was timed without a wire (EST-0027 in
each repair step). Its estimate read +4.5 ps setup at SS, the extraction
after its route -136.2 ps, and sign-off -144.4 ps on 67 endpoints.

The ECO script now gives those nets placement estimates and stops where a
net goes without (``19db1b1``, ``4c6c2f0``; the steps are in the run record
"Routed ECO trials"). Nothing else changed: the ECO ran again by ``make
top-eco-gds`` on the same routed database of the twenty-seventh pass
(``build/flow/results/asap7/xattn_top/base/6_final.odb`` and its
extraction, 12 threads, hold margin 10 ps), at ``4c6c2f0``.

Check of the check
------------------

On the routed tile with ``ECO_SKIP_ROUTE=1`` (4 threads):

- the script of ``0857352`` with ``check_parasitics`` after
  ``repair_design`` stopped there with FLW-0969, after the step had logged
  EST-0027;
- the present script without its placement source and without the
  FLW-0969 test stopped after ``repair_design`` with FLW-0970 on 4
  drivers: the 2 slew buffers that it inserted and the 2 drivers whose
  nets they split;
- the present script passed every check and read hold +25.1 ps at SS and
  +15.0 ps at FF after its repair; with the route enabled it kept the
  guides of 64,552 untouched nets (the route was stopped in its second
  pass, since the top needed the memory).

Two top runs failed before this one. The first segfaulted in the
estimator (``computeAverageCutResistance``) when the script estimated the
balance's nets before any repair step had set the estimator up on the
block; the script now sets it up first. The second stopped after its
global route with FLW-0979 on ``net63610``, a net that the setup repair
removed with its buffer and whose guides the script had kept before the
repair; such nets are now left out.

Repair part
-----------

The balance read the branches from 818.9 to 917.9 ps (target 876.7 ps, 47
pads removed, 32 added) and the script estimated the 88 nets that it
changed. ``repair_design`` inserted 350 buffers in 435 nets and resized 14
cells; ``repair_timing -hold`` found 601 endpoints under the margin and
inserted 210 hold buffers; no endpoint was left for the delay cells. After
detailed placement every one of the 2,389 touched nets was estimated
again, and every check passed:

::

  stage    corner  setup_ps   hold_ps hold_ends slew_pins  cap_pins
  before   slow       -14.1     -37.1       362       306         0
  before   fast       174.6     -40.2       362       159         0
  setup    slow         4.9     -34.3       152        19         0
  setup    fast       193.2     -48.5       152        15         0
  repair   slow         4.9      14.3         0        19         0
  repair   fast       195.6      10.0         0        15         0

The twenty-seventh pass's first ECO, without parasitics on its nets, had
inserted 345 slew buffers and 54 hold buffers and 2 delay cells, and
touched 3,515 nets.

Route and what has not run
--------------------------

The ECO's detailed route (12 threads) left 44,904, 11,272, 9,892, 787,
210, 110, 100 and 96 markers after iterations 0 to 7, in 3 h 58 min and
43.0 GB at most; the first ECO left 45,476, 11,312, 9,691, 922, 177, 115,
97 and 97 in 3 h 05 min. It wrote ``6_eco.odb`` at 23:16. The flow's
final stage extracted it and reported (``6_final_timing.rpt``, 00:07),
against -136.2 ps, -3,608 ps and -9.7 ps for the first ECO:

::

  worst slack max -12.1
  tns max -17.0
  worst slack min -15.0

That is the flow's own report, not sign-off. The GDS, flat timing, scan shift, the floorplan check and the top's
sign-off have not run on this ECO, so every top figure of the README and
``signoff/pending`` is still that of the first ECO.
