===========================
Chameleon-VPE specification
===========================

Design
======

Chameleon-VPE is the downstream vectoring precoder of one G.fast transceiver chip. A distribution-point unit
carries four lines on four such chips, and each chip precodes 512 of the 2,048 tones for all four lines. Line 0
is the local line and lines 1 to 3 are the peers, numbered as the vectoring control entity numbers them for the
coefficients. For every tone the block waits until the samples of one symbol from all four lines are stored, and
then forms

.. math::

   y_k = x_k + \sum_{j \ne k} c_{kj} \, x_j \qquad k = 0 \ldots 3

The local result y\ :sub:`0` goes to the local transmitter, and y\ :sub:`1` to y\ :sub:`3` go to the peer chips
over the fabric. The peers' samples arrive over the same fabric.

The block is one flat level, ``vpe``, with top module ``vpe``, built in sky130hd for 90 MHz at the ss corner
(1.60 V, 100 C). The clocks are ``core_clk``, ``axi_clk``, ``fab_clk`` and ``scan_clk``, the modes are ``func``,
``shift`` and ``capture``, and the ports carry the prefixes ``s_line_``, ``m_line_``, ``s_fab_``, ``m_fab_``,
``s_axil_`` and ``scan_``. The ports and registers are specified in the Chameleon-VPE interface document.

Data flow
=========

A tone moves through the block as follows. The local line's samples enter on ``s_line`` in the core domain. The
peers' samples enter on ``s_fab`` in the fab domain, each beat holding two tones of one peer line, and are written
into that line's own dual-clock FIFO. On the core side each FIFO word is unpacked into two samples. Each of the
four lines writes its samples into its own sample store at the tone's address. When all four lines have written a
tone, the store releases it. One release reads the four samples of the tone and its whole coefficient matrix in
the same cycle. The four precoder lanes each form one result, the lane-0 result leaves on ``m_line``, and the
results of lanes 1 to 3 are paired by tone, framed with a CRC and sent on ``m_fab`` through one dual-clock FIFO.

.. table:: Units

   ======================= ========= ====== ============================================================================
   unit                    domain    cells  function
   ======================= ========= ====== ============================================================================
   line ingress            core      400    local AXI4-Stream input register and item stream
   fabric ingress          fab, core 4,500  three dual-clock FIFOs (one per peer line, each with its own credits),
                                            unpacking
   sample store            core      1,200  four 512 x 32 stores, write counts, framing check, release, write-ahead
                                            limit, alignment
   coefficient store       core      800    six 512 x 32 stores, register access on port 0 through port registers
                                            beside each store, lane reads on port 1
   read capture            core      1,000  320 capture flops at the stores' read pins, a coefficient select per
                                            coefficient store, distribution to the lanes
   precoder lane (4)       core      14,000 one complex product per cycle, accumulation, shift, rounding, saturation
   line egress             core      300    four-entry output buffer whose head is the ``m_line`` port register
   fabric egress           core, fab 2,500  tone pairing, CRC-32 per frame, one dual-clock FIFO, credits per destination
   register file           axi       1,500  AXI4-Lite slave, shifts, control, status, error counts, coefficient window
   clock controllers       core, fab 100    one on-chip clock controller for each of ``core_clk`` and ``fab_clk``
   clock and reset support all       200    test clock mux of the register domain, reset synchronizers, clock-gate
                                            wrappers
   ======================= ========= ====== ============================================================================

The plan totals about 26,500 cells at a FIFO depth of 16, and the first synthesis replaces these figures. The
fabric FIFO depth ``FIFO_DEPTH`` (a power of two from 8 to 32) is the one sizing parameter. Each entry adds about
280 cells and 7,000 um\ :sup:`2` of flip-flops over the four FIFOs. The depth is set to the value whose synthesis
comes nearest 36,000 cells. If 32 entries still fall short, the planned size is corrected, and no logic is added
to reach it. The first synthesis gave 50,514 cells at depth 16, above the planned size, with the mapping for delay
that the clock needs. Depth 8 would come nearer in count but cannot keep full rate at the fabric egress, so the
depth is 16, the smallest that meets the throughput, and the planned size is corrected to the synthesized one.

Every SRAM, clock gate, clock mux and synchronizer is instantiated through a wrapper. Each lane has an integrated
clock gate (``sky130_fd_sc_hd__sdlclkp``) enabled by pipeline activity, and every FIFO entry has one enabled by
its write. The test enable of each gate is ``scan_en``.

Number formats and arithmetic
=============================

A sample is a complex number with 16-bit two's complement parts, I in bits 31:16 and Q in bits 15:0. A
coefficient is a complex number with 8-bit two's complement parts, I in the upper and Q in the lower byte of a
16-bit half word, and its value is c / 128.

Lane k starts its accumulator at its own sample shifted left by 7, for I and Q alike. It then adds the three
products c\ :sub:`kj` x\ :sub:`j` for j in ascending order, skipping j = k. Each complex product adds
c\ :sub:`I` x\ :sub:`I` - c\ :sub:`Q` x\ :sub:`Q` to the real part and c\ :sub:`I` x\ :sub:`Q` + c\ :sub:`Q`
x\ :sub:`I` to the imaginary part. The accumulator is 27 bits signed and exact. Its largest magnitude is
2\ :sup:`22` + 3 x 2\ :sup:`23`, below 2\ :sup:`25`, and no intermediate value can overflow.

Each group of 64 tones (tones 64g to 64g + 63) has its own shift s from 0 to 15. With s = 0 the result is the
accumulator itself. With s of 1 or more it is (acc + 2\ :sup:`s-1`) shifted right arithmetically by s, which
rounds half up. The result is then saturated to the range -32,768 to 32,767. The reset shift of 7 gives unity gain
for zero off-diagonal coefficients. Real and imaginary parts are treated alike and independently.

Sample store and release
========================

Write counts
------------

Each line k keeps a write count w\ :sub:`k`, an 11-bit number made of the symbol number modulo 4 (bits 10:9) and
the tone (bits 8:0). It is the position of the line's next write. A write stores the sample at the tone's address
of the line's store and advances the count by one. Tone 511 of symbol n is followed by tone 0 of symbol n + 1.
The release count r has the same form and names the next tone to release.

Both ingress units present one item per line and cycle to the store. An item carries a sample, a tone-0 mark, a
last mark and a symbol number. A local beat gives one item. A peer FIFO word gives two, first the low word
(tone 2n, with the beat's tone-0 mark) and then the high word (tone 2n + 1, with the beat's ``tlast``). Both carry
the beat's symbol number. The store accepts or refuses the item in the same cycle, and an accepted item leaves
the ingress register on that edge, whether it was written or dropped.

