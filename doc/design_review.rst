Zaffre-CDE slice: design review
===============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case
and was fixed in the plan. The last column names the bench run, flow check or
run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 30 16

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - DR-1
     - serious
     - A block needs about four frames from its frame start to the output
       FIFO, but an engine stopped its clocks after two empty frames. At the
       end of a burst the last three blocks (576 samples) were left in the
       IFFT delay lines and never sent.
     - Each engine counts its real blocks in flight and stops only at a
       count of zero with no block complete. Empty frames are tagged. The
       input buffer write, block-complete logic and gate control stay on the
       free-running clock.
     - ``test=drain``, and the fault ``stop_with_blocks_in_flight`` in
       the sign-off configurations
   * - DR-2
     - serious
     - After reset the engines are stopped. A coefficient write then waits
       for a free cycle of a RAM whose clock never runs, so ``reg_ack``
       never returns.
     - The coefficient RAM and its slot logic sit on a branch that is also
       enabled while an access is pending. A write lands within 8 cycles in
       a running frame and 2 when idle, and is acknowledged after it has
       landed in every engine.
     - ``test=coef``, ``test=coef_change``
   * - DR-3
     - serious
     - A core reset with an engine stopped gives that engine's flops no
       clock edge. Its stale frame counters and FIFO flags survive, and old
       samples are sent after the reset.
     - Every clock gate is forced on while the synchronized reset is
       asserted, the reset is held at least four cycles, and the shortest
       reset pulse is specified.
     - ``test=stale``
   * - DR-4
     - serious
     - With ``smp_valid`` low for one beat, a block completes one cycle
       after a frame boundary and waits a frame. With two slots the next
       block has nowhere to go, and every later block is lost until a long
       pause.
     - The input buffer has three block slots (240 of 256 words). The one
       frame of extra latency is specified.
     - ``test=gaps``, ``test=framing``
   * - DR-5
     - serious
     - The 59% utilization did not subtract the macro halos. The base would
       start at about 73% of the placeable area and the drop would not fit.
     - Utilization is cell area over the core less macros, halos and hard
       blockages. The core grows to about 228 x 152 um and is set again
       from the first netlist.
     - ``make place`` (utilization script checks/floorplan_check)
   * - DR-6
     - serious
     - Sign-off would count each busy SRAM at about 10 mW rather than 2 mW,
       because the kit's Liberty carries about 4 mW on each clock pin and
       ``macro_mw`` is added on top.
     - Own timing views of the five SRAM masters with the clock-pin internal
       power removed, and ``macro_mw`` of 2.0 each. SRAM power and IR
       figures are marked as estimates.
     - sign-off power and ir checks
   * - DR-7
     - serious
     - With straps on M5, M6, M8 and M9 only, the horizontal M6 and M8 never
       cross, so the feed does not reach the cells. At about 4 W/mm² a stock
       grid also misses 2.5%.
     - M7 straps with their tracks taken out of the signal budget, strap
       widths and pitches derived from the current, chip feed points modeled
       20 um apart and stated as a chip requirement.
     - IR analysis on the placed database (make ir), then sign-off power
       and ir checks
   * - DR-8
     - moderate
     - A core reset during a read cleared the read data before the
       acknowledge crossed, so ``reg_ack`` returned zero. A cleared
       coefficient half committed a wrong word.
     - Only the handshake flops are reset. The coefficient word is staged on
       the ``reg_clk`` side, and writes are acknowledged after they land.
     - ``test=core_reset``, ``test=reg_reset``, ``test=registers``
   * - DR-9
     - moderate
     - With the IFFT's macros clocked during its 64-cycle hold, every SRAM
       delay stage loses one word and uses another twice, and the FIFO write
       strobe repeats.
     - Every IFFT SRAM enable is qualified by the advance enable, and FIFO
       writes count only on advance cycles.
     - ``test=workload`` (model comparison of every block)
   * - DR-10
     - moderate
     - The cell budget left out hold buffers on about 2,100 SRAM inputs (2 to
       5 each) and compared a synthesized count with a placed one.
     - SRAM clocks are tapped about 50 ps ahead of their flops. Cells are
       counted with the settings that close timing, placed against placed,
       and the engine is hardened above about 100,000 synthesized cells.
       Throughput goals scale with the engine count.
     - ``runs/`` records of first synthesis and placement
   * - DR-11
     - moderate
     - No bin pair is exactly one symbol rate (213.33 bins) apart. The
       timing-error sum carries a fixed 60 degree phase, and a loop would
       lock about 0.16 symbol off.
     - One constant complex product per engine rotates the block sum, in
       the estimator's format and in the model.
     - ``test=workload`` of the final revision, against the model at zero
       timing error
   * - DR-12
     - minor
     - ``out_side`` tied off in the base keeps no sideband wiring, because
       synthesis removes it.
     - Room is kept beside each multiply and the ``out_side`` pins are
       placed at fixed positions from the base revision on.
     - DEF comparison of base and final pins (final revision)

