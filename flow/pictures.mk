# ==============================================================================
# pictures.mk                       Layout pictures for the documents
# ==============================================================================

# ------------------------------------------------------------------------------
# Pictures for the documents
# ------------------------------------------------------------------------------
# The committed pictures in doc/images are the routed layouts, scaled down.
.PHONY: pictures
pictures: final-lane final-top
	mkdir -p doc/images
	convert $(BUILD)/flow/surabaya_cmp_routed.png -resize 300x -colors 96 doc/images/surabaya_cmp.png
	convert $(BUILD)/flow/cmp_lane_routed.png -resize 160x -colors 96 doc/images/cmp_lane.png
