# Route all nets once more after repair
# The incremental routes of the repair steps left up to eight gcell edges
# over capacity, at the foot of the gather strip and in the middle of the
# die. A full route of all nets clears most or all of them.
global_route -congestion_iterations 100 -verbose
