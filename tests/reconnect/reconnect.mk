# RECONNECTION RACE
# A read and a write reach the output of their input slice in the cycle
# that a severed port reconnects, swept over four cycles each side. The run
# is on the patched RTL of the reconnection ECO. It reads signals inside
# the port to place each case, so it runs on RTL only and is not a bench of
# the sign-off configuration. On the frozen RTL, whose fault the design
# review lists under Mutation survivors, it must fail.
RECONNECT_BUILD := build/h3/reconnect-race

.PHONY: reconnect-race reconnect-race-test
reconnect-race: eco-rtl
	tests/reconnect/run.sh $(RECONNECT_BUILD) $(RECONNECT_RTL)

reconnect-race-test:
	mkdir -p $(RECONNECT_BUILD)-frozen
	! tests/reconnect/run.sh $(RECONNECT_BUILD)-frozen rtl > $(RECONNECT_BUILD)-frozen/verdict.log 2>&1
	grep -q "^RECONNECT RACE FAIL: [0-9]* errors" $(RECONNECT_BUILD)-frozen/verdict.log
	grep -q "^ERROR .* test reconnect_race: read id [0-9]* .* never answered" $(RECONNECT_BUILD)-frozen/run.log
	grep -q "^ERROR .* test reconnect_race: W beat taken by the target .* without its AW" $(RECONNECT_BUILD)-frozen/run.log
