# The core reset's assertion, timed from the reset ports through the synchronizers' clear, the
# reset tree and the registers' clear, on the routed netlists and their extraction. The clear
# arcs are open in this session only, so the layout's constraints and sign-off are untouched.
# The bound and the least pulse are the specification's (section "Reset").
CORE_RESET_BOUND_NS := 6.8
RESET_LEAST_PULSE_NS := 1.0
RESET_PATH := $(OWN_OUT)/reset
RESET_PATH_SDC := $(HANDOFF)/ctp_core/ctp_core_func.sdc

reset_libs.slow = $(SLOW_LIBS)
reset_libs.fast = $(FAST_LIBS)

# $(1) corner, $(2) bound, $(3) folder
reset_path_run = CORNER=$(1) RESET_BOUND_NS=$(2) OUT_DIR=$(3) LIB_FILES="$(reset_libs.$(1))" \
  TILE_NETLIST=$(TILE)/final.v TOP_NETLIST=$(CORE)/final.v TILE_SPEF=$(TILE)/final_$(1).spef \
  TOP_SPEF=$(CORE)/final_$(1).spef SDC_FILE=$(RESET_PATH_SDC) \
  timeout $(CHECK_TIMEOUT) $(call run_timing,scripts/reset_path.tcl) > $(3)/$(1).log 2>&1

define reset_path_corner
$(RESET_PATH)/$(1).rpt: $(call sums,scripts/reset_path.tcl scripts/annotation.tcl $(TILE)/final.v $(CORE)/final.v \
  $(TILE)/final_$(1).spef $(CORE)/final_$(1).spef $(RESET_PATH_SDC) $(reset_libs.$(1)) mk/reset.mk tools/tools.mk)
	@mkdir -p $(RESET_PATH)
	@$(call reset_path_run,$(1),$(CORE_RESET_BOUND_NS),$(RESET_PATH)) \
	  || { tail -5 $(RESET_PATH)/$(1).log; rm -f $$@; exit 1; }
$(RESET_PATH)/$(1)_arrivals.tsv: $(RESET_PATH)/$(1).rpt
endef
$(foreach corner,slow fast,$(eval $(call reset_path_corner,$(corner))))

.PHONY: reset-path reset-path-fault
reset-path: $(RESET_PATH)/slow.rpt $(RESET_PATH)/fast.rpt
	@for corner in slow fast; do \
	  echo "$$corner corner:"; \
	  grep -E '^(rst_n|ring_rst_n)( reaches|: latest| ->)|^registers without|^reset path:' $(RESET_PATH)/$$corner.rpt \
	    | grep -v -- '-> \(result_data\|readout_data\|scan_out\)'; \
	done

# The same session with the bound set below the slow corner's figure must fail.
RESET_PATH_FAULT_BOUND_NS := 5.0
reset-path-fault: $(RESET_PATH)/slow.rpt
	@mkdir -p $(RESET_PATH)/fault
	@status=0; $(call reset_path_run,slow,$(RESET_PATH_FAULT_BOUND_NS),$(RESET_PATH)/fault) || status=$$?; \
	  grep -m3 'above the bound' $(RESET_PATH)/fault/slow.rpt; \
	  if [ $$status -ne 1 ] || ! grep -q '^reset path: FAIL' $(RESET_PATH)/fault/slow.rpt; then \
	    echo "reset path passed with a bound of $(RESET_PATH_FAULT_BOUND_NS) ns, exit $$status"; exit 1; fi; \
	  echo "reset path failed with a bound of $(RESET_PATH_FAULT_BOUND_NS) ns, as it must"
