include flow/flow.mk
include tests/ci.mk

# layout pictures of the placed levels for runs/
PICTURE_WIDTH_ccf_top := 1000
PICTURE_WIDTH_ccf_tile := 500
pictures: runs/ccf_tile_place.png runs/ccf_top_place.png

define picture
runs/$(1)_place.png: build/$(1)/5_place/$(1).odb flow/layout_boxes.py flow/layout_image.py
	openroad -python -no_splash -exit flow/layout_boxes.py $$< build/$(1)/5_place/$(1).boxes
	$$(PYTHON_EXE) flow/layout_image.py build/$(1)/5_place/$(1).boxes $$@ $$(PICTURE_WIDTH_$(1))
endef
$(foreach level,ccf_tile ccf_top,$(eval $(call picture,$(level))))
