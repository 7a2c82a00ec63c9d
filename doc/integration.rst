Integration notes
=================

Hickory-TMON is placed once per NoC quadrant, between the quadrant router and its three targets. It is delivered as a hard block, the flat level ``tmon`` on ASAP7, with its own clock tree and power grid. These notes give what the chip around it must provide. Pins and registers are in the interface document, and the design is in the specification.

Hand-off
--------

``make handoff`` writes the views into ``build/handoff`` from the final database of the flow's ECO stage. The LEF abstract and the two timing models are also committed in the repository's ``handoff`` folder, and sign-off's rebuilt check holds them to the copies that ``make handoff`` builds. GDS, netlist and SPEF are not committed. The views of release 1.0 came from run 30, ``make signoff`` from a clean checkout of commit 5550d8e. The committed views come from run 40, whose sign-off run compared them (record flow-25). It is the layout of the current RTL, with the target-side readies low in core reset and the AW wait counted only while the target can take the W data (design review, DR-28 and DR-29).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - file
     - contents
     - how it is built
   * - ``tmon.gds``
     - layout of the block
     - the flow's finishing stage on the ECO stage's database
   * - ``tmon.v``
     - gate-level netlist with the scan chains stitched
     - the same stage
   * - ``tmon.spef``
     - parasitics of the routed wires
     - extracted by the same stage from the final database
   * - ``tmon_func.sdc``, ``tmon_shift.sdc``, ``tmon_capture.sdc``, ``tmon_bist.sdc``
     - constraints of each mode, self-contained, with every budget as a number in ps and every list spelled out, so that nothing is sourced
     - OpenSTA reads the project's constraints of the mode on the hand-off netlist and SPEF and writes them back, one session for each corner, and the two corners are merged on one reference register for each clock (Timing budgets at the boundary)
   * - ``tmon_pin_order.cfg``
     - the north pins, west to east
     - a copy of ``flow/pin_order.cfg``, which ``scripts/pin_order.tcl`` generates from the router's port order
   * - ``tmon_scan_chains.txt``
     - the scan chain description (section Scan)
     - ``make flow-scan`` traces the chains in the final database
   * - ``tmon_tap_instructions.rst``
     - TAP instructions and registers, and the memory BIST procedure step by step
     - cut from the interface document, section TAP
   * - ``tmon_slow.lib``, ``tmon_fast.lib``
     - timing models at SS and FF
     - ``write_timing_model`` in func mode, one corner per session, because with both corners loaded the fast model takes the slow clock-to-output. The func constraints are read without their driving cells, which the model would otherwise count into every arc.
   * - ``tmon.lef``
     - abstract for placement and routing (Placement and pins)
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow corner's session

Two checks hold the views to the design. ``make handoff-lef-check`` reads the abstract back with the kit's technology LEF and holds it to the die, the netlist's ports, the pin order, the pins' edges and layers, the supply straps and the obstructions. ``make handoff-timing-check`` times every mode at both corners with the hand-off SDC beside the project's, as sign-off times them, and compares the models' setup, hold and delay at every port with the flat netlist.

Instantiation
-------------

The RTL has one parameter, ``ENTRIES``, the entries of each transaction table (48 to 64). It is frozen at 48 with the RTL at commit 01df179, and the hand-off views are built at that value. The netlist's module has no parameter, so a chip netlist instantiates ``tmon`` without one, and an RTL simulation of the chip must keep the default.

The block has 2,052 signal pins and the supplies ``VDD`` and ``VSS``. The AXI4 pins are named ``s{p}_axi_*`` on the router side of port ``p`` and ``m{p}_axi_*`` on its target side. Each of the six interfaces carries the full AXI4 signal set in 322 pins (64-bit data, 40-bit address, 8-bit ID, no user signals).

