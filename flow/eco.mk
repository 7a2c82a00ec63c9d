# ECO
# Read by the project's Makefile for the ECO stage (flow/eco.tcl). Every
# hold endpoint under ECO_HOLD_MARGIN ps at the fast corner is mended, by
# up to ECO_HOLD_SWAPS threshold-voltage swaps and then delay buffers,
# while the worst setup at the slow corner stays over ECO_SETUP_FLOOR ps.
# The margin is derived in the specification (ECO on the routed database).
# The detailed router keeps the wires of the nets that no edit touched.
ECO_HOLD_MARGIN   := 5
ECO_SETUP_FLOOR   := 10
ECO_HOLD_SWAPS    := 200
