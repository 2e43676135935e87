Marengo-XATTN specification
===========================

Marengo-XATTN computes cross-attention for 16 decoder query heads against one
shared, grouped K/V head of up to 1,024 encoder rows. It is one of eight such
engines on the die. We build it as two levels on ASAP7: ``xattn_tile``, a
logic-only head tile hardened once and placed 16 times, and ``xattn_top``,
which holds the K/V buffer (12 SRAM macros), the bank arbiter, the row
crossbar, the result collector, the stream interfaces and the APB registers.
``clk_core`` runs at 900 MHz (1.111 ns) at the SS corner (0.63 V, 100 C), and
the APB side runs on ``pclk`` at 100 MHz, asynchronous to it.

What is seen at the ports and registers, with the handshakes and the cases
in which requests meet, is given in the Interface specification.

Normal operation
----------------

A decoder step runs as follows.

1. The encoder writes up to 1,024 K/V rows through the ``kv_`` stream. Rows are
   written once per utterance, from row 0, and stay until a K/V clear.
2. The host writes each head's softmax scale and reference exponent into its
   HEAD_CONFIG register, and sends each head's query through the ``qry_``
   stream. The top adds scale and reference and loads the query into the tile.
3. The host writes START with a head mask. Each masked tile scans the rows
   held, 0 to N-1, one row per cycle, and keeps its running max, denominator
   and 64 value accumulators.
4. When all started heads have finished, ``irq`` rises. Each head's result
   (64 accumulators, denominator and max, unnormalized) leaves on the ``out_``
   stream in seven 256-bit beats. The divide is done downstream.

Number formats
--------------

All arithmetic below is exact integer arithmetic, and the Python reference
model computes the same values bit for bit. ``>>`` on a signed value is an
arithmetic shift (it rounds toward minus infinity).

Elements
~~~~~~~~

* Q is INT8, two's complement.
* K and V elements are E2M1 (bit 3 sign, bits 2:1 exponent, bit 0 mantissa).
  We use twice the element value, ``k2``, an integer in -12..12:

  ====== === === === === === === === ===
  code   0   1   2   3   4   5   6   7
  ====== === === === === === === === ===
  value  0   0.5 1   1.5 2   3   4   6
  k2     0   1   2   3   4   6   8   12
  ====== === === === === === === === ===

  Codes 8 to 15 are the negatives of codes 0 to 7 (code 8 is zero).
* Each block of 32 elements has an E8M0 exponent, an unsigned byte ``e``
  standing for 2^(e-127). All 256 codes are exponents (0xFF is not a NaN here).
* Each head has a reference exponent ``ref`` (unsigned byte) and a softmax
  scale ``scale`` (unsigned 16 bits with 12 fraction bits, so 0 to 15.9998).
  The scale holds 1/sqrt(d) times log2(e), so that scores come out in base-2
  units.

Score
~~~~~

For one row and lanes j = 0..63 (block b = j div 32):

* Product ``p_j = Q_j * k2_j``, exact. ``|p_j| <= 128 * 12 = 1,536``.
* Block sums ``B_b = sum of p_j over the block``. ``|B_b| <= 32 * 128 * 12 =
  49,152``, so 17 signed bits hold them exactly.
* Block offsets ``dk_b = clamp(ek_b - ref, -7, 7)``.
* Aligned sum ``A = B_0 * 2^(dk_0 + 7) + B_1 * 2^(dk_1 + 7)``, a 32-bit
  fixed-point value with 8 fraction bits of the product scale (the extra bit
  is the factor 2 of ``k2``). Its magnitude is at most ``2 * 49,152 * 2^14 =
  1,610,612,736``, below 2^31, so the 32-bit saturation that the requirements
  ask for can never act and the RTL holds no clamp at this point.
* Score ``S = sat16(rne(A * scale / 2^16))``, in sixteenths of a base-2 unit.
  ``rne`` rounds half to even: with ``x = A * scale``, ``q = x >> 16`` and
  ``r = x - q * 2^16``, the result is ``q + 1`` if ``r > 2^15`` or if
  ``r = 2^15`` and ``q`` is odd, else ``q``. ``sat16`` clamps to
  -32,768..32,767. So the score covers -2,048 to 2,047.9375 base-2 units.

Running max and weight
~~~~~~~~~~~~~~~~~~~~~~

The running max is an integer at or above every score so far:

* ``c_k = (S_k + 15) >> 4``, the ceiling of the score (-2,048..2,048).
* ``m_k = max(m_(k-1), c_k)``, with ``m_0 = -2,048`` at each start beat. ``m``
  is a 13-bit signed integer.
* Distance ``D_k = 16 * m_k - S_k``, 0..65,536 (17 bits).
* Rescale shift ``sh_k = m_k - m_(k-1)``. A shift above 7 clears.
* Weight ``w_k = T[D_k mod 16] >> (D_k div 16)``, where the 10-bit table holds
  ``T[f] = round(512 * 2^(-f/16))`` (U1.9, half rounded up):

  === === === === === === === === === === === === === === === === ===
  f   0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
  === === === === === === === === === === === === === === === === ===
  T   512 490 470 450 431 412 395 378 362 347 332 318 304 292 279 267
  === === === === === === === === === === === === === === === === ===

  A shift of 10 or more gives 0. The weight is 2^(S/16 - m) to table
  precision.

Taking the max as the floor with the score's own fraction as the index
inverts weights within one integer step. Two rows with S = 32 (2.0) and
S = 47 (2.9375) show it. With the ceiling, ``m = 3`` after both rows,
``D = 16`` and ``1``, and the weights are ``T[0] >> 1 = 256`` and ``T[1] =
490``, so the first row's share is 256 / 746 = 0.343, as 2^2 / (2^2 + 2^2.9375)
gives. A floor max of 2 with the fraction as index gives 0.657.

Value accumulation
~~~~~~~~~~~~~~~~~~

* V block offsets ``dv_b = clamp(ev_b - ref, -7, 7)``.
* Aligned weight ``a_b = (w_k << (dv_b + 7)) >> 7``, that is ``w * 2^dv``
  truncated, 0..65,536 (17 bits).
* Product ``pv_j = a_b * v2_j`` with ``v2`` twice the V element, as ``k2``.
  ``|pv_j| <= 786,432``.
* Accumulators, 24 bits signed:
  ``acc_j = sat24((acc_j >> sh_k) + pv_j)``, or ``sat24(pv_j)`` when the shift
  clears. ``sat24`` clamps to -8,388,608..8,388,607. This is the only sum that
  can overflow.
* Denominator, 24 bits unsigned: ``den = (den >> sh_k) + w_k``, or ``w_k``
  when the shift clears. It never exceeds 1,024 * 512 = 2^19, so it needs no
  clamp.
* All accumulators, the denominator and ``m`` are cleared by a start beat.

The normalized output of lane j is ``acc_j / (2 * den)`` in units of
2^(ref - 127).

