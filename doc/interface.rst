=======================
Chameleon-VPE interface
=======================

The block has a local line input and output on ``core_clk``, a fabric input and output on ``fab_clk``, an AXI4-Lite
register interface on ``axi_clk``, and clock, reset and test ports. Every output is driven by a register, and no
path runs combinationally from an input to an output. The function behind the ports, and every rule of the data
path, is given in the Chameleon-VPE specification.

The stream ports follow AXI4-Stream. A beat is transferred at a rising edge where both valid and ready are high, and
a valid beat stays unchanged until it is transferred. The fabric ports have no ready and use credits instead.
Control outputs (valid, ready and credit) take the reset values below. Data outputs are not specified while their
valid is low.

Ports
=====

Clocks, resets and test
-----------------------

========== === ===== ======== ===== ==================================================
name       dir width clock    reset meaning
========== === ===== ======== ===== ==================================================
core_clk   in  1                    90 MHz, 11.111 ns
axi_clk    in  1                    45 MHz, ``core_clk`` divided by 2, rising edges aligned with those of ``core_clk``
fab_clk    in  1                    62.5 MHz, 16 ns, asynchronous to the others
scan_clk   in  1                    25 MHz, 40 ns, test only
core_rst_n in  1     none           reset of the core domain, active low
axi_rst_n  in  1     none           reset of the register domain, active low
fab_rst_n  in  1     none           reset of the fab domain and of both sides of every FIFO, active low
test_mode  in  1     static         1 in shift and capture
scan_en    in  1     scan_clk       1 in shift
scan_in    in  8     scan_clk       chain inputs
scan_out   out 8     scan_clk 0     chain outputs, tied low until the chains are stitched
========== === ===== ======== ===== ==================================================

Local line
----------

============= === ===== ======== ===== ==================================================
name          dir width clock    reset meaning
============= === ===== ======== ===== ==================================================
s_line_tdata  in  32    core_clk       local sample of one tone
s_line_tvalid in  1     core_clk       beat valid
s_line_tready out 1     core_clk 0     beat taken
s_line_tuser  in  3     core_clk       bit 0 tone-0 mark, bits 2:1 symbol number modulo 4
s_line_tlast  in  1     core_clk       beat holds tone 511
m_line_tdata  out 32    core_clk       local result y\ :sub:`0` of one tone
m_line_tvalid out 1     core_clk 0     beat valid
m_line_tready in  1     core_clk       beat taken
m_line_tuser  out 3     core_clk       bit 0 tone-0 mark, bits 2:1 symbol number modulo 4
m_line_tlast  out 1     core_clk       beat holds tone 511
============= === ===== ======== ===== ==================================================

Fabric
------

============ === ===== ======= ===== ==================================================
name         dir width clock   reset meaning
============ === ===== ======= ===== ==================================================
s_fab_tdata  in  64    fab_clk       samples of tones 2n (bits 31:0) and 2n + 1 (bits 63:32) of one peer line
s_fab_tvalid in  1     fab_clk       beat present (no ready)
s_fab_tid    in  2     fab_clk       peer line 1 to 3, 0 is a framing error
s_fab_tuser  in  3     fab_clk       bit 0 beat holds tone 0, bits 2:1 symbol number modulo 4
s_fab_tlast  in  1     fab_clk       beat holds tone 511
s_fab_credit out 3     fab_clk 0     bit k - 1 pulses once per credit returned for line k
m_fab_tdata  out 64    fab_clk       results of tones 2n and 2n + 1 of one peer line, or a CRC
m_fab_tvalid out 1     fab_clk 0     beat present, one cycle per beat
m_fab_tdest  out 2     fab_clk       destination line 1 to 3
m_fab_tuser  out 3     fab_clk       bit 0 first beat of a frame, bits 2:1 symbol number modulo 4
m_fab_tlast  out 1     fab_clk       CRC beat
m_fab_credit in  3     fab_clk       bit d - 1 pulses once per credit granted by destination d
============ === ===== ======= ===== ==================================================

AXI4-Lite
---------