In-flight count
---------------

A second reading of the plan found one more case in the rule for stopping an
engine's clocks. The RTL had the fix from its first version. With three
engines a fault patch that moves the count back to the FIFO write failed the
bench. With two engines the same patch passes all twelve runs (whole sign-off
run signoff-3, on the RTL and bench of commit 5be98e1). The engine then keeps its clock to the end
of the frame in which its last FIFO word is written, and engine 1's 96 beats
are read before that frame ends, so the early count loses nothing. The fix
stays in the RTL, and the sign-off configuration now carries a fault that the
two-engine bench can see: ``stop_with_blocks_in_flight`` lets an engine stop
once no block is complete, whatever blocks are still in flight (the DR-1
case). It fails all twelve runs, ``test=drain`` among them.

.. list-table::
   :header-rows: 1
   :widths: 38 10 30 16

   * - failing case
     - severity
     - fix in the plan
     - covered by
   * - An engine's clocks may stop before its last block has been read from
       the output FIFO. One block is sent on each lane and ``smp_valid`` is
       then held low. The in-flight count reached zero when the last sample
       entered the FIFO, so the engines stopped with 288 beats unread.
     - serious
     - The count falls only when the output unit has read the block's last
       FIFO word and that word has left the read register.
     - ``test=drain`` (one group alone, with no further input). With two
       engines the early count is harmless, as above.

Two-engine floorplan
--------------------

The change to two engines moved macros and pins, so the floorplan part of the
plan was reviewed again by a reviewer who had no part in it and read only the
requirements and the plan. Band height, channel widths and their M4 escape,
the west pin pitch, the macro areas, the sizing figures and the timing
budgets were recomputed and held. The faults it showed are below.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 30 16

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - DR-13
     - moderate
     - No room was kept beside each multiply. The 14.4 um between the halos
       west of the coefficient RAM (606 um² at the reviewed outline) already holds the registers of
       two macros' pins and the multiply at 58%, so the estimator's 506 um²
       per engine would fill it to 142%.
     - The estimator reads the IFFT input, so it sits by the reorder
       column, and the final revision is placed anew in the whole outline
       rather than into a reserved gap. The binding figure is the outline's
       utilization with the estimator (about 64%), measured on the final
       revision's placement. No blockage is kept in the base.
     - the final revision's utilization from the floorplan check, and its
       timing at sign-off
   * - DR-14
     - moderate
     - The clock tree as built quoted the three-engine tree (23,707 sinks,
       63 SRAM clock pins), so its insertion, lead and port-register
       figures were not measured on the two-engine layout.
     - The section gives the two-engine tree as built (16,431 sinks, 42
       SRAM clock pins) with its commit.
     - run two_engines
   * - DR-15
     - moderate
     - The placeable area could not be recomputed from the plan. The
       definition subtracted only hard blockages, while the channel mouths
       are soft, and halos rounded to whole rows were not stated, which put
       the base between 55% and 57%.
     - The definition names what the utilization script subtracts: the
       rows cut around each macro and its 2 um halo (to whole rows), and
       the channel-mouth blockages, which the placer keeps free. The core is
       resized to measure 59% by that script.
     - ``make check-floorplan`` (utilization line), run two_engines
   * - DR-16
     - moderate
     - "20 um apart and never closer" allowed a chip grid 30 um apart, and
       left the strap ends free. An end fed from one side over 30 um drops
       15.4 mV on M9 alone, against the 15.75 mV limit.
     - The chip must feed every M9 strap at most 20 um apart and at most
       10 um from each end, as the analysis does. The integration notes
       state it.
     - the ir check of sign-off with the feed points of
       ``signoff/feed_points.toml``
   * - DR-17
     - minor
     - Macro x origins fell off the site grid (10 um from the core edge),
       and the band plan's rounded gaps added up to more than the core.
     - Each macro's x origin after a space is snapped to the site grid.
       Macros that abut stay flush, because a gap of a few nanometres
       between them broke the metal spacing rule in a trial route (14
       markers). The band plan gives the fill shares, and the floorplan
       stage prints their widths.
     - ``make check-floorplan`` (macros line), router marker count of the
       flow gate
   * - DR-18
     - minor
     - The strap shares of the signal tracks were understated (12%, 13% and
       6% for M7, M6 and M5), because the spacing of a wide strap was not
       counted, and the clock trunk was drawn through the middle of the core,
       where engine 0's coefficient RAM stands.
     - The shares are 13%, 17% and 9%, and 62% of M5 over the SRAMs. The
       clock section describes the tree that the tree builder grows, with no
       buffer over a macro.
     - the router's congestion report, ``make check-clocks``

