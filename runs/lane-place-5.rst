lane-place-5
============

The lane as the top now uses it: core two rows above the south edge, pins off
the strap tracks, synthesis buffers counted at two fifths, and a driving cell
on the clock. Every placed check passed::

   [INFO PSM-0040] All shapes on net VDDL are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   PASS utilization: 54.0% (target 54%, 52 to 60 accepted)
   PASS scan chains: 2 chains (0: 1715, 1: 1715), target 2

The floorplan check now accepts 52% to 56% on the placed lane, in place of
52% to 60%, since the sizing lands on the target.

=========================  ===================
item                       lane-place-5
=========================  ===================
die, um                    133.056 x 119.340
core, um                   133.056 x 118.800
placed cells               29,345
utilization                54.0%
SLVT share                 23.1%
WNS / TNS, flow, SS        +31.1 ps / 0
WNS / TNS, func, SS        +31.1 ps / 0
WNS / TNS, shift, SS       +8,964 ps / 0
worst hold, FF             -10.0 ps
=========================  ===================

The worst setup paths all start at ``rst_n``. It is a synchronous reset with
a 570 ps input budget, and the placer buffers it to about 3,000 flops in five
levels (about 390 ps). The worst hold paths end on the line buffer's SRAM
inputs, which need hold buffers after the clock tree, as the kit's SRAMs do.

With ``scan_en`` given nine clk periods for setup in the flow's constraints,
its tree is no longer sized for 1 GHz. Before, the timing-driven placer read
-570 ps on it in its first pass.

The early sign-off check on this database ends with SIGNOFF PARTIAL, with
lock, placement (taps), exceptions, constrained and sdc all passing.

The lane's timing views were written from this database with ideal clocks, in
one session for each corner (slow, fast and typical). The view's clock pin
therefore carries no insertion delay, and the figure that the top's tree is
balanced to is an estimate until the lane's own tree is built.