Release rule
------------

Tone r is released in a cycle when all of the following hold:

* for every line k, (w\ :sub:`k` - r) modulo 2,048 lies from 1 to 512, counting this cycle's writes,
* no tone was released in the two previous cycles,
* the line egress and the fabric egress both have room for the tone's results (see Output room),
* the store is aligned (see Alignment after reset).

The modular difference keeps the rule valid when a line wraps into the next symbol before the others, and no line
is ever compared by the size of its count. A release loads the read address register with the tone part of r.
On the next edge all ten stores take that address on port 1. The release also starts a tag that travels with the
tone through the pipeline. It holds the symbol, the tone and the shift of the tone's group, sampled from the
register file at the release.

Write-ahead limit
-----------------

Because each sample store holds one symbol, a line may write tone t of symbol n + 1 only after the store has taken
the read of tone t of symbol n at an earlier edge. The read is taken one edge after the release, and the write
decision therefore uses the release count delayed by one cycle, r\ :sub:`d`. A write at w\ :sub:`k` is allowed when
(w\ :sub:`k` - r\ :sub:`d`) modulo 2,048 is less than 512. A write and a read of the same address therefore never
reach a store in the same cycle.

A line that reaches the limit stalls alone. The local line then holds ``s_line_tready`` low, and a peer line is
no longer popped from its FIFO, which stops only that line's credits. Because each peer line has its own FIFO and
credit pool, a line that runs up to a symbol ahead does not block the others, and the slowest line can always
write.

Output room
-----------

A tone is released only when both outputs can take its results. No result is dropped, and the pipeline has no
stall.

The line egress keeps a four-entry buffer whose head is the ``m_line`` port register. It counts the tones in
flight (released, result not yet buffered) plus the occupied entries, and reports room when this sum is below 4.
The sum is registered. At full rate at most three tones are in flight, and four entries keep the full rate while
``m_line_tready`` is high. Reserving an entry before each read with two entries would allow only two reads in nine
cycles, or 2,304 cycles per symbol.

The fabric egress counts in FIFO beats. An odd tone reserves 3 beats at its release, and tone 511 reserves 6 (three
data beats and three CRC beats). Even tones reserve nothing, since their results wait in the pair registers. The
free space is FIFO_DEPTH less the occupied and reserved beats, registered as a 7-bit number. The occupied count
uses the write pointer and the synchronized read pointer and errs towards full. Tone t is released only when
the free space is at least the beats that t needs. When ``m_fab_credit`` pulses are missing, the FIFO fills and the
release stops, and nothing is lost.

Throughput
----------

With one release in three cycles at most, a symbol takes 1,536 core cycles against the 1,875 cycles of a
48 kHz symbol period. Each line writes one item per cycle, and the three peer stores are written in parallel, each
from its own unpack register. Writing both samples of each peer beat through one port in turn would take all
1,536 cycles. At full rate the fabric output carries 3 x 256 + 3 = 771 beats per 1,536 core cycles, about 72% of
the ``fab_clk`` cycles.

Lanes
=====

One release reads four samples and six coefficient words. The read capture registers take them at the edge after
the read, the capture edge c. Releases are at least three cycles apart, so a tone has the coefficient capture
registers to itself in the three cycles that follow c.

The sample capture registers load at every edge. Each lane's distribution registers take its own sample and the
three others at c + 1, and the three others then move one slot per cycle towards the multipliers.

Each coefficient store has a capture of its own in the channel beside its read pins. Its 32 registers load only at
the capture edge, with the enable as the only logic in front of them, and hold the word through the tone's three
cycles. A phase register in the capture selects one 16-bit half for the lanes in each of these cycles, so that
only 16 wires of each coefficient store leave its channel. Coefficient n of the list in section Memories is
presented in the cycle after edge c + (n mod 3). In the cycle in which neither of a store's coefficients is used,
its low half is presented.

.. table:: Coefficients presented by the captures

   ===== ============== ============== ==============
   store after c        after c + 1    after c + 2
   ===== ============== ============== ==============
   0     c01            c02            (c01)
   1     c10            (c03)          c03
   2     (c12)          c12            c13
   3     c20            c21            (c20)
   4     c30            (c23)          c23
   5     (c31)          c31            c32
   ===== ============== ============== ==============

A coefficient in parentheses is presented but not used. Lane k is connected to the captures of the two stores that
hold its coefficients (stores 0 and 1 for lane 0, 1 and 2 for lane 1, 3 and 4 for lane 2, 4 and 5 for lane 3), and
its coefficient register loads the one that it needs at c + 1, c + 2 and c + 3.

Counting from the capture edge c, each lane forms its first product at c + 2 while the accumulator loads its own
sample shifted by 7, its second at c + 3 while adding the first, its third at c + 4, and adds the third at c + 5.
The shift, rounding and saturation are combinational into the result register loaded at c + 6. Each lane uses
four 16 x 8 multipliers. Lanes 1 to 3 deliver the results of one tone in the same cycle.

Output framing
==============

The marks on ``m_line`` give each result's tone and the symbol number of its release, also for tones filled after
a framing error. ``m_line_tuser[0]`` marks tone 0, ``m_line_tuser[2:1]`` carries the symbol number modulo 4, and
``m_line_tlast`` marks tone 511.

The fabric egress pairs the results of tones 2n and 2n + 1 for each peer line. An even tone waits in a pair
register per lane. When the odd tone arrives, three beats are written into the egress FIFO, for destinations 1, 2
and 3 in that order, each holding the line's result of tone 2n in the low word and of tone 2n + 1 in the high
word. A frame is one peer line's 512 tones of one symbol, 256 data beats, and the frames of the three destinations
are interleaved beat by beat. The first beat of a frame carries ``m_fab_tuser[0]``. Every beat carries the symbol
number in ``m_fab_tuser[2:1]``. After the pair of tones 510 and 511, three CRC beats follow, again for
destinations 1, 2 and 3, each with ``m_fab_tlast`` set and the frame's CRC in the low word.

The CRC is CRC-32 with the IEEE 802.3 polynomial, reflected, with initial value and final XOR of all ones. It
covers the frame's 256 data beats, each taken as eight bytes with the least significant byte first. It equals the
common zlib CRC-32 of those bytes. One CRC circuit serves the three frames with three state registers.

A tone 0 that arrives while a frame is open restarts the frame, and the old frame gets no CRC beat. An odd tone
without its even partner is dropped. Both happen only after alignment restarts the release.

Fabric credit link
==================

