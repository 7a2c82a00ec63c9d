Hickory-TMON specification
==========================

Hickory-TMON is an AXI4 transaction monitor for three target ports of one NoC quadrant. It sits between the router and the memory-controller and peripheral targets, passes every link through register slices, checks each handshake, tracks every open transaction in an SRAM table and times each phase on a timer wheel. A port whose target breaks the protocol or hangs is severed within eight cycles, its target is reset, every open transaction is answered with an error, and the safety controller gets an interrupt with a fault record. The behaviour at the pins and registers is given in the interface document (``doc/interface.rst``); this document gives the design.

The block is one flat level ``tmon`` on ASAP7 at 850 MHz (1.176 ns). The compression of sparse AXI IDs into a narrow tracking index and the per-phase budgets scaled by burst length follow *Towards Reliable Systems: A Scalable Approach to AXI4 Transaction Monitoring* (sections on ID remapping and adaptive time budgeting).

Units
-----

=====================  =======  ====================================================================================
module                 copies   function
=====================  =======  ====================================================================================
``tmon``               1        top level: three ports and the shared units
``tmon_port``          3        one monitored link
``tmon_axi_slice``     12       elastic register stage with a registered ready (two per request channel)
``tmon_beat_queue``    9        four-entry queue with a registered output, filled on credit (W, R and B)
``tmon_frontend``      3        payload-stability checks, AR and AW wait timers, W data-phase timer
``tmon_ot_table``      6        outstanding table, read and write (parameter ``WRITE``)
``tmon_timer_wheel``   6        64-slot timer wheel of one table
``tmon_prescaler``     6        tick generator of one wheel
``tmon_fault_ctrl``    3        fault capture, sever state, target reset request, fault record
``tmon_err_resp``      3        error responder of a severed port
``tmon_regs``          1        configuration and fault registers, core clock
``tmon_ring_node``     1        register ring node, ring clock
``tmon_ring_cdc``      1        ring-to-core register access crossing
``tmon_tap``           1        IEEE 1149.1 TAP controller with the MBIST data registers
``tmon_mbist_seq``     1        March sequencer for all twelve memories
``tmon_reset_sync``    3        one per clock domain
``tmon_sram_64x64``    12       wrapper of ``fakeregfile_64x64`` with its ``tmon_mbist_collar``
``tmon_clock_gate``    several  wrapper of the kit's integrated clock gate
``tmon_sync``          several  two-flop synchronizer
=====================  =======  ====================================================================================

The instance names are fixed, because the floorplan finds objects by them: ``u_port0`` to ``u_port2``, and inside each port ``u_rd_table``, ``u_wr_table``, ``u_rd_wheel``, ``u_wr_wheel`` (each with ``u_sram/u_macro``), ``u_frontend``, ``u_fault``, ``u_err``, the slices ``u_{ar,aw}_slice_{in,out}`` and the queues ``u_{w,r,b}_queue``. Shared units are ``u_regs``, ``u_ring_node``, ``u_ring_cdc``, ``u_tap``, ``u_mbist``, ``u_rst_core``, ``u_rst_ring`` and ``u_rst_tck``.

Sizing parameter ``ENTRIES`` gives the entries per table, from 48 to 64. It was planned at 64 and is set to 48, which gives the smallest design of the range (see Size below). The SRAM always has 64 words, of which the table uses the first ``ENTRIES``.

Data path of one port
---------------------

Every pin meets only flops, so the monitor logic between the pins of a channel has whole cycles, and a transfer crosses a channel in two cycles at full throughput.

The request channels AR and AW have two slices each, ``_in`` at the router's pins and ``_out`` at the target's. A slice is a two-entry elastic buffer: its output valid and payload come from a flop, and its input ready is the flop that says its second entry is free. The request at the output of ``_in`` is allocated in its table (entry and ID slot), written to the table's SRAM and passed to ``_out`` in the same cycle. It waits in ``_in`` while the table has no free entry or its ID finds no live or free slot, while memory BIST holds new requests, while the port is out of reset but not yet connected, and while a fault record waits for a word of that table (Fault control and sever). ``ar_slice_out`` and ``aw_slice_out`` carry the entry number beside the payload, so that the tables can mark the entry issued when the target accepts the request.

The W, R and B channels have a stage 1 register at the pins where the transfer enters and a queue (``tmon_beat_queue``) whose output entry drives the pins where it leaves. Stage 1 takes every transfer that crosses the pins and holds it for exactly one cycle, so a beat is always checked in the cycle after it crossed, whatever waits ahead of it. There the beat is checked against its table and counted, and it is pushed into the queue if it passes. The queue never refuses a push, because the ready at the pins is a credit: it is high only while the queue can hold every beat already on its way (the ones in the queue, the one in stage 1 and the one crossing now) and one more, with no beat leaving. With one beat at the output, one in stage 1 and one crossing, four entries still give one beat a cycle. A push into an empty queue goes straight to its output entry, so a beat that passes reaches the other side two cycles after it crossed.

