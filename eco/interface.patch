--- a/doc/interface.rst	2026-12-26 15:44:22.383649524 +0000
+++ b/doc/interface.rst	2026-12-26 15:44:22.387027850 +0000
@@ -143,9 +143,9 @@
 ======  ===============  ======  ============  =====================================================
 Offset  Name             Access  Reset         Fields
 ======  ===============  ======  ============  =====================================================
-0x00    ``ID``           RO      0x414C4301    constant
+0x00    ``ID``           RO      0x414C4302    [7:0] revision, [31:8] 0x414C43
 0x04    ``CONTROL``      RW      0x00000400    [0] RUN, [5:4] TAP_SHIFT, [11:8] UPDATE_LOG2
-0x08    ``STATUS``       RO      see below     [0] INIT_BUSY, [1] ACTIVE, [6:4] PHASE
+0x08    ``STATUS``       RO      see below     [0] INIT_BUSY, [1] ACTIVE, [2] ACC_SAT (RW1C), [6:4] PHASE
 0x0C    ``TONE_POWER``   RW      0x00004000    [15:0] target, two's complement
 0x10    ``STEP``         RW      0x00000005    [3:0] update shift
 0x14    ``REF_BIN``      RW      0x00000000    [8:0] bin of the gain word
@@ -157,7 +157,8 @@
 0x2C    ``PORT_STATUS``  RW1C    0x00000000    [0] CUT: a transfer was cut by a ``clk_dsp`` reset
 ======  ===============  ======  ============  =====================================================
 
-Bits not listed read 0. Every register except ``PORT_STATUS`` is in the
+Bits not listed read 0. The revision in ``ID`` is 2. A block that reads
+revision 1 has no ``ACC_SAT`` and reads bit 2 of ``STATUS`` as 0. Every register except ``PORT_STATUS`` is in the
 ``clk_dsp`` domain and is cleared by ``rst_dsp_n``. ``PORT_STATUS`` is in the
 ``clk_cfg`` domain and is cleared by ``rst_cfg_n``. Writing 1 to ``CUT``
 clears it.
@@ -173,7 +174,7 @@
 2^UPDATE_LOG2 iterations, and values above 8 act as 8, so the reset value
 gives an update every 16th iteration. A read returns the value written.
 Intervals above 128 iterations let a persistent error reach the 24-bit
-saturation of the accumulators.
+saturation of the accumulators, which ``STATUS.ACC_SAT`` reports.
 
 ``STATUS.PHASE`` is 0 idle, 1 init pass, 2 marker wait or capture, 3 forward
 transforms, 4 bin pass, 5 inverse transforms and alignment result, 6 tap
@@ -181,6 +182,22 @@
 is 1 from the start of marker wait to the end of the iteration. The reset
 value of ``STATUS`` is 0x00000011 (init pass).
 
+``STATUS.ACC_SAT`` is set when the bin pass forms an accumulator sum that
+saturates to 24 bits, in I or in Q, in either direction and for any bin. Sums
+of an update iteration count, although the accumulator is then written with
+0, because the saturated sum has already set the correction step. The init
+pass never sets it. The sum is registered at one rising edge of ``clk_dsp``
+and written into the accumulator bank at the next, and ``ACC_SAT`` is 1 from
+the edge after that, two cycles after the sum is formed. The bin pass forms
+one pair of sums a cycle in bin order. The sums of bin k are registered at the
+(17 + k)-th rising edge of ``clk_dsp`` after the edge at which ``STATUS.PHASE``
+turns from 3 to 4, so a clamp in bin k sets ``ACC_SAT`` at edge 19 + k. A read
+performed at that edge still returns 0. Writing 1 to bit 2 of ``STATUS`` clears the flag
+at the edge where the write is performed, unless a saturated sum sets it at
+the same edge, in which case it stays 1. Writing 0 to bit 2 leaves it, and a
+write to ``STATUS`` changes no other bit. ``rst_dsp_n`` clears it, and
+``rst_cfg_n`` leaves it.
+
 ``TONE_POWER``, ``STEP``, ``REF_BIN``, ``XSPEC_SHIFT``, ``THRESHOLD``,
 ``TAP_SHIFT`` and ``UPDATE_LOG2`` are shadowed: each iteration uses a copy
 of them, which is taken at the second rising edge of ``clk_dsp`` after the
@@ -240,6 +257,9 @@
                                          performed after both resets are asserted.
 Transfer with ``CUT`` write-1            ``CUT`` is cleared unless a cut happens in the same
                                          cycle, in which case it stays set.
+Transfer with ``ACC_SAT`` write-1        ``ACC_SAT`` is cleared unless a saturated sum sets it
+                                         at the same ``clk_dsp`` edge, in which case it stays
+                                         set. A later saturated sum sets it again.
 =======================================  ==========================================================
 
 Resets
