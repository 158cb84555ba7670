r10: the top's M6 band in global route
======================================

The top's clock tree closed on the routed partition views: after balancing
each partition's insertion delay against the top's registers at FF (the
top's tree is mostly wire, so it slows less than a partition from FF to SS)
setup was +115.9 ps and hold +5.0 ps, with 1,521 hold buffers.

Global route then overflowed by 2,987 (M6 1,726, M7 977) and setup fell to
-112.0 ps. Each lane crossing carries 661 to 668 nets against about 870 M6
tracks in the band, but the global router counted 4 tracks per 0.57 um
gcell over a partition against 8 in a channel, and detoured nets. Hold
repair on the global-route estimates did not finish its first iteration in
6 minutes and was stopped. The cause of the halved capacity is not found
yet, so the top has no detailed route, GDS or sign-off run.
