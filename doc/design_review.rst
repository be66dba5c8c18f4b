Noise mitigation block: design review
=====================================

The plan was reviewed against the requirements before any design work, and
again later by a second reading. Each row gives a case that was worked
through the plan and failed, its severity, the fix now in the
specification (doc/plan.rst), and the testbench run or layout run that
covers it. Severity is high where the block would miss a requirement or
sign-off, and medium where the fault would cost a re-plan later. The runs
are the ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A template SRAM enabled from a register alone still reads at an
       edge that does not advance. A gap inside a window then gives pair
       p + 1 the word of pair p + 2, and about 51 pairs a window differ
       from the model at 10% gaps.
     - high
     - Every ``A_MEN`` is the request ANDed with the local stall enable
       copy, so the macro and its read register move only on advancing
       edges.
     - ``gaps``, ``workload``
   * - 2
     - A lane gated exactly over its window fetches word 0 too late, and
       its frozen product register keeps subtracting after the window.
     - medium
     - The window is decided three advancing cycles before its first
       pair, and the product register loads zero outside the window.
     - ``gaps``, gate-level simulation of every run
   * - 3
     - With four adjacent windows, lanes 0 and 1 hold both capture
       buffers through the re-modulator's latency, so lanes 2 and 3 are
       never captured.
     - medium
     - A lane that finds no buffer is marked missed, and a released
       buffer is reserved for the oldest missed lane.
     - ``overlap``
   * - 4
     - A configuration update in mid-window takes effect two or three
       main cycles after the ring edge, so the model cannot place it.
     - medium
     - The shadow configuration reaches the units only at stream
       boundaries (crossing, window opening, ``tone_first``).
     - ``config``
   * - 5
     - A ring reset during a transfer clears the image at once, and the
       main domain copies a mix of old and new bits.
     - high
     - The request drops at once, and the image is cleared by the ring
       reset only after its two-stage synchronizer.
     - ``ring_reset``
   * - 6
     - The main domain reloads the image on its reset release without a
       handshake, while a ring update may be changing it.
     - medium
     - The reload is a request through the same handshake, and the ports
       stay closed until it and the power fill are done.
     - ``main_reset``, sign-off crossings check
   * - 7
     - An FFT restart needs word 0 of the noise power before the restart
       is seen, so tones 0 to 3 would use the powers of the old count.
     - medium
     - The powers of tones 0 to 3 are also held in a register.
     - ``restart``
   * - 8
     - A template address one pair ahead scales pair p + 1 by word p.
     - medium
     - Merged with row 1. The address runs two pairs ahead and holds
       across gaps.
     - ``gaps``
   * - 9
     - Pin channels sized for the read registers alone (10 to 20 um) must
       carry about 150 nets out of one mouth, and 40 um channels failed
       global route on this kit.
     - medium
     - Facing SRAMs share 80 um channels.
     - global route of the first placement; floorplan check
   * - 10
     - A window comes due while its lane's template is being updated.
     - medium
     - The window is skipped and counted, and the update runs to its end.
     - ``overrun``
   * - 11
     - Two lanes with overlapping windows both capture the raw noise, so
       both learn all of it and the sum subtracts it twice (400 of noise
       leaves -400).
     - high
     - The capture buffers hold the cleaned pairs, and the engine adds
       back only the lane's own cancellation, so each lane learns what
       the other lanes leave.
     - ``overlap`` (convergence check on the cleaned output)
   * - 12
     - An update that waited behind another starts while its own lane's
       window is open, and the lane and the engine then share the
       single-port template.
     - high
     - The engine claims a lane only when it is idle and not due, and
       otherwise waits for the window to close.
     - ``overrun``
   * - 13
     - A lane's new phase is loaded only by a window that opened at the
       old phase, so the first capture after reset comes from the wrong
       phase.
     - medium
     - Lane phases and enables are tracker settings, loaded at a
       crossing, and windows open only after lock.
     - ``config``, ``directed``

