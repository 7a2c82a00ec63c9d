# Hickory-TMON

Hickory-TMON is an AXI4 transaction protocol and timeout monitor for three target ports of one NoC quadrant. It passes each link (64-bit data, 40-bit address, 8-bit ID) from the router to its target through register slices, checks every handshake, tracks every open transaction in an SRAM table with per-ID order chains, and times each phase on a timer wheel. A target that breaks the protocol or hangs is cut off within eight cycles, reset, and replaced by an error responder, and the safety controller gets an interrupt with a fault record. Configuration and fault records go through the SoC's register ring, and the twelve 64x64 SRAMs are tested by memory BIST through an IEEE 1149.1 TAP. The block is one flat level, `tmon`, on the ASAP7 kit at 850 MHz.

![Routed layout](runs/tmon_routed.png)

The picture is the routed design of runs 39 and 40 (`runs/runs.rst`) on the frozen outline: three port columns, port 0 west, each port's four SRAMs in two facing pairs at the south edge, the AXI4 pins along the north edge; `runs/tmon_placed.png` is the same layout's placed design.

**Status: signed off, not released. Run 40 gave SIGNOFF PASS in all four modes on the RTL with DR-28 and DR-29 mended (28 checks passed, with the lock check run in the working checkout), and the project's own checks pass.** Run 39 (record flow-24) is `make signoff` from a fresh clone of the RTL with DR-28 and DR-29 mended, with an empty build folder. It laid the design out through the detailed route with no marker left, and the ECO stage mended hold at the fast corner (-4.5 ps after extraction) with 35 threshold-voltage swaps and six hold buffers, but its route stopped with 204 markers that the router could not remove. They were the clock tree's double-spacing rule, judged again on the tree's kept wires at buffer pins beside the rails. The ECO route now takes that rule off the nets whose wires it keeps, and run 40 (record flow-25) took run 39's build folder on from the ECO route, which then ended with no marker, through the hand-off views and the sign-off run. The release steps that remain, one clean `make signoff` in one go and `signoff run --release`, are in `signoff/pending`. The reconnection ECO of the design before the repair of the response checks (records flow-18 and flow-20) runs at commit 401df78, where `eco/` and `signoff/tmon_reconnect.toml`, which stay in the tree outside the build and CI, run.

## RTL freeze

The RTL was frozen at commit 01df179, with `ENTRIES` = 48. The outline is fixed from the area that the first full pass measured after scan, the clock tree and repair (20,380 um2 of cells and macros):

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 343.44 | 114.48 | 39,317 |
| die | 347.76 | 118.80 | 41,314 (die_area_um2) |

The first full pass (run 14) was routed on the earlier 358.02 x 119.34 um core and synthesized from the RTL of commit 46d20d5, which differs from the frozen RTL only in how five constructs are written for Icarus; sign-off's `rtl` check compares its routed netlist with the frozen RTL. Later RTL changes need a reason from a report, a review finding or a failing test. The first, the hold of the request gate in the cycle in which a severed port reconnects, was made as an ECO on the frozen design's final database (`eco/reconnect.patch`, runs 32 and 35). The repair of the response checks that followed changes the channels' pipeline, so it and the reconnection hold are in the RTL itself, and the whole design is laid out again on the frozen outline, whose core and die stay as above.

## Targets and results

