.PHONY: ci-flow

# one level's stages, for example make ccf_tile-place
ccf_tile-%:
	$(MAKE) -f flow/level.mk LEVEL=ccf_tile $*

# the top reads the tile's abstract
ccf_top-%: ccf_tile-abstract
	$(MAKE) -f flow/level.mk LEVEL=ccf_top $*

# the main partition through global placement, with its floorplan checks
ci-flow:
	$(MAKE) -f flow/level.mk LEVEL=ccf_tile ci