Checked and found to hold: the L outline at 52% holds the seven SRAMs and
the pins of every edge; the farthest stall enable endpoint is about
2.5 mm from the west edge, about 3.4 ns with repeaters; the 1024x64 read
stage leaves about 1.2 ns after uncertainty and setup; the 16x12 multiply
fits one stage; the static drop at the kit's strap sizes is well below 2%.

Release 1.1
-----------

The first version of the release 1.1 change restarted ``skipped``,
``missed`` and ``framing`` at each status snapshot. It was read against the
requirements, the plan and the released RTL, and the plan now has
wrapping counters (doc/plan.rst, Status counters). The rows continue the
numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - The host issues a second ``ring_update`` 16 ``ring_clk`` cycles
       after the first with no shift between, as the specification
       allows. The first copy restarted the counters, the second
       overwrote the ring's status part, and the events of the first
       snapshot were kept nowhere. A ring reset during a read-out lost
       them in the same way.
     - high
     - The counters wrap, as ``updates`` does. A read-out changes nothing
       in the block, and the host takes differences of read-outs, with a
       snapshot at least once per 255 events.
     - ``wrap`` (updates with no shift between, ring resets in mid-shift
       and in a transfer, each followed by a read-out whose differences
       count every event)
   * - 15
     - With a restart at the copy, a lane outside its window has its clock
       gate closed in the copy cycle, so ``skipped`` kept its value and
       the next snapshot counted the same skips again. An ECO that copies
       only the registers' fan-in cones leaves the gate enables out.
     - high
     - With wrapping counters no register's enable gains a term and no
       clock gate changes. Any later ECO that changes a load condition
       behind a clock gate must change that gate's enable too.
     - equivalence of the ECO netlist against the patched RTL
   * - 16
     - Replacing the counters' cones removes their old gates, and the
       frozen placement counts every removed cell, so the ECO's own
       sign-off check fails on the first deleted gate. Every row is
       filled, so new cells also need fillers taken out.
     - high
     - Metal-only where the saturation term is a net into a gate: that
       input is reconnected to a tie-high net, and no cell is added,
       moved or removed. Where synthesis merged the term into other logic
       the counter gets new cells, and the removed fillers and gates are
       listed as exceptions with their reason.
     - the ECO's sign-off run, its frozen layout and its bounds on cells
       added, removed and moved
   * - 17
     - With a restart, how an event in the copy cycle splits between two
       snapshots depends on the copy edge, which the testbench only
       bounds, so a dropped or a doubled event passes a check of each
       snapshot alone.
     - medium
     - The copy does not touch wrapping counters, so each snapshot is
       checked against the model's counts over the copy interval, as in
       release 1.0.
     - ``wrap``

Checked and found to hold: the copy ignores the stall enable and the
status is combinational, so the snapshot takes the value of its own cycle;
every counter event is qualified by the stall enable; the reload copy
after a main reset meets zeroed counters with the ports closed; no
register is added, so the clock tree and the scan chains stay as
released.

Release 1.2
-----------