Both fabric directions use credit flow control with one credit pool per peer line. A credit is a one-cycle pulse
on the line's bit, and each beat consumes one.

On ``s_fab`` each beat with ``s_fab_tvalid`` high is written into the FIFO of the line named by ``s_fab_tid``,
whose storage is the port register. When a word is popped on the core side, the block returns one credit for that
line on ``s_fab_credit``. Pops are seen through the synchronized read pointer, and a counter per line keeps every
credit that is owed, and pops that come close together are all returned. After a fab reset the block announces
FIFO_DEPTH credits for each peer line, one pulse per cycle and all three lines in parallel, and from then on the
total of credits held by the sender, beats in flight, FIFO entries and credits owed stays FIFO_DEPTH.

On ``m_fab`` the block keeps an 8-bit credit counter per destination, increased by each ``m_fab_credit`` pulse
and decreased by each beat sent. A beat leaves only while its destination's counter is above zero, and at most one
beat leaves per cycle.

A beat that finds its FIFO full, which only a sender that breaks the credit rule can cause, is dropped and sets
the sticky status bit OVERFLOW of its line. Such a beat, like one with a ``s_fab_tid`` of 0, returns no credit, so
its sender's pool stays one short until the next fab reset.

Announcement timing
-------------------

Credits announced before the far side counts them would be lost for good. The rule for all sides of the fabric
is therefore that each side counts credit pulses from at most 8 ``fab_clk`` cycles after ``fab_rst_n`` rises, and
announces its own credits no earlier than cycle 16. The block counts the ``m_fab_credit`` pulses that it samples
from the first edge after its fab domain leaves reset, and ignores earlier ones. It times its own announcement
from its synchronized release and drives its first ``s_fab_credit`` pulse 17 edges after that release, and the FIFO_DEPTH
pulses of each line follow in consecutive cycles. Both meet the rule, and the exact edges are given in
the Chameleon-VPE interface, section Announcement timing. The sender of each peer chip is reset by ``fab_rst_n``
as well.

Memories
========

All ten stores are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, 512 words of 32 bits with one read-write port
(port 0) and one read port (port 1). Both ports of all ten are clocked by ``core_clk``.

.. table:: Store use

   ============================ =================================================== ==========================
   store                        port 0 (read-write)                                 port 1 (read)
   ============================ =================================================== ==========================
   sample store k (0 to 3)      line k writes tone t at address t, I in bits 31:16  read at the release count
   coefficient store m (0 to 5) register access through the store's port registers   read at the release count
   ============================ =================================================== ==========================

The twelve coefficients of one tone are listed row by row as c01, c02, c03, c10, c12, c13, c20, c21, c23, c30,
c31, c32 (indices 0 to 11). Coefficient store m holds coefficient 2m in bits 15:0 and coefficient 2m + 1 in bits
31:16 at the tone's address, which gives this layout.

.. table:: Coefficient store layout

   ===== ========== ========= ============
   store bits 31:16 bits 15:0 lanes served
   ===== ========== ========= ============
   0     c02        c01       0
   1     c10        c03       0, 1
   2     c13        c12       1
   3     c21        c20       2
   4     c30        c23       2, 3
   5     c32        c31       3
   ===== ========== ========= ============

Stores 0 to 2 therefore serve lanes 0 and 1, and stores 3 to 5 serve lanes 2 and 3.

The macros take the address at the rising edge and drive read data 0.38 to 0.53 ns after the falling edge. Their
model drives the outputs unknown 1 ns after each rising edge, and read data is therefore captured at the edge
after the one that took the address. A write takes effect at the falling edge of its cycle, and a read taken one
edge later sees the new word. A write and a read of the same address in one cycle give undefined data, and the design
never issues them. A coefficient write that meets the lane read of the same address is held for one cycle, and
the lanes read the old word. Each 32-bit word is updated at once, but a matrix of six words is not. The chip
selects of both ports are held inactive while ``scan_en`` is high. The macros have a typical Liberty view only and
are timed with a 10% derate. Figures below that rest on their timing are estimates.

Coefficient access
------------------

The register file passes each access to the coefficient window to the coefficient store as a request with the
store number, tone, write flag, byte mask and data, and holds them until the store raises done. The store's
sequencer lies in the band. Port 0 of each coefficient store is driven by a set of port registers beside the
macro's port-0 pins, and the sequencer reaches the six sets over a narrow bus.

.. table:: Coefficient access wires

   ============ ===== =========================== ===============================================================
   wire         width direction                   use
   ============ ===== =========================== ===============================================================
   frame data   8     sequencer to all six ports  one beat of the frame
   frame shift  1     sequencer to all six ports  each port shifts the beat into its frame register
   issue        1     sequencer to each port      the port selects its macro in the next cycle
   unload data  8     each port to the sequencer  the captured read word, one byte per cycle
   ============ ===== =========================== ===============================================================

Every access, read or write, sends a frame of six beats in six consecutive cycles, and every port takes it. Each
beat enters the top of the port's 46-bit frame register and moves down one byte with every later beat. The frame
register drives the address, write enable, byte mask and data pins, with the byte mask from ``s_axil_wstrb``.

.. table:: Frame beats

   ==== ==============================================================================
   beat content
   ==== ==============================================================================
   0    byte mask in bits 7:4, write in bit 3, address bit 8 in bit 2, bits 1:0 unused
   1    address bits 7:0
   2    write data bits 7:0
   3    write data bits 15:8
   4    write data bits 23:16
   5    write data bits 31:24
   ==== ==============================================================================

The sequencer raises the issue wire of the addressed store with the last beat. The port registers it, and the
register drives the chip select, so the only logic between the band and the port-0 pins is the chip-select gating
by ``scan_en``. Because the issue is registered, the sequencer decides a write one cycle ahead from the release
that the sample store makes in that cycle, whose read reaches port 1 in the same cycle as the write reaches port
0. When that release reads the write's address, the issue waits one cycle, in which no release can follow. For a
read the port takes ``dout0`` into a capture register at the edge after the macro read and then shifts the word
out on its unload wires, low byte first. The sequencer assembles it and raises done.

.. table:: Coefficient access in core cycles

   ================================ ===================== =======
   step                             write                 read
   ================================ ===================== =======
   beats on the bus                 0 to 5                0 to 5
   issue wire high                  5 (6 when held)       5
   chip select of port 0 low        6 (7 when held)       6
   word taken by the capture flops                        end of 7
   bytes on the unload wires                              8 to 11
   done high from                   6 (7 when held)       12
   ================================ ===================== =======

