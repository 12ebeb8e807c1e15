THREADS ?= 8

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
VIEWER = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit

# cells that synthesis must not pick, the platform's list
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

TOOL_VERSIONS = gatesyn --version; laypnr --version; openroad -version; poppy --version; eqcheck --version

run_synthesis = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)
run_layout = $(LAYOUT) $(1)

# A metal-only change may add no cell: the router's own antenna cure, which places diodes, is
# left out, and the ECO stage takes spare diodes instead.
ROUTE_METAL_ONLY = -skip_antennas
run_viewer = $(VIEWER) $(1)

# lint and elaboration of the RTL, with the kit's SRAM models where they lie
LINT = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR
run_lint = $(LINT) --top-module $(1) $(2)

# timing sessions of the project's own checks
CHECK_THREADS ?= 4
TIMING = laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit
run_timing = $(TIMING) $(1)

# four-state simulation, of the RTL or of a netlist with the kit's cell models, timing off
SIMULATOR = poppy sim --seed 1 --threads $(CHECK_THREADS)
run_simulator = $(SIMULATOR) --top $(1)
run_gate_simulator = $(SIMULATOR) -nospecify --top $(1)

# The same with the timer's SDF on the netlist's instance, the wires into its output ports
# included, the cells' timing checks acting with their negative limits, and every violation
# written to a report: $(1) top, $(2) min or max, $(3) the instance that the SDF describes,
# $(4) SDF file, $(5) report
run_timed_gate_simulator = $(SIMULATOR) -neg_tchk -sdf_port_wires -sdf $(2):$(3)=$(4) -tchk_report $(5) --top $(1)

# the annotation, violation and error counts of such a run, from its log and report, and with a
# third file the report's rows as the project's violation table
run_simulation_summary = python3 tools/simulation_summary.py $(1) $(2) $(3)
