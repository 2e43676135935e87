Tile, rebuilt with the score saturation mend
============================================

A negative score below the range came out as +32,767. In
``tile_scale_round`` the term ``at_top`` (low 16 bits of the quotient
0x7fff and rounding up) did not look at the quotient's sign or upper bits,
and the select tested it before ``below_range``. A floor of 0xFF2D7FFF with
remainder 0xC000 (scale 11,649, B0 = -4,737 at dk = +7) then gave a score of
+32,767, m = 2,048 and den = 490, where the specification's sat16 gives
-32,768, m = -2,048 and den = 512. About one negative out-of-range score in
131,072 has this pattern, and the head's max then jumps to 2,048, which
wipes out the weights of all its other rows. ``at_top`` now also requires a
positive quotient (``1b061c1``). The tile's other clamps (exponent offsets,
the weight's distance, the accumulator) test their full width.

Test
----

``score_bounds`` is one case file of 61 one-row scans (``gen_vectors.py``
finds for each floor and remainder a scale and an A with exactly that
product), run in the tile bench's ``sat`` run at both lane counts:

* the two rows of the fault, floors 0xFF2D7FFF (remainder 0xC000) and
  0xFFFF7FFF (0x8001)
* floors 32,766 to 32,768 and -32,767 to -32,770, with remainders 0, 0x7FFF,
  0x8000, 0x8001 and 0xC000
* floors outside the range ending in 0x7FFF and 0xFFFF, of both signs, with
  the remainders 0x8000, 0x8001 and 0xC000 where a scale and an A exist

19 of the scans have a floor ending in 0x7FFF that rounds up, 11 of them
negative. On the RTL before the mend the ``sat`` run ends BENCH FAIL with
627 errors; after it every run of ``make tile-bench`` and
``make tile-lanes32`` passes.

Rebuild and sign-off
--------------------

``make tile-abstract tile-gds`` at ``1b061c1`` (flow unchanged) rebuilt the
tile from synthesis; the detailed route ended with 0 violations. The
synthesized tile has 59,809 cells, so the 58% floorplan gives a die of
148.66 x 100.17 um (149.3 x 100.7 um on the build before).

``signoff run signoff/xattn_tile.toml --record --out
build/signoff/xattn_tile.full -j 6`` at ``44a3915`` (RTL of ``1b061c1``),
1,289 s:

::

  SIGNOFF PASS xattn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

========================  ==============  ==============
figure                    before          this build
========================  ==============  ==============
synthesized cells         60,192          59,809
die                       15,031.6 um2    14,891.5 um2
utilization               57.2%           57.4%
setup slack at SS         +13.7 ps        +20.3 ps
hold slack at FF          +10.4 ps        +10.1 ps
clock insertion at SS     222 ps          219.4 ps
clock skew                36.9 ps         43.3 ps
worst clock slew          (not recorded)  57.1 ps
IR drop                   0.18%           0.18% (1.26 mV)
lines / branches          (not recorded)  99.2% / 99.1%
mutants / control         (not recorded)  96.7% / 80.0%
========================  ==============  ==============

The figures before are those of ``runs/signoff.csv`` as it stood, from the
tile's earlier whole run; ``--record`` wrote the new ones. The routed
picture ``runs/xattn_tile_routed.png`` is redrawn from this build
(``make tile-picture``).
