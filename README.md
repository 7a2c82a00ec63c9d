# Hickory-TMON

Hickory-TMON is an AXI4 transaction protocol and timeout monitor for three target ports of one NoC quadrant. It passes each link (64-bit data, 40-bit address, 8-bit ID) from the router to its target through register slices, checks every handshake, tracks every open transaction in an SRAM table with per-ID order chains, and times each phase on a timer wheel. A target that breaks the protocol or hangs is cut off within eight cycles, reset, and replaced by an error responder, and the safety controller gets an interrupt with a fault record. Configuration and fault records go through the SoC's register ring, and the twelve 64x64 SRAMs are tested by memory BIST through an IEEE 1149.1 TAP. The block is one flat level, `tmon`, on the ASAP7 kit at 850 MHz.

![Routed layout](runs/tmon_routed.png)

The picture is the routed design of run 28 (`runs/runs.rst`), on the frozen outline: three port columns, port 0 west, each port's four SRAMs in two facing pairs at the south edge, the AXI4 pins along the north edge; `runs/tmon_placed.png` is run 28's placed design.

**Status: SIGNOFF PASS on run 28 (29 checks passed in all four modes; lock, frozen, antenna, levels and faults not applicable), whose flow ran from a clean checkout and was carried on by hand from its ECO stage.** Run 28 is `make signoff` in a fresh clone of commit 422fe7b with an empty build folder (record flow-15). Its flow routed to zero markers in the route stage itself, on 8 threads, and the placement's repair now holds every net to 64 loads, so no pin is over its slew or capacitance limit after extraction and the ECO stage adds no split. Its ECO stage then stopped with a segmentation fault in the incremental global route under jemalloc, and run 28 was carried on by hand from that stage in the same build at commit e84398f, with the ECO stage on the C library's allocator. The ECO stage made 37 threshold-voltage swaps and added 9 hold buffers, and rerouted only their 13 nets, keeping every other wire. Sign-off's timing gives setup +33.1 ps at SS in func, capture and bist modes (+171.0 ps in shift) and hold +5.2 ps at FF in every mode. The route stage peaked at 40,721 MB, and run 28's ECO route, on the C library's allocator, at 46,969 MB. The ECO stage now runs in two sessions, its edits and incremental global route on the C library's allocator and its detailed route on jemalloc (commit 27ec790). On run 28's routed database that wrote the same database as run 28's ECO stage, byte for byte, with the router's peak at 40,136 MB (run 29, record flow-16), so every stage is now under the 40 GB bound (40,960 MB). A clean-checkout run that goes through to the end without a hand step is still the open `release` row. CI from a fresh clone of commit 27ec790 with an empty HOME passed in 7 min 15 s.

## RTL freeze

The RTL is frozen at commit 01df179, with `ENTRIES` = 48. The outline is fixed from the area that the first full pass measured after scan, the clock tree and repair (20,380 um2 of cells and macros):

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 343.44 | 114.48 | 39,317 |
| die | 347.76 | 118.80 | 41,314 (die_area_um2) |