* W: the beat in stage 1 is checked and counted against the write table's oldest burst in AW order that still owes beats, and it enters ``u_w_queue`` carrying the entry number and burst length, for the target acceptance and the W data-phase timer.
* R and B: the beat in stage 1 is matched against its ID's oldest open transaction, checked and counted, and it enters ``u_r_queue`` (``u_b_queue``). A failing beat is dropped, and so is every later beat from the target until the cut, so nothing behind it reaches the router. A stability flag in a cycle without a transfer (the target changed a stalled beat, or dropped its valid, and has not been taken yet) stops the channel in the same way from the next cycle, which is in time for the changed beat.

The request check uses the lookup in the table between the two slices, so a request waits only when it truly finds no room: eight live IDs run at full rate, and the ready to the router is still a flop.

Outstanding table
-----------------

Each table has ``ENTRIES`` entries and eight ID slots.

Per entry, in flops: valid, issued (read: the target accepted the AR; write: the target accepted both the AW and the last W beat), and the next pointer of its ID chain (6 bits). The write table adds a data-complete flag. The due slot and armed flag sit in the wheel. In the SRAM, one word per entry: address [39:0], ``len`` [47:40], ``size`` [50:48], ``burst`` [52:51] and ID [60:53].

Per ID slot, in flops: live, ID, head, second, third and fourth entries, tail, the number of entries in the chain, the beats left in the head burst (read table), the burst lengths of the head and second entries (read table), and the issued flag of the head. A pop only shifts these flops; the fourth pointer is refilled from the next pointers in the cycle after the pop. The issued flag of the new head is taken from the second entry's flag or from an issue mark for that entry in the same cycle, so a same-ID response one cycle behind the one that pops finds its transaction issued. The lengths are prefetched: an allocation that becomes the head or second entry of its chain takes its length from the request, and a pop reads the length of the new second entry from the SRAM, whose data serves the cycle after the pop. A read of an entry written in the previous cycle takes the length from the store register instead, so the macro never sees a read and a write of one address in one cycle. A one-beat burst can therefore follow a one-beat burst of the same ID in every cycle. The SRAM write at allocation is registered, and the next pointer of the old tail is written one cycle after the append, because only the refill reads it and never in that cycle.

Free entries come from a free list (a FIFO of entry numbers, reset to 0 .. ``ENTRIES - 1``). Retirement pushes and allocation pops, each at most once a cycle. Retirement is registered, so an entry can be allocated again two cycles after its last beat moved. A new ID takes the lowest free slot, and a freed slot can be taken from the next cycle.

Allocation and retirement on one chain in one cycle are merged: the chain is popped at its head and appended at its tail in the same update. A chain of one entry that retires while a new entry of the same ID is allocated keeps its slot, with the new entry as head. A slot is freed when its chain empties, and can be taken by another ID from the next cycle.

The write table keeps a second order, the AW order of its entries, which is a FIFO of entry numbers. The W side uses its oldest entry whose data is not complete. Its length is read from the SRAM one transaction ahead, so the first W beat of a burst never waits for it. A burst ends on its beat number ``len``, and every beat is counted on its burst in stage 1. A beat whose ``wlast`` disagrees raises ``W_LAST`` and is dropped with every later beat, and the burst still ends by its length, because a router that broke the rule still sends ``len + 1`` beats.

W beats are taken from the router only against AW bursts that hold a table entry: a credit counter adds ``awlen + 1`` for every AW allocated, one cycle after the allocation, and subtracts one for every W beat, so a W beat in stage 1 always finds its burst. The first W beat of a burst crosses two cycles after its AW's allocation at the earliest, after the SRAM write of that AW. B responses need no SRAM read: a B is matched by its ID slot, and its head entry must be issued.

The target acceptance is registered at the pins and applied to the tables one cycle later. An AR is issued when the target accepts it. A write is issued once the target has accepted both its AW and its last W beat, in either order. Both go to the target in AW order, so a signed count of the AWs accepted ahead of the completed W bursts tells which of the two completes a write: a last W beat completes it if its AW has already been accepted (count above zero, or zero with the AW accepted in the same cycle), and an AW completes it if its data has already been taken (count below zero). The count returns to zero behind the cut.

Response checks, in stage 1:

* the ID must be live in a slot, and its head entry issued; otherwise ``R_UNEXPECTED`` or ``B_UNEXPECTED``;
* for R, ``rlast`` must be set exactly when the head's beat count equals its length; otherwise ``R_LAST``;
* the beat must not have changed while stalled at the pins. The front end's stability result for the cycle of the transfer arrives in stage 1 together with the beat.

A beat that passes is counted in stage 1; on its last beat the head is popped and its entry freed and disarmed. Stage 1 holds every beat for one cycle, so each beat is counted exactly once and sees the state left by every beat ahead of it, and a beat that crossed the pins in cycle ``t`` is judged against the requests that the target accepted up to cycle ``t - 1``. The earliest legal response crosses one cycle after its request's acceptance and reaches stage 1 two cycles after it, which is the cycle in which the issued mark arrives. A response that crosses in the cycle of the acceptance or before it finds its entry not issued.