Scan chains by clock branch
---------------------------

Release 1.1 stitches the scan chains again at the tree stage, in clock order
with lockup latches, so the plan's section "Scan chain order" was reviewed by
a reviewer who had no part in it and read only the requirements and the plan.
Scan steps and latch steps in both modes at SS and FF, the chain heads and
tails, chain balance, the ``reg_clk`` chain, the clock gates in shift and the
final revision were worked through. The lockup latches, the balance and the
gates held. The faults it showed are below.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 30 16

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - DR-19
     - minor
     - The step margin left out the 5% early derate on the launching flop and
       its wire. With it a step within one leaf keeps about 17.7 ps, not
       19.4 ps, and a step between branches that part at the root keeps 1 to
       5 ps at equal arrivals, under the repair margin. The text also put the
       latch's data move after the capture edge instead of the launch edge.
     - The formula takes 0.95 of the clock-to-QN and wire delay, and the
       figures and the latch sentence are corrected.
     - tree-stage hold endpoints in the run record "Scan chains by clock
       branch"
   * - DR-20
     - minor
     - The plan did not say which clock chain 15's scan ports are timed from.
       Timed from the ``clk`` mean (168 ps at FF) they would be 129 ps off
       ``reg_clk``'s own insertion, and left asynchronous they would be
       unconstrained.
     - The shift constraints time chain 15's ports from the mean ``reg_clk``
       arrival and the others from the mean ``clk`` arrival, which the plan
       now states.
     - the constrained and slack checks of sign-off in shift mode
   * - DR-21
     - minor
     - The nearest-first walk can put a synchronizer's first stage inside a
       chain, where its output feeds the next flop's scan data pin or a
       lockup latch.
     - No change. In functional mode that pin is not selected, so the first
       stage still drives only its second stage. The rule that no chain ends
       on a first stage stays, and the plan says why a first stage inside a
       chain is harmless.
     - the crossings check of sign-off, which runs with the modes' case
       analysis
   * - DR-22
     - minor
     - Every clock gate is open in shift, the SRAM port gates too, so each
       SRAM is written with whatever its control flops hold. The interface
       did not say that the coefficients are lost after scan.
     - The interface specification, section "Scan shift", says that SRAM
       contents are lost and that the slice must be reset and its
       coefficients loaded again after scan.
     - none; the behaviour is unchanged from release 1.0 and only stated


Spare cells and the metal revision
----------------------------------

