# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

define run_synthesis
SYNTH_THREADS=$(THREADS) \
SYNTH_TOP=$(DESIGN) \
SYNTH_PARAMETERS='MATRIX_LANES=$(MATRIX_LANES)' \
SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_FILES='$(SYNTH_FILES)' \
SYNTH_SDC=$(FUNC_SDC) \
SYNTH_STAGES=$(SYNTH_DIR)/stages \
SYNTH_HINTS=$(SYNTH_DIR)/hints \
SYNTH_OUT=$(NETLIST) \
gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1
endef

# layout, through the stock flow with the router as its OpenROAD
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

REPAIR_SETTINGS := tools/repair_settings.tcl

FLOW_MAKE = REPAIR_SETTINGS=$(CURDIR)/$(REPAIR_SETTINGS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
  SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  NUM_CORES=$(NUM_CORES) \
  -o $(FLOW_RESULTS)/1_2_yosys.v \
  -o $(FLOW_RESULTS)/1_2_yosys.sdc

# views, one session per corner and mode: $(1) corner, $(2) its libraries, $(3) mode, $(4) its constraints
define run_views
VIEW_CORNER=$(1) VIEW_MODE=$(3) VIEW_ODB=$(HANDOFF_RESULTS)/6_final.odb VIEW_DIR=$(VIEWS_DIR) \
VIEW_LIBS='$(2) $(MACRO_LIBS)' VIEW_SDC=$(4) \
VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl VIEW_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
laypnr -exit scripts/views.tcl > $(VIEWS_DIR)/views_$(3)_$(1).log 2>&1
endef

# the block's own timing at its ports, for the port-arc comparison: $(1) one corner's libraries, $(2) the
# constraints that the view was written from, $(3) the figures
define run_port_arcs
PORT_ARC_ODB=$(HANDOFF_RESULTS)/6_final.odb PORT_ARC_LIBS='$(1) $(MACRO_LIBS)' PORT_ARC_SDC=$(2) \
PORT_ARC_SPEF=$(VIEWS_DIR)/$(DESIGN).spef PORT_ARC_OUT=$(3) \
laypnr -threads 4 -exit scripts/port_arcs.tcl > $(3:.tsv=.log) 2>&1
endef

# one cell's delay calculation in the layout tool's timer: $(1) the session's settings, $(2) its log; the
# summary keeps the cell's line of the path and the term that the timer adds where inputs of one cell share a net
define run_port_timers
$(1) TIMER_ODB=$(HANDOFF_RESULTS)/6_final.odb laypnr -threads 4 -exit scripts/port_timers.tcl > $(2) 2>&1
grep -E '^port_timers: |$(PORT_TIMERS_CELL)/|Inputs that switch together|^[AB]?[0-9A-Z]* [v^] -> ' $(2) > $(2:.log=.txt)
endef

# the fast view written in a session with both corners loaded, a probe of the comparison: $(1) the view
define run_two_corner_view
BAD_ODB=$(HANDOFF_RESULTS)/6_final.odb BAD_SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
BAD_FAST_LIBS='$(FAST_LIBS) $(MACRO_LIBS)' BAD_SDC=$(VIEWS_DIR)/view_ff.sdc BAD_SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
BAD_OUT=$(1) laypnr -threads 4 -exit tests/port_arcs/two_corner_view.tcl > $(1:.lib=.log) 2>&1
endef

# the constraints of one mode, written out after reading: $(1) the project's file, $(2) the view
define run_view_sdc
VIEW_ODB=$(HANDOFF_RESULTS)/6_final.odb VIEW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' VIEW_SDC=$(1) \
VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN).spef VIEW_OUT=$(2) \
laypnr -exit scripts/view_sdc.tcl > $(2:.sdc=_sdc.log) 2>&1
endef

# simulation of a bench: SIM_LIST is its file list (paths from the list's folder), SIM_TOP its top
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

define run_sim
poppy sim -F $(SIM_LIST) -v $(SIM_CELLS) --timescale 1ps/1ps --top $(SIM_TOP) --seed $(SEED) $(SIM_ARGS)
endef

# one run of the top-level bench beside a second top that sets the design's parameters: $(1) file list, $(2) that
# top, $(3) plusargs, $(4) log
define run_bench_parameters
poppy sim -f $(1) --top $(BENCH_TOP) --top $(2) --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 $(3) > $(4) 2>&1
endef

# equivalence of a netlist with the RTL, in a real folder with the inputs one level below it; $(1) names the
# check, $(2) is the netlist, and $(3) says whether the netlist holds stitched scan chains
define run_equiv
rm -rf $(EQUIV_ROOT)/$(1)
mkdir -p $(EQUIV_ROOT)/$(1)/in
cp -r $(SYNTH_DIR)/hints $(EQUIV_ROOT)/$(1)/in/hints
gatesyn ref --top $(DESIGN) -G MATRIX_LANES=$(MATRIX_LANES) $(foreach library,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(library)) \
  $(if $(3),--remove-port scan_out) --findings $(EQUIV_ROOT)/$(1)/in/ref.found -o $(EQUIV_ROOT)/$(1)/in/ref.v $(SYNTH_FILES) \
  > $(EQUIV_ROOT)/$(1)/ref.log 2>&1
$(if $(3),python3 scripts/drop_port.py scan_out < $(2) > $(EQUIV_ROOT)/$(1)/in/net.v,cp $(2) $(EQUIV_ROOT)/$(1)/in/net.v)
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk_core', 'aclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_core_n: 0, aresetn: 0}"; \
  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
  echo "ignored_cells: [$(subst $(space),$(comma) ,$(strip $(EQUIV_IGNORED)))]"; \
  echo "clock_gates: as_enables"; \
  echo "hints: ['in/hints']"; \
  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; } > $(EQUIV_ROOT)/$(1)/job.yaml
