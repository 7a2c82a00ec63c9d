# DETAILED ROUTE
# Read by the project's Makefile, which passes these to the detailed route
# stage alone. On the frozen outline a pass of the detailed router takes
# 30 to 60 minutes and over 40 GB, and the markers fall slowly after the
# second pass (records flow-09 and flow-10). The route is therefore
# bounded at four passes (the router counts them from 0 to the end
# iteration), so that it ends within a working session, and what
# markers remain are a listed miss. Antenna repair after the route is left
# out with it, since each repair reruns the router's passes; global route
# repairs antennas and found none. The router's memory grows with its
# wires and markers rather than with its threads, so it takes 12.
export DETAILED_ROUTE_END_ITERATION = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
ROUTE_THREADS := 12
