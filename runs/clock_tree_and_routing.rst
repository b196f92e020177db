Clock tree and routing
======================

Runs route-1 to route-8 took the placed slice of commit 9aeb350 through the
tree, global and detailed routing and fill. The final state is commit
d648db8, which runs from the placed database to GDS in about 4.5 minutes on 8
threads. Runs 1 and the two tree trials were on the netlist before the
radix-5 change.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS / TNS at SS (ps)
     - hold SS / FF (ps)
     - overflow
     - router markers
     - cause and fix
   * - tree trial
     - tree, no repair
     - -55.5 / -1,720
     - -53.7 / -42.7
     -
     -
     - insertion 280 to 347 ps, skew 66 ps; a 60 ps slew limit made skew
       worse (81 ps), so 45 ps was kept
   * - route-2
     - tree and repair
     - +0.3 / 0
     - 18.1 / 6.3
     -
     -
     - 39 SRAM clock gates moved one level up for a 50 ps lead
   * - route-3
     - global route
     - +2.9 / 0
     - 19.1 / 7.6
     - 0
     -
     - first pass 1,011 tracks over on 814 edges, cleared by the router
   * - route-4
     - detailed route
     - not extracted
     -
     -
     - 2,716
     - vias dropped from M5 onto the pins of the three unmirrored
       ``fakeregfile_128x64``, whose M4 supply stripes start 24 nm past the
       pins; M5 blockages over each SRAM pin column during routing
   * - route-5
     - detailed route
     - -2.8 / -8.3
     - 20.5 / 3.0
     -
     - 0
     - input port paths: the port reference register was chosen before any
       wire estimate and came out 35 ps late; every stage now estimates
       before reading the constraints
   * - route-6
     - detailed route
     - -1.4 / -1.4
     - 21.5 / 3.7
     -
     - 0
     - hold padding on ``smp_*`` at FF cost setup at SS; 10 ps setup margin
       kept through hold repair
   * - route-7
     - detailed route
     - +3.0 / 0
     - 22.6 / 8.3
     -
     - 0
     - repair on extracted wires after routing
   * - route-8
     - fill, final
     - +3.5 / 0
     - 21.8 / 8.6
     - 0
     - 0
     - shift mode added to every repair, after the sign-off slack check
       found shift hold at ``scan_in`` at -24.8 ps on route-6

Run route-9 rebuilt the layout from commit 5518fd1, which only rewrote two
slot selects in the input unit and the block control as muxes, to remove
two array reads that synthesis warned could pass the end of their arrays.
The tree came out differently and put the sample-bus registers up to 38 ps
from the mean arrival at SS, beyond the 30 ps rule, and hold at FF from
``smp_*`` failed by 13.6 ps:

.. code-block:: text

   final: slow port registers of clk (95) within -38.4 ps of the mean 322.9 ps
   final hold WNS func FF (ps): -13.6 (NOT LISTED)

The rewrite was backed out (commit 3c14925), and the rebuild gave the route-8
figures again to the last digit. The tree stage does not steer the port
registers to the mean, so the layout depends on a tree that happens to land
them there. That is open: the tree stage must balance the port registers
itself before the RTL is frozen.

About 7,000 hold buffers were added, almost all on scan paths between
neighbouring flops under different leaves of the tree. The final layout has
130,064 placed cells and 30,497 um2 of design area. The clock tree figures
are in the plan's clock tree section.

Not run on these layouts: the static drop with the tree built (the flow's own
analysis still reads the placed database), and the equivalence of the final
netlist outside the sign-off command.
