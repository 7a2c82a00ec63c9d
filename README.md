# Hickory-TMON

Hickory-TMON is an AXI4 transaction protocol and timeout monitor for three target ports of one NoC quadrant. It passes each link (64-bit data, 40-bit address, 8-bit ID) from the router to its target through register slices, checks every handshake, tracks every open transaction in an SRAM table with per-ID order chains, and times each phase on a timer wheel. A target that breaks the protocol or hangs is cut off within eight cycles, reset, and replaced by an error responder, and the safety controller gets an interrupt with a fault record. Configuration and fault records go through the SoC's register ring, and the twelve 64x64 SRAMs are tested by memory BIST through an IEEE 1149.1 TAP. The block is one flat level, `tmon`, on the ASAP7 kit at 850 MHz.

![Routed layout](runs/tmon_routed.png)

The picture is the routed design of run 21 (`runs/runs.rst`), as drawn again from run 23's clean rebuild with the same pixels, on the frozen outline: three port columns, port 0 west, each port's four SRAMs in two facing pairs at the south edge, the AXI4 pins along the north edge; `runs/tmon_placed.png` is the placed design that runs 19 to 21 started from (run 16).

**Status: SIGNOFF PASS on run 21; the flow has changed since (run 24), and the whole sign-off run has not been run on the new flow.** Run 21 took the frozen RTL and outline through scan, the clock tree, global and detailed route and an ECO stage that routed the whole design again, and the whole `signoff run signoff/tmon.toml`, every check in func, shift, capture and bist, gave SIGNOFF PASS (record flow-12): setup +29.9 ps at SS and hold +3.0 ps at FF in every mode, no router or DRC marker, IR 1.62%. A fresh clone on a new machine repeated its flow figure for figure (run 23, record flow-13). Run 24 (record flow-14) fixes each of that ECO's edits in the stage of its cause: the scan ports get their buffers when the chains are stitched, the clock tree stage balances the port registers, repair aims 30% under the slew limit, and the route stage runs until the router has no marker (zero after seven passes). Its ECO stage keeps the route's wires and routes only the nets of the cells that it adds; it mended hold by ten threshold-voltage swaps to the stated 5 ps margin and split one 140-load net. Sign-off's timing of its final database (`signoff run --only timing`) gives setup +37.9 ps at SS and hold +5.1 ps at FF in every mode, and the flow's own checks give utilization 51.9% and 659 SLVT cells of 121,726. The route of the six split buffers stopped with DRT-1231 on a pin that no edit had touched, so run 24's final database is the ECO stage's output before the split, and 21 loads of that net stay up to 7 ps over the 320 ps slew limit, which sign-off's electrical check fails. `make signoff` from a clean checkout with the new flow is the open `release` row of `signoff/pending`. CI's checks pass (run 22), and its flow checks and early check passed again with the new stitching (run 25).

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
| core clock, setup at SS 0.63 V 100 C | 1.176 ns (850 MHz), 35 ps uncertainty, 5% OCV | +29.9 ps in func, capture and BIST modes with extracted parasitics (sign-off); +221.8 ps in shift mode | run 21, sign-off (`build/signoff/tmon`, commit d653340) |
| hold at FF | 8 ps uncertainty | +3.0 ps in every mode (an SRAM write-data input); +9.8 ps at TT, +12.8 ps at SS | run 21, sign-off |
| ring clock, TCK | 100 MHz, 25 MHz, asynchronous | constrained in every mode; `signoff --early` passes | CI, run 12 |
| port budgets | 470 ps AXI4, 640 ps safety outputs, 5 ns ring, 20 ns TAP | in every mode's SDC; `signoff --early` passes (sdc, constrained, exceptions) | CI, run 12 |
| sustained throughput | 100 transactions per 100 cycles on every table | 100 (`bench_sustained_pct`) | bench `test=workload`, commit 8131dfc |
| sever after a violation | within 8 cycles | 3 to 4 cycles; the bench asserts 8 on every case | bench |
| utilization | 52% at the routed stage | 51.6% on the frozen 343.44 x 114.48 um core, final database (floorplan check) | run 21 |
| SLVT share | at most 28% of cells | 666 of 121,288 cells (0.5%), final database | run 21 |
| static IR drop | 2.4% at workload power, and in BIST mode | 1.41% VDD, 1.62% VSS at the workload's power (TT, 128.9 mW); in BIST mode with the BIST run as workload, 1.39% VDD and 1.59% VSS at 117.8 mW (the macros' 80.5 mW in both is sign-off's estimate from Liberty and the specification's macro power, not from their activity) | run 21, sign-off and `make signoff-bist-ir` |
| scan chains | 16, lengths within 1% | 16 chains of 1,249 and 1,250 flops (0.08%), two lockup latches, every SE from `scan_en`; the shift simulation passes on every chain of the routed netlist (1,270 shift cycles) | run 21 |
| coverage | 90% of lines and branches | 99.92% of lines, 99.28% of branches | sign-off run of run 21 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the one survivor in each draw is analysed in the design review | `signoff run --only design,bench,mutants,coverage` on commit f3cd5eb |
| instances | about 52,000 planned, an estimate until synthesis (sizing parameter 48 to 64) | 118,480 cells after synthesis at 48 entries, 20,075 of them flops (sign-off's count; the specification, section Size, derives it unit by unit), 121,288 in the final database; sign-off's size check passes | runs 21 and 23 |

## Using it

Tools the project needs, as installed on the machine: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5, Icarus Verilog 13, SBY with Yosys's ABC (for the mutant proofs), KLayout, ImageMagick (`convert`, for the layout pictures), jemalloc (Debian's `libjemalloc2`, which the detailed router runs on; the flow stops if it is missing) and Rumur (Debian's `rumur`, for the protocol models only).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run signoff/tmon.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement with its checks (constraints, macros, supplies, floorplan, pins and scan chains) and, as soon as the placed database exists, `signoff run --early` on it (18 min 47 s from a fresh clone, run 22) |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, the whole sign-off run in all four modes, IR in BIST mode, and the project's own checks (several hours) |
| `make flow` | synthesis to GDS with the static IR estimate, worst paths, layout pictures, floorplan, utilization and SLVT check and the scan chain check; the GDS comes from the ECO stage on the routed database (`make flow-eco`, variant `eco`) |
| `make handoff` | GDS, LEF abstract, Liberty at both corners, netlist, SPEF, self-contained SDC by mode (written back by the timer from the project's constraints, every budget a number), pin order, scan chain description and TAP instruction list in `build/handoff`; the LEF and both Liberty files are also copied to `handoff/`, which is committed and which sign-off compares with the views just built |
| `make handoff-check` | each view read back: the LEF with the kit's technology LEF, held to the die, the ports, the pin order, edges and layers and the obstructions; each mode's hand-off SDC timed beside the project's on the hand-off netlist and SPEF (worst setup at SS and hold at FF within 0.1 ps, every port within 0.5 ps); both Liberty files for arcs on every port and for setup, hold and clock-to-output of every port within 1 ps or 2% of the flat netlist's |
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
- An ECO that adds cells costs at least one first pass of the detailed router (24 min for six buffers on run 24), because the router visits every region in its first pass even when it keeps the wires of the untouched nets, and on run 24 that route stopped with DRT-1231 on an untouched pin before it was clean (record flow-14). The resizer times a database read from disk with no wires, so the ECO stage makes its own edits (specification, section "ECO on the routed database").
- The detailed router peaks at 45.5 GB in the route stage and 47.7 GB in the ECO stage (run 24), over the 40 GB that a machine without swap can give. Its memory grows with the share of the core that its first pass has covered, and neither the thread count, the markers nor the allocator's mmap threshold changed it (record flow-14). Runs here use 24 GB of swap.
- Repair missed one net: a BUFx24 driving 140 loads read half its extracted slew on the global route's estimate, and the ECO stage split its loads (run 24). A fanout bound for the flow's repair is the next change.
- The bench does not judge `scan_out`: the RTL ties the scan outputs low, and the chains are judged by the scan shift simulation of the routed netlist (`make scan-shift`).
- Shift mode cuts the hold check from `ring_clk` to the D inputs of the ring crossing's core-side scan flops, which carry no shift data while `scan_en` is 1. That rests on the chain check's rule that every scan flop takes SE from `scan_en` through buffers, not on a gate-level simulation with a slow ring clock.
- Hold at the fast corner: the ECO stage aims at 5 ps on every endpoint (specification, section "ECO on the routed database"); run 21, the signed-off run, has 3.0 ps, and run 24 has +5.1 ps in every mode by sign-off's timing (+4.1 ps at a scan input in the flow's own constraints, which leave `scan_en` free).
- `make signoff` from a clean checkout has not yet run to its end, and not at all with run 24's flow (see Status). Run 24's stages add up to about 4 h of flow before the sign-off run.