The first version of the release 1.2 power recovery plan was read once
against the requirements, the plan, the released RTL and the SRAM Liberty.
Its findings and the fixes now in the plan follow, numbered on from the
rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - ``cancel_sum`` gated while no lane is in its window: its registers
       carry the sample pair in every advancing cycle, so a pair at phase
       900 of the workload's 4,000-pair period leaves as the last pair of
       the previous window while ``cln_valid`` is high.
     - high
     - Left out. ``cancel_sum`` keeps its release 1.1 clocking.
     - the ``directed``, ``gaps`` and ``workload`` runs, bit-exact, on
       every power change (run ``signoff12``)
   * - 19
     - ``A_REN`` driven only on a read: the power check weights a macro's
       clock states by independent pin duties, so on the noise power SRAM
       the reported energy falls from 36.7 to 19.8 pJ a cycle while the
       energy of the states that occur falls by 0.3 pJ. The goal would
       pass on a modelling effect, and the hand-off power and IR currents
       would understate the silicon.
     - high
     - The SRAM control pins keep their release 1.1 functions. The energy
       of the access states that occur on the workload is reported beside
       the check's SRAM figure, before and after, as an estimate.
     - the power record: the check's SRAM figure and the access-state
       estimate of each macro, before and after (runs ``merge12`` and
       ``signoff12``)
   * - 20
     - The 2.04 mW has no budget: the whitener's stage registers are
       already gated, the capture buffers give at most about 0.35 mW, and
       the tree item already exists, so most of the target rests on
       unestimated items. Sizing down to +0.5 ns also adds to the
       re-closure that the magic-derived rules would need.
     - medium
     - Expected savings are tabulated from the breakdown before any RTL
       change, the ring domain's ungated registers are a candidate, and
       the slack with the magic-derived rules may not fall below release
       1.1's -1.252 ns.
     - the power record's expected and measured savings; the own check
       ``rc_rules`` before and after (runs ``merge12`` and ``signoff12``)
   * - 21
     - A reworked tree moves the insertion delay at ``clk`` (2.36 ns
       slow, 0.98 ns fast). The block's own sign-off reads its
       constraints again after the tree and cannot see the move, while at
       the top an 80 ps earlier fast arrival takes 80 ps of hold from the
       FFT and the demapper at zero minimum output budgets.
     - high
     - The mean insertion delay stays within 50 ps of release 1.1 at the
       slow and the fast corner, and the release note gives the figures.
     - the own check ``skew``, which compares the mean arrival at both
       corners with release 1.1's; the hand-off check (run ``signoff12``)
   * - 22
     - A scan-free spare register with a tied clock either stops the
       scan stitch, which traces every register to a clock port, or stays
       outside every chain, and a later ECO that uses it must wire a clock
       into a frozen tree.
     - medium
     - Each spare register is a scan flop on a nearby ``clk`` leaf with
       its data input tied, stitched into a chain.
     - the own check ``scan_shift`` through every chain; the sign-off
       run's structure check with the spares listed (run ``signoff12``)

Checked and found to hold: 18.2 mW is 10.1% below 20.24 mW; the kit's SRAM
Liberty charges 0.323 pJ (512x32) and 0.436 pJ (1024x64) for an idle edge
with ``A_REN`` high; an enable timed at a gate about 0.6 ns upstream of
its sinks still leaves about +1.8 ns against the worst stall path of
+2.572 ns; hold, the 4- and 6-cycle latencies and the twelve bench runs are
untouched by the candidates; about 150 spare cells fit the cell limit and
the 51.8% utilization; the noise power SRAM's clock stays ungated for the
one-stage read.

Release 1.3
-----------

