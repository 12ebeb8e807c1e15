# pictures of the routed levels by unit, and of the wires over the top's spine, into build/pictures

PICTURES := $(BUILD)/pictures
PICTURE_TILE_LEF := $(BUILD)/ctp_tile/views/ctp_tile.lef
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
UNIT_PICTURE_WIDTH ?= 800
PICTURE_MAX_BYTES ?= 204800

# LEF files of each level, as its layout stages read them
picture_lefs.ctp_tile = $(TECH_LEF) $(CELL_LEF)
picture_lefs.ctp_core = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PICTURE_TILE_LEF)

# A drawing session, logged beside the pictures. A picture over the size limit is deleted.
define draw_picture
	@mkdir -p $(PICTURES)/logs
	@log=$(PICTURES)/logs/$(basename $(notdir $@)).log; \
	  env QT_QPA_PLATFORM=offscreen PYTHONDONTWRITEBYTECODE=1 $(PICTURE_PYTHON) $(1) --out $@ > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  size=$$(stat -c %s $@); \
	  if [ $$size -gt $(PICTURE_MAX_BYTES) ]; then echo "$(notdir $@) is $$size bytes, over $(PICTURE_MAX_BYTES)"; rm -f $@; exit 1; fi; \
	  echo "$(notdir $@): $$size bytes"
endef

$(PICTURES)/ctp_tile_units.png: $(call sums,$(BUILD)/ctp_tile/final.def scripts/picture_units.py)
	$(call draw_picture,scripts/picture_units.py --design ctp_tile --def $(BUILD)/ctp_tile/final.def --lef $(picture_lefs.ctp_tile) --width $(UNIT_PICTURE_WIDTH))

$(PICTURES)/ctp_core_units.png: $(call sums,$(BUILD)/ctp_core/final.def $(PICTURE_TILE_LEF) scripts/picture_units.py)
	$(call draw_picture,scripts/picture_units.py --design ctp_core --def $(BUILD)/ctp_core/final.def --lef $(picture_lefs.ctp_core) --width $(UNIT_PICTURE_WIDTH))

$(PICTURES)/ctp_core_routing.png: $(call sums,$(BUILD)/ctp_core/final.def $(PICTURE_TILE_LEF) scripts/picture_routing.py scripts/picture_units.py)
	$(call draw_picture,scripts/picture_routing.py --macro ctp_tile --def $(BUILD)/ctp_core/final.def --lef $(picture_lefs.ctp_core) --width $(UNIT_PICTURE_WIDTH))

.PHONY: unit-pictures record-pictures
unit-pictures: $(PICTURES)/ctp_core_units.png $(PICTURES)/ctp_tile_units.png $(PICTURES)/ctp_core_routing.png

# the pictures committed with the run records
record-pictures: $(PICTURES)/ctp_core_units.png $(PICTURES)/ctp_tile_units.png $(PICTURES)/ctp_core_routing.png
	cp $(PICTURES)/ctp_tile_units.png runs/ctp_tile.png
	cp $(PICTURES)/ctp_core_units.png runs/ctp_core.png
	cp $(PICTURES)/ctp_core_routing.png runs/ctp_core_routing.png

