Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each worked concrete cases
through the plan and recomputed its budgets, and reported only faults that
could be shown with a failing case. A second reading of the plan later added
the cases R-1 to R-3, and reviews of main's RTL for release 3.0 added R-4 to
R-6. The table keeps each case, its fix in the design and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 32-color tiles at full rate, then a 32-cycle ROP stall: the list load
       for a tile waits until the next tile's first color word is due, the read
       wins the single-port color-list SRAM, and colors 8 to 10 overwrite
       slots 0 to 2 of the assembly register before the word is written.
     - serious
     - A finished color word is written in the cycle after it completes,
       ahead of any list-load read. Four writes and four reads fit in the
       32-cycle window.
     - Bench run ``+test=random`` with case ``phases`` (color counts 25 to 32
       against the list-load start) and ``+test=backpressure`` with 32-cycle
       stalls; assertion in the color assembly that no slot is written while
       its word is pending.
   * - DR-2
     - Full rate, ``rop0_ready`` low for 3 cycles: a slice acting on a
       registered ready two cycles late loses beats C and D, and holding ready
       low until an entry is surely free halves the rate.
     - serious
     - ``out_ready`` drives the slice's two-entry output skid buffer directly.
       The top has a two-entry register slice on each stream, and ``in_ready``
       is a per-tile credit.
     - ``+test=backpressure``: 2-, 3- and 10-cycle drops of each
       ``ropN_ready``, every sample against the model, each drop costing no
       more than its own length.
   * - DR-3
     - 2 Kbit tiles at full rate, each with its own settings: a descriptor
       beat makes each tile 9 beats (36 cycles a slice), and a shared register
       in the slices applies a configuration to tiles already in flight.
     - serious
     - ``in_config`` sideband, valid with beat 0, from a 16-entry descriptor
       array beside the tile buffer.
     - ``+test=config``: settings changed before each of 16 consecutive
       2 Kbit tiles, every tile against the model.
   * - DR-4
     - March C- on a 128x64 register file: all ones fold to
       0xFFFFFFFF XOR 0xFFFFFFFF = 0, so every read feeds the MISR zero and a
       dead macro gives the good signature.
     - serious
     - Group k of the read data is multiplied by x^k modulo the polynomial
       before the groups are combined.
     - Model test of the fold on solid backgrounds; ``+test=mbist_fault``
       with three macros' read data stuck at zero gives their failing pass
       flags and the model's signatures.
   * - DR-5
     - MBIST ended with a failing macro, then ``rst_n`` falls: the flags clear
       within a few ``clk`` cycles while the ``tck``-side done lags by 20 to
       40 ns, so a Capture-DR in that window reads done with no failure.
     - serious
     - Results are copied into ``tck``-domain registers with a done bit,
       reset by ``trst_n``; the TAP reads only the copy.
     - ``+test=mbist_fault``: ``rst_n`` asserted at 24 phases across a
       results scan after a failing run; "done, pass" is never read.
   * - DR-6
     - A scanned register on ``scan_en`` at the slice port loads a chain bit
       in shift cycle 1, and the whole slice captures functional data.
     - serious
     - ``clk``, ``scan_en`` and ``test_mode`` reach their loads through buffer
       trees only, at every level.
     - Scan shift simulation through every chain on the slice and top
       netlists.
   * - DR-7
     - A header says 3 beats and L2 sends 4: beat 3 is parsed as a header and
       framing stays shifted until reset.
     - serious
     - ``l2_last`` on the L2 stream, checked against the header. A mismatch
       drops the packet up to ``l2_last`` and counts one error.
     - ``+test=errors``: a 4-beat packet whose header says 3, then a
       configuration packet and tiles; error count read through the TAP.
   * - DR-8
     - The plan took the MISR polynomial's terms from the degree-48 row of the
       reference table. Both polynomials are primitive, so a primitivity test
       alone hides the mistake.
     - serious
     - x^32 + x^22 + x^2 + x + 1, cited by table and section.
     - Model test comparing the tap constant with that row, and a primitivity
       proof.
   * - DR-9
     - 86 x 129 um at 53% leaves too little area for the slice's cells once
       its flops are scan flops.
     - serious
     - The outline is sized from the scan netlist's area plus the expected
       growth, recomputed from the first synthesis.
     - First synthesis with scan swap; utilization check on the placed slice.
   * - DR-10
     - The IR plan assumed a 50 um bump array for each rail, twice the bumps
       that the die has.
     - serious
     - One interleaved array, each bump a 16 um pad at its real site; the
       limit split as 2.0% top and 0.4% slice; tile-buffer macros spread out.
     - Top-level IR sign-off with the real bump sites.
   * - DR-11
     - ``rst_n`` falls 200 ps after an edge and a synchronously reset
       ``l2_ready`` completes one more transfer.
     - minor
     - Replaced by the fix of R-1: the core reset asserts on a ``clk`` edge
       and ``l2_ready`` is cleared by it, so no transfer is accepted once the
       logic behind the port is in reset.
     - ``+test=reset``: no handshake while the ingress is in reset.
   * - DR-12
     - In shift mode ``l2_*`` and ``rop*`` without delays count as
       unconstrained; in the at-speed modes ``scan_out`` has no output delay.
     - minor
     - Every port has a delay or a reasoned exception in every mode.
     - ``signoff run --early`` on every level with chains stitched.
   * - DR-13
     - Stage and insertion budgets left out clock-to-Q, setup and derate.
     - minor
     - Budgets restated: about 700 ps a stage, slice tree at most 270 ps,
       trunk at most 220 ps.
     - Flat timing across both levels at both corners.
   * - R-1
     - Only this block is reset while L2 runs. ``rst_n`` falls just before a
       ``clk`` edge and the asynchronously cleared synchronizer output, ANDed
       into ``l2_ready``, falls inside L2's setup window, so L2's flops disagree
       about the transfer. The same edge reaches the D pins of the ROP output
       flops.
     - serious
     - The synchronizer's output passes through two plain ``clk`` flops, so
       the core reset asserts and releases on ``clk`` edges. ``l2_ready`` and
       the ROP outputs come from flops that it clears. The two cycles are part
       of the minimum reset length.
     - ``+test=reset``: both interfaces change only on ``clk`` edges; no handshake
       while the logic behind the port is in reset.
   * - R-2
     - MBIST start as a held level: the core reset required after MBIST
       clears the controller but not the TAP's start bit, so after release a
       new March run takes the memories over live traffic.
     - serious
     - Start is a one-``tck`` pulse at Update-DR. The edge detector after the
       synchronizer resets to 1, so a level present when reset ends starts
       nothing, and a pulse wholly within core reset is lost.
     - ``+test=mbist``: core reset after a run, then traffic decodes correctly and
       no second run starts.
   * - R-3
     - A failing run, then a core reset between the synchronized done and the
       copy two ``tck`` cycles later: the copy takes cleared fail flags and
       reads done with no failure.
     - serious
     - The crossing carries one pass flag per macro, cleared by reset and set
       only when the macro finishes without a mismatch, so a copy of reset
       values reads as failing.
     - ``+test=mbist_fault``: ``rst_n`` asserted at each phase around the
       copy of a failing run's results; ``+test=tap_reset``: a core reset
       inside ``trst_n`` leaves the copy with no pass.
   * - R-4
     - 24 widest tiles at full rate from idle, every ``ropN_ready`` high, with
       a tile of 3 to 6 colors as slice 0's fourth: its one part color word
       is written among the list-load reads of slice 0's third tile, the load
       ends a cycle late, and ``rop0`` shows one idle cycle between its second
       and third tiles.
     - moderate
     - The list load makes its bank ready in the sixth cycle after its start
       whether or not that write delayed one of its reads, so the gather
       never waits on it.
     - ``+test=back_to_back``: no idle cycle on a ready ROP port between
       beats, with 3, 4, 5 and 6 colors in that place.
   * - R-5
     - Power-up with ``trst_n`` high and the TAP reset by five ``tms`` ones:
       ``MBIST_RESULT`` reads the result copy's power-up state, not 0.
     - moderate
     - Test-Logic-Reset clears the result copy as ``trst_n`` does.
     - ``+test=tms_power_up``: from a random start state, every TAP data
       register reads its value after reset.
   * - R-6
     - 16 widest tiles at full rate, one idle L2 cycle, then 16 more with a
       tile of 3 to 6 colors as slice 0's seventh, every ``ropN_ready`` high.
       With a gather that waits a cycle only after idle, the tile after the
       gap starts its gather at once, the part color word delays the next
       list load, and ``rop0`` shows two idle cycles before its sixth tile.
       A one-beat configuration packet in place of the idle cycle does the
       same.
     - moderate
     - As R-4: the bank's ready cycle no longer depends on the write, and
       the gather starts as soon as its bank is ready.
     - ``+test=input_gap``: at most one idle cycle on each ready ROP port,
       before its first tile after the gap, and none elsewhere, with 3, 4, 5
       and 6 colors and with the gap as an idle cycle or a configuration
       packet.
