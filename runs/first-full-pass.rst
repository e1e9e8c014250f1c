First full pass to GDS
======================

The first layouts took the whole design from the synthesized netlist through placement, the clock trees,
routing and the final extraction with ``make final gds``, on the floorplan of the specification. Slacks are the
flow's own extracted figures, the worse of the slow and the fast corner.

Core size
---------

The 64-tag netlist (69,000 cells, 25,600 registers) overfilled the 180 x 138 um trial core: a trial run reached
GDS at 57.0 to 57.6% utilization, which the floorplan check fails against 56%. Its figures were +46 ps of setup
slack after placement, +41 ps after the tree, and +15.8 ps setup and +7.2 ps hold after routing.

With ``NUM_TAGS`` at 48 (61,489 cells, 23,277 registers) a 162 um core routed at only 50.6%. The core height is
now 154.0 um, which gives a die of 205.794 x 158.32 um (1.2999:1) and routes at 56.07%.

Scan order and hold buffers
---------------------------

Chains stitched by location alone cross between leaf clock nets, so the shift paths picked up skew and needed
hold buffers. Each chain is now put in order by leaf clock net once the tree is built. That cut the hold buffers
on the scan inputs from 9,529 to 1,077, all hold buffers from 12,460 to 4,586, and routed utilization from 57.0%
to 55.1% (the same netlist, before the core was resized).

Pass at 48 tags
---------------

Netlist sha256 734ec679 (commit 7e36eb0 of the RTL), layout scripts of commit 67c8e55.

============= ========= ========= ===== =========== =============================================================
stage         setup WNS hold WNS  TNS   utilization notes
============= ========= ========= ===== =========== =============================================================
2_floorplan   -         -         -     -           core 31,007 um2
3_place       +37.0 ps  -20.1 ps  0     53.6%       hold before repair; 16 chains, 12 of 1,542 and 3 of 1,543 flops on ``clk``
                                                    and 1 x 144 on ``reg_clk``; ``scan_en`` tree of 1,340 buffers
4_cts         +42.3 ps  +10.1 ps  0     55.7%       ``clk`` insertion 288 to 302 ps, skew 13.5 ps
5_route       +16.4 ps  +10.3 ps  0     56.1%       one global-route edge over its adjusted capacity by one track
6_final       +24.6 ps  +9.5 ps   0     56.07%      0 router markers; static drop 1.04% per rail (vectorless)
============= ========= ========= ===== =========== =============================================================

The sign-off command run on this layout with ``--only slack,clocks,electrical,placement,grid,antenna,routing,
macros`` passed every one of those groups: setup +31.2 ps at the slow corner, hold +8.5 ps at the fast corner,
clock latency 284 ps, skew 19.8 ps, port skew 12.1 ps, clock slew 30 ps, 73,297 cells. Antenna is N/A, since the
kit has no antenna rules. The worst setup path is a counter increment in the register block (``counter[256]`` to
``counter[286]``, 26 logic levels). The next is the ``reg_clk`` to ``clk`` path from the window age to the age
limit, at about +60 ps with the 93 ps of uncertainty between the clocks in it.

After repair 92% of the cells are RVT and 1.9% SLVT. SLVT is within its 25% limit. LVT is the synthesis
default, and the repair steps move cells with slack to RVT for leakage.
