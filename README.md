# Hickory-TMON

Hickory-TMON is an AXI4 transaction protocol and timeout monitor for three target ports of one NoC quadrant. It passes each link (64-bit data, 40-bit address, 8-bit ID) from the router to its target through register slices, checks every handshake, tracks every open transaction in an SRAM table with per-ID order chains, and times each phase on a timer wheel. A target that breaks the protocol or hangs is cut off within eight cycles, reset, and replaced by an error responder, and the safety controller gets an interrupt with a fault record. Configuration and fault records go through the SoC's register ring, and the twelve 64x64 SRAMs are tested by memory BIST through an IEEE 1149.1 TAP. The block is one flat level, `tmon`, on the ASAP7 kit at 850 MHz.

![Routed layout](runs/tmon_routed.png)

The picture is the routed design of run 30 (`runs/runs.rst`), on the frozen outline: three port columns, port 0 west, each port's four SRAMs in two facing pairs at the south edge, the AXI4 pins along the north edge; `runs/tmon_placed.png` is run 30's placed design.

**Status: SIGNOFF PASS on run 30, release 1.0 (doc/release.rst).** Run 30 is `make signoff` in a fresh clone of commit 5550d8e with an empty build folder and an empty HOME, which ran from synthesis to the verdict without a hand step in 4 h 55 min (record flow-17). Sign-off passed 29 checks in all four modes (lock, frozen, antenna, levels and faults not applicable): setup +33.1 ps at SS in func, capture and bist modes (+171.0 ps in shift), hold +5.2 ps at FF in every mode, and the routed netlist, in the sign-off's gate-level simulation, runs memory BIST on all twelve macros through the TAP to a pass. The route stage routed to zero markers, and the ECO stage made 37 threshold-voltage swaps and 9 hold buffers and rerouted only their 13 nets. The router peaked at 40,664 MB in the route stage and 40,151 MB in the ECO stage, under the 40 GB bound (40,960 MB), and the flow and hand-off views took 2 h 46 min. Every database from placement on, the hand-off LEF and Liberty files and the layout pictures are the same files as those of run 28, which reached SIGNOFF PASS only with a hand step. Every own check of `make signoff` passed except `make reconnect-race`, which fails on the frozen RTL as listed in `signoff/pending` (Known limits), so `make signoff` exits with an error after the verdict.

## RTL freeze

The RTL is frozen at commit 01df179, with `ENTRIES` = 48. The outline is fixed from the area that the first full pass measured after scan, the clock tree and repair (20,380 um2 of cells and macros):

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 343.44 | 114.48 | 39,317 |
| die | 347.76 | 118.80 | 41,314 (die_area_um2) |

The first full pass (run 14) was routed on the earlier 358.02 x 119.34 um core and synthesized from the RTL of commit 46d20d5, which differs from the frozen RTL only in how five constructs are written for Icarus; sign-off's `rtl` check compares its routed netlist with the frozen RTL. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets and results

