# Metal-only ECO of a routed level onto its spare cells: make eco-metal ECO=NAME, then
# make eco-signoff ECO=NAME. eco/NAME/ holds the patches of the RTL and the bench and the
# sign-off configuration, whose file name is the level's. The patched copy, its netlists and the
# changed layout go to build/eco/NAME.
ECO ?=
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_CONFIG := $(wildcard eco/$(ECO)/ctp_*.toml)
ECO_LEVEL := $(basename $(notdir $(ECO_CONFIG)))
ECO_BASE := $(BUILD)/$(ECO_LEVEL)
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
core_only = $(if $(filter ctp_core,$(ECO_LEVEL)),$(1))

# The stage seen to refuse a change whose new register takes the wrong reset: frame_flag with
# eco/faults/frame_flag_wrong_reset.patch on top, which resets frame_seen from the ring reset port,
# must stop at the choice of a spare flip-flop.
.PHONY: eco-fault
eco-fault:
	@mkdir -p $(BUILD)/eco
	@if $(MAKE) --no-print-directory eco-metal ECO=frame_flag ECO_DIR=$(BUILD)/eco/frame_flag_wrong_reset \
	  ECO_PATCHES="$(sort $(wildcard eco/frame_flag/*.patch)) eco/faults/frame_flag_wrong_reset.patch" \
	  > $(BUILD)/eco/frame_flag_wrong_reset.log 2>&1; then \
	  echo "eco-fault: frame_flag with frame_seen on the ring reset went through"; exit 1; fi
	@grep -m2 'none of them its reset\|no free spare flip-flop has the clock and reset' $(BUILD)/eco/frame_flag_wrong_reset.log \
	  || { tail -5 $(BUILD)/eco/frame_flag_wrong_reset.log; echo "eco-fault: the stage stopped, but not on the reset"; exit 1; }
	@echo "eco-fault: frame_flag with frame_seen on the ring reset was refused, as it must be"

.PHONY: eco-metal eco-signoff eco-level
eco-level:
	@test -n "$(ECO)" || { echo "eco: name the ECO, as in make eco-metal ECO=NAME"; exit 1; }
	@test $(words $(ECO_CONFIG)) = 1 || { echo "eco: eco/$(ECO) needs exactly one ctp_*.toml"; exit 1; }

ifneq ($(ECO_LEVEL),)

ECO_RTL := $(patsubst $(RTL_DIR)/%,$(ECO_SOURCES)/rtl/%,$(if $(call core_only,1),$(CORE_RTL),$(TILE_RTL)))
ECO_BLACKBOXES := $(call core_only,ctp_tile)
ECO_KEEP := $(if $(call core_only,1),,ctp_pe ctp_halo)
ECO_VIEWS := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(ECO_DIR)/views/$(ECO_LEVEL)$(view))

$(ECO_DIR)/%: export DESIGN := $(ECO_LEVEL)
$(ECO_DIR)/%: export LEVEL_DIR := $(ECO_DIR)
$(ECO_DIR)/%: export SDC_FILE := $(SDC_DIR)/$(ECO_LEVEL)_func.sdc
$(ECO_DIR)/%: export LEF_FILES := $(TECH_LEF) $(CELL_LEF) $(call core_only,$(SRAM_LEFS) $(TILE)/views/ctp_tile.lef)
$(ECO_DIR)/%: export LIB_FILES := $(CELL_SLOW_LIB) $(call core_only,$(SRAM_SLOW_LIBS) $(TILE)/views/ctp_tile_slow.lib)
$(ECO_DIR)/%: export TYP_LIB_FILES := $(CELL_TYP_LIB) $(call core_only,$(SRAM_TYP_LIBS) $(TILE)/views/ctp_tile_typ.lib)
$(ECO_DIR)/%: export FAST_LIB_FILES := $(CELL_FAST_LIB) $(call core_only,$(SRAM_FAST_LIBS) $(TILE)/views/ctp_tile_fast.lib)
$(ECO_DIR)/%: export GDS_FILES := $(CELL_GDS) $(call core_only,$(SRAM_GDS) $(TILE)/final.gds)
$(ECO_DIR)/%: export GDS_ALLOW_EMPTY := $(call core_only,$(SRAM_EMPTY_CELLS))
$(ECO_DIR)/%: export FLOW_VARIANT :=