Once the error responder has taken over a channel, after the cut and after the channel's stage 1 and queue have drained, the issued check is dropped on it, because the responder answers transactions that never reached the target. Behind the cut stage 1 takes only the responder's beats, and target beats are discarded at the pins.

A pop that needs a length refill has priority on the table's read port, because its beat cannot wait. The fault record's address read takes the next free cycle. After a sever only the error responder's beats, one in every two cycles at most, reach the read table's stage 1, and while a record waits for the write table the port takes no W beat from the router, so the read is served within a few cycles.

Timer wheel
-----------

Each table has a wheel: a prescaler giving a tick every ``2^PRESCALE`` counted cycles, a 6-bit slot pointer, one SRAM whose word ``s`` is the bitmap of entries due in slot ``s``, and per entry an armed flag and a 6-bit due slot in flops. The prescaler does not count a cycle in which the table's response output to the router is held (valid high, router ready low).

A transaction arms when it is issued. Its budget ``b`` (interface document, timeout budgets) is computed from the work owed on the table, which the wheel keeps as a count: for reads the beats of issued reads not yet returned, for writes the issued writes not yet answered. The arm writes bit ``e`` of slot ``(pointer + b + 1) mod 64`` by masked write and sets ``due[e]`` to that slot. The budget computation may take a pipeline stage; arms arrive at most once a cycle.

The arm pipeline takes two cycles: the first computes the owed work (saturated at 63) and the product, the second clamps, sets the due slot and armed flag and registers the SRAM write. An arm whose entry retires inside the pipeline is dropped. The owed count saturates at zero and restarts from zero whenever nothing is armed.

On each tick the pointer advances and the new slot's word is read. Entry ``e`` expires when its bit is set, it is armed and ``due[e]`` equals the pointer. Bits left from earlier arms are harmless because of the due compare, so slots are not cleared on a schedule. The slot just read is cleared by a full-mask write in a cycle when no arm write is pending, while it is still the current slot. An arm always targets a slot at least two ahead of the pointer, so it never meets the read of the current slot.

Retirement disarms the entry. An expiry is reported for the lowest expiring entry.

Front end
---------

``tmon_frontend`` checks payload stability on the five channels that enter the block: AW, W and AR from the router and R and B from the target. When a valid was high and its ready low in a cycle, it stores the payload (312 bits in all) and in the next cycle requires the valid to be high and the payload equal. These checks read the pins, since the stored copy and the compare sit in the pin band next to the slices.

It also counts the AR and AW waits on the target (valid high at the target, ready low) against ``AR_WAIT`` and ``AW_WAIT``, and the W data phase of each burst (W valid at the target, ready low) against ``BASE_W + BEAT_W * (len + 1)``. The AR wait does not count while the router holds R, and the AW wait and W phase do not count while the router holds B, because a target may lower its readies when its response queue is full. Because a target may also wait for WVALID before it raises AWREADY, the AW wait counts only while a W beat is valid at the target or once the target has completed more W bursts than it has taken AWs (``aw_lead_q`` below zero), and it holds its count in the other cycles.

Fault control and sever
-----------------------

``tmon_fault_ctrl`` collects the violation and timeout flags of its port, each registered at its source. On the first one after connection it records the fault, sets the sever flop in the next cycle, and starts the target reset counter. Eight copies of the sever flop, placed by the slices, gate the target-side outputs in the cycle after. A port is severed three to four cycles after the offending transfer, against the interface's limit of eight. The record's address and ID are read from the table's SRAM in the cycles after the sever. From the cycle after the capture until the word has arrived, that table allocates nothing. An entry that retires in the cycle of the capture (a last beat that meets its own expiry) reaches the free list at the end of that cycle and could be allocated from the next one, so the hold starts exactly in time, and the recorded entry is never taken by another request before its word is read. In one cycle the lowest kind number wins, so violations take precedence over timeouts and ``FORCED`` comes last. The sever copies reset to one and stay set until the port first connects, so the same gates hold the target side quiet out of reset.

A sever also empties ``ar_slice_out``, ``aw_slice_out`` and ``u_w_queue`` towards nobody: their readies are forced high behind the cut, so no request or W beat held at the target survives into a later connection.

Severing gates only the target side. The router side keeps its protocol: beats already in the response queues drain to the router, and then the error responder takes the place of the target. It generates R beats (``SLVERR``, data zero) for the head of a live read ID slot, with ``rlast`` at the head's remaining length, and B responses for the head of a live write ID slot whose data is complete. Its beats enter stage 1 like the target's, on the same credit, and are counted by the same logic, so the tables drain through their normal retirement path. W beats of the router keep moving along the AW order and are discarded instead of passed to the target; the last beat of a burst marks it data complete.