====================================================  =========  =====  =================================
pins                                                  direction  count  connects to
====================================================  =========  =====  =================================
``s0_axi_*``, ``s1_axi_*``, ``s2_axi_*``              both       966    the router's ports for targets 0 to 2
``m0_axi_*``, ``m1_axi_*``, ``m2_axi_*``              both       966    targets 0 to 2
``fault_irq``, ``fault_severed[2:0]``                 out        4      the safety controller
``tgt_rst_req[2:0]``                                  out        3      the targets' reset inputs
``ring_in_valid``, ``ring_in_data[31:0]``             in         33     the upstream node of the register ring
``ring_out_valid``, ``ring_out_data[31:0]``           out        33     the downstream node
``ring_node_id[3:0]``                                 in         4      a strap
``tms``, ``tdi``, ``tdo``                             in, out    3      the chip's test access
``scan_in[15:0]``, ``scan_out[15:0]``                 in, out    32     the chip's scan structure
``scan_en``, ``test_mode``                            in         2      the chip's test controller
``clk``, ``ring_clk``, ``tck``                        in         3      Clocks and resets
``rst_n``, ``ring_rst_n``, ``trst_n``                 in         3      Clocks and resets
====================================================  =========  =====  =================================

In the template below the AXI4 pins connect by name, so the chip's nets for them must carry the block's port names. The other net names are examples.

