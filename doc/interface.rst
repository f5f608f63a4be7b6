greengage-ec interface
======================

This is what chip integration and the testbench see at the block's ports: signals, timing, the configuration packets, the registers, and the outcome wherever two requests meet on one address or resource.
Numeric formats, the pipeline and LPI are in the specification (doc/spec.rst).

Ports
-----

All data is two's complement, most significant bit first.
Port budgets count from the mean clock arrival at the block's registers.

=====================  =====  ========  ========  ====================================================
port                   dir    width     clock     meaning
=====================  =====  ========  ========  ====================================================
clk_sym                in     1                   symbol clock, 125 MHz, west edge
clk_mgmt               in     1                   management clock, 25 MHz, south edge
clk_scan               in     1                   scan shift clock, 50 MHz, south edge
rst_sym_n              in     1         async     clk_sym domain and all partitions
rst_mgmt_n             in     1         async     clk_mgmt domain
rst_pair_n             in     4         async     bit p resets partition p alone
afe_sample0..3         in     10        clk_sym   ADC samples of pairs A..D, input delay 3.0 ns
pcs_symbol0..3         in     3         clk_sym   transmit symbols of pairs A..D, input delay 4.0 ns
pcs_symbol_valid       in     1         clk_sym   symbols are taken only while high
pcs_lpi_quiet          in     1         clk_sym   LPI quiet request
pcs_lpi_wake           in     1         clk_sym   LPI wake request
dec_error0..3          in     8         clk_sym   decoder errors of pairs A..D, input delay 4.4 ns
dec_error_valid        in     1         clk_sym   errors are applied only while high
dec_sample0..3         out    12        clk_sym   cancelled samples, step A/4, output delay 3.6 ns
dec_sample_valid       out    1         clk_sym   all four cancelled samples are valid
cfg_in_data            in     8         clk_mgmt  request byte, input delay 16 ns
cfg_in_valid           in     1         clk_mgmt  request byte is present
cfg_in_ready           out    1         clk_mgmt  request byte is accepted
cfg_out_data           out    8         clk_mgmt  response byte, output delay 16 ns
cfg_out_valid          out    1         clk_mgmt  response byte is present
cfg_out_ready          in     1         clk_mgmt  response byte is accepted
scan_mode              in     1         static    test mode: clock muxes and reset bypass
scan_en                in     1         clk_scan  shift enable
scan_in                in     8         clk_scan  chain inputs
scan_out               out    8         clk_scan  chain outputs (tied low in the RTL)
=====================  =====  ========  ========  ====================================================

In functional operation ``scan_mode`` and ``scan_en`` are low.

Sample and symbol streams
-------------------------

