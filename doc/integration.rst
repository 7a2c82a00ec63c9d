Integration notes
=================

Hickory-TMON is placed once per NoC quadrant, between the quadrant router and its three targets. These notes give what the chip around it must provide. Pins and registers are in the interface document.

Placement and pins
------------------

The block is a rectangle three times as long as it is deep. Its long north edge faces the router and carries the six AXI4 interfaces, 1,932 pins, in the router's port order. The pin order file (``flow/pin_order.cfg``) is generated from the router's port list by ``scripts/pin_order.tcl`` and is the reference for the router's own pin placement:

* targets 0, 1 and 2 from west to east;
* for each target, its request interface (``s{p}_axi_*``) and then its target interface (``m{p}_axi_*``);
* within an interface the channels AR, R, AW, W, B;
* within a channel the valid, the ready, the ID, then the remaining fields in the AXI4 specification's order, each bus MSB first.

The ring, TAP, scan, interrupt, reset and clock pins are on the south edge, with ``clk`` at its centre.

Timing budgets at the boundary
------------------------------

=======================================  ==========  ============================================
pins                                     clock       budget outside the block
=======================================  ==========  ============================================
``s*_axi_*``, ``m*_axi_*``               clk         470 ps in and out (router adjacent)
``fault_irq``, ``fault_severed``,        clk         640 ps out, 10 fF load (safety controller
``tgt_rst_req``                                      across the die)
``ring_*``                               ring_clk    5 ns in and out
``tms``, ``tdi``, ``tdo``                tck         20 ns in and out; ``tdo`` from the falling edge
``scan_*``                               clk         40% of the period in and out
=======================================  ==========  ============================================

Budgets count from the mean arrival of the clock at the block's registers. Every input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded by 4 fF unless listed.

Clocks and resets
-----------------

* ``clk`` (850 MHz), ``ring_clk`` (100 MHz) and ``tck`` (up to 25 MHz) are asynchronous to each other. In scan shift ``clk`` and ``ring_clk`` must come from one tester clock at 100 MHz.
* A core reset alone loses every open transaction. The reset controller must reset the router's links to this block together with ``rst_n``, so that no W beat, response or open request survives on the router side. After ``rst_n`` is released, each port holds its target in reset for 64 cycles and discards any target response before it connects.
* ``trst_n`` must be asserted at power-up. It acts without ``tck``.
* ``ring_rst_n`` may be asserted alone. The ring controller loses the access in flight and must time it out.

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

Register ring
-------------

The ring controller keeps at most one request on the ring at a time and waits up to 16 ``ring_clk`` cycles (plus the ring's own latency) for the response. ``ring_node_id`` is a static strap, unique on the ring.

Safety controller
-----------------

``fault_irq`` is a level. The safety controller reads ``IRQ_STATUS`` and the port's fault record over the ring, clears the status bit and, once it has dealt with the target, writes ``CTRL.RECONNECT``. ``tgt_rst_req[p]`` must reach the reset input of target ``p``; the block keeps it high for ``TGT_RST_LEN`` cycles.

Power and bumps
---------------

The block takes VDD and VSS from the chip's bumps through its own M8 and M9 straps; it has no supply pins of its own below M9. The bumps are assumed on a 50 um grid, VDD and VSS alternating in both directions (a checkerboard), with 16 um pads. The grid is centred on the core: on the frozen outline (core 343.44 x 114.48 um) the first bump is 21.72 um right of and 7.24 um above the core's lower left corner, which gives seven columns and three rows. The block's M8 and M9 strap pairs are centred on every bump row and column, so the chip must place its bumps on that grid over the block. ``flow/power_sources.toml`` lists the points on the M9 straps under each pad that the IR analysis feeds.

The block's own static IR drop counts against the chip's 3% per rail. The limit held here is 2.4% at the workload's power, which is 3% at 1.25 times full-load power; the chip's grid above the bumps must leave room for it.
