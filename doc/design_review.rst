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
     - None yet. The interface states that responses are judged when they reach stage 1, so the case is a known limit. The fix is a count per ID slot of responses owed at the pins.
     - ``test=corners`` (asserts the stated outcome on every port)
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

Mutation survivors
------------------

Three mutants of the sign-off check's default draw survived the bench. Each is answered below by a bench run that kills it or by a proof that it changes no outcome, or it stays open with the reason. The proofs run with ``make mutant-proofs``, and ``make mutant-proofs-test`` shows each of them failing on a bad input.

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
     - Proved harmless on the reconnection ECO's RTL, where it is mutant 8 of that draw too. A write that the wheel has seen issued stays armed or arming until its B is taken, and a B for an entry it has not seen issued comes only from the error responder, never in a cycle with an issue. So the count is already zero whenever nothing is armed or arming, and restarting it changes nothing. The proofs take these rules of the write table as assumptions, and they are not proved on the port. They rest on the ECO's hold at the request gate, without which the responder can mark a write issued in its last active cycle, as described below. Both proofs use the wheel at the design's 48 entries.
     - ``mutant-proofs`` (proofs ``owed_idle`` and ``wheel_owed``); ``make reconnect-race`` and ``make reconnect-race-test`` for the frozen RTL's fault
   * - 106
     - ``tmon_timer_wheel`` (``u_port0.u_wr_wheel``)
     - ``arm_go`` inverted in ``clear_go``, so a slot is never cleared after it is read
     - Killed. A write that the responder answers one wheel turn after its timeout, with RECONNECT already waiting, expires a second time and the port stays severed.
     - ``test=sever`` (port 0)
   * - 111
     - ``tmon_mbist_collar`` (``u_port2.u_rd_table.u_sram.u_collar``)
     - ``write_behind`` stuck at 0 in ``advance``
     - Proved harmless. The sequencer never sends a write behind with an address advance, and for every other step the changed collar matches the original.
     - ``mutant-proofs`` (proofs ``bist_step`` and ``collar_advance``)

Mutant 8 led to a fault in the port. A request that leaves its input slice in the cycle of reconnection is allocated as on a severed port, so it is not passed to the target, but the port connects and the error responder stops. A read taken in that cycle is never answered. A write's W beats reach the target without their AW, and the responder marks the entry issued and complete in its last active cycle, so a B of that ID, if the target answered those beats, would be taken while the wheel has nothing armed. That is the only way found in which the mutant could change the owed count. The bench's target does not answer W beats without their AW, so no run shows the changed count. The run ``make reconnect-race`` shows the fault on port 1. It issues a read, and then a write, at each of nine cycles around the one that brings the request to the slice output in the cycle of reconnection. It fails on the frozen RTL and stays failing until the port is fixed. The read is never answered, and the write's two W beats reach the target without their AW, so the port is severed again with ``TIMEOUT_B`` 286 cycles after it reconnected. The run reads signals inside the port to place each case, so it is not one of the bench runs, and sign-off neither runs nor counts it. The fix holds the request gate in the cycle of reconnection. It came after RTL freeze and is made by the reconnection ECO (specification, Reconnection ECO), on whose patched RTL the run passes, as do the twelve bench runs, coverage and the mutants check. ``make reconnect-race-test`` keeps the run failing on the frozen RTL.
