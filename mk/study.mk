# Three layouts of the top from the same netlist and tile, each timed by sign-off's slack check:
# the layout kept, the same with its input buffers at their pins, and the same with diodes at
# its input ports placed before global placement.
STUDY := $(BUILD)/study
STUDY_VARIANTS := buffers_at_pins pin_diodes
STUDY_BUILD = $(patsubst $(CURDIR)/%,%,$(STUDY))/$(1)

.PHONY: layout-study
layout-study: core
	@for variant in $(STUDY_VARIANTS); do \
	  $(MAKE) --no-print-directory core BUILD=$(STUDY)/$$variant CORE_VARIANT=$$variant || exit 1; \
	done
	$(SIGNOFF) run signoff/ctp_core.toml --only slack -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/study_kept || true
	@for variant in $(STUDY_VARIANTS); do \
	  $(SIGNOFF) run signoff/ctp_core.toml -D build=$(call STUDY_BUILD,$$variant) --only slack -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/study_$$variant || true; \
	done
	python3 scripts/study_table.py $(STUDY)/table.txt kept=$(SIGNOFF_OUT)/study_kept \
	  $(foreach variant,$(STUDY_VARIANTS),$(variant)=$(SIGNOFF_OUT)/study_$(variant))
