# ==============================================================================
# stamps.mk                         Content stamps of stage inputs
# ==============================================================================

ifndef stage_stamp

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------
# A stage depends on its stamp, not on its inputs. The stamp holds the
# checksums of the inputs and the values of the settings, and is written again
# only when these differ, so that a file touched but unchanged redoes nothing
# downstream. Settings are read in the stamp's own recipe: keep each stamp
# under its level's build folder, where that level's variables apply.
# $(call stage_stamp,STAMP,INPUTS,SETTINGS)
define stage_stamp
$(1): $(2) stamp-check
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $$(foreach name,$(3),echo '$$(name)=$$($$(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F): inputs changed"; fi
endef

.PHONY: stamp-check
stamp-check:

endif
