Design review
=============

The plan was checked against the requirements before design work. Each row
below is a fault found with a concrete case, the change made (or the reason
for none), and the test or run that covers it. Rows DR-16 to DR-18 come from a
second reading of the plan against the requirements. Rows DR-19 to DR-25
come from a review of the row pipeline change (crossbar ahead of one row
register per group, Row bus budget in the specification) by a reviewer who
had only the requirements and the specification. The status column says
whether the covering test or run exists and passes at the commit named in the
README.

.. list-table::
   :header-rows: 1
   :widths: 6 26 6 26 22 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Heads at rows 64 h apart. A bank-first arbiter lets each bank pick a
       row before the groups choose, and a pick that no group takes idles the
       bank: 1.2 to 2.9 reads per cycle instead of four.
     - high
     - Group-first allocation with a second pass in the same cycle.
     - Arbiter pipeline model; top bench run ``test=phase`` with the
       specification's out-of-phase bound.
     - passes (2,241 cycles against 4,411)

   * - DR-2
     - 15 heads start together and head 3 starts 10 cycles later. Round robin
       splits bank and bus between the two streams, and head 3 never merges
       back (2,052 cycles against 1,365).
     - high
     - The lowest requested row wins while a group's rows lie within 64 of
       each other, and round robin bounds the wait beyond that. The plan's 32
       rows were too few, because a second START comes 45 to 63 cycles after
       the first at the APB port.
     - Top bench run ``test=late`` at the shortest lag that APB allows (45
       cycles): the late head finishes within 1,060 cycles of its START, the
       heads of its group within 1,060 plus the lag (1,102 measured), since
       their bus carries the extra rows. The plan's 10-cycle lag cannot be
       produced at the ports.
     - passes at the APB lag of 45 cycles (1,049 and 1,102)

   * - DR-3
     - Scores 2.0 and 2.9375 with a floor max and the score's own fraction as
       the table index give the first row a share of 0.657, where 0.343 is
       right.
     - high
     - Ceiling running max, ``D = 16 m - S``, ``w = T[D mod 16] >> (D div 16)``.
     - Model unit test, tile bench run ``test=dr3``, and random scans against a
       floating-point softmax in the model tests.
     - passes

   * - DR-4
     - Drain and reload run in series with each scan, so back-to-back steps
       take about 1,180 cycles, not 1,046.
     - medium
     - No change. The next step's query depends on this step's output, so
       steps cannot overlap, and the requirement's figure is START to done.
     - Top bench run ``test=workload`` prints the START-to-START period beside
       ``scan_cycles``.
     - recorded: 1,216 cycles

   * - DR-5
     - At 32 lanes rows arrive twice as fast as the tile uses them, and row 1
       overwrites row 0 half-way, because the row bus has no ready.
     - medium
     - ``ROW_CYCLES`` in the package. The tile requests once per row time and
       the arbiter serves a tile at most once per row time.
     - Tile bench at ``LANES = 32`` (``make tile-lanes32``) and the tile's
       assertion that no row arrives while the previous one is in use.
     - tile bench passes at 32 lanes; no top run at 32 lanes

   * - DR-6
     - With results still draining, the next queries and START reach tiles
       that ignore them, and ``irq`` rises on old results or never.
     - high
     - A state per head at the top. Queries for a scanning head or one with a
       result pending wait, and START naming a head that is not loaded is
       refused.
     - Top bench run ``test=backpressure`` (``out_ready`` low for 1,000
       cycles).
     - passes

   * - DR-7
     - A START before any row is written hangs every head, and a 1,025th row
       overwrites row 0.
     - high
     - START with no row held ends with ``apb_pslverr``. ``kv_ready`` is low
       once 1,024 rows are held.
     - Top bench run ``test=emptyfull``.
     - passes

   * - DR-8
     - ``rst_core_n`` alone leaves the pclk half armed, so a START cut off by a
       core reset is answered with an error and then replayed.
     - medium
     - The pclk half sees the core reset through a synchronizer and clears its
       request. After its reset the core half ignores a request until it has
       seen it low.
     - Top bench runs ``test=reset_core``, ``test=reset_apb`` and
       ``test=reset_both``.
     - passes (115 reset points each)

   * - DR-9
     - DR-5 seen from the window: at 32 lanes the backlog grows by half a row
       per cycle.
     - medium
     - As DR-5.
     - As DR-5.
     - as DR-5

   * - DR-10
     - A K/V clear or a core reset between the beats of a row shifts every
       later beat by one.
     - medium
     - ``kv_last`` and ``qry_last`` with the framing rule of the
       specification.
     - Top bench run ``test=framing``.
     - passes

   * - DR-11
     - At the inner bank about 2,400 horizontal wires cross a cut that M4 to M6
       give about 2,380 tracks, and M6 over the macros is short by 12%.
     - high
     - The spine height is derived from the cut count at under 70% of the M4
       and M6 tracks. Group buses run in the strip on their own side.
     - Top global route with tile abstracts and macros placed, overflow read
       at the inner-bank cut (runs/).
     - passes at the cut: on the second pass 3,403 nets cross the cut at
       bank 1 on 48% of the M2, 44% of the M4 and 36% of the M6 tracks. The
       first pass left 829 overflow beside bank 1. The second pass's 570
       lies on M3 beside tile 2, and the third pass's global route left 39
       (runs/xattn_top_pass2.rst, runs/xattn_top_pass3_groute.rst)

   * - DR-12
     - A tile outline sized at exactly 58% from an estimate lands at 62 to 72%
       after scan and routing growth.
     - high
     - The outline is set from the trial's scan netlist area plus measured
       growth, then the top is derived.
     - Tile utilization after global placement, checked by the floorplan
       check in CI.
     - passes in CI (53.4% after global placement)

   * - DR-13
     - The SRAM row draws about 2.3 W/mm2, so the top's drop would be 1.9 to
       3.8% under the first split.
     - medium
     - 0.5% in the tile and 2.5% at the top, with bump-sized feeds at 40 um
       pitch or less over the spine.
     - Sign-off ``ir`` at the top with the locked SRAM power and the tiles'
       own run power.
     - open: on the twenty-seventh pass's routed ECO, sign-off ``ir`` at the
       top's sustained workload reads 2.06% on VDD and 2.58% on VSS against
       2.5%, worst on VSS at the clock distribution buffer
       ``clock_south_east_0_1`` (runs/xattn_top_pass27.rst); at the
       workload load the two levels would drop about 3.4% (2.58% and about
       0.85%), over the specification's 3%, an estimate that no run has
       measured. The twenty-sixth pass (routed, no ECO) read 2.24% and
       2.02%, worst on VDD at a branch repeater of the distribution node
       at x = 794 um (runs/xattn_top_pass26_eco.rst). Earlier: the second
       pass's sign-off gives 3.29% on VDD and 3.23% on VSS against 2.5%,
       worst in the cell rails along the north tile row, 16 um from the
       nearest M6 strap, while the spine averages 1.3 mV. The
       fourth pass adds an M6 pair along that edge, not yet read by ``ir``
       (runs/xattn_top_pass2_signoff.rst, runs/xattn_top_pass4.rst). At the
       sustained workload with bump-sized feeds, the twenty-second pass
       reads 2.57% and 2.52%, at stacked clock branch repeaters, and the
       twenty-fourth 2.77% and 3.37%, at the first repeaters of the
       branches that leave one distribution node (runs/xattn_top_pass22.rst,
       runs/xattn_top_pass24.rst). The twenty-fifth pass runs a node's
       branches on lines eight rows apart, which leaves 7 strong clock
       repeaters within 22 x 2 um instead of 20 (runs/xattn_top_pass25.rst)

   * - DR-14
     - The request window has no spare cycle, and the farthest bus wire is
       about 540 um, not 400.
     - medium
     - No stage may be added to the loop. The bus is repeated in the spine
       strips and must meet 722 ps in one cycle.
     - Placed, then flat, timing of the bank read register to tile row
       register path at SS.
     - open: flat timing at SS gives -419.7 ps on the first pass and
       -199.3 ps on the second (+150.1 ps at FF), with 102.4 ps of clock
       skew on the path. The third pass limits the slew into the tiles and
       reads -197.7 ps at global route, against -329.7 ps on the second.
       The fourth pass's designed tree clocks the select and bank registers
       with the far tiles' flops, and still reads -161.6 ps at global route.
       The crossbar now sits ahead of one row register per group, placed
       toward its tiles (DR-19 to DR-25), and the eighth pass reads +43.1 ps
       at placement and -5.3 ps after the tree on this path, not yet at
       global route (runs/xattn_top_pass2_signoff.rst,
       runs/xattn_top_pass4.rst, runs/xattn_top_row_pipeline.rst,
       runs/xattn_top_pass8.rst). Routed and flat-timed at SS, the
       eighteenth pass reads +225.1 ps, the twenty-fourth +218.3 ps and
       the twenty-sixth +201.0 ps (runs/xattn_top_pass18_signoff.rst,
       runs/xattn_top_pass24.rst, runs/xattn_top_pass25.rst); the
       twenty-seventh pass's routed ECO +199.6 ps (runs/xattn_top_pass27.rst)

   * - DR-15
     - A clock trunk from the south edge along the spine leaves about 490 ps
       unshared, which 5% OCV turns into about 49 ps of the 100 ps skew.
     - medium
     - The tree goes straight to the spine centre and balances from there.
       The tile's insertion is kept near 150 ps.
     - Flat timing of both levels at SS and FF, skew over the bank-read-to-tile
       and tile-request-to-queue register pairs.
     - open: flat timing gives 520.5 ps of clk_core skew at SS on the first
       pass and 179.1 ps (160.0 ps at FF) on the second, which balances each
       tile clock pin to the median of the top's registers. The DR-15
       request path went from -113.5 to +68.2 ps at SS. The fourth and fifth
       passes build the tree as planned here, a trunk to the spine centre
       and an H-tree to the tile pairs, with every branch padded to the
       tiles' flops: on the fifth pass every top leaf and tile flop lies
       within 41 ps at SS by the placement estimate, not yet flat-timed
       (runs/xattn_top_pass2_signoff.rst, runs/xattn_top_pass4.rst). Routed
       and flat-timed, the twenty-fourth pass reads 169.4 ps of skew at SS
       and 140.0 ps at FF, the leaves spreading more after the detailed
       route than at global route, and the request path +90.5 ps at SS
       (runs/xattn_top_pass24.rst). Its latest top register was clocked
       through a tap 170 um away. The twenty-sixth pass gives such
       registers taps of their own, and after the tree its top registers
       lie within 781.5 to 878.4 ps by the placement estimate, against up
       to 1,097.5 ps on the twenty-fifth; its clock branches still move by
       up to 85 ps between two global routes. Routed and flat-timed at SS
       it reads 162.2 ps of skew, top flops 767.5 to 1,010.8 ps, and the
       request path +110.4 ps (runs/xattn_top_pass25.rst). The
       twenty-seventh pass's routed ECO reads 129.4 ps at SS, tile flops
       838.7 to 902.8 ps and top flops 850.3 to 949.9 ps, and the request
       path +68.7 ps (runs/xattn_top_pass27.rst)

   * - DR-16
     - After a reset or K/V clear, a framing rule that drops beats up to the
       next ``kv_last`` loses the first good row, stores row 1 as row 0 and
       sets the error bit. A short row costs the good row after it, and the
       first query after reset is lost the same way.
     - high
     - After reset or clear the top expects beat 1. An early last discards
       only its fragment. Beats are dropped to the next last only when the
       final beat lacks it. The same rule holds for queries.
     - Top bench run ``test=framing`` and the model's framing tests.
     - passes

   * - DR-17
     - ``rst_core_n`` asserted asynchronously into the pclk half changes
       ``apb_pready`` and ``apb_pslverr`` inside the master's setup window.
       ``presetn`` asserted asynchronously in the core half can cut a START
       strobe, so heads are marked scanning without a start beat and ``irq``
       never rises.
     - high
     - Each reset reaches the other domain only through a two-flop
       synchronizer, both edges. ``rst_core_n`` is held for at least four
       ``pclk`` periods.
     - Top bench runs ``test=reset_core``, ``test=reset_apb`` and
       ``test=reset_both``, and the crossing check of sign-off.
     - bench passes; the crossing check passes on the first pass's layout
       once the handshake registers go by their netlist names

   * - DR-18
     - ``qry_ready`` as a function of ``qry_head`` in the same cycle leaves
       78 ps of the 1,111 ps for two port buffers, a 16-way select and the
       wire. Registering it alone lets a beat for a scanning head in.
     - medium
     - A one-query input buffer. ``qry_ready`` is a register of its free
       space, and a buffered query waits until its head is idle or loaded.
     - Top bench run ``test=qbuf``.
     - passes

   * - DR-19
     - With the row registers halfway between the farthest bank pin and the
       farthest tile pin, the bus stage keeps 129 ps at 400 um and only
       104 ps for lane 0 of tile 0 (420 um), while the SRAM stage keeps
       about 260 ps. OCV on the unshared clock takes about 49 ps more.
     - medium
     - Each bit is placed where both stages have equal slack, 34 um nearer
       the tiles than halfway (``flow/xattn_top/row_registers.tcl``), and the
       specification states both budgets with OCV. Measured at global route,
       the point lies 116 um nearer the banks.
     - Global route timing of both stages on the next pass.
     - open: at global route the sixteenth pass reads +140.3 ps for the bus
       stage and +40.6 ps for the SRAM stage; the routed passes have not
       reported the two stages apart

   * - DR-20
     - A bit placed beside a tile's pins (group 0 bits at x = 420 to 490 um
       are 19 um from tile 2's pins) has one clock to output and almost no
       wire into that tile, about 25 to 30 ps at FF, against 8 ps of hold
       uncertainty, OCV and skew.
     - medium
     - Hold on those branches is repaired by the flow and the routed ECO,
       and sign-off checks hold at FF.
     - Sign-off ``timing`` at FF and flat timing on the next routed pass.
     - open

   * - DR-21
     - The 2,176 SRAM output nets now reach four selects 400 to 600 um
       apart. At the old spacing that is 13,000 to 17,000 repeaters, against
       4,345 um2 of headroom under 52% on the second pass.
     - medium
     - The old group buses shrink to at most about 440 um, so most of their
       15,061 repeaters go. Repeaters and utilization are counted at the next
       placement.
     - Placement report of the next pass, CI's floorplan check.
     - open

   * - DR-22
     - Group 0's register site (x = 390 to 460 um, south strip) lies beside
       the channel between tiles 2 and 3, where 530 of the second pass's 570
       overflows were.
     - medium
     - None in the plan. The fifth pass's fence keeps the strip for the port
       buffers, and its global route had 19 overflows before repair.
     - Overflow at the next pass's global route.
     - met on the twenty-seventh pass: its global route stage ends with
       0 overflow on 14.60% of the tracks (runs/xattn_top_pass27.rst)

   * - DR-23
     - The cut through the inner bank was given as about 2,840 wires. The
       inner K macro's read data and the inserted beat also reach the far
       groups now.
     - low
     - Corrected in the specification: about 3,640 wires, 61% of the 5,930
       tracks of the 214 um spine.
     - Global route overflow on the next pass.
     - met on the twenty-seventh pass: 0 overflow at global route
       (runs/xattn_top_pass27.rst)

   * - DR-24
     - The pipeline table did not list the edge-3 select registers. A select
       taken from the edge-2 result one cycle late would load an idle bank's
       undefined word onto the bus as a row.
     - low
     - The table lists the edge-3 select, kind and valid registers. The
       select copies are loaded with the SRAM address.
     - Arbiter pipeline model (``make model``), whose invariants hold the
       row register valid exactly when its bus carries a row, and the top
       bench.
     - see the README

   * - DR-25
     - The arbiter pipeline model and the unit table still described bank
       read registers and 4 to 1 selects.
     - low
     - The model has one row register per group, loaded from the bank that
       its group selected, and the unit table comes from the new synthesis.
     - ``make model``, ``scripts/unit_sizes.tcl``.
     - see the README
