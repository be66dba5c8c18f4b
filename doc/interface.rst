Noise mitigation block: interface
=================================

This document gives what is seen at the ports and in the configuration and
status registers of ``noise_mitigation``, and the outcome wherever two
requests meet on one resource. Stream timing, formats and arithmetic are in
doc/plan.rst. Every port is a scalar or a packed vector, inputs are driven
by a ``sg13g2_buf_4`` and outputs load 10 fF.

Ports
-----

=====================  ===  ======  ========  =====  ======================
port                   dir  width   clock     edge   budget
=====================  ===  ======  ========  =====  ======================
``clk``                in   1                 west
``rst_n``              in   1       async     west
``afe_valid``          in   1       clk       west   5.0 ns in
``afe_sample_0``       in   12      clk       west   5.0 ns in
``afe_sample_1``       in   12      clk       west   5.0 ns in
``mains_zc``           in   1       async     west
``cln_valid``          out  1       clk       notch  3.5 ns out
``cln_sample_0``       out  16      clk       notch  3.5 ns out
``cln_sample_1``       out  16      clk       notch  3.5 ns out
``tone_valid``         in   1       clk       notch  3.5 ns in
``tone_first``         in   1       clk       notch  3.5 ns in
``tone_i``             in   16      clk       notch  3.5 ns in
``tone_q``             in   16      clk       notch  3.5 ns in
``eqe_i``              in   10      clk       south  4.5 ns in
``eqe_q``              in   10      clk       south  4.5 ns in
``rmd_valid``          in   1       clk       south  4.5 ns in
``rmd_last``           in   1       clk       south  4.5 ns in
``rmd_sample_0``       in   12      clk       south  4.5 ns in
``rmd_sample_1``       in   12      clk       south  4.5 ns in
``rmd_ready``          out  1       clk       south  4.5 ns out
``rmd_req``            out  1       clk       south  4.5 ns out
``rmd_req_lane``       out  3       clk       south  4.5 ns out
``rmd_req_start``      out  24      clk       south  4.5 ns out
``wht_valid``          out  1       clk       south  4.5 ns out
``wht_first``          out  1       clk       south  4.5 ns out
``wht_i``              out  16      clk       south  4.5 ns out
``wht_q``              out  16      clk       south  4.5 ns out
``ring_clk``           in   1                 south
``ring_rst_n``         in   1       async     south
``ring_in``            in   1       ring_clk  south  16 ns in
``ring_shift``         in   1       ring_clk  south  16 ns in
``ring_update``        in   1       ring_clk  south  16 ns in
``ring_out``           out  1       ring_clk  south  16 ns out
``scan_en``            in   1       static    south  16 ns in (shift)
``scan_mode``          in   1       static    south  16 ns in (shift)
``scan_in``            in   8       scan      south  16 ns in (shift)
``scan_out``           out  8       scan      south  16 ns out (shift)
=====================  ===  ======  ========  =====  ======================

Samples
-------

A pair presented with ``afe_valid`` high in cycle c is accepted when
``cln_valid`` is high in cycle c + 1. Its cleaned pair is on ``cln_*``
during the third advancing cycle after that one (see Stream timing in
doc/plan.rst). ``cln_sample_*`` and ``wht_*`` hold between loads. In reset,
and until the ports open, ``cln_valid`` is low and ``cln_sample_*`` is zero.

Tones
-----

``tone_*`` and ``eqe_*`` are sampled in advancing cycles only. A tone
accepted in advancing cycle j appears on ``wht_*`` with ``wht_valid`` high
in advancing cycle j + 6. ``wht_valid`` is low in an advancing cycle whose
tone slot six cycles earlier was empty, and ``wht_i``, ``wht_q`` and
``wht_first`` then hold.

Re-modulated decisions
----------------------

========================  ================================================
signal                    rule
========================  ================================================
``rmd_req``               high from the cycle after a claim until the
                          advancing cycle of the 512th transfer
``rmd_req_lane``          lane of the request, held while ``rmd_req``
``rmd_req_start``         pair number of window pair 0, held while
                          ``rmd_req``
``rmd_ready``             high in an advancing cycle of a request when no
                          transfer was accepted in the previous advancing
                          cycle
``rmd_valid``             may rise and fall at will, a transfer happens
                          when both are high
``rmd_last``              high with the 512th transfer only, and read
                          only with a transfer
========================  ================================================

Between requests ``rmd_req_lane`` and ``rmd_req_start`` hold their last
values. The re-modulator may take as long as it needs, and the block keeps
cancelling meanwhile with the lane's old template.

Template hold
-------------

Every update uses the template step of its own window, the step copied at
the opening of the window that the claimed buffer captured. This holds for
the hold and for k alike. A window captured at step 7 is held. At the ports
its lane is seen as any other lane. The lane's windows open at its phase
and subtract its products from ``cln_*``, the full buffer raises
``rmd_req`` with its lane and window start, the engine takes the 512
transfers at the usual ``rmd_ready`` rate, and ``framing``, ``skipped``,
``missed`` and ``updates`` count as usual. The held update leaves the
lane's template, gain and trained flag as they were, so the lane's later
windows cancel with the template and gain that it had, and an untrained
lane's products stay zero.

