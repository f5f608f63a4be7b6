--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -114,7 +114,7 @@
 =======  ========  ======  ==========  =============================================================
 address  name      access  reset       fields
 =======  ========  ======  ==========  =============================================================
-0x0000   ID        RO      0xEC00 tt   [7:0] TAIL_TAPS, [23:8] 0xEC00
+0x0000   ID        RO      0xEC01 tt   [7:0] TAIL_TAPS, [15:8] metal revision 0x01, [23:16] 0xEC
 0x0001   CONTROL   RW      0           [0] echo LMS enable, [1] NEXT LMS enable
 0x0002   DELAY     RW      0           [1:0] symbol delay d, [7:4] sample delay s of pairs A..D,
                                        [12:8] loop delay L
@@ -122,9 +122,15 @@
 0x0004   STATUS    RO/W1C  0           [3:0] illegal symbol seen on pair A..D (write 1 to clear),
                                        [7:4] partition ready (first refresh pass done),
                                        [11:8] partition out of reset, [13:12] LPI state
-                                       (0 RUN, 1 DRAIN, 2 QUIET)
+                                       (0 RUN, 1 DRAIN, 2 QUIET), [14] refused seen (write 1 to
+                                       clear)
 =======  ========  ======  ==========  =============================================================
 
+STATUS[14] is set at the clk_sym edge that loads a REFUSED answer into the response, whether the access was refused at its start or at its end.
+A response that still holds REFUSED from before a reset does not set it again.
+It stays set until a STATUS write with data bit 14 high, or until ``rst_sym_n``.
+``rst_mgmt_n`` and a partition reset leave it as it is.
+
 Coefficients of partition p (pair A..D as p = 0..3) are at 0x1000 + 0x100 p + i:
 
 ==============  ===============================  ==============================================
@@ -138,6 +144,7 @@
 
 Any other address answers ADDRESS.
 Coefficient accesses are answered REFUSED while the LPI controller is not in RUN, and while the target partition is in reset; they are also REFUSED if the partition reports reset in any cycle of the access.
+Every REFUSED answer sets STATUS[14].
 
 A coefficient access takes three clk_sym cycles.
 The top registers the request in cycle a; the partition registers it at the end of a, writes the coefficient at the end of a+1 or captures its value as it stands in a+1, and presents the read data in a+2.
@@ -157,23 +164,27 @@
 written at the end of the cycle
 configuration read and LMS update, same cycle       the read returns the value before the update
 illegal-symbol flag set and W1C clear, same cycle   the flag stays set
+refused-seen flag set and W1C clear, same edge      the flag stays set
 wake during a drain                                 the drain is cancelled; the symbol with wake is taken
 wake in the closing cycle                           histories are cleared at the closing edge, the gates stay open,
                                                     the symbol with wake is taken
 quiet and wake in one cycle                         wake wins
 quiet request in DRAIN or QUIET                     ignored
 partition reset during LPI quiet                    taken at wake; zero estimates until the first refresh pass
-partition reset during a coefficient access         REFUSED, unless the access completed before the partition
-                                                    reported reset
-coefficient access while DRAIN or QUIET             REFUSED
+partition reset during a coefficient access         REFUSED and STATUS[14] set, unless the access completed before
+                                                    the partition reported reset
+partition reset with STATUS[14] set                 the flag stays set
+coefficient access while DRAIN or QUIET             REFUSED, STATUS[14] set
 rst_mgmt_n alone during a transfer                  the request is performed exactly or not at all; its response is
-                                                    dropped; ready returns once the clk_sym side is idle
+                                                    dropped; ready returns once the clk_sym side is idle; STATUS[14]
+                                                    is kept
 rst_sym_n alone during a transfer                   registers return to reset values; the request held on the clk_mgmt
                                                     side is then taken up once more and answered. A coefficient
                                                     access starts at about the clk_sym edge at which its partition
                                                     leaves reset, so it is either answered REFUSED and not performed,
-                                                    or performed once and answered OK. Both outcomes are correct
-both resets                                         no transfer is performed; both sides start idle
+                                                    with STATUS[14] set, or performed once and answered OK, with
+                                                    STATUS[14] clear. Both outcomes are correct
+both resets                                         no transfer is performed; both sides start idle, STATUS[14] clear
 ==================================================  ========================================================================
 
 The crossing uses a four-phase request and acknowledge.
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -388,13 +388,32 @@
   It is refused at the start if the controller is not in RUN or the partition's ``pair_alive`` is low in c, and answered REFUSED at the end if ``pair_alive`` is low in any of a, a+1, a+2.
 * ack falls at the end of the first cycle in which the synchronized req is low.
 
+The refused-seen flag, STATUS[14], is a register of ``ec_cfg_regs`` on ``rst_sym_n`` alone.
+It is set at the edge that loads REFUSED into the held status, at the start of an access or at its end, and it is cleared at the end of c by a STATUS write with data bit 14 high.
+Where both fall on one edge the set wins, but one transfer at a time keeps them apart.
+The set term is the load enable of the held status together with the REFUSED value, never a change of the held status, because that register has no reset and may read REFUSED already after ``rst_sym_n``.
+
 A request held across ``rst_sym_n`` alone starts again once the top's reset synchronizer and then the request synchronizer have released, so c is the cycle after the fourth clk_sym edge from the release.
 The target partition's ``pair_alive`` rises at the fifth edge of its own synchronizer, which takes the same raw reset through the AND gate (section Resets).
 In simulation both synchronizers see the release at the same edge, ``pair_alive`` is still low in c, and a coefficient access is refused at the start.
 The two synchronizers may also resolve the release one edge apart, because the partition's clock and reset paths differ from the top's by up to the 0.8 ns skew and the gate's delay.
 With the partition one edge ahead, ``pair_alive`` is high in c and the access is performed and answered OK.
+STATUS[14] is set in the first case and stays clear in the second.
 There is no margin between these, so the interface allows both outcomes, and ``make replay-rtl`` and ``make replay-top`` produce each of them.
 
+Metal-only ECO
+--------------
+
+Release 1.2 changes the top in metal alone, on the spare cells that release 1.1 placed (section Spare cells).
+No cell is added, removed, moved or resized, and the grid and the routing over the partitions on TopMetal1 and TopMetal2 stay as they are, so the change is made with wires and vias on Metal1 to Metal5.
+``ec_pair`` is not changed.
+The change is confined to ``ec_cfg_regs``:
+
+* ID reads 0xEC01 tt, with the metal revision 0x01 in [15:8].
+* STATUS[14] is the refused-seen flag (section Configuration crossing).
+
+Its logic is one register with reset, the set and clear terms, and the STATUS read multiplexer's new bit.
+
 Scan
 ----
 