::

    tmon #(
      .ENTRIES        (48)                   // RTL only, the netlist has no parameter
    ) u_tmon (
      // CLOCKS AND RESETS
      .clk            (quad_clk),
      .ring_clk       (ring_clk),
      .tck            (jtag_tck),
      .rst_n          (quad_rst_n),          // with the router's links
      .ring_rst_n     (ring_rst_n),
      .trst_n         (jtag_trst_n),

      // SAFETY
      .fault_irq      (tmon_fault_irq),
      .fault_severed  (tmon_fault_severed),  // [2:0]
      .tgt_rst_req    (tmon_tgt_rst_req),    // [2:0]

      // REGISTER RING
      .ring_in_valid  (ring_valid[4]),
      .ring_in_data   (ring_data[4]),
      .ring_out_valid (ring_valid[5]),
      .ring_out_data  (ring_data[5]),
      .ring_node_id   (4'd4),                // strap, unique on the ring

      // TEST
      .tms            (jtag_tms),
      .tdi            (jtag_tdi),
      .tdo            (tmon_tdo),
      .scan_in        (tmon_scan_in),        // [15:0]
      .scan_out       (tmon_scan_out),       // [15:0]
      .scan_en        (dft_scan_en),
      .test_mode      (dft_test_mode),

      // AXI4 LINKS
      .*
    );

``ring_node_id`` is tied to a constant that no other node on the same ring has. It is timed like a reset, so it must be steady whenever the ring runs. ``scan_en`` and ``test_mode`` come from the chip's test controller and are both low in mission mode and during memory BIST. Their levels in each mode are given under Scan. The TAP pins must reach the chip's test access, because memory BIST runs only through them.

Placement and pins
------------------

The die is 347.76 x 118.80 um, and its core of 343.44 x 114.48 um leaves a margin of 2.16 um on every side. The block is three times as long as it is deep, with the long north edge facing the router.

The north edge carries the six AXI4 interfaces, 1,932 pins, in the router's order, and ``tmon_pin_order.cfg`` lists them from west to east. It is the reference for the router's own pin placement:

* targets 0, 1 and 2 from west to east;
* for each target, its request interface (``s{p}_axi_*``) and then its target interface (``m{p}_axi_*``);
* within an interface the channels AR, R, AW, W, B;
* within a channel the valid, the ready, the ID, then the remaining fields in the AXI4 specification's order, each bus MSB first.

The pins are spread evenly over the core's width, about 0.178 um apart, from ``s0_axi_arvalid`` at the west end to ``m2_axi_bresp[0]`` at the east end.

The other 120 pins sit on the south edge at a pitch of 0.15 um, with ``clk`` at the centre of the core (x = 173.88 um). From west to east they are ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``ring_in_data[0]`` to ``[31]``, ``ring_in_valid``, ``ring_node_id[0]`` to ``[3]``, ``ring_rst_n``, ``ring_clk``, ``tgt_rst_req[0]`` to ``[2]``, ``fault_severed[0]`` to ``[2]``, ``fault_irq``, ``clk``, ``rst_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``ring_out_valid``, ``ring_out_data[31]`` to ``[0]`` and ``scan_out[15]`` to ``[0]``.

Every signal pin is a stub 0.5 um long at the die's edge, alternately on M5 and M7, the vertical layers above the SRAMs' M4. Each stub sits on a track of its layer.

The abstract
~~~~~~~~~~~~

The chip may route nothing across the block. M1 to M7 hold its cells and signal routes, and M8 and M9 carry its own VDD and VSS strap pairs. The abstract therefore obstructs M1 to M9 over the block's whole height, from x = 2.16 um to the east edge of the core. Only the margins at the west and east edges of the die are left open.

The supply pins ``VDD`` and ``VSS`` are the M9 straps, which run over the core's height. The chip's bumps land on them (Power and bumps).

The block must be placed with its x origin on a multiple of 0.192 um, the common pitch of the M5 tracks (0.048 um) and the M7 tracks (0.064 um), so that its pins lie on the chip's tracks. Known limits gives what happens off that grid.

Timing budgets at the boundary
------------------------------

Each budget is the part of the clock period that the chip takes outside the block, as the input delay before an input pin or the output delay after an output pin. A budget counts from the clock's arrival at one of the block's own registers, the one whose arrivals at both corners lie nearest the mean arrival of that clock at the block's registers. The hand-off SDCs name that register as the reference pin of every budget.

.. list-table::
   :header-rows: 1
   :widths: 30 12 34 24

   * - pins
     - clock
     - func, capture and bist
     - shift
   * - ``s*_axi_*``, ``m*_axi_*``
     - clk
     - 470 ps in and out
     - as func
   * - ``fault_irq``, ``fault_severed``, ``tgt_rst_req``
     - clk
     - 640 ps out, into 10 fF
     - as func
   * - ``scan_in``, ``scan_out``
     - clk
     - 470.4 ps in and out (40% of the period)
     - 4,000 ps in and out
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 5,000 ps in and out
     - as func
   * - ``tms``, ``tdi``, ``tdo``
     - tck
     - 20,000 ps in and out, ``tdo`` from the falling edge
     - as func
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``, ``ring_node_id``
     - none
     - at most one ``clk`` period of func mode from the pin to every register, with no hold check
     - as func

Every minimum delay outside the block is 0 ps. Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF unless the table gives another load. ``scan_en`` and ``test_mode`` are held constant in each mode, so their budgets time nothing.

Every clock has 35 ps of setup and 8 ps of hold uncertainty. Cell and wire delays are derated by 5% early and late, and the SRAM macros by 10%, because their Liberty has a typical view only.

Clocks and resets
-----------------

============  =====================================  ==============================================
clock         period                                 drives
============  =====================================  ==============================================
``clk``       1,176 ps (850 MHz), 10 ns in shift     ports, tables, registers, core side of the
                                                     crossings, memory BIST
``ring_clk``  10 ns (100 MHz)                        ring node and ring side of its crossing
``tck``       40 ns (25 MHz) at the fastest          TAP
============  =====================================  ==============================================

The three clocks are asynchronous to each other in func, capture and bist modes. Every crossing between them goes through two-flop synchronizers inside the block, so the chip need not relate them. In shift, ``clk`` and ``ring_clk`` are one tester clock (section Scan), because the chains pass from one to the other through lockup latches. The block's clock tree on ``clk`` has an insertion delay of 318.6 ps at SS (run 21, sign-off's clock check). The timing models and the netlist with its SPEF both contain it, so the chip's tree ends at the block's ``clk`` pin.

Resets
~~~~~~

