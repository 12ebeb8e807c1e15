# Gate-level runs of both routed netlists with the timer's delays, at the slow and the fast corner,
# with the cells' timing checks on. Each run leaves a verdict line. A run is made again when a
# file that it reads changes, and a failed run is always made again.
GLS := $(BUILD)/gls
GLS_CORNERS := slow fast
GLS_BENCH_TESTS := workload core_reset accept stall commit
GLS_RUNS := $(GLS_BENCH_TESTS) scan ring
GLS_JOBS ?= 2
GLS_TIMEOUT ?= 3600

# A run that fails and has a row gls-RUN-CORNER in the pending list is a listed miss: it is run
# and reported every time, and make gls then ends as open instead of failed.
GLS_PENDING := signoff/pending

gls_libs.slow = $(SLOW_LIBS)
gls_libs.fast = $(FAST_LIBS)
gls_side.slow := max
gls_side.fast := min

# the timer's delays and port figures of a corner, from the routed netlists and their extraction
define gls_timer
$(GLS)/$(1)/ctp_core.sdf: $(call sums,scripts/gls/sdf.tcl scripts/annotation.tcl $(TILE)/final.v $(CORE)/final.v \
  $(TILE)/final_$(1).spef $(CORE)/final_$(1).spef $(gls_libs.$(1)) $(SDC_DIR)/ctp_core_func.sdc \
  $(SDC_DIR)/ctp_core_shift.sdc $(SIGNOFF_SDC_HELPER) mk/gls.mk tools/tools.mk)
	@mkdir -p $$(@D)
	@echo "gls: timer at the $(1) corner"
	@CORNER=$(1) LIB_FILES="$(gls_libs.$(1))" TILE_NETLIST=$(TILE)/final.v TOP_NETLIST=$(CORE)/final.v \
	  TILE_SPEF=$(TILE)/final_$(1).spef TOP_SPEF=$(CORE)/final_$(1).spef FUNC_SDC=$(SDC_DIR)/ctp_core_func.sdc \
	  SHIFT_SDC=$(SDC_DIR)/ctp_core_shift.sdc SDF_FILE=$$@ TIMING_FILE=$(GLS)/$(1)/timing.txt \
	  timeout $(CHECK_TIMEOUT) $$(call run_timing,scripts/gls/sdf.tcl) > $(GLS)/$(1)/timer.log 2>&1 \
	  || { tail -5 $(GLS)/$(1)/timer.log; rm -f $$@; exit 1; }
	@grep '^gls sdf: clock func' $(GLS)/$(1)/timer.log
$(GLS)/$(1)/timing.txt: $(GLS)/$(1)/ctp_core.sdf
endef
$(foreach corner,$(GLS_CORNERS),$(eval $(call gls_timer,$(corner))))

# the renamed top, the excused registers, the scan chains and the SDF of each corner for the simulator
GLS_PREPARED := $(GLS)/excused.txt $(GLS)/scan/ctp_core_chains.svh \
  $(foreach corner,$(GLS_CORNERS),$(GLS)/$(corner)/simulation.sdf)
$(GLS)/ctp_core_routed.v: $(call sums,scripts/gls/prepare.py scripts/scan_shift $(sort $(CORE_RTL) $(TILE_RTL)) \
  $(TILE)/final.v $(CORE)/final.v $(foreach corner,$(GLS_CORNERS),$(GLS)/$(corner)/ctp_core.sdf))
	@python3 scripts/gls/prepare.py $(RTL_DIR) $(CORE)/final.v $(TILE)/final.v $(GLS) $(GLS_CORNERS) \
	  > $(GLS)/prepare.log 2>&1 || { cat $(GLS)/prepare.log; rm -f $@; exit 1; }
	@grep -v '^  ' $(GLS)/prepare.log
$(GLS_PREPARED): $(GLS)/ctp_core_routed.v