A symbol and a sample are taken in every cycle in which they are accepted (the specification's LPI section gives accept).
While ``pcs_symbol_valid`` is low, or while not accepted, the symbol is taken as 0.
A symbol code of 3, -4 or -3 is taken as 0, and sets the pair's bit in STATUS if the symbol would have been taken.
A sample's valid bit is accept in its cycle; ``dec_sample_valid`` is the AND of the four pairs' valid bits after their sample delays.
``dec_sample_valid`` is low in reset and for samples presented in the drain and in quiet, and high in every other cycle once the pipeline has filled.
There is no back-pressure: each pair delivers one cancelled sample per cycle.
A change of d or s moves the tap of a delay line that loads in every cycle, so symbols or samples at the change are repeated or skipped.

``dec_error*`` are applied in the cycle that E2 holds them, as the specification describes, while ``dec_error_valid`` was high with them.

After ``rst_sym_n`` rises, the top's synchronizer releases at the second clk_sym edge.
The first cycle that starts after that edge is the first in which a symbol, sample or error is taken.
With d = 0 the partitions' first symbol is that of the next cycle, since this one reaches them before they leave reset.
Between the raw reset's fall and that edge nothing is taken, and ``dec_sample_valid`` is low.

Configuration packets
---------------------

Both directions use byte-wide valid/ready on clk_mgmt.
A byte moves at a rising edge at which valid and ready are both high.
Data must hold while valid is high and ready low. ``cfg_out_data`` is 0 while ``cfg_out_valid`` is low.

A request is three bytes for a read and six for a write:

====  =========================================================
byte  content
====  =========================================================
0     header: bit 7 is 1 for a write, 0 for a read; bits 6:0 are ignored
1     address [15:8]
2     address [7:0]
3     write data [23:16] (writes only)
4     write data [15:8]
5     write data [7:0]
====  =========================================================

The block uses bits 21:0 of the write data, so byte 3 carries bits 21:16 in its bits 5:0, and bits 23:22 are ignored.

A response is one byte for a write and four for a read:

====  =========================================================
byte  content
====  =========================================================
0     status: bit 7 repeats the header's bit 7, bits 6:2 are 0, bits 1:0 give the outcome
1     read data [23:16] (reads only; 0 unless the status is OK)
2     read data [15:8]
3     read data [7:0]
====  =========================================================

=======  ==========  ===============================================================
outcome  name        meaning
=======  ==========  ===============================================================
0        OK          performed
1        ADDRESS     no register or coefficient at the address; nothing changed
2        REFUSED     coefficient access to a partition that is in reset, stopped,
                     draining, or was reset during the access; nothing is known
                     to have changed. Also a MEMTEST start that cannot be taken
                     (section Memory test registers); nothing changed
=======  ==========  ===============================================================

One transfer is in flight at a time.
``cfg_in_ready`` is high while the decoder collects a request and drops after the request's last byte.
It stays low until the response's last byte has been accepted and the clk_sym side has finished the handshake.
It is also low while either domain is in reset, as the decoder sees it: it changes only at rising clk_mgmt edges, except that it falls at once when ``rst_mgmt_n`` falls.
After ``rst_sym_n`` falls it falls at the first clk_mgmt edge, or at the second where the fall meets the first edge's setup window, and after ``rst_sym_n`` rises it rises at the third clk_mgmt edge.

Registers
---------

Registers are 24 bits wide and live in the clk_sym domain.
Unused bits read 0, and writes to them are ignored.
A written value takes effect in the cycle after the write.
A write to a read-only register (ID, MEMSTATUS, MEMFAIL) is answered OK and changes nothing.

=======  =========  ======  ==========  =============================================================
address  name       access  reset       fields
=======  =========  ======  ==========  =============================================================
0x0000   ID         RO      0xEC10 tt   [7:0] TAIL_TAPS, [11:8] metal revision 0, [15:12] base
                                        revision 1, [23:16] 0xEC
0x0001   CONTROL    RW      0           [0] echo LMS enable, [1] NEXT LMS enable
0x0002   DELAY      RW      0           [1:0] symbol delay d, [7:4] sample delay s of pairs A..D,
                                        [12:8] loop delay L
0x0003   ADAPT      RW      0           [2:0] echo step mu, [6:4] NEXT step mu, [14:8] dead zone
0x0004   STATUS     RO/W1C  0           [3:0] illegal symbol seen on pair A..D (write 1 to clear),
                                        [7:4] partition ready (first refresh pass done since reset
                                        or since a memory test's start), [11:8] partition out of
                                        reset, [13:12] LPI state (0 RUN, 1 DRAIN, 2 QUIET), [14]
                                        refused seen (write 1 to clear)
0x0005   MEMTEST    RW      0           [3:0] start the memory test of partition A..D (write 1 to
                                        start, reads 0), [4] injection on, [7:5] injection bank
                                        2t + b, [16:8] injection code, [21:17] injection bit
0x0006   MEMSTATUS  RO      0           [3:0] memory test busy on partition A..D, [7:4] memory
                                        test done on partition A..D since its last start
0x0007   MEMFAIL    RO      0           [23:0] fail of partition p, table t, bank b at bit
                                        6p + 2t + b
=======  =========  ======  ==========  =============================================================

STATUS[14] is set at the clk_sym edge that loads a REFUSED answer into the response, whether the access was refused at its start or at its end.
A response that still holds REFUSED from before a reset does not set it again.
It stays set until a STATUS write with data bit 14 high, or until ``rst_sym_n``.
``rst_mgmt_n`` and a partition reset leave it as it is.

Coefficients of partition p (pair A..D as p = 0..3) are at 0x1000 + 0x100 p + i:

================  ================================  ==============================================
index i           coefficient                       format in the 24-bit data
================  ================================  ==============================================
0 .. 7+T          echo tap i (T = TAIL_TAPS)        20-bit signed, sign-extended on read; write
                                                    takes [19:0]
64 + 8(v-1) + k   NEXT victim v = 1..3, tap k 0..7  14-bit signed, sign-extended on read; write
                                                    takes [13:0]
120, 121          memory test first-fail record     read only, as in section Memory test
                                                    registers; a write changes nothing
================  ================================  ==============================================

Any other address answers ADDRESS.
Coefficient accesses are answered REFUSED while the LPI controller is not in RUN, and while the target partition is in reset; they are also REFUSED if the partition reports reset in any cycle of the access.
Every REFUSED answer sets STATUS[14].

A coefficient access takes three clk_sym cycles.
The top registers the request in cycle a; the partition registers it at the end of a, writes the coefficient at the end of a+1 or captures its value as it stands in a+1, and presents the read data in a+2.

Memory test registers
~~~~~~~~~~~~~~~~~~~~~

Each partition can test its three tables (specification, section Memory test).
Table t is 0 for echo, 1 for NEXT low and 2 for NEXT high.
Bank b is 0 for the 256-word bank (codes 0 to 255) and 1 for the 64-word bank (codes 256 to 319).
The injection bank field and the record name a bank as 2t + b, and bit 6p + 2t + b of MEMFAIL is the fail of that bank in partition p.

A MEMTEST write whose start bits name a partition that is in reset (its STATUS[11:8] bit low) or busy (its MEMSTATUS[3:0] bit high) is refused, and so is any MEMTEST write with start bits while the LPI controller is not in RUN.
A refused write changes nothing, the injection fields included, is answered REFUSED and sets STATUS[14].
Any other MEMTEST write loads the injection fields and starts the partitions that its start bits name.
A write with start bits 0 only loads the injection fields, and is never refused.
The injection fields are shared by the four partitions, and a partition under test takes a new setting at its next edge.

A MEMTEST write is performed at the clk_sym edge T0 that ends the cycle in which the access starts, and each named partition starts its test at T0 + 2.
MEMSTATUS shows those partitions busy from the cycle that starts at T0, and their done and MEMFAIL bits read 0 from then on until the partition reports its own cleared results.
A busy bit is high in cycles T0 to T0 + 2 and then as the partition reports it, so a partition reset that takes effect before T0 + 2 runs no test and its busy bit reads 0 from the cycle that starts at T0 + 3.
With the loop delay L, their MEMSTATUS busy bits fall and done bits rise at T0 + 6,722 + L, at most 6,753 edges after T0.
Done, the fail bits and the record stay as they are until the partition's next start, a partition reset or ``rst_sym_n``.

The echo and NEXT LMS of all four partitions are held one edge behind the OR of the MEMSTATUS busy bits, so from the start edge T0 + 2 to one edge after the last busy bit falls.
CONTROL still reads back what was written.
A partition's STATUS ready bit reads 0 from its start edge until the refill at the end of its test is done, and in that time its table terms are 0 in every estimate.

The first-fail record of partition p is read as coefficients 120 and 121, at 0x1000 + 0x100 p + 120 and + 121.
Its reads are refused as coefficient reads are, and a write there is handled as a coefficient write to an index with no coefficient, so it changes nothing.
The record clears at the start edge and loads at the test's first mismatch, so a read during a test shows the record so far.

=====  =======  ================================================================
index  bits     field
=====  =======  ================================================================
120    [8:0]    code of the first failing read, 0 to 319
120    [11:9]   bank 2t + b of the lowest failing table at that read
120    [16:12]  lowest failing bit of that table
120    [23:17]  0
121    [2:0]    element of that read, 0 to 5
121    [3]      background of that read (0 solid, 1 checkerboard)
121    [4]      valid, set once a mismatch has been recorded since the last start
121    [23:5]   0
=====  =======  ================================================================

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - refresh write and table read on one address, same edge
     - the read returns the new word (bypass); addresses 0 and 312 alike
   * - refresh write at one edge, read at a later edge
     - the read returns the new word from the macro
   * - configuration write and LMS update on one coefficient, same edge
     - the configuration write wins; the update of that edge is lost
   * - refresh or tail reading a coefficient that is written at the end of the cycle
     - it uses the value as it stands in the cycle, before the write
   * - configuration read and LMS update, same cycle
     - the read returns the value before the update
   * - illegal-symbol flag set and W1C clear, same cycle
     - the flag stays set
   * - refused-seen flag set and W1C clear, same edge
     - the flag stays set
   * - wake during a drain
     - the drain is cancelled; the symbol with wake is taken
   * - wake in the closing cycle
     - histories are cleared at the closing edge, the gates stay open, the symbol with wake is taken
   * - quiet and wake in one cycle
     - wake wins
   * - quiet request in DRAIN or QUIET
     - ignored
   * - partition reset during LPI quiet
     - taken at wake; zero estimates until the first refresh pass
   * - partition reset during a coefficient access
     - REFUSED and STATUS[14] set, unless the access completed before the partition reported reset
   * - partition reset with STATUS[14] set
     - the flag stays set
   * - coefficient access while DRAIN or QUIET
     - REFUSED, STATUS[14] set
   * - rst_mgmt_n alone during a transfer
     - the request is performed exactly or not at all; its response is dropped; ready returns once the clk_sym side is idle; STATUS[14] is kept
   * - rst_sym_n alone during a transfer
     - registers return to reset values. A response that the decoder takes up to the clk_mgmt edge at which ``cfg_in_ready`` falls for the reset is that of the access performed before it; otherwise the request held on the clk_mgmt side is taken up once more after the release and answered. Either way it is answered once. A coefficient access starts at about the clk_sym edge at which its partition leaves reset, so it is either answered REFUSED and not performed, with STATUS[14] set, or performed once and answered OK, with STATUS[14] clear. Both outcomes are correct
   * - both resets
     - no transfer is performed; both sides start idle, STATUS[14] clear
   * - memory test start in DRAIN or QUIET, or naming a partition that is in reset or busy
     - REFUSED and STATUS[14] set. Nothing changes, the injection fields included
   * - memory test start and new injection fields in one write
     - both take effect, and the injection applies from the start edge
   * - LPI quiet during a memory test
     - the partition's clock stops with the test. The test resumes at wake and ends with the result of an uninterrupted test, and MEMSTATUS shows it busy throughout
   * - partition reset during a memory test
     - the test is abandoned, and busy, done, the fail bits and the record clear. The tables are undefined until the first refresh pass after the reset
   * - rst_sym_n during a memory test
     - everything resets, and every test with it
   * - rst_mgmt_n alone during a memory test
     - the test runs on
   * - coefficient access to a partition under test
     - performed. The coefficients are kept, and a written one reaches the tables in the refill. Reads of indices 120 and 121 return the record so far
   * - MEMTEST write while a partition is under test
     - performed if its start bits name only idle partitions out of reset. Its injection fields apply to the running test from the partition's next edge

The crossing uses a four-phase request and acknowledge.
The clk_mgmt side loads its held header, address and data (no reset), then raises req.
The clk_sym side performs the access when its synchronized req is high and ack is low, loads its held status and read data (no reset), and raises ack.
The clk_mgmt side takes the response when its synchronized ack is high, and drops req; the clk_sym side drops ack when its synchronized req is low.
After rst_mgmt_n the clk_mgmt side takes ack as high until it has seen it low, so it never pairs an old acknowledge with a new request.
