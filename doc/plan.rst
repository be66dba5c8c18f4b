Noise mitigation block
======================

The block ``noise_mitigation`` removes mains-synchronous impulse noise from
the received sample stream of the AV2-band powerline modem, and whitens the
FFT tones by their measured noise power. It sits between the rate converter
and the FFT on the sample side, and between the FFT and the demapper on the
tone side. It is hardened flat in IHP SG13G2 with a main clock ``clk`` of
100 MHz and a configuration ring clock ``ring_clk`` of 25 MHz. The
requirements are in the document "Noise mitigation block: requirements".
This specification, with doc/interface.rst, is the reference for the RTL,
the reference model in model/ and the testbench.

Names
-----

========================  ==================================================
item                      name
========================  ==================================================
level and top module      ``noise_mitigation``
main clock and reset      ``clk`` (100 MHz), ``rst_n`` (active low)
ring clock and reset      ``ring_clk`` (25 MHz, asynchronous), ``ring_rst_n``
modes                     ``func``, ``shift`` (scan shift, 25 MHz)
sizing parameter          ``LANES`` (3 to 5), default 4
stall enable copies       registers named ``stall_en_*``
broadcast nets            nets named ``bcast_*``
========================  ==================================================

Number formats
--------------

Every value is two's complement unless it is called unsigned. A format QI.F
has I integer bits, including the sign, and F fraction bits.

=====================  ======  ========  ===================================
quantity               bits    format    note
=====================  ======  ========  ===================================
ADC sample             12      Q12.0     ``afe_sample_*``, ``rmd_sample_*``
cleaned sample         16      Q12.4     ``cln_sample_*``, capture words
template sample        16      Q12.4     two a template word
gain                   10      Q1.9      range -1 to 511/512
FFT tone               16      Q16.0     ``tone_i``, ``tone_q``
decision error         10      Q10.0     ``eqe_i``, ``eqe_q``
noise power            16      unsigned  four a power word
whitened tone          16      Q16.0     ``wht_i``, ``wht_q``
=====================  ======  ========  ===================================

Two operators are used throughout. ``rnd(v, s)`` rounds half up while it
drops ``s`` fraction bits, and is ``floor((v + 2^(s-1)) / 2^s)``, an
arithmetic right shift of ``v + 2^(s-1)``. ``sat16(v)`` clamps to the range
-32768 to 32767, and ``usat16(v)`` clamps to 0 to 65535. Every narrowing is
written below with both, and intermediate values are exact.

An averaging step is coded in three bits as ``code``. Codes 0 to 6 give the
shift ``k = code + 2``, from 2 to 8. For the noise power step code 7 also
gives k = 8. For a lane's template step code 7 is the hold (see Update
engine), which keeps the lane's template, gain and trained flag. Release 1.3
gave the template step code 7 the shift 8, so a host that wrote 7 for k = 8
must now write 6.

Stream timing
-------------

The receive chain advances on one strobe. ``afe_valid`` is registered at the
west edge, and that register, replicated as the ``stall_en_*`` copies, is
the stall enable of the whole main domain. A clock cycle in which the stall
enable is high is an *advancing cycle*. Every pipeline register, SRAM enable
and counter of the main domain changes state only at the end of an
advancing cycle. The exceptions are the AFE port registers that make the
stall enable, the synchronizers, the reset logic, the configuration
crossing, and the noise power fill after reset.

The stall enable is loaded with ``afe_valid & ports_open`` at every clock
edge. ``ports_open`` is low in reset and until the configuration has been
copied and the noise power memory filled (see Resets). ``cln_valid`` is a
copy of the stall enable, so a pair presented with ``afe_valid`` in cycle c
has been accepted exactly when ``cln_valid`` is high in cycle c + 1. The
tone, decision-error and re-modulator inputs are sampled only in advancing
cycles, that is, in cycles in which ``cln_valid`` is high.

Advancing cycles are numbered n = 0, 1, 2 and so on from the opening of the
ports. Pair n is the pair that is held in the AFE port register during
advancing cycle n. The pair counter gives pair n the number n modulo 2^24.

Every output register loads only at the end of an advancing cycle, and holds
its value through the cycles that do not advance. ``cln_valid`` and
``rmd_ready`` are low in every cycle that does not advance.

Latency is counted in advancing cycles and is fixed:

* Pair n leaves on ``cln_*`` in advancing cycle n + 3, four cycles after it
  was presented when there are no gaps. In advancing cycles 0, 1 and 2 the
  cleaned outputs are zero.
* A tone accepted in advancing cycle j leaves on ``wht_*`` in advancing
  cycle j + 6, with ``wht_valid`` high.

Mains-phase tracker
-------------------

``mains_zc`` passes through a two-stage synchronizer in ``clk``, followed by
a third register for edge detection. A rising edge at the synchronizer
output is held until it is applied in an advancing cycle: the *crossing* is
applied in the first advancing cycle that starts at or after the second
clock edge at which the first synchronizer stage reads 1. A further rising
edge before the held one is applied is lost. The pulse must be
high and low for at least two ``clk`` cycles each.

The tracker holds a 22-bit phase ``ph`` (the phase of the current pair), a
22-bit period ``period``, a crossing count ``seen`` (0 to 2) and the flag
``locked``, all zero after reset. At the end of advancing cycle n:

* With a crossing applied in n: ``meas = min(ph + 1, 2^22 - 1)``. If
  ``seen == 2`` then ``locked`` becomes ``|meas - period| <= tolerance``.
  ``period`` becomes ``meas``, ``seen`` becomes ``min(seen + 1, 2)`` and
  ``ph`` becomes 0. The tracker settings (the tolerance, and the enable and
  phase of every lane) are copied from the shadow configuration at the same
  edge. The comparison uses the tolerance in force before that copy.
* Otherwise ``ph`` becomes ``min(ph + 1, 2^22 - 1)``.

Lane l is *due* in advancing cycle n when ``locked`` is set, the lane's
enable is set, and ``ph`` equals the lane's phase, all as held during n.
Because the lane phases are tracker settings, a new phase is in force from
the crossing that loads it, before any window can open at it.

Template lanes and cancellation
-------------------------------

Each lane holds a 1,024-sample template ``T`` in a 512x32 SRAM, two samples
a word (sample 2k in bits 15:0 of word k, sample 2k + 1 in bits 31:16), a
gain ``g`` and a flag ``trained``, both zero after reset. It has three
states: idle, window and claimed (by the update engine).

