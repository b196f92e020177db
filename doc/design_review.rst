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
     - ``test=drain``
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
engine's clocks. The RTL had the fix from its first version, and a fault patch
that moves the count back to the FIFO write shows that the bench catches it.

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
     - ``test=drain`` (one group alone, with no further input),
       and the fault ``retire_at_fifo_write`` in the sign-off configuration
