Marengo-XATTN interface
=======================

``xattn_top`` has three valid and ready streams on ``clk_core`` (encoder rows
in, queries in, results out), an APB slave on ``pclk``, a level interrupt and
the scan ports. ``xattn_tile`` is seen only by the top. The arithmetic, the
framing rule, the head states and the pipelines are in the specification.
This document gives what a testbench sees at each port and register.

Top ports
---------

All ports are on the south edge. A stream beat transfers at a rising
``clk_core`` edge at which valid and ready are both high. Ready does not
depend on valid. A source may raise valid at any time, and may drop it or
change the beat before the beat transfers.

============== ===== ====== ==================================================
port           dir   width  meaning
============== ===== ====== ==================================================
clk_core       in    1      core clock, 900 MHz
pclk           in    1      APB clock, 100 MHz, asynchronous to clk_core
rst_core_n     in    1      core reset, active low
presetn        in    1      APB reset, active low
kv_valid       in    1      encoder beat valid
kv_ready       out   1      encoder beat taken
kv_last        in    1      third beat of a row
kv_data        in    256    K elements, V elements, or exponents in [31:0]
qry_valid      in    1      query beat valid
qry_ready      out   1      query beat taken
qry_last       in    1      second beat of a query
qry_head       in    4      head of the query, sampled on the first beat
qry_data       in    256    Q elements 0-31 (first beat) or 32-63 (second)
out_valid      out   1      result beat valid
out_ready      in    1      result beat taken
out_data       out   256    four tile result beats
out_head       out   4      head of the result beat
out_last       out   1      seventh beat of a head's result
apb_psel       in    1      APB select
apb_penable    in    1      APB access phase (not used by the slave)
apb_pwrite     in    1      APB write
apb_paddr      in    12     APB byte address
apb_pwdata     in    32     APB write data
apb_prdata     out   32     APB read data
apb_pready     out   1      APB ready
apb_pslverr    out   1      APB error response
irq            out   1      scan done, level
scan_en        in    1      scan shift enable
test_mode      in    1      test mode (reset synchronizer bypass)
scan_in        in    17     chain inputs (0-15 clk_core, 16 pclk)
scan_out       out   17     chain outputs
============== ===== ====== ==================================================

``kv_ready``, ``qry_ready``, ``out_valid``, ``out_data``, ``out_head``,
``out_last`` and ``irq`` come from ``clk_core`` registers. The three
handshake outputs are also gated by the core's synchronized reset, so they
fall as soon as ``rst_core_n`` is asserted. The APB outputs come from
``pclk`` registers.

Encoder stream
--------------

A row is three beats, with ``kv_last`` on the third:

======= ====================================================================
beat    kv_data
======= ====================================================================
1       K element j at [4j+3:4j], j = 0..63
2       V element j at [4j+3:4j]
3       K exponent of lanes 0-31 at [7:0], of lanes 32-63 at [15:8], V
        exponent of lanes 0-31 at [23:16], of lanes 32-63 at [31:24]. Bits
        255:32 are ignored.
======= ====================================================================

Rows are numbered in the order they complete, from 0 after a reset or a K/V
clear. A wrong ``kv_last`` is handled by the framing rule of the
specification, which sets ERROR bit 0 and keeps the following good rows.

``kv_ready`` is a register. It is high in a cycle when all of these held in
the cycle before:

* the core was out of reset,
* no head was scanning,
* no START write was in its decode or execute cycle,
* fewer than 1,024 rows were held, counting a row that completed in that
  cycle, or a K/V clear executed.

So:

* A beat can transfer in the cycle in which a START is decoded. If it
  completes a row, that row is counted in the START's N.
* ``kv_ready`` is low for two cycles after a START that is refused.
* ``kv_ready`` falls at the edge at which row 1,023 completes.
* After a scan, ``kv_ready`` rises one edge after ``irq`` rises.

Query stream
------------

A query is two beats, with ``qry_last`` on the second. The first carries
``Q_j`` at ``qry_data[8j+7:8j]`` for j = 0..31, the second ``Q_(32+j)`` at the
same place. ``qry_head`` is sampled with the first beat and ignored on the
second. A wrong ``qry_last`` is handled by the framing rule and sets ERROR
bit 1.