Note that ``ph`` is zero in the advancing cycle after a crossing, so a lane
of phase P is due P + 1 advancing cycles after the crossing cycle. When lane
l is due in advancing cycle n:

* if it is claimed, the window is skipped and the lane's skip counter
  counts it;
* if it is in a window, nothing happens;
* if it is idle, its window opens. The lane's template step is copied from
  the shadow configuration, and the lane stays in the window state for
  advancing cycles n to n + 515, so it is idle again from n + 516.

The window covers pairs n + 3 + k for k = 0 to 511, and pair n + 3 + k uses
template word k. The three cycles between the due cycle and the first pair
let the lane fetch word 0 through its read register. A trained lane's
product for sample i (0 or 1) of such a pair is the 26-bit
``T[2k + i] * g``. An untrained lane reads nothing from its SRAM and its
product is zero, as is the product of a lane for a pair outside its window.

For sample i of pair n, with ``x`` the 12-bit ADC sample and ``S`` the sum
of all lane products for that sample:

``cln_i = sat16(rnd(x * 2^13 - S, 9))``

so the cleaned sample is in Q12.4. The stages are: products registered in
each lane, then the sum and difference at full precision, then rounding,
saturation and the ``cln_*`` registers.

Capture buffer
--------------

Two 512x32 SRAMs (buffer A, index 0, and buffer B, index 1) hold the
*cleaned* pairs of recent windows, one window each. Each buffer is free,
reserved for a lane, capturing, full, or being processed. A lane that had a
window opened without a buffer is *missed* and waits for one.

When lane l's window opens in advancing cycle n (lanes are taken in index
order when several open in one cycle, and a window keeps running to its end
when a crossing disables its lane):

* if a buffer of lane l is capturing, full or being processed, the window
  is not captured;
* otherwise, if a buffer is reserved for lane l, that buffer captures it;
* otherwise, if a buffer is free, the free buffer of lower index captures
  it;
* otherwise the window is not captured, the lane's miss counter counts it,
  and the lane is marked missed, stamped with the cycle of the miss unless
  it already was.

A capturing buffer writes the cleaned pair of window pair k (the values on
``cln_*`` in advancing cycle n + 6 + k) as its word k at the end of that
cycle, with sample 0 in bits 15:0. It is full from advancing cycle n + 518,
and records the lane, the window start ``(n + 3) mod 2^24``, its place in
capture order and the window's template step.

The template step is kept in the buffer's step tag, three bits. The lane's
active step takes the shadow's step at the end of the opening cycle n, the
same edge at which the buffer starts to capture, and the tag is loaded from
the active step of the buffer's lane at the end of the first advancing cycle
after n. At the opening edge the active step still holds the previous
window's code, and a selection of the shadow step by the opening lane would
lengthen the path from the tracker into the capture buffer. The tag loads
only in that cycle, and the active step changes only when the lane's next
window opens, more than 500 advancing cycles later, so the tag holds the
step of its own window until the engine claims the buffer. The tag has no
reset. It is written in every
capture before the buffer can be claimed, and a main reset frees both
buffers, so no claim reads a tag that was not written. A window that is not
captured writes no tag.

A lane stops being missed when one of its windows is captured. When the
update engine releases a buffer at the end of advancing cycle r, the buffer
is reserved for the lane with the oldest stamp (the lower index on a tie)
among the lanes that were missed when cycle r began and whose window is not
captured in r, and that lane is no longer missed. With no such lane the
buffer is free. A lane that is first missed in cycle r is therefore not a
candidate for a release in r. A crossing drops every lane that cannot come
due in the period that it starts: a lane whose enable, as loaded at the
crossing, is disabled, or whose phase, as loaded there, is not below the
period measured at that crossing. A dropped lane stops being missed, and a
buffer reserved for it is passed on by the same rule at the same edge, so no
reservation outlasts the crossing after which its lane cannot come due.

Update engine
-------------

The engine refreshes one lane's template and gain from one full buffer at a
time, taken in capture order. It is idle, transferring, or finishing.

*Claim.* In an advancing cycle m in which it is idle, the engine claims the
oldest full buffer, if there is one and its lane is idle and not due in m.
The engine looks at the oldest full buffer only, and waits while that
buffer's lane is in a window or due. At the end of m the buffer becomes
processed, the lane becomes claimed, and the engine latches the lane's
index, gain and trained flag, and the buffer's window start and step tag.
Every update therefore takes the template step of its own window. ``rmd_req`` rises with ``rmd_req_lane`` and
``rmd_req_start`` from cycle m + 1. At a mains period that divides 516
pairs an enabled lane is in a window in every advancing cycle, so its
buffer is never claimed and no update starts. Such periods are not
supported.

*Transfers.* While transferring, ``rmd_ready`` is high in an advancing
cycle when no transfer was accepted in the previous advancing cycle, so it
is high at most every other advancing cycle. A transfer is accepted in an
advancing cycle in which ``rmd_ready`` and ``rmd_valid`` are both high, and
transfer k carries the re-modulated decisions ``d`` of window pair k. The
engine takes exactly 512 transfers. ``rmd_last`` should be high on the last
one only; any other pattern counts once in the framing error counter, and
the update still completes. The framing counter counts at the end of the
advancing cycle L of the last transfer, and ``rmd_req`` falls after it.

*Arithmetic.* For each sample i of word k, with ``c`` the capture word,
``T`` the old template word, ``g`` and ``trained`` as latched:

* ``own = trained ? sat16(rnd(T * g, 9)) : 0``, the lane's own part of the
  cancellation, put back
* ``r = sat16(c + own - d * 16)``, the residual noise in Q12.4
* ``Tn = trained ? sat16(T + rnd(r - T, k)) : r``, with k from the latched
  step, so the first written update after reset replaces the template
* ``Srt = Srt + r * Tn`` and ``Stt = Stt + Tn * Tn``, exact, starting at
  zero

``Tn`` is written back as template word k. When an untrained lane is
updated, the old template is not read.

*Gain.* After the last word, the new gain is

``g = Stt == 0 ? 0 : clamp(floor((1024 * Srt + Stt) / (2 * Stt)), -512, 511)``

which is ``Srt / Stt`` in Q1.9, rounded half up and saturated. The engine
finishes at the end of advancing cycle L + 32: the gain is written, the lane
becomes trained and idle, the lane's update counter counts, the buffer is
released, and the engine is idle again in advancing cycle L + 33.

