Scan chains, clock tree and global route
========================================

Run 14 is the first pass beyond placement: synthesis and placement with the RTL of commit 46d20d5 and the flow of
commit 9977b17, the clock tree and global route with the flow of commit cc693c3 (same scripts, plus the supply
connection of the lockup latches). Thread count 8 throughout.

Scan chains
-----------

The stitch script runs before the placement repair step, on the globally placed database::

    [INFO FLW-0920] Replaced 19988 flops by scan flops.
    [INFO FLW-0950] Stitched 19988 scan flops into 16 chains of 1249 to 1250 flops, with 2 lockup latches.

The ring node's flops fall into the strips of chains 7 and 8, which therefore start with their ring_clk flops and pass
through one DLLx1 each. The chain check (``scripts/scan_chains.tcl``) on the placed database passed every item. Its
first version failed on four flops::

    FAIL: every storage cell off the chains is clocked by tck {u_rst_core.released$_DFF_PN0_} {u_rst_core.stage$_DFF_PN0_} ...

These are the core and ring reset synchronizers, which need an asynchronous reset and are bypassed in test mode, as
the specification states. The check now allows exactly those and the TAP's flops (80 in all, listed as ``unscanned``
in the chain description). The scan shift simulation of the placed netlist shifted 1,270 cycles through all 16 chains
and every chain returned the pattern after its described length and inversion (about five minutes in Icarus).

CI's copy of the stitch then failed its supply check, because CI stitches after the flow's last ``global_connect``::

    FAIL: every supply pin is on its supply net (4 open) scan_lockup_7/VDD scan_lockup_7/VSS ...

The stitch script now connects the latches itself, and run 15 (the CI flow on commit cc693c3) passed every check.

Clock tree
----------

The first try stopped in the post-tree script::

    Error: cts.tcl, 90 invalid command name "NULL"

It walked the tree through the builder's dummy loads, buffers whose output is unconnected. A second problem showed in
a trial session on the same database: with ``scan_en`` and ``test_mode`` free for repair, the repair saw 34,276
failing endpoints and a worst slack of -868 ps, all on the two pins' own paths (``scan_en`` reaches 20,000 SE pins
through a 40-buffer chain built by the placement repair, 2.9 ns). No mode times those paths, since every mode holds
both pins constant, so the flow now cuts them with a false path from the two ports while leaving them free, which
keeps both inputs of every scan flop and reset bypass under repair. The early SRAM tap that the plan asked for was
tried and dropped (see below).

The tree builder split ``clk`` into a register tree (19,932 sinks, 1,443 leaf buffers, 7 to 8 levels of BUFx12) and a
shallow branch for the 20 clock gates and the 24 SRAM clock pins, which it balanced with the register tree by 51 delay
buffers::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 19932
    [INFO CTS-0102]  Path depth 7 - 8
    [INFO CTS-0207]  Dummy loads inserted 1277
    [INFO CTS-0036]  inserted 51 delay buffers

The mean insertion delay at the flops is about 380 ps at the slow corner. The repair after the tree, at both corners
with 10 ps margins::

    [INFO RSZ-0094] Found 27 endpoints with setup violations.        (worst -59.3 ps, u_port2.u_frontend.w_count_q[13])
    [INFO RSZ-0051] Resized 21 instances: 1 up, 0 up match, 0 down, 20 VT
    [INFO RSZ-0046] Found 4548 endpoints with hold violations.       (worst -198.1 ps, at an SI pin)
    [INFO RSZ-0032] Inserted 7526 hold buffers.
    worst slack max 11.16
    worst slack min 9.12

The endpoints that the hold repair listed were almost all SI pins. A trial session on the tree before repair shows why:
a scan input is driven straight from the previous flop's output, and at the fast corner the skew between two leaves of
the register tree (28 ps in the worst case listed, with 8 ps of uncertainty and 5 ps of hold) exceeds that flop's
clock-to-output. The 7,526 hold buffers added 2.7% of area. At the SRAM inputs, clocked with the flops at 272 ps at the
fast corner, the worst hold slack after the repair is +9.1 ps (``4_cts_paths.txt``). The front end's W counter, the
one setup miss at placement, was mended by VT swaps, so it needs no RTL change.

SRAM clock tap
~~~~~~~~~~~~~~

The first clock script took the SRAM clock pins off the net before the tree and hung each on the tree net near it
whose arrival came closest to 60 ps before the flops' mean. The trial on this database put the SRAM clocks 60 to 130
ps after the flops' mean instead: the taps early enough were upper tree levels up to a hundred microns away, and the
new wire and load delayed them. The script was dropped, and the SRAM inputs' hold is repaired with the rest.

Global route
------------

No overflow on any layer, 874 mm of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1043106        421997           40.46%             0 /  0 /  0
    M3             1376092        399958           29.06%             0 /  0 /  0
    M4             1088102        186933           17.18%             0 /  0 /  0
    M5             1026889         64898            6.32%             0 /  0 /  0
    M6              634389         55723            8.78%             0 /  0 /  0
    M7              473309          4316            0.91%             0 /  0 /  0

With the global-route parasitics the worst setup slack was -25.4 ps on 122 endpoints, and the repair met all of them
(40 buffers, 13 resized) and then 201 hold endpoints (197 buffers). Setup and hold then stood at +10.3 ps and +10.0 ps,
the margins. The floorplan check on this database::

    FAIL: utilization 47.7% (52 +- 2)
    pass: SLVT 677 of 122261 cells, 0.6% (28% at most)

+----------------------------+-------------+-------------+-------------+
|                            | placed      | clock tree  | global route|
+============================+=============+=============+=============+
| cells (taps aside)         | 111,260     | 122,024     | 122,261     |
+----------------------------+-------------+-------------+-------------+
| setup WNS, slow (ps)       | -5.0        | +11.2       | +10.3       |
+----------------------------+-------------+-------------+-------------+
| hold WNS, fast (ps)        | --          | +9.1        | +10.0       |
+----------------------------+-------------+-------------+-------------+
| utilization                | 45.1%       | 47.6%       | 47.7%       |
+----------------------------+-------------+-------------+-------------+

Outline for RTL freeze
----------------------

Cells and macros after scan, the tree and repair take 47.7% of the 42,726 um2 core, 20,380 um2. For 52% the core
needs 39,190 um2, which at 3:1 and a width on the 1.62 um grid is 343.44 x 114.48 um (39,317 um2, 51.8%), and the
die 347.76 x 118.80 um (41,314 um2). Run 16 took the frozen RTL (commit 01df179) through the same flow on that
outline: placed at 49.1% with +17.2 ps of setup slack at the slow corner (111,592 cells, 19,995 scan flops in 16
chains of 1,249 and 1,250), and through the clock tree. It was stopped in global route's pin access, because run 14's
detailed route had grown to 43 GB of the machine's 47 GB.

The frozen RTL gives seven more flops than the RTL of run 14: synthesis now registers the BIST element table's 7-bit
output (``u_mbist.entry``), since the table is a function of the registered element number and Yosys folds that
register into a read port.

Not checked in this record: detailed routing and everything after it (record flow-09), timing with extracted
parasitics, and the balance between the gated and free branches of the tree, which sets the hold buffer count.
