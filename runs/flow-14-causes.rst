Each fix in the stage of its cause
==================================

The ECO stage of runs 19 to 23 mended four things that earlier stages had left, and then removed every signal wire
and routed the whole design again (1 h 36 min to 1 h 42 min). Run 24 moves each fix to the stage where its cause
arises, lets the route stage run until the router has no marker, and makes the ECO stage edit the routed database
and route only the nets that it touches. It started from run 23's floorplan and global placement (the same
committed files up to that stage, in the same build folder) and ran from the scan stitching onwards.

Causes
------

**Slew after extraction.** Run 23's ECO stage found 45 pins over the 320 ps slew limit after extraction. Two nets
held them all:

- ``u_port0.u_wr_table.addr_data[1]``, an SDFHx1 at the end of a scan chain, drove both a repair buffer beside it
  and the ``scan_out`` pin 119 um away on the south edge: 494 ps extracted, 332 ps already on the global route's
  estimate. The resizer does not repair a net that reaches a port, and the placer buffers the ports before the
  chains are stitched, so this net was never repaired.
- ``net11780``, a BUFx24 driving 83 loads over 35 x 12 um in port 1's column, was at 308 ps on the global route's
  estimate, under the limit, and at 395 ps extracted. The ratio of extracted to estimated slew on its loads was
  1.28 to 1.29.

The first is the scan-port cause below. For the second, every repair now aims 30% under the limit
(``SLEW_MARGIN = 30`` in ``flow/repair.mk``).

**Port registers clocked early.** Two of the 5,260 port registers of ``clk`` were BIST collar flops
(``u_port2.u_rd_table.u_sram.u_collar.owns`` and ``u_port0.u_wr_table.u_sram.u_collar.bist_wen``) that begin or
end a scan chain. They sit behind the collar's clock gate, whose branch the tree builder balances coarsely, and
arrived 65 and 69 ps before the mean (run 23, extracted), against the 58.8 ps bound. The clock tree stage now
measures every port register after the tree and buffers the clock pin of any that is more than half the bound
early. In run 24 the same two flops were 70.5 and 77.7 ps early on the placement estimate::

    Port registers of clk at slow: 5260, mean 344.4 ps, earliest 77.7 ps before, latest 12.5 ps after (bound 58.8 ps)
    Port register u_port2.u_rd_table.u_sram.u_collar.owns$_DFF_P_/CLK: 3 clock buffers, from 273.9 to 345.5 ps (mean 344.4 ps)
    Port register u_port0.u_wr_table.u_sram.u_collar.bist_wen$_DFF_P_/CLK: 3 clock buffers, from 266.6 to 337.2 ps (mean 344.4 ps)
    Port registers of clk at slow: 5260, mean 344.4 ps, earliest 23.0 ps before, latest 12.5 ps after (bound 58.8 ps)

**Scan ports without a buffer.** The chains are stitched after global placement, and the placer buffers the ports
before that, so 12 of the 32 scan ports met a flop directly (the other 20 already met a buffer). The
stitching now places a BUFx4 at every ``scan_in`` and ``scan_out`` pin, which leaves
the long wire to the chain's end between two cells, where repair buffers it.

**Markers after the route.** The 71 markers that four passes left were single M2 end-of-line keep-outs (27, in nine
places), M3 and M4 spacings and shorts to the power rails and straps (21), and the rechecks around two nets (13),
spread over the core from x = 35 to 307 um and y = 7 to 115 um. The global route had no overflow on any layer (M2
at 57%, M3 at 40%), and run 23's ECO route, from the same global routes, reached zero in its seventh pass. No
setting was changed for them: the route stage now runs its passes until no marker is left.

The router's memory
-------------------

The route stage peaked at 47.1 GB on run 23 (12 threads), over the 40 GB that a machine without swap can give. Its
first pass, which visits every region of the core, sets it, and its memory grows with the share of the core that
the pass has covered. The candidates were read against four runs:

=============================================  =======  =========  =========  =========  ==========
run                                            threads  10% of     20% of     end of     peak
                                                        pass 0     pass 0     pass 0
=============================================  =======  =========  =========  =========  ==========
run 23, route stage                            12       16.6 GB    29.1 GB    41.6 GB    47.1 GB
run 24, route stage, mmap threshold 64 KB      12       16.7 GB    29.1 GB    41.7 GB    45.5 GB
routed run 23 with ten buffers, wires kept     6        20.1 GB    36.0 GB    stopped    --
run 24, ECO stage, six buffers, wires kept     12       23.8 GB    39.9 GB    45.3 GB    47.7 GB
=============================================  =======  =========  =========  =========  ==========

- Threads: 6 threads took more memory than 12 at the same share of the pass, so the thread count does not set it.
- Markers: the run with ten buffers had no marker in the first fifth of its pass and took the most memory.
- Pin access: 2.0 GB, finished before the first pass starts.
- The allocator: with glibc's mmap threshold held at 64 KB (``MALLOC_MMAP_THRESHOLD_``), so that freed large blocks
  go back to the system, run 24's route stage took the same memory to 0.1 GB at each step, and its pin access took
  16 min instead of 9 (with other jobs beside it). The setting was not kept.
- A database whose nets already have their wires takes more memory than one that is routed from the guides: the
  router keeps the shapes of each region that it has visited.

What remains is the router's own data for the regions that its first pass has covered. No setting of the flow
lowers it, so the 40 GB bound is not met; the stages run here with 24 GB of swap, of which at most 4 GB was used.

An ECO that keeps the wires
---------------------------