*Hold.* An update whose latched template step is 7 is held. It runs as
above: it claims the buffer, raises ``rmd_req``, takes the 512 transfers,
counts a wrong ``rmd_last`` in ``framing``, finishes at the end of L + 32,
counts in the lane's ``updates`` and releases the buffer. It writes no
template word and no gain, ``trained`` keeps its value, and the engine makes
no access to the lane's template SRAM in the cycles in which it would write,
so a held write cycle is neither a write nor a read. A trained lane at step
7 therefore goes on cancelling with the template and gain that it had, and
an untrained lane at step 7 stays untrained and its product stays zero. A
step written to or from 7 acts at the lane's next window opening, like every
template step, so an update in flight when the ring update arrives keeps the
step of its window. From another step the lane averages on from the held
template.

A window captured at step 7 is never written, whenever the engine claims
it, and a window captured at another step is written with that step's k,
even when the lane has since been set to 7.

Release 1.4 took the hold and k from the step copied at the lane's latest
window opening before the claim, and had no step tag. The two releases
differ only when the engine claims a buffer after the lane's next window
has opened at another step. Release 1.4 then writes a window captured at
step 7 and holds one captured at another step that is claimed after the
lane was set to 7. Its host rule keeps step 7 until the lane's ``updates``
has counted the update of every window captured while the hold was wanted.
A lane holds at most one capture buffer, so once the last such window has
opened at most one of them is still waiting, and a snapshot taken after
that opening followed by one with a higher count shows that it has been
processed. Counted from a snapshot taken before that opening, the wait is
at most two updates. The ring and status images of the two releases are the
same, so firmware that may run on release 1.4 silicon must keep this rule.
On release 1.5 it is harmless.

Because a claimed lane skips its windows, a template and a gain never
change during a window, and the engine never meets an open window on the
lane's single-port SRAM. Because a window opens only on an idle lane and
the engine claims only an idle lane that is not due, the two never start in
the same cycle. An update that comes due during a window waits for the
window to close.

Whitener
--------

The whitener scales each FFT tone by the inverse square root of the tone's
noise power. It accepts a tone in an advancing cycle in which ``tone_valid``
is high. The tone's index t is 0 when ``tone_first`` is high, and otherwise
one more than the index of the previous accepted tone, modulo 4,096 (the
first tone after reset without ``tone_first`` has index 0). The whitener
settings (the averaging step) are copied from the shadow configuration when
a tone with ``tone_first`` is accepted, and apply to that tone. Until the
first ``tone_first`` after a main reset the step code is 0 (k = 2).

For a tone with decision error ``(ei, eq)``, accepted in the same cycle:

* ``e = ei * ei + eq * eq`` (unsigned, at most 2^19)
* ``e16 = usat16(rnd(e, 4))``
* ``p = usat16(P[t] + rnd(e16 - P[t], k))``, with k from the averaging
  step, and ``P[t]`` becomes ``p``
* ``z`` is the number of leading zeros of ``max(p, 1)`` in 16 bits,
  ``s = floor(z / 2)``, ``m = max(p, 1) * 4^s``, which lies in 2^14 to
  2^16 - 1, and ``a = ROOT[floor(m / 1024)]``
* ``wht = sat16(rnd(tone * a, 11 - s))`` for I and Q alike

``ROOT[i] = round(2^19 / sqrt(1024 * i + 512))`` for i = 16 to 63, which is
the table below (generated by scripts/root_table.py).

====  ======  ====  ======  ====  ======  ====  ======
i     ROOT    i     ROOT    i     ROOT    i     ROOT
====  ======  ====  ======  ====  ======  ====  ======
16    4033    28    3069    40    2574    52    2261
17    3917    29    3017    41    2543    53    2240
18    3809    30    2967    42    2513    54    2219
19    3710    31    2919    43    2484    55    2199
20    3619    32    2874    44    2456    56    2180
21    3533    33    2831    45    2429    57    2161
22    3454    34    2789    46    2403    58    2142
23    3380    35    2750    47    2377    59    2124
24    3310    36    2712    48    2353    60    2106
25    3245    37    2675    49    2329    61    2089
26    3183    38    2641    50    2306    62    2072
27    3124    39    2607    51    2283    63    2056
====  ======  ====  ======  ====  ======  ====  ======

``wht_first`` is high for a tone of index 0. The powers of four tones share
a 64-bit word of the 1024x64 SRAM (tone 4w + j in bits 16j + 15 to 16j).
Every update of ``P[t]`` is seen by the next tone of the same index,
whenever it comes, including after an FFT restart (a ``tone_first`` before
index 4,095) and after very short symbols. The powers of tones 0 to 3 are
also held in a register, so a restart at any index needs no late read.

The pipeline has six stages: tone and error registered, error power,
averaged power, inverse root, the 16x12 multiply, and rounding with the
``wht_*`` registers. The SRAM reads each word ahead of its first tone and
writes the updated word back in a slot of its four-cycle group in which no
read is due, so one port serves both.

Configuration ring
------------------

The configuration reaches the block through a daisy-chained ring in
``ring_clk``. The ring is a shift register of ``CFG_BITS + STS_BITS`` bits,
with ``CFG_BITS = 26 * LANES + 31`` and ``STS_BITS = 24 * LANES + 31`` (135
and 127 bits at four lanes). The fields are listed in doc/interface.rst.

At a rising edge of ``ring_clk``:

* with ``ring_update`` high, the image register takes the configuration
  part of the ring, the status part of the ring takes the status snapshot,
  and a transfer to the main domain starts;
* otherwise, with ``ring_shift`` high, the ring shifts by one bit towards
  bit 0: ``ring_in`` enters the top bit, and ``ring_out`` shows bit 0.

An update that arrives while a transfer is in flight is held and performed
when that transfer ends. The host must leave 16 ``ring_clk`` cycles after
``ring_update`` before the next shift or update.

The transfer is a four-phase handshake. The ring domain raises a request;
the main domain sees it through a two-stage synchronizer, copies the image
into the shadow configuration and the live status into the snapshot in one
cycle, and raises an acknowledge; the ring domain sees the acknowledge
through its own synchronizer and drops the request; the main domain then
drops the acknowledge. The image and the snapshot are stable from the
request until the acknowledge is seen, so both crossings are qualified by
the handshake. The status read out by an update is therefore the snapshot
of the previous transfer.

