.PHONY: ci-flow handoff

# one level's stages, for example make ccf_tile-place
ccf_tile-%:
	$(MAKE) -f flow/level.mk LEVEL=ccf_tile $*

# The top's stages through placement read the placed tile's abstract, and the later ones the routed
# tile's views at each corner.
TOP_EARLY_STAGES := synth floorplan pdn global place abstract check early ci
$(addprefix ccf_top-,$(TOP_EARLY_STAGES)): ccf_top-%: ccf_tile-abstract
	$(MAKE) -f flow/level.mk LEVEL=ccf_top $*

ccf_top-%: ccf_tile-abstract ccf_tile-views
	$(MAKE) -f flow/level.mk LEVEL=ccf_top $*

# the main partition through global placement, with its floorplan checks
ci-flow:
	$(MAKE) -f flow/level.mk LEVEL=ccf_tile ci

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels
handoff: ccf_tile-handoff ccf_top-handoff
