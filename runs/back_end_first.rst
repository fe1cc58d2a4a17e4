First clock trees and global routes
===================================

These runs took the placed quadrant into clock-tree synthesis and global routing, first on the
RTL of the trial placement (window 16) and then on the revised RTL of commit 6da24bc (window 12),
with the flow scripts of this commit (``make grt-quadrant``, 8 threads). The top was placed on
views of the placed quadrant (``make VIEW_STAGE=place place-top``).

Quadrant clock tree
-------------------

The stock tree put the 16 SRAM clock pins with the registers. We now hold those pins out of the
tree, build it, and hang them on their own trunk with one leaf buffer per pin channel, so that
they lead the channel flops. With tree buffers 200 um apart (100 um gave register latencies of
2.2 to 2.45 ns) the flow printed::

    [INFO FLW-0021] SRAM clock lead before tuning: 0.939 ns at slow over 281 channel flops.
    [INFO FLW-0022] SRAM clock lead: slow 1.874 1.086 0.788 / fast 0.914 0.545 0.369

So the macros lead their channel flops by 0.788 ns at slow and 0.369 ns at fast (review case
DR-8 asks for about 0.8 ns; the macros need up to 1.0 ns of hold at slow and 0.4 ns at fast, and
the rest is left to hold repair). Port registers behind gated branches came 0.3 ns early against
the mean arrival and now get buffer stages behind their leaf: -0.058 to +0.172 ns at slow.

After the tree and repair at both corners, setup was -0.281 ns (the link data inputs, where the
scan flop's 0.35 ns setup and the input buffer use the 1.0 ns budget) and hold -0.087 ns at fast
on ``win_lo`` and ``win_hi``, which repair cannot fix without breaking the same paths' setup.

Quadrant global route
---------------------

Global routing failed on the revised RTL::

    [ERROR GRT-0116] Global routing finished with congestion.

Summed overflow 5,893: 4,882 over the macros (no free vertical layer there), 761 along the
histogram edge and 90 in the channels. We counted the nets that have a pin inside a pin channel
and a pin outside it: 308 for channel A and 348 for channel B. A 60 um channel mouth holds 286
horizontal tracks on Metal3 and Metal5 at full use, about 225 at the layer shares used, so the
rest leave over the macros. Synthesis had also given every tied macro pin its own tie cell (656
in all, about 70 crossings a channel); the flow now shares one tie among up to eight
neighbouring pins (88 ties). Region adjustments only took capacity away, and moving the BIST
compare logic into the channels raised the crossings to about 500, so both were dropped.

The cause is the channel width of the plan against the number of nets that the read capture,
write path and BIST read-back take through each mouth. The next attempt either widens the pin
channels to 90 to 100 um (the band is 475 um against a floor of 320 um, so there is room) or
keeps the BIST read-back inside the channel so that only mismatch bits leave it. No detailed
route, antenna repair, fill or GDS has run yet.

Top placement
-------------

On commit 6da24bc the top placed at -1.251 ns (TNS -7.67): twelve endpoints from the register
port's captured address through the read multiplexer into the read-data hold register, driven
across the band over buffered wires of 0.2 pF. The read now takes two cycles in the core, with
the counter, offset and header-ID banks narrowed to one word each in the first. The top's first
clock-tree try printed quadrant-pin offsets near -19.7 ns and was stopped; that script is open.
