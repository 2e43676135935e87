Top, twenty-second pass: port inputs off the clock gates
=======================================================

The twenty-first pass missed setup at global route only on port inputs into
head state and clock gate enables (run record "Top, twenty-first pass: grid
and port nets"):

.. code-block:: text

   Startpoint: out_ready (input port clocked by clk_core)
   Endpoint: u_heads.scanning_any$_SDFF_PN0_
                                -33.6   slack (VIOLATED)
   Endpoint: u_heads.irq$_SDFF_PN0_
                                -31.0   slack (VIOLATED)
   Startpoint: qry_valid (input port clocked by clk_core)
   Endpoint: u_query_ingress.u_low_gate.u_icg
                                -23.0   slack (VIOLATED)
   Endpoint: u_query_ingress.u_high_gate.u_icg
                                -10.2   slack (VIOLATED)

A scratch timing session on that pass's tree database (placement estimate)
listed every endpoint of the two ports. Next after these four came
``out_ready`` into the output register's gate at +26.8 ps, and then the head
state registers at +59.8 ps and more.

Cause
-----

* The query buffer's two gates were enabled by the accepted beat
  (``qry_valid & qry_ready``), and each gate is clocked about 270 ps ahead
  of its 256 registers (641.1 ps against 910.3 ps at the port's launch),
  with 58.7 ps of gate setup on top.
* The scan done flag and ``irq`` were decoded from the next head state, in
  which a head leaves result pending on the last output beat taken
  (``out_valid & out_ready & out_last``). That branch can never make a head
  scanning, but synthesis kept it in the logic of ``scanning_any`` and
  ``irq``, eleven cells deep after the port.
* The output register's gate was enabled by ``load``, which holds
  ``out_ready``.

Change
------

This is a change to the frozen RTL, with the reports above as its reason.
Nothing at the ports changes, in any cycle.

* ``top_query_ingress``: the low half's gate is open while the buffer is
  ready and waits for a first beat, the high half's while it waits for a
  second beat. A half loads whatever is on ``qry_data`` then, and holds
  from its beat until the query is taken, so only accepted beats are ever
  sent. ``qry_valid`` now reaches only the framing and buffer state flops.
* ``top_heads``: each head's scanning flag is written as
  ``start_accept & start_mask[h] | scanning & ~result``, apart from the state
  decode, with an assertion in the RTL that it equals the decode.
* ``top_collector``: the output gate opens while any group holds a beat, and
  ``load`` selects the new beat at the register.

The top synthesizes to 53,874 cells against 53,472, most of the difference
being the 256 selects at the output register.

The tree stage's pads are also changed on this pass, for the IR drop: a
pad drives only the next pad or its root, so it is now a ``BUFx2`` rather
than a ``BUFx12f``. In a ten-cell chain at SS a ``BUFx2`` stage takes
16.3 ps against 14.5 ps, at a fifth of the power (scratch STA of the
library cells at 30 ps input slew). The eighteenth pass had 246 pads within
20 um among the central clock gates.

Checks on the changed RTL
-------------------------

``signoff run signoff/xattn_top.toml --only lock,design,bench,coverage,mutants``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 646 s

The bench figures are unchanged (scan 1,040 cycles, step period 1,216, out
of phase 2,241), and so are the surviving mutants (10, 11, 25 and 26 of 30,
control 92, 94 and 105 of 20). ``make x-check`` passes at both levels.

Placement, tree and global route
--------------------------------

``make top-groute TOP_VARIANT=p22`` ran the flow of ``3476acc`` from
synthesis, the placement beside the twenty-first pass's detailed route and
the tree and global route beside its final stage, on 12 threads.

=============================  ==================  ==================
figure                         twenty-first pass   twenty-second pass
=============================  ==================  ==================
placement, setup at SS         -1.6 ps             +6.4 ps
tree, setup at SS              -48.7 ps            -17.4 ps
tree, TNS                      -232.2 ps           -17.4 ps
tree, hold                     +9.5 ps             +9.1 ps
hold buffers at the tree       3,318               3,677
clock pads at the tree         1,448               1,236
clock pins over 60 ps at SS    81                  100
global route, setup at SS      -33.6 ps            +2.9 ps
global route, TNS              -97.9 ps            0
global route, hold at FF       -31.9 ps            -41.4 ps
overflow                       0                   0
track use                      14.64%              14.68%
pad delay on the route         14.1 ps             16.5 ps
branches on the route          870 to 928 ps       878 to 949 ps
=============================  ==================  ==================

No endpoint misses setup at global route, the first pass of the top to get
there, and no port path is among the ten worst (the worst is a K/V write
data register, +2.9 ps). The clock pins over 60 ps are, as before, the
leaves of the gated subtrees (collector lane 3's hold register at 181 ps,
the first buffers after the K/V data and write gates at 213 ps). Hold
misses at FF between clock branches (the query buffer's beat flag into its
head register, -41.4 ps, a crossbar row register into an insert register's
scan input, -30.0 ps) and is left to the routed ECO.