Software asks for reconnection with ``CTRL.RECONNECT``, which the registers take only while the port is severed. The port reconnects once the target reset has ended and both tables are empty. In the cycle of reconnection the request gate holds, as it does for memory BIST (``request_hold`` is ``bist_hold_q`` or the reconnection condition), so a request at the gate is not allocated and waits until the port is connected. A request allocated in that cycle would be dropped as on a severed port while the error responder stops, so it would never be answered.

A fault captured in the cycle of reconnection wins: the port stays severed, the target reset starts again, and the reconnected pulse still clears the pending RECONNECT, so software must write it again after reading the new record.

On a severed port only the router-side kinds (``AR_UNSTABLE``, ``AW_UNSTABLE``, ``W_UNSTABLE``, ``W_LAST``) and ``FORCED`` can be captured, which matters in the cycle of reconnection. The wheels keep timing the severed connection's transactions while the responder answers them, and an expiry checked in the cycle in which the responder's last beat moves arrives together with the empty tables. It belongs to the old connection, so it is not recorded.

In core reset the target-side R and B readies are held low by two flops of each port that reset to zero, because the sever replicas that open them reset to one. Out of core reset every port first holds its target in reset for the reset value of ``TGT_RST_LEN``, with its request readies low and target responses discarded. Only then does it connect.

Configuration ring and crossings
--------------------------------

``tmon_ring_node`` parses two-word packets on ``ring_clk``, forwards what is not its own one cycle later and inserts its response when the access completes. ``tmon_ring_cdc`` moves each access to the core by a four-phase handshake: the ring side raises its request with the address, write flag and data held stable, the core side synchronizes the request, performs the access in ``tmon_regs`` and raises its acknowledge with the read data and status held stable, and the ring side captures them and lowers the request.

After a reset of either side alone, that side waits before its first request (or acknowledge) until it has seen the other side's handshake signal low for three consecutive cycles of its own clock through its synchronizer. A return left over from before the reset therefore finishes its handshake and is never taken as the answer to a new request. The ring side also synchronizes the core's reset state and answers at once with ``CORE_RESET`` while the core is in reset or when the core is reset during an access.

The TAP crosses to the core with levels: ``START`` through a synchronizer, and the mask captured by the core when the synchronized ``START`` rises (held data). The status returns the same way: ``DONE`` and ``RUNNING`` through synchronizers, and the results, held stable while ``DONE`` is set, captured by the TAP only when its synchronized ``DONE`` is set.

Every crossing path is bounded by one core period in the constraints.

Size
----

The figures in this section are of run 23's netlist, which the frozen RTL gave. The RTL has changed since in its W, R and B channels (stage 1 and the queues in place of the slices) and in the response checks. Its synthesis in run 37 has 121,018 cells and 18,310 um2 with the macros, against 118,480 cells and 17,981 um2, and that netlist has not been split by unit.

At ``ENTRIES`` = 48 the synthesized netlist of run 23 has 118,480 standard cells and the twelve SRAM macros. Of the cells, 20,075 are flops, 20 are clock gates and 13,326 are buffers that synthesis inserts for fanout. These figures come from the synthesis of run 23 (run records, the flow from a clean checkout), whose statistics report gives the total.

Because the netlist is flat, we split it by unit with these rules:

* Flops, clock gates and macros keep the names of the RTL's registers and instances and are counted by name. The 54 flops that synthesis leaves unnamed (the registered read ports of the free lists and of the AW order) count with their table. In the read table the live flags of the ID slots carry the name ``err_candidate``, which equals them there, and count with the slots.
* A combinational cell counts with the unit whose flops or output pins it drives, through any depth of logic. A cell that drives several units counts with the one among them whose flops also feed it, and otherwise with the one it reaches through the fewest gates (1,581 cells).
* A buffer counts with the cell that drives its input.
* The top level holds the seven output flops, the two tie cells and the buffers of the sixteen tied scan outputs.

The units then add up to 118,480 exactly. Because the flat synthesis merges equal registers and logic across units, the copies of a unit differ by up to 25 flops and 270 cells, and the figures per copy are means.

===============================  ======  ===============  ===============  ===========
unit                             copies  flops per copy   cells per copy   total cells
===============================  ======  ===============  ===============  ===========
register slices                  30      133              670              20,102
front end                        3       514              2,951            8,853
read table                       3       894              4,116            12,348
write table                      3       1,390            7,060            21,179
read ID slots (eight a table)    3       528              4,206            12,618
write ID slots (eight a table)   3       392              3,252            9,757
timer wheels with prescalers     6       480              3,018            18,108
fault controller                 3       99               705              2,116
error responder                  3       4                22               67
port control (``tmon_port``)     3       125              841              2,522
SRAM wrappers and BIST collars   12      45               384              4,606
registers                        1       347              2,178            2,178
ring node                        1       135              773              773
ring crossing                    1       181              746              746
TAP                              1       74               329              329
BIST sequencer                   1       77               563              563
reset synchronizers              3       2                5                15
reset buffers                    --      --               --               1,561
top level                        1       7                39               39
all units                                                                  118,480
===============================  ======  ===============  ===============  ===========