Each reset acts on its own clock domain and is asserted asynchronously. ``rst_n`` and ``ring_rst_n`` each pass through a reset synchronizer of two flops on their own clock, which releases the domain on the second rising edge of that clock after the pin rises. The core and ring flops have synchronous resets behind their synchronizers, because no ASAP7 scan flop has an asynchronous one, so they take their reset values only at a rising edge of their clock. Each of these resets must therefore stay low over at least one rising edge of its clock. The TAP's flops are reset asynchronously by their synchronizer on ``tck``, so ``trst_n`` acts at once without ``tck``, and the TAP leaves reset on the second rising edge of ``tck``. With ``test_mode`` high the synchronizers are bypassed and every reset pin drives its domain directly, so the tester controls the resets in scan test.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - reset
     - clears
     - asserted alone
   * - ``rst_n``
     - the transaction tables, fault records, configuration registers and memory BIST sequencer
     - Every open transaction is lost. Each port holds its request readies low, holds ``m{p}_axi_rready`` and ``bready`` low until the core leaves reset and then takes and discards target responses until it connects, and ``tgt_rst_req`` is high from the first rising edge of ``clk`` and falls on the (``TGT_RST_LEN`` + 1)th rising edge of ``clk`` after the core leaves reset (the 65th at its reset value). Ring accesses are answered with ``CORE_RESET``, and a register write cut by the reset may or may not have taken effect. The chip's reset controller must reset the router's links to this block together with ``rst_n``, so that no W beat, response or open request survives on the router side. The safety controller must program the registers again afterwards.
   * - ``ring_rst_n``
     - the ring node and the ring side of its crossing to the core
     - The access being served is lost without a response. While the node is in reset ``ring_out_valid`` is low, so it forwards nothing and the ring is broken for every node, and words that arrive before the node leaves reset are lost. After the release the ring side waits until it has seen the core side's handshake idle for three ``ring_clk`` cycles before it starts an access. Traffic and monitoring on the AXI4 ports go on. The ring controller must time the lost access out and repeat it.
   * - ``trst_n``
     - the TAP, to Test-Logic-Reset with IDCODE selected, and ``MBIST_CTRL``
     - A running memory test stops, the tables are cleared and the ports take requests again. TMS must be held high until the TAP leaves reset.

The interface document, section Resets, gives the cycle-exact behaviour of each reset.

At power-up we expect this order:

#. Hold ``rst_n``, ``ring_rst_n`` and ``trst_n`` low and ``test_mode`` and ``scan_en`` low while the supplies come up.
#. Start ``clk`` and ``ring_clk``. ``tck`` may stay stopped.
#. Release ``trst_n``, or keep it low until the TAP is used. It must have been asserted before ``rst_n`` rises, because a core that leaves reset with ``MBIST_CTRL.START`` set starts a memory test, and a TAP with a random state at power-up could hold that bit and stop the ports (design review, DR-14).
#. Release ``rst_n`` together with the reset of the router's links to the block. Each port then holds its target in reset with its request readies low and connects when the target reset time has passed.
#. Release ``ring_rst_n`` before or after ``rst_n``. While the core is still in reset the node answers every access with ``CORE_RESET``.
#. Program the port registers over the ring once the core is out of reset.

Register ring
-------------

