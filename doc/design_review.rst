==========================
Hailstone-RF design review
==========================

The plan was reviewed before design work by reviewers who had no part in it,
each working concrete cases through it. A second review later looked at the
ring node, the BIST drain, the load-return order and scan capture. Rows DR-1 to
DR-12 are the first review's findings, SR-1 to SR-4 the second review's, A-1
onwards are faults found while the specification was written, M-1 and M-2
were found by the ordering models, and V-1 by the four-state simulation of the
placed netlists. RV-1 to RV-3 come from the review of the revision after the
first full pass (collector reuse in the issue cycle and the staging macro
input registers), and W-1 from a directed case run after release 1.0. Each row
gives the failing case, its severity, the fix or the reason for none, and what
covers it. A test that exists but has no recorded result yet is marked "not yet run".

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Instruction A reads R4 with reuse flag 0 in cycle 2, a full write to R4
       is accepted in cycle 3 before any latch holds R4, A issues in cycle 4
       and latches the old R4, and the next instruction of the warp hits on it.
     - high
     - A write also clears every pending reuse flag on its register in every
       collector.
     - bench run ``ordering`` (``case_stale_latch``) and the pipeline model (passes, model/README.rst); the bench run passes (sign-off bench, commit 7081196)
   * - DR-2
     - Collectors bound to ``warp % COLLECTORS`` collide: with three, warps 3
       and 0 share collector 0 in consecutive cycles, and with two and four
       warps each latch is overwritten before its warp returns.
     - high
     - Any free collector, preferring the one that last served the warp.
     - bench run ``workload`` (``ipc_milli``): 985 against 1000 (986 before the bench fixed its random draw order), open. A run at two collectors does not exist yet
   * - DR-3
     - A warp dispatched twice in a row waited for its bound collector, so the
       second instruction reached the port in cycle 8 and blocked the others.
     - high
     - Any free collector, and a ready that promises one for the next cycle.
     - bench run ``latency``, passes (sign-off bench, commit 7081196)
   * - DR-4
     - A write to R5 accepted after A's dispatch drained before A's second,
       conflicted read of R5, so A read the newer value.
     - medium
     - Order by age: a write waits for older readers, and a younger read
       waits for the older write.
     - bench run ``ordering`` (``case_late_read``) and the pipeline model (passes, model/README.rst); the bench run passes (sign-off bench, commit 7081196)
   * - DR-5
     - A load return can wait about 35 cycles in staging, so an instruction
       released on the ``l1_ret`` handshake read the old value.
     - medium
     - ``qN_ldone`` pulses one cycle after port 1 takes the word, and the
       window before it is stated as free.
     - bench runs ``ordering`` (``case_full_queue``) and ``returns``, passes (sign-off bench, commit 7081196)
   * - DR-6
     - A BIST start during traffic met accepted descriptors, buffered writes
       and staged returns, which broke March reads and lost returns.
     - high
     - BIST drains the block first, clears the reuse latches at the end and
       leaves every entry at zero.
     - bench run ``bist_traffic``, passes (sign-off bench, commit 7081196)
   * - DR-7
     - Stitching by location could put a synchronizer's first stage at the
       end of a chain or between unrelated flops.
     - high
     - The two stages stay consecutive, first then second, and no chain ends
       on a first stage.
     - the floorplan and scan check in CI passes on both placed levels (commit afcd8e9); the sign-off ``crossings`` check is not yet run
   * - DR-8
     - Scan links between the ring and main domains had no hold repair, since
       they are asynchronous in ``func`` and span two trees in ``shift``.
     - medium
     - One ring segment in chain 71 with a lockup latch at each end, and hold
       repaired with the ``shift`` constraints.
     - sign-off ``slack`` (hold in ``shift`` at FF) and a scan shift simulation, not yet run
   * - DR-9
     - A fill word one cycle after reset release was dropped, and a ring reset
       released mid-frame made the node take a data byte as a hop count.
     - medium
     - No reset in the fill station or the ring forwarding stage, and parsing
       starts only after an idle cycle.
     - bench runs ``reset_main`` and ``reset_ring``, passes (sign-off bench, commit 7081196)
   * - DR-10
     - From an all-ones start, a staging queue whose gate opened only on push
       or pop kept its pointers through reset and showed 32 phantom entries.
     - medium
     - Every clock gate is enabled while its domain's reset is asserted.
     - bench runs from random start states (``bench-random-start``) pass in the RTL; sign-off ``gatesim`` from all ones and the four-state reset simulation, not yet run
   * - DR-11
     - The same-cycle writeback compare from ``qN_wb_addr`` through 95 um of
       wire and fifteen compares closed at about -56 ps at SS.
     - medium
     - Every input is registered at the port, and the clear and the reuse
       compare work from the port register with the same outcome.
     - quadrant layout run 004, +42.6 ps placed and +58.3 ps at global route
       at SS. Sign-off ``slack`` not yet run
   * - DR-12
     - One clock gate for all 577 fill flops left its enable about 47 ps short
       of the 415 ps budget.
     - medium
     - Eight gates of 72 flops at the station.
     - top layout run 004 met at global route (worst path the fill exit,
       +23.2 ps). Detailed routing not yet run
   * - SR-1
     - A ring node held in reset passed its own zero-hop START frame on, so
       the next SM ran a BIST that erased its registers.
     - high
     - Frame starts, hop decrement and taking of zero-hop frames sit in the
       unreset forwarding stage, whose state clears on an idle cycle, and a
       frame taken while the command unit is in reset is discarded.
     - bench run ``reset_ring``, passes (sign-off bench, commit 7081196)
   * - SR-2
     - The BIST controller had no way to tell when a quadrant had drained.
     - high
     - A registered ``bist_idle`` from each quadrant, and the March starts
       only when all four are high.
     - bench run ``bist_traffic``, passes (sign-off bench, commit 7081196)
   * - SR-3
     - The load-return rule allowed a read accepted before the return's
       handshake to get the new value.
     - high
     - Port-1 writes are ordered by age like port 0, so such a read gets the
       old value, and only the window from the handshake to ``qN_ldone`` is
       free.
     - bench run ``ordering`` (``case_load_overtakes_read``) and the pipeline model (passes, model/README.rst); the bench run passes (sign-off bench, commit 7081196)
   * - SR-4
     - Capture paths between the main and ring domains were untimed in every
       mode.
     - medium
     - The ``shift`` constraints leave ``scan_en`` free and apply no
       clock-domain exception, so those paths are timed at 10 ns and their
       hold is repaired at both corners.
     - sign-off ``slack`` in ``shift`` at SS and FF: passes at the quadrant
       (whole run on layout run 007); the ring domain is the top's, whose
       whole run on layout run 008 was under way at this writing
   * - A-1
     - The figures of two thirds (two collectors, two warps) and 0.57 (two
       collectors, four warps) count three cycles of occupancy, but a
       collector allocated in cycle 1 issues in cycle 4 and is free only in
       cycle 5, so the rates are 1/2 and about 0.44.
     - medium
     - None in the plan. Reusing a collector in its own issue cycle would need
       a bypass from issue to allocation that the plan does not have. The
       specification gives the corrected figures as a difference from the
       architecture, and ``COLLECTORS`` stays at 4.
     - superseded by the revision: a collector now takes a descriptor in its
       own issue cycle (RV-1 to RV-3). ``make bench-collectors`` measures
       ``ipc_milli`` 665 at two collectors and two warps, 551 at two and four,
       750 and 795 at three (commit bfb72ee)
   * - A-2
     - Writebacks into banks that the reads keep busy fill the four port-0
       entries, the oldest becomes urgent and takes its bank from a read,
       every collector is then busy one cycle longer and ``disp_ready`` drops
       for a cycle. A read of a register whose write is still buffered costs a
       cycle the same way. Both occur in the random workload, which measured
       ``ipc_milli`` 961.
     - high
     - Port 0 has eight entries, port 1 keeps four. The target stays open at
       986 (sixteen entries gave 990 in a trial), limited by the one-cycle
       cost of a read that waits for a buffered write.
     - bench run ``workload``: 999 against 1000 after the revision and the
       arbiter's one-cycle yield of an urgent write (commit bfb72ee), open in
       signoff/pending
   * - A-3
     - After a main reset the main side could raise its publish request again
       before the ring side had seen the old one fall. The ring side would then
       copy the publish register while it changed.
     - medium
     - The main side raises a request only with its synchronized acknowledge
       low, and waits 63 cycles after a main reset before the first publish.
     - bench run ``reset_sweep`` (main reset in each cycle of a publish), passes (sign-off bench, commit 7081196)
   * - A-4
     - With one reset register for readies and logic alike, a ready loaded
       before the reset is still high at the edge at which the logic loads its
       reset values, so a port takes a transfer while its logic is in reset.
     - medium
     - The readies reset one register ahead of the logic at both levels.
     - bench run ``reset_main`` (resets at 16 cycles in mid-traffic, first access after release), passes (sign-off bench, commit 7081196)
   * - A-5
     - If the ring side took a publish only on a rising synchronized request,
       a ring reset during a publish would leave it waiting for a rise that
       never comes, and the main side would wait for its acknowledge forever.
     - medium
     - The ring side takes the publish whenever the synchronized request is
       high and its acknowledge is low.
     - bench run ``reset_sweep`` (ring reset in each ring cycle of a publish), passes (sign-off bench, commit 7081196)
   * - M-1
     - An entry filled in the cycle in which a slot's read of its register is
       granted counted that slot as an older reader, and nothing cleared the
       bit. A descriptor reading R0 in cycle 0 and a writeback to R0 in cycle
       1 leave the write in the buffer for ever.
     - high
     - A slot granted in the fill cycle is not an older reader of the new
       entry.
     - the pipeline model (deadlock with the rule as first written); the
       bench's directed case of this trace is not yet written
   * - M-2
     - A collector allocated in the cycle in which a buffered write to its
       source drained still waited for that entry. A writeback to R0 in cycle
       0 and a descriptor reading R0 in cycle 1 never issue, or, once the
       entry is refilled, the read returns a younger value.
     - high
     - The wait mask leaves out an entry written to its bank in the
       allocation cycle.
     - the pipeline model (deadlock with the rule as first written); the
       bench's directed case of this trace is not yet written
   * - V-1
     - Both resets start together at their minimum lengths. The main logic
       leaves reset at about 16 ns, but the ring reset reaches the command
       handshake's request flop only at the third ring edge (25 ns), so the
       main half samples its power-up value. In silicon that is a spurious
       START or REFRESH, and in the netlist the BIST controller's state, every
       ready, ``bist_idle`` and the BIST status stay unknown. The RTL run hid
       it, since an ``if`` takes the unknown start as false.
     - high
     - The main half neither acknowledges nor executes for 63 cycles after
       its reset, as the publish half already waits.
     - four-state run on the netlists, which failed on the placed top without
       the fix and passes on the top placed from the fixed RTL with the final
       quadrant. The RTL run now checks the ring commands themselves and fails
       with the wait removed
   * - L-1
     - The top's static drop read 5.94% on VDD and 4.76% on VSS against its
       2.0% share. The eight staging macros, about 7.4 mW each in the
       workload, sit in one row with one M7 strap of each net over each
       macro and M8 at 21.6 um.
     - high
     - M8 and M9 at 10.8 um, and M7 straps of the staging macros' own at
       2.7 um.
     - top whole run on layout run 009: ir passes, 1.52% and 1.67%
   * - L-2
     - The tree builder balanced each quadrant's clock pin against the
       longest path of the quadrant's view, so the quadrants' registers were
       clocked about 90 ps before the top's, and ``q*_wb_valid`` missed setup
       by 20.4 ps at the top.
     - medium
     - Delay cells in front of each quadrant's clock pin while the port
       paths' setup improves, and a delay cell on each port wire into a
       quadrant that then misses hold. Those cells clocked the quadrants'
       registers 20 to 48 ps after the top's own, so flat timing missed by
       31.3 ps; the top's final stage now keeps each quadrant's registers
       within 11.9 ps of the top's own mean, by the quadrant's mean
       register latency that its view step writes.
     - layout run 009 (flow's final report -0.5 ps, sign-off slack passes);
       layout run 018: flat setup +3.0 ps at SS and port registers within
       19.5 ps of the mean (runs/015-quadrant-clocks.rst)
   * - L-3
     - 3,736 top ports are wired straight to a quadrant pin. The quadrant
       buffers its own pins, but the top has no buffer of its own at those
       ports.
     - medium
     - A BUFx4 at every port that meets a quadrant pin, placed at the pin
       stage and kept through the repairs (8,841 buffers). Two ports into the
       top's own logic, ``ring_rst_n`` and ``sfu_ret_valid``, still have none.
     - top whole run on layout run 010: electrical fails on those two ports
       alone; listed in signoff/pending
   * - L-4
     - The top grid's stacked vias from the M2 rails and the staging macros'
       M4 pins up to M7 kept the default cut pitch, so their V6 cuts stood
       34 nm apart against the rule's 45 nm (101,866 errors).
     - high
     - The M6 to M7 cut pitch of 0.078 um on those connections too.
     - top whole run on layout run 010: drc passes
   * - L-5
     - The staging SRAMs' clock pins went back onto the register tree one by
       one, and from the second pin on the nearest leaf was the previous
       SRAM's own clock buffer: all 16 pins hung on one chain of BUFx8 cells
       (893 ps at SS at the last macro), and read data missed by 47.9 ps.
     - high
     - The top lists the tree's leaves once, before any pin goes back. The
       quadrant's shared tree stage still chains 6 of its 64 pins, and gets
       the same change with its next sign-off run.
     - layout run 010: staging read data +92.0 ps at SS; flat hold passes
   * - L-6
     - Hold repair on estimated wires left more delay than the routed
       layout needs on port paths (up to 13 cells, 430 ps at SS, on return
       data inputs with 44 ps of hold to spare), and the tree stage balanced
       the quadrants' clock pins on estimated wires too.
     - medium
     - The top's final stage recounts each quadrant's clock delay cells on
       the extracted layout and takes out hold cells on paths that miss
       setup while their worst hold in every mode keeps 10 ps, in up to two
       ECO rounds.
     - layout run 010: routed -170.7 ps to -1.4 ps; sign-off's slack check
       still reads -22.2 ps on fill bus inputs, whose budget it counts from
       a register 25.7 ps later than the flow's; listed in signoff/pending
   * - L-7
     - The flow judged the top's routed timing more kindly than sign-off:
       +12.2 ps on ``fill_in_data[478]`` where sign-off read -22.2 ps. The
       flow read the constraints before the SPEF, so the port budgets
       counted from a register 14 ps before the extracted mean, and the
       router's extraction gave the path's last net 15.1 fF where
       sign-off's gave 17.5 fF.
     - high
     - The top's final stage extracts in OpenROAD with the kit's via
       resistance, reads the constraints again after each SPEF, and
       buffers the two ports that still met logic. The flat sessions
       extract both levels the same way. The quadrant's own stages still
       take the router's extraction.
     - layout run 011: the flow reads +0.4 ps and +12.4 ps hold;
       sign-off's result is in runs/011-top-extraction.rst
     - The bench's ``bist_fault`` run faulted only macros 5, 38 and 70, so a
       collar whose fail flag never sets in any other macro passed.
     - medium (test gap, RTL correct)
     - The run also faults a seeded half of the macros and then the rest,
       each BIST run expecting exactly those RESULT bits.
     - bench run ``bist_fault``, fails for a stuck-low flag in each of the 72
       collars; sign-off mutants of hrf_quad catch it
   * - MT-2
     - A full write to R younger than a partial load to R in the last port-1
       entry could drain from entry 1 during the load's merge, and a load in
       that entry must wait for an older read from each of the 12 collector
       slots. The bench covered neither.
     - medium (test gap, RTL correct)
     - Two directed cases.
     - bench run ``ordering`` (``case_write_behind_merge``,
       ``case_reader_holds_last_entry``), kills quadrant mutants 13 and 14
   * - MT-3
     - The bench did not check that work finishes before the March, so a
       START while returns wait in staging went unnoticed, and a STATUS read
       inside the 63 cycles after a main reset was never made.
     - high for the bench, RTL correct
     - A check for operands or load-done pulses inside the March, a third
       ``bist_traffic`` start with q1's staging queue full, and an early
       STATUS read in ``reset_sweep``.
     - bench runs ``bist_traffic`` and ``reset_sweep``, kill top mutants 19
       and 13
   * - MT-4
     - ``bist_idle`` high during a quadrant's reset breaks the quadrant's port
       rule, but the top cannot see it, since START waits 63 cycles after a
       main reset.
     - low
     - none in the RTL
     - quadrant bench ``hrf_quad_tb`` (``make bench-quad``) fails with the
       mutant; sign-off counts it only once it is listed as an extra bench
   * - MT-5
     - Quadrant mutant 105 and top mutants 2 and 106 change only data or
       enables that no output reads without a valid, a fill, a write or a
       compare. (Top mutant 103 of the earlier draw starves one return
       channel and is now caught by the bench's channel alternation check.) In top mutant 2 the clock gate of a staging macro's
       write-data register is always enabled, so the register also loads
       while the macro's write enable is low. Top mutant 106 flips bit 1 of
       the March element in IDLE, FLUSH and RELEASE, so ``bist_we``,
       ``bist_cmp`` and ``bist_data`` toggle while ``bist_ce`` is low. The
       step from DRAIN into MARCH clears the element, so the March order is
       the same as without the mutant, and no fault model in the bench can
       tell them apart.
     - none
     - taken as equivalent
     - For 2 and 106, two-copy k-induction proofs in ``make mutant-proofs``
       against a patched copy of the RTL, from a start of zeros, with the
       macros cut out and compared at the pins they act on. 2 is proved at
       the staging collar in about 2 s, and 106 from the controller through
       one staging collar and a quadrant's port registers and banks in
       about 320 s. The quadrant's port register stage is copied
       into that proof. Each proof has a control task that also compares
       what the first leaves out (the macro's idle write data, or the raw
       March operation), and it fails as it must. For 105 the sby
       proofs were run on cut-down models outside the repository and not
       kept, each seen to fail with its property weakened. For 105
       only a lemma was proved (entry 7 is selected or live only after a
       fill since reset); the full two-copy comparison did not finish in 17
       minutes, and the rest of that argument is by reading the RTL
   * - RV-1
     - At two collectors and two warps, a collector granted in cycle 3 still
       passed the test "every source granted by k-1" in cycle 4, although
       the descriptor of cycle 4 took it when it issued in cycle 5, so the
       descriptor accepted in cycle 5 found no collector in cycle 6.
     - high
     - ``disp_ready`` is the count F + Q - P of free collectors, collectors
       with every source granted or hit, less one while the ready was high.
     - pipeline model's dispatch sizing with the invariant that every
       accepted descriptor is allocated in the next cycle (passes, 296,644
       states), and the bare test built as a variant that must fail it
       (fails with four descriptors); the bench's allocation check in every
       quadrant (``make bench``) and the model's counterexample as a directed
       case in ``ordering``; ``make bench-collectors`` runs ``stalls`` at two,
       three and four collectors with one-cycle bank stalls. All pass at
       commit 7e73a5a
   * - RV-2
     - A descriptor waiting in a queue at the port while a writeback to its
       reused register was accepted kept its reuse flag, latched the old
       value at issue, and the warp's next instruction hit on it.
     - high
     - No descriptor queue; allocation is always one cycle after acceptance.
     - bench run ``ordering``: a writeback to the reused register in each
       cycle from acceptance to issue (``make bench-collectors`` runs it at
       two and three collectors as ``overlap``), passes at commit 7e73a5a
   * - RV-3
     - The spare sixth cycle was offered for a registered bank address, which
       would bring back the four-cycle collector period and break the ready
       count's timing.
     - medium
     - The option is withdrawn. The SRAM inputs must keep 40 ps at SS with
       the collars, the hold cells and the ready count's load on the grants.
     - ``make check-sram`` on the quadrant's layout run 013: inputs +66.9 ps,
       read data +58.8 ps; the latency run shows five cycles
   * - W-1
     - Bank 0 is read in every cycle by a stream of three-source
       instructions. A partial load to R852 (bank 0) is followed by one to
       R974 (bank 2), and a read of R974 is dispatched. The merge owner,
       the older entry of R852, is not urgent and never gets bank 0, so
       the urgent entry of R974 never becomes owner and the read does not
       issue while the stream goes on (475 cycles in the bench).
     - high
     - The merge owner is chosen among urgent partial entries first, and a
       non-urgent owner whose merge read is not yet granted hands ownership
       to an eligible urgent entry (*Hailstone-RF specification*, section "Banks and the
       write buffer").
     - the ``merge_wait`` and ``merge_wait_alu`` cases (a load and an ALU write waited for) and the ``merge_owner_alu`` case (a non-urgent owner in ALU entry 1) at the end of bench run ``returns`` (bound 12 cycles, 9 measured in each) and the
       two-collector quadrant bench ``hrf_quad_pair_tb`` with port 0 full
       and none, one or two older partial loads queued (5, 9 and 9 cycles;
       5, 22 and 33 before the fix), both in ``make bench``; both fail on
       the write buffer before the fix