The flops per copy follow from the RTL:

* Register slice: two entries of its payload and three control flops. The payloads are 77 bits for AR and AW at the input and 83 at the output (with the entry number), 73 and 87 for W (with entry number and length), 75 for R and 10 for B. The ten slices of a port hold 1,330 flops.
* Front end: the 312-bit stall copy (77 + 77 + 73 + 75 + 10 bits) with five stall flags, the AR and AW wait timers (a 16-bit count and limit each), the W data-phase timer with its budget product (83 bits), and the flags, IDs and entries of the violations it reports.
* Read table: 7 flops per entry (issued and the 6-bit next pointer), 336 at 48 entries. The free list is a register file of 64 six-bit words, which with its pointers and count takes 403 flops. The other 155 are the SRAM store register, the fault record's address read, the length bypass, the chain link and the counters.
* Write table: 8 flops per entry (with data complete), 384 at 48 entries, the free list (403), the AW order, which is another 64-word register file with its pointers and count (403), and 200 for the W side, the SRAM store register and the rest.
* ID slot: 66 flops in the read table (live, ID 8, head, second, third, fourth and tail at 6 bits each, count 7, issued, stale, fresh, beats left 8, next length 8 and length wait) and 49 in the write table (live, ID, the five pointers, count, issued, stale and data complete).
* Timer wheel: 7 flops per entry (armed and the 6-bit due slot), 336 at 48 entries, the 64-bit write mask of the SRAM, the arm pipeline (34), the pointer, slots and expiry (30) and the prescaler (16).
* Fault controller: the 61-bit fault record, eight sever copies, the 16-bit target reset counter, the address read (9) and five state flops.
* SRAM wrapper and collar: 45 flops per memory in the collar. The wrapper's cells are the multiplexers that give BIST the macro's inputs.
* Registers: three 100-bit port configurations, the 32-bit read data and 15 control flops.
* Reset synchronizers: two flops each. The buffers that fan out the synchronous core and ring resets (1,536 and 25) have a row of their own.

Synthesis builds the free lists and the AW order as 64 words at both ends of the range, while their pointers wrap at ``ENTRIES - 1``. At 48 entries, 16 words of each (864 flops in the design) are never written or read.

The plan estimated about 52,000 instances from about 14,000 flops, which is 3.7 cells a flop. The netlist has 20,075 flops and 5.9 cells a flop (5.2 without the buffers of synthesis), so the plan was low on both counts:

* Flops. The difference lies in the structures that keep state in flops rather than in the SRAMs. The slices keep two full entries of every payload (3,990 flops), the front end keeps its stall copy (936), the ID slots keep five pointers and the prefetched lengths (2,760), and the wheels keep a due slot per entry and the 64-bit mask (2,880). The free lists and the AW order add 3,456 flops.
* Cells per flop. ASAP7 has no flop with a load enable or a synchronous reset. The 16,304 flops that load under an enable therefore need a multiplexer in front, and the 13,721 with a synchronous reset need a gate. The tables select among their entries with wide multiplexers (a pointer refill reads one of 48 next pointers, the free-list head is one of 64 words), the wheels compare 48 due slots with the pointer, and the ID lookup compares eight IDs on every request and response. The buffers of synthesis make up 11% of the count.

Between 48 and 64, each step of ``ENTRIES`` adds 498 cells on average, 87 of them flops (in each port, 7 in the read table, 8 in the write table and 7 in each wheel). We measured this by synthesizing run 23's sources at 64 entries with the flow's synthesis script outside the flow. At 48 entries the same script reproduces run 23's netlist bit for bit. At 64 entries the netlist has 126,452 cells and 21,467 flops. Of the 7,972 added cells, the tables take 2,969, their ID slots 1,582 (the refill multiplexers widen), the wheels 3,360 and the reset buffers 260, and the rest of the design moves by less than 200 cells, as synthesis varies.

