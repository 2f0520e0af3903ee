.PHONY: ci-flow handoff

# one level's stages, for example make ccf_tile-place
ccf_tile-%:
	$(MAKE) -f flow/level.mk LEVEL=ccf_tile $*

# the top reads the routed tile's views
ccf_top-%: ccf_tile-views
	$(MAKE) -f flow/level.mk LEVEL=ccf_top $*

# the main partition through global placement, with its floorplan checks
ci-flow:
	$(MAKE) -f flow/level.mk LEVEL=ccf_tile ci

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels
handoff: ccf_tile-handoff ccf_top-handoff
