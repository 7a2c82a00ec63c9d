# DETAILED ROUTE
# Read by the project's Makefile, which passes these to the detailed route
# stage and the ECO stage alone. The router runs its passes until no
# marker is left. The markers that four passes left on run 23 (71) were
# single M2 end-of-line keep-outs and M3 and M4 spacings to the rails,
# scattered over the core with no global-route overflow under them, and
# the same design routed from the same global routes reached none in its
# seventh pass (record flow-14). Antenna repair after the route runs as
# the flow has it, and reroutes only when a net breaks the rule.
# Threads are pinned, so that a route repeats exactly. The router's memory
# does not follow them: its first pass rose to 42 GB on 12 threads and to
# 36 GB in its first fifth on 6 threads (record flow-14).
ROUTE_THREADS := 12