The plan's sections "Spare cells" and "Metal revision" and the interface
specification's changes to ``STATUS`` and ``ID`` were reviewed by a reviewer
who had no part in them and read only the requirements, the plan and the
interface specification. The review ran while the first drafts of the RTL
patch and the spare script were written, and its findings were applied
before either was committed.
Reach, area and utilization, hold and setup on the new nets, the clear
against the register crossing, scan, both resets and the ten-gate mapping
were worked through. The mapping computes the new next states exactly, with
the core reset asserted too, and the area, utilization and hold figures held.
The faults it showed are below.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 30 16

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - DR-23
     - moderate
     - A block that completes just after a frame boundary waits a whole
       frame, and the blocks behind it too. Polls about 30 ``clk`` cycles
       apart then all read ``STATUS`` bit 1 as 1, against the sentence that
       the next poll reads 0. The base's "a poll seldom sees it" is wrong in
       the same case.
     - The interface specification says that a read returns 1 exactly when
       some block waited in a cycle since the previous read, the same block
       still waiting included, and gives the base's bit its real length.
     - the metal revision's bench (``eco/status_bench.patch``)
   * - DR-24
     - moderate
     - A used spare flop on a free-running leaf joined to the nearest chain
       step between two gated engine flops misses hold at FF by about 44 ps,
       and two spare buffers give about 22 ps. The procedure also left the
       scan enable tied, and a used spare still named ``spare_*`` would stay
       out of the scan checks.
     - A used spare joins a chain between two flops of the leaf whose clock
       it takes, and its scan enable moves to ``scan_en``. The checks leave
       out a scan flop by its tied clock, not by its name.
     - ``checks/scan_chains.tcl`` and the scan shift simulation, which count
       spares by their clock
   * - DR-25
     - moderate
     - The plan counted 0.6 fF of pin load on a leaf that a spare flop joins.
       A 25 um stub is about 5.5 fF, a few picoseconds on every sink of the
       leaf, comparable with the thinnest hold margins.
     - The stub is counted, the leaf must lie within a few micrometres, and
       hold is timed again on every path and chain step that the leaf
       captures.
     - none in this revision, which uses no spare flop
   * - DR-26
     - minor
     - Grid points that fall on macros, moved to the nearest free site, left
       flops in the input-buffer and output-FIFO gaps 25.4 to 28.7 um from
       any cluster.
     - Clusters go to the centre of the flops of each 25 um square, are
       three rows tall to fit the register channels, and flops still beyond
       the reach get clusters of their own. The script fails where forty
       added clusters are not enough.
     - run spare-1: the farthest flop is 24.9 um from a cluster
   * - DR-27
     - minor
     - The change is six spare levels deep on the ``status[1]`` path, twice
       the three stages of the reach rule, and it adds a gate and its wire to
       the old ``D`` paths and a pin to tapped nets.
     - The budget is judged by the slack of every changed path, which the
       ECO stage reports net by net.
     - the ECO stage's report and the metal revision's sign-off timing
   * - DR-28
     - minor
     - ``id_next`` ignores the core reset. If the read data register were
       reset-qualified, a read of ``ID`` in the first reset cycle would differ
       from the RTL.
     - No change. The read data register has no reset in the RTL, so the ECO
       matches it, and the access is performed again after the reset. The
       plan says so.
     - the equivalence checks of the metal revision
   * - DR-29
     - minor
     - The new row for a ``STATUS`` read across a core reset said it returns
       0, while the core reset rows let an acknowledge already crossing bring
       the value from before the reset.
     - The row now refers to that case.
     - the bench's core reset run
   * - DR-30
     - minor
     - The mapping needed the true polarity of six registers, which their
       buffer trees need not have, and a cluster has two inverters.
     - The gates read the registers' inverses, which every flop drives. A
       spare inverter stands in if a polarity is ever missing.
     - the ECO stage's log
   * - DR-31
     - minor
     - One ``TIELOx1`` holds 40 spare inputs behind a dont-touch net, which
       a fanout limit would fail.
     - No change. Neither the Liberty files nor the constraints set a fanout
       limit, and the plan says so.
     - the electrical items of the sign-off timing check
   * - DR-32
     - minor
     - The plan said the base's stage scripts run unchanged for the final
       revision, but the spare step runs inside the placement stage for the
       final revision only.
     - The plan names the step and says that the base's database stays as in
       release 1.1.
     - the base revision's figures in the release run
   * - DR-33
     - minor
     - The slew at 30 um is about 64 ps, not 80 ps, and three stages with
       their wire take 132 ps, not 120 ps.
     - Figures corrected.
     - none; arithmetic only


Three-engine slice
------------------