Result layout
~~~~~~~~~~~~~

A tile's result is 25 beats of 64 bits. Beat i (0..23) holds bits
``64 i + 63 .. 64 i`` of the packed accumulators, in which ``acc_j`` sits at
bits ``24 j + 23 .. 24 j``. Beat 24 holds ``den`` at bits 23:0 and ``m``
sign-extended to 16 bits at bits 39:24, and zero above.

The collector packs four tile beats into one 256-bit output beat, tile beat
``4 k + i`` at ``out_data[64 i + 63 : 64 i]`` of output beat ``k``. Output
beat 6 carries tile beat 24 in bits 63:0 and zero above, with ``out_last``.

Row bus
-------

Each group of four tiles shares one 544-bit row bus. ``row_valid`` selects
the tiles that take the beat, and ``row_kind`` says what it is.

========= ======================= ======================== ================
bits      row beat                query beat               start beat
========= ======================= ======================== ================
8j+3:8j   K element j             Q element j, low nibble  [10:0] row
                                                           count N
8j+7:8j+4 V element j             Q element j, high nibble zero
519:512   K exponent, lanes 0-31  scale [7:0]              zero
527:520   K exponent, lanes 32-63 scale [15:8]             zero
535:528   V exponent, lanes 0-31  reference exponent       zero
543:536   V exponent, lanes 32-63 zero                     zero
========= ======================= ======================== ================

``row_kind`` is 1 for a row, 2 for a query and 3 for a start (0 is idle).

Tile
----

The tile processes one row per cycle in a feed-forward pipeline (score,
alignment, scale, max, weight) and then a one-cycle accumulate loop. Each
accumulator, the denominator and the running max update from the previous
cycle's value. The max is computed one stage ahead of the accumulators, and
the rescale shift is registered (replicated to cut fanout), so the loop holds
a shifter, a product select, a three-input add and a clamp. No multicycle
path is used.

Pipeline
~~~~~~~~

Edges count from E0, the ``clk_core`` edge at which a row is registered in
the row input register. At ``LANES = 64``:

===== ==================================================================
edge  registered
===== ==================================================================
E0    row input register (kind and 544 bits) at the pin edge
E1    sums of four lane products, clamped block exponent offsets
E2    block sums ``B_0``, ``B_1``
E3    aligned sum ``A``
E4    two 8-bit partial products of ``A`` and the scale
E5    score ``S``, rounded and saturated
E6    running max ``m``, distance ``D``, rescale shift
E7    weight, the two aligned block weights and the shift, in copies
E8    accumulators and denominator
E9    ``res_valid`` and result beat 0, after row N-1 only
===== ==================================================================

The V elements wait in a delay line of 6 + ``ROW_CYCLES`` stages and meet
their row's weights at E8. The V offsets travel with the score pipeline.

At ``LANES = 32`` (``ROW_CYCLES = 2``) a row stays in the row register for
two cycles. The score array takes lanes 0-31 in the first and lanes 32-63 in
the second, and 32 update units serve the two halves of the accumulators in
turn. Half 0 updates at E9, half 1 at E10, and ``res_valid`` rises at E11.

Because the row bus has no ready, the row time is paced from both ends. The
tile issues at most one request per ``ROW_CYCLES`` cycles, and the arbiter
serves a tile at most once per row time and sends it no beat of any kind in
the cycle after another. A 16-head scan then takes about 2,080 cycles, so
``LANES = 32`` cannot meet the 1,060-cycle figure. The tile testbench
measures 2,065 cycles from start beat to first result beat over 1,024 rows at
32 lanes, against 1,040 at 64.

Request generator
~~~~~~~~~~~~~~~~~

A start beat loads N (1..1,024) and clears the accumulators, denominator and
max. If the start beat is registered at edge S0, the first request
(``req_row = 0``) is registered at S0 + 1. The generator then issues rows 1 to
N-1 in order, at most one every ``ROW_CYCLES`` cycles, while fewer than 6
requests are outstanding. A request is outstanding from the edge at which
``req_valid`` is registered to the edge at which its row is registered at the
row input. Rows come back in request order.

A start beat with N = 0 clears the tile and offers a zero result
(``m = -2,048``) a few edges later. The edge is free, since the top does not
send one.

Result
~~~~~~

``res_valid`` rises at E9 of row N-1 with beat 0 on ``res_data``. A beat
transfers at an edge at which ``res_valid`` and ``res_ready`` are both high,
and the next beat is on ``res_data`` after that edge, so the tile can give one
beat per cycle. ``res_valid`` and ``res_data`` hold until the beat is taken.
After beat 24 is taken ``res_valid`` falls and the tile is idle.

Beats in the wrong state
~~~~~~~~~~~~~~~~~~~~~~~~

The tile takes a query or start beat only while idle (no scan and no result
held), and a row beat only while it scans. Any other beat is a protocol error.
The tile drops it and its assertion ``beat_in_state`` reports it. At
``ROW_CYCLES = 2`` no beat may arrive in the cycle after another beat
(assertion ``row_register_free``). The top's head states and the arbiter's
row-time rule keep both from happening.

Reset
~~~~~

``rst_n`` is synchronous and is registered once inside the tile (two copies,
for control and datapath), so the tile acts on it one edge late. At the edge
that first samples ``rst_n`` low the tile still works normally, and it is
clear after the next edge. After release, a beat at the edge that first
samples ``rst_n`` high is lost, and the tile takes beats from the next edge
on. The top's side of this is in the Resets section.

Top
---

Request and row pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

Edges count from the edge at which a tile's request register changes.

===== ===============================================================
edge  registered
===== ===============================================================
0     tile request register (``req_valid``, ``req_row``)
1     that tile's request queue in the arbiter, depth 6
2     arbitration result: per bank address and enable, per group bank
      select, row kind and tile valid mask
3     SRAM samples the address, and the group select (four copies per
      group: one bank or the beat), kind and valid registers and the
      beat's second insertion register
4     group row register (544 bits, one per group), after the crossbar,
      and the group bus kind and valid registers
5     tile row input register, after the group bus
===== ===============================================================

The round trip is 5 edges, so 5 requests are outstanding after each edge in
steady state, and a window of 6 is what one row per cycle needs. With a
window of 5 a lone scan gets 5 rows in 6 cycles. No register stage can be
added to this loop, because one more stage costs one cycle in seven and the
scan would take about 1,195 cycles.

Rules that the pipeline must keep:

* The latency from the arbitration result register to the tile row input
  register is 3 edges for all banks, groups and beat kinds. Rows
  stay in request order only because of this, since the arbiter may grant a
  tile's next row in another bank one cycle after its previous one.
* A served request leaves its queue one edge after it is served. Meanwhile
  the arbiter looks at the queue's second entry, so the round trip stays at
  5 edges.
