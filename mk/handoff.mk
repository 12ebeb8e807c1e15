# hand-off views of both levels, from the routed layouts
# The rule that writes a view also reads it back, and a view that fails to read is deleted.

LAYOUTS := $(BUILD)
HANDOFF := $(LAYOUTS)/handoff
HANDOFF_SDC_DIR := $(SDC_DIR)
HANDOFF_LEVELS := ctp_tile ctp_core
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# read-back sessions
HANDOFF_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_FAULTS := warning|error|not found|black box

# the top's inputs each carry a diode, so that the chip may route any length of metal to them
DIODE_EVERY_INPUT_ctp_tile := 0
DIODE_EVERY_INPUT_ctp_core := 1

GDS_EMPTY_ctp_tile :=
GDS_EMPTY_ctp_core := $(SRAM_EMPTY_CELLS)

# commit of the sources, and whether they differ from it
handoff_commit = $(shell git rev-parse HEAD)
handoff_tree = $(if $(shell git status --porcelain),with local changes,clean)

# libraries of a level at a corner: the kit's cells, and at the top the SRAMs and the hand-off tile
corner_key.slow := SLOW
corner_key.typ := TYP
corner_key.fast := FAST
handoff_kit_libs = $(CELL_$(corner_key.$(2))_LIB) $(if $(filter ctp_core,$(1)),$(SRAM_$(corner_key.$(2))_LIBS))
handoff_tile_libs = $(if $(filter ctp_core,$(1)),$(foreach corner,$(2),$(HANDOFF)/ctp_tile/ctp_tile_$(corner).lib))
handoff_libs = $(call handoff_kit_libs,$(1),$(2)) $(call handoff_tile_libs,$(1),$(2))

# The programs that the read-backs run, by content: each command's executable, and the binary
# behind a wrapper script of the same name with .bin. The GDS check's Python interpreter is
# tracked, its klayout module and the shared libraries of all of them are not. The SRAMs' empty
# cells, which the GDS check allows, are set in the Makefile, which its rule reads.
tool_files = $(foreach tool,$(1),$(foreach path,$(realpath $(shell command -v $(tool))),$(path) $(wildcard $(path).bin)))
HANDOFF_STA_FILES := $(call tool_files,$(firstword $(HANDOFF_STA)))
HANDOFF_OPENROAD_FILES := $(call tool_files,$(firstword $(HANDOFF_OPENROAD)))
HANDOFF_PYTHON_FILES := $(call tool_files,$(HANDOFF_PYTHON))

# the corners that a session reads, and no others
handoff_lib_env = $(foreach corner,$(2),LIBS_$(corner)="$(strip $(call handoff_libs,$(1),$(corner)))")

# Inputs of each read-back, by content: the view's source, the scripts and all they load, and
# this file, whose recipes say what is checked. Views of the hand-off itself are prerequisites by
# date, since only their own read-back writes them.
HANDOFF_RULES := $(lastword $(MAKEFILE_LIST))
HANDOFF_READ_BACK := scripts/handoff/read_back.tcl scripts/annotation.tcl $(HANDOFF_RULES)
handoff_gds_inputs = $(LAYOUTS)/$(1)/final.gds scripts/handoff/check_gds.py $(HANDOFF_RULES) Makefile $(HANDOFF_PYTHON_FILES)
handoff_lef_inputs = $(LAYOUTS)/$(1)/views/$(1).lef scripts/handoff/read_lef.tcl $(TECH_LEF) $(HANDOFF_RULES) \
  $(HANDOFF_OPENROAD_FILES)
handoff_lib_inputs = $(LAYOUTS)/$(1)/views/$(1)_%.lib $(HANDOFF_READ_BACK) $(HANDOFF_STA_FILES)
handoff_netlist_inputs = $(LAYOUTS)/$(1)/final.v $(HANDOFF_READ_BACK) $(call handoff_kit_libs,$(1),slow) $(HANDOFF_STA_FILES)
handoff_spef_inputs = $(LAYOUTS)/$(1)/final_$(2).spef $(HANDOFF_READ_BACK) $(call handoff_kit_libs,$(1),$(2)) \
  $(HANDOFF_STA_FILES)
handoff_spares_inputs = $(LAYOUTS)/$(1)/spares.csv $(LAYOUTS)/$(1)/final.def scripts/handoff/read_spares.py $(HANDOFF_RULES) \
  $(HANDOFF_PYTHON_FILES)
handoff_sdc_inputs = $(HANDOFF_SDC_DIR)/$(1)_%.sdc $(SIGNOFF_SDC_HELPER) \
  scripts/handoff/resolve_sdc.tcl $(HANDOFF_READ_BACK) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_kit_libs,$(1),$(corner))) \
  $(HANDOFF_STA_FILES)

# A session logged beside the views. It fails on an error, and also on any warning or object
# not found, since the timer reads on past both.
define handoff_run
	@mkdir -p $(HANDOFF)/logs
	@log=$(HANDOFF)/logs/$(notdir $@)$(1).log; \
	  status=0; $(2) > $$log 2>&1 || status=$$?; \
	  faults=$$(grep -ciE '$(HANDOFF_FAULTS)' $$log || true); \
	  if [ $$status -ne 0 ] || [ $$faults -gt 0 ]; then \
	    { grep -iE '$(HANDOFF_FAULTS)' $$log | head -5; tail -2 $$log; } | uniq || true; \
	    echo "$(notdir $@) failed: exit status $$status, $$faults lines of errors and warnings in $$log"; exit 1; \
	  fi; \
	  grep -E '^(read back|resolve sdc): ' $$log