The ring controller keeps at most one request on the ring at a time and waits up to 16 ``ring_clk`` cycles (plus the ring's own latency) for the response. Each node passes a word that is not its own one ``ring_clk`` cycle later. The packet format and the registers are in the interface document, sections Register ring and Registers.

Safety controller
-----------------

``fault_irq`` is a level, and ``fault_severed[p]`` is high while port ``p`` is severed. The safety controller reads ``IRQ_STATUS`` and the port's fault record over the ring, clears the status bit and, once it has dealt with the target, writes ``CTRL.RECONNECT``. ``tgt_rst_req[p]`` is active high and must reach the reset input of target ``p``. The block keeps it high for ``TGT_RST_LEN`` cycles after a sever. The sequence of a sever is in the interface document, section Sever and error responses.

Power and bumps
---------------

The block runs on one supply pair, ``VDD`` and ``VSS``. The figures below are sign-off's, at TT (0.70 V), and each names its run.

.. list-table::
   :header-rows: 1
   :widths: 24 20 9 9 8 8 11 11

   * - workload
     - run and check
     - power
     - macros
     - IR VDD
     - IR VSS
     - per VDD bump
     - per VSS bump
   * - the bench's workload (``test=workload``), func mode
     - run 40, sign-off
     - 130.2 mW
     - 80.5 mW
     - 1.42%
     - 1.62%
     - 16.9 mA
     - 18.6 mA
   * - memory BIST (``test=bist``), bist mode
     - run 40, ``make signoff-bist-ir``
     - 119.0 mW
     - 80.5 mW
     - 1.39%
     - 1.60%
     - 15.5 mA
     - 17.0 mA

The macros' share is sign-off's estimate from their Liberty and the specification's macro power, not from their activity, and it is the same in both rows. The IR drop is the static drop on each rail within the block. The current per bump is the power divided by the supply voltage and shared equally among the rail's bumps over the block (11 for VDD, 10 for VSS). It is a mean, since a bump's share depends on the load around it. Sign-off's IR check writes the current of every segment of the grid, from which each bump's share could be read, and we have not read it.

The block's own static IR drop counts against the chip's 3% per rail. The limit held here is 2.4% at the workload's power, which is 3% at 1.25 times full-load power, and the chip's grid above the bumps must leave room for it.

Bumps
~~~~~

The block takes VDD and VSS from the chip's bumps through its own M8 and M9 straps, and it has no supply pins below M9. The bumps are assumed on a 50 um grid, VDD and VSS alternating in both directions (a checkerboard), with 16 um pads. The grid is centred on the core, so the first bump is 21.72 um right of and 7.24 um above the core's lower left corner. On the frozen outline this gives seven columns and three rows, at these centres in the block's coordinates (um, from the die's lower left corner):

========  =====  =====  ======  ======  ======  ======  ======
y \\ x    23.88  73.88  123.88  173.88  223.88  273.88  323.88
========  =====  =====  ======  ======  ======  ======  ======
109.40    VDD    VSS    VDD     VSS     VDD     VSS     VDD
59.40     VSS    VDD    VSS     VDD     VSS     VDD     VSS
9.40      VDD    VSS    VDD     VSS     VDD     VSS     VDD
========  =====  =====  ======  ======  ======  ======  ======

The M8 and M9 straps come in VDD and VSS pairs (2 um wide, 1.125 um apart, a pair every 6.25 um), with a pair centred on every bump row and column, so every pad lands on two M9 straps of its own net. The chip must place its bumps on this grid over the block. ``flow/power_sources.toml`` lists the points on those straps under each pad, seven along each strap, at which the IR analysis feeds the grid. It is generated from the bump settings by ``flow/power_sources.tcl``.

Scan
----

The 16 scan chains run from ``scan_in[c]`` to ``scan_out[c]`` and hold every core and ring flip-flop except the TAP's and the reset synchronizers'. Because they are stitched in placement order, their contents change with the layout, and the test program must take them from the scan chain description in the hand-off (``tmon_scan_chains.txt``). ``make flow-scan`` writes it from the final database and from the constraints of each mode, and the scan shift simulation of the routed netlist (``make scan-shift``) reads from it the chains, the shift clock period and the levels of ``scan_en`` and ``test_mode``, so the two cannot drift apart.

=========  ===========  =============  ===========  ============
mode       ``scan_en``  ``test_mode``  ``clk``      ``ring_clk``
=========  ===========  =============  ===========  ============
func       0            0              850 MHz      100 MHz
shift      1            1              100 MHz      100 MHz
capture    0            1              850 MHz      100 MHz
bist       0            0              850 MHz      100 MHz
=========  ===========  =============  ===========  ============

In shift both clocks must come from one tester clock.

Every scan flop shifts on the rising edge of its clock. A bit applied to ``scan_in`` before a rising edge is taken by the chain's first flop at that edge and appears at ``scan_out`` after the chain's length in edges, complemented if the chain is inverting (the scan flops have only an inverted output). Where a chain passes from ``ring_clk`` to ``clk`` flops it goes through a lockup latch, which is open while its clock is low and adds no shift cycle. The tester should apply ``scan_in`` after the falling edge and sample ``scan_out`` before the next rising edge.