* A group row register is loaded only in a cycle in which its group takes a
  row or an inserted beat, and it selects exactly one bank's output or the
  beat, so a macro's undefined output after an idle cycle cannot reach a
  bus.
* The crossbar sits between the SRAM outputs and the group row registers,
  and each group's register is placed along the spine toward its own tiles
  (Row bus budget), with the group's kind register and its tiles' valid
  registers. The register's output is the group bus.

Arbitration
~~~~~~~~~~~

The arbiter decides in one cycle which row each group bus carries. Only the
oldest request of each tile takes part, which keeps rows in order per tile.
The rules below are those of the RTL.

A tile is eligible in cycle c when all of these hold:

* its queue holds a request,
* at ``ROW_CYCLES = 2``, it took no beat (row, query or start) in cycle c-1,
* its group bus does not carry a query or start beat in cycle c,
* its oldest request is the one the arbiter planned for (see below).

First pass:

1. Each group offers one row. If the rows of its eligible tiles lie within 64
   of each other (largest minus smallest at most 64), it offers the lowest
   row, ties to the lowest tile index. Otherwise it offers the row of the
   first eligible tile after the tile whose row its bus carried last, in tile
   order (round robin).
2. Each bank (row mod 4) grants one of the rows offered to it. If the offers
   of the offering groups in cycle c-1 lay pairwise within 64, the group
   whose offer was lowest in cycle c-1 wins, ties to the lowest group.
   Otherwise a round-robin pointer over groups picks the first group after
   the last round-robin winner, and only such a grant moves the pointer.
3. All groups that offered the granted row take it, so the read is a
   broadcast.

The bank rule uses the offers of the previous cycle to keep the compare off
the critical path. It changes only which request goes first, not which row a
tile receives. A group that offered nothing in cycle c-1, because none of its
tiles was eligible or its bus carried a query or start beat, counts in the
bank rule as having offered row 0. A core reset sets every group, bank and
free pointer to 0 and counts every group as having offered row 0, so the
first round-robin choice after it searches from index 1.

A group whose offer tile was planned as served in cycle c-1 but was not, or
the reverse, does not take its own offer in step 3, because its planned bank
may not hold that row. It goes on to the second pass.

Second pass, for each group that took nothing:

4. The group's candidate in each bank is the lowest row of its eligible tiles
   in that bank. It takes the candidate in the first bank after its free
   pointer to which no group offered in step 1, and the free pointer moves to
   that bank. If two groups choose the same bank, the lower group wins and
   the other takes nothing, even with equal rows. A group does not join a row
   that another group took in the first pass.

Service:

5. Each eligible tile whose oldest request equals the row on its group bus
   is served. A bank that no group uses is not read.

Query and start beats take their group bus for the cycle ahead of rows (see
below). Each group that holds a named tile carries the beat and takes no row
in that cycle, and the other groups are arbitrated as usual.

To meet the clock, the offers, the per-bank candidates and the eligibility of
cycle c+1 are computed in cycle c for each of the five outcomes of the group
bus (nothing, or the row of tile k) and selected at c+1. A request that
reaches an empty queue is planned with a predicted row, the row after the
tile's previous request (0 after a start beat). A wrong prediction costs that
tile one cycle and cannot deliver a wrong row.

The plan counts a tile as eligible in cycle c+1 if in cycle c its queue holds
a request or a push is still to come in its scan. Pushes are to come from the
cycle after the start beat is inserted until the tile's Nth request reaches
the queue, so a tile is planned with its predicted row before its first
request arrives, and again whenever its queue runs empty. A planned row takes
part in steps 1 to 4 like a real request. Its group can offer it and win a
bank with it, and the bus then carries it and the group's pointer moves to
that tile, but no tile is served. For a head whose START executes at edge X,
row 0 is planned in the cycles that end at edges X + 4 to X + 7, and the first
row is served at the earliest in the cycle that ends at X + 8. After a cycle
in which the bus carried the planned row, the tile was planned as served and
was not, so in the next cycle its group does not take its offer, but the
offer still counts in the bank rule.

With 16 heads in phase all tiles want row r, one bank reads it and all four
groups take it, so each tile gets one row per cycle. Out of phase each bank
reads one row and each group bus carries one, so about four rows per cycle
reach the tiles. The out-of-phase bound is given under Out of phase below.

Query and start beats
~~~~~~~~~~~~~~~~~~~~~

Query and start beats enter the row path through one insertion register,
one beat per cycle, with the mask of the tiles that take it. A beat offered
in cycle c is registered with the arbitration result at the end of c and
follows the same three stages as a row, so it is in the tile row input
register four edges after the insertion register was loaded. The beat is
loaded into the row register of every group that carries it, in place of a
bank's output, so each group row register selects one of five sources (four
banks or the beat). Groups blocked by the beat offer nothing and take no
row in that cycle.

The top does not offer a query and a start beat in the same cycle. A query for
a head is offered before that head's start beat, because START names only
loaded heads, so a head's query beat always reaches its tile first.

K/V buffer and framing
~~~~~~~~~~~~~~~~~~~~~~

Row r lives in bank r mod 4 at address r div 4. Each bank has a K macro and a
V macro (``fakeram7_256x256``, one 4-bit element per nibble) and an exponent
macro (``fakeram7_256x32``). The encoder sends each row as three 256-bit
beats: K elements, V elements, then the four exponents in bits 31:0 (K block
0, K block 1, V block 0, V block 1 from the low byte), with ``kv_last`` on the
third. Each beat is written straight into its own macro, through one register
stage, two edges after it is taken.

Framing follows the beat count. After a reset or a K/V clear the top expects
beat 1.

* ``kv_last`` on beat 3 completes the row, and the row count advances.
* ``kv_last`` on beat 1 or 2 ends a short fragment. The fragment is
  discarded, the framing error bit is set, and the next beat is beat 1. So a
  short row costs no good row after it.
* Beat 3 without ``kv_last`` sets the error bit, and the top drops beats up to
  and including the next one with ``kv_last``.

A discarded row's beats may already be in the macros at address ``rows held
div 4``. The next complete row overwrites them, and no scan reads them,
because a scan covers only the rows held. A K/V clear empties the buffer and
restarts the framing but keeps the error bit. A beat taken in the same cycle
as a K/V clear is dropped without setting the error bit.

Writes and scans are exclusive. The stream is held while a START is being
checked and while any head scans, and a row left half-written by a START is
not counted in N. Its remaining beats are taken after the scan. The stream is
also held once 1,024 rows are held, so a 1,025th row is not written.

The query stream follows the same framing rule with two beats and
``qry_last``, and has its own error bit.

Head states
~~~~~~~~~~~

The top keeps a state per head:

============== ===================================== =====================
state          entered when                          left when
============== ===================================== =====================
idle           reset, or the head's last output beat a query is sent
               is taken
loaded         the query is sent to the tile         START names the head
scanning       START names the head                  the tile raises
                                                     ``res_valid``
