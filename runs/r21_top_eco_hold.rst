r21: the clock leaf ECO with route guides for its new nets, and a hold ECO after it
===================================================================================

Run r20 (record r19) stopped on the ECO stage's own check that every net
keeps its wires: ``net8524`` had none after the reroute. Run r21 found the
cause and reran the ECO stage on run r18's detailed route, with run r20's
settings (a delayed leaf may lie up to 10 ps late at FF, hold repaired 5 ps
past ``ECO_HOLD_MARGIN``).

The net without wires
---------------------

The ECO stage was run again in a session of its own, up to the end of the
incremental global route, and the net was read back. ``net8524`` joins the
output of the reset synchronizer's second delay buffer
(``clock_leaf_corner_8524``) to its leaf driver
(``clkbuf_leaf_138_clk_regs``), which abut at the die's west edge. It was
to be routed again, but the global router had given it no route guides, so
the detailed router left it unrouted. No other such net was found. The
leaf buffers were inserted before ``global_route -start_incremental``, so
the router learned of their nets only through later cell moves. With the
buffers inserted after the incremental route has started, the same session
gave ``net8524`` two guides and left no net without guides.

The ECO now inserts the leaf buffers after the incremental route has
started, and stops before the detailed route if a net that it will route
again has no guides. This check was run once on the old order (a copy of
the stage with the buffers inserted first) and stopped it::

    Error: eco_guard_bad.tcl, 248 ECO: 1 nets to route again have no route guides, among them net8524

Run r21
-------

``make FLOW_THREADS=14 flow-lfib_top`` reran the top from its ECO stage:
41 delay buffers ahead of 25 leaves (2 on the synchronizer's leaf), 676
cells legalized within 10 um, 1,609 nets routed again in 20 passes with 2
markers left against the dropped blockages. The flow's final timing was
setup +129.7 ps at SS and hold -13.8 ps at FF.

Sign-off of the timing checks only
(``signoff run signoff/lfib_top.toml --only slack,clocks``)::

    FAIL  slack        28 of 30 items passed, 97 s
            fail hold/func/FF: -0.009734 ns (at least 0), scan_in[11] to u_core_reset_sync/q$_DFF_P_/SI; 2 of 4710 endpoints miss
            fail hold/shift/FF: -0.009734 ns (at least 0), scan_in[11] to u_core_reset_sync/q$_DFF_P_/SI; 2 of 4710 endpoints miss
    FAIL  clocks       10 of 11 items passed, 235 s
            fail pending/*: nothing fails under the pending row lfib_top:clocks: remove the row

Port register skew is now 40.4 ps at SS (run r19: 50.4 ps), 28.7 ps at
TT and 21.3 ps at FF, with no register over 50 ps; the clocks check fails
only on the pending row, which is removed. Setup is +137.4 ps.

Hold fails by 9.7 ps at FF into the synchronizer's scan input. The path
from ``scan_in[11]`` meets the synchronizer's clock at 340.3 ps at FF,
27 ps after the mean of the top's registers, where the ECO's rule expected
10 ps at most. The first delay buffer of that leaf stands 154 um from its
driver (``wire5502``, which drives 13 leaves) and takes 32.2 ps behind a
172 ps slew, where the rule counts 11.6 ps. The ECO times its new buffers
without wires, since their nets are not in the extraction that it reads,
so its own hold repair saw the leaf early and left the path short. Three
header inputs into ``u_header_stage_a``, whose leaves have delay buffers
too, miss by up to 5.3 ps in the flow's final timing.

Hold ECO stage
--------------

A new stage, ``5_4_eco_hold``, follows the ECO: it extracts the ECO's
route, repairs hold once more on it (``ECO_HOLD_MARGIN``, 10 ps, with the
partition hold margin), places and legalizes the new buffers with the
ECO's own steps and checks, and routes again only the nets that it changed.

A trial of the stage on run r21's ECO, on 8 threads rather than the pinned
14 and so not a result of the committed flow, found 23 endpoints under the
margin, added 25 hold buffers, legalized 48 cells within 10 um and routed
78 nets again, with the 2 old markers left. The repair's own report after
the hold chains were reconnected read -14.0 ps at FF, since the moved
chains and new nets have no extraction yet; on the trial's extracted route
the flow's timing was setup +139.5 ps at SS and hold +10.9 ps at FF (+10.6
ps with the partition hold margin). The detailed router's first two passes
each cover the whole die, so the stage took about 60 minutes with other
runs beside it.
