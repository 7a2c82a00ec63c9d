# Hickory-TMON

Hickory-TMON is an AXI4 transaction protocol and timeout monitor for three target ports of one NoC quadrant. It passes each link (64-bit data, 40-bit address, 8-bit ID) from the router to its target through register slices, checks every handshake, tracks every open transaction in an SRAM table with per-ID order chains, and times each phase on a timer wheel. A target that breaks the protocol or hangs is cut off within eight cycles, reset, and replaced by an error responder, and the safety controller gets an interrupt with a fault record. Configuration and fault records go through the SoC's register ring, and the twelve 64x64 SRAMs are tested by memory BIST through an IEEE 1149.1 TAP. The block is one flat level, `tmon`, on the ASAP7 kit at 850 MHz.

![Routed layout](runs/tmon_routed.png)

The picture is the routed design of run 37 (`runs/runs.rst`), the first layout of the repaired RTL, on the frozen outline: three port columns, port 0 west, each port's four SRAMs in two facing pairs at the south edge, the AXI4 pins along the north edge; `runs/tmon_placed.png` is the same run's placed design.

**Status: not signed off. This commit's RTL mends DR-28 and DR-29, and its layout (run 39) has not reached sign-off.** Runs 37 and 38 signed off the repaired RTL before that mend (SIGNOFF PASS, 29 checks passed in all four modes, records flow-22 and flow-23). Two findings of the review of that RTL were then mended: the target-side R and B readies are low in core reset (DR-29), and the AW wait counts a cycle only while W data is at the target or after the target has taken the burst (DR-28). The bench holds a case of each, which fails on the RTL before the mend, and sign-off's functional checks pass (bench, coverage, mutants). Run 39 (record flow-24) is `make signoff` from a fresh clone with an empty build folder. It laid the design out through the detailed route with no marker left, and after extraction the ECO stage found setup at +23.0 ps and hold at -4.5 ps at the fast corner, which it mended with 35 swaps and six hold buffers. The ECO route then stopped on an error of its own handler, which is fixed, and its second attempt ended with 204 markers that its later passes did not remove, 202 of them metal spacing on M1 and M2 between clock nets and the supply rails across the die, away from the six buffers. So run 39 has no final database, no hand-off views and no sign-off run, and the cause of the markers is open. The open items are in `signoff/pending` (rows `mend_signoff` and `release`). The views in `handoff/` are still run 38's, of the RTL before the mend, so sign-off's `rebuilt` check cannot pass on them until a run of this RTL writes new ones. The reconnection ECO of the design before the repair (records flow-18 and flow-20) runs at commit 401df78, where `eco/` and `signoff/tmon_reconnect.toml`, which stay in the tree outside the build and CI, run.

## RTL freeze

The RTL was frozen at commit 01df179, with `ENTRIES` = 48. The outline is fixed from the area that the first full pass measured after scan, the clock tree and repair (20,380 um2 of cells and macros):

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 343.44 | 114.48 | 39,317 |
| die | 347.76 | 118.80 | 41,314 (die_area_um2) |

The first full pass (run 14) was routed on the earlier 358.02 x 119.34 um core and synthesized from the RTL of commit 46d20d5, which differs from the frozen RTL only in how five constructs are written for Icarus; sign-off's `rtl` check compares its routed netlist with the frozen RTL. Later RTL changes need a reason from a report, a review finding or a failing test. The first, the hold of the request gate in the cycle in which a severed port reconnects, was made as an ECO on the frozen design's final database (`eco/reconnect.patch`, runs 32 and 35). The repair of the response checks that followed changes the channels' pipeline, so it and the reconnection hold are in the RTL itself, and the whole design is laid out again on the frozen outline, whose core and die stay as above.

## Targets and results