The top holds one complete query in an input buffer. ``qry_ready`` is a
register:

* It rises at the first edge after the core leaves reset.
* It stays high while the buffer is empty or holds only a first beat.
* It falls at the edge at which the second beat of a good query transfers.
* It rises again at the end of the cycle in which the query is sent to its
  tile.

The query is sent in the cycle after it completes if its head is idle or
loaded and no START is in its execute cycle (the cycle that ends at X + 1,
with X as the specification's APB and clock crossing defines it), so a free
head costs one cycle of ``qry_ready`` low and a query can transfer every
third cycle. A query for a head that is scanning or has a result pending stays in the buffer,
and ``qry_ready`` stays low, until one edge after that head's last output
beat transfers. The head shows loaded in HEAD_STATE from the edge after the
send. The scale and reference sent with the query are those in the head's
HEAD_CONFIG at the send.

Result stream
-------------

Each head's result is seven 256-bit beats in order, all with the head number
on ``out_head`` and the seventh with ``out_last``. The layout of ``out_data``
is in the specification. While ``out_valid`` is high and ``out_ready`` low,
``out_data``, ``out_head`` and ``out_last`` hold.

One head per group is read at a time, so the beats of two heads of the same
group never interleave. Beats of heads in different groups may interleave,
and the order of heads is free. A head's beats may leave before ``irq``
rises, since heads finish at different times. With ``out_ready`` held high,
the last beat of 16 heads that finish together leaves within 200 cycles of
``irq`` (113 cycles measured in the control block's own bench).

APB
---

The slave takes an access at a ``pclk`` edge at which ``apb_psel`` is high and
no access is in progress. It does not look at ``apb_penable``, so an access
whose setup phase it misses (a setup phase that starts at the first ``pclk``
edge after ``presetn`` rises, because the slave is still held in reset at the
first two edges) is taken in its access phase. ``apb_paddr``, ``apb_pwrite`` and
``apb_pwdata`` are sampled at that edge. ``apb_pready`` is high for one
``pclk`` cycle, and ``apb_prdata`` and ``apb_pslverr`` are valid with it.
``apb_prdata`` is zero for a write and for an error.

Wait states, counted from the first cycle of the access phase:

====================================================================== ===========
case                                                                   wait states
====================================================================== ===========
core running, no access in the pclk cycle before the setup phase       3
access that follows the previous one back to back                      4
setup phase that starts at the first pclk edge after ``presetn`` rises 4
core in reset as seen by the pclk half at the setup phase              0
====================================================================== ===========

If ``rst_core_n`` is asserted during an access, the access ends with its
normal response if that comes first, or else with ``apb_pslverr``, registered
at most 4 ``pclk`` edges after the assertion.

A write takes effect, and a read samples its register, 4.4 to 6.7 ns after
the ``pclk`` edge that raises the request, so before ``apb_pready`` rises.

Registers
~~~~~~~~~

Registers are 32 bits wide at word addresses. An access to an address not
listed (unaligned ones included), a write to a read-only register, and any
access while the pclk half sees the core in reset end with ``apb_pslverr``
and have no effect. Reads of write-only registers return zero with OKAY, and
unlisted bits read as zero and are ignored on write.

====== ============ ====== ====================================================
offset name         access fields
====== ============ ====== ====================================================
0x000  ID           RO     0x5841_0001
0x004  CONTROL      WO     [0] KV_CLEAR: write 1 to clear the rows held
0x008  START        WO     [15:0] head mask
0x00C  STATUS       RO     [10:0] rows held (0 to 1,024), [16] a head is
                           scanning
0x010  HEAD_STATE   RO     [2h+1:2h] state of head h (0 idle, 1 loaded,
                           2 scanning, 3 result pending)
0x014  IRQ_STATUS   RW1C   [0] DONE, the value of ``irq``
0x018  ERROR        RW1C   [0] K/V framing error, [1] query framing error
0x040  HEAD_CONFIG  RW     one per head at 0x040 + 4h: [15:0] softmax scale,
                           [23:16] reference exponent, reset value 0
====== ============ ====== ====================================================

Write outcomes that depend on the state:

* CONTROL with bit 0 clear is OKAY and does nothing. With bit 0 set it ends
  with ``apb_pslverr`` and does nothing while a head is scanning. Otherwise it
  empties the buffer (rows held 0), and the next encoder beat is beat 1 of
  row 0. The ERROR bits are kept.
* START is refused with ``apb_pslverr``, and starts nothing, when the mask is
  zero, when any named head is not loaded, or when no row is held. Otherwise
  it is OKAY, all named heads scan the rows held at that edge, and ``irq``
  is cleared.
* HEAD_CONFIG is always written. A head that is already loaded or scanning
  keeps the scale and reference it was loaded with.
* An ERROR or IRQ_STATUS bit that is set by an event in the cycle in which a
  write clears it stays set.

An ERROR bit is set at the edge after the beat that breaks the framing
transfers.

Interrupt
~~~~~~~~~

``irq`` rises at the ``clk_core`` edge at which the last scanning head
becomes result pending, 11 edges after that tile registered its last row. It
stays high until a write of 1 to IRQ_STATUS bit 0 or an accepted START, and
falls at the edge after that write executes, before its ``apb_pready``. A
START accepted in the cycle in which the last head finishes keeps ``irq`` low
until the new heads finish.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - same row requested by several heads
     - One bank read. All tiles whose oldest request is that row, in all
       groups that take it, get it in the same cycle. Only the timing is
       visible at the ports.
   * - query for a head that is scanning or has a result pending
     - The query waits in the buffer with ``qry_ready`` low, and the stream
       waits behind it. It is sent after that head's last output beat.
   * - query for a loaded head
     - It replaces the loaded query.
   * - START naming a head that is draining (result pending)
     - Refused with ``apb_pslverr``. No head starts, including the loaded
       ones named with it. Heads not named are not touched.
   * - START and a complete query in the same cycle
     - The START executes first and the query is held one cycle. It then sees
       the new head states, so a query for a head that the START has just
       started waits for that head's result.
   * - K/V clear while encoder beats are flowing
     - The clear acts at one edge. Rows before it are dropped and the next
       beat is taken as beat 1. The rest of a row cut by the clear frames as
       a short fragment, which is discarded and sets ERROR bit 0, and the
       rows after it are kept.
   * - encoder beat in the cycle of a K/V clear
     - The beat is dropped, is not counted and sets no error.
   * - K/V clear while a head scans
     - Refused with ``apb_pslverr``, no effect.
   * - APB write while heads are busy
     - HEAD_CONFIG, IRQ_STATUS and ERROR writes take effect. CONTROL and START
       follow the state rules above. Reads are always OKAY.
   * - framing or scan event in the cycle of a clearing write
     - The bit stays set.
   * - several result lanes holding a beat
     - The output takes them round robin, one beat at a time.
   * - ``rst_core_n`` and ``presetn`` together
     - Each acts as it does alone, and the order of assertion and release is
       free. Accesses end with ``apb_pslverr`` until the pclk half sees the
       core running again.

Resets
------

A reset may be asserted at any time, in either clock's cycle, and must last
at least 4 ``pclk`` periods (40 ns). R is the ``clk_core`` edge at which the
core's synchronized reset is released, the second ``clk_core`` edge after
``rst_core_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - output
     - ``rst_core_n`` low
     - ``presetn`` low
   * - kv_ready, qry_ready, out_valid
     - low at once, asynchronously, and until R + 1
     - no change
   * - out_head, out_last, irq
     - zero from the next ``clk_core`` edge
     - no change
   * - out_data
     - may change at the next ``clk_core`` edge, then holds its value
     - no change
   * - apb_pready, apb_pslverr, apb_prdata
     - once the pclk half sees the reset (2 or 3 ``pclk`` edges), an access
       in progress ends at the next ``pclk`` edge with ``apb_pslverr``
     - zero from the next ``pclk`` edge until 2 ``pclk`` edges after
       ``presetn`` rises

``scan_out`` matters only in shift mode, in which ``test_mode`` bypasses both
reset synchronizers and each reset acts directly on its own flops.

After ``rst_core_n``:

* The buffer is empty (SRAM contents are not cleared but are not rows held),
  all heads are idle, HEAD_CONFIG, ERROR and IRQ_STATUS are zero, and both
  streams expect their first beat.
* ``kv_ready`` and ``qry_ready`` rise at R + 1. A beat offered in the first
  cycle after the reset ends therefore waits until then.
* The pclk half sees the release 2 or 3 ``pclk`` edges after R. Until then
  each access ends with ``apb_pslverr`` and has no effect.
* An access in progress when the reset is asserted ends with its normal
  response, if the core had acknowledged it in time, or else with
  ``apb_pslverr``. Either way the reset clears its effect, and it is not
  executed again after the release.

After ``presetn``:

* Streams, heads, registers and ``irq`` are not touched.
* A write that the core had captured before the reset completes. Any other
  access in progress is lost without a response and is not executed.
* The first access can start with a setup phase at the first ``pclk`` edge
  after ``presetn`` rises.

Scan shift
----------

Every flop of both levels is in a scan chain. Chain h (0 to 15) runs from
``scan_in[h]`` through about half of its share of the top's ``clk_core``
flops, the four chains of tile h in series, and the other half, to
``scan_out[h]``. Chain 16 holds the 80 ``pclk`` flops. The chains invert,
because the ASAP7 scan flop has only an inverted output, so a pattern comes
out inverted for each flop that it passed.

While shifting, the ports are held as follows:

============== ======= ====================================================
port           value   reason
============== ======= ====================================================
test_mode      1       bypasses both reset synchronizers
scan_en        1       selects the scan input of every flop and opens every
                       clock gate
rst_core_n     1       inactive, since with ``test_mode`` high it reaches
                       the synchronizers' asynchronous clears and every
                       flop's reset directly
presetn        1       inactive, as ``rst_core_n``
clk_core, pclk 100 MHz both clocks shift at 10 ns
============== ======= ====================================================

A chain is loaded and unloaded in as many cycles as it has flops. On the
second pass's routed database chains 0 to 15 held 6,275 or 6,276 flops
(634 or 635 of the top's and tile h's 5,641), and the scan shift
simulation (``make top-scan-shift``) clocked 6,340 cycles.

Tile ports
----------

All ports are on the north edge.

============ ===== ====== =====================================================
port         dir   width  meaning
============ ===== ====== =====================================================
clk_core     in    1      core clock
rst_n        in    1      synchronous reset, active low, from a top register
scan_en      in    1      scan shift enable, also the clock gates' test enable
test_mode    in    1      test mode (not used inside the tile)
scan_in      in    4      chain inputs
scan_out     out   4      chain outputs
row_valid    in    1      this tile takes the beat on the row bus
row_kind     in    2      1 row, 2 query, 3 start
row_data     in    544    row bus
req_valid    out   1      a row request, one cycle
req_row      out   10     requested row, valid with req_valid
res_valid    out   1      result beat valid
res_data     out   64     result beat
res_ready    in    1      result beat taken
============ ===== ====== =====================================================

The tile takes a beat at each edge at which ``row_valid`` is high. It has no
ready, so the sender keeps to these rules:

* A query or start beat only while the tile is idle, a row beat only while it
  scans and has a request outstanding, always its oldest one.
* At ``ROW_CYCLES = 2``, no beat in the cycle after another.
* No beat at the edge that first samples ``rst_n`` high.

``req_valid`` is high for one cycle per request. The first is registered one
edge after the start beat, then at most one every ``ROW_CYCLES`` cycles and
with at most 6 outstanding. Rows are requested in order 0 to N-1.

``res_valid`` and ``res_data`` follow the usual valid and ready rule and hold
until taken. Beat 0 is on ``res_data`` when ``res_valid`` rises, and a beat
can be taken in each cycle. ``res_valid`` falls after beat 24 is taken.

``rst_n`` acts one edge late. While ``rst_n`` is low all outputs are low from
the second edge on, except ``res_data``, which holds.
