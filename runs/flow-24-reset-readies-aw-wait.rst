The readies in core reset and the AW wait
=========================================

Run 39 lays out the RTL with two more faults mended, design review DR-28 and DR-29, as one new run of the whole
design on the frozen outline, and takes it through ``make signoff`` from a fresh clone with an empty build folder.

Cause and fix
-------------

- The target-side R and B readies were ``r_room | cut[4]`` and ``b_room | cut[6]``, and the cut replicas reset to
  one, so both readies were high through a core reset, against the requirement that no port accept a transfer while
  the logic behind it is in reset. Two flops of each port that reset to zero now gate them. They are low from the
  first edge of the reset until the core leaves reset, and high during the target reset after it, as before.
- The AW wait counted every cycle with AWVALID high and AWREADY low that the router did not hold up with B. A target
  that waits for WVALID before AWREADY, which AXI4 allows, was cut off with ``TIMEOUT_AW`` when the router held the
  burst's data back for longer than ``AW_WAIT``. A cycle now counts only while a W beat is valid at the target, or
  once the target has completed more W bursts than it took AWs (``aw_lead_q`` below zero), and the count holds in
  the other cycles.

The bench's reset check now wants both readies low in core reset, its reference model counts the AW wait by the new
rule, and two runs gain cases (commit 9846fb3). On the RTL of commit 13facf0 every run fails, and the new cases fail
with their own errors::

    ERROR cycle 13710 time 16123000 test resets: target responses in a core reset of 5 cycles: port 0 rready or bready high in 7 of 7 cycles, first after edge 1 from the fall
    ERROR cycle 30383 ... test timeouts: target waits for W before AWREADY, 1-beat write held back 1224 cycles: port 0 severed, AW waiting at the target since cycle 29145
    ERROR cycle 30475 ... the router got 1 B of ID 4d (SLVERR), expected the target's response

