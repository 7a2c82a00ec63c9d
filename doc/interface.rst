Hickory-TMON interface
======================

Hickory-TMON (top level ``tmon``) passes three AXI4 links from the NoC router to their targets and monitors every transfer on them. This document gives what is seen at the pins and in the registers, in enough detail to verify the block from it. The internal design is in the specification (``doc/spec.rst``).

Conventions
-----------

* All AXI4 signals follow the AMBA AXI4 protocol specification. Every link has 64-bit data, 40-bit addresses and 8-bit IDs, and no user signals.
* A cycle is one period of ``clk`` unless another clock is named. A transfer is accepted on the rising edge of ``clk`` at which its valid and ready are both high.
* Port ``p`` is 0, 1 or 2. ``s{p}_axi_*`` is the router side (the block is the subordinate), ``m{p}_axi_*`` the target side (the block is the manager).
* Register fields not listed read as zero and ignore writes. Reset values are given in hexadecimal.

Pins
----

AXI4 links
~~~~~~~~~~

Each of the six interfaces carries the full AXI4 signal set without user signals.

==========  =========================================================================================================  ====
channel     signals (router side ``s{p}_axi_``, target side ``m{p}_axi_``)                                             bits
==========  =========================================================================================================  ====
AW          ``awid[7:0] awaddr[39:0] awlen[7:0] awsize[2:0] awburst[1:0] awlock awcache[3:0] awprot[2:0] awqos[3:0]``    77
            ``awregion[3:0]``, with ``awvalid`` and ``awready``
W           ``wdata[63:0] wstrb[7:0] wlast``, with ``wvalid`` and ``wready``                                              73
B           ``bid[7:0] bresp[1:0]``, with ``bvalid`` and ``bready``                                                        10
AR          as AW with the prefix ``ar``                                                                                   77
R           ``rid[7:0] rdata[63:0] rresp[1:0] rlast``, with ``rvalid`` and ``rready``                                      75
==========  =========================================================================================================  ====

On the router side AW, W and AR are inputs and B and R are outputs, with the readies in the opposite direction. The target side is the mirror image.

Other pins
~~~~~~~~~~

======================  =========  ==========  ===============================================================
pin                     direction  clock       function
======================  =========  ==========  ===============================================================
``clk``                 in                     core clock, 850 MHz
``rst_n``               in         async       core reset, active low
``ring_clk``            in                     register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``          in         async       ring reset, active low
``tck``                 in                     TAP clock, up to 25 MHz, asynchronous to ``clk``
``trst_n``              in         async       TAP reset, active low, acts without ``tck``
``fault_irq``           out        clk         interrupt to the safety controller, level
``fault_severed[2]``    out        clk         port ``p`` is severed
``tgt_rst_req[2]``      out        clk         reset request for the target of port ``p``, active high
``ring_in_valid``       in         ring_clk    ring word valid from the upstream node
``ring_in_data[31]``    in         ring_clk    ring word from the upstream node
``ring_out_valid``      out        ring_clk    ring word valid to the downstream node
``ring_out_data[31]``   out        ring_clk    ring word to the downstream node
``ring_node_id[3:0]``   in         static      this block's node number on the ring, a strap
``tms``, ``tdi``        in         tck         IEEE 1149.1 test mode select and data in, sampled on the rising edge
``tdo``                 out        tck         IEEE 1149.1 data out, changes on the falling edge
``scan_in[15:0]``       in         clk         scan chain inputs
``scan_out[15:0]``      out        clk         scan chain outputs, tied low in the RTL until scan is stitched
``scan_en``             in         clk         scan shift enable, 0 in mission mode
``test_mode``           in         static      1 in scan test, 0 in mission mode and during memory BIST
======================  =========  ==========  ===============================================================

Bus widths in the table are written as the index of their top bit.

Normal operation
----------------

Pass-through
~~~~~~~~~~~~