cd $(EQUIV_ROOT)/$(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
tail -3 $(EQUIV_ROOT)/$(1)/run.log
endef

# scan shift of the routed netlist and four-state run of the RTL, each logged in GATE_DIR
define run_scan_shift
poppy sim tests/gate/scan_shift_tb.sv $(SCAN_NETLIST) $(MACRO_MODELS) -v $(GATE_DIR)/cells.v +incdir+$(GATE_DIR) \
  --top scan_shift_tb --timescale 1ps/1ps -nospecify --threads $(THREADS) 2>&1 | tee $(GATE_DIR)/scan_shift.log
endef

define run_four_state
poppy sim tests/gate/four_state_tb.sv $(FOUR_STATE_RTL) $(MACRO_MODELS) -v $(SIM_CELLS) \
  --top four_state_tb --timescale 1ps/1ps --threads $(THREADS) 2>&1 | tee $(GATE_DIR)/four_state.log
endef

# the reset test from a random start of the design: $(1) seed, $(2) start order, $(3) log
# Assertions of the RTL fire at the first edge from a random state, so the exit code is not used. The log is judged
# instead, with assertions counted from 2,000 ps on, between the third and the fourth clk_core edge.
define run_reset_random
poppy sim -f $(RESET_RANDOM_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(1) \
  --two-state=random:$(1) --two-state-module $(DESIGN) --threads 1 +test=resets +start=$(2) > $(3) 2>&1 || true; \
late=$$(awk '/^ERROR:/ { error = $$0; next } error != "" && /Time:/ { if ($$2 + 0 >= 2000) print error; error = "" }' $(3)); \
if [ "$$(tail -n 1 $(3))" = "BENCH PASS" ] && [ -z "$$late" ]; then echo "seed $(1), start order $(2): pass"; \
else echo "seed $(1), start order $(2): FAIL"; { echo "$$late"; grep -m 10 -E '^(ERROR|BENCH)' $(3); } | grep -v '^$$'; \
exit 1; fi
endef

# one run of the bench on a planted fault's copy of the RTL: $(1) file list, $(2) plusargs, $(3) log
define run_planted
poppy sim -f $(1) -v $(SIM_CELLS) --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 $(2) > $(3) 2>&1
endef

# a stage of the layout's fix and recovery: $(1) the script in flow/eco, $(2) and $(3) the layout and its
# parasitics it starts from, $(4) the layout it writes, $(5) the folder of its log, by default the recovered layout's
define run_eco
ECO_START_ODB=$(2) ECO_SPEF=$(3) ECO_ODB=$(4) ECO_SPEF_OUT=$(basename $(4)).spef ECO_OUT=$(or $(5),$(ECO_LOGS))/$(1) \
ECO_SLOW_LIBS='$(SLOW_LIBS)' ECO_TYPICAL_LIBS='$(TYPICAL_LIBS)' ECO_FAST_LIBS='$(FAST_LIBS)' ECO_MACRO_LIBS='$(MACRO_LIBS)' \
ECO_FUNC_SDC=$(FUNC_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) ECO_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
laypnr -threads $(ECO_THREADS) -exit flow/eco/$(1).tcl > $(or $(5),$(ECO_LOGS))/$(1).log 2>&1 \
  || { tail -20 $(or $(5),$(ECO_LOGS))/$(1).log; exit 1; }
grep -E '^\[(INFO|WARNING|ERROR) ECO-' $(or $(5),$(ECO_LOGS))/$(1).log
endef

# routing of an edit's nets with every other net held: $(1) the edited layout's DEF, $(2) the nets, $(3) the DEF
# written, $(4) the folder of the log
define run_route_held
ECO_LEFS='$(LAYOUT_LEFS)' ECO_DEF_IN=$(1) ECO_NETS=$(2) ECO_DEF_OUT=$(3) ECO_OUT=$(4)/route_held \
laypnr -threads $(ECO_THREADS) -exit flow/eco/route_held.tcl > $(4)/route_held.log 2>&1 \
  || { tail -20 $(4)/route_held.log; exit 1; }
grep -E '^\[(INFO|WARNING|ERROR) ECO-' $(4)/route_held.log
endef

# the final report and GDS merge of the recovered layout, in the stock flow, or of another variant's
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(or $(REPORT_VARIANT),$(ECO_VARIANT)) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
  SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  NUM_CORES=$(NUM_CORES)

# figures of a final layout for the recovery's record: $(1) layout, $(2) report
define run_eco_report
REPORT_ODB=$(1) REPORT_OUT=$(2) REPORT_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
REPORT_SLOW_LIBS='$(SLOW_LIBS)' REPORT_TYPICAL_LIBS='$(TYPICAL_LIBS)' REPORT_FAST_LIBS='$(FAST_LIBS)' REPORT_MACRO_LIBS='$(MACRO_LIBS)' \
REPORT_FUNC_SDC=$(FUNC_SDC) REPORT_SHIFT_SDC=$(SHIFT_SDC) \
laypnr -threads $(ECO_THREADS) -exit scripts/eco_report.tcl > $(basename $(2)).log 2>&1 || { tail -20 $(basename $(2)).log; exit 1; }
endef

# a mutant against the original design, both as generic gates, compared at the ports of $(2) from reset
# $(1) names the run, $(3) is the patch, $(4) the parameters, $(5) further sources, $(6) the held inputs as a map,
# $(7) the reset cycles; the run leaves its exit code, wall seconds and verdict in the run's verdict file
define run_mutant_proof
rm -rf $(MUTANT_ROOT)/$(1)
mkdir -p $(MUTANT_ROOT)/$(1)/in $(MUTANT_ROOT)/$(1)/src
patch -s -p1 -i $(3) -o $(MUTANT_ROOT)/$(1)/src/$(notdir $(call patched_file,$(3)))
for side in golden mutant; do \
  files='$(SYNTH_FILES) $(5)'; \
  if [ $$side = mutant ]; then files='$(patsubst $(call patched_file,$(3)),$(MUTANT_ROOT)/$(1)/src/$(notdir $(call patched_file,$(3))),$(SYNTH_FILES)) $(5)'; fi; \
  DUMP_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' DUMP_TOP=$(2) DUMP_PARAMETERS='$(4)' DUMP_FILES="$$files" \
  DUMP_OUT=$(MUTANT_ROOT)/$(1)/in/$$side.gates.v gatesyn tools/gate_dump.tcl > $(MUTANT_ROOT)/$(1)/$$side.log 2>&1 \
    || { tail -20 $(MUTANT_ROOT)/$(1)/$$side.log; exit 1; }; \
done
{ echo "input_paths: ['in/golden.gates.v', 'in/mutant.gates.v']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]"; \
  echo "mode: reset"; \
  echo "fine_cells: both"; \
  echo "golden_x: free"; \
  echo "clock: ['clk']"; \
  $(if $(6),echo "constants: $(6)";) \
  echo "reset: {rst_n: 0}"; \
  echo "reset_cycles: $(7)"; \
  echo "unset_registers: coupled"; \
  echo "budget_wall_s: $(MUTANT_SECONDS)"; \
  echo "threads: 1"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; \
  echo "trace_vcd: difference.vcd"; } > $(MUTANT_ROOT)/$(1)/job.yaml
cd $(MUTANT_ROOT)/$(1) && start=$$(date +%s) && status=0 && { eqcheck --config job.yaml > run.log 2>&1 || status=$$?; } && \
  echo "exit $$status, $$(( $$(date +%s) - start )) s, $$(sed -n 's/.*Verdict: //p' run.log | tail -1)" > verdict
endef