The final database of run 23 has 121,288 cells (the SLVT check's count in the run records), 2,808 more than synthesis. The floorplan stage removes all 13,326 buffers of synthesis, and the flow then inserts its own: port and repair buffers at placement, the clock tree, hold buffers, the two lockup latches of the scan chains and the buffers of the ECO stage. The final database has not been split by unit.

Clocks and resets
-----------------

============  ===========================  =================================================================
clock         period                       registers
============  ===========================  =================================================================
``clk``       1.176 ns (10 ns in shift)    ports, tables, wheels, registers, core side of the crossings, BIST
``ring_clk``  10 ns                        ring node and ring side of the register crossing
``tck``       40 ns                        TAP and its MBIST data registers
============  ===========================  =================================================================

The three clocks are asynchronous in mission and BIST modes. In scan shift ``clk`` and ``ring_clk`` come from one tester clock.

In shift mode the constraints therefore time ``ring_clk`` against ``clk`` as one clock, for the two places where a chain passes from one to the other through a lockup latch. The same timing would also hold the functional crossings from the ring to the core to the core clock's hold, which their trees (about 90 ps of insertion on ``ring_clk`` against 320 ps on ``clk`` at the slow corner) miss by up to 186 ps. With ``scan_en`` at 1 every scan flop takes its scan input, and the Liberty's hold checks on its D input are conditioned on SE low; the cell's default D check, which has no condition, is the one that OpenSTA keeps. The shift constraints cut the hold check from ``ring_clk`` to the D inputs of the crossing's core-side scan flops, and keep their setup. The chain check holds the condition that this rests on: every scan flop takes SE from ``scan_en`` through buffers alone.

Core and ring flip-flops have synchronous resets from their domain's ``tmon_reset_sync``, because no ASAP7 scan flip-flop has an asynchronous reset. The synchronizer asserts asynchronously and releases after two clock edges; in test mode its output is bypassed by the reset pin, so scan controls it. The TAP's flip-flops are not scanned and use asynchronous resets from ``u_rst_tck``, because IEEE 1149.1 requires TRST to act without TCK: a powered-up TAP with a random state and a static TCK could otherwise hold a BIST request that stops the ports.

Clock gates (``tmon_clock_gate``, test enable from ``test_mode``) serve the BIST sequencer and collars, each error responder, the fault records and the configuration registers.

Clock tree
~~~~~~~~~~

The clock enters at the south centre. The tree is built of BUFx12 with clock wires estimated on M5, and its 64 upper nets are routed on the tree builder's non-default rule of double spacing. The register tree of ``clk`` has seven to eight levels and about 380 ps of insertion delay at the slow corner. The clock gates and the 24 SRAM clock pins hang on a separate shallow branch, which the builder balances with the register tree by 51 delay buffers. The plan hung the SRAM clocks on an early tap of the tree, so that useful skew would meet most of their inputs' 50 ps hold. A trial of that on the first full pass made the SRAM clocks late instead, because the taps early enough lay far from the macros (run 14 in the run records), so the SRAM inputs' hold is met by hold buffers like every other path. Most hold buffers sit on scan paths, where a flop's scan input is driven straight from its neighbour's output and the skew between leaves of the tree exceeds the flop's clock-to-output at the fast corner.

After the tree the SDC is read again, so that the port delays follow the tree's mean arrival at the port registers, and setup and hold are repaired at both corners together. The sign-off modes hold ``scan_en`` and ``test_mode`` constant. The flow leaves them free for repair, so that both inputs of every scan flop and reset bypass are repaired, and cuts only the paths from the two pins themselves, which no mode times.

Before that repair the port registers of ``clk`` are held to the sign-off's port-skew bound, 5% of the period (58.8 ps) around their mean clock arrival. The builder balances the branches behind clock gates coarsely, and a chain that starts or ends on a BIST collar's gated flop made that flop a port register 65 to 78 ps early at the slow corner (runs 23 and 24). A port register more than half the bound early gets up to three BUFx2 on its clock pin, until it is within a quarter of the bound. The other quarter is left for the difference between the placement estimate and the extracted wires, and the hold repair that follows covers the scan input of the delayed flop.

Repair margins and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Slew and capacitance are repaired on the placer's and then the global router's wire estimates, which read low against the extraction of the routed wires. On run 23 the loads of one high-fanout net had 308 ps of slew by the global route's estimate and 395 ps extracted, 1.28 to 1.29 times as much. Every repair therefore aims 30% under the Liberty limit of 320 ps (``SLEW_MARGIN``), which covers that ratio with some room.

The margin does not cover the densest nets. In run 24 a BUFx24 that drives 140 loads in a 14 x 9 um patch of port 2's column read 133 to 160 ps on the global route's estimate and up to 327 ps extracted, twice as much, and the ECO stage split its loads. A net like this one should get a buffer tree from the repair itself, with a fanout bound for the flow's repair alone (the sign-off constraints set none), and that is the next change to the flow.

The detailed router runs its passes until no marker is left. Four passes had left 71 markers on run 23, single M2 end-of-line keep-outs and M3 and M4 spacings to the power rails, spread over the core with no global-route overflow beneath them. The same design routed from the same global routes reached none in its seventh pass, so no setting was changed for them.

The router's memory is set by its passes' worker batches. It sorts the workers of a pass into the four fields of a 2 x 2 checkerboard and keeps every worker of a field until the field is done, so memory rises and falls four times a pass, and the peak follows the densest field's share of the core, not the thread count (41,488 MB on 12 threads, 40,721 MB on 8, runs 27 and 28). The C library's allocator keeps what the router frees, which took earlier runs to 46 to 48 GB, so the router runs on jemalloc, which returns it within a second. Eight threads are kept because 12 gained little time and cost 0.8 GB. The route stage's peak was 239 MB under the 40 GB bound (40,960 MB) on the frozen RTL and 304 MB over it on the repaired RTL (41,264 MB, run 37), and the router has no setting for its batch size.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage after the route (``flow/eco.tcl``, its own flow variant) times the routed database with parasitics extracted from its wires and mends what is left:

* a pin over its slew or capacitance limit: its driver takes the next drive strength of its family, and a driver that is already the strongest keeps its cell while its loads are split, in order of position, into groups of at most 24 behind a BUFx12 each;
* a hold endpoint under the margin below at the fast corner: one cell of its path takes the next slower threshold voltage (SLVT to LVT, LVT to RVT), nearest the endpoint first, as long as the worst setup at the slow corner stays over 10 ps. The flavors of an ASAP7 cell share their layout and pins (only the threshold-voltage layers differ), so the wires stay;
* a hold endpoint that no swap brings over the margin: up to four BUFx2 in front of it;
* new and resized cells are then legalized with every other cell locked, their nets get global routes and lose what wires they had, and the detailed router routes them.

The detailed route runs in a session of its own (``flow/eco_route.tcl``) on the edited database, which keeps its global routes. The edits and the incremental global route stay on the C library's allocator, under which that global route runs through (under jemalloc it stopped with a segmentation fault on run 28), and the route runs on jemalloc as the route stage does. On run 28's database the two sessions gave the same database as one, and the router peaked at 40,136 MB against 46,969 (run 29).

With nothing to mend, the stage writes the database as it read it.

The margin is 5 ps of hold slack at the fast corner on every endpoint, on top of the SDC's 8 ps hold uncertainty. The 5% early derate on cells and nets and the SRAMs' own 10% derate already cover variation of delays, but a derate scales delays and not checks. The SRAM's hold requirement at its inputs (50 ps) comes from its typical view alone, and 5 ps is the same 10% of it. The worst hold endpoints of run 23 were SRAM write-data inputs, so the one margin is applied to every endpoint. The ECO stage judges it with the extraction of the routed database and the flow's constraints. On run 24 it reached 5.15 ps there, and sign-off's timing of the final database gave +5.1 ps at the fast corner in every mode. The flow's constraints, which leave ``scan_en`` free, read 4.1 ps at one scan input.

The detailed router keeps the wires of a net that has them. On a small block of the flow's examples (431 nets) that had been routed, five buffers were added and only their nets lost their wires. The router then rerouted those ten nets and six neighbours to clear its markers, and left 425 nets as they were. It still visits every region in its first pass, so on this design an ECO with new cells costs at least one first pass of the router (24 min on run 24, against 1 h 54 min for the route stage's passes).

