# Hickory-TMON

Hickory-TMON is an AXI4 transaction protocol and timeout monitor for three target ports of one NoC quadrant. It passes each link (64-bit data, 40-bit address, 8-bit ID) from the router to its target through register slices, checks every handshake, tracks every open transaction in an SRAM table with per-ID order chains, and times each phase on a timer wheel. A target that breaks the protocol or hangs is cut off within eight cycles, reset, and replaced by an error responder, and the safety controller gets an interrupt with a fault record. Configuration and fault records go through the SoC's register ring, and the twelve 64x64 SRAMs are tested by memory BIST through an IEEE 1149.1 TAP. The block is one flat level, `tmon`, on the ASAP7 kit at 850 MHz.

![Routed layout](runs/tmon_routed.png)

The picture is the routed design of run 21 (`runs/runs.rst`), as drawn again from run 23's clean rebuild with the same pixels, on the frozen outline: three port columns, port 0 west, each port's four SRAMs in two facing pairs at the south edge, the AXI4 pins along the north edge; `runs/tmon_placed.png` is the placed design that runs 19 to 21 started from (run 16).

**Status: SIGNOFF PASS on run 21.** The frozen RTL and outline have been taken through scan, the clock tree, global and detailed route (run 19), and then through an ECO stage on the routed database (run 21, `flow/eco.tcl`): slew repaired with extracted parasitics, buffers at the scan ports and on the clock pins of the two port registers that were clocked early, the whole design routed again in detail to no router marker, and hold mended by threshold-voltage swaps. The whole `signoff run signoff/tmon.toml` on it, every check in func, shift, capture and bist, gave SIGNOFF PASS (`build/signoff/tmon`, figures in `runs/signoff.csv`; record flow-12): setup +29.9 ps at SS and hold +3.0 ps at FF in every mode, no router or DRC marker, IR 1.62%. Run 21 was built stage by stage from committed files in one working tree. On a new machine with an empty build folder, a fresh clone ran the flow and hand-off half of `make signoff` (`make -k flow handoff`, 5 h 43 min) and its own checks, IR in BIST mode, the four-state reset simulation and the scan shift simulation (run 23, record flow-13): every stage gave run 21's figures (router markers pass by pass, the ECO's edits, 644,608 um of wire, the six hold swaps, +29.9 ps and +3.03 ps, 666 SLVT cells, 51.6%) and the layout pictures are pixel for pixel run 21's. The whole sign-off run has not yet been run on that build (the one row in `signoff/pending`). CI's checks pass (run 22).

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
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off run of run 21 |
| instances | about 52,000 (sizing parameter 48 to 64) | 118,480 after synthesis at 48 entries (sign-off's count), 121,288 in the final database (the SLVT check's count); sign-off's size check passes | run 21 |

## Using it

Tools the project needs, as installed on the machine: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5, Icarus Verilog 13, KLayout, ImageMagick (`convert`, for the layout pictures) and Rumur (Debian's `rumur`, for the protocol models only).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run signoff/tmon.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement with its checks (constraints, macros, supplies, floorplan, pins and scan chains) and, as soon as the placed database exists, `signoff run --early` on it (18 min 47 s from a fresh clone, run 22) |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, the whole sign-off run in all four modes, IR in BIST mode, and the project's own checks (several hours) |
| `make flow` | synthesis to GDS with the static IR estimate, worst paths, layout pictures, floorplan, utilization and SLVT check and the scan chain check; the GDS comes from the ECO stage after the route (`make flow-eco`, variant `eco`, about 2 h) |
| `make handoff` | GDS, LEF abstract, Liberty at both corners, netlist, SPEF, SDC by mode, pin order, scan chain description and TAP instruction list in `build/handoff` |
| `make sim` | the testbench's twelve runs on the RTL in Verilator |
| `make xcheck`, `make scan-shift` | the four-state reset simulation in Icarus; the scan shift simulation through all 16 chains of the routed netlist |
| `make flow-check-test`, `make flow-scan-test`, `make xcheck-test`, `make scan-shift-test` | each own check on a bad input, where it must fail |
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
- The instance count is more than twice the plan (118,480 after synthesis, 121,288 in the final database at 48 entries), because the slices, the front end's 312-bit stall copy, the ID slots and the wheels hold about 20,000 flops against the 14,000 planned.
- Three mutants survive (numbers 8, 106 and 111 of the draw); as far as the RTL was read, none changes a reachable outcome.
- The ECO stage routes the whole design again (about 1 h 36 min on run 21), because the detailed router assigns tracks to every net of a database read from disk; and it makes its own edits, because the resizer times a database read from disk with no wires. Both are described in the specification, section "ECO on the routed database", and in records flow-11 and flow-12.
- The bench does not judge `scan_out`: the RTL ties the scan outputs low, and the chains are judged by the scan shift simulation of the routed netlist (`make scan-shift`).
- Shift mode cuts the hold check from `ring_clk` to the D inputs of the ring crossing's core-side scan flops, which carry no shift data while `scan_en` is 1. That rests on the chain check's rule that every scan flop takes SE from `scan_en` through buffers, not on a gate-level simulation with a slow ring clock.
- Hold at the fast corner has 3.0 ps of slack on run 21, at SRAM write-data inputs; the finishing stage's threshold-voltage swaps aim at 3 ps.
- `make signoff` from a clean checkout has not yet run to its end: its whole sign-off run, about 2 h 30 min after 5 h 43 min of flow, has not been run on a clean build (see Status).