The release 1.3 plan for the scan capture mode, the spare flops and the
testbench race was read once against the requirements, the plan, the
release 1.2 netlist and its constraints. Its findings and the fixes now in
the plan follow, numbered on from the rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - SRAM read data in capture: ``A_MEN`` has no ``scan_en`` term, so
       each macro reads and writes at shift edges with addresses and data
       that are still shifting. At the capture edge a read register loads
       the data of the last shift edge's access, not that of the loaded
       state, and a reference with the same SRAM contents mismatches on
       about half the patterns.
     - high
     - The macros are sources of unknowns for capture. The read
       registers are masked and counted, and the integration notes say
       so. ``A_MEN`` keeps its release 1.2 function.
     - the own check ``capture``: bits masked for each clock, and its
       fault (run ``signoff13``)
   * - 24
     - The spare flops are in the chains but neither in the RTL nor in
       the netlist before scan insertion, so a capture check that
       compares every bit fails on all 14 in every pattern.
     - medium
     - They are compared with their tied data input and listed in the
       report.
     - the own check ``capture`` (run ``signoff13``)
   * - 25
     - ``mains_zc`` in capture: with ``scan_en`` live its synchronizer
       input is timed in a test mode for the first time, and the port
       budget asks 16 ns. The functional crossing bound of one period
       would fail setup, and dropping it leaves the zero-budget hold at the
       fast corner unchecked.
     - medium
     - The capture mode times ``mains_zc`` from the port with the
       tester's budget, 16 ns maximum and 0 ns minimum, with no exception.
     - capture setup and hold at the slow and the fast corner (run
       ``signoff13``)
   * - 26
     - Moving only the assertion of ``ring_rst_n`` in the ring shift task
       leaves its release on a rising ``ring_clk`` edge, which races the
       ring reset synchronizer and the request register that the raw
       reset clears.
     - medium
     - The task asserts and releases the reset a quarter ``ring_clk``
       period away from either edge.
     - both ``ring_reset`` runs on the RTL and on the netlist (run
       ``signoff13``)
   * - 27
     - A spare flop tapped upstream of a unit's clock gate arrives early
       by the gate and its subtree, and inside a stalled unit it loads in
       cycles that do not advance, so a metal-only change that uses it
       meets a hold problem that the mean insertion delay cannot show.
     - medium
     - The spare flops are balanced sinks of free-running branches. A use
       inside a gated or stalled unit adds a hold multiplexer from its
       group. The skew report gives each spare flop's arrival against the
       mean.
     - the own check ``skew``, with every spare flop's arrival, leaf and
       clock source (run ``signoff13``)

Checked and found to hold: both clocks at 40 ns with 16 ns port budgets
leave about 24 ns for the capture paths; the reset bypass already meets
setup and hold in ``shift``, where ``scan_mode`` is also 1; the capture
mode changes nothing in ``func``, so power and the functional slack goals
are untouched by it.


Release 1.4
-----------

The release 1.4 plan for the template hold, a metal-only change on release
1.3, was read before its patches and change script were written. Its
findings, numbered on from the rows above:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - Code 7 is not free: the specification gives it k = 8, and the
       testbench uses it (the overlap run set lane 3 to 7 and checked that
       its template and gain change; the configuration run set lane 2 to
       7). Under the hold that check fails, and host firmware written for
       release 1.3 that uses 7 would freeze its lanes, an untrained one for
       good. The model's step function is shared with the noise power
       step, whose 7 must stay k = 8.
     - medium
     - The plan states the change of a documented setting; the interface,
       the integration notes and the release notes tell hosts to write 6
       for k = 8; the overlap and configuration runs become hold cases; the
       model's step function is split, and the noise power step keeps 7 as
       k = 8.
     - ``overlap`` and ``config`` on the patched RTL and on the ECO
       netlist (run ``signoff14``)
   * - 29
     - The bench has twelve runs, the sign-off command's maximum, so an
       added run fails the bench, gate-level, mutant and coverage checks of
       the ECO configuration. Holding a lane in the workload run would also
       move the activity behind the 18.2 mW goal, so the two releases'
       power would not compare.
     - medium
     - The hold cases go into existing runs (``gaps``, ``overlap``,
       ``config``, ``overrun``, ``main_reset``), twelve runs are kept, and
       the workload stimulus is unchanged.
     - bench check of the ECO configuration; power on the unchanged
       workload (run ``signoff14``)
   * - 30
     - The hold follows the code at claim time: lane 0 held, window W1
       captured in the disturbance, the engine a period behind, the host
       writes 3, W2 opens with 3, and the engine then claims W1's buffer
       and writes the disturbed template and gain. A metal-only change
       cannot add the register that would tag a buffer with its code.
     - low
     - The specification gives the host rule: keep 7 until ``updates`` has
       counted the update of every window captured while held.
     - the directed case in ``overrun`` (a held window's buffer claimed
       after the step changed is written, as specified), run ``signoff14``

Checked and found to hold: ``step_active`` is constant from a claim to the
gain write, since a claim needs an idle lane and a window opens only on an
unclaimed lane; reads, transfers and counts go on under the hold; a held
engine write cycle leaves the macro without access, which the lane asserts;
the spare groups nearest the lanes' logic have the gates that a lane needs
(eight of nine); the new wires stay within the slew and capacitance limits
at both corners; no register is added, so the scan chains and the clock
tree stay as released.

