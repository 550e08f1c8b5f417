# ===========================================================================
# picture.mk : layout picture of a level
# ===========================================================================

.PHONY: picture picture-only

# picture-only takes any results folder and output path, for example
# make picture-only RESULTS=other/results PICTURE=other/layout.png
# PICTURE_STAGE picks the database, for example 3_place for the floorplan
# before routing, and picture first builds that stage.
PICTURE       ?= runs$(LEVEL_FOLDER)/layout.png
PICTURE_STAGE ?= 6_final

PICTURE_COMMAND = BME_LEVEL=$(LEVEL) BME_ODB=$(RESULTS)/$(PICTURE_STAGE).odb BME_PICTURE=$(PICTURE) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -threads 2 -exit scripts/layout_picture.tcl

# The final database of a level with a repair stage is that stage's result.
picture_stage  = $(word 2,$(subst _, ,$(filter 2_floorplan 3_place 4_cts 5_route 6_final,$(PICTURE_STAGE))))
picture_target = $(if $(filter final,$(picture_stage)),$(LAST_STAGE),$(picture_stage))

picture: $(picture_target)
	@test -n "$(picture_target)" || \
	  { echo "picture: PICTURE_STAGE is 2_floorplan, 3_place, 4_cts, 5_route or 6_final, not $(PICTURE_STAGE)"; exit 1; }
	$(PICTURE_COMMAND)

picture-only:
	$(PICTURE_COMMAND)