endef

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call sums,$(call handoff_gds_inputs,$(1)))
	@mkdir -p $$(@D)
	cp $(LAYOUTS)/$(1)/final.gds $$@
	$$(call handoff_run,,$$(HANDOFF_PYTHON) scripts/handoff/check_gds.py $$@ $(1) '$$(GDS_EMPTY_$(1))')

$(HANDOFF)/$(1)/$(1).lef: $(call sums,$(call handoff_lef_inputs,$(1)))
	@mkdir -p $$(@D)
	cp $(LAYOUTS)/$(1)/views/$(1).lef $$@
	$$(call handoff_run,,DESIGN=$(1) VIEW_FILE=$$@ TECH_LEF=$$(TECH_LEF) DIODE_EVERY_INPUT=$$(DIODE_EVERY_INPUT_$(1)) \
	  $$(HANDOFF_OPENROAD) scripts/handoff/read_lef.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): $(HANDOFF)/$(1)/$(1)_%.lib: \
  $(call sums,$(call handoff_lib_inputs,$(1)))
	@mkdir -p $$(@D)
	cp $(LAYOUTS)/$(1)/views/$(1)_$$*.lib $$@
	$$(call handoff_run,,DESIGN=$(1) VIEW=liberty CORNER=$$* VIEW_FILE=$$@ $$(HANDOFF_STA) scripts/handoff/read_back.tcl)

$(HANDOFF)/$(1)/$(1).v: $(call sums,$(call handoff_netlist_inputs,$(1))) $(call handoff_tile_libs,$(1),slow)
	@mkdir -p $$(@D)
	cp $(LAYOUTS)/$(1)/final.v $$@
	$$(call handoff_run,,DESIGN=$(1) VIEW=netlist VIEW_FILE=$$@ $$(call handoff_lib_env,$(1),slow) \
	  $$(HANDOFF_STA) scripts/handoff/read_back.tcl)

# The constraints of each mode, resolved on the routed netlist and written out whole. The
# layout's timer takes the early arrival at an output's reference pin with its reconvergence
# credit where OpenSTA and sign-off take the late one, so both sessions run in OpenSTA.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)/$(1)_%.sdc: \
  $(call sums,$(call handoff_sdc_inputs,$(1))) $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(call handoff_tile_libs,$(1),$(HANDOFF_CORNERS))
	@mkdir -p $$(@D) $(HANDOFF)/logs $(HANDOFF)/work
	@echo "$(1): constraints of the $$* mode"
	$$(call handoff_run,.resolve,DESIGN=$(1) MODE=$$* SDC_FILE=$(HANDOFF_SDC_DIR)/$(1)_$$*.sdc NETLIST=$(HANDOFF)/$(1)/$(1).v OUT_FILE=$$@ \
	  SLACK_FILE=$(HANDOFF)/work/$(1)_$$*.slack BUILD_COMMIT=$$(handoff_commit) BUILD_TREE="$$(handoff_tree)" \
	  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	  $$(call handoff_lib_env,$(1),$(HANDOFF_CORNERS)) $$(HANDOFF_STA) scripts/handoff/resolve_sdc.tcl)
	$$(call handoff_run,,DESIGN=$(1) VIEW=sdc VIEW_FILE=$$@ NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  SLACK_FILE=$(HANDOFF)/work/$(1)_$$*.slack \
	  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	  $$(call handoff_lib_env,$(1),$(HANDOFF_CORNERS)) $$(HANDOFF_STA) scripts/handoff/read_back.tcl)

# every spare cell's name, kind and place, for changes in metal only
$(HANDOFF)/$(1)/$(1)_spares.csv: $(call sums,$(call handoff_spares_inputs,$(1)))
	@mkdir -p $$(@D)
	cp $(LAYOUTS)/$(1)/spares.csv $$@
	$$(call handoff_run,,$$(HANDOFF_PYTHON) scripts/handoff/read_spares.py $$@ $(LAYOUTS)/$(1)/final.def $$(SPARE_KINDS))

$(HANDOFF)/$(1)_pins.rst: $(HANDOFF)/$(1)/$(1).lef $(call sums,scripts/lef_pins.py $(TECH_LEF))
	python3 scripts/lef_pins.py $$(patsubst $(CURDIR)/%,%,$$<) $(TECH_LEF) $$@
endef

# one rule a corner, since the kit's Liberty files are not named by the corner alone
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(call sums,$(call handoff_spef_inputs,$(1),$(2))) $(HANDOFF)/$(1)/$(1).v \
  $(call handoff_tile_libs,$(1),$(2))
	@mkdir -p $$(@D)
	cp $(LAYOUTS)/$(1)/final_$(2).spef $$@
	$$(call handoff_run,,DESIGN=$(1) VIEW=spef CORNER=$(2) VIEW_FILE=$$@ NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  $(call handoff_lib_env,$(1),$(2)) $$(HANDOFF_STA) scripts/handoff/read_back.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level), \
  .gds .lef .v _spares.csv $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(call sums,scripts/handoff/manifest.py)
	python3 scripts/handoff/manifest.py $@ $(handoff_commit) "$(handoff_tree)" $(HANDOFF_VIEWS)

.PHONY: handoff pin-tables doc-pins
handoff: $(HANDOFF)/MANIFEST.txt
pin-tables: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_pins.rst)

# the tables that the integration notes include, committed
doc-pins: pin-tables
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF)/$(level)_pins.rst doc/pins_$(level).inc;)

# what-if runs: each read-back must rerun on a change of any file it reads
.PHONY: handoff-dependencies
handoff-dependencies:
	python3 scripts/handoff/dependency_probe.py --make "$(MAKE)" --sums $(SUMS) --handoff $(HANDOFF) $(HANDOFF_VIEWS)
