# Gate-level runs of both routed netlists with the timer's delays, at the slow and the fast corner,
# with the cells' timing checks on. Each run leaves a verdict line. A run is made again when a
# file that it reads changes, and a failed run is always made again.
GLS := $(BUILD)/gls
GLS_CORNERS := slow fast
# the longest runs first
GLS_BENCH_TESTS := commit_reset switch accept stall ring_reset_commit ring_reset commit core_reset idle_commit \
  workload framing core_pulse
GLS_RACE_RUNS := race_update race_shift race_overlap race_pulse
GLS_RUNS := $(GLS_BENCH_TESTS) scan ring $(GLS_RACE_RUNS)
GLS_JOBS ?= 6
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

# The arrival of each reset port's fall at the data and enable pins of every ring_clk register and
# clock gate, against the ring_clk arrival at each, for the race runs. The synchronizers' own stages
# take the fall by design and are left out.
GLS_RACE_SYNCHRONIZERS := u_core_reset.stage* u_ring_reset.stage* u_core_ring_reset.stage* *u_ack_sync.stage1*
define gls_race_timer
$(GLS)/$(1)/race.tsv: $(call sums,scripts/gls/race.tcl scripts/annotation.tcl $(TILE)/final.v $(CORE)/final.v \
  $(TILE)/final_$(1).spef $(CORE)/final_$(1).spef $(gls_libs.$(1)) $(SDC_DIR)/ctp_core_func.sdc $(SIGNOFF_SDC_HELPER) \
  mk/gls.mk tools/tools.mk)
	@mkdir -p $$(@D)
	@echo "gls: race figures at the $(1) corner"
	@CORNER=$(1) LIB_FILES="$(gls_libs.$(1))" TILE_NETLIST=$(TILE)/final.v TOP_NETLIST=$(CORE)/final.v \
	  TILE_SPEF=$(TILE)/final_$(1).spef TOP_SPEF=$(CORE)/final_$(1).spef FUNC_SDC=$(SDC_DIR)/ctp_core_func.sdc \
	  SYNCHRONIZERS="$(GLS_RACE_SYNCHRONIZERS)" RACE_FILE=$$@ \
	  timeout $(CHECK_TIMEOUT) $$(call run_timing,scripts/gls/race.tcl) > $(GLS)/$(1)/race.log 2>&1 \
	  || { tail -5 $(GLS)/$(1)/race.log; rm -f $$@; exit 1; }
	@grep '^gls race:' $(GLS)/$(1)/race.log
endef
$(foreach corner,$(GLS_CORNERS),$(eval $(call gls_race_timer,$(corner))))

# the renamed top, the excused registers, the scan chains, the register table with the reset
# probe, and the SDF of each corner for the simulator
GLS_PREPARED := $(GLS)/excused.txt $(GLS)/scan/ctp_core_chains.svh $(GLS)/registers.tsv $(GLS)/reset_probe.svh \
  $(GLS)/clock_gates.tsv $(GLS)/shadow_probe.svh \
  $(foreach corner,$(GLS_CORNERS),$(GLS)/$(corner)/simulation.sdf)
$(GLS)/ctp_core_routed.v: $(call sums,scripts/gls/prepare.py scripts/scan_shift $(sort $(CORE_RTL) $(TILE_RTL)) \
  $(TILE)/final.v $(CORE)/final.v $(foreach corner,$(GLS_CORNERS),$(GLS)/$(corner)/ctp_core.sdf))
	@python3 scripts/gls/prepare.py $(RTL_DIR) $(CORE)/final.v $(TILE)/final.v $(GLS) $(GLS_CORNERS) \
	  > $(GLS)/prepare.log 2>&1 || { cat $(GLS)/prepare.log; rm -f $@; exit 1; }
	@grep -v '^  ' $(GLS)/prepare.log
$(GLS_PREPARED): $(GLS)/ctp_core_routed.v