Release 1.5
-----------

The release 1.5 plan, an all-layer revision that puts the template hold
into the RTL and stays pin-compatible with release 1.4, was read against
the requirements, the whole plan, the released specification, RTL, model
and testbench, and the release 1.4 records. Its findings, numbered on from
the rows above:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - Power: the goal is 18.2 mW and release 1.4 draws 18.139 mW, which
       leaves 0.061 mW. A full rebuild synthesizes, places and builds the
       clock tree again, and the spare cells' placement once cost the tree
       0.31 mW while moving the spare flip-flop leaves cost 0.117 mW, so an
       ordinary rebuild misses the power goal.
     - high
     - A power budget in the plan. The capture-buffer and engine-stage
       clock gates go in, and their mutants are caught by better tests or
       by assertions. A trial through clock tree synthesis with the power
       check comes before the layout work.
     - power check of the trials (``trial15`` 16.82 mW on the release 1.3
       flow, layout trial 17.18 mW), of ``check15b`` at 49392c7 and of
       the release run ``signoff15b`` (16.81 mW each)
   * - 32
     - Tag load point: the lane's active step loads from the shadow at the
       same advancing edge at which the buffer starts to capture. A tag
       taken at that edge holds the previous window's code, so a window
       opened at 7 after the host wrote 7 is written with the old k, and
       the first window after going back is held. Taking the shadow step
       of the opening lane instead puts a multiplexer at the end of the
       path from the tracker into the capture buffer, release 1.4's worst
       path under the magic-derived rules.
     - medium
     - The tag loads from the owning lane's active step in the first
       advancing cycle of the capture, off the opening path, and is stable
       for more than 500 cycles before the claim.
     - ``overrun`` (a window captured at 7 and claimed after the next
       opening at 3 is held, one captured at 3 and claimed after the lane
       was set to 7 is written with k = 5) and ``config`` (the update in
       flight keeps its window's step), on the RTL and the netlists; the
       fault ``step_tag_load_stuck_on``; the magic-rule own check and the
       stall-enable report with the tags
   * - 33
     - Mutants: the bar is 26 of 30 and release 1.4 stood at 26. A tag
       reset is written before it can be read, so a mutant of it changes
       no output, and the draws held no mutant of the hold logic, which is
       why the release 1.4 configuration carried the hold faults. Retiring
       that configuration leaves no run of tag or hold mutants.
     - medium
     - The tag has no reset, and the specification says why. The hold and
       tag faults move into the main configuration and must fail the
       bench.
     - mutant check, and the faults ``step_tag_from_lane_at_claim``,
       ``step_from_written_step_at_claim``, ``step_tag_load_stuck_off``,
       ``step_tag_load_stuck_on``, ``hold_ignored_at_engine_access``,
       ``hold_ignored_at_gain_write`` and
       ``hold_ignored_at_template_write_broadcast``
   * - 34
     - Mixed silicon: release 1.4 parts stay in the field, and the ring
       and status images are unchanged, so firmware cannot tell the
       releases apart. Firmware that drops the host rule for release 1.5
       and runs on a release 1.4 part writes a disturbed window in the case
       of row 30.
     - low
     - The interface and the integration notes keep the release 1.4 host
       rule for firmware that may run on release 1.4 silicon. Only
       firmware bound to release 1.5 may drop it.
     - none, a documented rule

Checked and found to hold: the active step changes only at openings, a
lane holds at most one buffer, a claimed lane skips its windows and a claim
waits for an idle lane that is not due, so the releases differ only in the
stated case; a missed window writes no tag, and a main reset frees the
buffers and clears the engine before a tag can be read; with the engine's
access gated and its write schedule kept, the macro's enable, write enable
and the read-pending flag stay low in held write cycles, stalled ones
included; the workload uses steps 1 to 4, so its activity is the same in
both releases.