The derivative ``cde_slice3`` was reviewed in two steps. A first review of
its approach, by a reviewer with only the requirements, the plan and the
locked limits, found S3-1 to S3-4, and the approach was fixed before the
plan's section "Three-engine slice" was written. A second reviewer, who had
no part in the section and read only the requirements, the plan and the
interface specification, then worked concrete cases through the section and
the interface specification's section of the same name before the floorplan
script was committed. The trial floorplans that sized the outline had run
before that review. Pin pitches and spans on each edge, the fill shares and
channels of the band plan, the outline and aspect ratio, the spare counts,
the current estimate, the chain lengths and shift time, the trunk growth,
the rates and the ``ID`` value were recomputed and found sound. The faults
it showed are S3-5 to S3-13.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 30 16

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - S3-1
     - serious
     - At three lanes ``smp_valid`` and ``smp_start`` land on the tracks of
       ``smp_data[23]`` and ``smp_data[24]``. Lane 1 is centred on the
       middle of the west edge, and the released floorplan script put valid
       and start at the middle of the edge, one pitch apart, exactly where
       lane 1's eighth and ninth pins sit, for any core height. The pin
       placer then moved them one 0.048 um track away, so their shapes
       overlapped their neighbours'.
     - Valid and start go in the middle of lane 1's group, 18 pins at 1.44
       um, when the number of lanes is odd. The floorplan check fails when
       two pins on one edge lie closer than the smallest planned pitch.
     - the floorplan check on the derivative's placed DEF; seen to fail on
       a floorplan made with the released script (run slice3-0)
   * - S3-2
     - moderate
     - The cells ceiling was first written as twice a planned 125,000
       placed instances, which is neither the requirements' estimate nor the
       measured 130,064.
     - Twice the requirements' estimate of about 82,000 placed instances,
       164,000, as for the slice.
     - ``signoff validate`` on the limits, and the design and size checks
       of the derivative's sign-off
   * - S3-3
     - moderate
     - The clock-stop rule counted a block out at its output FIFO write. At
       three engines the output unit reads engine 2's words up to 288 beats
       after that engine's last FIFO write, after the engine could have
       stopped. The released RTL counts out at the read, but the fault that
       would catch a regression had been dropped at two engines, where it
       cannot fail.
     - The rule counts out at the read. The fault that moves the count to
       the FIFO write returns in the derivative's configuration.
     - the derivative's faults check: the fault fails the workload run
       (block 59, beat 58 wrong)
   * - S3-4
     - moderate
     - Editing shared stage scripts for three engines would rebuild the base
       and final revisions from changed scripts, and nothing compared cell
       placement or routing with release 1.2, while the final revision's
       base layers are on mask under the metal revision.
     - The derivative gets its own settings. The base, final and metal
       routed DEFs rebuilt after the change are shown equal to release
       1.2's, and ``make signoff`` compares each rebuild with a committed
       digest.
     - ``checks/layout_digest.py`` in ``make signoff``; seen to fail on a
       cell moved by one site
   * - S3-5
     - serious
     - One whole sign-off is not shown to fit the machine. The derivative
       has 117,263 synthesized and about 132,000 placed cells, above the
       110,000 of the requirements and the 113,000 that the machine's guide
       fits with 4 jobs; scaled from 36 GB at 90,000 cells it needs about
       47 GB. signoff-2 finished at this size, but its memory was not
       recorded.
     - The plan states the conflict and the one measured case. The whole
       sign-off runs alone on the machine with the free memory logged, and
       the record gives the lowest figure. If it cannot finish, the run is
       recorded and hardening ``cde_engine`` becomes a job of its own.
     - the derivative's whole sign-off, signoff-12: 66 minutes at 4 jobs,
       at most 23.9 GB in use
   * - S3-6
     - moderate
     - The feed points start 10 um above the south edge, 20 um apart, so the
       last of 9 lies 11.44 um below the north end of a 181.44 um strap
       (16.88 um in the two-engine slice), against the integration notes'
       10 um. The M9 drop at that end is 1.31 times the plan's figure.
     - The plan states the end stretch and its M9 share. The model stays on
       the safe side of a chip grid that meets the integration notes, so the
       points are kept as derived for the slice.
     - the ir check of the derivative's sign-off
   * - S3-7
     - moderate
     - The 4.2 mV layer total is the figure at 0.7 V; at the stated 6.35
       uA/um² it is 4.6 mV, and 5.1 mV with the end stretch of S3-6.
     - Figures restated at 0.63 V.
     - none; arithmetic only
   * - S3-8
     - moderate
     - ``smp_valid`` drives first flops in all three lanes, about 60 um each
       way along the edge, 21 to 27 fF of wire. With an ``x1`` driver that
       takes most of the 213 ps budget, and repair could split the net.
     - The plan gives the load and leaves the input buffer to repair, which
       times the path at SS with the 433 ps input delay. The sign-off timing
       check judges the routed path.
     - the sign-off slack check of the derivative; in the flow's routed
       timing ``smp_valid`` reaches its four flops with +19.8 ps or more at
       SS (run slice3-1)
   * - S3-9
     - moderate
     - The section said the settings differ only in the outline and the
       scripts run as they are, which read as no spare cells, 58.3% instead
       of 59.0% and no clusters.
     - The derivative's make call turns on the spare step, as the final
       revision's does, and the plan says so.
     - the spare lines of the derivative's placement log
   * - S3-10
     - moderate
     - The latency bound of 6 frames plus a step for a block that completed
       "just after a frame boundary" cannot be judged at the ports, since the
       frame phase is internal, so the bench's 1,871 cycles could be read
       against 1,920 or 2,240.
     - One bound that includes the step, 2240 cycles in any traffic, and
       1920 at full rate, for each block of a group.
     - the bench's latency check (7 frames in every run, 6 in the workload
       run)
   * - S3-11
     - minor
     - ``BLOCK_COUNT`` in "groups of three blocks" reads as either 10 or 30
       after ten groups.
     - One count for each accepted group of three blocks.
     - the bench's register checks of ``BLOCK_COUNT``
   * - S3-12
     - minor
     - 18,672 um² of expected cells and 228 um² of spares make 18,900 um²,
       not the 18,886 um² used, and the 2,188 um² gap between rows less
       halos and the placeable area has no stated source.
     - The table gives the placed figure and the expected one apart, and
       the mouth blockages (66, 2,393 um²).
     - the floorplan check's utilization line
   * - S3-13
     - minor
     - No south pin pitch is planned, so the floorplan check's smallest
       planned pitch is undefined there.
     - 1.152 um, with the group spans.
     - the floorplan check's pin spacing

