# PICTURES
# The committed pictures under doc/images are written by these rules from a
# build, and the README names the run they come from.
PICTURE_BUILD ?= $(or $(BUILD),build)
PICTURE_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
PICTURE_LEFS = --lef $(PICTURE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(SRAMS),--lef $(PICTURE_KIT)/sg13g2_sram/lef/$(sram).lef)

.PHONY: pictures
pictures: ## layout pictures of both levels, the README's small one and the partition's placement density, into doc/images
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_BUILD)/greengage_ec/final.gds doc/images/greengage_ec.png
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_BUILD)/greengage_ec/final.gds doc/images/greengage_ec_small.png 480
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_BUILD)/ec_pair/final.gds doc/images/ec_pair.png
	$(PYTHON_EXE) scripts/density_picture.py --def $(PICTURE_BUILD)/ec_pair/2_place.def $(PICTURE_LEFS) \
	  -o doc/images/ec_pair_density.png