The first full pass (run 14) was routed on the earlier 358.02 x 119.34 um core and synthesized from the RTL of commit 46d20d5, which differs from the frozen RTL only in how five constructs are written for Icarus; sign-off's `rtl` check compares its routed netlist with the frozen RTL. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.176 ns (850 MHz), 35 ps uncertainty, 5% OCV | +33.1 ps in func, capture and BIST modes with extracted parasitics (sign-off); +171.0 ps in shift mode | run 28, sign-off (`build/signoff/tmon`, commit e84398f) |
| hold at FF | 8 ps uncertainty, and the 5 ps margin that the ECO stage aims at (specification) | +5.2 ps in every mode (an SRAM write-data input); +12.9 ps at TT, +14.9 ps at SS | run 28, sign-off |
| ring clock, TCK | 100 MHz, 25 MHz, asynchronous | constrained in every mode; `signoff --early` passes | CI, run 12 |
| port budgets | 470 ps AXI4, 640 ps safety outputs, 5 ns ring, 20 ns TAP | met in every mode (sign-off's slack, clocks, sdc, constrained and exceptions checks); the hand-off SDCs, every budget a number, give the same worst slacks within 0.04 ps at SS and every port's within 0.2 ps (`make handoff-check`) | run 28 |
| sustained throughput | 100 transactions per 100 cycles on every table | 100 (`bench_sustained_pct`) | bench `test=workload`, commit 8131dfc |
| sever after a violation | within 8 cycles | 3 to 4 cycles; the bench asserts 8 on every case | bench |
| utilization | 52% at the routed stage | 52.2% on the frozen 343.44 x 114.48 um core, final database (floorplan check) | run 28 |
| SLVT share | at most 28% of cells | 643 of 122,320 cells (0.5%), final database | run 28 |
| static IR drop | 3% per rail at 1.25 times full-load power, held as 2.4% at the workload's power, and in BIST mode | 1.41% VDD, 1.62% VSS at the workload's power (TT, 129.1 mW); in BIST mode with the BIST run as workload, 1.39% VDD and 1.59% VSS at 117.8 mW (the macros' power in both is sign-off's estimate from Liberty and the specification's macro power, not from their activity) | run 28, sign-off and `make signoff-bist-ir` |
| scan chains | 16, lengths within 1% | 16 chains of 1,249 and 1,250 flops (0.08%), two lockup latches, every SE from `scan_en`; the shift simulation passes on every chain of the routed netlist (1,270 shift cycles) with the levels and clocks read from the hand-off description | run 28 |
| coverage | 90% of lines and branches | 99.92% of lines, 99.28% of branches | sign-off run of run 21 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the one survivor in each draw is analysed in the design review | `signoff run --only design,bench,mutants,coverage` on commit f3cd5eb |
| instances | about 52,000 planned, an estimate until synthesis (sizing parameter 48 to 64) | 118,480 cells after synthesis at 48 entries, 20,075 of them flops (sign-off's count; the specification, section Size, derives it unit by unit), 122,320 in the final database; sign-off's size check passes | runs 21 and 28 |

## Using it

Tools the project needs, as installed on the machine: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5, Icarus Verilog 13, SBY with Yosys's ABC (for the mutant proofs), KLayout, ImageMagick (`convert`, for the layout pictures), jemalloc (Debian's `libjemalloc2`, which the detailed router runs on; the flow stops if it is missing) and Rumur (Debian's `rumur`, for the protocol models only).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run signoff/tmon.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement with its checks (constraints, macros, supplies, floorplan, pins and scan chains) and, as soon as the placed database exists, `signoff run --early` on it and then the pin access check of the committed abstract (8 min 48 s from a fresh clone before the pin access check was added) |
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
- `doc/design_review.rst`: review and model findings with the tests that cover them
- `doc/models.rst`: the protocol models and what they found
- `runs/`: the runs table and a record of each run that decided something
- `signoff/pending`: every sign-off item that is not met, with its figure, and the project's own open release step

## Known limits

- A response that the target returns before it accepts the matching request, and that waits in the first response stage while the target accepts it, is taken as that request's response (design review DR-18). The interface states this.
- A read or write that leaves its input slice in the cycle that a severed port reconnects is lost: the read is never answered, and the write's W beats reach the target without its AW (design review, mutation survivors). `make reconnect-race` shows it and fails on the frozen RTL; it is listed in `signoff/pending`. Holding allocation in that cycle fixes it on a copy of the port, but that is an RTL change after freeze.
- Mutants 8 and 111 survive the sign-off's draw. Two proofs (`make mutant-proofs`) show that mutant 111 changes no outcome, and mutant 8 changes one only through that fault. Mutant 106 is now killed by `test=sever`.
- The free lists and the write table's AW order are built as 64 words at every `ENTRIES`, so at 48 entries 864 flops are never written or read (specification, section Size).
- An ECO that adds cells costs one full pass of the detailed router, because the router visits every region in its first pass even when it keeps the wires of the untouched nets: 27 min 27 s and 40,136 MB for 13 nets on run 28's database (run 29, record flow-16). The resizer times a database read from disk with no wires, so the ECO stage makes its own edits (specification, section "ECO on the routed database").
- The detailed router's memory is set by its checkerboard batches, not by its threads: the route stage peaked at 41,488 MB on 12 threads and 40,721 MB on 8 (runs 27 and 28, on jemalloc). The ECO stage's detailed route runs in a session of its own on jemalloc, because its incremental global route crashed there, and peaked at 40,136 MB on run 28's database (run 29). Both are under 40,960 MB, the route stage by only 239 MB, and the router has no setting for its batch size.
- The bench does not judge `scan_out`: the RTL ties the scan outputs low, and the chains are judged by the scan shift simulation of the routed netlist (`make scan-shift`).
- Shift mode cuts the hold check from `ring_clk` to the D inputs of the ring crossing's core-side scan flops, which carry no shift data while `scan_en` is 1. That rests on the chain check's rule that every scan flop takes SE from `scan_en` through buffers, not on a gate-level simulation with a slow ring clock.
- Hold at the fast corner: the ECO stage aims at 5 ps on every endpoint (specification, section "ECO on the routed database"), and run 28 has +5.2 ps in every mode by sign-off's timing.
- `make signoff` from a clean checkout has not yet run to its end without a hand step: run 28's ECO stage crashed under jemalloc, and the run was carried on by hand from that stage after the fix (see Status).