result pending the tile raises ``res_valid``         last output beat taken
============== ===================================== =====================

The top registers ``res_valid`` before it acts on it, so the head becomes
result pending two edges after the tile raises ``res_valid``.

A query enters a one-query input buffer. ``qry_ready`` is a register that is
high while the buffer has room. A buffered query is sent to its tile as soon
as its head is idle or loaded (a new query replaces a loaded one), with the
scale and reference from its HEAD_CONFIG register at that time. A query for a
head that is scanning or has a result pending waits in the buffer, and the
stream waits behind it. The top sends a query to a head only after the tile
has given its last result beat, since the head leaves result pending only
when the last output beat is taken.

START
~~~~~

START names heads by mask (bits 15:0). It is refused with ``apb_pslverr``,
and starts nothing, if the mask is zero, if any named head is not loaded, or
if no row is held. Otherwise all named heads become scanning, and the start
beats, with N equal to the rows held at that edge, go to all named tiles in
the same cycle. Heads not named are not touched. The check reads the head
states one cycle after the START is decoded, and a query send waits for that
cycle, so the check always sees settled states.

``irq`` is set at the edge at which no head is scanning any more and at least
one was in the cycle before. It is cleared by a write of 1 to IRQ_STATUS bit 0
or by the next accepted START. A set and a clear in the same cycle leave it
set. If a START is accepted in the cycle in which the last scanning head
finishes, ``irq`` does not rise until the newly started heads finish.

Results
~~~~~~~

The collector has one lane per group. A lane reads one tile's 25 beats at a
time, the lowest-numbered tile of its group with a result first, packs them
into seven 256-bit beats and offers them on ``out_``. The four lanes share the
output round robin, one beat at a time, so beats of heads in different groups
can interleave, while the beats of one head always leave in order. Each beat
carries ``out_head`` and the seventh carries ``out_last``.

A lane's ``res_ready`` is a register. Its next value is decided without the
tile's ``res_valid`` of the same cycle, because that wire crosses up to
600 um of the spine, so the lane counts every beat that it offers to take as
taken. A tile that holds ``res_valid`` high, as the tile does from its first
result beat to its last, drains at one beat per cycle. After a cycle in
which ready was high and no beat came, ready may be low for one cycle, and
it is never high while the lane has no room.

A lane that is idle when its tile raises ``res_valid`` at edge V takes tile
beats 0 to 3 at edges V + 3 to V + 6 and holds the first output beat from
V + 7. If no other lane holds a beat, ``out_valid`` rises at V + 8, and with
``out_ready`` high the beat is taken at V + 9, 18 edges after the tile
registered row N-1.

APB and clock crossing
~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk``. It holds each access and hands it to
``clk_core`` by a four-phase request and acknowledge handshake through
two-flop synchronizers. The registers themselves are in ``clk_core``. The
held address, write data, read data and response cross as qualified data,
stable while the request or the acknowledge that qualifies them is high.

An access runs as follows, with T1 the ``pclk`` edge at which the slave takes
it:

1. The request rises after T1. The core half sees it after 2 or 3
   ``clk_core`` edges.
2. One edge later the access is captured, and at the next edge, X, its
   execute cycle begins: a write lands at X + 1, a read returns the register
   as it stands after X, and a START is checked in the cycle that ends at
   X + 1.
3. One edge later the acknowledge and the response are registered, 4.4 to
   6.7 ns after T1.
4. The acknowledge is synchronized at T2 and T3, and ``apb_pready`` is
   registered at T4.

The request register changes at T1, and the first ``clk_core`` edge after T1
takes it into the synchronizer unless that edge falls within the flop's setup
and hold window around T1, in which case the next edge does. So X is the
fourth ``clk_core`` edge after T1, or the fifth after a late sample, and for
a START it is edge X of Scan time. When no head scans
and fewer than 1,024 rows are held, ``kv_ready`` falls at X. While a head
scans, X is seen at no port.

The core half takes a request only if it has seen the request low since its
own reset and since the last acknowledge. So a request left high across a
core reset is not executed twice.

Scan time
~~~~~~~~~

For one START of 16 heads over N rows, counted in ``clk_core`` edges:

================================================== =================
step                                               edges
================================================== =================
pclk edge T1 to the START's execute cycle (X)      4 or 5
X to start beats in the tile row registers (S0)    5
S0 to the first request                            1
request to its row in the tile row register        5
row N-1 to ``res_valid``                           9
row N-1 to ``irq``                                 11
================================================== =================

With N = 1,024 and no stall, row 1,023 is registered at S0 + 1,029 and ``irq``
rises at S0 + 1,040, which is about 1,040 cycles after T2, the first ``pclk``
edge that samples ``apb_penable`` high. The top testbench's workload run
(seed 1) measures 1,040 cycles from that edge to ``irq``, against the
specification's 1,060. Back-to-back decoder
steps took 1,216 cycles START to START in the same run, with the drain and the
next queries in series, because the next query depends on this step's output.

The 1,060-cycle figure applies to heads started by one START. A head started
d cycles after the others of its group, with d at most 64, merges with them
under the lowest-row rule. The late head then finishes within 1,060 cycles of
its own START, and the other heads of its group finish within 1,060 + d
cycles of theirs, because their bus must carry the d rows that the late head
is behind. Heads of other groups keep the 1,060-cycle bound. Every bound
after a START counts from that START's T2, and d is the difference of the two
STARTs' T2.

The merge distance is 64 rows, not the plan's 32, because two START writes
are at least five ``pclk`` periods apart at the APB port (45 to 63 cycles).
With 32 rows a head started by its own START never merged: its group shared
the bus round robin and the late run measured 2,021 cycles from the late
START to ``irq``. With 64 rows the same run (seed 3, lag 45 cycles) measures
1,049 cycles for the late head and 1,102 for the heads of its group. The
plan's case of a 10-cycle lag cannot be produced at the ports.

Out of phase
~~~~~~~~~~~~

In the out-of-phase case each head is started by its own START, head h about
64 h cycles after head 0 (within 9 cycles), over 1,024 rows. The heads of a
group start about 64 rows apart, so the lowest-row rule lets each later head
catch up and merge. The
bound is that ``irq`` rises at most 4,411 cycles after the START of head 12.
Group 3 cannot begin before that START, and its bus must carry up to 4 x
1,024 = 4,096 rows, one per cycle. We allow 5% of the bus cycles for bank
collisions in the second pass and 100 cycles for the pipeline and the
handshakes, so 4,096 / 0.95 + 100 = 4,411.

Measured so far:

* Top testbench, phase run (seed 3), with the 64-row distance: ``irq``
  2,241 cycles after the START of head 12 and 3,015 after that of head 0,
  because the later heads now merge. With the 32-row distance the same run
  gave 3,862 and 4,636 (seed 2), and an earlier arbiter 4,382 (seed 15).