# the patched copy, and a design description that names it
$(ECO_DIR)/design.json: $(call sums,$(ECO_PATCHES) $(wildcard $(RTL_DIR)/*.sv) $(wildcard tb/*.sv) design.json designs/ctp_tile.json mk/eco.mk)
	@echo "$(ECO): patched copy"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r $(RTL_DIR) tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$patch \
	    || { echo "$(ECO): $$patch does not apply to rtl/ and tb/ as they stand, rejected hunks in $(ECO_SOURCES)"; exit 1; }; \
	done
	@sed -e 's|"rtl/|"$(patsubst $(CURDIR)/%,%,$(ECO_SOURCES))/rtl/|' -e 's|"tb/|"$(patsubst $(CURDIR)/%,%,$(ECO_SOURCES))/tb/|' \
	  $(if $(call core_only,1),design.json,designs/ctp_tile.json) > $@

# the patched copy synthesized as the level is, then with the spare kinds alone
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/design.json $(call sums,$(SDC_DIR)/$(ECO_LEVEL)_func.sdc tools/synth.tcl tools/tools.mk)
	$(call synthesize,$(ECO_RTL),$(ECO_BLACKBOXES),$(ECO_KEEP),$(LIB_FILES))

$(ECO_DIR)/spare_synth.v: $(ECO_DIR)/1_synth.v $(ECO_BASE)/final.odb flow/eco_patch.py
	@echo "$(DESIGN): synthesis with spare kinds alone"
	@banned=$$(python3 flow/eco_patch.py dont-use --liberty $(CELL_SLOW_LIB) --spares $(ECO_BASE)/spares.csv) || exit 1; \
	  log=$(LEVEL_DIR)/logs/spare_synth.log; \
	  RTL_FILES="$(ECO_RTL)" BLACKBOXES="$(ECO_BLACKBOXES)" KEEP_MODULES="$(ECO_KEEP)" LIB_FILES="$(LIB_FILES)" \
	  DONT_USE="$(DONT_USE) $$banned" REPORTS_DIR=$(LEVEL_DIR)/reports/spare NETLIST=$@ \
	  $(run_synthesis) > $$log 2>&1 || { tail -20 $$log; exit 1; }

# the patch: changed pins, gates on spares, reused nets
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/spare_synth.v $(ECO_BASE)/final.odb flow/eco_patch.py
	@echo "$(DESIGN): spare-cell patch"
	@python3 flow/eco_patch.py derive --base $(ECO_BASE)/1_synth.v --patched $(ECO_DIR)/1_synth.v \
	  --mapped $(ECO_DIR)/spare_synth.v --layout $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def \
	  --spares $(ECO_BASE)/spares.csv --lef $(LEF_FILES) --liberty $(CELL_SLOW_LIB) \
	  --patch $@ --summary $(ECO_DIR)/patch_summary.txt > $(LEVEL_DIR)/logs/patch.log 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/logs/patch.log; exit 1; }
	@grep -E '^(gates|flip-flops|clock gates|layout nets|cells taken)' $(ECO_DIR)/patch_summary.txt

# the changed nets routed again on the base database
$(ECO_DIR)/9_eco.odb: export BASE_DB := $(ECO_BASE)/final.odb
$(ECO_DIR)/9_eco.odb: export ECO_PATCH := $(ECO_DIR)/patch.tcl
$(ECO_DIR)/9_eco.odb: export SPARE_LIST := $(ECO_BASE)/spares.csv
$(ECO_DIR)/9_eco.odb: export ROUTE_OPTIONS := $(ROUTE_METAL_ONLY)
$(ECO_DIR)/9_eco.odb: $(ECO_DIR)/patch.tcl flow/eco_metal.tcl flow/common.tcl flow/$(ECO_LEVEL)/settings.tcl tools/tools.mk
	$(call run_stage,eco_metal)

# OpenROAD's check reads the gate areas of the tile's pins, which the router's own does not
$(ECO_DIR)/9_eco_antennas.rpt: $(ECO_DIR)/9_eco.odb flow/antennas.tcl
	@echo "$(DESIGN): antenna report of the routed nets"
	@DEF_FILE=$(ECO_DIR)/9_eco.def REPORT_FILE=$@.new $(OPENROAD_BATCH) flow/antennas.tcl > $(LEVEL_DIR)/logs/antennas.log 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/logs/antennas.log; exit 1; }
	@if grep -q VIOLATED $@.new; then echo "$(DESIGN): antenna violations in $@.new"; exit 1; fi
	@mv $@.new $@

$(ECO_DIR)/final.odb: $(ECO_DIR)/9_eco_antennas.rpt flow/finish.tcl
	$(call run_stage,finish)
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(foreach corner,$(CORNERS),$(ECO_DIR)/final_$(corner).spef): $(ECO_DIR)/final.odb

# final.def comes with final.odb from a rule with no recipe of its own, so make does not see it
# change: the GDS and the picture also name final.odb.
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/final.def flow/gds.py
	@echo "$(DESIGN): gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(ECO_DIR)/final.def -rd lefs="$(LEF_FILES)" \
	  -rd gds="$(GDS_FILES)" -rd out=$@ > $(LEVEL_DIR)/logs/gds.log 2>&1 || { tail -20 $(LEVEL_DIR)/logs/gds.log; exit 1; }

$(ECO_DIR)/views/$(ECO_LEVEL).lef: $(ECO_DIR)/final.odb flow/views.tcl
	$(call run_stage,views,CORNER=slow)
	$(call run_stage,views,CORNER=typ)
	$(call run_stage,views,CORNER=fast)
$(filter %.lib,$(ECO_VIEWS)): $(ECO_DIR)/views/$(ECO_LEVEL).lef

$(ECO_DIR)/$(ECO_LEVEL)_final.png: $(ECO_DIR)/final.odb $(ECO_DIR)/final.def flow/picture.tcl
	@echo "$(DESIGN): picture of the routed layout"
	@STAGE=final $(call run_viewer,flow/picture.tcl) > $(LEVEL_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/logs/picture_final.log; exit 1; }

# slack of the level and of the patched register pins, before and after
$(ECO_DIR)/reports/eco_paths.rpt: export ECO_PATCH := $(ECO_DIR)/patch.tcl
$(ECO_DIR)/reports/eco_paths.rpt: $(ECO_DIR)/final.odb flow/eco_paths.tcl
	@echo "$(DESIGN): slack before and after"
	@rm -f $@.new
	@for state in base:$(ECO_BASE) eco:$(ECO_DIR); do \
	  log=$(LEVEL_DIR)/logs/eco_paths_$${state%%:*}.log; \
	  LABEL=$${state%%:*} SOURCE_DIR=$${state#*:} REPORT=$@.new $(call run_layout,flow/eco_paths.tcl) > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	done
	@mv $@.new $@

eco-metal: eco-level $(ECO_DIR)/final.gds $(ECO_VIEWS) $(ECO_DIR)/$(ECO_LEVEL)_final.png $(ECO_DIR)/reports/eco_paths.rpt
	@cat $(ECO_DIR)/reports/eco_paths.rpt

eco-signoff: eco-metal
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_$(ECO)

else

eco-metal eco-signoff: eco-level

endif
