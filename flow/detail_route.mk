# DETAILED ROUTE
# Read by the project's Makefile, which passes these to the detailed route
# stage and the ECO stage alone. The router runs its passes until no
# marker is left. The markers that four passes left on run 23 (71) were
# single M2 end-of-line keep-outs and M3 and M4 spacings to the rails,
# scattered over the core with no global-route overflow under them, and
# the same design routed from the same global routes reached none in its
# seventh pass (record flow-14). Antenna repair after the route runs as
# the flow has it, and reroutes only when a net breaks the rule.
# Threads are pinned, so that a route repeats exactly. On jemalloc the
# router's memory follows its threads: its first pass on 12 threads swung
# between 13 and 34 GB from one tenth to the next and peaked at 41.5 GB
# (run 27), over the 40 GB of a machine without swap. Eight threads keep
# the peak near two thirds of that.
ROUTE_THREADS := 8
# The router runs on jemalloc, which hands freed memory back to the system
# within a second, where the C library's allocator kept it: with the same
# database and threads, the first pass gave the same markers at each step
# and its memory at 60% fell from 37.5 to 18.3 GB, and it ran in two
# thirds of the time (record flow-15). The library is Debian's libjemalloc2.
ROUTE_MALLOC_LIB  := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_MALLOC_CONF := background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0
ROUTE_MALLOC = $(if $(wildcard $(ROUTE_MALLOC_LIB)),LD_PRELOAD=$(ROUTE_MALLOC_LIB) MALLOC_CONF=$(ROUTE_MALLOC_CONF),$(error $(ROUTE_MALLOC_LIB) is missing: install Debian's libjemalloc2))