Final drop at three engines
---------------------------

The plan's section "Final drop at three engines" was reviewed before the
final revision's layout by one reviewer who had no part in it and read the
requirements, that section and the released project files. Utilization
(about 64.1% with spares, against the settings' 65.0%), cell counts (about
127,000 synthesized and 139,000 placed, under 164,000), the setup estimate
(+7.8 ps), the drop (about 1.65%), the sign-off memory (about 30 GB, so the
two three-engine sign-offs run one after the other) and the depth of the
estimator's value queue at three engines were recomputed and found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 30 16

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - F3-1
     - moderate
     - Both three-engine layouts read ``ID`` 0x0CDE0003 and keep the cell
       name ``cde_slice3``, while the integration notes said that a slice
       reading 0x0CDE0003 has ``out_side`` at zero. Software on a chip built
       with the final revision would ignore live estimates.
     - ``ID`` gives the engine count and the metal revision, not whether
       the estimator is present, at either size, as both of the slice's
       revisions read 0x0CDE0002. The interface specification and the
       integration notes say so. No RTL change, so the final revision stays
       the released drop.
     - the interface specification's and the integration notes' sections
       "Three-engine slice", read against this finding; the bench reads
       ``ID`` 0x0CDE0003 from the final revision during traffic and across a
       core reset
   * - F3-2
     - minor
     - The faults named in the first draft did not all exist at three
       engines and reused the derivative's fault files, which patch the
       base revision's copy, so the final revision's bench would pass them
       and the faults check would fail. The FIFO-write fault is caught by
       the workload run, not the drain run.
     - Three faults, each a patch on the final revision's own copy: the
       idle term of the in-flight count, the in-flight count moved to the
       FIFO write, and the output unit taking engine 1's estimator words at
       the turn to engine 2, the one path that is new at three engines.
     - the final revision's faults check: each fault fails all twelve bench
       runs (run slice3-final-faults)
   * - F3-3
     - minor
     - The RTL patches apply in one order only. The derivative's patch
       renames ``rtl/cde_slice.sv``, and three of the estimator patch's
       hunks then find no file.
     - The order is stated: estimator, derivative, locked bench patch,
       derivative bench patch. No patch of the final revision's own is
       needed.
     - the final revision's source step, run by ``make signoff`` and CI