The description is plain text. Lines that begin with ``#`` are comments, and an indented record belongs to the ``mode`` or ``chain`` record above it. Periods are in ps, and instance names keep the layout database's escapes (``due\[1\]``).

===============================================================  ==========================================================
record                                                           meaning
===============================================================  ==========================================================
``format tmon_scan_chains 2``                                    the first record, and a reader refuses any other format
``mode M scan_en E test_mode T``                                 mode M (func, shift, capture or bist) and the levels it holds
``clock C P ps F MHz``                                           clock C of the mode, period P from the mode's constraints
``chain N scan_in[N] scan_out[N] length L inverting``            chain N of L flops, ``inverting`` if ``scan_out`` gives the complement of the bit shifted in
``flop K I C V``                                                 flop K of the chain (0 next to ``scan_in``), instance I on clock C, with V = 1 if it holds the complement of the bit applied to ``scan_in``
``lockup I C after K``                                           lockup latch I on clock C between flops K and K + 1
``unscanned I C``                                                a flip-flop off the chains, on clock C
===============================================================  ==========================================================


Memory BIST
-----------

The twelve SRAMs are tested by memory BIST, which is started and read through the TAP. The test needs ``rst_n`` high, ``clk`` running at speed, and ``test_mode`` and ``scan_en`` low. When ``MBIST_CTRL.START`` is set, every port stops taking new AR and AW into its tables, the test waits until every table is empty and then runs on all twelve macros at once. W beats of accepted writes and all responses keep flowing, and the ports take requests again when the test has completed. Traffic to the quadrant's targets therefore stalls for the length of a test, so the chip should run it while the quadrant is idle, for example after reset. After a test every macro holds zeros.

The interface document, section TAP, gives the instructions, the status register and the procedure step by step, with TMS, TDI and the expected TDO for every TCK and the status for a pass and for each kind of failure. The hand-off carries that section as ``tmon_tap_instructions.rst``. ``make tap-test`` runs the procedure on the RTL through its TAP pins.

Known limits
------------

* **Views of release 1.0.** Release 1.0 loses a read or write that leaves a port's input slice in the cycle in which the severed port reconnects, and its response checks have the faults that the design review lists as DR-18 and DR-21 to DR-26. A chip that took the views of release 1.0 must take later ones. Run 38's views passed sign-off but keep DR-28 and DR-29. The current views (run 40) mend them and passed sign-off, but no release has been made of them.
* **Pin access off the placement grid.** The abstract covers each pin with the obstruction of its own layer (``write_abstract_lef -bloat_occupied_layers``), so a router can reach a pin only from beyond the block's edge, and only where a track of the chip lines up with it. Off the 0.192 um grid every pin of the layer whose tracks miss is lost. ``make handoff-access`` places the committed abstract in a small top level and runs OpenROAD's pin access on every signal pin: at x = 76.032 um all 2,052 pins have access points, and at x = 75.600 um, on the M5 tracks and 0.016 um off the M7 tracks, none of the 1,026 M7 pins has one (``make handoff-access-test``, which expects that failure).
* **Timing models.** The models are written in func mode. The chip times the test modes with the netlist, the SPEF and the hand-off SDC of each mode. The SRAM macros' delays inside both models come from their single typical view, with the derate given under Timing budgets at the boundary.
* **Scan in RTL.** The RTL ties ``scan_out`` low, and the chains exist only in the netlist. A chip simulation of scan must use the netlist and take the chains from ``tmon_scan_chains.txt``.
* **Hold in shift at the ring crossing.** The shift constraints cut the hold check from ``ring_clk`` to the D inputs of the ring crossing's core-side scan flops, which carry no shift data while ``scan_en`` is high. That rests on every scan flop taking its scan enable from ``scan_en``, which the flow's chain check holds, and not on a gate-level simulation with a slow ring clock. The tester must keep ``scan_en`` high through every shift.
