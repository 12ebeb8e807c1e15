# Power and cells of both levels by class and unit, from the sign-off command's instance power
# tables of the runs below and the routed layouts. Only files are read, so no layout is made.
POWER_BUILD ?= $(BUILD)
POWER_TILE_RUN ?= $(POWER_BUILD)/signoff/ctp_tile
POWER_CORE_RUN ?= $(POWER_BUILD)/signoff/ctp_core
POWER_OUT := $(OWN_OUT)/power
POWER_LEFS := $(CELL_LEF) $(SRAM_LEFS) $(POWER_BUILD)/ctp_tile/views/ctp_tile.lef

# $(1) folder, $(2) options
power_classes = python3 scripts/power_classes.py $(strip $(2) $(1)) $(POWER_TILE_RUN) $(POWER_BUILD)/ctp_tile \
  $(POWER_CORE_RUN) $(POWER_BUILD)/ctp_core $(POWER_LEFS)

.PHONY: power-classes power-classes-fault
power-classes:
	@$(call power_classes,$(POWER_OUT))

# The report must fail on a copy of the tile's table without its switching_w column, and on one
# with an instance that the layout does not hold.
POWER_FAULT := $(POWER_OUT)/fault
power-classes-fault:
	@mkdir -p $(POWER_FAULT)
	@cut -f 1-3,5- $(POWER_TILE_RUN)/power/instances.tsv > $(POWER_FAULT)/without_switching.tsv
	@awk -F '\t' -v OFS='\t' 'NR > 1 && !done && $$2 !~ /^sg13g2_fill/ { $$1 = $$1 "_renamed"; done = 1 } 1' \
	  $(POWER_TILE_RUN)/power/instances.tsv > $(POWER_FAULT)/renamed.tsv
	@failed=0; for fault in "without_switching:lacks the column switching_w" "renamed:table and layout differ"; do \
	  table=$${fault%%:*}; cause=$${fault#*:}; \
	  status=0; $(call power_classes,$(POWER_FAULT)/$$table,--table ctp_tile=$(POWER_FAULT)/$$table.tsv) \
	    > $(POWER_FAULT)/$$table.log 2>&1 || status=$$?; \
	  grep 'power classes: FAIL' $(POWER_FAULT)/$$table.log || true; \
	  if [ $$status -ne 2 ] || ! grep -q "$$cause" $(POWER_FAULT)/$$table.log; then \
	    echo "power classes did not fail on $$table.tsv for its fault, exit $$status"; failed=1; \
	  else echo "power classes failed on $$table.tsv, as it must"; fi; \
	done; exit $$failed
