# ==============================================================================
# pictures.mk                       Layout pictures for the documents
# ==============================================================================

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# Each unit's instance name and the colour of its highlight group, in the
# order that settles ties in the netlist walk of units_image.tcl.
TOP_UNITS             = u_ingress yellow u_parser yellow u_steering cyan \
                        u_token_transport red u_word_transport red \
                        u_merger green u_egress green \
                        u_clock_control magenta u_reset_control magenta
LANE_UNITS            = u_tokens yellow u_lookup cyan u_binarizer magenta \
                        u_coder green u_packer red u_output orange
UNITS_IMAGE_HEIGHT    = 1000

$(eval $(call top_stamp,units_image,$(TOP)/9_detail_place.def flow/units_image.tcl,MACRO_LEFS TOP_UNITS UNITS_IMAGE_HEIGHT))
$(eval $(call lane_stamp,units_image,$(LANE)/final.def flow/units_image.tcl,MACRO_LEFS LANE_UNITS UNITS_IMAGE_HEIGHT))

$(PICTURES)/surabaya_cmp_units.png: $(TOP_STAMPS)/units_image
	mkdir -p $(PICTURES)
	MACRO_LEFS="$(TOP_MACRO_LEFS)" IMAGE_FILE=$@ IMAGE_DEF=$(TOP)/9_detail_place.def \
	IMAGE_UNITS="$(TOP_UNITS)" IMAGE_HEIGHT=$(UNITS_IMAGE_HEIGHT) \
	  $(call layout_image,flow/units_image.tcl,$(TOP)/logs/units_image.log)
$(eval $(call lane_eco_stamp,eco_image,$(LANE_ECO)/final.def $(LANE_ECO)/reports/eco_new_cells.txt flow/eco/image.tcl,MACRO_LEFS UNITS_IMAGE_HEIGHT))

$(BUILD)/flow/cmp_lane_eco.png: $(LANE_ECO_STAMPS)/eco_image
	mkdir -p $(BUILD)/flow
	MACRO_LEFS="$(SRAM_LEFS)" IMAGE_FILE=$@ IMAGE_DEF=$(LANE_ECO)/final.def \
	ECO_CELLS=$(LANE_ECO)/reports/eco_new_cells.txt IMAGE_HEIGHT=$(UNITS_IMAGE_HEIGHT) \
	  $(call layout_image,flow/eco/image.tcl,$(LANE_ECO)/logs/eco_image.log)
$(PICTURES)/cmp_lane_units.png: $(LANE_STAMPS)/units_image
	mkdir -p $(PICTURES)
	MACRO_LEFS="$(SRAM_LEFS)" IMAGE_FILE=$@ IMAGE_DEF=$(LANE)/final.def \
	IMAGE_UNITS="$(LANE_UNITS)" IMAGE_HEIGHT=$(UNITS_IMAGE_HEIGHT) \
	  $(call layout_image,flow/units_image.tcl,$(LANE)/logs/units_image.log)

# A grade's lane with its SLVT cells filled
$(eval $(call lane_stamp,vt_image,$(LANE)/final.def flow/vt_image.tcl,MACRO_LEFS UNITS_IMAGE_HEIGHT))

$(PICTURES)/cmp_lane_vt.png: $(LANE_STAMPS)/vt_image
	mkdir -p $(PICTURES)
	MACRO_LEFS="$(SRAM_LEFS)" IMAGE_FILE=$@ IMAGE_DEF=$(LANE)/final.def IMAGE_HEIGHT=$(UNITS_IMAGE_HEIGHT) \
	  $(call layout_image,flow/vt_image.tcl,$(LANE)/logs/vt_image.log)

# ------------------------------------------------------------------------------
# Pictures for the documents
# ------------------------------------------------------------------------------
# The committed pictures in doc/images are the routed layouts, scaled down,
# and the unit pictures at full size. A picture is written again only when
# its source is newer, because every write changes the PNG's time chunks.
# The unit pictures leave those chunks out, and they are brightened because
# the highlight groups fill cells translucently.
.PHONY: pictures
pictures: final-lane final-top doc/images/surabaya_cmp.png doc/images/cmp_lane.png \
          doc/images/surabaya_cmp_units.png doc/images/cmp_lane_units.png doc/images/cmp_lane_eco.png

doc/images/surabaya_cmp.png: $(BUILD)/flow/surabaya_cmp_routed.png
	mkdir -p doc/images
	convert $< -resize 300x -colors 96 $@
doc/images/cmp_lane.png: $(BUILD)/flow/cmp_lane_routed.png
	mkdir -p doc/images
	convert $< -resize 160x -colors 96 $@
doc/images/cmp_lane_eco.png: $(BUILD)/flow/cmp_lane_eco.png
	mkdir -p doc/images
	convert $< -level 0%,75% -colors 96 -define png:exclude-chunks=date,time $@
doc/images/%_units.png: $(BUILD)/flow/%_units.png
	mkdir -p doc/images
	convert $< -level 0%,75% -colors 96 -define png:exclude-chunks=date,time $@

# A grade's routed levels and its lane's SLVT cells, made by
# "make grade-1300-grade-pictures"
.PHONY: grade-pictures
grade-pictures: final-lane final-top doc/images/surabaya_cmp$(GRADE_SUFFIX).png doc/images/cmp_lane$(GRADE_SUFFIX).png \
                doc/images/cmp_lane$(GRADE_SUFFIX)_vt.png

ifneq ($(GRADE),)
doc/images/surabaya_cmp$(GRADE_SUFFIX).png: $(PICTURES)/surabaya_cmp_routed.png
	mkdir -p doc/images
	convert $< -resize 300x -colors 96 $@
doc/images/cmp_lane$(GRADE_SUFFIX).png: $(PICTURES)/cmp_lane_routed.png
	mkdir -p doc/images
	convert $< -resize 160x -colors 96 $@
doc/images/cmp_lane$(GRADE_SUFFIX)_vt.png: $(PICTURES)/cmp_lane_vt.png
	mkdir -p doc/images
	convert $< -level 0%,75% -colors 96 -define png:exclude-chunks=date,time $@
endif
