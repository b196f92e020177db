Zaffre-CDE slice: integration notes
===================================

``cde_slice`` is one of the 96 chromatic dispersion equalizer slices of the
DSP, 48 per polarization. It takes two 8-bit I/Q samples per ``clk`` cycle
from the distributor on its west edge and sends two 10-bit I/Q samples per
beat to the MIMO equalizer on its east edge. It is a hard block in ASAP7
with a register port and the scan pins on its south edge. This revision has
``NUM_ENGINES`` = 2, which the ``ID`` register reports. The ports and
registers are specified in the interface specification, and the outline and
floorplan in the design plan, section "Floorplan".

Pins
----

The outline and every pin position are the same in the base, final and
metal revisions. Exact coordinates are in the pin order file delivered with
each revision.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - position
   * - west
     - M4
     - ``smp_data[0]`` to ``smp_data[15]``, ``smp_valid``, ``smp_start``,
       ``smp_data[16]`` to ``smp_data[31]``, from the south
     - lane k (``smp_data[16k+15:16k]``) centred on engine band k, engine 0
       at the south, ``smp_valid`` and ``smp_start`` at the middle of the
       edge
   * - east
     - M4
     - ``out_data[0]`` to ``out_data[39]``, ``out_valid``, ``out_start``,
       ``out_side[0]`` to ``out_side[23]``, from the south
     - one group centred on the edge
   * - south
     - M5
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i = 0 to 14,
       from the west
     - west half
   * - south
     - M5
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``, from the west
     - middle of the edge
   * - south
     - M5
     - ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``reg_addr[11]``,
       ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_ack``, ``reg_rdata[0]``
       to ``reg_rdata[31]``, ``scan_in[15]``, ``scan_out[15]``, from the
       west
     - east end, with the ``reg_clk`` chain beside the register port

The slice uses M1 to M7 for signals and M8 and M9 for its power grid, so the
chip routes no signal across it.

Sample and output buses
-----------------------

The distributor's last steering level drives the sample bus without a
register, because the DSP's latency budget has no spare cycle. The slice
takes this into account with its first flops within a few micrometres of the
west pins, behind at most a buffer.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay (max, min)
     - condition at the pin
   * - ``smp_data``, ``smp_valid``, ``smp_start``
     - 433 ps, 0 ps
     - driven by a cell no weaker than ``BUFx4_ASAP7_75t_L``
   * - ``out_data``, ``out_valid``, ``out_start``, ``out_side``
     - 300 ps, 0 ps
     - load up to 4 fF

Both delays are taken from the clock edge at the slice's registers (the
mean clock arrival of ``clk``), so the chip clock tree must be balanced
against the slice's clock insertion delay, which the Liberty view carries.
Every output comes straight from a flip-flop.

The output bus carries one 192-sample block per input block, in input block
order, with ``out_start`` on its first beat. The slice emits 1.2 samples per
cycle at full input rate, measured over whole frames of 320 cycles, and the
MIMO equalizer must accept every beat, since the bus has no back-pressure.

``out_side`` is tied to zero in the base revision. In the final revision it
carries each block's timing error ``e`` (signed, 24 bits) on beat 0, the
beat with ``out_start``, and the level ``l`` on beat 1, and zero on every
other beat and between beats. ``e`` is positive for a late signal and about
``l tan 2 pi t`` for an offset of ``t`` symbols. The interface
specification, section "Sideband", gives the format with its special cases.
The pins are in place from the base revision on, so the neighbour can wire
them from the start and ignore them in the base revision.

Register port
-------------

The register port runs on ``reg_clk`` (250 MHz), asynchronous to ``clk``.
Its inputs are driven by a cell no weaker than ``BUFx4_ASAP7_75t_L`` and its
outputs see up to 4 fF.

* Input delay 1.6 ns and output delay 1.6 ns, both from the mean clock
  arrival of ``reg_clk`` at the port's registers.
* The host holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``
  until it samples ``reg_ack`` high. Outside resets, the host samples
  ``reg_ack`` on the fourth or fifth rising edge of ``reg_clk`` after the one
  that first samples ``reg_req``, and a coefficient access up to two edges
  later.
* Coefficient writes are broadcast to every engine and acknowledged only
  after they have landed in all of them.

Clocks, resets and scan
-----------------------

