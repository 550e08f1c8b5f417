# ===========================================================================
# picture.mk : layout picture of bogra_bme
# ===========================================================================

.PHONY: picture picture-only

# picture-only takes any results folder and output path, for example
# make picture-only RESULTS=other/results PICTURE=other/layout.png
PICTURE ?= runs/layout.png

PICTURE_COMMAND = BME_ODB=$(RESULTS)/6_final.odb BME_PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -threads 2 -exit scripts/layout_picture.tcl

picture: final
	$(PICTURE_COMMAND)

picture-only:
	$(PICTURE_COMMAND)