| target | required (specification) | this commit (run 39) | before the mend of DR-28 and DR-29 (runs 37 and 38, signed off) |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C; setup uncertainty 35 ps; 5% OCV | setup +23.0 ps at SS on the extracted route stage, by the ECO stage's own timing; no sign-off run yet (run 39 has no final database) | setup +10.6 ps in func, capture and bist modes with extracted parasitics (a ring crossing address flop to the configuration registers' clock gate; next +30.6 ps, B stage 1 to the write table's ID slots); +154.6 ps in shift mode (sign-off, run 38) |
| hold | at FF as well; hold uncertainty 8 ps, and the 5 ps margin that the ECO stage aims at (specification) | -4.5 ps at FF on the extracted route stage, +5.1 ps after the ECO stage's edits with their 8 new nets unextracted (ECO stage's own timing); no sign-off run yet (run 39 has no final database) | +4.9 ps at FF in every mode (m2_axi_bid[5] to B stage 1), +5.1 ps by the ECO stage's own timing; +21.3 ps at SS (sign-off, run 38) |
| ring clock, TCK, scan | ring clock 100 MHz and TCK 25 MHz, both asynchronous to core; scan shift at 100 MHz, capture and BIST at 850 MHz | no sign-off run yet (run 39 has no final database) | every clock of every mode at its period in sign-off's clocks check (44 of 44 items); crossings check 12 of 12 (sign-off, run 38) |
| AXI4 port budgets | north input and output delay 470 ps | no sign-off run yet (run 39 has no final database) | worst setup +43.6 ps at the inputs (m2_axi_wready) and +291.4 ps at the outputs at SS; worst hold +4.9 ps (m2_axi_bid[5]) and +42.5 ps at FF (func, capture and bist modes; sign-off, run 38, its timing tables) |
| safety outputs | fault and reset outputs 640 ps | no sign-off run yet (run 39 has no final database) | worst setup +230.0 ps (fault_severed[0]), hold +55.6 ps (fault_irq) (sign-off, run 38) |
| ring and TAP ports | ring ports 5 ns, TAP half a TCK period (20 ns) | no sign-off run yet (run 39 has no final database) | ring_in and ring_out pins: setup +4,328.8 ps in, +4,818.5 ps out, hold +12.8 ps and +45.5 ps; TAP: setup +19,728.9 ps in, +19,808.7 ps out, hold +11.3 ps and +57.3 ps (sign-off, run 38) |
| hand-off SDC | self-contained, every budget a number | no views written yet (run 39) | each mode's hand-off SDC gives sign-off's worst setup at SS within 0.00 ps and hold at FF within 0.02 ps of the project's, every port within 0.44 ps (`make handoff-check`, run 38) |
| sustained throughput | every port allocates and retires one read and one write per cycle, sustained | 100 transactions per 100 cycles on every table (`bench_sustained_pct`, sign-off's bench check) | 100 transactions per 100 cycles on every table (`bench_sustained_pct`, sign-off's bench check) |
| sever after a violation | within eight cycles of the offending beat | 3 to 4 cycles; the bench asserts 8 on every case, with beats held ahead of the offending one (`test=fault_cases`) | 3 to 4 cycles; the bench asserts 8 on every case, with beats held ahead of the offending one (`test=fault_cases`) |
| utilization | 52%, outline fixed at RTL freeze | 50.5% after detailed placement (run 39); the final database's check has not run | 53.5% on the frozen core, final database of run 37 (floorplan check) |
| SLVT share | at most 28% of cells | not measured (run 39 has no final database) | 676 of 126,106 cells (0.5%), final database of run 37 |
| static IR drop | within 3% per rail at 1.25 times full-load power, held as 2.4% at the workload's power, and in BIST mode | no sign-off run yet (run 39 has no final database) | 1.42% VDD, 1.63% VSS at the workload's power (sign-off, run 38, 130.2 mW); in BIST mode 1.39% VDD and 1.60% VSS at 119.0 mW (`make signoff-bist-ir`, run 38); the flow's floorplan check at the measured load and 0.63 V gives 1.79% and 2.09% (record flow-23) |
| scan chains | 16 placement-ordered chains, lengths within 1% of each other | not traced (run 39 has no final database); the chain check of the CI placement runs in CI | 16 chains of 1,288 and 1,289 flops (0.08%), every SE from `scan_en`, the flow's chain check of run 37; the shift simulation passes on every chain of run 37's final netlist (1,309 shift cycles, `make signoff` of run 38) |
| memory BIST | the routed netlist, in simulation, runs BIST on all twelve macros through the TAP to a pass | `test=bist` passes on the RTL (sign-off's bench check); the gate-level runs have not run | sign-off's gate-level simulation of the synthesized and the final netlist of run 37, `test=bist` among its 24 runs, passes from all four starts (sign-off, run 38) |
| coverage | 90% of lines and branches | 99.92% of lines (1,316 of 1,317), 99.33% of branches (590 of 594) | 99.92% of lines (1,310 of 1,311), 99.32% of branches (588 of 592) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors 8, 90 and 108, listed in the design review (sign-off's mutants check, which CI runs) | 29 of 30, 17 of 20; survivors 8, 90, 108 and a BIST collar mutation then drawn as 113 |
| instances | about 52,000 planned, an estimate until synthesis (sizing parameter 48 to 64) | 120,855 cells after synthesis at 48 entries (run 39) | 121,018 cells after synthesis at 48 entries, 126,106 in run 37's final database; sign-off's size check passes |

The left column of results is the RTL of this commit: the bench, coverage and mutants from sign-off's functional checks (commit 9846fb3), which CI runs, and the layout figures by the flow's own timing from run 39 (record flow-24), which has no sign-off run. The right column is the repaired RTL before the mend: the layout figures from run 37 (record flow-22) and the sign-off figures from run 38's sign-off run of run 37's final database (record flow-23), with the port figures from its timing reports.

## Using it

Tools the project needs, as installed on the machine: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5, Icarus Verilog 13, SBY with Yosys's ABC (for the mutant proofs), KLayout, ImageMagick (`convert`, for the layout pictures), jemalloc (Debian's `libjemalloc2`, which the detailed router runs on; the flow stops if it is missing) and Rumur (Debian's `rumur`, for the protocol models only).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,mutants,coverage` on the RTL (`signoff/tmon.toml`) beside the flow to global placement with its checks (constraints, macros, supplies, floorplan, pins and scan chains) and, as soon as the placed database exists, `signoff run --early` on it and then the pin access check of the committed abstract (14 min 56 s from a fresh clone of commit bf20276 with an empty HOME) |
| `make signoff` | from a clean checkout: the design to GDS through the ECO stage, the hand-off views, the whole sign-off run of `signoff/tmon.toml` in all four modes, IR in BIST mode, and the project's own checks (several hours) |
| `make flow` | synthesis to GDS with the static IR estimate, worst paths, layout pictures, floorplan, utilization and SLVT check and the scan chain check; the GDS comes from the ECO stage on the routed database (`make flow-final`, variant `eco`) |
| `make handoff` | GDS, LEF abstract, Liberty at both corners, netlist, SPEF, self-contained SDC by mode (written back by the timer from the project's constraints, every budget a number), pin order, scan chain description and TAP instruction list in `build/handoff`; the LEF and both Liberty files are also copied to `handoff/`, which is committed and which sign-off compares with the views just built |
| `make handoff-check` | each view read back: the LEF with the kit's technology LEF, held to the die, the ports, the pin order, edges and layers and the obstructions; each mode's hand-off SDC timed beside the project's on the hand-off netlist and SPEF (worst setup at SS and hold at FF within 0.1 ps, every port within 0.5 ps); both Liberty files for arcs on every port and for setup, hold and clock-to-output of every port within 1 ps or 2% of the flat netlist's |
| `make handoff-access`, `make handoff-access-test` | the committed LEF abstract placed in a small top level with its x origin on the 0.192 um grid, where OpenROAD's pin access must find an access point for every signal pin; the bad case places it 0.016 um off the M7 tracks, where every M7 pin must lose its access (about 2 min, in CI after the early check) |
| `make sim` | the testbench's twelve runs on the RTL in Verilator |
| `make flow-ir` | the static IR check of the floorplan at the load of `flow/ir.mk` (about 5 min) |
| `make xcheck`, `make scan-shift` | the four-state reset simulation in Icarus; the scan shift simulation through all 16 chains of the routed netlist |
| `make flow-check-test`, `make flow-scan-test`, `make xcheck-test`, `make scan-shift-test`, `make scan-shift-mode-test`, `make mutant-proofs-test`, `make handoff-lef-test`, `make handoff-timing-test` | each own check on a bad input, where it must fail |
| `make mutant-proofs` | the SBY proofs that mutant 8 of the sign-off draw and a BIST collar mutation of an earlier draw change no outcome, two each (about 5 min) |
| `make tap-test`, `make tap-test-bad` | the memory BIST procedure of the interface document (section TAP) through the TAP pins of the RTL, with stuck cells in single macros, against 56 expected TDO values (about 20 s); the bad case expects two wrong values |
| `make reconnect-race`, `make reconnect-race-test` | a read and a write issued around the cycle in which a severed port reconnects; the bad case takes the request gate's hold in that cycle out of a copy of the RTL, where the read must be lost and the write's W beats must reach the target without their AW |
| `make model` | the Murphi models, outside CI (about eleven minutes on two threads) |

`build/` holds every result and is rebuilt from the committed files; the flow reads copies of its sources under `build/src` that change only when their content does, and a changed setting or hook script restarts the flow from the first stage that reads it.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: pins, registers, ring packets, TAP instructions and the outcome where requests meet
- `doc/integration.rst`: pin order, timing budgets, bump positions and reset requirements for the chip
- `doc/release.rst`: release 1.0, its sign-off run, contents, known limits and open items, and the reconnection ECO and the repair after it
- `doc/design_review.rst`: review and model findings with the tests that cover them
- `doc/models.rst`: the protocol models and what they found
- `runs/`: the runs table and a record of each run that decided something
- `signoff/pending`: every sign-off item that is not met, with its figure, and the project's own open release step

## Known limits

- Mutants 8, 90 and 108 survive the sign-off draw, within the bars. Proofs (`make mutant-proofs`) show that 8 changes no outcome, under the write table's rules taken as assumptions, which are not proved on the port. Mutants 90 and 108 change nothing that the interface defines, by a reading of the RTL that no proof or run backs (design review, mutation survivors).
- The free lists and the write table's AW order are built as 64 words at every `ENTRIES`, so at 48 entries 864 flops are never written or read (specification, section Size).
- An ECO that adds cells costs one full pass of the detailed router, because the router visits every region in its first pass even when it keeps the wires of the untouched nets: 33 min 19 s and 40,151 MB for 13 nets in run 30 (record flow-17), 31 min 58 s and 40,107 MB for the reconnection ECO's 89 nets in run 32 (record flow-18). The resizer times a database read from disk with no wires, so the ECO stage makes its own edits (specification, section "ECO on the routed database").
- The detailed router's memory is set by its checkerboard batches, not by its threads: the route stage peaked at 41,488 MB on 12 threads and 40,721 MB on 8 (runs 27 and 28, on jemalloc). The ECO stage's detailed route runs in a session of its own on jemalloc, because its incremental global route crashed there. In run 30 the route stage peaked at 40,664 MB and the ECO route at 40,151 MB, and in run 34, on a machine without swap, at 40,676 MB and 40,179 MB. On the repaired RTL (run 37) the route stage peaked at 41,264 MB, 304 MB over 40,960 MB, and the router has no setting for its batch size.
- The bench does not judge `scan_out`: the RTL ties the scan outputs low, and the chains are judged by the scan shift simulation of the routed netlist (`make scan-shift`).
- Shift mode cuts the hold check from `ring_clk` to the D inputs of the ring crossing's core-side scan flops, which carry no shift data while `scan_en` is 1. That rests on the chain check's rule that every scan flop takes SE from `scan_en` through buffers, not on a gate-level simulation with a slow ring clock.
- Hold at the fast corner: the ECO stage aims at 5 ps on every endpoint (specification, section "ECO on the routed database"), and run 30 has +5.2 ps in every mode by sign-off's timing. On run 37 the stage reached +5.1 ps by its own timing, and sign-off's timing gives +4.9 ps from a BID pin to its B stage 1 flop, under the aim but not negative.
- The LEF abstract obstructs every layer over the core, so the chip reaches each pin only from beyond the block's edge, and must place the block with its x origin on a multiple of 0.192 um. Off that grid every pin of one layer loses its access (`make handoff-access-test`).