# sources and settings of each kind of run
GLS_COMMON := rtl/ctp_pkg.sv tb/gls/gls_timing.sv $(CELL_MODELS) $(SRAM_MODELS) $(TILE)/final.v $(GLS)/ctp_core_routed.v
gls_kind = $(if $(filter scan ring,$(1)),$(1),bench)
gls_files.bench := tb/gls/ctp_core_timed.sv tb/ctp_tb.sv
gls_files.scan := tb/gls/scan_flush_tb.sv
gls_files.ring := tb/gls/ring_cross_tb.sv
gls_top.bench := ctp_tb
gls_top.scan := gls_scan_tb
gls_top.ring := gls_ring_tb
gls_scope.bench := ctp_tb.dut.u_routed
gls_scope.scan := gls_scan_tb.u_routed
gls_scope.ring := gls_ring_tb.u_routed
gls_options.bench = +test=$(1)
gls_options.scan = +incdir+$(GLS)/scan
gls_options.ring :=
gls_data.bench := $(sort $(wildcard tests/cases/*/*))
gls_data.scan := $(GLS)/scan/ctp_core_chains.svh
gls_data.ring := $(sort $(wildcard tests/cases/commit/*))

# one run: $(1) corner, $(2) run, $(3) its kind
define gls_run
$(GLS)/$(1)/$(2)/verdict: $(call sums,$(GLS_COMMON) $(gls_files.$(3)) $(gls_data.$(3)) $(GLS)/$(1)/simulation.sdf \
  $(GLS)/$(1)/timing.txt scripts/gls/verdict.py tools/simulation_summary.py mk/gls.mk tools/tools.mk)
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); status=0; \
	  timeout $(GLS_TIMEOUT) $$(call run_timed_gate_simulator,$(gls_top.$(3)),$(gls_side.$(1)),$(gls_scope.$(3)),$(GLS)/$(1)/simulation.sdf,$$(@D)/violations.txt) \
	    $(GLS_COMMON) $(gls_files.$(3)) $(call gls_options.$(3),$(2)) +gls_timing=$(GLS)/$(1)/timing.txt +gls_corner=$(1) \
	    > $$(@D)/log 2>&1 || status=$$$$?; \
	  $$(call run_simulation_summary,$$(@D)/log,$$(@D)/violations.txt) > $$(@D)/summary || true; \
	  python3 scripts/gls/verdict.py $(3) $$(@D)/log $$(@D)/summary $$$$status $$$$(( $$$$(date +%s) - start )) \
	    > $$@ || true; \
	  cat $$@
endef
$(foreach corner,$(GLS_CORNERS),$(foreach run,$(GLS_RUNS),\
  $(eval $(call gls_run,$(corner),$(run),$(call gls_kind,$(run))))))

GLS_VERDICTS := $(foreach run,$(GLS_RUNS),$(foreach corner,$(GLS_CORNERS),$(GLS)/$(corner)/$(run)/verdict))

.PHONY: gls gls-runs gls-fault
gls-runs: $(GLS_VERDICTS)

# every run at both corners, two simulations at a time, and a count
gls:
	@mkdir -p $(GLS)
	@start=$$(date +%s); \
	for verdict in $(GLS_VERDICTS); do \
	  if [ -f $$verdict ] && ! grep -q '^PASS' $$verdict; then rm -f $$verdict; fi; \
	done; \
	$(MAKE) --no-print-directory -j$(GLS_JOBS) gls-runs > $(GLS)/runs.log 2>&1 || { tail -20 $(GLS)/runs.log; exit 1; }; \
	grep -h '^gls sdf: clock func\|^gls prepare' $(GLS)/*/timer.log $(GLS)/prepare.log 2>/dev/null || true; \
	cat $(GLS_VERDICTS) | tee $(GLS)/verdicts.txt; \
	passed=$$(grep -c '^PASS' $(GLS)/verdicts.txt || true); \
	failed=$$(( $(words $(GLS_VERDICTS)) - passed )); \
	echo "gls took $$(( $$(date +%s) - start )) s"; \
	echo "gls: $$passed passed, $$failed failed"; \
	unlisted=0; \
	while read -r status corner run rest; do \
	  [ "$$status" = PASS ] && continue; \
	  if grep -q "^gls-$$run-$$corner " $(GLS_PENDING) 2>/dev/null; then \
	    echo "gls: $$run at the $$corner corner failed, a miss listed in $(GLS_PENDING)"; \
	  else unlisted=$$(( unlisted + 1 )); fi; \
	done < $(GLS)/verdicts.txt; \
	[ $$unlisted -eq 0 ] || { echo "gls: $$unlisted failed runs are not listed"; exit 1; }; \
	[ $$failed -eq 0 ] || echo "gls: OPEN, every failed run is a listed miss"

# The flow seen to fail: the workload at the slow corner with the wire from tower_valid made one
# and a half periods long in a copy of the SDF.
GLS_FAULT := $(GLS)/fault
gls-fault: $(GLS)/slow/simulation.sdf $(GLS)/slow/timing.txt $(GLS)/ctp_core_routed.v
	@mkdir -p $(GLS_FAULT)/slow/workload
	python3 scripts/gls/fault.py $(GLS)/slow/simulation.sdf $(GLS)/slow/timing.txt tower_valid 1.5 \
	  $(GLS_FAULT)/simulation.sdf
	@status=0; \
	  timeout $(GLS_TIMEOUT) $(call run_timed_gate_simulator,$(gls_top.bench),max,$(gls_scope.bench),$(GLS_FAULT)/simulation.sdf,$(GLS_FAULT)/slow/workload/violations.txt) \
	    $(GLS_COMMON) $(gls_files.bench) +test=workload +gls_timing=$(GLS)/slow/timing.txt +gls_corner=slow \
	    > $(GLS_FAULT)/slow/workload/log 2>&1 || status=$$?; \
	  $(call run_simulation_summary,$(GLS_FAULT)/slow/workload/log,$(GLS_FAULT)/slow/workload/violations.txt) \
	    > $(GLS_FAULT)/slow/workload/summary || true; \
	  if python3 scripts/gls/verdict.py bench $(GLS_FAULT)/slow/workload/log $(GLS_FAULT)/slow/workload/summary \
	    $$status 0; then echo "gls-fault: the run with the raised delay passed"; exit 1; fi; \
	  grep -m8 '^GLS ERROR\|^ERROR cycle\|^BENCH FAIL\|^GLS HARNESS FAIL' $(GLS_FAULT)/slow/workload/log