The specification had said that the detailed router assigns tracks to every net of a database read from disk. On a
small case first, the flow's example block gcd (431 nets), routed, then given five buffers on flop D inputs with
only their nets' wires removed, the router rerouted those ten nets and six neighbours to clear its 13 markers, and
left 425 nets exactly as they were (the NETS section of the DEF before and after, net by net). The router does keep
the wires of a net that has them, and the specification now says so. On the full design, a test that added ten
buffers to routed run 23 was stopped after the first fifth of its first pass (16 min 44 s on 6 threads, 36 GB): the
router still visits every region in its first pass. The ECO stage therefore extracts in a session of its own, makes
its edits, gives only the nets of new and resized cells global routes, removes what wires they have and runs the
detailed router, which keeps every other net's wires.

Run 24
------

Stage by stage, from the scan stitching (3_4) on, with run 23's figures where they compare:

- stitching and repair: 16 chains of 1,249 and 1,250 flops, two lockup latches, 32 scan-port buffers;
- clock tree: six BUFx2 on the two collar flops' clock pins, then 6,125 hold buffers (run 23: 6,260), setup +11.9 ps
  and hold +9.2 ps on the placement estimate;
- global route: no overflow (M2 57%, M3 40%), repair of 16 nets over the 224 ps aim with 27 buffers, 243 hold
  buffers (run 23: 158), setup +8.8 ps on the estimate;
- detailed route (12 threads): 34,445, 3,486, 1,902, 34, 1, 1 and 0 markers after passes 0 to 6 (run 23 stopped at
  71 after pass 3), 644,325 um of wire, 1 h 53 min 29 s of passes after 16 min of pin access, peak 45.5 GB;
- ECO stage, extraction of the routed database in a session of its own (4 min), then::

      Port registers of clk at slow: 5260, mean 325.0 ps, earliest 18.7 ps before, latest 14.2 ps after (bound 58.8 ps)
      ECO before: worst setup 37.91 ps at slow, 330.73 ps at fast; worst hold 9.62 ps at slow, -5.73 ps at fast
      ECO slew and capacitance: 21 pins over their limits
      ECO hold: 10 threshold-voltage swaps
      ECO after the edits (new nets without parasitics): worst setup 37.91 ps at slow, 330.73 ps at fast; worst hold 9.62 ps at slow, 5.15 ps at fast

  The 21 pins are loads of one BUFx24 (``place11139``) with 140 loads in a 14 x 9 um patch of port 2's column. The
  global route's estimate put them at 133 to 160 ps and the extraction at up to 327 ps, so no slew margin of the
  repair would have caught them; the net needs a buffer tree from the repair (a fanout bound for the flow's repair,
  next). The first run of the stage had no load split and wrote a database with the ten swaps alone. With the split
  restored it added six BUFx12, and its route kept every other wire: 316 markers after the first pass (23 min 46 s,
  peak 47.7 GB) and 266 after the second (147 M1 and 114 M2 spacings), and in the third it stopped::

      [ERROR DRT-1231] Pin u_port1.u_rd_wheel.u_sram.u_collar.compare_address\[5\]$_SDFF_PN0_/SI does not have access point

- finishing stage and GDS, run by hand on the first, swaps-only database of the ECO stage (``do-6_1_fill
  do-6_1_fill.sdc do-6_final.sdc do-6_report`` and ``do-gds`` in the ECO variant, 10 min): with its own extraction,
  setup +37.9 ps at the slow corner and hold +4.1 ps at the fast corner (``u_port0.u_wr_table.addr_data[3]``, SI)
  in the flow's constraints, which leave ``scan_en`` free; the 21 slew pins are unchanged;
- sign-off's timing of that database (``signoff run --only timing``, ``build/signoff/run24-timing``): slack passed
  90 of 90 items, setup +37.9 ps at SS in func, capture and bist modes (+232.7 ps in shift) and hold +5.1 ps at FF in
  every mode, so the 5 ps aim holds in sign-off's modes; electrical failed on the 21 slew pins in every mode
  (worst ``_152884_/B``, 0.327 ns against 0.32 ns); parasitics and corners passed, and its clocks, sdc,
  constrained and exceptions checks were stopped unfinished after 45 minutes, so port skew and the
  constraint checks were not judged by sign-off on this database;
- own checks on the final database: utilization 51.9% (52% within two points), 659 SLVT cells of 121,726 (0.5%),
  pins in the router's order on the north edge, 16 chains of 1,249 and 1,250 flops with every SE from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 24
   * - markers after the route stage
     - 71
     - 0
   * - ECO edits
     - 1 upsizing, 83 loads split, 12 port buffers, 4 clock buffers, 3 hold buffers, the whole design routed again
     - 10 swaps, 140 loads split (its route unfinished)
   * - port registers, earliest before the mean
     - 65 and 69 ps, before the ECO stage
     - 18.7 ps, extracted, with no ECO edit
   * - setup at SS, sign-off's timing
     - +29.9 ps
     - +37.9 ps
   * - hold at FF, sign-off's timing
     - +3.0 ps
     - +5.1 ps
   * - detailed route peak
     - 47.1 GB
     - 45.5 GB
   * - ECO route
     - 1 h 42 min, 47.7 GB
     - stopped in pass 2, 47.7 GB
   * - cells in the final database
     - 121,288
     - 121,726
   * - utilization
     - 51.6%
     - 51.9%

Not run, and open
-----------------

The whole sign-off run (beyond its timing checks), the hand-off views, IR in BIST mode and the gate-level
simulations were not run on run 24. Its final database still has the 21 slew pins. The next steps are a
fanout bound in the flow's repair (the sign-off constraints set none), so that the ECO stage has no cell to add and
needs no route, and a clean-checkout ``make signoff`` of that flow.