Metal revision at three engines
-------------------------------

The plan's section "Metal revision at three engines" was reviewed before
the ECO script was written by one reviewer who had no part in it and read
the requirements, that section and the released project files, by reading
and calculation only. The sideband enable with traffic, a write meeting a
block's load, each reset alone with the first access after it, the
four-state run, the crossing of the die, scan steps within one leaf,
equivalence and ``ID`` 0x0CDE0103 were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 30 16

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - M3-1
     - serious
     - Six sign-offs in sequence take about 412 minutes at release 1.4's
       pace, past the six hours that a release run may take. Two
       three-engine sign-offs (about 29 GB each) cannot overlap, and no
       record gave a two-engine sign-off's peak memory, so a schedule of
       side-by-side runs had no figure to rest on.
     - A two-engine sign-off's peak is measured at 6 and at 4 jobs first
       (19.6 and 18.4 GB). It cannot share the machine with a three-engine
       one, so ``make signoff`` runs the two-engine sign-offs beside the
       three-engine layouts and beside each other, then the three-engine
       ones in turn: about 340 minutes.
     - the measurements mem-slice-6 and mem-slice-4; the release run's
       record of its schedule, time and peak memory (not yet run)
   * - M3-2
     - moderate
     - No register decodes 0x006, so the register port's side was
       estimated at about 25 gates in 8 levels, more ``NAND2`` than one
       cluster holds, with hops of 25 to 50 um: 470 to 600 ps against about
       620.
     - Reuse the netlist's address, decode and ``EXECUTE`` terms, register
       the select in a third spare flop loaded in ``DECODE``, count the
       gates by type against the clusters in reach before the script, and
       judge a gate past 25 um by its path's slack.
     - the plan's gate count (20 cells in four levels at the register
       port); the ECO stage's slack through every new net (run
       slice3-metal-2)
   * - M3-3
     - moderate
     - A fault that gates the value queue's take with ``enable`` passes a
       bench whose off window holds a multiple of six loads: each queue has
       two slots, so an engine that skips an even number of takes reads its
       own value again.
     - The bench turns the sideband off for one block and for one frame,
       so some engine skips an odd number of takes.
     - the fault tests/faults/slice3_metal_take_gated.patch in the metal
       revision's faults check
   * - M3-4
     - minor
     - The per-beat fault's window was given as the cycle between two
       beats. It runs from the block's load to its beat 1, about 7 cycles
       at full rate and up to about 19 with buffered words.
     - The bench times a write from the preceding ``out_start`` to land in
       that window.
     - the fault tests/faults/slice3_metal_enable_per_beat.patch
   * - M3-5
     - minor
     - Side-by-side sign-offs with ``--record`` would write
       ``runs/signoff.csv`` at the same time.
     - No run of ``make signoff`` writes the file. The command refuses
       ``--record`` with ``--release``, so each design's figures are
       recorded in a run of their own, and the release run's record check
       holds every design to the committed file.
     - the record check of every sign-off in the release run
   * - M3-6
     - minor
     - Both three-engine revisions catch exactly the bar of 26 of 30 drawn
       mutants, and the new logic joins the draw, so one new survivor fails
       ``--release``.
     - The mutant check runs on the metal copy before the layout work,
       with bench checks of the reset value, bit 0, bits 31:1 and an off
       and on window with traffic.
     - the metal revision's mutant check on its copy, run beside the first
       ECO runs and before its sign-off (run slice3-metal-mutants)
   * - M3-7
     - minor
     - A spare flop's clock stub on a leaf that carries port registers
       delays that port group, which sits 12.1 ps from the mean arrival
       against the 33.3 ps rule, and only hold was to be timed again.
     - Use a leaf that drives no port register. The ECO script refuses a
       leaf that clocks one.
     - the sign-off's clock and port register checks on the metal revision
       (signoff-30: port registers 12.0 ps from the mean at SS, 0 of 119
       over)
