# continuous integration: function and coverage at both levels, the tile through global placement with
# its floorplan checks, the top's floorplan on the placed tile's abstract, and sign-off's early checks on each level
CI_OUT := build/ci
CI_JOBS ?= 6
CI_STEPS := ci-model ci-xcheck ci-overfill ci-top-function ci-tile-function ci-top-coverage ci-tile-coverage \
  ci-tile-flow ci-early ci-top-floorplan

.PHONY: ci $(CI_STEPS)

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-model:
	python3 tests/test_model.py
	python3 model/ccf_model.py tests/cases/*

ci-xcheck:
	python3 tests/xcheck.py

ci-overfill:
	python3 tests/overfill.py

ci-top-function:
	signoff run signoff/ccf_top.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/ccf_top

ci-tile-function:
	signoff run signoff/ccf_tile.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/ccf_tile

ci-top-coverage:
	signoff run signoff/ccf_top.toml --only coverage -j $(CI_JOBS) --out $(CI_OUT)/ccf_top_coverage

ci-tile-coverage:
	signoff run signoff/ccf_tile.toml --only coverage -j $(CI_JOBS) --out $(CI_OUT)/ccf_tile_coverage

ci-tile-flow:
	$(MAKE) -f flow/level.mk LEVEL=ccf_tile ci

ci-early: ci-tile-flow
	$(MAKE) ccf_tile-early
	$(MAKE) -f flow/level.mk LEVEL=ccf_top early
	python3 tests/check_stall_copies.py build/ccf_top/1_synth/ccf_top.v

ci-top-floorplan: ci-tile-flow
	$(MAKE) -f flow/level.mk LEVEL=ccf_top ci-floorplan
