.PHONY: ci-flow handoff

# Threads of each level's tools. Each level repeats exactly at a fixed count. The top's detailed routes
# (the route and three repair rounds) take most of a clean build and can be given more threads alone.
THREADS ?= 8
TOP_THREADS ?= $(THREADS)

# one level's stages, for example make ccf_tile-place
ccf_tile-%:
	$(MAKE) -f flow/level.mk LEVEL=ccf_tile $*

# the top reads the routed tile's views
ccf_top-%: ccf_tile-views
	$(MAKE) -f flow/level.mk LEVEL=ccf_top THREADS=$(TOP_THREADS) $*

# the main partition through global placement, with its floorplan checks
ci-flow:
	$(MAKE) -f flow/level.mk LEVEL=ccf_tile ci

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels
handoff: ccf_tile-handoff ccf_top-handoff