Cycle 0 is the first ``core_clk`` cycle in which the request is high, and the register file sees done at its next
``axi_clk`` edge. A core reset clears the sequencer and the issue registers. A request still pending after it is
sent again from its first beat, so no frame cut short by the reset reaches a store, and a write that reached its
store before the reset is made again with the same word. When the request falls in a register reset, the sequencer
returns to idle and an access not yet issued is dropped.

Latency
=======

The latency counts from the ``core_clk`` edge at which the last of a tone's four samples is taken at its port to
the edge at which ``m_line_tvalid`` rises with that tone. For a fabric beat the start is the first ``core_clk``
edge after the ``fab_clk`` edge that takes the beat. It must be 16 cycles or less without contention.

.. table:: Latency in core cycles

   =========================================================== =========== ==========
   step                                                        fabric beat local beat
   =========================================================== =========== ==========
   beat taken at the port (FIFO storage or ingress register)   0           0
   write pointer through two synchronizer stages (worst phase) 2
   FIFO read register beside the storage                       1
   store write, read address registered on the same edge       1           1
   store read, address then data captured at the macro         2           2
   distribution to the lanes                                   1           1
   three products and their accumulation                       4           4
   shift, rounding and saturation into the output register     1           1
   first tone                                                  12          9
   second tone of the beat                                     15
   =========================================================== =========== ==========

The read address can be registered on the write edge because the store writes at the falling edge of the write
cycle. The second tone of a fabric beat is released three cycles after the first and sets the figure, 15 cycles with
one to spare. Pipeline stages cannot be added to this table to close timing. Long paths are fixed by
restructuring logic or by placement instead.

Framing check, zero fill and discard
====================================

A line that breaks the framing rules is cut short and filled with zeros. The release keeps moving, and a bad
line does not stop the others. Each line's write control is in one of three states. In RUN it expects the item at
w\ :sub:`k`. In FILL it writes one zero word per cycle at w\ :sub:`k`, subject to the write-ahead limit, and
leaves further items waiting. In DISCARD it drops items until one carries a tone-0 mark. The write-ahead limit
holds back only writes, of samples and of fill words, so a line at its limit still drops erroneous and discarded
items and counts their errors as they arrive. Each line has a 16-bit framing-error counter that saturates at its
maximum.

When the expected tone is 0, the item must carry a tone-0 mark. For a marked item the line computes
d = (item symbol - w\ :sub:`k` symbol) modulo 4 and acts on it as follows.

.. table:: The d rule

   ====== ============================================================================================================
   d      action
   ====== ============================================================================================================
   0      The item is written as tone 0 and the line is in RUN.
   1 or 2 Symbols were lost. One error is counted, d whole symbols are filled with zeros, and the item is then taken
          again, now with d = 0.
   3      The item belongs to an older symbol. It is dropped and the line discards up to its next marked item.
   ====== ============================================================================================================

An unmarked item at an expected tone 0 is dropped silently in DISCARD. In RUN it is a framing error, and the line
fills the whole symbol and then discards.

At any other expected tone t, the item is a framing error when it carries a tone-0 mark (a truncated symbol),
when its symbol number differs from that of w\ :sub:`k`, or when its last mark is set at t other than 511 or
missing at 511. On an error one error is counted and tones t to 511 are filled with zeros. A marked item is kept
and taken again after the fill as the start of the next symbol, with the d rule. Any other erroneous item is
dropped, and the line discards after the fill. A last mark on the tone-0 item itself is not checked.

A peer beat with ``s_fab_tid`` of 0 never reaches the store. It is dropped in the fabric ingress, sets the sticky
status bit BAD_TID and returns no credit, because the pool it was sent against is unknown. Its two tones are
missing from their line, which shows later as a framing error of that line.

Alignment after reset
=====================

After a core reset, and whenever the core side sees ``fab_rst_n`` asserted, the store enters the ALIGN state, in
which it releases nothing. In ALIGN each line accepts and drops all items and does not stall. Each line records
whether it has taken a marked item since ALIGN began, and the symbol number of its latest marked item,
cur\ :sub:`k`. While the core side sees ``fab_rst_n`` asserted, no line records a marked item, and the records
start when it is released.

The store leaves ALIGN in the first cycle in which all four lines have taken a marked item and all cur\ :sub:`k`
are equal (N). The target is T = N + 1 modulo 4. The store sets r and all w\ :sub:`k` to tone 0 of symbol T, puts
all lines in DISCARD at tone 0, and leaves ALIGN. Every line is then inside symbol N, meets T at its next marked
item and writes it (d = 0).

No tone is ever formed from samples of different symbols, because the lines never stall in ALIGN and leave it only
while all of them are inside one symbol number. A line that starts four or more symbols after the others, with the
same symbol number, is combined with them in the right time order, since the others have kept dropping their items
meanwhile. The rule assumes what the store itself needs: the four lines' sources run at the symbol rate without
stopping, and their symbol starts lie within one symbol period of each other, since a store holds one symbol.
Lines that stay further apart never show one symbol number together, and the block then stays in ALIGN with
ALIGNED low in STATUS rather than combine different symbols.

An earlier form of the rule took the newest of the lines' symbol numbers at the moment the last line started. The
store model showed that a false tone-0 mark arriving while a line still finishes an older symbol is then read as
d = 2 and makes that line's symbol n meet the others' symbol n + 4 for good, with no further error counted. The
same-number rule has no such case in the model.

Tones not released before ALIGN are abandoned. Frames in progress at the outputs end without their last beat, the
local frame without ``tlast`` and the fabric frames without CRC beats, and the next frame starts with its tone-0
mark. The block leaves ALIGN only after all lines have started. While one line is silent, nothing is released and the
local line is taken and dropped. After alignment a silent line stops the release, which restarts when the line
returns. After a silence of one or two symbol periods the framing check fills the lost symbols, and the line rejoins
at the right symbol. After three or more, its tones are combined with a different symbol of the other lines,
because symbol numbers count modulo 4. A line that has taken a marked item in ALIGN and then stops keeps its
record, and when it returns several periods later its tones can likewise be combined with a different symbol. A
line that stops for three symbol periods or more, in ALIGN or after it, must therefore be followed by a core or fab
reset, and until then its tones may be combined with other symbols.

Clocks and modes
================