============== === ===== ======= ===== ==================================================
name           dir width clock   reset meaning
============== === ===== ======= ===== ==================================================
s_axil_awaddr  in  14    axi_clk       write byte address
s_axil_awvalid in  1     axi_clk       write address valid
s_axil_awready out 1     axi_clk 0     write address taken
s_axil_wdata   in  32    axi_clk       write data
s_axil_wstrb   in  4     axi_clk       byte enables
s_axil_wvalid  in  1     axi_clk       write data valid
s_axil_wready  out 1     axi_clk 0     write data taken
s_axil_bresp   out 2     axi_clk       0 OKAY, 2 SLVERR
s_axil_bvalid  out 1     axi_clk 0     write response valid
s_axil_bready  in  1     axi_clk       write response taken
s_axil_araddr  in  14    axi_clk       read byte address
s_axil_arvalid in  1     axi_clk       read address valid
s_axil_arready out 1     axi_clk 0     read address taken
s_axil_rdata   out 32    axi_clk       read data
s_axil_rresp   out 2     axi_clk       0 OKAY, 2 SLVERR
s_axil_rvalid  out 1     axi_clk 0     read data valid
s_axil_rready  in  1     axi_clk       read data taken
============== === ===== ======= ===== ==================================================

Beats
=====

Samples and results share one format. The I part is in bits 31:16 and the Q part in bits 15:0 of a 32-bit word,
each a 16-bit two's complement number. A symbol is 512 tones sent in ascending order.

On ``s_line`` and ``m_line`` each beat holds one tone. ``tuser[0]`` is set on the beat of tone 0,
``tuser[2:1]`` carries the symbol number on every beat, and ``tlast`` is set on the beat of tone 511. On
``m_line`` the marks give each result's tone and the symbol number of its release, also for tones filled after a
framing error.

On ``s_fab`` each beat holds tones 2n and 2n + 1 of the peer line named by ``s_fab_tid``, tone 2n in bits 31:0.
A symbol of one line is 256 beats. ``s_fab_tuser[0]`` is set on the beat of tones 0 and 1, ``s_fab_tuser[2:1]``
carries the symbol number on every beat, and ``s_fab_tlast`` is set on the beat of tones 510 and 511. The block
checks the tone-0 mark against the low tone of a beat and ``tlast`` against its high tone. Beats of different lines
may be interleaved in any order.