* ``clk`` is 1.5 GHz and ``reg_clk`` 250 MHz. In scan shift both run at
  100 MHz from the same ports, with 4.0 ns input and output delay at every
  pin (40% of the shift period).
* ``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is
  synchronized inside the slice. Either can be asserted alone. The shortest
  pulse and what each reset does are given in the interface specification,
  section "Resets".
* ``scan_en`` high selects shift and opens every clock gate. There are 16
  chains. Chains 0 to 14 are on ``clk`` and chain 15 on ``reg_clk``, so the
  tester must pulse both clocks while shifting. Each chain shifts one bit on
  each rising edge. The ``clk`` chains hold 1,092 or 1,093 flops in the base
  revision and 1,204 or 1,205 in the final and metal revisions, and the
  ``reg_clk`` chain 120 in all three. The spare flops of the final and metal
  revisions are on no chain. A step that crosses to a later clock branch can pass
  through a lockup latch (``scan_lockup_*``) that opens while the launching
  clock is low. It adds no bit, but each shift clock must stay low for at
  least 100 ps so that the latch passes its data before the next rising
  edge. The 50% duty cycle at 100 MHz gives 5 ns.

Power
-----

The slice has one supply pair, ``VDD`` and ``VSS``, at 0.63 V to 0.7 V. Its
current is estimated at about 207 mA per rail at 0.63 V, with each SRAM
modeled at 2 mW. This is an estimate until the sign-off power check of a
routed revision gives the figure.

The top of the slice grid is vertical M9 straps, 1.6 um wide at a pitch of
21.6 um per net. The chip must connect its next power layer to every one of
these straps at points no more than 20 um apart along the strap, with the
first and last no more than 10 um from the strap's ends. The slice's IR
analysis feeds its grid at exactly that spacing and no closer, starting 10 um
from the south end, so a denser chip grid only adds margin. The slice's
limit of 2.5% static drop per rail counts from these points down. The chip's own drop to them adds to it and
belongs to the chip's budget.

Hand-off
--------

Each revision, base, final and metal, is delivered as the following set,
built by the Makefile from the same checkout.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - routed database
     - the placed and routed design as DEF, for ECOs and for chip-level
       analysis
   * - GDS
     - the layout, merged with the kit's standard-cell layouts
   * - LEF
     - the abstract: outline, pins, obstructions and the M9 supply straps
   * - Liberty
     - a timing model of the ports at the slow and fast corners in
       functional mode, with the clock insertion delays. The model leaves
       out the exceptions that end at a clock or a port (the crossing bounds
       and the scan-output bound), so it can be tighter than the block
   * - netlist
     - the routed Verilog netlist with scan stitched
   * - SPEF
     - parasitics extracted from the routed database
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes. They source the
       sign-off command's port-budget procedures (``sdc.tcl``) from their installed
       place
   * - timing reports
     - setup and hold in every mode at the slow and fast corners, with port
       budgets and the skew at port registers
   * - IR reports
     - static drop per rail with the feed points above. SRAM power and the
       drop that rests on it are estimates.
   * - pin order
     - every pin with its edge, layer and coordinates

``make handoff`` writes each revision's set into ``build/cde_slice/handoff``,
``build/cde_slice_final/handoff`` and ``build/cde_slice_metal/handoff``: the
routed database, the GDS, the LEF,
the Liberty and SPEF of each corner, the netlist, the SDC of each mode, the
setup and hold reports of each mode and corner, the drop report of the
sign-off run of the same checkout and the pin order. The pin order is also
committed as doc/cde_slice_pins.csv, and the hand-off fails unless each
revision's file equals it. The final revision's sign-off compares its DEF
with the base revision's, showing that the outline, the pins and their order
are identical.

What differs between the revisions:

* the final revision drives ``out_side`` as above, and has about 8% more
  cells (85,749 synthesized against 79,247),
* its placement, clock tree and routing are its own, so its timing models,
  parasitics and reports differ,
* the outline, pins, macro placement and power grid are the base's,
* it carries 62 clusters of spare cells (1,178 cells, 140 um²) for fixes in
  the metal layers, inputs tied low and outputs open.

The metal revision is the final revision with the same cells in the same
places, fill included, and changes in the metal and via layers only. Its
``STATUS`` bit 1 is sticky until a read of ``STATUS``, and its ``ID`` reads
0x0CDE0102 against 0x0CDE0002, so software can tell it from the others.
Ten spare gates carry the change. Its timing models and reports are its own,
and its sign-off compares its DEF with the final revision's, showing the base
layers, pins, pin order and outline unchanged.

