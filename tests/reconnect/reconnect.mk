# RECONNECTION RACE
# A read and a write reach the output of their input slice in the cycle
# that a severed port reconnects, swept over four cycles each side. The run
# fails on the frozen RTL, whose fault the design review lists under
# Mutation survivors. It is not one of the bench runs in design.json, so
# sign-off neither runs nor counts it.
RECONNECT_BUILD := build/h3/reconnect-race

.PHONY: reconnect-race
reconnect-race:
	tests/reconnect/run.sh $(RECONNECT_BUILD)