The resizer times a database read from disk with no wires (EST-0027) rather than its extracted parasitics, and a trial of its hold repair that way inserted 343 buffers against one real miss. The stage therefore makes its edits itself and judges each with the extraction. OpenRCX re-encodes each wire that it extracts as a path and drops the router's patches (the small M2 shapes that give vias their enclosure), so the extraction runs in a session of its own (``flow/eco_extract.tcl``) that writes only the SPEF, and the finishing stage extracts the final database after it has been written.

On run 24 the ECO stage split one net behind six buffers, and the router, with every other wire kept, stopped in its third pass with DRT-1231 on a pin that no edit had touched. The stage now removes the wires of such a net too and routes again, up to three times. The split itself is no longer needed, since the placement's repair holds every net to 64 loads (Repair margins and routing), and run 28's ECO stage rerouted its 13 nets to zero markers in four passes without a retry.

The clock tree's upper nets carry its non-default rule, which keeps the layers' widths and doubles their spacing. The route stage meets it, but the ECO route, reading those nets back with their wires, judged them again by the rule at buffer pins beside the rails, where neither pin nor rail can move, and run 39 ended with 204 markers that no pass removed. The ECO route therefore takes the rule off every net that keeps its wires, so they are judged by the layers' own spacing, as sign-off's DRC judges them. Any marker left at the end sends its signal nets back to the router without wires, as DRT-1231 does, within the same three retries. Run 40 then routed its eight nets to zero markers in five passes.

Floorplan
---------

The floorplan follows the data flow of a port: pins on the north edge, slices and front end behind them, the tables' flops and ID slots in the middle, and the SRAMs at the south edge.

Outline
~~~~~~~

The core is three times as long as it is deep and is sized for 52% utilization (standard cells and macros over the core, taps, fill and decap aside) at the routed stage. The outline is fixed at RTL freeze from the first full pass (run 14 in the run records). After scan, the clock tree and repair, the cells and macros take 20,380 um2, 47.7% of that pass's 358.02 x 119.34 um core. For 52% the core needs 39,190 um2. With the width a multiple of 1.62 um, so that the depth is a whole number of 0.27 um rows, the frozen core is 343.44 x 114.48 um (39,317 um2, 51.8% at that area), with a margin of 2.16 um to the die, which is 347.76 x 118.80 um (41,314 um2).

The plan's estimate was 275 x 92 um for 11,500 um2 of synthesized cells and macros. The design synthesizes to 17,981 um2 in run 23, for the reasons given under Size.

Columns and macros
~~~~~~~~~~~~~~~~~~

