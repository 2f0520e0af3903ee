include flow/flow.mk
include tests/ci.mk

# Each recursive make of a level rewrites that level's stage stamps, so two of them side by side can
# delete a stamp and start a stage again: this file runs its targets one at a time, even under -j.
.NOTPARALLEL:

# layout pictures of the routed levels for runs/
PICTURE_WIDTH_ccf_top := 1000
PICTURE_WIDTH_ccf_tile := 500
pictures: runs/ccf_tile_layout.png runs/ccf_top_layout.png

# the final routed database of each level: the post-route repair's last round
ROUTED_ccf_tile := build/ccf_tile/8_eco/ccf_tile.odb
ROUTED_ccf_top := build/ccf_top/8_eco3/ccf_top.odb
define picture
runs/$(1)_layout.png: $$(ROUTED_$(1)) flow/layout_boxes.py flow/layout_image.py
	openroad -python -no_splash -exit flow/layout_boxes.py $$< $$(<:.odb=.boxes)
	$$(PYTHON_EXE) flow/layout_image.py $$(<:.odb=.boxes) $$@ $$(PICTURE_WIDTH_$(1))
endef
$(foreach level,ccf_tile ccf_top,$(eval $(call picture,$(level))))

# every level from a clean checkout to GDS, sign-off of each level, then the project's own checks
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-ccf_tile signoff-ccf_top own-checks

# The tile's sign-off runs beside the top's build, and the top's sign-off beside the own checks, which only
# read the final files; each saves about half an hour. The sign-off runs write logs of their own, which
# are printed when the runs beside them have ended. The top's views hold its GDS. They are one make of the
# level, so that under -k a failed stage is not started a second time by another target of the same level.
signoff: ccf_tile-views
	mkdir -p build/signoff
	signoff run signoff/ccf_tile.toml -j $(SIGNOFF_JOBS) > build/signoff/ccf_tile.log 2>&1 & tile=$$!; \
	  $(MAKE) -k ccf_top-views; views=$$?; wait $$tile; tile=$$?; cat build/signoff/ccf_tile.log; \
	  test $$views -eq 0 || { echo "signoff: the top's build failed"; exit 1; }; \
	  signoff run signoff/ccf_top.toml -j $(SIGNOFF_JOBS) > build/signoff/ccf_top.log 2>&1 & top=$$!; \
	  $(MAKE) -k own-checks; checks=$$?; wait $$top; signoff=$$?; cat build/signoff/ccf_top.log; \
	  echo "signoff: tile sign-off exit $$tile, top sign-off exit $$signoff, own checks exit $$checks"; \
	  test $$tile -eq 0 -a $$checks -eq 0 -a $$signoff -eq 0

# the project's own checks on the final netlists and layouts; make -k runs every one of them
OWN_CHECKS := check-xcheck check-overfill check-scan-tile check-scan-top check-targets check-flat-slow-func check-flat-slow-shift \
  check-flat-fast-func check-flat-fast-shift check-skew-slow check-skew-fast check-views-tile check-views-top \
  check-mutants
.PHONY: $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

# equivalence of the top's surviving mutants on the units that hold them, about 40 minutes
check-mutants:
	python3 tests/mutants/run.py --jobs 2

check-xcheck:
	python3 tests/xcheck.py

# a forced overfill of the collector's queue trips its RTL assertion, and the same traffic unforced passes
check-overfill:
	python3 tests/overfill.py

check-scan-tile: ccf_tile-final
	python3 tests/scan_shift.py ccf_tile build/ccf_tile/9_final/ccf_tile.v

check-scan-top: ccf_top-final
	python3 tests/scan_shift.py ccf_top build/ccf_top/9_final/ccf_top.v build/ccf_tile/9_final/ccf_tile.v

# each level's Liberty views against its final layout at SS, TT and FF
check-views-tile: ccf_tile-check-views

check-views-top: ccf_top-check-views

check-targets: ccf_top-eco
	python3 tests/check_targets.py $(ROUTED_ccf_tile) $(ROUTED_ccf_top)

signoff-ccf_tile: ccf_tile-views
	signoff run signoff/ccf_tile.toml -j $(SIGNOFF_JOBS)

signoff-ccf_top: ccf_top-gds signoff-ccf_tile
	signoff run signoff/ccf_top.toml -j $(SIGNOFF_JOBS)

# flat timing across the hierarchy and clock skew over the top and the tiles, one corner and mode a run
FLAT_INPUTS := TOP_NETLIST=build/ccf_top/9_final/ccf_top.v TILE_NETLIST=build/ccf_tile/9_final/ccf_tile.v \
  TOP_SPEF=build/ccf_top/9_final/ccf_top.spef TILE_SPEF=build/ccf_tile/9_final/ccf_tile.spef

define flat_check
check-flat-$(1)-$(2): ccf_top-final
	env $$(FLAT_INPUTS) CORNER=$(1) SIGNOFF_MODE=$(2) REPORT_DIR=build/ccf_top/flat/$(1)_$(2) \
	  sta -no_splash -exit tests/flat_timing.tcl
endef
$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call flat_check,$(corner),$(mode)))))

define skew_check
check-skew-$(1): ccf_top-final
	env $$(FLAT_INPUTS) CORNER=$(1) SIGNOFF_MODE=func REPORT_DIR=build/ccf_top/skew/$(1) \
	  sta -no_splash -exit tests/clock_skew.tcl
endef
$(foreach corner,slow fast,$(eval $(call skew_check,$(corner))))

# power by unit from the workload that make signoff leaves for each level
.PHONY: power-units
power-units:
	python3 tests/unit_power.py --config signoff/ccf_tile.toml build/signoff/ccf_tile/power
	python3 tests/unit_power.py --config signoff/ccf_top.toml --tile build/signoff/ccf_tile/power build/signoff/ccf_top/power
