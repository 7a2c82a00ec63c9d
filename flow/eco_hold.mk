# HOLD BY THRESHOLD VOLTAGE
# Read by the project's Makefile for the ECO variant's finishing stage.
# flow/eco_hold.tcl, sourced by the ECO variant's finishing stage, slows
# one cell on each hold path under ECO_HOLD_MARGIN ps at the fast corner,
# keeps the worst setup at the slow corner over ECO_SETUP_FLOOR ps, and
# makes at most ECO_HOLD_SWAPS swaps.
ECO_HOLD_MARGIN := 3
ECO_SETUP_FLOOR := 10
ECO_HOLD_SWAPS  := 50