# sources and settings of each kind of run
GLS_COMMON := rtl/ctp_pkg.sv tb/gls/gls_timing.sv $(CELL_MODELS) $(SRAM_MODELS) $(TILE)/final.v $(GLS)/ctp_core_routed.v
gls_kind = $(if $(filter scan ring,$(1)),$(1),$(if $(filter race_%,$(1)),race,bench))
gls_files.bench := tb/gls/ctp_core_timed.sv tb/ctp_tb.sv $(GLS)/reset_probe.svh
gls_files.scan := tb/gls/scan_flush_tb.sv
gls_files.ring := tb/gls/ring_cross_tb.sv
gls_files.race := tb/gls/ring_race_tb.sv $(GLS)/reset_probe.svh $(GLS)/shadow_probe.svh
gls_top.bench := ctp_tb
gls_top.scan := gls_scan_tb
gls_top.ring := gls_ring_tb
gls_top.race := gls_race_tb
gls_scope.bench := ctp_tb.dut.u_routed
gls_scope.scan := gls_scan_tb.u_routed
gls_scope.ring := gls_ring_tb.u_routed
gls_scope.race := gls_race_tb.u_routed
gls_options.bench = +test=$(1) +define+CTP_GATE_LEVEL +incdir+$(GLS) +gls_reset_bound=$(CORE_RESET_BOUND_NS) \
  +gls_reset_width=$(RESET_LEAST_PULSE_NS)
