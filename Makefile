SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= $(CURDIR)/build
RTL_DIR ?= rtl
SDC_DIR ?= constraints
SUMS := $(BUILD)/sums

# process kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
KLAYOUT ?= klayout
OPENROAD_BATCH ?= openroad -no_init -no_splash -threads 4 -exit
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl

export PLATFORM_DIR TECH_LEF CELL_LEF SIGNOFF_SDC_HELPER THREADS DONT_USE
export FLOW_DIR := flow

# sources by level, the package first
TILE_MODULES := ctp_tile ctp_tile_input ctp_pe ctp_halo ctp_sequencer ctp_tile_ring ctp_tile_output
TILE_ONLY := $(filter-out ctp_tile,$(TILE_MODULES))
SHARED_MODULES := ctp_clock_gate ctp_sync
TILE_RTL := $(RTL_DIR)/ctp_pkg.sv $(foreach module,$(SHARED_MODULES) $(TILE_MODULES),$(RTL_DIR)/$(module).sv)
CORE_RTL := $(RTL_DIR)/ctp_pkg.sv $(filter-out $(RTL_DIR)/ctp_pkg.sv $(foreach module,$(TILE_ONLY),$(RTL_DIR)/$(module).sv),$(sort $(wildcard $(RTL_DIR)/*.sv)))

TILE := $(BUILD)/ctp_tile
CORE := $(BUILD)/ctp_core
TILE_SDC := $(SDC_DIR)/ctp_tile_func.sdc
CORE_SDC := $(SDC_DIR)/ctp_core_func.sdc
TILE_VIEWS := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(TILE)/views/ctp_tile$(view))

# extraction of each level at the slow, typical and fast corner
CORNERS := slow typ fast
TILE_SPEFS := $(foreach corner,$(CORNERS),$(TILE)/final_$(corner).spef)
CORE_SPEFS := $(foreach corner,$(CORNERS),$(CORE)/final_$(corner).spef)

# content sums: a stage is redone when the sum of an input changes, not its date
sums = $(patsubst /%,$(SUMS)/%.sha,$(abspath $(1)))

.PHONY: FORCE
$(SUMS)/%.sha: /% FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum < $<); test -f $@ && test "$$(cat $@)" = "$$sum" || echo "$$sum" > $@

FLOW_COMMON := flow/common.tcl tools/tools.mk Makefile

# per level environment of the stage scripts
$(TILE)/%: export DESIGN := ctp_tile
$(TILE)/%: export LEVEL_DIR := $(TILE)
$(TILE)/%: export SDC_FILE := $(TILE_SDC)
$(TILE)/%: export LEF_FILES := $(TECH_LEF) $(CELL_LEF)
$(TILE)/%: export LIB_FILES := $(CELL_SLOW_LIB)
$(TILE)/%: export TYP_LIB_FILES := $(CELL_TYP_LIB)
$(TILE)/%: export FAST_LIB_FILES := $(CELL_FAST_LIB)
$(TILE)/%: export GDS_FILES := $(CELL_GDS)
$(CORE)/%: export DESIGN := ctp_core
$(CORE)/%: export LEVEL_DIR := $(CORE)
$(CORE)/%: export SDC_FILE := $(CORE_SDC)
$(CORE)/%: export LEF_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TILE)/views/ctp_tile.lef
$(CORE)/%: export LIB_FILES := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(TILE)/views/ctp_tile_slow.lib
$(CORE)/%: export TYP_LIB_FILES := $(CELL_TYP_LIB) $(SRAM_TYP_LIBS) $(TILE)/views/ctp_tile_typ.lib
$(CORE)/%: export FAST_LIB_FILES := $(CELL_FAST_LIB) $(SRAM_FAST_LIBS) $(TILE)/views/ctp_tile_fast.lib
$(CORE)/%: export GDS_FILES := $(CELL_GDS) $(SRAM_GDS) $(TILE)/final.gds

# A layout study builds the top with some settings changed: CORE_VARIANT=NAME reads
# flow/ctp_core/variant_NAME.tcl after the settings, in a build folder of its own.
CORE_VARIANT ?=
CORE_VARIANT_FILE := $(if $(CORE_VARIANT),flow/ctp_core/variant_$(CORE_VARIANT).tcl)
$(CORE)/%: export FLOW_VARIANT := $(CORE_VARIANT_FILE)
$(TILE)/%: export FLOW_VARIANT :=
# the SRAMs' GDS leaves some cells of their bit kit empty
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(CORE)/%: export GDS_ALLOW_EMPTY := $(SRAM_EMPTY_CELLS)

define run_stage
	@mkdir -p $(LEVEL_DIR)/logs
	@echo "$(DESIGN): $(1) $(2)"
	@start=$$(date +%s); log=$(LEVEL_DIR)/logs/$(1)$(subst CORNER=,_,$(2)).log; \
	  $(2) $(call run_layout,flow/$(1).tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  echo "$(DESIGN): $(1) $(2) took $$(( $$(date +%s) - start )) s"
endef

# synthesis
define synthesize
	@mkdir -p $(LEVEL_DIR)/logs
	@echo "$(DESIGN): synthesis"
	@start=$$(date +%s); log=$(LEVEL_DIR)/logs/synth.log; \
	  RTL_FILES="$(1)" BLACKBOXES="$(2)" KEEP_MODULES="$(3)" LIB_FILES="$(4)" \
	  REPORTS_DIR=$(LEVEL_DIR)/reports NETLIST=$@ $(run_synthesis) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  echo "$(DESIGN): synthesis took $$(( $$(date +%s) - start )) s"
endef

$(TILE)/1_synth.v: $(call sums,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk Makefile)
	$(call synthesize,$(TILE_RTL),,ctp_pe ctp_halo,$(CELL_SLOW_LIB))

$(CORE)/1_synth.v: $(call sums,$(CORE_RTL) $(CORE_SDC) tools/synth.tcl tools/tools.mk Makefile)
	$(call synthesize,$(CORE_RTL),ctp_tile,,$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS))

# layout stages, each from the checkpoint of the one before
define layout_stages
$(1)/2_floorplan.odb: $(call sums,flow/floorplan.tcl flow/$(2)/settings.tcl $(1)/1_synth.v $(3) $(FLOW_COMMON))
	$$(call run_stage,floorplan)
$(1)/3_scan.odb: $(call sums,flow/scan.tcl flow/$(2)/settings.tcl $(1)/2_floorplan.odb $(3) $(FLOW_COMMON))
	$$(call run_stage,scan)
$(1)/4_pdn.odb: $(call sums,flow/pdn.tcl flow/$(2)/settings.tcl $(1)/3_scan.odb $(3) $(FLOW_COMMON))
	$$(call run_stage,pdn)
$(1)/5_place.odb: $(call sums,flow/place.tcl flow/spares.tcl flow/checks.tcl flow/$(2)/settings.tcl $(1)/4_pdn.odb $(3) $(FLOW_COMMON))
	$$(call run_stage,place)
$(1)/6_cts.odb: $(call sums,flow/cts.tcl flow/$(2)/settings.tcl $(1)/5_place.odb $(3) $(FLOW_COMMON))
	$$(call run_stage,cts)
$(1)/7_groute.odb: $(call sums,flow/groute.tcl flow/$(2)/settings.tcl $(1)/6_cts.odb $(3) $(FLOW_COMMON))
	$$(call run_stage,groute)
$(1)/8_route.odb: $(call sums,flow/route.tcl flow/$(2)/settings.tcl $(1)/7_groute.odb $(3) $(FLOW_COMMON))
	$$(call run_stage,route)
$(1)/8_route_antennas.rpt: $(call sums,flow/antennas.tcl $(1)/8_route.def $(3) Makefile)
	@echo "$(2): antenna report of the routed nets"
	@DEF_FILE=$(1)/8_route.def REPORT_FILE=$$@ $(OPENROAD_BATCH) flow/antennas.tcl > $(1)/logs/antennas.log 2>&1 \
	  || { tail -20 $(1)/logs/antennas.log; exit 1; }
$(1)/9_eco.odb: export ANTENNA_REPORT := $(1)/8_route_antennas.rpt
$(1)/9_eco.odb: $(call sums,flow/eco.tcl flow/lef_antenna.tcl flow/$(2)/settings.tcl $(1)/8_route.odb $(1)/8_route_antennas.rpt $(3) $(FLOW_COMMON))
	$$(call run_stage,eco)
$(1)/final.odb: $(call sums,flow/finish.tcl flow/$(2)/settings.tcl $(1)/9_eco.odb $(3) $(FLOW_COMMON))
	$$(call run_stage,finish)
$(1)/8_route.def: $(1)/8_route.odb
$(1)/final.def $(1)/final.v $(1)/spares.csv $(foreach corner,$(CORNERS),$(1)/final_$(corner).spef): $(1)/final.odb
$(1)/final.gds: $(call sums,flow/gds.py $(1)/final.def $(4) Makefile)
	@echo "$(2): gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(2) -rd def_file=$(1)/final.def -rd lefs="$$(LEF_FILES)" \
	  -rd gds="$$(GDS_FILES)" -rd out=$$@ > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
$(1)/$(2).png: $(call sums,flow/picture.tcl $(1)/5_place.odb $(FLOW_COMMON))
	@echo "$(2): picture"
	@STAGE=5_place $$(call run_viewer,flow/picture.tcl) > $(1)/logs/picture.log 2>&1 || { tail -20 $(1)/logs/picture.log; exit 1; }
$(1)/$(2)_final.png: $(call sums,flow/picture.tcl $(1)/final.odb $(FLOW_COMMON))
	@echo "$(2): picture of the routed layout"
	@STAGE=final $$(call run_viewer,flow/picture.tcl) > $(1)/logs/picture_final.log 2>&1 || { tail -20 $(1)/logs/picture_final.log; exit 1; }
endef

$(eval $(call layout_stages,$(TILE),ctp_tile,$(TILE_SDC),$(CELL_GDS)))
$(eval $(call layout_stages,$(CORE),ctp_core,$(CORE_SDC) $(TILE_VIEWS) $(CORE_VARIANT_FILE),$(CELL_GDS) $(SRAM_GDS) $(TILE)/final.gds))

# views of the routed tile for the top, one session a corner
$(TILE)/views/ctp_tile.lef: $(call sums,flow/views.tcl $(TILE)/final.odb $(TILE_SPEFS) $(TILE_SDC) $(FLOW_COMMON))
	$(call run_stage,views,CORNER=slow)
	$(call run_stage,views,CORNER=typ)
	$(call run_stage,views,CORNER=fast)
$(filter %.lib,$(TILE_VIEWS)): $(TILE)/views/ctp_tile.lef

# hand-off views of the top, one session a corner
CORE_VIEWS := $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(CORE)/views/ctp_core$(view))
$(CORE)/views/ctp_core.lef: $(call sums,flow/views.tcl $(CORE)/final.odb $(CORE_SPEFS) $(CORE_SDC) $(TILE_VIEWS) $(FLOW_COMMON))
	$(call run_stage,views,CORNER=slow)
	$(call run_stage,views,CORNER=typ)
	$(call run_stage,views,CORNER=fast)
$(filter %.lib,$(CORE_VIEWS)): $(CORE)/views/ctp_core.lef

# pictures of the routed levels by unit, and of the top's wiring over the spine
include mk/pictures.mk

# hand-off views of both levels, each read back by the rule that writes it
include mk/handoff.mk

# three layouts of the top, for the spread of its setup slack
include mk/study.mk

# metal-only ECOs on the spare cells of a routed level
include mk/eco.mk

.PHONY: synth-tile floorplan-tile scan-tile pdn-tile place-tile cts-tile groute-tile route-tile eco-tile finish-tile
.PHONY: gds-tile views-tile picture-tile tile
.PHONY: synth-core floorplan-core scan-core pdn-core place-core cts-core groute-core route-core eco-core finish-core
.PHONY: gds-core views-core picture-core core signoff
.PHONY: pictures ci-flow versions clean-tile clean-core
synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
scan-tile: $(TILE)/3_scan.odb
pdn-tile: $(TILE)/4_pdn.odb
place-tile: $(TILE)/5_place.odb
cts-tile: $(TILE)/6_cts.odb
groute-tile: $(TILE)/7_groute.odb
route-tile: $(TILE)/8_route.odb
eco-tile: $(TILE)/9_eco.odb
finish-tile: $(TILE)/final.odb
gds-tile: $(TILE)/final.gds
views-tile: $(TILE_VIEWS)
picture-tile: $(TILE)/ctp_tile.png $(TILE)/ctp_tile_final.png
tile: gds-tile views-tile picture-tile

synth-core: $(CORE)/1_synth.v
floorplan-core: $(CORE)/2_floorplan.odb
scan-core: $(CORE)/3_scan.odb
pdn-core: $(CORE)/4_pdn.odb
place-core: $(CORE)/5_place.odb
cts-core: $(CORE)/6_cts.odb
groute-core: $(CORE)/7_groute.odb
route-core: $(CORE)/8_route.odb
eco-core: $(CORE)/9_eco.odb
finish-core: $(CORE)/final.odb
gds-core: $(CORE)/final.gds
picture-core: $(CORE)/ctp_core.png $(CORE)/ctp_core_final.png
views-core: $(CORE_VIEWS)
core: gds-core views-core picture-core

pictures: picture-tile picture-core unit-pictures
ci-flow: place-tile synth-core

versions:
	@$(TOOL_VERSIONS)

clean-tile:
	rm -rf $(TILE)
clean-core:
	rm -rf $(CORE)

# checks held at every landing
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
COLUMN_COUNTS := 6 7 8 9 10
FRONT_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 12
SRAM_MODELS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CORE_LINT_FILES := -DFUNCTIONAL $(RTL_DIR)/ctp_pkg.sv $(filter-out $(RTL_DIR)/ctp_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
  $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v

.PHONY: ci model-check unit elaborate-columns front-tile front-core early-tile early-core equivalence-tile equivalence-tile-fault floorplan-tile
ci:
	scripts/ci.sh

model-check:
	python3 model/test_model.py

# unit benches and the power-up bench, on the RTL
unit:
	BUILD_DIR=$(BUILD)/tb_unit tb/unit/run.sh
	BUILD_DIR=$(BUILD)/tb_power_up tb/power_up/run.sh

# The shift-mode run, which the sign-off takes as an extra bench, in Verilator and in the simulator.
# Its fault runs plant, each in a copy of the RTL, one of two wrong forms of shadow_load_only: on
# while scan_en is 1 (shift), or judging at the first edge after shift the change that the shift
# edge made (capture). Each passes only if the run then fails on that assertion in both.
SHIFT_BENCH := $(BUILD)/tb_shift
SHIFT_ASSERTION := disable iff (!rst_n || scan_en) $$changed(program_shadow) |-> $$past(load || apply_alone || scan_en)
SHIFT_FAULT_shift := disable iff (!rst_n) $$changed(program_shadow) |-> $$past(load || apply_alone)
SHIFT_FAULT_capture := disable iff (!rst_n || scan_en) $$changed(program_shadow) |-> $$past(load || apply_alone)
.PHONY: bench-shift bench-shift-fault
bench-shift:
	BUILD_DIR=$(SHIFT_BENCH)/verilator tb/run.sh shift_mode
	SIM_CMD="$(SIMULATOR)" BUILD_DIR=$(SHIFT_BENCH)/simulator tb/run.sh shift_mode

bench-shift-fault:
	@for fault in shift capture; do \
	  scratch=$(SHIFT_BENCH)/fault_$$fault; rm -rf $$scratch && mkdir -p $$scratch; \
	  cp -r $(RTL_DIR) tb $$scratch/ && ln -s $(CURDIR)/tests $$scratch/tests; \
	  if [ $$fault = shift ]; then planted='$(SHIFT_FAULT_shift)'; else planted='$(SHIFT_FAULT_capture)'; fi; \
	  python3 scripts/plant_text.py $$scratch/rtl/ctp_sequencer.sv '$(SHIFT_ASSERTION)' "$$planted" \
	    || { echo "bench-shift-fault: the planted $$fault change does not apply"; exit 1; }; \
	  for run in verilator simulator; do \
	    if [ $$run = simulator ]; then sim="$(SIMULATOR)"; else sim=; fi; \
	    SIM_CMD="$$sim" BUILD_DIR=$$scratch/$$run $$scratch/tb/run.sh shift_mode \
	      && { echo "bench-shift-fault: shift_mode passed in $$run on the planted $$fault RTL"; exit 1; }; \
	    grep -q 'shadow_load_only' $$scratch/$$run/logs/test_shift_mode.log \
	      || { echo "bench-shift-fault: shift_mode failed in $$run on the planted $$fault RTL, but not on shadow_load_only"; exit 1; }; \
	    echo "bench-shift-fault: shift_mode failed in $$run on shadow_load_only with the planted $$fault RTL, as it must"; \
	  done; \
	done

# every width follows the column count: the core elaborates at each count the specification allows
elaborate-columns:
	@for columns in $(COLUMN_COUNTS); do \
	  echo "elaborating ctp_core at $$columns columns"; \
	  $(call run_lint,ctp_core,-DCTP_COLUMNS=$$columns $(CORE_LINT_FILES)) || exit 1; \
	done

# Both levels to GDS, then the gate-level runs beside the sign-off command on each level, the
# tile first, since the top takes its run, and then, side by side, each level again at the
# release bars and the metal-only drills with their own sign-off; last the project's own checks,
# the hand-off views, and the what-if runs that show each read-back depending on every file it
# reads.
signoff: tile core
	$(MAKE) --no-print-directory -j 2 -O signoff-runs gls
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-dependencies

.PHONY: signoff-runs
signoff-runs:
	$(SIGNOFF) run signoff/ctp_tile.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/ctp_core.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory -j 2 -O signoff-release eco-drills

# the metal-only drills, each on its level's routed database and then signed off under its own
# configuration, the top's reading the tile's sign-off run; then the stage refusing a change with a
# wrong reset
ECO_DRILLS := halo_pass frame_flag
.PHONY: eco-drills
eco-drills:
	@for drill in $(ECO_DRILLS); do $(MAKE) --no-print-directory eco-signoff ECO=$$drill || exit 1; done
	@$(MAKE) --no-print-directory eco-fault

.PHONY: signoff-release
signoff-release:
	$(SIGNOFF) run signoff/ctp_tile.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ctp_tile.release
	$(SIGNOFF) run signoff/ctp_core.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ctp_core.release

front-tile front-core: front-%:
	$(SIGNOFF) run signoff/ctp_$*.toml --only $(FRONT_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ctp_$*.front

early-tile: place-tile
	$(SIGNOFF) run signoff/ctp_tile.toml --early $(TILE)/5_place.def --out $(SIGNOFF_OUT)/ctp_tile.early

early-core: synth-core
	$(SIGNOFF) run signoff/ctp_core.toml --early $(CORE)/1_synth.v --out $(SIGNOFF_OUT)/ctp_core.early

equivalence-tile: place-tile
	tools/eqcheck_tile.sh $(TILE)/5_place.odb

# the same job must fail with a register that nothing reads planted in the netlist
equivalence-tile-fault: place-tile
	@status=0; PLANT_UNREAD=1 EQCHECK_DIR=$(TILE)/eqcheck_fault tools/eqcheck_tile.sh $(TILE)/5_place.odb \
	  > $(TILE)/eqcheck_fault.log 2>&1 || status=$$?; \
	grep 'unread registers: ' $(TILE)/eqcheck_fault.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'FAIL planted_unread ' $(TILE)/eqcheck_fault.log; then \
	  echo "the job did not fail on the planted register (exit $$status)"; exit 1; fi; \
	echo "the job failed on the planted register, as it must"

floorplan-tile: place-tile
	STAGE=placed LEVEL=ctp_tile DEF=$(TILE)/5_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same targets on the routed layouts
floorplan-routed: $(TILE)/final.odb $(CORE)/final.odb
	STAGE=routed LEVEL=ctp_tile DEF=$(TILE)/final.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	STAGE=routed LEVEL=ctp_core DEF=$(CORE)/final.def TILE_LEF=$(TILE)/views/ctp_tile.lef openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# checks after routing that sign-off leaves to the project
OWN_OUT ?= $(BUILD)/own
CHECK_TIMEOUT ?= 600
IR_LIMIT_PCT := 3.0
SLOW_LIBS := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
FAST_LIBS := $(CELL_FAST_LIB) $(SRAM_FAST_LIBS)
CELL_MODEL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
FLAT_FILES = TILE_NETLIST=$(TILE)/final.v TOP_NETLIST=$(CORE)/final.v \
  TILE_SPEF=$(TILE)/final_$$corner.spef TOP_SPEF=$(CORE)/final_$$corner.spef

.PHONY: flat-timing scan-shift xprop ir-sum clock-report clock-insertion clock-insertion-fault own-checks cell-classes spare-reach spare-reach-fault

# every placed cell within reach of a group that holds every spare kind
SPARE_REACH_UM := 150
SPARE_KINDS := inv,nand2,nor2,a22oi,o21ai,mux2,xnor2,buf,diode,flop,clockgate,tiehi
spare_reach = python3 scripts/spare_reach.py $(1) $(CELL_LEF) $(SPARE_REACH_UM) $(SPARE_KINDS) ringflop ring_clk $(2)

spare-reach: $(TILE)/final.def $(CORE)/final.def
	@mkdir -p $(OWN_OUT)/spares
	@failed=0; for level in ctp_tile ctp_core; do \
	  echo "$$level"; \
	  $(call spare_reach,$(BUILD)/$$level/final.def,$(OWN_OUT)/spares/$$level.rpt) | sed 's/^/  /' || failed=1; \
	done; exit $$failed

# The same check on copies of the tile must fail: one with a group taken out of the grid, and one
# with the ring's spare flip-flops taken off their clock.
SPARE_FAULT_GROUP := 8
spare-reach-fault: $(TILE)/final.def
	@mkdir -p $(OWN_OUT)/spares
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  !(inside && $$1 == "-" && $$2 ~ /^spare_$(SPARE_FAULT_GROUP)_/)' $< > $(OWN_OUT)/spares/without_group.def
	@status=0; $(call spare_reach,$(OWN_OUT)/spares/without_group.def) > $(OWN_OUT)/spares/without_group.rpt || status=$$?; \
	  grep -E '^(spare groups|beyond reach|spare reach)' $(OWN_OUT)/spares/without_group.rpt; \
	  if [ $$status -ne 1 ]; then echo "spare reach passed the tile without group $(SPARE_FAULT_GROUP), exit $$status"; exit 1; fi; \
	  echo "spare reach failed on the tile without group $(SPARE_FAULT_GROUP), as it must"
	@sed -E 's/ \( spare_[0-9]+_ringflop_[0-9]+ CLK \)//g' $< > $(OWN_OUT)/spares/without_ring_clock.def
	@status=0; $(call spare_reach,$(OWN_OUT)/spares/without_ring_clock.def) > $(OWN_OUT)/spares/without_ring_clock.rpt || status=$$?; \
	  grep -E '^(spare groups|spare flip-flops|ring_clk registers|spare reach)' $(OWN_OUT)/spares/without_ring_clock.rpt; \
	  if [ $$status -ne 1 ]; then echo "spare reach passed the tile without the ring spares' clock, exit $$status"; exit 1; fi; \
	  echo "spare reach failed on the tile without the ring spares' clock, as it must"

# The abstracts of both levels against those of another build, such as the last release's, so
# that a chip that placed that release knows whether its floorplan still holds:
# make lef-compare LEF_BASE=FOLDER, where FOLDER holds ctp_tile/ and ctp_core/ of that build.
.PHONY: lef-compare
lef-compare: $(TILE)/views/ctp_tile.lef $(CORE)/views/ctp_core.lef
	@test -n "$(LEF_BASE)" || { echo "lef-compare: LEF_BASE names no build folder"; exit 2; }
	@failed=0; for level in ctp_tile ctp_core; do \
	  echo "$$level against $(LEF_BASE)/$$level/views/$$level.lef"; \
	  python3 scripts/lef_compare.py $(LEF_BASE)/$$level/views/$$level.lef $(BUILD)/$$level/views/$$level.lef \
	    | sed 's/^/  /'; [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; exit $$failed

# One session for each mode and corner. The constraints are the hand-off's, whose port budgets
# count from a register of the top, as at sign-off, where the tiles' registers are not seen.
flat-timing: $(foreach mode,func shift,$(HANDOFF)/ctp_core/ctp_core_$(mode).sdc)
	@mkdir -p $(OWN_OUT)/flat
	@failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  log=$(OWN_OUT)/flat/$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner OUT_DIR=$(OWN_OUT)/flat LIB_FILES="$$libs" $(FLAT_FILES) \
	    SDC_FILE=$(HANDOFF)/ctp_core/ctp_core_$$mode.sdc timeout $(CHECK_TIMEOUT) \
	    $(call run_timing,scripts/flat_timing.tcl) > $$log 2>&1 || { failed=1; tail -5 $$log; }; \
	  grep '^flat timing: ' $$log || true; \
	done; done; \
	exit $$failed

scan-shift:
	@failed=0; \
	for level in ctp_tile ctp_core; do \
	  BUILD=$(BUILD) SIMULATOR="$(call run_gate_simulator,scan_shift_tb)" CELL_MODELS="$(CELL_MODELS) $(SRAM_MODELS)" \
	    timeout $(CHECK_TIMEOUT) scripts/scan_shift $$level $(OWN_OUT)/scan || failed=1; \
	done; \
	exit $$failed

xprop:
	@SIMULATOR="$(call run_simulator,xprop_tb)" timeout $(CHECK_TIMEOUT) \
	  scripts/xprop $(OWN_OUT)/xprop $(CORE_LINT_FILES) tb/xprop/xprop_tb.sv

ir-sum:
	@python3 scripts/ir_sum.py $(IR_LIMIT_PCT) $(SIGNOFF_OUT)/ctp_tile/report.json $(TILE)/final.def \
	  $(SIGNOFF_OUT)/ctp_core/report.json $(CORE)/final.def

# each level from its routed database, then both read flat, in the functional mode
clock-report:
	@mkdir -p $(OWN_OUT)/clock
	@failed=0; \
	for level in ctp_tile ctp_core flat; do for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  case $$level in \
	    ctp_tile) files="DB_FILE=$(TILE)/final.odb SPEF_FILE=$(TILE)/final_$$corner.spef"; sdc=$(TILE_SDC);; \
	    ctp_core) files="DB_FILE=$(CORE)/final.odb SPEF_FILE=$(CORE)/final_$$corner.spef"; sdc=$(CORE_SDC); \
	      libs="$$libs $(TILE)/views/ctp_tile_$$corner.lib";; \
	    flat) files="$(FLAT_FILES)"; sdc=$(CORE_SDC);; \
	  esac; \
	  log=$(OWN_OUT)/clock/$${level}_$$corner.log; \
	  env LEVEL=$$level CORNER=$$corner OUT_DIR=$(OWN_OUT)/clock LIB_FILES="$$libs" SDC_FILE=$$sdc $$files \
	    timeout $(CHECK_TIMEOUT) $(call run_timing,scripts/clock_tree.tcl) > $$log 2>&1 || { failed=1; tail -5 $$log; }; \
	done; done; \
	cat $(OWN_OUT)/clock/*.table > $(OWN_OUT)/clock/clock_report.txt 2>/dev/null; \
	cat $(OWN_OUT)/clock/clock_report.txt; \
	exit $$failed

# the macro's mean insertion of each clock at each corner, read flat, within CLOCK_MOVE_NS of the
# base release's (doc/clock_insertion_base.txt); the fault run must fail on that base moved late
CLOCK_BASE := doc/clock_insertion_base.txt
CLOCK_MOVE_NS := 0.10
clock-insertion: clock-report
	@python3 scripts/clock_insertion.py $(CLOCK_BASE) $(OWN_OUT)/clock/clock_report.txt $(CLOCK_MOVE_NS)

clock-insertion-fault: clock-report
	@awk '/^[^#]/ && NF == 3 { printf "%s %s %.3f\n", $$1, $$2, $$3 - 0.15; next } { print }' $(CLOCK_BASE) \
	  > $(OWN_OUT)/clock/base_fault.txt
	@if python3 scripts/clock_insertion.py $(OWN_OUT)/clock/base_fault.txt $(OWN_OUT)/clock/clock_report.txt \
	  $(CLOCK_MOVE_NS) > $(OWN_OUT)/clock/fault.log 2>&1; then \
	  echo "clock-insertion-fault: the check passed a base 0.15 ns early"; exit 1; fi; \
	cat $(OWN_OUT)/clock/fault.log; \
	grep -q '^clock insertion: 4 of 4 means moved more than' $(OWN_OUT)/clock/fault.log \
	  || { echo "clock-insertion-fault: the check failed, but not on the four moved means"; exit 1; }; \
	echo "clock-insertion-fault: the check failed on a base 0.15 ns early, as it must"

own-checks:
	@failed=""; \
	for check in floorplan-routed flat-timing scan-shift xprop ir-sum clock-insertion clock-insertion-fault \
	  spare-reach spare-reach-fault reset-path reset-path-fault; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# the routed levels' cells by where they came from, against the synthesized netlist
cell-classes:
	@mkdir -p $(OWN_OUT)/cells
	@for level in ctp_tile ctp_core; do \
	  names=$(OWN_OUT)/cells/$$level.synthesized; rm -f $$names; \
	  DB_FILE=$(BUILD)/$$level/2_floorplan.odb NAMES_FILE=$$names $(call run_timing,scripts/cell_classes.tcl) \
	    > $(OWN_OUT)/cells/$$level.log 2>&1 || { tail -5 $(OWN_OUT)/cells/$$level.log; exit 1; }; \
	  DB_FILE=$(BUILD)/$$level/final.odb NAMES_FILE=$$names $(call run_timing,scripts/cell_classes.tcl) \
	    >> $(OWN_OUT)/cells/$$level.log 2>&1 || { tail -5 $(OWN_OUT)/cells/$$level.log; exit 1; }; \
	  echo "$$level"; grep '^cell classes: ' $(OWN_OUT)/cells/$$level.log | tail -12 | sed 's/^cell classes: /  /'; \
	done


# gate-level runs of the routed netlists with the timer's delays and the cells' timing checks
include mk/reset.mk
include mk/gls.mk

# power and cells by class and unit, from the sign-off power tables
include mk/power.mk
