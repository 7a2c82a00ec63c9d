Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later from the plan and the requirements alone. Each finding below came with a failing case worked through the plan. The table gives the case, its severity, what was changed, and the bench run or flow run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two one-beat reads of one ID. The router holds RREADY low while the first beat sits in stage 2, and the plan counted it again every held cycle, so it popped the second read too and a healthy port was severed.
     - high
     - A beat is counted and its head popped once, when it moves from stage 1 to stage 2. Stage 1 always sees the state left by the beats ahead of it. The sever gates only the target side, and stage 2 drains to the router.
     - ``test=backpressure``; pipeline model
   * - DR-2
     - One-beat writes at full rate needed two SRAM reads a cycle in the write table (W length and B match), so writes retired at half rate.
     - high
     - B is matched from the ID slots and a per-entry issued flag. The read port serves only the W side, one transaction ahead.
     - ``test=workload`` (``sustained_pct``)
   * - DR-3
     - With seven ID slots live, a registered ready let two new IDs in back to back, and the second found no slot.
     - high
     - Requests are allocated between the two slices of AR and AW, from a lookup of the request itself, so none is accepted into the table without an entry and a slot.
     - ``test=limits``; pipeline model
   * - DR-4
     - Four same-ID eight-beat reads on a slow healthy target: the third was due before AXI ordering let its data come, and a healthy target was reset.
     - high
     - Budgets are scaled by the work the target still owes on the table when the transaction arms.
     - ``test=timeouts`` (slow target, no timeout; hung target, cut off)
   * - DR-5
     - Expiry judged on one cycle of router ready; the W phase counted cycles with no data; AR and AW waits had no budget.
     - high
     - Prescalers stop while the router holds the table's responses. The W phase counts only W valid with ready low at the target. AR and AW waits have budgets.
     - ``test=timeouts``
   * - DR-6
     - A sever, or a BIST request, in the middle of a W burst left the remaining beats without an AW and the router hung.
     - high
     - W beats of accepted writes keep flowing. The responder discards them along the AW order and answers after WLAST. BIST stops only new AR and AW.
     - ``test=sever``; ``test=router_faults``; ``test=bist``
   * - DR-7
     - A core reset alone in the middle of traffic left W beats without AW and late target responses that severed a healthy port.
     - high
     - The integration notes require the router's links to be reset with the core. Out of reset each port resets its target and discards its responses before it connects, with request readies low.
     - ``test=resets``
   * - DR-8
     - A ring reset during a pending read left the crossing half open, and every later read returned the previous register.
     - medium
     - After a reset of one side alone, that side waits until it has seen the other side's handshake idle before its first request, so a stale return completes its handshake and is never taken as an answer.
     - ``test=resets``
   * - DR-9
     - 52% utilization with wide macro halos and the growth from synthesis to routing left the cells 74 to 84% of their usable area.
     - high
     - The outline is fixed at RTL freeze from the area measured after scan, clock tree and repair: 343.44 x 114.48 um. Halos are narrow except on the pin side. The early SRAM clock tap was tried and made the SRAM clocks late, so it was dropped; their hold is met by hold buffers with the rest.
     - run 14: 47.7% after the tree and repair on the earlier outline, 7,723 hold buffers (mostly on scan paths); run 16 on the frozen outline
   * - DR-10
     - At about 2 W/mm2 with a 50 um checkerboard of bumps, a stock grid drops about 3.5% against the 2.4% limit.
     - high
     - M8 and M9 straps at full width on every bump row and column, M7 denser than M5 and M6, and static IR on the floorplan's grid before placement.
     - early IR run at the floorplan; sign-off IR at full load and in BIST mode
   * - DR-11
     - Chains within eight flops of each other are within 1% only above 800 flops a chain.
     - medium
     - Chain lengths differ by at most one flop, lockup latches aside.
     - floorplan and scan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - A target sets RLAST on beat 2 of a four-beat read. Checked in stage 2, the beat already stood on the router's R output and the router closed the read; the responder then sent beats for a closed read. A beat held in stage 1 behind a router stall was not checked for 20 cycles.
     - high
     - All response checks complete in stage 1 from prefetched lengths, even during a stall. A failing beat and everything behind it are discarded before stage 2.
     - ``test=target_faults``; pipeline model
   * - DR-13
     - The router holds BREADY low for thousands of cycles, the target's queue fills and it lowers WREADY and AWREADY. The W phase and AW wait ran on and a healthy target was reset.
     - high
     - The AW wait and W phase stop while the router holds B, and the AR wait while it holds R.
     - ``test=timeouts``
   * - DR-14
     - With a static TCK at power-up, a synchronous TRST never acts, and a random BIST start bit stops the ports.
     - high
     - The TAP's flip-flops use an asynchronous reset from a synchronizer that asserts with ``trst_n`` and releases with TCK.
     - ``test=resets``
   * - DR-15
     - Just after core reset the router sends AW and W together. The port, still resetting its target, took the W beat as one without a request and dropped it, so the write lost its data.
     - high
     - Request readies stay low until the port connects, and W beats are never dropped then.
     - ``test=resets``
   * - DR-16
     - Eight IDs in rotation on a target with 30 cycles of latency: a ready that needs two free slots fell at seven live IDs, giving 27% of the required rate.
     - high
     - The request's own ID is looked up between the slices, and it waits only when no entry is free or a new ID finds no slot.
     - ``test=workload``; ``test=limits``
   * - DR-17
     - With a one-bit tag, a ring reset returns the tag to its initial value, and the core's old return matches the first new request.
     - medium
     - The tag is replaced by the flush rule of DR-8, applied to both sides of the ring and TAP crossings.
     - ``test=resets``