The shadow configuration reaches the units only at stream boundaries, so
the point of change does not depend on the phase between the clocks: the
tracker settings (tolerance, lane enables and phases) at a crossing, a
lane's template step when its window opens, and the whitener's averaging
step at ``tone_first``. The shadow changes at most 12 ``ring_clk`` cycles
after ``ring_update``. A boundary inside that interval may take the old or
the new value, so the testbench keeps its boundaries out of it.

Status counters
---------------

The status holds four event counters of eight bits: ``skipped``,
``missed`` and ``updates`` for each lane, and ``framing``. From release
1.1 each counts modulo 256, so an event at 255 leaves 0, as ``updates``
always did. In release 1.0 ``skipped``, ``missed`` and ``framing`` held at
255, and a counter that got there reported no later event until a main
reset, which also untrains every lane. Only a main reset clears a counter.
A snapshot copies the counters and changes nothing in the block, so the
host takes the difference of two read-outs, modulo 256, as the number of
events between their snapshots. An update that is never shifted out, or a
read-out cut by a ring reset, therefore loses no event, because the next
read-out's difference counts it. The difference is right only while fewer
than 256 events of that counter fall between the two snapshots, so the
host must take a snapshot at least once per 255 events of each counter.

The fastest event rates follow from the shortest mains period that the
tracker locks to. ``mains_zc`` must be high and low for at least two
``clk`` cycles each, so crossings are at least four cycles apart. With no
gaps the tracker then measures a period of 4 pairs and locks at the third
crossing. At that period:

* a lane is due once per period, and each due counts at most one skip,
  so ``skipped`` counts at most once in 4 cycles;
* ``missed`` counts only when a window opens, and a lane's windows open at
  least 516 advancing cycles apart, the length of its window state;
* ``framing`` counts at most once per update, and updates are at least
  1,056 advancing cycles apart: after a claim in cycle m the 512 transfers
  take every other advancing cycle from m + 1 to L = m + 1,023, and the
  engine is idle again in L + 33.

A gap stretches every spacing, so at 100 MHz the host must read each
counter within these intervals:

===========  ==================  ===================  ========
counter      shortest spacing    255 events           interval
===========  ==================  ===================  ========
``skipped``  4 cycles            1,020 cycles         10.2 us
``missed``   516 cycles          131,580 cycles       1.32 ms
``framing``  1,056 cycles        269,280 cycles       2.69 ms
``updates``  1,056 cycles        269,280 cycles       2.69 ms
===========  ==================  ===================  ========

Note that the fastest read-out (an update, the 16 ``ring_clk`` cycles
that must follow it, and 262 shifts before the next update) takes a
snapshot every 279 ``ring_clk`` cycles, 11.16 us. At a mains period of 4
pairs a lane that the engine holds can therefore count 256 skips between
two snapshots. From 5 pairs on, 255 skips take at least 12.75 us and every
counter can be read in time.

Resets
------

Each reset acts on its own domain alone.

*Main reset* (``rst_n``). Every register of the main domain is cleared
except the snapshot, the step tags, the capture buffers' data registers,
the engine's data and stage registers and the whitener's data, word and
stage registers, each of which is written before it is read. The
lanes become untrained, the counters and the tracker restart, and
``ports_open`` is low, so the stall enable, ``cln_valid`` and ``rmd_ready``
are low and no port accepts a transfer. After release the main domain
requests a reload: the ring domain answers with a transfer of its current
image through the same handshake. The whitener then writes the programmed
initial power to all 1,024 words of the noise power SRAM, one a cycle, and
``ports_open`` rises after the last write, at most 1,032 ``clk`` cycles and
3 ``ring_clk`` cycles after the release of ``rst_n``, or after the second
``ring_clk`` edge that follows the release of ``ring_rst_n`` where that is
later, provided ``ring_rst_n`` then stays high (1,044 ``clk`` cycles with
``ring_clk`` at 25 MHz). The first advancing cycle follows at the first
``clk`` edge after that with ``afe_valid`` high. The count starts at the
second edge in the latter case because the ring domain holds the
synchronizer of the reload request in reset until then, so a request that
is already waiting is first sampled at the third edge and its transfer
starts at the fifth. The fill writes the ``power_init`` of the reload's copy
to every word. The reload's copy is the first copy after the release, of
the reload's transfer or of a ring update's, whichever comes first. A main
reset does not touch the ring domain.

*Ring reset* (``ring_rst_n``). The request drops at once, the ring and the
held update are cleared, and ``ring_shift`` and ``ring_update`` are ignored
while the reset is asserted and at the first two ``ring_clk`` edges after
its release, while the release passes the ring domain's reset synchronizer.
The host therefore shifts from the third edge on. The image is cleared by the ring reset after it has passed a
two-stage synchronizer, at the second ``ring_clk`` edge after assertion,
which is longer than the main domain takes to copy a request it has seen.
A transfer in flight therefore delivers the whole new image or nothing, and
the main domain keeps its shadow and active settings until the next
transfer. A reload request from the main domain that meets a ring reset is
answered after the ring reset ends. The snapshot has no reset, because a
transfer always writes it before an update reads it, so the status read out
before the first transfer after power-up is undefined.

Memories and fill rules
-----------------------

========  ================================  ======  ============================
memory    macro                             count   fill rule
========  ================================  ======  ============================
template  RM_IHPSG13_1P_512x32_c2_bm_bist   LANES   read only while trained; the
                                                    first update that is not
                                                    held replaces it
capture   RM_IHPSG13_1P_512x32_c2_bm_bist   2       a word is read only after a
                                                    window wrote it
power     RM_IHPSG13_1P_1024x64_c2_bm_bist  1       filled with the initial
                                                    power after each main reset
========  ================================  ======  ============================

At the slow corner the 512x32 gives read data 6.4 ns after its clock and the
1024x64 7.3 ns. A read is a whole stage: address from registers, read data
into a register placed at the macro's pin edge. A macro accesses at every
clock edge at which ``A_MEN`` is high, so every ``A_MEN`` is the registered
request ANDed with the local stall enable copy at the macro. ``A_DLY`` is
tied high and the BIST pins are tied inactive in the wrappers.

Clocks, crossings and scan
--------------------------