| target | required (specification) | measured (run 40) |
|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C; setup uncertainty 35 ps; 5% OCV | setup +23.0 ps in func, capture and bist modes with extracted parasitics (the write table's retire flag to a write wheel's expiry register); +168.3 ps in shift mode |
| hold | at FF as well; hold uncertainty 8 ps, and the 5 ps margin that the ECO stage aims at (specification) | +4.9 ps at FF in every mode (scan_in[0] to a read wheel's scan input), +13.9 ps at SS |
| ring clock, TCK, scan | ring clock 100 MHz and TCK 25 MHz, both asynchronous to core; scan shift at 100 MHz, capture and BIST at 850 MHz | every clock of every mode at its period in sign-off's clocks check (44 of 44 items); crossings check 12 of 12 |
| AXI4 port budgets | north input and output delay 470 ps | worst setup +35.1 ps at the inputs (s1_axi_rready) and +308.2 ps at the outputs at SS; worst hold +7.5 ps (m0_axi_bid[6]) and +41.6 ps at FF (func, capture and bist modes, sign-off's timing tables) |
| safety outputs | fault and reset outputs 640 ps | worst setup +276.8 ps (tgt_rst_req[2]), hold +54.1 ps (fault_severed[1]) |
| ring and TAP ports | ring ports 5 ns, TAP half a TCK period (20 ns) | ring_in and ring_out pins: setup +4,333.6 ps in, +4,821.6 ps out, hold +12.9 ps and +46.5 ps; TAP: setup +19,726.4 ps in, +19,834.9 ps out, hold +10.6 ps and +48.4 ps |
| hand-off SDC | self-contained, every budget a number | each mode's hand-off SDC gives the project's worst setup at SS within 0.00 ps and hold at FF within 0.06 ps, every port within 0.18 ps (`make handoff-check`) |
| sustained throughput | every port allocates and retires one read and one write per cycle, sustained | 100 transactions per 100 cycles on every table (`bench_sustained_pct`, sign-off's bench check) |
| sever after a violation | within eight cycles of the offending beat | 3 to 4 cycles; the bench asserts 8 on every case, with beats held ahead of the offending one (`test=fault_cases`) |
| utilization | 52%, outline fixed at RTL freeze | 53.2% on the frozen core, final database (floorplan check) |
| SLVT share | at most 28% of cells | 691 of 124,823 cells (0.6%), final database |
| static IR drop | within 3% per rail at 1.25 times full-load power, held as 2.4% at the workload's power, and in BIST mode | 1.42% VDD, 1.62% VSS at the workload's power (130.2 mW); in BIST mode 1.39% VDD and 1.60% VSS at 119.0 mW (`make signoff-bist-ir`) |
| scan chains | 16 placement-ordered chains, lengths within 1% of each other | 16 chains of 1,289 and 1,290 flops (0.08%), every SE from `scan_en` (the flow's chain check); the shift simulation passes on every chain of the final netlist (1,310 shift cycles) |
| memory BIST | the routed netlist, in simulation, runs BIST on all twelve macros through the TAP to a pass | sign-off's gate-level simulation of the synthesized and the final netlist, `test=bist` among its 24 runs, passes from all four starts |
| coverage | 90% of lines and branches | 99.92% of lines (1,316 of 1,317), 99.33% of branches (590 of 594) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors 8, 90 and 108, listed in the design review |
| instances | about 52,000 planned, an estimate until synthesis (sizing parameter 48 to 64) | 120,855 cells after synthesis at 48 entries, 124,823 in the final database; sign-off's size check passes |

Every figure is of run 40's final database and its sign-off run (records flow-24 and flow-25), of the RTL of commit a2018d9, which this commit keeps, laid out by the flow of this commit: timing with extracted parasitics and 5% OCV, the port figures from sign-off's timing tables, IR from sign-off's IR check. The bench, coverage and mutants are sign-off's functional checks, which CI also runs.

## Using it

Tools the project needs, as installed on the machine: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5, Icarus Verilog 13, SBY with Yosys's ABC (for the mutant proofs), KLayout, ImageMagick (`convert`, for the layout pictures), jemalloc (Debian's `libjemalloc2`, which the detailed router runs on; the flow stops if it is missing) and Rumur (Debian's `rumur`, for the protocol models only).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,mutants,coverage` on the RTL (`signoff/tmon.toml`) beside the flow to global placement with its checks (constraints, macros, supplies, floorplan, pins and scan chains) and, as soon as the placed database exists, `signoff run --early` on it and then the pin access check of the committed abstract (15 min 33 s from a fresh clone of commit b0e5e70 with an empty HOME) |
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
- An ECO that adds cells costs one full pass of the detailed router, because the router visits every region in its first pass even when it keeps the wires of the untouched nets: 33 min 19 s and 40,151 MB for 13 nets in run 30 (record flow-17), 31 min 58 s and 40,107 MB for the reconnection ECO's 89 nets in run 32 (record flow-18), 38 min and 40,717 MB for 8 nets in run 40 (record flow-25). The resizer times a database read from disk with no wires, so the ECO stage makes its own edits (specification, section "ECO on the routed database").
- The detailed router's memory is set by its checkerboard batches, not by its threads: the route stage peaked at 41,488 MB on 12 threads and 40,721 MB on 8 (runs 27 and 28, on jemalloc). The ECO stage's detailed route runs in a session of its own on jemalloc, because its incremental global route crashed there. In run 30 the route stage peaked at 40,664 MB and the ECO route at 40,151 MB, and in run 34, on a machine without swap, at 40,676 MB and 40,179 MB. On the repaired RTL the route stage peaked at 41,264 MB (run 37) and 41,155 MB (run 39), over 40,960 MB, and the router has no setting for its batch size.
- The bench does not judge `scan_out`: the RTL ties the scan outputs low, and the chains are judged by the scan shift simulation of the routed netlist (`make scan-shift`).
- Shift mode cuts the hold check from `ring_clk` to the D inputs of the ring crossing's core-side scan flops, which carry no shift data while `scan_en` is 1. That rests on the chain check's rule that every scan flop takes SE from `scan_en` through buffers, not on a gate-level simulation with a slow ring clock.
- Hold at the fast corner: the ECO stage aims at 5 ps on every endpoint (specification, section "ECO on the routed database"). On run 39 it reached +5.1 ps by its own timing, with its eight new nets not yet extracted, and sign-off's timing of run 40 gives +4.9 ps from `scan_in[0]` to a scan input of port 0's read wheel, under the aim but not negative.
- The LEF abstract obstructs every layer over the core, so the chip reaches each pin only from beyond the block's edge, and must place the block with its x origin on a multiple of 0.192 um. Off that grid every pin of one layer loses its access (`make handoff-access-test`).