.. table:: Clocks

   ======== ========== =========== ===================================== =============================================
   clock    period     setup       source and entry                      domain
                       uncertainty
   ======== ========== =========== ===================================== =============================================
   core_clk 11.111 ns  0.33 ns     chip PLL, west edge                   stores, lanes, ingress read sides, egress
                                                                         write side, all ten macros
   axi_clk  22.222 ns  0.5 ns      ``core_clk`` divided by 2 in the chip register file
                                   clock unit, rising edges aligned,
                                   west edge
   fab_clk  16.000 ns  0.5 ns      fabric SerDes reference, east edge,   FIFO write sides and storage, egress read
                                   asynchronous                          side, credit logic
   scan_clk 40.000 ns  1.0 ns      test pad, south edge                  every domain in shift, the register domain
                                                                         in capture
   ======== ========== =========== ===================================== =============================================

Hold uncertainty is 50 ps on all clocks. Paths between ``core_clk`` and ``axi_clk`` are timed as synchronous, and
their trees are balanced to each other. Between ``fab_clk`` and ``core_clk`` only these paths cross: Gray-coded
FIFO pointers and reset requests through two-stage synchronizers, quasi-static status bits through synchronizers,
and the FIFO words from the storage to the read register beside it, which the synchronized pointer qualifies.
Each of these paths is bounded by a maximum delay of one ``core_clk`` period (11.111 ns) that ignores clock
latency, has no hold check, and carries a written reason.

.. table:: Modes

   ======= ========= ======= =========================================================================================
   mode    test_mode scan_en live clocks
   ======= ========= ======= =========================================================================================
   func    0         0       core_clk, axi_clk, fab_clk
   shift   1         1       scan_clk through every domain's test mux, 25 MHz
   capture 1         0       two controller pulses each of core_clk and fab_clk, one scan_clk pulse on the register
                             domain
   ======= ========= ======= =========================================================================================

Clock controllers
-----------------

A clock controller sits at the root of each of the core and fab trees. It passes its functional clock through a
latch-based gate and a mux. The mux selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are both high. The
gate is open while ``test_mode`` is low. In test mode it opens for exactly two functional cycles after
``scan_en`` falls, counted after the fall has passed two synchronizer flops in the functional clock, and it
opens again only after ``scan_en`` has been high. The mux select changes only while both of its inputs are low.
The register domain has a test mux only, selecting ``scan_clk`` whenever ``test_mode`` is high. The functional
clocks must run throughout test mode, since the controllers count on them.

Test mode is entered by raising ``test_mode`` while ``scan_en`` and ``scan_clk`` are low, which closes the
controller gates, and then raising ``scan_en``. The register domain's state is undefined from the rise of
``test_mode`` until the first shift is complete. After test mode all domains are reset before functional use.

Capture sequence
----------------

The controllers and the register domain's ``scan_clk`` pulse are ordered by the tester as follows:

1. After the last shift edge, ``scan_clk`` is held low and ``scan_en`` falls. The controller muxes move to their
   gated clocks with both inputs low.
2. Each controller passes its two functional pulses. The tester keeps ``scan_clk`` low for at least 6 ``core_clk``
   and 6 ``fab_clk`` cycles after the fall of ``scan_en``.
3. ``scan_clk`` pulses once. Both controller muxes still select their gated clocks, whose gates have closed
   again, so the pulse reaches the register domain only.
4. ``scan_en`` rises while ``scan_clk`` is low, and shift resumes.

Core-to-fabric paths are not captured and keep their bounds. Paths from the register domain into the core domain
are bounded by a maximum delay in capture mode, since the register domain does not change during the core pulses.

Resets
======

Each domain has its own active-low reset port, ``core_rst_n``, ``axi_rst_n`` and ``fab_rst_n``. In func mode a
reset synchronizer passes the port through flip-flops without asynchronous clear, four for the core domain and two
for the others. Assertion and release are then synchronous to the domain's clock, and all flops of the domain enter
and leave reset on the same edge. The domain flops use their asynchronous reset pins, driven by the synchronizer. In
test mode the synchronizer is bypassed and the port drives the domain's reset directly, under the tester's control.

``fab_rst_n`` has a second synchronizer in the core domain, which resets the core side of all four FIFOs and
starts alignment. Each side therefore enters reset before it can see the other side's cleared pointer through its
two-stage pointer synchronizer. With the minimum pulse below, both pointers are zero before either side leaves
reset, and no pointer jumps on one side only.

.. table:: Minimum reset pulse, clocks running

   ========== ======================================
   reset      held low for at least
   ========== ======================================
   core_rst_n 4 core_clk cycles
   axi_rst_n  4 axi_clk cycles
   fab_rst_n  8 fab_clk cycles and 8 core_clk cycles
   ========== ======================================

A domain is in reset from the edge at which its synchronizer's output falls until the edge at which the output
rises. In func mode these are the second rising edges of the domain's clock after the port falls and rises, and the
fourth for the core domain. While a domain is in reset no port behind it accepts a transfer. ``s_line_tready`` is
low in core reset, no ``s_fab_credit`` pulse leaves in fab reset, and all AXI readies are low in register reset. The
register file also holds its ready low for accesses to the coefficient window while the core domain is in reset.

A ready that the register file raises at one ``axi_clk`` edge is taken at the next, two ``core_clk`` cycles later.
The register file therefore sees a core reset from the second flip-flop of the core synchronizer, two cycles ahead
of the core logic, until the core domain leaves reset, so no window access is taken in reset at either phase of
``axi_clk``. A window access taken before a core reset takes effect completes after it. CORE_IN_RESET in STATUS
follows the same view.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - cleared
     - kept, and what follows
   * - core_rst_n
     - line ingress, unpack registers, store control and write counts, coefficient-store control, capture and lane
       valid bits, line egress buffer, fabric egress framer and CRC states, framing-error counters
     - FIFO pointers and contents, credit counters, registers, coefficients. The peer FIFOs keep filling until
       their credits run out, and beats already in the egress FIFO still leave. After the reset the store aligns.
       The fabric frame in progress ends without CRC beats.
   * - fab_rst_n
     - pointers of all four FIFOs on both sides, credit counters and announcement, egress port registers, the
       sticky bits OVERFLOW and BAD_TID
     - Core logic, registers and coefficients. The core side aligns, so all four lines restart at the target
       symbol, and tones released before the reset still leave on ``m_line``. The block announces FIFO_DEPTH
       credits per peer line as section Announcement timing gives, and the peer senders, reset with it, announce
       theirs.
   * - axi_rst_n
     - registers to their reset values, the access in progress
     - Coefficients, counters and the data path. Tones released after the reset use the reset shifts.

Floorplan
=========

Macros and pins
---------------

The ten macros measure 683.1 x 416.54 um each, 2.845 mm\ :sup:`2` together, and take most of the outline. Their
LEF blocks met1 and met2 over the whole macro and most of met3 and met4, and no signal crosses a macro. In R0 the
pins lie as follows.

