# ECO ROUTE
# Read by the project's Makefile for the ECO stage (flow/eco.tcl). The
# detailed router routes the whole design again from the global routes,
# which takes about as long as the route stage's passes; it stops early
# once the route is clean, and ends at the eleventh pass (counted from 0)
# otherwise. It takes 14 threads, since nothing else runs beside it.
ECO_ROUTE_THREADS       := 14
ECO_ROUTE_END_ITERATION := 10