=============================  ============================================
crossing                       scheme
=============================  ============================================
``mains_zc`` into ``clk``      two-stage synchronizer, edge held until the
                               next advancing cycle
image to shadow                held data, qualified by the request
status to snapshot             same cycle, inside the main domain
snapshot to the ring           held data, qualified by the acknowledge
request, acknowledge, reload   two-stage synchronizers
``rst_n``, ``ring_rst_n``      asynchronous assertion, synchronized release
=============================  ============================================

Clock gates (``clock_gate``, an ``sg13g2_slgcp_1``) sit on each lane, the
update engine and four groups of its pipeline stages, each capture buffer's
window registers and its read register, the capture data register, the
whitener and its noise power fill, the tracker's settings and period, the
configuration registers' shadow and snapshot, and the ring and the image in
``ring_clk``. Each opens for every cycle in which
its registers can change, so gating never changes the function. The
enables of the two ``ring_clk`` gates are made in ``ring_clk`` from
``ring_shift``, ``ring_update`` and the held update, and those of the
``clk`` gates in ``clk``. ``scan_en``
drives their test enables and the scan multiplexers, and ``scan_mode``
bypasses the reset synchronizers. Scan replaces every flip-flop, with seven
chains in ``clk`` and one in ``ring_clk``. The ``shift`` mode runs both
clocks at 40 ns with ``scan_en`` and ``scan_mode`` held at 1. Until the
chains are stitched, ``scan_out`` is tied low.

Size
----

The sizing parameter ``LANES`` was chosen from the first synthesis of the
full RTL at four lanes, which gave 24,503 cells (20,057 without buffers,
inverters and ties, 3,000 registers) and about 30,000 cells once placed with
scan, port buffers, the clock tree and repair. A fifth lane would add about
1,700 cells of its own and an eighth SRAM, which the floorplan has no room
for, and three lanes would leave the block near 28,000 cells. ``LANES`` is
therefore 4. The synthesized cells by unit (each SRAM counted as one cell):

===================  =======
unit                 cells
===================  =======
``update_engine``    6,790
``whitener``         4,720
``template_lane``    1,712 each, 6,848 for four
``config_ring``      1,494
``cancel_sum``       1,474
``capture_buffer``   1,434
``mains_tracker``    944
``config_regs``      885
``sample_input``     165
===================  =======

RTL freeze
----------

The RTL is frozen at the content of commit b92cefc. A later change to
``rtl/`` needs a reason from a sign-off report, a review row or a failing
test, and is listed here with that reason.

The power report of run ``signoff9`` (commit c16d826, 21.24 mW on the
workload, 3.41 mW of it in the clock network) showed 1,713 of the 2,592
registers of ``clk`` (66.1%) behind a clock gate. The ungated ones by unit,
with their power on the workload:

====================  =========  ========  ====================================
unit                  registers  power     load enable
====================  =========  ========  ====================================
``config_regs``       269        1.16 mW   a configuration copy (262 of them)
``capture_buffer``    251        1.04 mW   every advancing cycle of a capture
``cancel_sum``        132        0.72 mW   every advancing cycle
``mains_tracker``     155        0.66 mW   every cycle (phase and period count)
``sample_input``      58         0.30 mW   every advancing cycle
``whitener``          12         0.05 mW   every cycle (stage valid flags)
====================  =========  ========  ====================================

A gated register of the lanes drew about 1 uW on the workload and an
ungated one about 4.3 uW, most of it in the clock pin. The shadow and
snapshot of ``config_regs`` load only in the cycle of a configuration copy,
so they were put behind a clock gate enabled by that copy (change 1). The
capture buffers stay ungated: on the workload buffer A is out of its free
state in 74.6% of the cycles and buffer B in 72.2% (the activity of their
state registers), so a gate on the idle state would save at most about a
quarter of their 1.04 mW, and its enable would be built from the stall
enable. ``cancel_sum``, ``sample_input`` and ``mains_tracker`` load in
almost every cycle. ``make gating-report`` gives the shares and the power
by unit after each whole sign-off run. After the change (run
``signoff10``) 1,975 of the 2,592 registers (76.2%) are behind a gate, the
configuration registers draw 0.04 mW, and the block 20.24 mW, with 3.39 mW
in the clock network.

Release 1.1 made one change, the wrapping status counters (see Status
counters). It removed the saturation term ``!= 8'hff`` from the load
condition of ``skipped``, ``missed`` and ``framing`` and nothing else, so
no port, register, clock gate or enable changed. It was built as an ECO of
the release 1.0 layout. For release 1.2 the change was merged into
``rtl/``, ``model/`` and ``tb/``, which now carry the wrapping counters,
and the ECO's patches, configuration and make targets left the main line.
Release 1.0 is rebuilt at its commit 2e063e4 and release 1.1 at commit
44a2d35, whose layout is that of commit 4fa6b6c.

Release 1.2 must draw at most 18.2 mW on the workload at the typical
corner, against 20.24 mW for release 1.1, with nothing changed at the
ports. The register power of release 1.1 on the workload showed four groups
clocked at every edge of their clock that seldom or never load. They are
put behind gates (changes 2 to 5). The tracker's period group includes
``seen`` and ``locked``.

====================================  =========  ========  ==================
registers                             count      power     load condition
====================================  =========  ========  ==================
``config_ring`` ring                  262        0.284 mW  update or shift
``config_ring`` image                 135        0.145 mW  update
``mains_tracker`` settings, period    129        0.541 mW  crossing
``whitener`` fill address and flags   12         0.052 mW  fill
====================================  =========  ========  ==================

An idle register behind a gate saves its clock pin, which is the power
above, and its share of the clock tree leaf, about 1.3 uW at 100 MHz and
0.33 uW at 25 MHz. A gate costs 2 to 3 uW at 100 MHz. The expected saving
of the four gates is therefore about 1.3 mW.

The ring and image gates open on ``ring_shift`` and ``ring_update`` or a
held update, a superset of the load conditions, and the registers keep
those conditions. The exact condition contains ``ring_ready``, which the
reset pins drive in scan mode, and would add a gate enable to that path.
The tracker's gate opens on ``crossing``, the same signal as the old load
condition of its registers, so the registers no longer test it. The fill
gate opens on ``fill_start`` or ``fill_active``, a superset, and its
registers keep their conditions.