.. table:: Macro pins in R0

   ===== =============================================================================================================
   edge  pins
   ===== =============================================================================================================
   north read data ``dout1`` along x = 144 to 531 um, ``clk1`` and ``addr1[1:0]`` within 91 um of the east end
   east  ``addr1[6:2]`` and ``csb1``
   south ``din0``, ``dout0``, ``wmask0`` and ``addr0[1:0]`` along x = 80 to 530 um, ``addr1[8:7]`` within 91 um of the
         east end
   west  ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]``
   ===== =============================================================================================================

The port-1 control pins are therefore all near the east end, and the port-0 control pins at the west end.

Placement
---------

From west to east the die holds a routing margin without rows, a west column of five macros, a logic band, an
east column of five macros and a routing margin without rows along the east edge. Rows are numbered 1 to 5 from
the south. Both columns place their macros R0 or MX, so each macro's port-0 end lies at its west side. The west
column's port-1 ends face the band, and the east column's port-0 ends face the band while its port-1 ends face
the east margin, which carries the shared read address, each store's ``csb1`` and its ``clk1`` branch. In the
west column rows 1, 3 and 5 (R0) read to the north and rows 2 and 4 (MX) to the south, so the read edges of rows 1
and 2, and of rows 3 and 4, face a shared gap, and the gaps between rows 2 and 3 and between rows 4 and 5 carry
the write data. The east column is R0 in every row, so each of its gaps takes the read data of the store below
and the write data of the store above, row 1 is written from the south margin and row 5 reads into the north
margin. With rows 2 and 4 in MX, sample stores 1 and 3 were written from the band south of them and read by
lanes north of them, and both buses crossed the band's busiest rows and, in the global route, the stores
themselves (runs form_b_8 and form_b_9).

.. table:: Regions

   ================ ==================================================================================================
   region           contents
   ================ ==================================================================================================
   west column      coefficient stores 0 and 1 in rows 1 and 2, sample store 0 in row 3, coefficient stores 3 and 4 in
                    rows 4 and 5
   east column      coefficient store 2 in row 1, sample stores 1, 2 and 3 in rows 2, 3 and 4, coefficient store 5 in
                    row 5
   band             lanes 0 to 3, release and read control, the stores' writers, the register file, the fabric
                    ingress FIFOs and the egress framer, CRC and FIFO
   gap segments     read capture flops at the read pins with the coefficient selects, write and port registers at
                    port 0 of each store, line ingress and egress at the west ends beside their pins, port buffers
                    beside their port registers, and the cells whose nets end only in that segment
   ================ ==================================================================================================

``core_clk``, ``axi_clk`` and the two resets enter through the west end of the gap south of sample store 0, the
line inputs through the west end of the gap between rows 1 and 2, and the line outputs through the west end of the
gap between rows 4 and 5. The south pins enter through the band. The 150 east pins stand on met3 tracks at least
0.68 um apart at the east ends of the six channels (the south margin, the four gaps and the north margin).
``fab_clk`` and ``fab_rst_n`` enter at the gap between rows 2 and 3, on whose line the fab root stands, midway
between the fab domain's southern and northern registers. The other east pins are shared among the channels
so that each channel's mouth beside the band keeps about the same number of tracks to spare after its store
buses and its pins.

The floorplan script writes a region for every unit. A gap segment holds the registers bound to the pins that
face it and the cells whose nets end only in that segment, and every other cell lies in the band. The ends of
each gap beside the band and beside the east margin are closed to cells. Cells that the clock tree, scan
stitching and repair add join the region of the net they serve before each legalization, so that no signal net
has cells in two gaps of one column, where the router would send it across a macro (run routability_7). A port
buffer joins the segment of its port register, across the closed mouth at the east ends, since a buffer left in
the band sends its bit across the channel three times (run form_b_3).

The script also counts, from the synthesized netlist and the region map, the nets that must cross each channel at
its mouths and middle, each routing margin and the band at the midline of every row, by routing direction, and
sets them against the tracks there. A layer offers the global router's 80% of its tracks, met1 over rows of cells
also less its rails and the cells' pin access, and a fifth of the rest is kept in reserve. It also gives the
band's cell density at the start of placement and after the repair that the tree adds. The channel heights are
set from this cut table within the die-area goal, and ``make check-cuts`` fails while a cut or a region is over.
The placer's routability mode is off, because its estimate counts every bin over a macro as overflowed, and the
placement density is 0.60 (run routability_3).

Outline and utilization
-----------------------

Starting utilization U is the standard-cell area A\ :sub:`cells` at the start of placement (scan flops and well
taps in, before clock tree and repair) over the core area outside the macro footprints. With macro size
w\ :sub:`M` x h\ :sub:`M`, band width b, channel heights g\ :sub:`i` and south and north margins m\ :sub:`s` and
m\ :sub:`n`, the core measures

.. math::

   W = 2 w_M + b, \qquad H = m_s + m_n + 5 h_M + \sum_{i=1}^{4} g_i, \qquad
   U = \frac{A_{cells}}{W H - 10 \, w_M h_M} = 0.45

The die adds a routing margin of about 20 um at the west and east edges to the core's width, and one row to its
height at the south and north. The macros' top edges sit 0.6 um above a multiple of 6.9 um, the GCell size. The GCell
row above each store then lies clear of the store's obstruction, which ends 0.62 um below its top edge, and holds
the centre of every pin on that edge, and every gap is a whole number of 6.9 um GCells of at least 38 um. The gaps that
the cut table finds short get further GCell rows while the die stays within the die-area goal, and the band takes
the rest of the width for U = 0.45. Each FIFO entry adds about 7,000 um\ :sup:`2` of cells, which at 45% is about
7 um of band width over the full height. The RTL was frozen at commit 19d40db, and the outline was derived again
for the floorplan revision from the synthesis of the RTL as changed after the freeze (records rtl_freeze and
floorplan_revision, run form_b_7). The first floorplan, with a spine,
mirrored east macros and a fabric column, is still built with FLOORPLAN_FORM=A.