On ``m_fab`` a frame is one destination line's 512 results of one symbol, 256 data beats followed by one CRC beat.
The frames of the three destinations are interleaved beat by beat in the order 1, 2, 3, so the beats of one symbol
leave as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 10 12 10

   * - beat
     - tdest
     - tdata
     - tuser[0]
     - tuser[2:1]
     - tlast
   * - 3n + d - 1, n = 0 to 255
     - d
     - {y\ :sub:`d` (2n + 1), y\ :sub:`d` (2n)}
     - n = 0
     - symbol
     - 0
   * - 768 + d - 1
     - d
     - {32'h0, CRC of frame d}
     - 0
     - symbol
     - 1

The CRC is CRC-32 with the IEEE 802.3 polynomial, reflected, with initial value and final XOR 0xFFFFFFFF. It covers
the frame's 256 data beats, each taken as eight bytes with the least significant byte first, and equals the zlib
CRC-32 of those 2,048 bytes.

Credits
=======

A credit is a one-cycle pulse on the line's bit, and one credit allows one beat. The three bits of each credit port
are independent and may pulse in consecutive cycles.

On ``s_fab`` each peer line has its own FIFO of FIFO_DEPTH entries, a parameter (a power of two from 8 to 32)
fixed for the block at its first synthesis. The block returns one credit on ``s_fab_credit[k-1]`` for each word
of line k that it takes from that line's FIFO. The sender may send a beat of line k only while it holds a credit
for line k. At any time, the pulses on ``s_fab_credit[k-1]`` since the end of the last fab reset less the beats of
line k sent since then never exceed FIFO_DEPTH, and they equal FIFO_DEPTH whenever line k is drained. Beats that
the block drops (``s_fab_tid`` of 0, or a full FIFO) return no credit.

On ``m_fab`` the block sends a beat for destination d only while it holds a credit for d. It counts each pulse on
``m_fab_credit[d-1]`` in an 8-bit counter, so a destination must never grant more than 255 credits beyond the
beats it has received. A credit pulse may be used in the next cycle at the earliest. The egress FIFO sends in
order, so a destination without credit holds back the beats for the others behind its own.

Announcement timing
-------------------

After ``fab_rst_n`` rises, each side of the fabric counts credit pulses from at most 8 ``fab_clk`` cycles after
the rise and announces its own credits no earlier than cycle 16. For the block this means the following.

=========================================================== =======================================================
event                                                       ``fab_clk`` rising edge, counted from the first edge
                                                            after ``fab_rst_n`` rises
=========================================================== =======================================================
fab domain leaves reset                                     2 or 3
first ``m_fab_credit`` pulse counted                        sampled on 3 or 4 (pulses sampled earlier are ignored)
first announcement pulse on each bit of ``s_fab_credit``    driven on 19 or 20, first sampled on 20 or 21
announcement                                                FIFO_DEPTH consecutive pulses on each of the three
                                                            bits, in parallel
=========================================================== =======================================================

The later edge of each pair applies when the reset synchronizer resolves the rise one edge late. Credits for words
taken during the announcement follow it, none being lost.

Register interface
==================

The slave handles one access at a time. It takes a write when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are
high, with ``s_axil_awready`` and ``s_axil_wready`` high in the same cycle, and a new access only after the previous
response has been taken. A write counts as presented once its address and data are both valid. Waiting accesses
are taken in the order in which they were presented, and the write first when a read and a write are presented in
the same cycle. An access that is held back, such as an access to the coefficient window while the core domain is
in reset, therefore also holds back the accesses presented after it. A register read returns the register's value
at the edge of its address handshake. The number of cycles before ready and before a response is not specified.
Addresses are byte addresses, and bits 1:0 are ignored.

Register map
------------

================ ============================ ====== =========== ========================================
address          name                         access reset       content
================ ============================ ====== =========== ========================================
0x0000           ID                           RO     0x5650_4501 block identifier
0x0004           CONTROL                      WO     0           bit 0 CLEAR_COUNTS
0x0008           SHIFT                        RW     0x7777_7777 shift of each tone group, four bits each
0x000C           STATUS                       RO     see fields  state of the block
0x0010 + 4k      FRAMING_ERRORS_k, k = 0 to 3 RO     0           bits 15:0 framing errors of line k
0x1000 to 0x3FFF coefficient window           RW     kept        coefficient stores 0 to 5
================ ============================ ====== =========== ========================================

.. table:: Fields

   ================ =========== =================== ==================================================================
   register         bits        field               meaning
   ================ =========== =================== ==================================================================
   CONTROL          0           CLEAR_COUNTS        writing 1 clears the four framing-error counters at the two
                                                    ``core_clk`` edges after the edge at which the write's response
                                                    is presented, so a read taken after the response returns the
                                                    cleared counts. Reads as 0.
   CONTROL          31:1                            ignored, read as 0
   SHIFT            4g + 3 : 4g SHIFT_g, g = 0 to 7 shift of tones 64g to 64g + 63, 0 to 15, reset 7
   STATUS           0           CORE_IN_RESET       1 while the core domain is in reset, and from two ``core_clk``
                                                    cycles before it enters reset
   STATUS           1           ALIGNED             1 when the store has left ALIGN, 0 after a core or fab reset
   STATUS           3:2         RELEASE_SYMBOL      symbol number of the release count, valid while ALIGNED is 1
   STATUS           6:4         OVERFLOW            bit 3 + k set when a beat of line k found its FIFO full, cleared
                                                    by a fab reset
   STATUS           7           BAD_TID             set when a beat with ``s_fab_tid`` of 0 arrived, cleared by a fab
                                                    reset
   STATUS           31:8                            read as 0
   FRAMING_ERRORS_k 15:0        COUNT               errors of line k (0 local, 1 to 3 peers), saturating at 0xFFFF,
                                                    cleared by a core reset
   FRAMING_ERRORS_k 31:16                           read as 0
   ================ =========== =================== ==================================================================

Reads of unmapped addresses (0x0020 to 0x0FFF) return 0 with SLVERR, and writes there are ignored with SLVERR.
Writes to read-only registers are ignored with OKAY. A read of CONTROL returns 0 with OKAY. ``s_axil_wstrb``
enables the bytes of SHIFT and of the coefficient window, and CLEAR_COUNTS acts only with ``s_axil_wstrb[0]``
set. OVERFLOW and BAD_TID reach STATUS through a two-stage synchronizer, two ``axi_clk`` cycles late. A write of
SHIFT applies to tones released after its response, and tones released while it is in progress may use either
value. The shift of a tone is sampled at its release.

Coefficient window
------------------

Coefficient store m (0 to 5) holds the word of tone t at address 0x1000 + 0x800 m + 4 t. Each word holds two
coefficients, I in the upper and Q in the lower byte of each half, in the layout of the Chameleon-VPE specification,
section Memories. Reads return the stored word, and writes change only the bytes that ``s_axil_wstrb`` enables.
Each 32-bit word is written at once, but the six words of one tone's matrix are not, so a tone released between
two writes of its matrix uses some old and some new coefficients.

An access to the window takes more cycles than a register access, because the coefficient store sends it to the
addressed store over a narrow bus, as the Chameleon-VPE specification describes in section Memories. A write
reaches its store before its response. Tones released after the response use the new word, and tones released
between the write's address handshake and its response may use either word.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - coefficient write that would reach its store in the cycle in which the lanes read the same address
     - The write is held for one cycle, and the lanes read the old word.
   * - coefficient read and lane read of the same address
     - Both proceed. The read returns the stored word.
   * - coefficient write and lane read of different addresses
     - Both proceed in the same cycle.
   * - line write of tone t of symbol n + 1 before the read of tone t of symbol n
     - The write waits until the read has been taken (the write-ahead limit). The local line holds
       ``s_line_tready`` low, and a peer line stops taking words from its FIFO, so its credits stop.
   * - AXI read and write both waiting
     - They are taken in the order in which they were presented, the write first when both were presented in the
       same cycle, and the second after the first's response. A read taken after the write returns the new value.
   * - CLEAR_COUNTS and a framing error in the same cycle
     - The order is free. The counter reads 0 or 1 afterwards.
   * - writes of the four lines in one cycle
     - All proceed, each line having its own store.
   * - ``m_line_tready`` low
     - The output buffer fills and the release stops, then every line stalls at its write-ahead limit. Nothing is
       lost or reordered, and the stream resumes when ``m_line_tready`` rises.
   * - no credit for a destination on ``m_fab``
     - The egress FIFO fills and the release stops, with the same effect as ``m_line_tready`` low. The beats for
       the other destinations wait behind the blocked one.
   * - beat of line k with the FIFO of line k full
     - Only a sender that breaks the credit rule can cause this. The beat is dropped, OVERFLOW of line k is set,
       and no credit is returned. A beat sent without credit into a FIFO that is not full is taken normally.
   * - beat with ``s_fab_tid`` of 0
     - The beat is dropped, BAD_TID is set, and no credit is returned.

Framing errors
==============

Framing errors are checked per line in the core domain, and each one increments FRAMING_ERRORS of its line once.
The line's remaining tones are filled with zeros so that the other lines keep going. The results of a filled tone
use a zero sample for the line. For a peer line the tone-0 mark and a symbol change are checked against the low tone
of a beat (2n), and ``tlast`` against its high tone (2n + 1).

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - error at expected tone t of symbol n
     - count
     - outcome
   * - ``tlast`` at t other than 511
     - 1
     - Tones t to 511 are zero, and the beat is dropped. For a peer beat of tones 2n and 2n + 1 the low tone is
       written and tones 2n + 1 to 511 are zero. The line then drops beats up to its next tone-0 beat.
   * - ``tlast`` missing at tone 511
     - 1
     - Tone 511 is zero, the beat is dropped, and the line drops beats up to its next tone-0 beat.
   * - tone-0 mark at t other than 0 (truncated symbol)
     - 1
     - Tones t to 511 are zero. The marked beat then starts the next symbol under the d rule.
   * - symbol number other than n at t other than 0
     - 1
     - Tones t to 511 are zero, the beat is dropped, and the line drops beats up to its next tone-0 beat.
   * - no tone-0 mark at t = 0
     - 1
     - Symbol n is zero, the beat is dropped, and the line drops beats up to its next tone-0 beat.
   * - tone-0 beat of symbol n + 1 or n + 2 (symbols lost, d = 1 or 2)
     - 1
     - Symbols n and, for d = 2, n + 1 are zero, and the beat is then written as tone 0 of its symbol.
   * - tone-0 beat of symbol n - 1 (d = 3)
     - 0
     - The beat is dropped, and the line drops beats up to its next tone-0 beat.
   * - ``s_fab_tid`` of 0
     - 0
     - See Where requests meet. The missing tones of the line that lost the beat show as a later error of that
       line.

Beats dropped while a line waits for its next tone-0 beat are not counted. A ``tlast`` on the tone-0 beat of the
local line is not checked. The d rule and the rule for a beat that starts the next symbol are given in the
Chameleon-VPE specification, section Framing check, zero fill and discard.

Resets
======

In func mode a reset of one domain begins and ends at the domain's own clock edges, the second or third after the
port falls or rises, and the fourth or fifth for the core domain. Until it ends the domain takes no transfer, so a
beat or access presented in the first cycle after the port rises waits (handshaked ports) or is ignored (``s_fab``
and ``m_fab_credit``). After the start-up reset of every domain, and after a core or fab reset, the store aligns
as the Chameleon-VPE specification describes in section Alignment after reset. The outputs resume with tone 0 of
the target symbol.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - port
     - core_rst_n alone
     - fab_rst_n alone
     - axi_rst_n alone
   * - s_line
     - ``s_line_tready`` is low. After the reset, beats are taken and dropped until the store is aligned.
     - Beats are taken and dropped from the assertion until the store is aligned.
     - No effect.
   * - m_line
     - ``m_line_tvalid`` falls when the domain enters reset, and the buffered results are lost.
     - Tones released before the reset leave, and the frame ends without ``tlast``.
     - No effect. Tones released after the reset use the reset shifts.
   * - s_fab
     - Beats are taken into the FIFOs while credits last. After the reset the FIFOs drain and beats are dropped
       until the store is aligned.
     - Beats are ignored while the fab domain is in reset, and every FIFO is emptied.
     - No effect.
   * - s_fab_credit
     - Credits for words taken before the reset are still returned. No word is taken during the reset, and
       returns resume when the FIFOs drain after it.
     - Low during the reset, then the announcement.
     - No effect.
   * - m_fab
     - Beats already in the egress FIFO still leave. The open frames end without CRC beats.
     - ``m_fab_tvalid`` is low, the egress FIFO is emptied, and the credit counters are zero.
     - No effect.
   * - m_fab_credit
     - Counted as usual.
     - Pulses sampled up to the edge at which the fab domain leaves reset are ignored, and those sampled at later
       edges are counted (table Announcement timing).
     - No effect.
   * - s_axil
     - Register accesses proceed. An access to the coefficient window is not taken while the core domain is in
       reset. One taken before the reset completes after it, and a write may then reach the store twice with the
       same word.
     - No effect. OVERFLOW and BAD_TID clear.
     - Every ready and valid is low. The access in progress gets no response, and a coefficient write in progress
       may or may not take effect.

A beat, credit or access presented in the first cycle after a domain leaves reset is handled normally. The first
``s_line`` beat after a core reset is taken as soon as ``s_line_tready`` rises, and the cycle at which it rises is
not specified. An access to the coefficient window in the first cycle after a core reset is performed. The minimum
reset pulses are given in the Chameleon-VPE specification, section Resets.
