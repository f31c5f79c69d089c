.. ==========================================================================
.. r1_lane_route.rst
.. First clock tree and routing of the lane
.. ==========================================================================

=========================================
R1: Lane Clock Tree and Routing at 889 ps
=========================================

1 Run
=====

The lane of run P1, with its scan chains stitched, was taken through clock
tree synthesis, repair, global and detailed routing, fill and the final
report with the flow of commit 81c3eaf on 8 threads. The RTL is that of
commit 9cc09e6, with the sub-filter as first written.

2 Clock tree
============

Both trees are BUFx12 LVT buffers with their wires estimated on M5. The
regfile clock pins hang on the register trees. The table gives the mean
insertion delay from the lane's clock ports to its registers.

==========  ===========  ===========
Clock       SS (ps)      FF (ps)
==========  ===========  ===========
core_clk    298.8        172.8
lane_clk    209.9        119.7
==========  ===========  ===========

At SS the regfile read clocks arrive 290 to 360 ps after the port and the
write clocks 183 to 187 ps. The latest ``core_clk`` register arrives 374.6
ps after the port. These are the lane's share of the 595 ps insertion
limit, which is measured flat from the top's port.

3 Routing
=========

Detailed routing took 33 minutes (1985 s) and ended with an empty violation
report (``5_route_drc.rpt``). The flow's final report gave a worst setup
slack of +7.96 ps.

4 Not run
=========

The sign-off run of the routed lane, its hold figures at FF, IR drop, DRC
and LVS with the kit's decks, and the views from the routed database had
not finished when this record was written. The flow's own final report
crashed once (signal 11 after ``setRC.tcl``) on a rerun with both corners
loaded.