* Row path scratch bench, with the 32-row distance: 3.99 rows per cycle
  while all heads are active after out-of-phase starts (4,807 cycles from
  first to last row), 4.00 rows per cycle for heads held 64 rows apart, and
  16.00 in phase. A head started 10 cycles late merged 13 cycles after its
  start beat. These are scratch-bench figures only, taken at the row path
  ports without the APB crossing.

Resets
------

Both resets are active low. Each is asserted asynchronously into its own
domain's reset synchronizer and released through it on the second edge. All
other flops have a synchronous reset, because ASAP7's scan flops have no
asynchronous reset. Each reset reaches the other domain only through a
two-flop synchronizer, both edges, so neither changes the other domain's
outputs between its clock edges. The row path and each tile get a registered
copy of the core reset, one edge behind the rest of the core. Each copy is a
replica instance, which synthesis cannot merge with its twins, so that each
can be placed near its tile. Merged, one register drove all sixteen tiles
and the row path, and on the twenty-fourth pass its path to tile 0 missed
setup by 54.2 ps at SS.

``rst_core_n`` alone clears all ``clk_core`` logic: head states, the rows
held, both framing states and error bits, HEAD_CONFIG, ``irq``, the arbiter,
the collector, the tiles and the core half of the handshake. The SRAM
contents stay but are no longer held rows. ``kv_ready``, ``qry_ready`` and
``out_valid`` are gated by the synchronized reset and fall at once. The pclk
half sees the core reset after 2 or 3 ``pclk`` edges. From then until it sees
the release, it ends each access with ``apb_pslverr`` and no effect, and it
drops a request in flight.

No stream takes a beat while the logic behind it is in reset, and an APB
access during a core reset ends with ``apb_pslverr`` and has no effect.

``presetn`` alone clears the pclk half. The core half sees it after 2 or 3
``clk_core`` edges, drops its acknowledge and takes no request until it has
seen the request low after the release. A write that the core half captured
before that completes in ``clk_core``. One that it had not captured is not
executed. Streams, head states and registers are not touched.

Minimum lengths
~~~~~~~~~~~~~~~

Both resets must be held low for at least 4 ``pclk`` periods (40 ns).

For ``rst_core_n`` the length is set by the handshake, not by the
``clk_core`` logic, which clears in 3 ``clk_core`` edges (the core on the
first, the row path on the second and the tiles on the third). The pclk half
must drop its request before the core half leaves reset. The core half's
request synchronizer comes out of reset low and arms the handshake, so it
would execute a request still held high, although the pclk half answers that
access with ``apb_pslverr``. In the worst case the reset is asserted just
before a ``pclk`` edge whose sample resolves high. The next edge captures it,
the one after brings it out of the synchronizer, and the slave drops the
request at the fourth edge, about 30 ns after assertion. The core half
samples the request again about 2 to 3 ns after release, so the reset must
last about 28 ns. We require 40 ns, one ``pclk`` period of margin. In the
control block's reset sweep a 12 ns core reset let cut-off writes land after
the reset.

For ``presetn`` one ``pclk`` period would do. The pclk half's synchronizer
holds its reset for 2 edges after release, and the core half sees it within
3 ``clk_core`` edges. We keep 4 periods so that one figure holds for both
resets alone and together.

Tile reset latency
~~~~~~~~~~~~~~~~~~

The tiles leave reset later than the logic that feeds them. With R the edge at
which the core's synchronized reset is released, the top's own logic works
from R + 1, each tile's ``rst_n`` rises at R + 1, and a tile takes beats from
R + 3. The earliest beat the top can send after a reset is a query. The
stream is ready from R + 1, two beats transfer at R + 2 and R + 3, the query is
offered at R + 4 and reaches the tile row register at R + 8. So no beat can
reach a tile within its one-edge reset latency. At assertion, a tile may still
issue a request or take a row on the two edges after the core clears, and
both are cleared with it.

Protocol models
---------------

The request, merge and delivery protocol between the tiles and the banks is
checked in two Murphi models under ``model/murphi``, which ``make model``
builds with rumur and runs. The run fails if a property fails, if a verifier
does not finish within 300 s, or if its log does not end in a result. It is
not part of CI.

* The message model has each tile, the arbiter, each bank and the host as a
  process driven by messages (request, read, row beat, query beat, start
  beat, result). A message that a state does not expect is an error. The
  arbiter may choose any row and any set of groups, so every policy that
  serves oldest requests and broadcasts to whole groups is covered. The K/V
  rows can be rewritten once between scans.
* The pipeline model steps the arbiter cycle by cycle with all registers of
  the row pipeline: the tile request register, the request queues, the
  arbitration result, the SRAM address stage, the group row registers and
  the tile row input registers, with the tile's outstanding count and window.
  It has no stall and no bypass. The host may send query beats and START in
  any of the first 12 cycles.

Both models use the smallest size at which requests collide.

=================== ============================ ============================
item                message model                pipeline model
=================== ============================ ============================
groups x tiles      2 x 2                        2 x 2
banks               2                            2
rows per scan (N)   3                            8
window, queue depth 2                            6
near distance       not modelled                 2 rows (64 at full size)
``ROW_CYCLES``      not modelled                 1 and 2
scans per head      1                            1
=================== ============================ ============================

Both models check these properties:

* A tile takes a row beat only while it scans and has a request outstanding,
  and the row is its oldest outstanding request. Rows therefore arrive in
  request order.
* The row beat carries the row stored at that address in the current K/V
  generation.
* A request queue holds the tile's outstanding requests in order and does
  not overflow.
* A query beat reaches only an idle or loaded tile, and a start beat only a
  loaded one.
* Each issued request is served and each scan ends (rumur liveness).

The pipeline model also checks that each bank read is taken by a group, that
no tile gets two rows less than ``ROW_CYCLES`` cycles apart, that an
oldest request waits at most 6 cycles at the head of its queue, and that heads
started by one START, with no other beat after it, get a row every
``ROW_CYCLES`` cycles from their first row on.

=================================== ========== ======= =======
run                                 states     time    result
=================================== ========== ======= =======
message model                       2,026,576  84 s    pass
pipeline model, ``ROW_CYCLES`` = 1  503,442    33 s    pass
pipeline model, ``ROW_CYCLES`` = 2  566,041    40 s    pass
=================================== ========== ======= =======

Each model was also run once with a rule broken on purpose, and failed: an
arbiter that serves a tile whose oldest request differs, a window of 5, a
missing ``ROW_CYCLES`` hold, rows winning the bus over a start beat, a wrong
bank address, and a K/V rewrite during a scan. These runs are not kept.

Rules settled by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The fixed 3-edge latency from the arbitration result to the tile row
  register, for all banks, groups and beat kinds. With independent bank
  latencies the message model delivered row 1 before row 0.
* Step 5 serves only eligible tiles. Without that, a tile whose queue holds
  two requests at ``ROW_CYCLES = 2`` would be served in two consecutive cycles
  and get a row while the previous one is still in use.