Three groups stay ungated. The 58 registers of ``sample_input`` load in
every advancing cycle, or in every cycle for the stall enable copies, so a
gate could close in at most the 10% of cycles without a pair, and its
enable would come from the ``afe_valid`` port. Of the seven ungated
registers of ``config_regs``, two are the request synchronizer and one is
the acknowledge that follows it at every edge. The other four change only
after a main reset and draw about 0.016 mW. Their load conditions together
hold at every edge, because ``fill_start`` loads at every edge, so a gate
would need an enable (``~ports_open``) that rests on the sequence after
reset rather than on those conditions. The noise power SRAM's clock and
the stage gating of the whitener are left as released.

With the four gates the synthesized netlist changes as follows:

================================  ===========  ===========
figure                            release 1.1  release 1.2
================================  ===========  ===========
synthesized cells                 24,555       24,209
gated registers of 3,000          1,975        2,513
================================  ===========  ===========

The power check of the whole sign-off run ``signoff12`` measured the
savings below, against those expected from the power breakdown of the
merged main line before any change (run ``merge12``). The tracker's
figure is that of its registers alone, without its leaves of the tree.

=====================================  ========  =========
gates                                  expected  measured
=====================================  ========  =========
``config_ring`` ring and image         0.50 mW   0.56 mW
``mains_tracker`` settings and period  0.55 mW   0.54 mW
``whitener`` fill                      0.05 mW   0.05 mW
the three together                     1.10 mW   1.32 mW
=====================================  ========  =========

With the gates and the clock tree built for power (see Clock tree), the
block draws 18.01 mW on the workload at the typical corner and meets the
goal of 18.2 mW. In run ``signoff12`` 2,126 of the 2,606 registers of
``clk`` (81.6%, the 14 spare flip-flops included) and 397 of the 408
registers of ``ring_clk`` (97.3%) are behind a gate.

==========================  ===========  ===========
power on the workload       release 1.1  release 1.2
==========================  ===========  ===========
typical, 1.20 V, 25 C       20.24 mW     18.01 mW
slow, 1.08 V, 125 C         16.39 mW     14.61 mW
fast, 1.32 V, -40 C         25.32 mW     22.62 mW
clock network, typical      3.39 mW      2.19 mW
==========================  ===========  ===========

The SRAM share of each figure is an estimate. The power check weights each
state of an SRAM clock pin by the product of the duties of its pins, as if
they were independent. Counting the states that occur on the workload
(``make sram-states``, ``make power-breakdown``) gives 8.44 mW over the
seven macros against the check's 5.41 mW, and 46.1 pJ a cycle on the noise
power SRAM against 36.7 pJ, because its ``A_REN`` is the inverse of
``A_WEN``.

Clock gates on the capture buffers, in their free state and in stall
cycles, and on the update engine stages that work in turn were also built
and measured, and saved 1.58 mW more. They are left out of release 1.2.
With them the testbench, which is locked for this release, catches 25 of
the 30 mutants, under the bar of 26, and two of the survivors are new ones
that it cannot see.

Release 1.5 puts these gates in (changes 6 and 7), because its full rebuild
leaves almost no room under the power goal. Each gate opens in every
advancing cycle in which one of its registers can load, and the registers
keep their own load conditions.

==========================  =============================  ======================
gate                        registers                      enable, with the
                                                           stall enable
==========================  =============================  ======================
capture window, one a       window start, word count,      the buffer opens or is
buffer                      write address, step tag        capturing
capture read, one a buffer  read register                  a read is pending
capture data                write data register            either buffer is
                                                           capturing
engine stage 1              template, capture word and     ``pipe[1]``
                            decisions of a word
engine stage 2              product, template, capture     ``pipe[2]`` or
                            and decision of a sample       ``pipe[3]``
engine stages 3 and 4       residual, templates, template  ``pipe[3]`` to
                            write data                     ``pipe[5]``
engine stage 5              correlation products           ``pipe[5]`` or
                                                           ``pipe[6]``
==========================  =============================  ======================

``pipe[i]`` is high in the advancing cycle i + 1 after an accepted
transfer. The window gate is open in the capture's first advancing cycle,
which loads the step tag. The window start, word count and write address
keep their reset to zero. The step tag, the read and write data registers
and the engine's stage registers have no reset.

==  =======================  ===================================================
#   change                   reason
==  =======================  ===================================================
1   clock gate on the        power report of run ``signoff9``: 262 registers
    ``config_regs`` shadow   that load only at a configuration copy drew
    and snapshot             about 1.1 mW; equivalence, testbench, mutants and
                             gate-level simulation were run again
2   clock gate on the        release 1.1 workload: 262 registers, 0.284 mW,
    ``config_ring`` ring     Q toggling 0.0027 times a cycle; expected saving
                             about 0.36 mW with the tree leaves; equivalence,
                             testbench, mutants, coverage and the scan shift
                             and reset simulations of the placed netlist were
                             run again for changes 2 to 5
3   clock gate on the        release 1.1 workload: 135 registers, 0.145 mW,
    ``config_ring`` image    Q never toggling; expected saving about 0.19 mW
4   clock gate on the        release 1.1 workload: 129 registers, 0.541 mW,
    ``mains_tracker``        loaded once per mains period; expected saving
    settings and period      about 0.7 mW
5   clock gate on the        release 1.1 workload: 12 registers, 0.052 mW,
    ``whitener`` fill        loaded only in the 1,025 cycles of the fill;
                             expected saving about 0.06 mW