.. table:: Outline

   ========================================= ========================== ==========================================
   quantity                                  symbol                     value
   ========================================= ========================== ==========================================
   west and east routing margins                                        20.24 um, 20.00 um
   macro width and height                    w\ :sub:`M`, h\ :sub:`M`   683.1 um, 416.54 um
   band width                                b                          299.00 um
   gaps, rows 1 to 5                         g\ :sub:`1` to g\ :sub:`4` 52.66, 38.86, 38.86, 52.66 um
   south and north margins                   m\ :sub:`s`, m\ :sub:`n`   23.14 um, 28.56 um
   FIFO_DEPTH                                                           16
   die width and height                                                 1,706.36 um, 2,322.88 um
   die area (goal at most 3.97 mm\ :sup:`2`)                            3.964 mm\ :sup:`2`
   core width and height                     W, H                       1,666.12 um, 2,317.44 um
   aspect (limit 2)                          H / W (die)                1.36
   starting utilization                      U                          45.4% (taps included)
   cells at synthesis                                                   51,873
   ========================================= ========================== ==========================================

Power grid and IR drop
----------------------

The grid has met1 rails, vertical met4 straps and horizontal met5 straps. The met5 straps also run over the
macros, whose vccd1 and vssd1 rings join them through via4. The macros' abstract blocks met4 except their rings,
so the met4 straps stand in pairs, one of each net: one pair in the middle of each logic column and one in each
macro column between data pins 16 and 17, which the macros cut into short straps that join the rails of every
channel to the met5 straps. The rest of met4 is left to signals. A rail then runs at most about 340 um past its
last strap, and OpenROAD's own analysis of a placed database gave about 1.3% of drop at 165 mW. Signals route on met1 to met4. The chip grid
continues the met5 straps at the west and east edges, and the static IR analysis feeds each rail only there.

The budget is 5 mW for each SRAM at full read rate and about 25 mW of logic, 75 mW in all, so each rail carries
about 42 mA. The limit is 3% of 1.8 V, 54 mV per rail, at the typical corner. The SRAM figure is a budget, not a
result of the typical-only model. For N horizontal met5 straps of width w per rail, fed from both ends with the
current spread evenly across the width W, the met5 part of the drop is

.. math::

   V_{met5} = \frac{I \, \rho_{met5} \, W}{8 \, w N} \approx \frac{0.27 \ \mathrm{V \, um}}{w N}

with 0.0285 ohm per square for met5. Keeping w N at 10 um or more per rail holds the met5 share to about half of
the limit and leaves the rest for met4, the rails and the vias. Because the macros draw their current locally,
the analysis decides, not this estimate.

Clock trees
-----------

The flow's hook builds every tree down to its sinks, which are every register and both clock pins of every
store, so a store is clocked with the flops that capture its data. Registers without a clock gate are grouped
into leaves of at most 0.09 pF behind a ``clkbuf_16``, which holds the clock slew at tt under 150 ps, and a
clock gate drives its own registers as a leaf, with a copy for each group of up to 0.045 pF. Leaves are
gathered into hubs of at most 0.3 pF (less beyond 1.0 mm of route from the root, down to 0.15 pF), each an
inverter at its centre inside one logic column or channel, and hubs near each other share a straight chain of
``clkinv_16`` from the root, at most 2.2 mm between stages, whose last inverter drives them. The chains are routed
on met3 and met4 at the default width and minimum spacing, because the global-route stage takes the tree stage's
double-width rule off every clock net. Each clock port reaches its controller or test mux over a chain of the same
kind, and each root sits in the logic column nearest the median of its sinks, on the line of the channel
through which its port's chain crosses a store column where there is one (the fab root of form B). Delay cells at the inputs of
early subtrees bring every sink to within 0.3 ns of the domain's latest sink without a delay cell.

Insertion delay is measured from the port that clocks the domain in each mode to every flop and store clock pin.
The budget sums measured stage delays at ss with the late derate (record clock_budget in runs/): the port and
its chain to the controller about 0.65 ns, the controller gate 0.35 ns, the root mux 0.45 ns, a root buffer
0.35 ns, a trunk inverter 0.3 ns, a hub 0.45 ns and a leaf or gate copy 0.45 ns. In form B the fab domain's
sinks lie in the band, 1.1 mm of channel from ``fab_clk`` on the east edge, and its path takes about 1.0 ns
before its root mux. Skew within each domain is 0.6 ns or less, macro clock pins included.

Budgets
=======

.. table:: Timing budgets

   ================ ==================================================================================================
   item             figure
   ================ ==================================================================================================
   store read       From the falling edge, 5.556 ns less 0.58 ns (clock to output with derate), 0.33 ns (uncertainty)
                    and about 0.6 ns (setup, skew and OCV) leaves about 4.0 ns for the wire (estimate). The
                    coefficient capture flops have their enable inside the flop cell, whose setup at ss is about
                    0.5 ns longer, which leaves them about 3.5 ns. The binding limit is the 27.6 fF load on each
                    read pin, which with one flop input is about 120 um of met3, so each capture flop sits within
                    100 um of its pin with no logic between.
   west ports       11.111 - 4.4 - 0.33 = 6.4 ns inside the block, register at the pin
   east ports       16.0 - 8.0 - 0.5 = 7.5 ns inside the block
   south AXI ports  22.222 - 12.2 - 0.5 = 9.5 ns inside the block
   south scan ports 40.0 - 18.0 - 1.0 = 21.0 ns inside the block, in shift
   ================ ==================================================================================================

Every port is registered inside the block, and no path runs combinationally from an input to an output. Port
budgets count from the mean clock arrival at the port registers, since the neighbouring blocks are balanced to the
insertion limits. The scan ports exist in the RTL with outputs tied low until the chains are stitched. Eight chains
are planned, each inside one clock domain so that no lockup latch is needed, and no chain ends on the first stage
of a synchronizer.

Verification
============

The reference model is written in Python. It implements the arithmetic, the framing check and the alignment rule
of this specification, and it generates the stimulus and the expected output streams for the workload, saturation
and framing runs. The self-checking testbench is written from this specification and the interface document. It
compares each output beat with the expected stream, and a run fails on any missing or extra beat.