Model findings
--------------

The protocol models (``doc/models.rst``) found three faults in the plan before the table RTL was trusted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - Two one-beat reads of one ID. The target returns A's beat, then a stray beat of that ID, and only then accepts B. The stray beat waits behind A's in stage 1 and passes as B's data.
     - medium
     - Stage 1 sits at the pins and holds every beat for exactly one cycle, so a response is always judged against the requests that the target accepted before the cycle in which it crossed. The stray beat finds B not issued and raises ``R_UNEXPECTED`` (``B_UNEXPECTED`` on B). The count per ID slot that the plan proposed is not needed.
     - ``test=corners`` (on every port); ``test=fault_cases`` (``early_response``, R and B, before and in the cycle of the handshake); message and pipeline models, where a stray beat may come at any time (``pipe_issue_now`` shows the issue mark's one-cycle delay is needed)
   * - DR-19
     - An AR waiting at the target survives the sever and reaches the reconnected target after its entry is gone.
     - high
     - The sever empties the target-side request slices; a severed port allocates requests and takes W beats without passing them on.
     - ``test=corners``; message model
   * - DR-20
     - Three one-beat reads of one ID, with A retiring in the cycle that C is allocated: read literally, the pop fetched C's length from the SRAM in the cycle that its word was written.
     - medium
     - An allocation that becomes the head or second entry takes its length from the request, and a fetch of an entry written in the previous cycle takes it from the store register.
     - ``test=corners``; pipeline model

Repair of the response checks
-----------------------------

RTL simulation of the delivered design at 48 entries against the requirements, AMBA AXI4 and the interface document showed the faults below, and the flow's own IR check was found to run on the plan's load. The repair changes the plan, so the new plan was reviewed again from the requirements and the plan alone, by working its pipeline cycle by cycle. Five of that review's seven findings were rules that the plan did not state: the channel stops on a stability flag in a cycle without a transfer, the new head's issued flag takes an issue mark of the same cycle, the issued check is dropped only for the responder's beats, the allocation hold starts in the cycle after the capture, and a fault captured in the reconnection cycle restarts the target reset and consumes the pending RECONNECT. The RTL, read against each case, already does all five, and the specification now states them. The other two findings, DR-28 and DR-29, are mended in the RTL after the repair, laid out in run 39 and signed off in run 40.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-21
     - RECONNECT written on a connected port stays pending. A later fault severs the port, and it reconnects by itself as soon as the target reset ends and the tables are empty, which clears the record before software reads it. A ring access repeated after a ring reset reaches this case without any mistake by software.
     - high
     - RECONNECT is taken only while the port is severed.
     - ``test=fault_cases`` (``reconnect_unsevered``)
   * - DR-22
     - The target changes a stalled R beat (or B) in the cycle in which the block takes it. ``R_UNSTABLE`` is recorded, but the changed beat reaches the router before the cut, and a changed BRESP can turn SLVERR into OKAY.
     - high
     - The stability result of a transfer arrives in stage 1 with the beat, which is dropped, and every later beat of the channel is dropped until the cut.
     - ``test=fault_cases`` (``unstable_response``, R and B, changed zero to three cycles before the block takes the beat)
   * - DR-23
     - A read's last beat meets its expiry while another read waits for a free entry. The entry retires, is allocated to the waiting read and written before the record reads its word, so ``TIMEOUT_R`` carries the waiting read's ID and address.
     - medium
     - While a record waits for its word, its table allocates nothing.
     - ``test=fault_cases`` (``timeout_record``, answer 35 to 50 cycles after the AR)
   * - DR-24
     - The target takes a write's W beats and answers with B while it still holds AWREADY low. The B passed as the write's response.
     - high
     - A write is issued only when the target has accepted both its AW and its last W beat.
     - ``test=fault_cases`` (``b_before_aw``)
   * - DR-25
     - The error responder's last beat of a read moves in the tick in which the read's budget runs out. The expiry arrives with the empty tables in the cycle of reconnection and severs the port again, with a new interrupt.
     - high
     - On a severed port only router-side kinds and ``FORCED`` are captured, so an expiry of the severed connection is not recorded.
     - ``test=fault_cases`` (``reconnect_expiry``, 26 phases; a probe outside the bench saw one of them bring the expiry into the reconnection cycle on the repaired RTL)
   * - DR-26
     - A failing R beat (or B, or a W beat with a wrong WLAST) taken behind a beat that the router holds was checked only when the held beat moved, 47 cycles later, past the limit of eight. This was case 1 of the second review (DR-12) with the router holding stage 2.
     - high
     - Stage 1 never waits, so every beat is checked in the cycle after it crossed the pins, and the queue behind it holds only beats that passed.
     - ``test=fault_cases`` (``late_check``, R, B and W)
   * - DR-27
     - The flow's IR check (``flow/ir.tcl``) was given the plan's 50 mW at a 0.70 V base on the slow corner, whose supply is 0.63 V, against a measured 129.1 mW. Its model gave 4.7% per 100 mW against sign-off's 1.25%, so the check passed on a load that the design does not have.
     - medium
     - The solver also drew the timer's own power of every cell (137 mW), which the report did not show, so the check now reads no Liberty. It draws sign-off's measured power with its 80.5 mW in the SRAMs and judges the drop against the slow corner's 0.63 V: 2.08% on VSS at run 32's 129.1 mW, against 1.69% by the same model and 1.62% by sign-off at 0.70 V, and 2.09% at run 38's 130.2 mW.
     - ``make flow-ir``; runs 36 and 37 (record flow-21)
   * - DR-28
     - A target that waits for WVALID before it raises AWREADY, which AXI4 allows, while the router delays the burst's W data by more than ``AW_WAIT`` counted cycles (1,024 at reset). The AW wait counted every such cycle, and the healthy target was cut off with ``TIMEOUT_AW``.
     - medium
     - A cycle of the AW wait counts only while a W beat is valid at the target, or once the target has completed more W bursts than it has taken AWs, and the count holds in the other cycles. A beat of an earlier burst also counts, so a target that takes the next AW only after it has finished the earlier burst is charged while that burst's beats are offered.
     - ``test=timeouts`` (target waits for W before AWREADY, every port, 1 to 8 beats held back 1,224 cycles; the AW timeout with the data offered and after the burst was taken). On the RTL before the fix the port is severed with ``TIMEOUT_AW`` 1,026 cycles after the AW
   * - DR-29
     - ``m{p}_axi_rready`` and ``bready`` were high while ``rst_n`` was low, so a target that had not yet reset could hand over a response while the tables were in reset. The interface stated this (taken and discarded), but the requirements ask that no port accept a transfer while the logic behind it is in reset.
     - low
     - Two flops of each port that reset to zero gate both readies, which are therefore low from the first edge of the reset until the core leaves reset. During the target reset that follows, responses are taken and discarded as before.
     - ``test=resets`` (core resets of 5, 12, 21 and 30 cycles under traffic, RVALID and BVALID held), and the reset check of every run. On the RTL before the fix both readies are high in every cycle of the reset

Mutation survivors
------------------

Of the sign-off check's default draw on the repaired RTL, five mutants survived the bench at first, one of the thirty drawn over all modules and four of the twenty in control logic. One of them (102) was then killed. The mend of DR-28 and DR-29 changed the RTL and with it the draw, in which mutant 113 is now a change in the ring node that ``test=limits`` catches. On the current RTL the bench catches 29 of 30 and 18 of 20, against bars of 26 and 14, and mutants 8, 90 and 108 survive. The collar mutation that was 113 is no longer drawn, and its proofs stay in ``make mutant-proofs``. Each is answered below by a bench run that kills it or by a proof that it changes no outcome, or it stays open with the reason. The proofs run with ``make mutant-proofs``, and ``make mutant-proofs-test`` shows each of them failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 6 22 28 26 18

   * - mutant
     - module
     - change
     - outcome
     - covered by
   * - 8
     - ``tmon_timer_wheel`` (``u_port1.u_wr_wheel``)
     - ``~|armed`` stuck at 0 in ``idle``, so the owed count no longer restarts from zero while nothing is armed
     - Proved harmless under the write table's rules taken as assumptions: a write that the wheel has seen issued stays armed or arming until its B is taken, and a B for an entry it has not seen issued comes only from the error responder, never in a cycle with an issue. The count is then already zero whenever nothing is armed or arming. The rules are not proved on the port. Both proofs use the wheel at the design's 48 entries.
     - ``mutant-proofs`` (proofs ``owed_idle`` and ``wheel_owed``)
   * - 90
     - ``tmon_port`` (``u_port0``)
     - ``r_s1_pins_q`` stuck at 1, so a stability flag counts against stage 1 also in the cycle after the cut
     - Open, and found harmless by reading. The stability result of the first cycle of the cut reaches stage 1, where it holds ``r_fail_q`` one cycle longer. That can hold back the error responder's first beat only when stage 1 and the R queue are both empty in that cycle, and the responder then sends the same beat two cycles later. The responder's beats and the reconnection come at most two cycles later, with the same IDs, data, responses, order and count, and the interface gives no latency for either. Not simulated.
     - none; reasoning only
   * - 102
     - ``tmon_fault_ctrl`` (``u_port1.u_fault``)
     - ``~addr_table_q`` inverted in ``rd_record_hold``, so the read table is not held while a read record waits for its word
     - Killed. ``timeout_record`` now runs on every port, and on port 1 the mutant's record carries the waiting read's ID and address.
     - ``test=fault_cases`` (``timeout_record``, ports 0 to 2)
   * - 108
     - ``tmon_timer_wheel`` (``u_port0.u_wr_wheel``)
     - ``arm_go`` inverted in ``clear_go``, so a slot is never cleared after it is read
     - Open, and found harmless by reading. An old bit counts only for an entry armed with that slot as its due slot, and every arm writes its own bit at least two slots ahead of the pointer, so only an entry still armed a full wheel turn after it expired expires again. That repeat is never recorded: the first expiry severs the port, a severed port records no timeout, also not in the cycle of reconnection (DR-25), and reconnection needs both tables empty. ``test=sever`` killed it before that rule.
     - none; reasoning only
   * - 113 of the draw before the mend
     - ``tmon_mbist_collar`` (``u_port2.u_rd_table.u_sram.u_collar``)
     - ``write_behind`` stuck at 0 in ``advance``
     - Proved harmless. The sequencer never sends a write behind with an address advance, and for every other step the changed collar matches the original.
     - ``mutant-proofs`` (proofs ``bist_step`` and ``collar_advance``)

Mutant 8 of an earlier draw led to a fault in the port: a request that left its input slice in the cycle of reconnection was allocated as on a severed port and never answered. The request gate now holds in that cycle. ``make reconnect-race`` issues a read, and then a write, at each of nine cycles around the one that brings the request to the slice output in the cycle of reconnection, on port 1. It reads signals inside the port to place each case, so it is not one of the bench runs, and sign-off neither runs nor counts it. ``make reconnect-race-test`` runs it with the gate's reconnection hold taken out, where the read must be lost and the write's W beats must reach the target without their AW.