6   step tag in each         the template hold of release 1.4 in the RTL, with
    capture buffer; hold     each update taking the step of its own window
    and k from the claimed   (review of the release 1.5 plan, tag load point
    buffer's tag in the      and mixed silicon)
    engine
7   clock gates on the       power budget of release 1.5: 1.58 mW saved on the
    capture buffers and      release 1.2 trial, against 0.061 mW left under
    the engine stages        the goal by release 1.4
==  =======================  ===================================================

Floorplan
---------

The outline is an L inside a box of width W = 1.5 H. The FFT block owns the
northeast notch, 0.4 W wide and 0.5 H high, and nothing of this block
(cells, rows, wires, grid or pins) enters it. The core is inset 10.08 um
(x) and 7.56 um (y) from the die edges and from the notch. The L core area
is sized for 52% utilization of cells and SRAMs at placement:

``A_L = (cell area + 742,266 um2 of SRAM) / 0.52``

At RTL freeze, global placement holds 418,352 um2 of cells (after the scan
swap and the port buffers), so the area is 2,232,000 um2. Heights are whole
pairs of rows and widths whole groups of sites, which gives a die of
2,076.00 um by 1,383.48 um (2.872 mm2 box, 2.298 mm2 L) and an L core of
2,238,708 um2. The notch starts at x = 1,245.60 um and y = 691.74 um.
Global placement then reads 51.8% over the L. This outline is frozen.

=============  ==================  ======  ================================
SRAM           lower left (um)     orient  reason
=============  ==================  ======  ================================
T0             (10.08, 1,184.58)   R0      north edge, pins face south
T1             (446.88, 1,184.58)  R0      north edge, pins face south
C_A            (10.08, 913.24)     MX      faces T0 across an 80 um channel
C_B            (10.08, 278.90)     R0      faces T2 across an 80 um channel
T2             (10.08, 7.56)       MX      south edge, pins face north
T3             (446.88, 7.56)      MX      south edge, pins face north
noise power    (1,281.44, 7.56)    MX      under the notch, pins face north
=============  ==================  ======  ================================

The templates and capture buffers stack along the west and fill the two
outer corners of the west arm, so their pins face the centre of the arm,
where ``update_engine``, ``cancel_sum`` and the tracker are placed. The
two west stacks take 4 x 191.34 + 2 x 80 = 925 um of the west edge and leave
the middle for the AFE pins, ``sample_input`` and ``mains_tracker``. The
noise power SRAM sits in the south arm under the notch with the whitener
between its pins and the notch's horizontal edge, where the tones enter.
The cells that meet SRAM pins are placed in front of those pins after
global placement, because the detailed placer otherwise empties the
channels and leaves the SRAM outputs driving long wires.

======================================  =====================================
pins                                    edge
======================================  =====================================
``clk``, ``rst_n``, ``afe_*``,          west, middle
``mains_zc``
``cln_*``                               notch vertical edge, y from H/2 +
                                        20 um to 3H/4
``tone_*``                              notch horizontal edge
``eqe_*``, ``rmd_*``, ``wht_*``,        south, between T3 and the noise
``ring_*``, ``scan_*``                  power SRAM
======================================  =====================================

Signals route on Metal2 to Metal5 (Metal1 is left to the cells' own
wiring and the rails). TopMetal2 is left to the chip.

Power grid
----------

The grid has Metal1 rails, vertical TopMetal1 straps (4.0 um wide, 75.6 um
pitch) that are the block's ``VDD`` and ``VSS`` pins, and Metal5 straps at a
20 um pitch over each SRAM that cross its upright Metal4 supply pins twice.
The rails connect to TopMetal1 through a via stack. Metal5 straps over the
whole core, as first planned, left rails under them unconnected in the grid
generator, so Metal5 carries supply over the SRAMs only. The grid is built
over the L alone.

Static IR drop is computed at the feed points where the chip's horizontal
TopMetal2 straps, every 100 um with ``VSS`` half a period above ``VDD``,
cross the block's TopMetal1 pins inside the L (301 ``VDD`` and 315 ``VSS``
points). The block's share of the chip's supply drop is the 2% of the
requirements.

Clock tree
----------

Both clock trees are rooted at their pins (``clk`` on the west edge,
``ring_clk`` on the south edge). Leaves are clustered by eight, the kit's
fanout limit, and the tree builder is bounded to 0.25 ns of skew. The SRAM
clock pins are sinks of the ``clk`` tree like the registers. Clock gates
sit at the head of each lane, the update engine, the whitener and its
fill, the tracker and the configuration registers in ``clk``, and of the
ring and the image in ``ring_clk``, and are balanced as ordinary branches.

From release 1.2 the tree is built for power. Repeaters may stand up to
800 um apart and the slew aim is relaxed by a load ratio of 1.2
(``CTS_ARGS`` ``-distance_between_buffers 800 -load_ratio 1.2``, against
100 um and no load ratio before), which halves the depth of the tree and
its cells. The shallower tree reaches the registers earlier, while the
port budgets and the chip's clock balance were set on release 1.1's
insertion delay. A delay chain of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_2`` cells is therefore set beside the tree's root buffer,
where each cell drives a short wire (flow/clock_root_delay.tcl), and brings
the mean arrival at ``clk`` back within 50 ps of release 1.1 at both
corners. The project's skew report fails where it moves further. From
release 1.3 the spare flip-flops are ordinary sinks of the tree, on
free-running leaves, and one whose leaf buffer is over 50 um away gets a
leaf buffer of its own beside it (flow/spare_flops_leaf.tcl). The skew
report lists each spare flip-flop's arrival against the mean and fails on
one behind a clock gate (see "Noise mitigation block: integration",
section Spare cells).

Before global routing, after the tree, every wire over 300 um gets a
buffer and data nets are repaired to a 70% slew margin
(flow/global_route.tcl). Small gates driving long wires had taken the
slow-corner setup slack with the kit's magic-derived maximum RC rules to
-1.52 ns, and release 1.2 reached -1.025 ns, above release 1.1's
-1.252 ns, which is the floor of the project's check. In release 1.3 the
placement moved with the spare flops' leaves and that slack fell to
-1.464 ns, so after detailed routing the router extracts the design with
those rules, sizes up the cells of paths under -1.0 ns and routes their
nets again (MAGIC_SETUP_TARGET, runs/magic_rules_repair.rst).

Timing repair after the tree runs twice. The second pass holds
``scan_mode`` high, where the reset pins bypass their synchronizers and
drive the ring's load enable, a net of about 260 loads. Only the shift mode
times that path, against the 10 ns bound of an asynchronous input, and a
func repair alone once left it a chain of 25 single-drive buffers and
0.34 ns short at the slow corner. The second pass sees the func paths as
well, and leaves buffer removal off so that the port buffers stay. The
constraints are read again after the tree, so port budgets count from the
mean clock arrival before timing repair.

Skew is the spread of the clock arrivals over every register and SRAM clock
pin of one clock at one corner, with the extracted parasitics and without the
OCV derate, since the derate is a margin that the slack of each path already
carries. The project's skew report (``make skew``) measures it this way at
the slow and the fast corner and fails above 0.6 ns in the main domain. It
also lists every register or SRAM clock pin that no clock reaches, or that
has no arrival, and fails when there is one. It reads the skew and the
mean arrival twice a corner, with the flow's extraction and with the
hand-off views' SPEF (the same with its capacitance times 1.12 at the slow
corner and 0.88 at the fast, as the sign-off run takes it), and the
targets hold for both. The figures of ``clk`` in run ``signoff12``:

