.. ==========================================================================
.. r10_t9_capture.rst
.. Capture clocking: release 1.0 baseline and the first build
.. ==========================================================================

==========================================
Capture Clocking, Baseline R9r/T8r and R10
==========================================

1 Baseline on the release 1.0 databases
=======================================

The build folder of release 1.0 was gone, so both levels were built again
from a clean checkout of 8c4ef94 beside the locked files, at 12 flow
threads, through the top's repair round (runs R9r and T8r). The sign-off
runs of that build were stopped, since R9 and T8e hold them. Power and
cell counts are R9's and T8e's. Every other figure below is from
``scripts/check_converter.tcl`` on R9r and T8r, flat over both levels'
final netlists and extracted parasitics.

Hold-delay cells on the converter paths, by level:

==========================  ========  ==========  ========  ==========
Path                        Top       Top um2     Lanes     Lanes um2
==========================  ========  ==========  ========  ==========
Port to capture register    4,044     294.81      1,548     112.85
Capture register to regfile 0         0.00        1,252     91.27
==========================  ========  ==========  ========  ==========

Every one is a ``BUFx2`` (6,798 RVT, 45 LVT, 1 SLVT): 7.8 a bit at the top,
3 a bit in each lane before the capture register and 2.4 a bit between the
capture register and the regfile, 6,844 in all. The 2,656 HB delay cells
of the top's netlist are on none of these paths (those looked at lie on
the lanes' output paths into the top's output stage). The check's first
version also counted the 512 inverters behind the capture registers' QN
outputs, which are logic; its log reads 7,356 with them and 1,764 in the
lanes' second row.

Converter ports, flat, hold from the port's edge:

==================  ===========  ===========================================
Check               Slack        Path
==================  ===========  ===========================================
Setup, SS           +32.5 ps     ``adc0_data[53]`` into XI's ``write_data[53]``
Hold, FF            +11.2 ps     ``adc0_data[97]`` into XI's ``write_data[97]``
Hold, SS            +68.7 ps     ``adc0_data[97]`` into XI's ``write_data[97]``
==================  ===========  ===========================================

Lane clock arrival from the block's port, late rise, lane XI (the other
three lanes are within 0.6 ps):

==========================  ==================  ==================
Sinks                       SS, least to most   FF, least to most
==========================  ==================  ==================
Capture registers (129)     208.8 to 213.5      117.6 to 121.2
Other write side (115)      187.6 to 191.7      119.7 to 123.3
Regfile write clocks (2)    183.3 to 197.9      101.9 to 111.8
==========================  ==================  ==================

Block figures from the release run: 255.8 mW at TT on ``test=workload``
(lane 58.0 mW), cell area 7,721.9 um2 a lane and 3,840.9 um2 at the top.

2 Cause
=======

Hold on the converter ports counts from the lane clock's edge at the block
port. In release 1.0 the capture registers were the leaves of a capture
gate five buffer stages deep in the tree builder's lane clock tree, and
the rest of the write side sat at the lane's east end, 200 um from the
clock pin, with the tree balanced between the two. The capture registers'
clock therefore arrived 209 to 214 ps after the port's edge at SS, and
every converter bit took that much hold delay, split between the top's
hold mend (7.8 ``BUFx2`` a bit) and the lane's own repair (3 a bit). The
capture registers' clock to output at FF is below the regfile's 50 ps
hold, so the write data took 2.4 ``BUFx2`` a bit more.

3 Fix
=====

Commits a8a12e6 and 316c707, specification section 3.1, design review
K1 to K5:

* the capture gate is cloned into eight ``ICGx4`` gates, each beside 16
  capture registers, on the lane's clock port net (``lane_cts.tcl`` takes
  the branch off before the tree, ``lane_cts_repair.tcl`` builds it);
* the write side is held in a 30 um strip along the west edge during
  global placement (``lane_write_region.tcl``);
* the regfile is written on the falling edge (``dsk_eb_ram``);
* the top's hold mend puts one ``HB4xp67`` on a lane pin with over 200 ps
  of setup, where it put ``BUFx2`` cells;
* the top mends hold at the estimator's RAM pins to its margin plus 10 ps.

The first placement with the strip failed legalization twice: first on the
west pins' buffers, which lay inside the strip without belonging to its
group, and then on six cells that straddled the strip's edge, which did
not lie on a site boundary. The clock tree stage then failed on the clock
heads that the capture branch puts by the pin (DPL-0036). The region now
ends on a site boundary and is removed before legalization.

4 Lane R10
==========

R10 was built from synthesis on main's working tree of 316c707 (the
region change included) at 8 flow threads, beside other runs, so its
stage times are not comparable.

The tree stage placed the capture registers 22 ps before the lane clock's
mean and the write side's tree (a root and one leaf stage) 25 ps after
it. From the lane's clock pin with a 20 ps edge and no driver, as the
top's views see it, the capture registers are clocked 51.4 ps (SS) and
34.8 ps (FF) after the pin on the placed tree. The gate alone is 50.2 ps
and 33.4 ps of that. The regfile write data has 440 ps of hold at SS.