* A query or start beat wins its group bus in the arbitration stage, before
  any row is popped. If rows win, the start beat is lost and the head never
  ends.
* A tile that is not served keeps its oldest request and stays eligible.
* The tile registers its first request on the edge after its start beat, and
  the top sends a query to a head only after its tile has given its last
  result beat.

The models use some rules in a form that differs from the RTL's:

* Group pointer. The model moves it only when a round-robin offer is granted
  in the first pass, and showed that moving it at the offer raises the wait
  bound from 6 to 7 cycles (8 with three tiles per group). The RTL moves it
  to the tile served on every take, a form that also passed at 2 x 2 with the
  bound of 6.
* Bank grant. The model compares the offers of the same cycle. The RTL uses
  the relations of the previous cycle. This form is not modelled.
* Second pass. The model takes the lowest row in a free bank, groups in order
  0 to 3. The RTL picks the free bank by a rotating pointer per group, with
  the lower group winning a clash. The rotating pointer is not modelled.
* Unconfirmed offers. The RTL plans each offer a cycle ahead and drops an
  offer whose plan proved wrong (step 3). The models have no planning.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Four tiles per group, four banks, 1,024 rows and the 64-row distance. The
  wait bound of 6 holds for the modelled size only. The out-of-phase rate is
  left to the testbench.
* Result collection, the output stream, APB, resets and the framing of the
  streams. K/V writes appear only in the message model, as one rewrite of all
  rows between scans.
* More than one scan per head, and host beats after the first 12 cycles of
  the pipeline model.
* A 2 x 3 run passed all safety properties with the wait bound of 6, but its
  liveness proof did not finish within 5 minutes, so it is not in
  ``make model``.

The counterexamples map onto top testbench runs: the window onto the
workload run (16 heads in phase), beats ahead of rows onto the midscan run
(query and start beats while other heads of the group scan), and catch-up
onto the late run. A row delivered out of order changes the result, so the
result checks against the model catch it at the ports. The top testbench
runs at ``LANES = 64`` only, so no top run covers the ``ROW_CYCLES = 2``
cases yet.

Floorplan and clocking
----------------------

Budgets
~~~~~~~

========================== ==================================================
item                       limit
========================== ==================================================
clk_core                   1.111 ns in func, 10 ns in shift, uncertainty
                           33 ps setup and 8 ps hold
pclk                       10 ns, asynchronous to clk_core
tile ports (func)          722 ps in and out, against the mean clock arrival
top ports (func)           500 ps, APB ports 5 ns
all ports (shift)          5 ns
clk_core skew              100 ps across both levels, measured flat
SLVT share                 at most 32% of cells per level
utilization                tile 58%, top 52%, channels at most 12 um
routing layers             tile M1-M6, top M1-M7, M8-M9 for power
static IR drop             tile 0.5%, top 2.5%
die area                   tile at most 15,080 um2, top at most 545,400 um2
========================== ==================================================

