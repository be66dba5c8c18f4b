--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -51,8 +51,12 @@
 -32768 to 32767, and ``usat16(v)`` clamps to 0 to 65535. Every narrowing is
 written below with both, and intermediate values are exact.
 
-An averaging step is coded in three bits as ``code``, and its shift is
-``k = min(code + 2, 8)``, so codes 0 to 6 give k = 2 to 8 and code 7 gives 8.
+An averaging step is coded in three bits as ``code``. Codes 0 to 6 give the
+shift ``k = code + 2``, from 2 to 8. For the noise power step code 7 also
+gives k = 8. For a lane's template step code 7 is the hold (see Update
+engine), which keeps the lane's template, gain and trained flag. Release 1.3
+gave the template step code 7 the shift 8, so a host that wrote 7 for k = 8
+must now write 6.
 
 Stream timing
 -------------
@@ -224,7 +228,7 @@
   cancellation, put back
 * ``r = sat16(c + own - d * 16)``, the residual noise in Q12.4
 * ``Tn = trained ? sat16(T + rnd(r - T, k)) : r``, with k from the latched
-  step, so the first update after reset replaces the template
+  step, so the first written update after reset replaces the template
 * ``Srt = Srt + r * Tn`` and ``Stt = Stt + Tn * Tn``, exact, starting at
   zero
 
@@ -240,6 +244,29 @@
 becomes trained and idle, the lane's update counter counts, the buffer is
 released, and the engine is idle again in advancing cycle L + 33.
 
+*Hold.* An update whose latched template step is 7 is held. It runs as
+above: it claims the buffer, raises ``rmd_req``, takes the 512 transfers,
+counts a wrong ``rmd_last`` in ``framing``, finishes at the end of L + 32,
+counts in the lane's ``updates`` and releases the buffer. It writes no template word and no gain,
+and ``trained`` keeps its value. A trained lane at step 7 therefore goes on
+cancelling with the template and gain that it had, and an untrained lane at
+step 7 stays untrained and its product stays zero. A step written to or from
+7 acts at the lane's next window opening, like every template step, so an
+update in flight when the ring update arrives keeps the step of its claim.
+From another step the lane averages on from the held template.
+
+The hold follows the step latched at the claim, which is the step copied at
+the lane's latest window opening, not the step under which the claimed
+buffer was captured. When the engine runs behind, a window captured at step
+7 can be claimed after the lane's next window has opened at another step,
+and that update is written. The host therefore keeps step 7 until the
+lane's ``updates`` has counted the update of every window captured while
+the hold was wanted. A lane holds at most one capture buffer, so once the
+last such window has opened at most one of them is still waiting, and a
+snapshot taken after that opening followed by one with a higher count
+shows that it has been processed. Counted from a snapshot taken before that
+opening, the wait is at most two updates.
+
 Because a claimed lane skips its windows, a template and a gain never
 change during a window, and the engine never meets an open window on the
 lane's single-port SRAM. Because a window opens only on an idle lane and
@@ -427,7 +454,8 @@
 memory    macro                             count   fill rule
 ========  ================================  ======  ============================
 template  RM_IHPSG13_1P_512x32_c2_bm_bist   LANES   read only while trained; the
-                                                    first update replaces it
+                                                    first update that is not
+                                                    held replaces it
 capture   RM_IHPSG13_1P_512x32_c2_bm_bist   2       a word is read only after a
                                                     window wrote it
 power     RM_IHPSG13_1P_1024x64_c2_bm_bist  1       filled with the initial
@@ -858,3 +886,32 @@
 from 0.7 to 210 ns after the update edge, test the asynchronous assertion
 at several phases of ``ring_clk``, and the testbench accepts either
 outcome of the transfer there.
+
+Release 1.4 puts the hold into existing runs, which stay twelve:
+
+==============  ==========================================================
+run             hold case
+==============  ==========================================================
+``gaps``        lane 1 starts at step 7 and stays untrained through a held
+                update, trains at step 2, then is held over two updates
+                while the impulse is reversed, with its template words and
+                gain unchanged while lane 0 learns, and averages on after
+                it is set back
+``overlap``     lane 3 joins the four adjacent windows at step 7, so its
+                updates count, it stays untrained and its window passes
+                the pairs unchanged
+``config``      lane 2 takes step 7 in the mid-window update. Ring updates
+                in the middle of one of the lane's updates then take lane
+                2 back from 7 and lane 3 to 7. The update in flight keeps
+                the step of its claim and the next one takes the new step.
+``overrun``     lane 2 captures a reversed impulse at step 7 while the
+                engine is a period behind, is set to 3 before the claim,
+                and that update is written
+``main_reset``  lane 0 is at step 7 until the main reset during a ring
+                update, and the first main reset meets its held update
+==============  ==========================================================
+
+The overlap run set lane 3, and the config run lane 2, to code 7 as k = 8
+before release 1.4, and both are now hold cases. The overlap run's noise
+power step of 7 stays k = 8. The workload run is unchanged, so its activity
+and power compare with release 1.3.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -93,6 +93,34 @@
 values. The re-modulator may take as long as it needs, and the block keeps
 cancelling meanwhile with the lane's old template.
 
+Template hold
+-------------
+
+A lane is held while its template step, as copied at its latest window
+opening, is 7. At the ports a held lane is seen as any other lane. Its
+windows open at its phase and subtract its products from ``cln_*``, its
+full buffers raise ``rmd_req`` with its lane and window start, the engine
+takes the 512 transfers at the usual ``rmd_ready`` rate, and ``framing``,
+``skipped``, ``missed`` and ``updates`` count as usual. An update claimed
+while the lane is held leaves its template, gain and trained flag as they
+were, so the lane's later windows cancel with the template and gain that it
+had, and an untrained lane's products stay zero.
+
+In release 1.3 code 7 gave the shift k = 8, as code 6 does. A host written
+for release 1.3 that used 7 for k = 8 must write 6. The noise power step
+``power_step`` keeps 7 as k = 8.
+
+A step written to or from 7 acts at the lane's next window opening. The
+hold follows the step in force when the engine claims the buffer, not the
+step under which the buffer was captured, so a window captured while the
+lane was held is written when the lane's next window has opened at another
+step before the claim. The host keeps 7 until ``updates`` has counted the
+update of every window captured while the hold was wanted. A lane holds at
+most one capture buffer, so the host takes a snapshot after the last such
+window has opened and writes the new step once a later snapshot shows a
+higher count. Counted from a snapshot taken before that opening, the wait
+is at most two updates.
+
 Configuration and status
 ------------------------
 
@@ -108,6 +136,7 @@
 ========  =====  ======================================================
 0         1      ``enable``, tracker setting
 1         3      ``step``, template averaging step code, set at window
+                 opening. 7 holds the lane (see Template hold)
 4         22     ``phase``, tracker setting
 ========  =====  ======================================================
 
@@ -181,6 +210,13 @@
 word                                   four-cycle group with no read; every
                                        read sees every earlier update
 ring update during a transfer          held until the transfer ends
+ring update that changes a lane's      the update keeps the step of its
+step during an update of that lane     claim, held at 7 and written
+                                       otherwise, and the new step acts
+                                       at the lane's next window opening
+window captured at step 7, claimed     written, since the hold follows
+after the lane's next window opened    the step at the claim
+at another step
 ring reset during a transfer           the whole new image or nothing
 second update with no shift since the  the ring's status part takes the
 first                                  newer snapshot, the older one is