Three-engine slice
------------------

``cde_slice3`` is the slice at its planned size for a chip of 64 slices, 32
per polarization. It has three engines and 36 SRAMs, takes three 8-bit I/Q
samples per ``clk`` cycle on ``smp_data[47:0]`` (2.25 new samples a cycle at
full rate) and sends 1.8 samples a cycle. Like the slice, it comes in a
base revision, whose ``out_side`` is zero, and a final revision with the
timing-error estimator, both reading ``ID`` 0x0CDE0003 and both named
``cde_slice3``. ``ID`` gives the engine count and the metal revision only, so
software must take from the chip's configuration which revision a slice
carries before it uses ``out_side``. The interface specification, section "Three-engine slice", gives what differs at
the ports and registers, and the design plan's section of the same name the
outline and floorplan. It is a cell of its own, ``cde_slice3``, in an outline
of its own, and is not pin compatible with ``cde_slice``.

.. list-table::
   :header-rows: 1

   * - item
     - ``cde_slice``
     - ``cde_slice3``
   * - die
     - 221.94 x 149.04 um
     - 275.13 x 183.60 um
   * - core
     - 219.78 x 146.88 um
     - 272.97 x 181.44 um
   * - west pins, from the south
     - lane 0, ``smp_valid``, ``smp_start``, lane 1
     - lane 0; ``smp_data[23:16]``, ``smp_valid``, ``smp_start``,
       ``smp_data[31:24]``; lane 2
   * - lane k centred on
     - band k of 73.44 um
     - band k of 60.48 um
   * - east and south pins
     - as listed above
     - the same order and pitch, placed by the same rules on the wider and
       taller edges
   * - supply straps on M9, points a strap for the drop analysis
     - 10 a net, 7 points
     - 13 a net, 9 points
   * - pin order file
     - doc/cde_slice_pins.csv
     - doc/cde_slice3_pins.csv

The chip rules of the sections above hold unchanged: the port budgets and
drivers, the feed points at most 20 um apart and at most 10 um from each
strap end, the register port and the resets. The scan chains keep the
16 scan pins. Chains 0 to 14 hold 1,605 or 1,606 flops and chain 15 the 120
``reg_clk`` flops, with the same lockup latches and shift clock rules. The
spare flops are on no chain. ``make slice3`` builds it and ``make handoff``
writes its views into ``build/cde_slice3/handoff``, as for the slice's
revisions, with its own pin order, which must equal the committed file.

The final revision is built as ``cde_slice3_final`` (``make slice3-final``)
and written to ``build/cde_slice3_final/handoff``. It is placed and routed
anew inside the base revision's floorplan, so the outline, the pins and
their order, the macro placement and the supply wiring are those of
``cde_slice3``, and its pin order must equal doc/cde_slice3_pins.csv. Its
sign-off compares its DEF with the base revision's, and the grid comparison
shows macros and supply wiring unchanged. The chip can therefore put either
revision in the same place. Its cells, timing models, parasitics and reports
are its own.

The metal revision of the three-engine slice is built as
``cde_slice3_metal`` (``make slice3-metal``) and written to
``build/cde_slice3_metal/handoff``. It is placed and routed in
``cde_slice3``'s outline, like ``cde_slice3_final``, so outline, pins, pin
order, macros and supply wiring are the final revision's. It adds ``SIDEBAND`` (0x006), with which software stops the
estimator's words on ``out_side`` and starts them again without a reset,
and reads ``ID`` 0x0CDE0103. The interface specification, section "Sideband
enable", gives which block a write reaches. Metal revision 1 means a
different change at each size:

.. list-table::
   :header-rows: 1

   * - ``ID``
     - slice
     - change
   * - 0x0CDE0102
     - ``cde_slice_metal``
     - ``STATUS`` bit 1 sticky until a read of ``STATUS``
   * - 0x0CDE0103
     - ``cde_slice3_metal``
     - ``SIDEBAND`` enable for the estimator's words

Chains 0 to 14 hold 1,771 or 1,772 flops and chain 15 the 120 ``reg_clk``
flops. The tester's patterns for this revision must be written from its own
netlist.