Every channel passes through a register slice. A transfer accepted on one side appears on the other side two cycles later at the earliest, and the order of transfers on each channel is kept. The payload is passed unchanged. ``s{p}_axi_awready``, ``s{p}_axi_wready``, ``s{p}_axi_arready``, ``m{p}_axi_rready`` and ``m{p}_axi_bready`` are driven by flip-flops, with no path from an input.

The block is a subordinate that needs the address before the data: a W beat is taken from the router only after the AW of its burst has been accepted. A W beat that arrives first waits with ``wvalid`` high, which AXI4 allows.

Each port holds at most 48 read and 48 write transactions open at once, on at most 8 distinct read IDs and 8 distinct write IDs. A request that would exceed either count waits in the port's input slice until a transaction retires. Each request channel holds two requests there, so at most two requests beyond the limits are accepted from the router before its ready falls, and neither reaches the target before it has a table entry. A transaction is open from its entry into the table until its last R beat or its B response has been accepted by the block from the target (or produced by the error responder).

At full rate every port accepts one AR, one AW and one W beat per cycle and passes one R beat and one B response per cycle, with any mix of IDs, including eight IDs live at once and same-ID responses back to back.

Protocol checks
~~~~~~~~~~~~~~~

The block checks every transfer that enters it, from the router and from the target. Each check that fails is a violation of the kind given, and severs the port.

======  ==================  =====================================================================================
kind    name                failing case
======  ==================  =====================================================================================
0x1     ``AR_UNSTABLE``     router drops ``arvalid`` before ``arready``, or changes the AR payload while stalled
0x2     ``AW_UNSTABLE``     the same on AW
0x3     ``W_UNSTABLE``      the same on W
0x4     ``W_LAST``          ``wlast`` on a beat other than beat ``awlen`` of its burst, or missing there
0x5     ``R_UNSTABLE``      target drops ``rvalid`` before ``rready``, or changes the R payload while stalled
0x6     ``R_UNEXPECTED``    an R beat whose ID has no read that the target had accepted before the beat and not completed
0x7     ``R_LAST``          ``rlast`` on a beat other than beat ``arlen`` of the oldest open read with its ID, or missing there
0x8     ``B_UNSTABLE``      the same as 0x5 on B
0x9     ``B_UNEXPECTED``    a B response whose ID has no write whose AW and last W beat the target had both accepted before it
0xA     ``TIMEOUT_AR``      the target holds ``arready`` low with ``arvalid`` high for ``AR_WAIT`` counted cycles
0xB     ``TIMEOUT_AW``      the target holds ``awready`` low with ``awvalid`` high for ``AW_WAIT`` counted cycles, of which only those with W data at the target count
0xC     ``TIMEOUT_W``       the counted cycles with ``wvalid`` high and ``wready`` low in one burst exceed ``BASE_W + BEAT_W * (awlen + 1)``
0xD     ``TIMEOUT_R``       the last R beat of a read does not arrive within its read budget
0xE     ``TIMEOUT_B``       the B response of a write does not arrive within its write budget
0xF     ``FORCED``          software wrote ``CTRL.FORCE_SEVER``
======  ==================  =====================================================================================

Every R beat and B response is checked in the cycle after it crosses the target pins, against the transactions that the target had accepted before the cycle of the transfer, whatever waits ahead of it in the block. A response in the same cycle as its request's handshake, or before it, is unexpected. Every W beat is checked in the same way in the cycle after it crosses the router pins.

Payload stability is checked over all payload bits of the channel, including bits that AXI4 lets a manager change between bursts. RRESP and BRESP values are not judged. The target may return R beats of different IDs interleaved, and same-ID beats in request order. A response is matched to the oldest open transaction with its ID.

Only cycles charged to the target are counted. A cycle in which ``s{p}_axi_rvalid`` is high and ``s{p}_axi_rready`` is low (the router holds back read data) is not counted against the AR wait or the read budget. A cycle in which ``s{p}_axi_bvalid`` is high and ``s{p}_axi_bready`` is low is not counted against the AW wait, the W data phase or the write budget. Router backpressure therefore never leads to a timeout.