Each capture buffer keeps its window's step in a three-bit step tag, loaded
in the first advancing cycle of the capture. The tag has no reset. It is
written in every capture before the buffer can be claimed, and a main
reset frees both buffers and stops the engine, so no update reads a tag
that its own capture did not write, and a reset has no effect on it that
can be seen at the ports.

In release 1.3 code 7 gave the shift k = 8, as code 6 does. A host written
for release 1.3 that used 7 for k = 8 must write 6. The noise power step
``power_step`` keeps 7 as k = 8.

A step written to or from 7 acts at the lane's next window opening. A
window captured at step 7 is never written, however late the engine claims
it, and a window captured at another step is written with that step's k
even when the lane has since been set to 7.

Release 1.4 takes the step from the lane when the engine claims the
buffer, the step copied at the lane's latest window opening. The two
releases differ only when the engine claims a buffer after the lane's next
window has opened at another step: release 1.4 then writes a window
captured at step 7 and holds a window captured at another step if the lane
has been set to 7. Nothing in the ring or status images tells the host
which release it runs on. Firmware that may run on release 1.4 silicon must
therefore keep release 1.4's host rule, which costs nothing on release 1.5.
The host keeps 7 until ``updates`` has counted the update of every window
captured while the hold was wanted. A lane holds at most one capture
buffer, so the host takes a snapshot after the last such window has opened
and writes the new step once a later snapshot shows a higher count. Counted
from a snapshot taken before that opening, the wait is at most two updates.
Only firmware bound to release 1.5 may drop the rule.

Configuration and status
------------------------

The ring holds the configuration in bits 0 to ``CFG_BITS - 1`` and the
status above it. Fields are listed from bit 0 upwards, lane by lane. The
first bit shifted in ends in the top bit of the ring, so after
``CFG_BITS + STS_BITS`` shifts the first bit shifted in is bit 0.

Configuration, for each lane l at base ``26 * l``:

========  =====  ======================================================
offset    bits   field
========  =====  ======================================================
0         1      ``enable``, tracker setting
1         3      ``step``, template averaging step code, set at window
                 opening. 7 holds the lane (see Template hold)
4         22     ``phase``, tracker setting
========  =====  ======================================================

then at base ``26 * LANES``:

========  =====  ======================================================
offset    bits   field
========  =====  ======================================================
0         12     ``tolerance``, lock tolerance in pairs, tracker setting
12        3      ``power_step``, noise power averaging step code, set at
                 ``tone_first``
15        16     ``power_init``, power written to every tone after a main
                 reset
========  =====  ======================================================

Status, at base ``CFG_BITS``:

========  =====  ======================================================
offset    bits   field
========  =====  ======================================================
0         1      ``locked``
1         22     ``period``, last measured mains period in pairs
========  =====  ======================================================

then for each lane l at base ``CFG_BITS + 23 + 24 * l``:

========  =====  ======================================================
offset    bits   field
========  =====  ======================================================
0         8      ``skipped``, windows skipped while claimed, wrapping
8         8      ``missed``, windows that found no capture buffer,
                 wrapping
16        8      ``updates``, completed updates, wrapping
========  =====  ======================================================

then at base ``CFG_BITS + 23 + 24 * LANES``:

========  =====  ======================================================
offset    bits   field
========  =====  ======================================================
0         8      ``framing``, updates with a wrong ``rmd_last``,
                 wrapping
========  =====  ======================================================

Every field is zero after a main reset, and the image is zero after a ring
reset.

The four counters count modulo 256, and 255 goes to 0 (release 1.0 held
``skipped``, ``missed`` and ``framing`` at 255). A read-out changes no
counter. The host takes the difference of two read-outs modulo 256 as the
number of events between their snapshots, and must take a snapshot within
the interval that Status counters in doc/plan.rst gives for each counter.

Requests that meet
------------------

=====================================  ====================================
meeting                                outcome
=====================================  ====================================
engine claim and window due, same      the window opens, the engine waits
lane and cycle                         until the window has closed
window due while the lane is claimed   skipped and counted, the update runs
                                       to its end
window due while the lane is in a      ignored
window
two windows due in one cycle, one      lower lane index takes the buffer of
free buffer                            lower index, the other is missed
buffer released, several lanes         oldest stamp first, lower index on a
missed                                 tie
whitener read and write-back, one      the write-back takes a slot of the
word                                   four-cycle group with no read; every
                                       read sees every earlier update
ring update during a transfer          held until the transfer ends
ring update that changes a lane's      the update keeps the step of its
step during an update of that lane     window, held at 7 and written
                                       otherwise, and the new step acts
                                       at the lane's next window opening
window captured at step 7, claimed     held (written in release 1.4)
after the lane's next window opened
at another step
window captured at another step,       written with the k of its own
claimed after the lane's next window   step (held in release 1.4)
opened at step 7
ring reset during a transfer           the whole new image or nothing
second update with no shift since the  the ring's status part takes the
first                                  newer snapshot, the older one is
                                       never read, and the next read-out's
                                       difference counts its events
ring reset during a read-out           the ring is cleared and no counter
                                       changes
main reset during a ring update        the reload after release copies the
                                       image that is stable at that time
ring update and the reload after a     either goes first; the fill takes
main reset                             ``power_init`` from the first copy
                                       after the release
crossing and lane disabled, or its     reservation passed on at the
phase not below the period measured    crossing, and the lane no longer
there, while reserved                  missed
=====================================  ====================================
