Setup repair with the magic-derived rules
=========================================

The own check ``rc_rules`` extracts the routed block with the kit's
magic-derived maximum rules and holds its slow-corner setup slack to at
least release 1.1's -1.252 ns. Release 1.2 met it at -1.025 ns by
buffering wires over 300 um and repairing data nets to a 70% slew margin
before global routing (runs/power_recovery.rst).

Failure
-------

The release 1.3 trial, with the spare flops as sinks of the tree and their
own leaf buffers, failed it (main line at cab073e)::

  FAIL  rc_rules       setup -1.464 ns at the slow corner, below the floor of -1.252 ns

The worst path ran from ``u_tracker.phase[18]`` to
``u_engine.lane_gain[2]``. An sg13g2_a22oi_1 (``_30790_``) drove a 251 um
wire of 0.188 pF to a single load, 1.994 ns under the magic-derived rules.
The wire lay under the 300 um limit, so the repair before global routing
did not buffer it. The moves were small elsewhere: the launch and capture
clocks were 3.087 and 2.611 ns under those rules, as in release 1.2 (skew
0.433 ns against 0.449), and only the placement of the data paths had
changed. The flow's own extraction gave this path +3.326 ns.

Trials
------

Shorter wire limits (the same flow with ``MAX_WIRE_LENGTH`` set, each a
full build to GDS) moved the worst path elsewhere without meeting the
floor:

=================  ==============  ==========================================
wire limit (um)    rc_rules setup  worst path
=================  ==============  ==========================================
300 (release 1.2)  -1.464 ns       ``u_tracker.phase[18]`` to ``u_engine.lane_gain[2]``
250                -1.459 ns       not read
200                -1.391 ns       ``u_engine.s4_template[11]`` to ``u_engine.s5_cross[30]``
=================  ==============  ==========================================

With the 200 um limit, 55 endpoints lay under -1.0 ns against 12 at
300 um. An estimate at global routing with every layer's capacitance
multiplied by 2.73 (the ratio of the two extractions' total signal
capacitance) gave the right worst slack (-1.50 ns) but the wrong paths:
the slack of single endpoints differed from the extraction by up to
0.9 ns either way, so a repair there would have touched hundreds of paths
to reach the few that fail.

Fix
---

The repair now runs on the routed design, at the end of the detailed
routing step, with the magic-derived rules themselves: the router extracts
the design with them, sizes up cells on the paths under
``MAGIC_SETUP_TARGET`` (-1.0 ns, 0.25 ns above the floor), routes the
changed nets again and extracts again (``tools/routed_repair.tcl``,
settings in flow/config.mk). It makes no hold or limit repair.

===================================  ===============  ===============
figure                               before           after
===================================  ===============  ===============
rc_rules setup, slow                 -1.464 ns        -0.884 ns
rc_rules hold, fast                  +0.049 ns        +0.049 ns
cells sized up by the repair         none             7
routing violations after the repair  none             0
setup, func, slow (sign-off)         +1.176 ns        +1.176 ns
hold, fast (sign-off)                +0.081 ns        +0.081 ns
power, typical (sign-off)            18.127 mW        18.127 mW
skew, slow and fast (own check)      0.263, 0.105 ns  0.263, 0.105 ns
===================================  ===============  ===============

The before column is the build at cab073e, the after column the same
flow with the repair (f5fe50f). The figures after the repair are from ``--only timing,crossings`` and
``--only power,slack,clocks`` on that build, with the own checks; the
release run ``signoff13`` rebuilt the same layout (runs/release_1_3.rst).
The magic-derived rules stay a check and not the sign-off extraction,
whose choice is an open item (doc/integration.rst, Hand-off views).
