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

Not run
-------

The detailed route (started after the stage), the final stage, the GDS,
the routed ECO, sign-off at the top, flat timing, scan shift and the target
checks have not run on this pass at the time of writing.