| target | required (specification) | measured | source |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C; setup uncertainty 35 ps; 5% OCV | setup +33.1 ps in func, capture and bist modes with extracted parasitics (s2_axi_wvalid to a W credit flop); +171.0 ps in shift mode at 100 MHz | run 30, sign-off (commit 5550d8e) |
| hold | at FF as well; hold uncertainty 8 ps, and the 5 ps margin that the ECO stage aims at (specification) | +5.2 ps at FF in every mode (an SRAM write-data input); +14.9 ps at SS | run 30, sign-off (commit 5550d8e) |
| ring clock, TCK, scan | ring clock 100 MHz and TCK 25 MHz, both asynchronous to core; scan shift at 100 MHz, capture and BIST at 850 MHz | every clock of every mode at its period in sign-off's clocks check (44 of 44 items); crossings check 12 of 12 | run 30, sign-off (commit 5550d8e) |
| AXI4 port budgets | north input and output delay 470 ps | worst setup +33.1 ps at the inputs and +233.8 ps at the outputs at SS; worst hold +7.9 ps and +42.9 ps at FF (func, capture and bist modes) | run 30, sign-off (commit 5550d8e), timing reports |
| safety outputs | fault and reset outputs 640 ps | worst setup +211.0 ps (fault_severed[2]), hold +58.4 ps (fault_irq) | run 30, sign-off (commit 5550d8e), timing reports |
| ring and TAP ports | ring ports 5 ns, TAP half a TCK period (20 ns) | ring: setup +563.4 ps in, +4,823.3 ps out, hold +12.2 ps and +44.0 ps; TAP: setup +19,729.8 ps in, +19,835.6 ps out, hold +8.0 ps and +47.7 ps | run 30, sign-off (commit 5550d8e), timing reports |
| hand-off SDC | self-contained, every budget a number | each mode's hand-off SDC gives sign-off's worst setup at SS within 0.04 ps and hold at FF within 0.00 ps of the project's, every port within 0.32 ps (`make handoff-check`) | run 30 |
| sustained throughput | every port allocates and retires one read and one write per cycle, sustained | 100 transactions per 100 cycles on every table (`bench_sustained_pct`, goal at least 100) | run 30, sign-off (commit 5550d8e), bench `test=workload` |
| sever after a violation | within eight cycles of the offending beat | 3 to 4 cycles; the bench asserts 8 on every case | run 30, sign-off (commit 5550d8e), bench |
| utilization | 52%, outline fixed at RTL freeze | 52.2% on the frozen 343.44 x 114.48 um core, final database (floorplan check); die 41,314 um2 (goal at most 41,314) | run 30 |
| SLVT share | at most 28% of cells | 643 of 122,320 cells (0.5%), final database | run 30 |
| static IR drop | within 3% per rail at 1.25 times full-load power, held as 2.4% at the workload's power, and in BIST mode | 1.41% VDD, 1.62% VSS at the workload's power (TT, 129.1 mW); in BIST mode with the BIST run as workload, 1.39% VDD and 1.59% VSS at 117.8 mW (the macros' power in both is sign-off's estimate from Liberty and the specification's 2 mW per macro, not from their activity) | run 30, sign-off (commit 5550d8e), and `make signoff-bist-ir` |
| scan chains | 16 placement-ordered chains, lengths within 1% of each other | 16 chains of 1,249 and 1,250 flops (0.08%), two lockup latches, every SE from `scan_en`; the shift simulation passes on every chain of the routed netlist (1,270 shift cycles) with the levels and clocks read from the hand-off description | run 30 |
| memory BIST | the routed netlist, in simulation, runs BIST on all twelve macros through the TAP to a pass | sign-off's gate-level simulation of the final netlist, `test=bist` among its 24 runs: `BIST of all twelve memories: status 000001 after 3727 cycles`, `BENCH PASS` | run 30, sign-off (commit 5550d8e), gatesim |
| coverage | 90% of lines and branches | 99.92% of lines (1,249 of 1,250), 99.28% of branches (550 of 554) | run 30, sign-off (commit 5550d8e) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the one survivor in each draw is analysed in the design review | run 30, sign-off (commit 5550d8e) |
| instances | about 52,000 planned, an estimate until synthesis (sizing parameter 48 to 64) | 118,480 cells after synthesis at 48 entries, 20,075 of them flops (the specification, section Size, derives it unit by unit), 122,320 in the final database; sign-off's size check passes | run 30, sign-off (commit 5550d8e) |

## Using it

Tools the project needs, as installed on the machine: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5, Icarus Verilog 13, SBY with Yosys's ABC (for the mutant proofs), KLayout, ImageMagick (`convert`, for the layout pictures), jemalloc (Debian's `libjemalloc2`, which the detailed router runs on; the flow stops if it is missing) and Rumur (Debian's `rumur`, for the protocol models only).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run signoff/tmon.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement with its checks (constraints, macros, supplies, floorplan, pins and scan chains) and, as soon as the placed database exists, `signoff run --early` on it and then the pin access check of the committed abstract (10 min 6 s from a fresh clone of commit f3317a1 with an empty HOME) |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, the whole sign-off run in all four modes, IR in BIST mode, and the project's own checks (several hours) |
| `make flow` | synthesis to GDS with the static IR estimate, worst paths, layout pictures, floorplan, utilization and SLVT check and the scan chain check; the GDS comes from the ECO stage on the routed database (`make flow-eco`, variant `eco`) |
| `make handoff` | GDS, LEF abstract, Liberty at both corners, netlist, SPEF, self-contained SDC by mode (written back by the timer from the project's constraints, every budget a number), pin order, scan chain description and TAP instruction list in `build/handoff`; the LEF and both Liberty files are also copied to `handoff/`, which is committed and which sign-off compares with the views just built |
| `make handoff-check` | each view read back: the LEF with the kit's technology LEF, held to the die, the ports, the pin order, edges and layers and the obstructions; each mode's hand-off SDC timed beside the project's on the hand-off netlist and SPEF (worst setup at SS and hold at FF within 0.1 ps, every port within 0.5 ps); both Liberty files for arcs on every port and for setup, hold and clock-to-output of every port within 1 ps or 2% of the flat netlist's |
| `make handoff-access`, `make handoff-access-test` | the committed LEF abstract placed in a small top level with its x origin on the 0.192 um grid, where OpenROAD's pin access must find an access point for every signal pin; the bad case places it 0.016 um off the M7 tracks, where every M7 pin must lose its access (about 2 min, in CI after the early check) |
| `make sim` | the testbench's twelve runs on the RTL in Verilator |
| `make xcheck`, `make scan-shift` | the four-state reset simulation in Icarus; the scan shift simulation through all 16 chains of the routed netlist |
| `make flow-check-test`, `make flow-scan-test`, `make xcheck-test`, `make scan-shift-test`, `make scan-shift-mode-test`, `make mutant-proofs-test`, `make handoff-lef-test`, `make handoff-timing-test` | each own check on a bad input, where it must fail |
| `make mutant-proofs` | the two SBY proofs that mutant 111 changes no outcome (about 10 s) |
| `make tap-test`, `make tap-test-bad` | the memory BIST procedure of the interface document (section TAP) through the TAP pins of the RTL, with stuck cells in single macros, against 56 expected TDO values (about 20 s); the bad case expects two wrong values |
| `make reconnect-race` | a read and a write issued around the cycle in which a severed port reconnects; fails on the frozen RTL (Known limits) |
| `make model` | the Murphi models, outside CI (about eight minutes) |

`build/` holds every result and is rebuilt from the committed files; the flow reads copies of its sources under `build/src` that change only when their content does, and a changed setting or hook script restarts the flow from the first stage that reads it.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: pins, registers, ring packets, TAP instructions and the outcome where requests meet
- `doc/integration.rst`: pin order, timing budgets, bump positions and reset requirements for the chip
- `doc/release.rst`: release 1.0, its sign-off run, contents, known limits and open items
- `doc/design_review.rst`: review and model findings with the tests that cover them
- `doc/models.rst`: the protocol models and what they found
- `runs/`: the runs table and a record of each run that decided something
- `signoff/pending`: every sign-off item that is not met, with its figure, and the project's own open release step

## Known limits

- A response that the target returns before it accepts the matching request, and that waits in the first response stage while the target accepts it, is taken as that request's response (design review DR-18). The interface states this.
- A read or write that leaves its input slice in the cycle that a severed port reconnects is lost: the read is never answered, and the write's W beats reach the target without its AW (design review, mutation survivors). `make reconnect-race` shows it and fails on the frozen RTL; it is listed in `signoff/pending`. Holding allocation in that cycle fixes it on a copy of the port, but that is an RTL change after freeze.
- Mutants 8 and 111 survive the sign-off's draw. Two proofs (`make mutant-proofs`) show that mutant 111 changes no outcome, and mutant 8 changes one only through that fault. Mutant 106 is now killed by `test=sever`.
- The free lists and the write table's AW order are built as 64 words at every `ENTRIES`, so at 48 entries 864 flops are never written or read (specification, section Size).
- An ECO that adds cells costs one full pass of the detailed router, because the router visits every region in its first pass even when it keeps the wires of the untouched nets: 33 min 19 s and 40,151 MB for 13 nets in run 30 (record flow-17). The resizer times a database read from disk with no wires, so the ECO stage makes its own edits (specification, section "ECO on the routed database").
- The detailed router's memory is set by its checkerboard batches, not by its threads: the route stage peaked at 41,488 MB on 12 threads and 40,721 MB on 8 (runs 27 and 28, on jemalloc). The ECO stage's detailed route runs in a session of its own on jemalloc, because its incremental global route crashed there. In run 30 the route stage peaked at 40,664 MB and the ECO route at 40,151 MB. Both are under 40,960 MB, the route stage by only 296 MB, and the router has no setting for its batch size.
- The bench does not judge `scan_out`: the RTL ties the scan outputs low, and the chains are judged by the scan shift simulation of the routed netlist (`make scan-shift`).
- Shift mode cuts the hold check from `ring_clk` to the D inputs of the ring crossing's core-side scan flops, which carry no shift data while `scan_en` is 1. That rests on the chain check's rule that every scan flop takes SE from `scan_en` through buffers, not on a gate-level simulation with a slow ring clock.
- Hold at the fast corner: the ECO stage aims at 5 ps on every endpoint (specification, section "ECO on the routed database"), and run 30 has +5.2 ps in every mode by sign-off's timing.
- The LEF abstract obstructs every layer over the core, so the chip reaches each pin only from beyond the block's edge, and must place the block with its x origin on a multiple of 0.192 um. Off that grid every pin of one layer loses its access (`make handoff-access-test`).