A target may wait for WVALID before it raises AWREADY, so a cycle of the AW wait is counted only while ``m{p}_axi_wvalid`` is high, or once the target has taken the last W beat of the waiting AW's burst. The second case is tracked as a count of the W bursts that the target has completed less the AWs that it has taken, since the port last connected, up to the cycle before. In any other cycle of the wait, for example while the router holds back the burst's data, the count holds its value. A target that keeps ``awready`` low while it is offered W data, or after it has taken the burst's data, is timed out as before.

Timeout budgets
~~~~~~~~~~~~~~~

The read and write budgets are counted in ticks of a prescaler, one tick every ``2^PRESCALE`` counted cycles. A read starts its budget when the target accepts its AR, and a write when the target has accepted both its AW and its last W beat. The budget is scaled by the work that the target still owes on that table at that moment:

* read budget = ``BASE_R + BEAT_R * n``, where ``n`` is the number of R beats owed by the target on this port, this read's beats included;
* write budget = ``BASE_B + RESP_B * n``, where ``n`` is the number of B responses owed by the target on this port, this write's included.

Either budget is clamped to the range 1 to 62 ticks. A transaction with a budget of ``b`` ticks times out between ``b`` and ``b + 2`` ticks after it starts, plus at most 4 cycles of detection. It never times out while fewer than ``b`` ticks have passed.

Sever and error responses
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first violation or timeout the port is severed:

1. ``fault_severed[p]`` rises, and the target side is cut off at most 8 cycles after the offending transfer was present at the pins (for a timeout, after the budget ran out). From then on ``m{p}_axi_arvalid``, ``awvalid`` and ``wvalid`` are low and all target-side outputs other than the readies are zero. ``m{p}_axi_rready`` and ``m{p}_axi_bready`` are high, and every R and B transfer from the target is discarded.
2. A beat that failed a check is never passed to the router, nor is any beat behind it on that channel. Beats that had passed their checks before the sever are delivered to the router. An AR, AW or W transfer that fails its stability check in the cycle in which the block takes it is passed on, and may reach the target before the cut.
3. ``tgt_rst_req[p]`` is high for ``TGT_RST_LEN`` cycles, starting within 8 cycles of the sever.
4. The fault record of the port is written and ``IRQ_STATUS`` bit ``p`` is set. ``fault_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.
5. The error responder answers every open transaction and every new one with ``SLVERR`` (``2'b10``). An R beat of the responder has ``rdata`` zero. Reads that were partly delivered are completed with their remaining beats, so every read gets exactly ``arlen + 1`` beats. A write is answered only after its last W beat: W beats of accepted writes are still taken from the router and discarded, and the B response follows the burst's last beat. While the port is severed a burst ends on its beat number ``awlen``, whatever its ``wlast``, because a router that broke the WLAST rule still sends ``awlen + 1`` beats. New AR and AW from the router are accepted and answered in the same way, within the usual limits of 48 transactions and 8 IDs per table.
6. Responses of different IDs may come in any order. Responses of one ID keep the order of their requests, across the sever too.

The port stays severed until software writes ``CTRL.RECONNECT`` while it is severed. The request waits until the target reset has ended and both tables are empty, then the port reconnects, the fault record is cleared and ``fault_severed[p]`` falls. Later faults on a severed port are not recorded. In the cycle of reconnection a router violation (kinds 0x1 to 0x4) or ``FORCED`` is recorded and keeps the port severed, while a target-side violation or a timeout, which belongs to a transaction of the severed connection, is not. In the cycle in which the port reconnects it takes no AR or AW from its input slices, and ``s{p}_axi_arready`` and ``s{p}_axi_awready`` are low in the cycle after it, which is the last cycle in which ``fault_severed[p]`` is high. A request that was waiting is passed to the target once the port is connected.

Memory BIST
~~~~~~~~~~~

The twelve memories are tested through the TAP. When ``MBIST_CTRL.START`` is set, every port stops taking new AR and AW into its tables within 8 cycles. Each port accepts at most two more of each from the router, and they wait in the port until the test ends. W beats of accepted writes and all responses keep flowing. Once every table is empty, the test runs on all twelve memories at once. A memory's mask bit selects whether its result is reported: a memory whose bit is clear never shows a failure. When it completes, ``MBIST_STATUS.DONE`` is set, the results hold until ``START`` is cleared, and the ports accept requests again. A timeout cannot occur while the ports are stopped with nothing open.

The test is March C- over checkerboard and solid (all zeros) data backgrounds, followed by a masked-write element and a read-while-write element on the solid background. It runs at the core clock, 1,641 cycles from the synchronized ``START`` to ``DONE`` when the tables are already empty (section TAP gives the count by step). After a test every memory holds zeros.

Resets
------

Each reset acts on its own domain. Every reset is asserted asynchronously and released in step with its own clock: from the first rising edge of the domain's clock after its reset pin falls, the domain's registers hold their reset values, so ``ring_out_valid`` is low and the AXI request readies are low from that edge on. In the TAP the reset acts at once, without an edge.

* ``rst_n`` clears every table, the fault records, the configuration registers and memory BIST control in the core. While ``rst_n`` is low and for the target reset time after it, the port holds ``s{p}_axi_arready``, ``awready`` and ``wready`` low, and ``tgt_rst_req[p]`` high. ``tgt_rst_req[p]`` falls, and the request readies can rise, on the (``TGT_RST_LEN`` + 1)th rising edge of ``clk`` after the core leaves reset, the 65th at the reset value of ``TGT_RST_LEN``. ``fault_severed[p]`` is low from the first rising edge of ``clk`` after ``rst_n`` falls until the port is first severed. ``m{p}_axi_rready`` and ``bready`` are low from that same edge until the core leaves reset, so no target response is taken while the core is in reset. During the target reset time, from the next edge on, they are high and target responses are taken and discarded. Then the port connects, and a request in the first cycle after that is accepted normally. A core reset alone loses every open transaction, so the router's links must be reset together with the core (see the integration notes).
* ``ring_rst_n`` clears the ring node and its half of the crossing to the core. A request being served is lost without a response. The node leaves reset on the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises (its reset synchronizer). Forwarding starts again in the cycle after that edge, and a request whose header arrives in that cycle is served normally. Words that arrive earlier are lost.
* ``trst_n`` puts the TAP into Test-Logic-Reset with IDCODE selected and clears ``MBIST_CTRL`` at once, without ``tck``. A running memory test is stopped, the tables are cleared and the ports accept requests again. The TAP leaves reset on the second rising edge of ``tck`` after ``trst_n`` rises, so TMS must be held high until then, as it is in Test-Logic-Reset anyway. TMS is followed from the next rising edge on.
* The core leaves reset on the second rising edge of ``clk`` after ``rst_n`` rises. The target reset time counts from there.

A ring access reaches the core registers only while the core is out of reset. An access while ``rst_n`` is low, or one interrupted by a core reset, is answered with status ``CORE_RESET`` and data zero.

Register ring
-------------

The ring carries 32-bit words on ``ring_clk``. A packet is two consecutive words with ``ring_in_valid`` high: a header, then a data word. Packets are separated by at least one idle cycle (``ring_in_valid`` low), and a node takes the first valid word after an idle cycle as a header, so a packet cut by a reset never shifts the packets after it. A word that is not taken by this node is passed to ``ring_out`` exactly one ``ring_clk`` cycle later. The ring controller keeps at most one request on the ring at a time and waits for its response before the next.

========  ==========  ================================================================
bits      field       meaning
========  ==========  ================================================================
31:28     ``NODE``    destination node number
27        ``RSP``     0 request, 1 response
26        ``WRITE``   1 write, 0 read
25:24     ``STATUS``  in a response: 0 OK, 1 ``DECODE_ERROR``, 2 ``CORE_RESET``; 0 in a request
23:12     reserved    0
11:0      ``ADDR``    register byte address, a multiple of 4
========  ==========  ================================================================

A request with ``RSP`` 0 and ``NODE`` equal to ``ring_node_id`` is taken off the ring. The node performs the access in the core and then sends a response packet: the same header with ``RSP`` set and the status filled in, then the read data (zero for a write). A response, or a request for another node, passes through. An address that maps to no register gives ``DECODE_ERROR``; a write there changes nothing and a read returns zero. The response leaves the node at most 16 ``ring_clk`` cycles after the request's data word arrived.

Registers
---------

Byte addresses. Port ``p`` has its registers at ``0x100 * (p + 1)``.

Global registers
~~~~~~~~~~~~~~~~

=======  ==============  ======  ===========  ==========================================================
address  name            access  reset        fields
=======  ==============  ======  ===========  ==========================================================
0x000    ``ID``          RO      0x544D0100   block identifier and version
0x004    ``IRQ_STATUS``  W1C     0x0          bit ``p``: port ``p`` has a recorded fault
0x008    ``IRQ_ENABLE``  RW      0x7          bit ``p``: bit ``p`` of ``IRQ_STATUS`` drives ``fault_irq``
=======  ==============  ======  ===========  ==========================================================

Port registers
~~~~~~~~~~~~~~

======  ==================  ======  ==========  =================================================================================
offset  name                access  reset       fields
======  ==================  ======  ==========  =================================================================================
0x00    ``CTRL``            RW      0x0         [0] ``RECONNECT``: write 1 on a severed port to ask for reconnection, reads 1 while the request waits;
                                                [1] ``FORCE_SEVER``: write 1 to sever the port (kind ``FORCED``), reads 0
0x04    ``STATUS``          RO      (varies)    [0] severed; [1] target reset active; [2] connected; [3] read table empty;
                                                [4] write table empty; [14:8] open reads; [22:16] open writes
0x08    ``PRESCALE``        RW      0x4         [3:0] ``PRESCALE``: one tick every ``2^PRESCALE`` counted cycles
0x0C    ``BUDGET_R``        RW      0x0110      [5:0] ``BASE_R`` ticks; [13:8] ``BEAT_R`` ticks per owed beat
0x10    ``BUDGET_B``        RW      0x0110      [5:0] ``BASE_B`` ticks; [13:8] ``RESP_B`` ticks per owed response
0x14    ``BUDGET_W``        RW      0x100100    [15:0] ``BASE_W`` cycles; [23:16] ``BEAT_W`` cycles per beat
0x18    ``ADDR_WAIT``       RW      0x04000400  [15:0] ``AR_WAIT`` cycles; [31:16] ``AW_WAIT`` cycles (0 acts as 1)
0x1C    ``TGT_RST_LEN``     RW      0x40        [15:0] target reset length in cycles (0 acts as 1)
0x20    ``FAULT_INFO``      RO      0x0         [31] valid; [27:24] kind; [23:16] ID; [13:8] entry; [7] table (0 read, 1 write);
                                                [6] entry field valid
0x24    ``FAULT_ADDR_LO``   RO      0x0         [31:0] address bits 31:0 of the faulting transaction, when the entry is valid
0x28    ``FAULT_ADDR_HI``   RO      0x0         [7:0] address bits 39:32
======  ==================  ======  ==========  =================================================================================

The fault record holds the first fault after connection. Its ID is the offending beat's or transaction's ID (zero for ``FORCED``, ``AR_UNSTABLE``, ``AW_UNSTABLE`` and ``W_UNSTABLE``, where the ID itself may be the field that changed, and for ``R_UNSTABLE`` and ``B_UNSTABLE`` the ID that the beat carried before the change). The entry is the open transaction that the fault concerns, where there is one: the read or write that timed out, the oldest read of the ID for ``R_LAST`` and ``R_UNEXPECTED`` of a read not yet accepted by the target, the oldest write of the ID for ``B_UNEXPECTED`` of a write whose AW or last W beat the target has not accepted, and the burst being written for ``W_LAST`` and ``TIMEOUT_W``. Other kinds have no entry (bit 6 is 0). Bit 7 is 1 for ``AW_UNSTABLE``, ``W_UNSTABLE``, ``W_LAST``, ``B_UNSTABLE``, ``B_UNEXPECTED``, ``TIMEOUT_AW``, ``TIMEOUT_W`` and ``TIMEOUT_B``, and 0 for the other kinds, ``FORCED`` included. The address fields hold that entry's address, and are valid within 8 cycles of the sever.

TAP
---

The TAP controller follows the IEEE 1149.1 state diagram on ``tck`` (up to 25 MHz). Its instruction register is 4 bits long and captures ``0001``, and Test-Logic-Reset selects IDCODE. The block has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not implemented, and every code not listed below selects BYPASS.

================  =======================  =====================  ================================================================
instruction       IR code                  data register, bits    function
================  =======================  =====================  ================================================================
``IDCODE``        0001                     identification, 32     captures 0x17E0A001 (version 1, part 0x7E0A, no manufacturer
                                                                  code assigned, bit 0 one)
``MBIST_CTRL``    1000                     BIST control, 13       captures the current value, and Update-DR writes the shifted one
``MBIST_STATUS``  1001                     BIST status, 24        captures the test result, and Update-DR has no effect
``BYPASS``        1111 and every other     bypass, 1              captures 0
================  =======================  =====================  ================================================================

Every scan is least significant bit first. The bit applied on TDI in the first Shift-IR or Shift-DR cycle ends in bit 0, and TDO shows the captured bit 0 in that cycle. A scan longer than the register passes the excess bits through to TDO. ``tdo`` changes on the falling edge of ``tck`` and is zero outside Shift-IR and Shift-DR. Test-Logic-Reset, entered through ``trst_n`` or five TMS ones, selects IDCODE and clears ``MBIST_CTRL``, which stops a running test.

==============  =====  ===============  ===============================================================================
register        bits   field            meaning
==============  =====  ===============  ===============================================================================
MBIST_CTRL      0      ``START``        1 requests the test. The core takes it through a synchronizer.
MBIST_CTRL      12:1   ``MASK``         bit ``1 + i`` set: the result of macro ``i`` counts. A macro whose bit is clear
                                        never shows a failure.
MBIST_STATUS    0      ``DONE``         the test has completed, and the fields above bit 1 are valid
MBIST_STATUS    1      ``RUNNING``      the core has taken ``START`` and the test is pending or running
MBIST_STATUS    13:2   ``FAIL``         bit ``2 + i``: macro ``i`` failed at least one read
MBIST_STATUS    19:14  ``FIRST_ADDR``   address of the earliest failing read
MBIST_STATUS    23:20  ``FIRST_MACRO``  macro of the earliest failing read, the lowest number if several fail in it
==============  =====  ===============  ===============================================================================

Bits 23:2 of MBIST_STATUS read zero while ``DONE`` is clear. ``FIRST_ADDR`` and ``FIRST_MACRO`` are also zero on a pass, so only ``FAIL`` tells a pass from a failure of macro 0 at address 0. Macro ``i`` is number ``4 * p + k`` for port ``p``:

===  ================  ================================  ============================
k    memory            instance in ``u_port{p}``         macros of ports 0, 1 and 2
===  ================  ================================  ============================
0    read table        ``u_rd_table/u_sram/u_macro``     0, 4, 8
1    read wheel        ``u_rd_wheel/u_sram/u_macro``     1, 5, 9
2    write table       ``u_wr_table/u_sram/u_macro``     2, 6, 10
3    write wheel       ``u_wr_wheel/u_sram/u_macro``     3, 7, 11
===  ================  ================================  ============================

A test starts on the rising edge of ``START`` as seen by the core, or when the core leaves reset with ``START`` set. The mask is taken in the same cycle, so a change of the mask while ``START`` is set takes effect at the next start. Clearing ``START`` during a test stops it, and clearing it after the test clears the status.

Memory BIST procedure
~~~~~~~~~~~~~~~~~~~~~

The test needs ``rst_n`` high, ``clk`` running, and ``test_mode`` and ``scan_en`` low. The wait below assumes that no transaction is open on any port, because the test starts only when every table is empty. The sequence below starts from any state and tests all twelve macros. TMS, TDI and TDO are listed one bit per TCK in the order applied, so the IR code 1000 goes in as 0001. TDO is the value sampled before the rising edge, and a TDI bit outside Shift-IR and Shift-DR is a don't-care, given as 0.

====  =====================================  ====  ===============================  ===============================  ===============================
step  action                                 TCK   TMS                              TDI                              TDO
====  =====================================  ====  ===============================  ===============================  ===============================
1     Test-Logic-Reset, then Run-Test/Idle   6     11111 0                          00000 0                          not compared
2     IR scan of ``MBIST_CTRL`` (1000)       10    1100 0001 10                     0000 0001 00                     0000 1000 00
3     DR scan of 0x1FFF (``START`` and       18    100 0000000000001 10             000 1111111111111 00             000, the old value (13 bits), 00
      all twelve mask bits)
4     wait in Run-Test/Idle                  100   0 for 100 TCK                    0 for 100 TCK                    0 for 100 TCK
5     IR scan of ``MBIST_STATUS`` (1001)     10    1100 0001 10                     0000 1001 00                     0000 1000 00
6     DR scan of the status                  29    100 00000000000000000000001 10   0 for 29 TCK                     000, the status (24 bits), 00
7     while ``DONE`` reads 0, wait 100 TCK
      in Run-Test/Idle and repeat step 6
8     IR scan of ``MBIST_CTRL`` and DR       28    as steps 2 and 3                 0000 0001 00, then 000           as steps 2 and 3
      scan of 13 zeros to clear ``START``                                           0000000000000 00
====  =====================================  ====  ===============================  ===============================  ===============================

``START`` rises on the last TCK of step 3, as the TAP passes from Update-DR to Run-Test/Idle. To test a subset of the macros, step 3 shifts ``1 + 2 * mask`` instead. Macro 5 alone is 0x041, applied as 1000001000000. Steps 1 to 6 take 173 TCK and step 8 another 28, so a passing test needs 201 TCK, 8.0 us at 25 MHz.

The wait of step 4 is derived from the sequencer. From the synchronized ``START`` the test takes 1,641 core cycles to ``DONE``: one cycle to take the mask, a guard of 16 cycles for the ports' request gates that ends with the clear of the collars, 16 address loads and 1,601 accesses over the sixteen March elements, and a drain of 7 cycles for the results. The synchronizer adds one to two cycles, so ``DONE`` is set 1,642 to 1,643 cycles after the Update-DR, 1,931 ns at 850 MHz or 48.3 TCK at 25 MHz. ``DONE`` then passes two TCK flops, and the TAP sees it on the 50th rising edge of TCK after the Update-DR. Step 5 and the start of step 6 add 13 TCK before the status is captured, so the wait must be at least 38 TCK, and one of 37 reads ``RUNNING``. We wait 100 TCK, which captures the status 113 TCK (4.52 us) after the Update-DR, 2.3 times the time that the test needs. That covers a core clock down to 370 MHz.

Every status value and length in this section was read on TDO from the RTL by ``make tap-test``, which runs this procedure with stuck cells placed in single macro models. The wait figures come from the same bench at a 1.176 ns core clock and a 40 ns TCK, with the wait shortened to 38 and 37 TCK and the core clock slowed to 2.7 and 2.8 ns.

============================================================================  ============  ===========================================================
outcome                                                                       MBIST_STATUS  reading
============================================================================  ============  ===========================================================
every macro passes                                                            0x000001      ``DONE``, no ``FAIL`` bit
macro 5 has a stuck cell at address 0x13                                      0x54C081      ``FAIL`` 0x020, ``FIRST_ADDR`` 0x13, ``FIRST_MACRO`` 5
macro 11 has a stuck cell at address 0x3F                                     0xBFE001      ``FAIL`` 0x800, ``FIRST_ADDR`` 0x3F, ``FIRST_MACRO`` 11
macros 2 and 9 fail, macro 9 in an earlier read (0x05) than macro 2 (0x30)    0x914811      ``FAIL`` 0x204, ``FIRST_ADDR`` 0x05, ``FIRST_MACRO`` 9
macros 3 and 10 fail in the same read at 0x2A                                 0x3A9021      ``FAIL`` 0x408, ``FIRST_ADDR`` 0x2A, ``FIRST_MACRO`` 3
macro 5 fails with its mask bit clear (mask 0xFDF)                            0x000001      a masked macro is not reported
read taken before the test has finished                                       0x000002      ``RUNNING``, so read again after the wait
a read held open while the router keeps ``s0_axi_rready`` low                 0x000002      ``RUNNING`` with no timeout, and ``DONE`` once the table empties
``START`` set while ``rst_n`` is low                                          0x000000      the core has not taken ``START``, and the test runs once the core leaves reset
Test-Logic-Reset after ``START``                                              0x000000      ``MBIST_CTRL`` reads 0, and the test has stopped
``START`` cleared after the test                                              0x000000      status cleared
============================================================================  ============  ===========================================================

``DONE`` not reached reads in one of two ways. ``RUNNING`` that stays set means that the test waits for a table to empty, or that ``clk`` stopped during the test. A transaction that is still open ends by its timeout unless the router holds back its response, because router backpressure is not counted. A status of zero with ``START`` set means that the core has not taken ``START``, either because ``rst_n`` is low or ``clk`` is stopped, or because a Test-Logic-Reset has cleared it (``MBIST_CTRL`` then reads 0).

Requests that meet
------------------

=================================================  ===========================================================================================
case                                               outcome
=================================================  ===========================================================================================
same-ID R beats or B responses back to back        each is matched to the oldest open transaction of that ID at its own arrival, in order
a request and the retirement of the same ID        both take effect; the new request joins the ID's order after the retiring one, and a slot
in one cycle                                       freed by the retirement can serve another ID in the next cycle
the last open entry of an ID retires and a new     the ID keeps its slot
request of that ID arrives in the same cycle
a transaction starts its budget in the slot that   cannot happen: a budget is at least one tick, so a start never lands in the slot being checked
is being checked
a timeout and a violation in one cycle             the violation is recorded (kind and entry of the violation)
two transactions expire in one check               the lowest entry number is recorded
sever and a new AR or AW in the same cycle         the request is accepted and answered by the error responder; it never reaches the target
reconnection and an AR or AW waiting in the port   the request waits for the cycle after reconnection and is passed to the target
RECONNECT on a port that is not severed            no effect, and ``CTRL.RECONNECT`` reads 0
a router violation or FORCE_SEVER in the cycle     the port stays severed with the new fault recorded
of reconnection
a target-side violation or a timeout in the        not recorded; the port reconnects with an empty record
cycle of reconnection
the last R beat or the B of a transaction arrives  the order is free: a timeout may be recorded, and it carries that transaction's ID and address
as its budget runs out
FORCE_SEVER on a severed port                      no effect
FORCE_SEVER before the port first connects after   no effect
a core reset
ring write and a sever updating the same port      both take effect; the register write completes and the sever is recorded
ring access and ``ring_rst_n``                     the access is lost, and the first access after the reset is served normally
ring access and ``rst_n``                          answered with ``CORE_RESET``; a register write may or may not have taken effect
``START`` and ``trst_n``                           the test stops, the ports accept requests again, and status reads zero
=================================================  ===========================================================================================
