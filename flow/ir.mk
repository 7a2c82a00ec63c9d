# IR CHECK
# Read by the project's Makefile for the floorplan's static IR check
# (flow/ir.tcl), so that a change here redoes that check alone. The load is
# sign-off's power of run 38, the routed design on the workload: 130.2 mW,
# of which 80.5 mW in the twelve SRAMs (their Liberty estimate and the
# specification's 2 mW each). The check draws it at the slow corner's
# supply and judges the drop against that supply.
IR_BLOCK_POWER_MW := 130.2
IR_SRAM_POWER_MW  := 6.7
IR_SUPPLY_VOLTS   := 0.63