The die area limits joined the locked limits at RTL freeze. Each is the
outline at one point under the specification's 58% (tile) and 52% (top)
utilization plus the core's margin ring, from the frozen areas in the run
record "RTL freeze". The measured dies are 148.662 x 100.170 um = 14,891 um2
for the tile (tile sign-off) and 1,270.566 x 424.710 um = 539,622 um2 for the
top (twenty-seventh pass's floorplan).

Planned sizes
~~~~~~~~~~~~~

The requirements estimated about 28,000 cells for the tile and about 18,000
plus the macros for the top. The locked limits plan 56,000 and 36,000 cells,
and sign-off's ``size`` check allows 1.5 times that, buffers and ties aside.
The frozen RTL synthesizes to about twice the tile estimate and three times
the top estimate, and we plan from these figures:

===== ============= ============ ============= ==================== ==========
level estimate      size limit   synthesized   buffers and ties     run
                                               aside
===== ============= ============ ============= ==================== ==========
tile  about 28,000  84,000       60,192        56,143               tile
                                                                    sign-off
top   about 18,000  54,000       53,415        49,223               eighth
      plus macros                                                   pass
===== ============= ============ ============= ==================== ==========

The top's count leaves out its 16 tiles and 12 SRAMs. It lay 491 cells under
the limit before the crossbar moved ahead of the row registers (Row bus
budget), and lies 4,777 under it since.

The tile is built with 64 lanes, the only lane count that meets the
1,060-cycle figure. At 32 lanes the row time doubles and a 16-head scan takes
about 2,080 cycles (Pipeline), while the tile shrinks only to 37,974 cells,
because the 64 accumulators, the value delay line and the result path stay
(run record "Tile RTL timing: replicated registers and the lane adder").

The breakdown by unit below comes from ``scripts/unit_sizes.tcl``, which runs
the flow's synthesis on the frozen RTL with the flow's settings (``read_slang``,
SS Liberty of LVT, RVT and SLVT, ``-noabc`` in ``synth``, no adder map, the
ABC speed script at 1,111 ps, the same cells barred), but keeps the boundary
of every unit and of every part of the row path, and maps each unit alone.
It is run from the checkout root for each level::

    DESIGN=xattn_tile OUT=build/unit_sizes yosys -c scripts/unit_sizes.tcl
    DESIGN=xattn_top OUT=build/unit_sizes yosys -c scripts/unit_sizes.tcl

Inside a unit everything is flattened as in the flow. Synthesis cannot
optimize across a kept boundary, so inverters at the flops' QN outputs,
buffers and some logic stay that the flat netlist saves, and the totals run
above the flow's: 69,247 against 60,192 for
the tile (+15%) and 56,033 against 53,415 for the top (+4.9%). For the top
the excess is almost all inverters (8,928 against 7,180). The same script
with no boundary kept gives 59,561 tile cells, 1.0% under the flow, so the
excess is the cost of the boundaries and not of the settings. Which units it
falls on was not measured.

Tile, by unit:

======================================== ====== ====== ============
unit                                     cells  flops  buffers and
                                                       inverters
======================================== ====== ====== ============
value accumulators and denominator       39,166 1,561  6,678
score array                              14,260 243    1,833
scale and round                          3,976  116    422
value delay line                         3,609  1,798  1,798
row input register                       2,169  1,083  1,083
weight, with its copy registers          2,063  560    698
block alignment                          1,739  94     203
result                                   1,354  91     270
running max                              571    44     111
request, sequencer, reset copies         340    52     84
total                                    69,247 5,642  13,180
flow, flat                               60,192 5,641  10,057
======================================== ====== ====== ============

Top, by unit, without its 16 tiles and 12 SRAMs:

======================================== ====== ====== ============
unit                                     cells  flops  buffers and
                                                       inverters
======================================== ====== ====== ============
arbiter                                  17,822 1,200  2,933
crossbar, with the group row registers   10,168 2,280  3,484
request queues, 16 of depth 6            10,048 1,456  2,064
result collector                         8,887  2,420  1,476
row path's insertion and write registers 3,138  1,372  1,442
APB slave and registers                  2,230  561    699
head states                              1,956  103    526
K/V and query ingress                    1,750  817    822
reset synchronizers and glue             34     9      10
total                                    56,033 10,218 13,456
flow, flat                               53,415 10,210 11,370
======================================== ====== ====== ============

The difference from the estimates lies in these units:

* The 64 value accumulators take over half the tile. Each lane holds a
  24-bit accumulator with its rescale shifter, the product select, a
  three-input add and the clamp, about 600 cells, in the one-cycle loop.
* The score array forms 64 INT8 by E2M1 products and their block sums in
  one cycle, about 220 cells a lane.
* The value delay line and the row input register are 2,881 flops with
  little logic, since the row bus has no ready and every row must be held
  until its weights arrive.
* The top's arbiter plans each cycle's offers for all five outcomes of each
  group bus a cycle ahead (Arbitration), and the crossbar holds the four
  544-bit group row registers, each behind a 5 to 1 select of four banks and
  the inserted beat, with their select copies. Together with the 16 request
  queues they are about 68% of the top.
* The result collector packs four 64-bit tile beats into each 256-bit beat in
  four lanes, 2,420 flops.
* ABC's buffers (4,048 in the tile and 4,496 in the top netlist) are counted
  by synthesis. The floorplan step removes them again, all of them at the
  top and where its timing repair allows in the tile.
* Replicated registers cut fanout: 74 copy registers in the tile (583 cells)
  and 80 replicas in the top (272 cells). The 21 and 31 clock gates count
  little. In the RTL counted here synthesis merged the seventeen registered
  copies of the core reset (one for the row path, one for each tile) into one
  register. They are replicas of their own since the twenty-fifth pass
  (Resets), which adds 16 flops to the top.
* Scan does not change the count. The floorplan step swaps each of the tile's
  5,641 flops for a scan flop, which adds area (7,371 to 7,782 um2) and not
  cells.

Tile outline
~~~~~~~~~~~~

The tile outline is set from its synthesized scan netlist, and the top is
derived from the tile. At the present RTL the scan netlist holds 7,710.0 um2
of cells (5,641 scan flops, 21 clock gates), as the outline step of the
routed tile's build reports them. With 8% growth to routing and 58%
utilization:

* core area = 7,710.0 x 1.08 / 0.58 = 14,357 um2,
* height = sqrt(14,357 / 1.5), rounded up to whole rows of 0.27 um, 98.01 um,
* width = area / height, rounded up to whole sites of 0.054 um, 146.502 um,
* die = core plus a 1.08 um margin, 148.662 x 100.170 um (1.48:1).

The routed tile reads 57.4% (8,193.5 um2 of cells in a 14,358.7 um2 core),
because the clock tree, the hold buffers and the repairs add 6.3% of cell
area (run record "Tile, rebuilt with the score saturation mend"). The 8%
growth thus covers them.

All tile ports are on the north long edge, on M5, lanes 0-31 in the west
half and 32-63 in the east half, with the control, clock, reset, scan,
request and result pins in the middle. The order is a table in the top's
flow that the tile's pin script reads.

Top outline
~~~~~~~~~~~

The top is two rows of eight tiles facing a spine, with a south strip of
port buffers. The width is eight tile widths and seven channels of at most
12 um, with tile origins on a 0.432 um grid. The height is the south strip,
two tile rows and the spine. The Top floorplan note gives the placement, pins
and power grid.

With the routed tile of 148.662 x 100.170 um the tile pitch is 160.272 um
(channel 11.61 um) and the die is 1,270.566 x 424.710 um, 2.99:1 (the
twenty-seventh pass's floorplan).

Utilization is counted over the core as cells, SRAMs and tile footprints.
The tile footprints alone take 44% of the core, so the 52% target leaves
little room for the spine and sets its height, not the cut through it. At the second pass's tree the core holds
13,195 um2 of cells, 23,748 um2 of SRAMs and 240,505 um2 of tiles in
543,133 um2 (51.1%), and the routed second pass reads 51.2% (13,565 um2 of
cells). The first pass, with the 162 um spine that the cut alone asks for
(Spine height), routed at 58.2%.

The ratio is a listed miss: 2.99:1 against the requirements' about 3.5:1.
The requirements' figure assumed a tile of about 108 x 72 um. With the
routed tile both targets cannot hold at once, and we keep the utilization:

* The width is fixed by eight tiles and seven channels of at most 12 um:
  8 x 148.662 + 7 x 11.61 = 1,270.566 um.
* The area is fixed by 52%: (13,195 + 23,748 + 238,264) / 0.52 = 529,233 um2
  of core, with the top's cells as at the second pass's tree and 16 tiles
  of 14,891.5 um2. At the fixed width that is 416.5 um of core height.
* The spine is 214 um, so the die height is 10.26 um of strip, 2 x
  100.170 um of tiles and 214 um of spine, rounded up to whole rows of
  0.27 um, 424.710 um. The core (from 0.54 um up) is 538,936 um2, which
  leaves room for the cells that routing adds.
* The ratio follows: 1,270.566 / 424.710 = 2.99:1. At 3.5:1 the die would be
  363.0 um tall and the utilization about 59.8%, and 52% at 3.5:1 would need
  a width of about 1,362 um, or channels of about 25 um.

Spine height
~~~~~~~~~~~~

The spine must at least carry the wires of the vertical cut through the
inner bank on each side, where the horizontal wires are densest. Counted on
the placed netlist with the routed tile's abstract (``make top-cut``, Top
floorplan note), the wires that cross it on the worse side are:

================================================ ========
wires                                            count
================================================ ========
two group buses (544 data, 2 kind, 4 valid)      1,100
read data of the outer bank (256 K, 256 V, 32)   544
read data of the inner V and exponent macros     288
write bus, address and enables                   283
request, result, scan and reset of eight tiles   635
total                                            2,850
================================================ ========

With the placeholder tile the count was 2,690. The wider tile puts the
centre pair of tiles 3 and 11 beyond the east cut as well. The plan's 2,400
left out the inner bank's V and exponent read data, which lie behind its K
macro as seen from the centre.

Over a standing macro only M6 runs horizontally: 84 um / 0.064 um gives 1,312
tracks, 1,263 after the power straps. The open strips above and below the
macros give 35.9 tracks per um of M4 and M6 after the straps. Kept at 70% of
the tracks, the cut needs 2,850 / 0.7 = 4,071 tracks, so the strips need
(4,071 - 1,263) / 35.9 = 78 um and the cut alone asks for a spine of
84 + 78 = 162 um.

The first pass was built at 162 um and routed at 58.2% with 829 overflow
beside bank 1. The spine is now 214 um, the height that 52% asks for (Top
outline). On the second pass the overflow beside bank 1 was gone, and 530
of the 570 left before repair lay on M3 beside tile 2, where the query
stream's port wires climb to the spine ("Top, second pass").

Row bus budget
~~~~~~~~~~~~~~

The tile's row and query inputs and its request outputs each have 722 ps of
the 1,111 ps period outside the tile (65%), against the mean clock arrival.
That leaves the tile 1,111 - 722 - 33 = 356 ps for its input buffer and the
row register's gate and setup, or for its request register's clock to output
and the output buffer.

Outside the tile, the 722 ps cover the group row register's clock to output
and the group bus wire. The crossbar sits ahead of the row registers, in the
SRAM stage, which has the whole cycle less the SRAM's clock to output.

We first placed four bank read registers at the spine centre with the
crossbar behind them, so that the farthest tile pin was about 565 um of
wire from the registers. At the fourth pass's global route that path missed
by 161.6 ps at SS: 150 ps for clock to output and crossbar, then eight
repeaters and about 706 ps of wire, half of it on M2 and M3. Repeaters of
BUFx12f throughout gave -142.3 ps. The global router has no layer range for
a single net, and its resistance-aware and critical-net options gave -268 to
-279 ps when the same database was routed again. So the wire is split
between the two stages instead:

===================== ========================= ========================
stage                 SRAM to row register      row register to tile pin
===================== ========================= ========================
start                 SRAM clock to output,      register clock to
                      218 ps (typical view)      output, about 60 ps
logic                 5 to 1 select, about       none
                      100 ps
longest wire          about 440 um               about 440 um
budget at SS          1,111 - 33 - setup         722 - 33
===================== ========================= ========================

The two stages do not have the same budget. The SRAM stage has 1,111 - 33
ps, less the SRAM's 218 ps (240 ps with the 10% derate of its typical-only
view), about 100 ps of select and about 25 ps of setup, so about 713 ps of
wire. The bus stage has 722 - 33 - 60 = 629 ps. Both lose about 5 ps per
100 ps of unshared clock to OCV. Each bit of a group's row register is
therefore placed on the strip of the spine that faces the group's tiles, at
the point of equal slack: (713 - 629) / (2 x 1.25 ps/um) = 34 um nearer the
tiles than halfway between the farthest bank's output pin and the bit's
farthest tile pin. For group 0 that puts the bits between about x = 390 and
460 um, and the mirror for group 1, and the north strip for groups 2 and 3.
With about 800 um from bank 3 to the west end of tile 0, each stage then has
about 440 um of wire and, at the fourth pass's rate of about 1.25 ps per um,
about 80 ps of slack before OCV, against -161.6 ps before. These are
estimates until the next pass's global route.