.. table:: Testbench runs

   ============= =====================================================================================================
   run           checks
   ============= =====================================================================================================
   workload      A lead-in symbol and six symbols at full rate with random samples, coefficients and shifts. Measures
                 the cycles per symbol and gives the switching activity for power.
   latency       Uncontended tones. Measures the local beat and both tones of a peer beat at several ``fab_clk``
                 phases, and reports the worst against the latency table.
   reset_core    A core reset in mid-traffic with the lines skewed and a peer line held at its write-ahead limit.
                 Checks ready low during the reset, alignment to the target symbol, frames cut without their last
                 beat, that credits held plus returned always equal FIFO_DEPTH, and a transfer in the first cycle
                 after the reset. A second, short core reset falls while the release runs at full rate after an
                 output stall, three cycles after the second of two ``m_line`` beats that appear three cycles apart,
                 and the block must resume aligned. Before the traffic, ``core_rst_n`` falls at every cycle around a
                 coefficient write and a coefficient read, at both phases of ``axi_clk``. Checks that no window
                 access is taken while the core domain is in reset, that each completes with the right word, and that
                 register accesses proceed during the reset.
   reset_axi     A register reset in mid-traffic during a coefficient write, and one while a read response waits.
                 Checks the reset values, that the coefficients and the data stream are kept, that the response stays
                 valid up to the edge at which the domain enters reset, and an access in the first cycle after the
                 reset.
   reset_fab     A fab reset in mid-traffic, another during the credit announcement after it, and one held for 25 us
                 from tone 200 of a symbol. Checks that the FIFOs empty on both sides, that the announcement runs up
                 to the edge at which the domain enters reset, the announcement timing, and re-alignment with no hang.
                 Beats of tid 0 and ``m_fab_credit`` pulses up to the edge at which the domain leaves reset must be
                 ignored, and those in the first cycle after it must be taken.
   line_ahead    One line a full symbol ahead of the others across several symbol boundaries. Checks that the release
                 passes the count wrap and that the line stalls alone.
   backpressure  ``m_line_tready`` low in the cycles where results arrive, and ``m_fab_credit`` withheld. Checks that
                 nothing is lost or reordered and that the release stops and resumes.
   coefficients  Register and coefficient accesses in traffic, including a write that meets the lane read of the same
                 address, byte masks, unmapped addresses, and a read and a write in the same cycle. A final sweep
                 presents a write to each of the six stores at every phase around the lane read of its address, and
                 fails if no write to a store is ever held by that read.
   framing_local A misplaced ``tlast``, a truncated symbol and a symbol number change on the local line. Checks that
                 the counts are cleared only by a write of CLEAR_COUNTS with byte 0 enabled.
   framing_peer  The same errors on a peer line, and a beat with ``s_fab_tid`` of 0.
   saturation    Extreme samples and coefficients with shifts 0, 1, 7 and 15, positive and negative saturation and
                 rounding ties.
   startup       Lines that start at different symbols, one of them four symbols after the others with the same
                 number, and the timing of the credit announcement.
   ============= =====================================================================================================

Every run holds the ports to the reset windows of section Resets at their exact edges.

Two figures are goals. The workload run prints the cycles per symbol, which must be 1,536 or less, and the latency
run prints the worst latency, which must be 16 cycles or less. No other run reports either figure, because
contention would distort them.

Model checking
--------------

The credit link and the store's rules are model-checked in Murphi before their RTL is written, at the smallest
size at which requests collide. They run outside CI.

.. table:: Models

   ================== ================================================================================================
   model              scope
   ================== ================================================================================================
   fabric credit link One sender, the receiving FIFO and the credit return, with resets of either side and the
                      announcement rule. A message that a state does not expect is an error. Checks that no beat
                      overflows the FIFO, that credits are conserved, and that the link cannot deadlock.
   store pipeline     The write counts, release, write-ahead limit with the delayed release count, framing states and
                      alignment, cycle by cycle, with the stalls that this specification states. Checks that no write
                      meets a read of the same address, that no tone mixes symbols, that tones leave in order, and
                      that the release cannot deadlock.
   ================== ================================================================================================

Model-checking results
~~~~~~~~~~~~~~~~~~~~~~

Both models are run by ``make model``. Each check is also run on a variant of its model with the fault it guards
against, and that variant must fail.

.. table:: Model-checking results

   ================================================ =================================== ============ ========
   run                                              verdict                             states       time
   ================================================ =================================== ============ ========
   credit link, two lines, depth 2                  pass                                3,054,220    57 s
   credit link, credits announced before counting   fails as it must                    32           0 s
   credit link, core side sees the cleared pointer  fails as it must                    1,689        0 s
   store, two lines, two tones                      pass                                15,899       15 s
   store, two lines, four tones, tone check off     pass                                76,415       104 s
   store, three lines, safety properties only       pass                                200,574      74 s
   store, alignment by the newest symbol number     fails: different symbols combined   2,107        1 s
   store, symbol fault on a tone-0 beat             fails: different symbols combined   5,252        1 s
   store, write-ahead limit on the undelayed count  fails: write meets read of address  1,703        1 s
   ================================================ =================================== ============ ========

The credit-link model has one FIFO of depth 2 for each of two lines that share the ``s_fab`` wire, the sender's
credit counter, one-cycle credit pulses, Gray pointers copied across at any time (which covers any synchronizer
lag), the read register and the credit return from the synchronized read pointer. Both resets are modelled, with
``fab_rst_n`` entered in any order by the sender and the two FIFO sides and left only when all three are in reset.
It checks credit conservation outside a fabric reset, no overflow, beats in order with none lost or duplicated,
and progress of each line, and shows that a line held stalled never blocks the other. It leaves out the data, the
unpacking of beats into samples and the third line.

The store model runs two lines (and three without liveness, which ran past the time limit) with two or four tones
per symbol, symbol numbers modulo 4, the release rule, the write-ahead limit on the delayed release count, RUN, FILL
and DISCARD with the d rule, ALIGN, both resets and a nondeterministic output stall. Every stored word carries its
absolute symbol and tone. It checks that a release never mixes symbols or tones, that releases come in order, that
no read meets a write of its address in one cycle, that no word is overwritten before it is read, and that a
release can always follow. Its sources run in real time and may lag by at most three items in ALIGN, and one fault
and one reset are allowed per run. The release may come every cycle in the model, which includes the three-cycle
spacing (also checked separately). Lanes, data, coefficients and the output room are abstracted to the stall.

The models found the following, and each case is a testbench run or a stated limit.

* The earlier alignment rule could combine symbols four periods apart after a false tone-0 mark. It was replaced
  by the same-number rule above (startup and reset_core runs).
* A symbol number that is wrong on a tone-0 beat only cannot be told from a lost symbol before the release. The line
  zero-fills one symbol and writes that beat as the next symbol, so its one or two tones meet the other lines' next
  symbol. The next beat is then a framing error, and the rest of the symbol is filled. This outcome is stated here
  rather than prevented (framing_local, framing_peer).
* A sample lost inside a symbol (a ``tid`` of 0, for example) shifts the line's later tones until its last mark,
  where the framing check fills the rest. Tone numbers are implicit, so this cannot be seen earlier (framing_peer).
* The write-ahead limit must use the release count of the previous cycle, or a write meets the read of the same
  address in one macro cycle (line_ahead).
* Credits announced before the sender counts are lost for good, so no side announces before cycle 16 (reset_fab).