Each port owns a third of the core's width, port 0 to the west, which matches the order of its pins on the north edge. Its four SRAMs (8.36 x 28 um) stand on the south edge in two pairs: read wheel and read table in the west half of the column, write table and write wheel in the east half. The macros of a pair face each other, MY then R0, across a 10.8 um channel that holds the pins' escapes and buffers, so both turn their pins (all on the left edge, M4) towards the table logic above. A soft blockage keeps placed logic out of the channel and leaves room for repair and hold buffers. The halo on the other three sides is 1.08 um. Macro origins sit on 0.432 um in x and 2.16 um in y, so that the pins meet M4 tracks.

The shared units (ring node and crossing, registers, TAP, BIST sequencer) are placed by the placer near their pins at the south centre.

Pins
~~~~

The north edge carries the six AXI4 interfaces, 1,932 pins, in the router's order: targets 0, 1 and 2 from west to east, for each the request interface then the target interface, within an interface AR, R, AW, W and B, within a channel valid, ready, ID, then the AXI4 specification's order, buses MSB first. The pins alternate between M5 and M7, and a check in the pin script fails if two pins of one layer come closer than two tracks; the edge would hold them down to 124 um. The ring, TAP, scan, interrupt, reset and clock pins are on the south edge, the clock at its centre.

A port's pins lie over its own column, but the channels' order is the router's, so a channel's pins are not next to its logic. The 470 ps budget at the pins leaves about 630 ps from pin to the slice's flop, which the slices meet by sitting in the pin band.

Power grid
~~~~~~~~~~

Signals route on M2 to M7. Power uses M1 and M2 rails, straps on M5, M6 and M7 at a 2.7 um pitch (0.12, 0.288 and 0.544 um wide), and M8 and M9 strap pairs (2 um wide, 1.125 um apart, every 6.25 um) with a pair centred on every bump row and column. The bumps are assumed on a 50 um checkerboard centred on the core (integration notes). The SRAMs' M4 supply bars are picked up by M5 straps over each macro. Vias above M6 have explicit cut pitches, because the default arrays break the via spacing rules.

At the kit's usual 5.4 um pitch on M5 to M7 the grid dropped 3.03% of the supply on the floorplan, with the bump sources and an estimated 50 mW (run 2); at 2.7 um it dropped 1.84% on the earlier 358.02 um core (run 13). On the frozen outline the bump grid has seven columns instead of eight, and the same estimate drops 1.93% on VDD and 2.37% on VSS (run 16), just inside the 2.4% limit. All are estimates, and they also drew the timer's own power of every cell, 137 mW at the slow corner on top of the estimate, which made run 16's figure about four times too high (run 36). Without it, at the measured 130.2 mW, of which sign-off puts 80.5 mW in the SRAMs, and at the slow corner's 0.63 V, the check gives 1.79% on VDD and 2.09% on VSS on the repaired RTL's floorplan (run 38), and the flow's model agrees with sign-off's analysis within 0.07 points at the same load and supply (run 36). The cost is signal capacity on M5 to M7, which global routing must judge.

Test
----

Scan: every core and ring flip-flop except the TAP's and the reset synchronizers', in 16 chains ordered by placement and stitched by the flow, with a lockup latch wherever a chain passes from one clock to the other. Chain lengths differ by at most one flop, lockup latches aside. The scan ports are in the RTL from the start with the outputs tied low.

The chains are stitched after global placement, when the placer has already buffered the ports, and the resizer never repairs a net that reaches a port. The stitching therefore puts a BUFx4 at each ``scan_in`` and ``scan_out`` pin, so that the long wire from the south-centre pins to a chain's end lies between cells, where repair can buffer it. Without them one chain's last flop (an SDFHx1) drove 119 um of wire to ``scan_out`` at 494 ps of slew against the limit of 320 ps (run 23).

Memory BIST: ``tmon_mbist_seq`` broadcasts the March step to every collar through one pipeline register per port. Each collar generates addresses and data, compares its memory's read data locally and keeps a sticky fail flag and its first failing address. The sequencer collects the results for the TAP. All twelve collars run every test, because the step is one broadcast; the mask selects which results count.

The step is eight bits: an operation in bits 7 to 5 (idle, clear, load, read, write, read with a write to the previous address, write alone), the checkerboard background in bit 4, data inversion in bit 3, the write mask in bits 2 and 1 (all bits, checkerboard, inverse checkerboard) and address advance in bit 0. The data at address ``a`` is the checkerboard word (``0x5555...`` at even addresses, ``0xAAAA...`` at odd) or zero, inverted when bit 3 is set. The sixteen elements are March C- on the checkerboard background (six elements), March C- on the solid background (six), a masked write of ones through the checkerboard mask and its read-back with the inverse mask, a read of ones while writing zeros to the previous address, and a final read of zeros. The read-while-write element uses the solid background, because neighbouring checkerboard words are each other's inverse and would hide a read corrupted by the write. A run is 1,601 accesses with 16 loads and one clear, and 1,641 cycles from the synchronized start to ``DONE``, so 1,642 to 1,643 cycles from ``START`` in the TAP, as the synchronizer takes one or two.