=======================================  ===========  ===========
figure                                   release 1.1  release 1.2
=======================================  ===========  ===========
mean arrival, slow, flow's extraction    2.293 ns     2.289 ns
mean arrival, fast, flow's extraction    0.986 ns     0.972 ns
mean arrival, slow, hand-off SPEF        2.353 ns     2.359 ns
mean arrival, fast, hand-off SPEF        0.964 ns     0.944 ns
skew, slow, flow's extraction            0.148 ns     0.238 ns
skew, slow, hand-off SPEF                0.143 ns     0.252 ns
skew, fast, hand-off SPEF                0.058 ns     0.095 ns
sign-off clock latency, slow             2.362 ns     2.378 ns
clock network power, typical             3.39 mW      2.19 mW
=======================================  ===========  ===========

The release 1.1 tree is that of release 1.0 (run ``signoff10``). In
release 1.2 the skew at the fast corner with the flow's extraction is
0.098 ns, the sign-off command's clock skew 0.208 ns and its clock slew
138 ps at the typical corner, against a limit of 150 ps. The latest
arrival is at a spare flip-flop at the end of a 313 um wire.

The bound of 0.25 ns dates from release 1.0. With a bound of 0.5 ns the
tree builder had spent skew on timing, and a tree that met 0.6 ns with the
kit's pattern rules read 0.635 ns with the magic-derived maximum RC rules
(``make rc-rules``). At 0.25 ns the same layout read 0.467 ns.

Verification
------------

The top-level testbench (tb/noise_mitigation_tb.sv) checks every output in
every cycle against the reference model (model/nm_model_pkg.sv), which is
stepped in advancing cycles. Its runs are listed in design.json. The
``workload`` run is the sustained run of the requirements (at most 50,000
cycles, a shortened mains period, ``afe_valid`` low on a random 10% of
cycles) and gives the activity for power.

Release 1.1 adds the ``wrap`` run. A mains period of 16 pairs lets every
lane come due many times while the engine holds it, so ``skipped`` counts
fast, and the windows come faster than the engine can take them, so
``missed`` counts. Seven of every eight updates have a wrong ``rmd_last``
(missing, early, or early and at the end), so ``framing`` counts. The
status is read out over the ring throughout, and one read-out in four
follows an update that was never shifted out, a ring reset in mid-shift,
or a ring reset during a transfer. Each read value must match
the model's count at some cycle of its copy interval, and its difference
from the previous read-out must equal the events between them, which stay
under 256. The run ends once every counter has been read on both sides of
a wrap, after about 310,000 advancing cycles: each ``skipped`` wraps
about 18 times, each ``missed`` and ``framing`` once.

Every ring task starts and ends at a falling edge of ``ring_clk``, where
``ring_out`` is checked. A ring reset is asserted and released a quarter
period after a falling edge, clear of both edges, because a release at a
rising edge would race the ring reset synchronizer and an assertion at the
falling edge would race the check of ``ring_out``. This holds for the
reset in mid-shift, the reset in mid-read-out of the ``wrap`` run, the
reset after the reload request of the ``ring_reset`` run (1 ns later where
the quarter point falls on a ``clk`` edge) and every release. Two kinds of
assertion are placed otherwise. The power-up reset is asserted at 1 ns,
before the first ``ring_clk`` edge. The reset points inside a transfer,
from 0.7 to 210 ns after the update edge, test the asynchronous assertion
at several phases of ``ring_clk``, and the testbench accepts either
outcome of the transfer there.

The ``main_reset`` run ends with a main reset after which the first symbol
starts without ``tone_first``. Its 300 tones take the indices 0 to 299 and
the noise power step code 0 (k = 2) that a main reset sets, while the
shadow holds code 5 (k = 7), until the ``tone_first`` of the next symbol.
The run fails unless all 300 tones come before that ``tone_first``.

The ``overrun`` run ends with lanes out of reach of the period. From a
main reset, lanes 0 to 3 are enabled at phases 100, 200, 1,000 and 1,100
with tolerance 0, the mains period is 3,000 pairs with no gaps, and the
re-modulator offers a transfer in a random 30% of the cycles, so lanes 0
and 1 take the buffers at their openings, lanes 2 and 3 miss, and the
releases are reserved for them. After six periods the host shifts in
phases 3,000 (the period itself) and 3,500 for lanes 2 and 3, both still
enabled, and the
re-modulator stops at transfer 500 of each update until phase 2,000. Once
such a release reserves a buffer for lane 2 or 3, the host updates, so the
reservation meets the crossing that loads those phases. The run checks
that after that crossing neither lane is missed or has a reserved buffer,
that in the 15 periods that follow lanes 0 and 1 are each updated at least
five times, and that lanes 2 and 3 count no miss and no update.

The hold cases are placed in existing runs, which stay twelve:

==============  ==========================================================
run             hold case
==============  ==========================================================
``gaps``        lane 1 starts at step 7 and stays untrained through a held
                update, trains at step 2, then is held over two updates
                while the impulse is reversed, with its template words and
                gain unchanged while lane 0 learns, and averages on after
                it is set back
``overlap``     lane 3 joins the four adjacent windows at step 7, so its
                updates count, it stays untrained and its window passes
                the pairs unchanged
``config``      lane 2 takes step 7 in the mid-window update. Ring updates
                in the middle of one of the lane's updates then take lane
                2 back from 7 and lane 3 to 7. The update in flight keeps
                the step of its window and the next one takes the new step.
``overrun``     with the engine a period behind, lane 2 captures a
                reversed impulse at step 7 and is set to 3 before the
                claim, and that update is held. It then captures one at
                step 3 and is set to 7 before the claim, and that update is
                written with k = 5. Each is seen through the lane's next
                window.
``main_reset``  lane 0 is at step 7 until the main reset during a ring
                update, and the first main reset meets its held update
==============  ==========================================================

The overlap run set lane 3, and the config run lane 2, to code 7 as k = 8
before release 1.4, and both are now hold cases. Release 1.5 changes the
overrun case, where release 1.4 wrote the window captured at step 7. The overlap run's noise
power step of 7 stays k = 8. The workload run is unchanged, so its activity
and power compare with release 1.3.
