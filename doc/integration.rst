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