On the mended RTL all twelve runs pass. The change moved sign-off's mutant draw: the bench catches 29 of 30 and 18 of
20, and mutants 8, 90 and 108 survive (design review, mutation survivors).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` started at 15:15 in a fresh clone of commit a2018d9 (the RTL change) with an
empty build folder and an empty HOME. While the flow ran, the clone was brought forward to commit b769793, which adds
the bench, the documents and two comments in ``tests/proofs/proofs.mk``, and no file that a layout stage reads
(``git diff a2018d9 b769793`` touches only ``tb/``, ``doc/``, ``README.md`` and those comments). After the ECO route
failed it was brought to commit b240cfa, the fix below.

Setup is at the slow corner and hold at the fast one, by the flow's own timing, as in record flow-22.

===================  ============  ================================================================================
stage                time          figures
===================  ============  ================================================================================
synthesis            6 min 6 s     120,855 cells, 18,284 um2 with the macros (run 37: 121,018 and 18,310)
floorplan            1 min 45 s
global placement     10 min 37s    timing-driven, 2,383 MB
repair, fanout       2 min 54 s    314 buffers on 130 nets over the fanout bound
detailed placement   2 min 3 s     setup +3.3 ps, 50.5% utilization
clock tree           7 min 9 s     after repair +11.4 ps setup, +8.9 ps hold
global route         18 min 33s    0 overflow; repair from -36.0 ps (257 endpoints) to +10.3 ps, 157 hold buffers
detailed route       1 h 30 min    34,579, 3,306, 2,091, 56, 2, 2 and 0 markers; router peak 41,155 MB in pass 0
ECO edits            10 min        from setup +23.0 ps and hold -4.5 ps after extraction: 35 threshold-voltage
                                   swaps and 6 hold buffers on two scan inputs, 8 nets to route
ECO route            42 + 45 min   attempt 1: 500 and 210 markers, then DRT-1231 in pass 2; attempt 2: 715, then 204
                                   markers in every pass, FLW-0960 (below)
===================  ============  ================================================================================

The route stage took 1 h 30 min against run 37's 1 h 17 min, with 3,306 markers after pass 1 against 1,684, and
peaked at 41,155 MB in pass 0, 195 MB over 40,960 MB. The watch script that pauses compilers below 6 GB of free memory
had nothing to pause. After extraction the ECO stage found setup at +23.0 ps and hold at -4.5 ps at the fast corner.
Its 35 swaps did not reach two scan inputs, so it added three delay buffers at each (``addr_data[5]`` of port 0's read
table from -1.1 to +12.9 ps, and ``issue_expect[0]`` of a collar of port 2 from +4.2 to +14.1 ps), and sent their 8
nets to the ECO route.

The ECO route visits every region in its first pass, as in runs 30 and 32, but here the kept wires left 500 markers
after pass 0 and 210 after pass 1, where run 30's ended at none. In pass 2 the router stopped::

    [ERROR DRT-1231] Pin u_port2.u_rd_table.slot_id\[0\]\[17\]$_SDFFCE_PN0P_/SE does not have access point
    Error: eco_route.tcl, 76 ECO: DRT-1231 names u_port2.u_rd_table.slot_id[0][17]$_SDFFCE_PN0P_/SE, which the database does not hold

``flow/eco_route.tcl`` answers DRT-1231 by taking the wires off the net at that pin and routing again (run 24), but it
looked the flop up without the escapes that the database keeps on a bus index. It now uses ``find_db_inst``, as the
clock-tree stage and the ECO edits do (commit b240cfa). A lookup on run 39's edited database finds the flop and its
net (``net15269``, a scan enable branch with wires). ``make -k flow handoff`` then went on in the same clone, and Make
redid only the ECO route. Its first attempt repeated the 500 and 210 markers and the stop, the handler took the wires
off ``net15269``, and the second attempt started at 19:47 and ended at 20:32.

Sign-off
--------

Run 39 has no sign-off run. With ``-k``, ``make signoff`` went on after the failed ECO route to the sign-off run and
the other checks, which had no final database to read, and we stopped them. The sign-off run's ``--record`` had
already emptied the clone's copy of ``runs/signoff.csv``, which was restored from the commit.

What did run, in the working checkout on commits 9846fb3 and b769793:

- sign-off's functional checks (``--only lock,design,bench,mutants,coverage``): bench 17 of 17 items, 5,181 cycles in
  the workload and 100 transactions per 100 cycles; lines 99.92% (1,316 of 1,317) and branches 99.33% (590 of 594);
  mutants 29 of 30 and 18 of 20, survivors 8, 90 and 108;
- ``RECONNECT RACE PASS``, and the race with the reconnection hold taken out fails;
- ``XCHECK PASS: control outputs known for 600 cycles after reset``, and the bad case fails;
- ``TAP TEST PASS: 56 values``, and the bad case gives 2 wrong values of 56;
- ``MUTANT PROOFS PASS: 4 of 4``, and each bad case gives its counterexample.

What was not run
----------------

The second attempt of the ECO route peaked at 40,665 MB and left 715 markers after pass 0 and 204 after pass 2 and
every later pass, so the stage stopped::

    [ERROR FLW-0960] ECO route left 204 markers (.../reports/asap7/tmon/eco/5_5_eco_drc.rpt).

Of the 204, 202 are metal spacing (99 on M1, 101 on M2 and 4 on M3 over all 204), one Lef58SpacingEndOfLine and one
Lef58EolKeepOut. Nearly all are between a clock net and VSS or VDD: the register tree (``clknet_1_1_1_clk_regs`` 14
times), the collars' BIST clocks, ``tck`` and the gated clocks of the error responders and fault records. They lie
across the die, not at the six buffers, on wires that the route stage had left with no marker. The route stage ran
``detailed_route`` with ``-droute_end_iter 64`` on the global route's database, while the ECO route runs with the
router's defaults on the database read back from disk after the fill cells. Which difference puts the clock wires in
conflict with the rails was not found in this session, and only the final report was read, not the first attempt's.
Runs 30 and 32 routed their ECO nets the same way to no marker. Record flow-25 gives the cause, the clock tree's
spacing rule, and run 40, which took this build folder on from the ECO route.

Nothing after the ECO route has run: the finishing stage, the final database's checks, the chain trace, the pictures,
the hand-off views, the sign-off run in its four modes, and the project's checks of the routed netlist (scan shift,
the hand-off read-backs, IR in BIST mode). The flow's IR check of the floorplan ran in the restart and gave 1.79% VDD
and 2.09% VSS at 130.2 mW. The ECO route took 42 min in its first attempt and 45 min in its second.

Whether the layout repeats under the pinned threads (the open release item) cannot be judged from this run, because the RTL changed.