gls_options.scan = +incdir+$(GLS)/scan
gls_options.ring :=
gls_options.race = +race=$(patsubst race_%,%,$(1)) +incdir+$(GLS) +gls_reset_width=$(RESET_LEAST_PULSE_NS)
gls_data.bench = $(sort $(wildcard tests/cases/*/*)) $(GLS)/registers.tsv $(GLS)/clock_gates.tsv tb/gls/reset_groups.tsv \
  scripts/gls/excuse.py \
  $(RESET_PATH)/$(1)_arrivals.tsv
gls_data.scan := $(GLS)/scan/ctp_core_chains.svh
gls_data.ring := $(sort $(wildcard tests/cases/commit/*))
gls_data.race = $(sort $(wildcard tests/cases/commit/*)) $(GLS)/$(1)/race.tsv $(GLS)/registers.tsv $(GLS)/clock_gates.tsv \
  tb/gls/reset_groups.tsv scripts/gls/excuse.py $(RESET_PATH)/$(1)_arrivals.tsv

# The bench's and the race runs are judged on their timing-check violations by the reset rules of
# scripts/gls/excuse.py, which read the run's reset probe; the other runs take none.
gls_excuse.bench = python3 scripts/gls/excuse.py $(GLS)/registers.tsv $(GLS)/clock_gates.tsv tb/gls/reset_groups.tsv \
  $(RESET_PATH)/$(1)_arrivals.tsv $(GLS)/$(1)/timing.txt $(2)/probe.txt $(2)/violations.tsv $(gls_scope.bench)
gls_excuse.race = python3 scripts/gls/excuse.py $(GLS)/registers.tsv $(GLS)/clock_gates.tsv tb/gls/reset_groups.tsv \
  $(RESET_PATH)/$(1)_arrivals.tsv $(GLS)/$(1)/timing.txt $(2)/probe.txt $(2)/violations.tsv $(gls_scope.race)
gls_excuse.scan = true
gls_excuse.ring = true

# a simulation: $(1) kind, $(2) corner, $(3) SDF, $(4) folder, $(5) run, $(6) more options
gls_simulate = timeout $(GLS_TIMEOUT) $(call run_timed_gate_simulator,$(gls_top.$(1)),$(gls_side.$(2)),$(gls_scope.$(1)),$(3),$(4)/violations.txt) \
  $(GLS_COMMON) $(filter %.sv,$(gls_files.$(1))) $(call gls_options.$(1),$(5)) +gls_timing=$(GLS)/$(2)/timing.txt \
  +gls_corner=$(2) +gls_probe=$(4)/probe.txt +gls_race=$(GLS)/$(2)/race.tsv $(6) > $(4)/log 2>&1

# a bench run: $(1) corner, $(2) SDF, $(3) folder, $(4) test, $(5) more options
gls_bench_run = $(call gls_simulate,bench,$(1),$(2),$(3),$(4),$(5))

# one run: $(1) corner, $(2) run, $(3) its kind
define gls_run
$(GLS)/$(1)/$(2)/verdict: $(call sums,$(GLS_COMMON) $(gls_files.$(3)) $(call gls_data.$(3),$(1)) $(GLS)/$(1)/simulation.sdf \
  $(GLS)/$(1)/timing.txt scripts/gls/verdict.py tools/simulation_summary.py mk/gls.mk mk/reset.mk tools/tools.mk)
	@mkdir -p $$(@D)
	@rm -f $$(@D)/probe.txt $$(@D)/violations.tsv $$(@D)/excused.txt
	@start=$$$$(date +%s); status=0; \
	  $$(call gls_simulate,$(3),$(1),$(GLS)/$(1)/simulation.sdf,$$(@D),$(2)) || status=$$$$?; \
	  $$(call run_simulation_summary,$$(@D)/log,$$(@D)/violations.txt,$$(@D)/violations.tsv) > $$(@D)/summary || true; \
	  $$(call gls_excuse.$(3),$(1),$$(@D)) > $$(@D)/excused.txt 2>&1 || true; \
	  python3 scripts/gls/verdict.py $(3) $$(@D)/log $$(@D)/summary $$(@D)/excused.txt $$$$status \
	    $$$$(( $$$$(date +%s) - start )) > $$@ || true; \
	  cat $$@
endef
$(foreach corner,$(GLS_CORNERS),$(foreach run,$(GLS_RUNS),\
  $(eval $(call gls_run,$(corner),$(run),$(call gls_kind,$(run))))))

GLS_VERDICTS := $(foreach run,$(GLS_RUNS),$(foreach corner,$(GLS_CORNERS),$(GLS)/$(corner)/$(run)/verdict))

.PHONY: gls gls-runs gls-fault gls-excuse-fault gls-guard-fault gls-release-fault
gls-runs: $(GLS_VERDICTS)

# every run at both corners, GLS_JOBS simulations at a time, a count, and the rules seen to fail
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
	$(MAKE) --no-print-directory gls-excuse-fault gls-guard-fault gls-release-fault || unlisted=$$(( unlisted + 1 )); \
	[ $$unlisted -eq 0 ] || { echo "gls: $$unlisted failed runs or faults that passed are not listed"; exit 1; }; \
	[ $$failed -eq 0 ] || echo "gls: OPEN, every failed run is a listed miss"

# The flow seen to fail: the workload at the slow corner with the wire from tower_valid made one
# and a half periods long in a copy of the SDF.
GLS_FAULT := $(GLS)/fault
gls-fault: $(GLS)/slow/simulation.sdf $(GLS)/slow/timing.txt $(GLS)/ctp_core_routed.v $(GLS)/reset_probe.svh \
  $(RESET_PATH)/slow_arrivals.tsv
	@mkdir -p $(GLS_FAULT)/slow/workload
	python3 scripts/gls/fault.py $(GLS)/slow/simulation.sdf $(GLS)/slow/timing.txt tower_valid 1.5 \
	  $(GLS_FAULT)/simulation.sdf
	@status=0; \
	  $(call gls_bench_run,slow,$(GLS_FAULT)/simulation.sdf,$(GLS_FAULT)/slow/workload,workload) || status=$$?; \
	  $(call run_simulation_summary,$(GLS_FAULT)/slow/workload/log,$(GLS_FAULT)/slow/workload/violations.txt,$(GLS_FAULT)/slow/workload/violations.tsv) \
	    > $(GLS_FAULT)/slow/workload/summary || true; \
	  $(call gls_excuse.bench,slow,$(GLS_FAULT)/slow/workload) > $(GLS_FAULT)/slow/workload/excused.txt 2>&1 || true; \
	  if python3 scripts/gls/verdict.py bench $(GLS_FAULT)/slow/workload/log $(GLS_FAULT)/slow/workload/summary \
	    $(GLS_FAULT)/slow/workload/excused.txt $$status 0; then echo "gls-fault: the run with the raised delay passed"; exit 1; fi; \
	  grep -m8 '^GLS ERROR\|^ERROR cycle\|^BENCH FAIL\|^GLS HARNESS FAIL' $(GLS_FAULT)/slow/workload/log

# The reset rules seen to refuse a removal violation, planted into the slow corner's core_reset
# run on an output register while the probe shows its RESET_B low.
GLS_PLANT_REGISTER := u_result_out.result_valid$$_DFF_PP0_
gls-excuse-fault: $(GLS)/slow/core_reset/verdict
	@mkdir -p $(GLS_FAULT)/excuse
	@python3 scripts/gls/plant.py $(GLS)/slow/core_reset/violations.tsv $(GLS)/slow/core_reset/probe.txt \
	  $(GLS)/registers.tsv $(gls_scope.bench) '$(GLS_PLANT_REGISTER)' $(GLS_FAULT)/excuse/violations.tsv
	@cp $(GLS)/slow/core_reset/probe.txt $(GLS_FAULT)/excuse/probe.txt
	@status=0; $(call gls_excuse.bench,slow,$(GLS_FAULT)/excuse) > $(GLS_FAULT)/excuse/excused.txt 2>&1 || status=$$?; \
	  grep '^not excused\|^excuse:' $(GLS_FAULT)/excuse/excused.txt; \
	  if [ $$status -ne 1 ] || ! grep -q 'a removal violation' $(GLS_FAULT)/excuse/excused.txt; then \
	    echo "gls-excuse-fault: the planted removal violation was excused, exit $$status"; exit 1; fi; \
	  echo "gls-excuse-fault: the planted removal violation was refused, as it must be"

# A scratch run in which every bit of the guard of a group with excused violations in that run is
# forced high from the first core reset after power-up until eight cycles after its release. It
# must fail.
GLS_GUARD := u_sort.start_line
GLS_GUARD_RUN := core_pulse
GLS_GUARD_CORNER := slow
gls-guard-fault: $(GLS)/$(GLS_GUARD_CORNER)/$(GLS_GUARD_RUN)/verdict
	@mkdir -p $(GLS_FAULT)/guard
	@grep -q '$(subst .,\.,$(GLS_GUARD))' tb/gls/reset_groups.tsv || { echo "gls-guard-fault: $(GLS_GUARD) guards no group"; exit 1; }
	@registers=$$(awk -F'\t' '$$2 ~ /^$(subst .,\.,$(GLS_GUARD))(\[[0-9]+\])?\$$/ { print $$2 }' $(GLS)/registers.tsv); \
	  [ -n "$$registers" ] || { echo "gls-guard-fault: no register $(GLS_GUARD)"; exit 1; }; \
	  { echo "// generated by mk/gls.mk: $(GLS_GUARD) held high across the first core reset after power-up"; \
	    echo "initial begin"; echo "  wait (ready);"; echo "  @(posedge routed_rst_n);"; echo "  @(negedge routed_rst_n);"; \
	    for register in $$registers; do echo "  force u_routed.\\$$register .Q = 1'b1;"; done; \
	    echo "  \$$display(\"GLS FORCE $(GLS_GUARD) high at %0.3f ns\", \$$realtime);"; \
	    echo "  @(posedge routed_rst_n);"; echo "  #(8 * core_period);"; \
	    for register in $$registers; do echo "  release u_routed.\\$$register .Q;"; done; \
	    echo "end"; } > $(GLS_FAULT)/guard/force_guard.svh
	@status=0; \
	  $(call gls_bench_run,$(GLS_GUARD_CORNER),$(GLS)/$(GLS_GUARD_CORNER)/simulation.sdf,$(GLS_FAULT)/guard,$(GLS_GUARD_RUN),+define+GLS_FORCE_GUARD +incdir+$(GLS_FAULT)/guard) \
	    || status=$$?; \
	  $(call run_simulation_summary,$(GLS_FAULT)/guard/log,$(GLS_FAULT)/guard/violations.txt,$(GLS_FAULT)/guard/violations.tsv) \
	    > $(GLS_FAULT)/guard/summary || true; \
	  $(call gls_excuse.bench,$(GLS_GUARD_CORNER),$(GLS_FAULT)/guard) > $(GLS_FAULT)/guard/excused.txt 2>&1 || true; \
	  grep -m1 '^GLS FORCE' $(GLS_FAULT)/guard/log || { echo "gls-guard-fault: the guard was never forced"; exit 1; }; \
	  if python3 scripts/gls/verdict.py bench $(GLS_FAULT)/guard/log $(GLS_FAULT)/guard/summary \
	    $(GLS_FAULT)/guard/excused.txt $$status 0; then echo "gls-guard-fault: the run with the forced guard passed"; exit 1; fi; \
	  grep -m4 '^GLS ERROR\|^ERROR cycle\|^BENCH FAIL' $(GLS_FAULT)/guard/log; \
	  echo "gls-guard-fault: the run with $(GLS_GUARD) forced high failed, as it must"

# A scratch run of core_pulse at the slow corner in which the bench releases rst_n where it
# stands, without waiting for a phase that the netlist samples as its model does. The release
# checks at the synchronizers must fail it.
gls-release-fault: $(GLS)/slow/core_pulse/verdict
	@mkdir -p $(GLS_FAULT)/release
	@status=0; \
	  $(call gls_bench_run,slow,$(GLS)/slow/simulation.sdf,$(GLS_FAULT)/release,core_pulse,+define+GLS_RELEASE_UNPLACED) \
	    || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^GLS ERROR.*\(released\|samples the release\)' $(GLS_FAULT)/release/log; then \
	    echo "gls-release-fault: the run with unplaced releases passed the release checks, exit $$status"; exit 1; fi; \
	  grep -m3 '^GLS ERROR.*released\|^GLS ERROR.*samples the release' $(GLS_FAULT)/release/log; \
	  echo "gls-release-fault: the run with unplaced releases failed the release checks, as it must"