At global route the split came out differently. With each bus bit rebuilt
as two straight repeater chains along the strip (a BUFx12f every 60 um), the
bus stage takes about 0.75 ps per um against about 1.25 ps for the SRAM
stage, and the bits at 34 um read +246.2 ps for the bus stage and -131.6 ps
for the SRAM stage. The bits are therefore placed 116 um nearer the banks
than halfway, which gave +140.3 ps and +40.6 ps (run record "Top, twelfth to
sixteenth passes", Results).

A bit placed beside a tile's own pins has almost no wire to it, so its path
into that tile is one clock to output. Hold at FF on those branches is left
to the flow's hold repair and checked by sign-off at FF.

Each SRAM output bit now fans out to the four groups' selects, and the
repeaters of those nets take the place of most of the old group-bus
repeaters. The cut through the inner bank (Spine height) carries about 3,640
wires: the two group buses (1,100) and the outer bank's read data toward the
centre (544) no longer cross it, while the read data of the two far banks
(1,088), of the outer bank toward the far groups (544), of the inner K macro
(256) and the inserted beat toward the far groups (544) now do. That is 61%
of the 5,930 tracks of the 214 um spine, under the 70% that the spine height
allows for. Placed timing of this path at the top is measured at each pass.

Clock
~~~~~

The skew is measured flat with 5% OCV. OCV acts only on the unshared part
of a launch and capture clock pair, so each 100 ps of unshared latency costs
about 5 ps. A trunk from the south edge along the spine would leave about
490 ps unshared on each side of a port path, about 49 ps, half the skew
budget. So the tree runs from the south
edge centre straight to the spine centre, and from there as a balanced tree
along the spine with taps of equal length to the 16 tile clock pins.

The tile's own insertion is kept at about 150 ps, an M5 tree of strong
buffers. The top's registers and SRAM clock pins are balanced to the routed
tile's measured pin-to-register latency. The routed tile measures 224 ps at
SS (its slow timing view). The top's branches, tile pins included, are
balanced again at global route, to about 770 to 800 ps on the nineteenth
pass and about 900 ps on the eighteenth (run record "Top, seventeenth to
nineteenth passes").

A clock gate is clocked ahead of its registers by the insertion of its own
subtree, about 250 ps at SS for the 256-bit query and output registers. No
port input may reach a gate's enable, since the 500 ps port budget leaves
no room for that. On the twenty-first pass at global route ``qry_valid``
into the query buffer's gates missed by 23.0 ps, and ``out_ready`` into the
output register's gate had 26.8 ps on the tree's estimate (run record "Top,
twenty-second pass"). So each half of the query buffer loads on every edge
at which its beat could arrive and holds from its beat until the query is
taken, and the output register's gate opens while any beat is held, with
``out_ready`` selecting the new beat at the register.

Power and IR drop
~~~~~~~~~~~~~~~~~

The 3% static IR drop per rail is shared by the levels as in the budget
table, since their drops add. We expect a block like the tile
to drop about 0.2% on its own, so 0.5% leaves margin. The SRAM row draws
about 2.3 W/mm2 at 6 mW per 256x256 and 1.5 mW per 256x32 macro (54 mW for
the 12 macros), which is why the top gets the larger share and its supply
feeds are bump-sized, on the M9 straps at a pitch of 40 um or less over the
spine. Both drop figures are estimates. The tile carries M1-M2 rails and M5-M6
straps with power pins on M6. The top adds M7 straps onto the tile and SRAM
grids and an M8-M9 mesh. The measured drops are in the run records "Tile
sign-off, first full run", "Top sign-off on the second pass" and "Top IR
drop at the sustained workload", and for the eighteenth pass, the first
routed pass measured after the second, in "Top, eighteenth pass: routed ECO
and sign-off".

Modes
-----

=========== ========= =========== ==========================================
mode        scan_en   test_mode   clocks
=========== ========= =========== ==========================================
func        0         0           clk_core 1.111 ns, pclk 10 ns
shift       1         1           both 10 ns
=========== ========= =========== ==========================================

In shift mode the reset synchronizers are bypassed and all flops shift.
Clock gates take ``scan_en`` on their test enable. Scan chains 0 to 15 each
run through a share of the top's ``clk_core`` flops and the four chains of
tile h. Chain 16 holds the ``pclk`` flops. No chain mixes clocks, and the
chains are stitched by the flow.
