Tile sign-off, first full run
=============================

We ran every check on the routed tile, with ``files.synth`` the synthesized
netlist (``1_2_yosys.v``), ``files.odb`` the final database (``6_final.odb``)
and ``files.gds`` the streamed GDS (``6_final.gds``) of the default flow
variant:

.. code-block:: text

   signoff run signoff/xattn_tile.toml --out build/signoff/xattn_tile.full -j 8

The run took 638 s. It ended ``SIGNOFF FAIL``, with 25 checks passed and two
failed (``electrical`` and ``record``).

Verdicts
--------

===========  =======  ==========================================================
check        verdict  line
===========  =======  ==========================================================
lock         PASS     2 of 2 items passed
design       PASS     14 of 14 items passed
bench        PASS     11 of 11 items passed
coverage     PASS     3 of 3 items passed
mutants      PASS     2 of 2 items passed
gatesim      PASS     16 of 16 items passed
size         PASS     2 of 2 items passed
equiv        PASS     5 of 5 items passed
rtl          PASS     5 of 5 items passed
structure    PASS     7 of 7 items passed
crossings    PASS     2 of 2 items passed
frozen       N/A      the configuration freezes nothing
placement    PASS     4 of 4 items passed
macros       N/A      the layout holds no macro
grid         PASS     7 of 7 items passed
routing      PASS     6 of 6 items passed
antenna      N/A      the kit has no antenna rules
power        PASS     3 of 3 items passed
ir           PASS     2 of 2 items passed
drc          PASS     3 of 3 items passed
lvs          PASS     7 of 7 items passed
corners      PASS     11 of 11 items passed
parasitics   PASS     3 of 3 items passed
slack        PASS     30 of 30 items passed
clocks       PASS     10 of 10 items passed
electrical   FAIL     7 of 13 items passed
sdc          PASS     20 of 20 items passed
constrained  PASS     19 of 19 items passed
exceptions   PASS     3 of 3 items passed
rebuilt      N/A      no [[rebuilt]] view is listed
levels       N/A      no macro is a hardened block with a gds and no netlist
goals        N/A      no [[goal]] has a bound
faults       N/A      no [[fault]] is listed for this run
record       ERROR    runs/signoff.csv has no row for xattn_tile
===========  =======  ==========================================================

Figures
-------

Sign-off extracts the layout afresh. Its setup slack at SS and its hold slack
at SS and FF equal the flow's final report to the tenth of a ps, and its setup
slack at FF is 0.3 ps lower.

=======================================  ============================
figure                                   value
=======================================  ============================
setup slack, func, SS / TT / FF (ps)     +13.7 / +136.1 / +190.4
hold slack, func, SS / TT / FF (ps)      +28.3 / +17.7 / +10.4
setup slack, shift, SS (ns)              +4.63
mean clock arrival, SS / TT / FF (ps)    222.1 / 166.9 / 138.3
clock skew (ps)                          37.8
port skew (ps)                           20.6
clock slew (ps)                          47.1
die (um)                                 149.256 x 100.710
core area (um2)                          14,496
cell area (um2)                          8,245
utilization                              57.2%
placed cells                             64,744
synthesized cells                        60,192
wire length (um)                         284,457
vias                                     640,267
router violations                        0
DRC violations                           0
power at TT (mW)                         2.38 (clock 0.93, leakage 0.20)
static drop                              0.18% (1.29 mV)
line and branch coverage                 99.2% and 99.1%
mutants caught, all and control          96.7% and 75.0%
timed endpoints                          22,766
=======================================  ============================

Slew on the scan enable
-----------------------

``electrical`` fails the slew items of both modes at every corner:

.. code-block:: text

   fail slew/func/SS: 37 pins over; worst u_score_array.group_sum[138]$_DFF_P_/SE 0.3315 ns (at most 0.32)
   fail slew/func/TT: 33 pins over; worst u_score_array.group_sum[138]$_DFF_P_/SE 0.3373 ns (at most 0.32)
   fail slew/func/FF: 58 pins over; worst u_score_array.group_sum[138]$_DFF_P_/SE 0.3567 ns (at most 0.32)

The shift items give the same pins. Every pin over the limit is an ``SE`` pin
of a scan flop, so the misses sit on the scan enable tree that placement
built. The flow's own final report lists the same 58 pins at FF, worst
356.7 ps, while the global route stage had none. The extracted routing adds
about 37 ps to the slowest branches, which the global-route estimate did not
show. The flow should repair design with a slew margin at global route (for
example ``SLEW_MARGIN`` in ``route.mk``), which costs a new global and
detailed route. That was not done in this pass, and the items stand in
``signoff/pending``.

Run record
----------

``record`` cannot run until ``runs/signoff.csv`` holds the tile's figures. We
ran the whole sign-off again with ``--record``, with the slew row in
``signoff/pending``:

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN xattn_tile (not signed off): 25 passed; open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures of the second run equal those of the first. A third run, without
``--record``, compared them with the file and left the tile open on the slew
items alone:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN xattn_tile (not signed off): 26 passed; open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Notes from the run
------------------

* ``drc`` ran the deck on 36 of the die's 165 windows. The 11,108 markers in
  the 13 rules that stock blocks also break are not judged.
* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0, so the scan outputs
  are not compared. ``crossings`` did not search the shift mode.
* ``routing`` held the clock nets with a non-default rule to the LEF's
  spacing, not to that rule's.
* ``mutants`` passed, and its notes list six survivors, among them ``state == TILE_IDLE``
  stuck at 1 in ``tile_sequencer`` and ``u_request.start`` stuck at 0 in
  ``tile_request``. They call for sharper bench cases.
* ``ir`` feeds the grid over the 19 pin shapes of each supply on M6, with no
  bump model above the tile.
* The power figure comes from a run without cell delays, so glitch power is
  left out.

Second pass with a slew margin
------------------------------

``flow/xattn_tile/route.mk`` now sets ``SLEW_MARGIN = 20``, so that repair
at global route keeps every net 20% below its limit. The stamps showed that
the tile's clock tree stage had been built from an earlier text of its
settings, so ``make tile-gds`` redid the tile from the clock tree on, at 8
threads. The global-route repair found 8 slew violations at the margin and
inserted 8 buffers::

  [INFO RSZ-0034] Found 8 slew violations.
  [INFO RSZ-0038] Inserted 8 buffers in 7 nets.

Detailed routing ended with no violation. The routed LEF is byte for byte the
same as before, and the views were written again, one corner a session.
The whole sign-off run then passed at every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 199 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS xattn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=======================================  ============  ============
figure                                   first pass    second pass
=======================================  ============  ============
worst slew at FF (ns, limit 0.32)        0.357 (SE)    0.295
pins over the slew limit at FF           58            0
setup slack at SS (ps)                   +13.7         +13.7
hold slack at FF (ps)                    +10.4         +9.3
clock skew (ps)                          37.8          36.9
utilization                              57.2%         57.2%
static drop                              0.18%         0.18%
=======================================  ============  ============

The slew row was taken out of ``signoff/pending``, which would otherwise
have failed ``electrical`` for a row with nothing under it.
