PICTURES_BUILD ?= build
PICTURES_WIDTH ?= 800
PICTURES_LEF = $(PICTURES_BUILD)/platform/lef/sg13g2_stdcell.lef $(PICTURES_BUILD)/platform/lef/RM_IHPSG13_1P_*.lef

# no prerequisites, so that drawing a picture never starts the flow
.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PICTURES_BUILD)/track_partition/6_final.def \
	  --lef $(PICTURES_LEF) --rtl rtl --width $(PICTURES_WIDTH) --out doc/images/track_partition.png
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PICTURES_BUILD)/moonsnail_trg/6_final.def \
	  --block $(PICTURES_BUILD)/track_partition/6_final.def \
	  --lef $(PICTURES_LEF) --rtl rtl --width $(PICTURES_WIDTH) --out doc/images/moonsnail_trg.png
