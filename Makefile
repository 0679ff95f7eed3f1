DESIGN := pucch_rx
MATRIX_LANES ?= 4
THREADS ?= 2
NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := synth

BUILD := build
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
WORK_HOME := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
# the layout that is handed off, and that the views, clock reports and checks read: the closed layout with spare
# cells and the leakage recovery
ECO_VARIANT := recovered
SPARE_VARIANT := spare
HANDOFF_VARIANT ?= $(SPARE_VARIANT)
HANDOFF_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(HANDOFF_VARIANT)
VIEWS_DIR := $(BUILD)/views
FUNC_SDC := constraints/func.sdc
FLOW_SDC := constraints/flow.sdc
SHIFT_SDC := constraints/shift.sdc

# libraries: slow corner, LVT as base with SLVT and RVT beside it, macros last
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_SET := LVT SLVT RVT
corner_libs = $(foreach vt,$(VT_SET), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACROS := fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# DFFHQx4 has no scan twin, and the platform's own list keeps out the small cells that crowd routing
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
LAYOUT_DONT_USE ?= $(SYNTH_DONT_USE) ICG*

# RTL sources, from design.json once it exists
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/pucch_pkg.sv $(filter-out rtl/pucch_pkg.sv,$(wildcard rtl/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif
SYNTH_FILES := $(filter-out rtl/fakeram7_%,$(RTL_FILES))

comma := ,
space := $(subst ,, )
EQUIV_ROOT := $(realpath $(BUILD))/equiv
EQUIV_SECONDS ?= 1800
EQUIV_RESET_CYCLES := 8
EQUIV_IGNORED := $(foreach vt,L R SL,TAPCELL_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

include tools/tools.mk

.PHONY: synth floorplan place cts grt route final views check signoff ci ci_bench ci_layout sim cell_counts equiv equiv_synth early clean_flow FORCE

# content stamps: a stage runs again only when the stamp's text changes
define update_stamp
mkdir -p $(@D)
{ echo '$(1)'; sha256sum $(2); } > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis, with the cell counts per unit and a line of history for each run
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(call update_stamp,$(DESIGN) MATRIX_LANES=$(MATRIX_LANES) $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_VERSION),$(SYNTH_FILES) $(FUNC_SDC) tools/synth.tcl)

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synthesis of $(DESIGN) with MATRIX_LANES=$(MATRIX_LANES)"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@start=$$(date +%s); \
	if ! $(run_synthesis); then tail -20 $(SYNTH_DIR)/synth.log; exit 1; fi; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(SYNTH_DIR)/synth.log
	@grep -E '^(cells|registers|area|worst slack|total negative slack|cpu|peak memory|wall) ' $(SYNTH_DIR)/synth.log
	@$(MAKE) --no-print-directory cell_counts
	@echo "$$(date -u +%FT%TZ) MATRIX_LANES=$(MATRIX_LANES) $$(grep -E '^(cells|area|worst slack|wall) ' $(SYNTH_DIR)/synth.log | tr '\n' ' ')" \
	  >> $(SYNTH_DIR)/history.txt

cell_counts:
	@tclsh scripts/cell_counts.tcl $(NETLIST) $(SLOW_LIBS) $(MACRO_LIBS) > $(SYNTH_DIR)/cell_counts.txt
	@cat $(SYNTH_DIR)/cell_counts.txt

# layout stages, in the stock flow; a change of netlist, constraints or flow settings starts it again from the netlist
FLOW_STAMP := $(WORK_HOME)/$(FLOW_VARIANT).stamp

$(FLOW_STAMP): $(NETLIST) FORCE
	@$(call update_stamp,$(FLOW_VARIANT) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION),$(NETLIST) $(FUNC_SDC) $(FLOW_SDC) $(FLOW_CONFIG) $(wildcard flow/*.mk flow/*.tcl) $(REPAIR_SETTINGS))

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMP)
	mkdir -p $(@D)
	cp $(NETLIST) $@
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place

cts: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory -j2 clock_cts

grt: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) grt

route: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) route

# the closed layout, with its own clock reports; those of the hand-off layout come with make check
final: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) finish
	$(MAKE) --no-print-directory -j2 clock_final HANDOFF_VARIANT=$(FLOW_VARIANT)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) finish

clean_flow:
	rm -rf $(FLOW_RESULTS) $(WORK_HOME)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT) \
	  $(WORK_HOME)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/$(DESIGN)/$(FLOW_VARIANT) $(FLOW_STAMP)

$(FLOW_RESULTS)/%.odb.def: $(FLOW_RESULTS)/%.odb
	$(FLOW_MAKE) $*.odb.def

$(FLOW_RESULTS)/%.odb.v: $(FLOW_RESULTS)/%.odb
	$(FLOW_MAKE) $*.odb.v

# hand-off views of the hand-off layout; the shift views carry the arcs of scan_en, which case analysis removes from
# the func views
VIEWS := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v \
  $(VIEWS_DIR)/$(DESIGN).spef \
  $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach corner,ss ff,$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib) $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc \
  $(VIEWS_DIR)/$(DESIGN)_rtl.sv $(VIEWS_DIR)/spare_map.tsv

# each Liberty view's port arcs against the block's own timing of the routed netlist and the hand-off parasitics
# at that view's corner and mode, in a session of one corner (scripts/port_arcs.tcl, scripts/port_arcs.py)
PORT_ARC_VIEWS := ss tt ff shift_ss shift_ff
PORT_ARC_TOLERANCE := 1.0
# arcs over the tolerance that signoff/pending lists under port_arcs, each with the most that the view may exceed
# the block's timing by, on the pessimistic side only
PORT_ARC_LISTED := s_axil_bready,hold,rise,aclk,2.0
port_arc_listed = $(if $(shell grep -s '^port_arcs ' signoff/pending),$(foreach arc,$(PORT_ARC_LISTED),--listed $(arc)))
PORT_ARC_REPORTS := $(foreach view,$(PORT_ARC_VIEWS),$(VIEWS_DIR)/port_arcs_$(view).txt)
port_arc_libs = $(if $(filter %ss,$(1)),$(SLOW_LIBS),$(if $(filter %tt,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))

views: $(VIEWS) $(PORT_ARC_REPORTS) $(VIEWS_DIR)/manifest.tsv

# each view's file beside it names the commit that built it, with '-dirty' for local changes
view_commit = for view in $(1); do git describe --always --dirty --abbrev=7 > $$view.commit; done

# size, checksum, session and commit of every view
$(VIEWS_DIR)/manifest.tsv: $(VIEWS) scripts/views_manifest.py
	python3 scripts/views_manifest.py $(VIEWS_DIR) $(HANDOFF_RESULTS)/6_final.odb $@

.PHONY: port_arcs port_arcs_bad port_arcs_two_corners
port_arcs: $(PORT_ARC_REPORTS)
	@grep -h -E '^(PASS|FAIL) ' $^

$(VIEWS_DIR)/port_arcs_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib scripts/port_arcs.tcl scripts/port_arcs.py
	$(call run_port_arcs,$(call port_arc_libs,$*),$(VIEWS_DIR)/view_$*.sdc,$(VIEWS_DIR)/port_arcs_$*.tsv)
	python3 scripts/port_arcs.py $< $(VIEWS_DIR)/port_arcs_$*.tsv $(VIEWS_DIR)/port_arcs_$*_compared.tsv \
	  --tolerance $(PORT_ARC_TOLERANCE) $(port_arc_listed) > $@.new || { cat $@.new; mv $@.new $@.fail; exit 1; }
	mv $@.new $@
	cat $@

# the comparison on a bad input: the slow view of the closed layout, which the recovery changed, against the
# hand-off layout's own timing; the target fails unless the comparison does
PORT_ARC_BAD := $(BUILD)/port_arcs_bad
port_arcs_bad: $(VIEWS_DIR)/port_arcs_ss.txt
	$(MAKE) --no-print-directory $(PORT_ARC_BAD)/$(DESIGN)_ss.lib HANDOFF_VARIANT=$(FLOW_VARIANT) VIEWS_DIR=$(PORT_ARC_BAD)
	if python3 scripts/port_arcs.py $(PORT_ARC_BAD)/$(DESIGN)_ss.lib $(VIEWS_DIR)/port_arcs_ss.tsv \
	  $(PORT_ARC_BAD)/compared.tsv > $(PORT_ARC_BAD)/outcome.txt; then \
	  cat $(PORT_ARC_BAD)/outcome.txt; echo "FAIL port_arcs_bad: the closed layout's view passed"; exit 1; fi
	cat $(PORT_ARC_BAD)/outcome.txt
	grep -q '^FAIL port_arcs: ' $(PORT_ARC_BAD)/outcome.txt
	@echo "port_arcs_bad: the comparison fails on the closed layout's view, as it must"

# a probe: the fast view written with both corners loaded and the corner named, against the fast timing
port_arcs_two_corners: $(VIEWS_DIR)/port_arcs_ff.txt
	mkdir -p $(PORT_ARC_BAD)
	$(call run_two_corner_view,$(PORT_ARC_BAD)/two_corners_ff.lib)
	python3 scripts/port_arcs.py $(PORT_ARC_BAD)/two_corners_ff.lib $(VIEWS_DIR)/port_arcs_ff.tsv \
	  $(PORT_ARC_BAD)/two_corners_compared.tsv

# a probe: the layout tool's timer, which writes the views, and the open timer, which the sign-off's timing runs,
# on one cell of the worst path from m_rpt_tready at SS, where the open timer reads the port's setup and hold
# 5.3 to 7.8 ps smaller than the views; each log's summary keeps the cell's lines (scripts/port_timers.tcl), and
# scripts/shared_inputs.py counts the cells that have two inputs on one net, where the two timers differ, and the
# open timer's worst setup paths (of PORT_TIMERS_PATHS endpoints a clock) that enter such a cell by a shared pin
PORT_TIMERS_CELL := u_rpt_out._0710_
PORT_TIMERS_PINS := A1 B1
PORT_TIMERS_PATHS := 200
PORT_TIMERS_ENV := TIMER_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' TIMER_SDC=$(VIEWS_DIR)/view_ss.sdc \
  TIMER_SPEF=$(VIEWS_DIR)/$(DESIGN).spef TIMER_PORT=m_rpt_tready TIMER_CELL=$(PORT_TIMERS_CELL) \
  TIMER_PINS='$(PORT_TIMERS_PINS)'
.PHONY: port_timers
port_timers: $(VIEWS_DIR)/port_arcs_ss.txt scripts/port_timers.tcl
	$(call run_port_timers,$(PORT_TIMERS_ENV),$(VIEWS_DIR)/port_timers_layout.log)
	$(PORT_TIMERS_ENV) TIMER_DEF=$(HANDOFF_RESULTS)/6_final.def TIMER_PATHS=$(VIEWS_DIR)/port_timers_paths_open.rpt \
	  TIMER_PATH_COUNT=$(PORT_TIMERS_PATHS) openroad -no_init -exit scripts/port_timers.tcl \
	  > $(VIEWS_DIR)/port_timers_open.log 2>&1
	grep -E '^port_timers: |$(PORT_TIMERS_CELL)/|^[AB]?[0-9A-Z]* [v^] -> ' $(VIEWS_DIR)/port_timers_open.log \
	  > $(VIEWS_DIR)/port_timers_open.txt
	@for timer in layout open; do echo "== $$timer"; grep -E '^port_timers: [^a]|$(PORT_TIMERS_CELL)/Y' \
	  $(VIEWS_DIR)/port_timers_$$timer.txt; done
	python3 scripts/shared_inputs.py --paths $(VIEWS_DIR)/port_timers_paths_open.rpt $(HANDOFF_RESULTS)/6_final.v \
	  $(LAYOUT_LEFS) > $(VIEWS_DIR)/shared_inputs.txt
	head -7 $(VIEWS_DIR)/shared_inputs.txt

# a probe: the open timer on the hand-off DEF in sessions that exchange the constraints (the Liberty views' or the
# block's), the parasitics (the views' or the sign-off's) and the order of reading them, at SS in func
TIMER_GAP_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)-$(HANDOFF_VARIANT)
TIMER_GAP_DIR := $(BUILD)/timer_gap
TIMER_GAP_ENDS := u_re_ingest.pin_data[46]$$_DFF_P_/D u_mtx_engine.u_solve.init_re[47]$$_DFF_P_/D \
  u_mtx_engine.g_lane[2].u_lane.u_cmul.product_re[27]$$_DFF_P_/D u_idft.work_imag[2][15]$$_DFFE_PP_/D \
  u_idft.scaled_imag[30]$$_DFF_P_/D u_mtx_engine.u_rsqrt.u_newton_mul.sum[26]$$_DFF_P_/D
TIMER_GAP_ENV := FLOW_HOME=$(FLOW_HOME) TIMER_GAP_DEF=$(HANDOFF_RESULTS)/6_final.def \
  TIMER_GAP_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' TIMER_GAP_ENDS='$(TIMER_GAP_ENDS)'
timer_gap_session = $(TIMER_GAP_ENV) TIMER_GAP_SDC=$(2) TIMER_GAP_SPEF=$(3) TIMER_GAP_SPEF_FIRST=$(4) \
  TIMER_GAP_OUT=$(TIMER_GAP_DIR)/$(1).end openroad -no_init -threads 2 -exit scripts/timer_gap.tcl \
  > $(TIMER_GAP_DIR)/$(1).log 2>&1

.PHONY: timer_gap port_registers
timer_gap: $(VIEWS_DIR)/$(DESIGN).spef scripts/timer_gap.tcl
	mkdir -p $(TIMER_GAP_DIR)
	$(call timer_gap_session,A,$(VIEWS_DIR)/view_ss.sdc,$(VIEWS_DIR)/$(DESIGN).spef,0)
	$(call timer_gap_session,B,$(VIEWS_DIR)/view_ss.sdc,$(TIMER_GAP_SIGNOFF)/parasitics/SS.spef,0)
	$(call timer_gap_session,C,$(FUNC_SDC),$(VIEWS_DIR)/$(DESIGN).spef,0)
	$(call timer_gap_session,D,$(FUNC_SDC),$(TIMER_GAP_SIGNOFF)/parasitics/SS.spef,0)
	$(call timer_gap_session,E,$(FUNC_SDC),$(TIMER_GAP_SIGNOFF)/parasitics/SS.spef,1)
	$(call timer_gap_session,F,$(FUNC_SDC),$(VIEWS_DIR)/$(DESIGN).spef,1)
	grep -H '^worst slack' $(TIMER_GAP_DIR)/*.log

# how far each port register of the streams sits from its pin, with its clock arrival and slack at SS from the
# hand-off sign-off's timing
port_registers: scripts/port_registers.py
	python3 scripts/port_registers.py $(HANDOFF_RESULTS)/6_final.def \
	  $(BUILD)/signoff/$(DESIGN)-$(HANDOFF_VARIANT)/timing/func/SS/sta.tsv > $(BUILD)/port_registers.tsv

# the worst register-to-register slack between the two clocks at SS and FF in both modes, from the hand-off
# sign-off's parasitics: the skew that the two clock pins may have each way
CLOCK_PINS_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)-$(HANDOFF_VARIANT)/parasitics
CLOCK_PINS_DIR := $(BUILD)/clock_pins
clock_pins_session = FLOW_HOME=$(FLOW_HOME) PINS_DEF=$(HANDOFF_RESULTS)/6_final.def PINS_LIBS='$(2) $(MACRO_LIBS)' \
  PINS_SDC=$(4) PINS_SPEF=$(CLOCK_PINS_PARASITICS)/$(1).spef PINS_CORNER=$(1) PINS_MODE=$(3) \
  PINS_OUT=$(CLOCK_PINS_DIR)/$(1)_$(3).tsv openroad -no_init -threads 2 -exit scripts/clock_pins.tcl \
  > $(CLOCK_PINS_DIR)/$(1)_$(3).log 2>&1 || { tail -5 $(CLOCK_PINS_DIR)/$(1)_$(3).log; exit 1; }

.PHONY: clock_pins
clock_pins: scripts/clock_pins.tcl
	mkdir -p $(CLOCK_PINS_DIR)
	$(call clock_pins_session,SS,$(SLOW_LIBS),func,$(FUNC_SDC))
	$(call clock_pins_session,FF,$(FAST_LIBS),func,$(FUNC_SDC))
	$(call clock_pins_session,SS,$(SLOW_LIBS),shift,$(SHIFT_SDC))
	$(call clock_pins_session,FF,$(FAST_LIBS),shift,$(SHIFT_SDC))
	{ head -1 $(CLOCK_PINS_DIR)/SS_func.tsv; for file in SS_func FF_func SS_shift FF_shift; do \
	  tail -n +2 $(CLOCK_PINS_DIR)/$$file.tsv; done; } > $(CLOCK_PINS_DIR)/clock_pins.tsv
	cut -f 1-6 $(CLOCK_PINS_DIR)/clock_pins.tsv

SLOW_SESSION_VIEWS := $(foreach view,.lef .v _pg.v .spef _ss.lib,$(VIEWS_DIR)/$(DESIGN)$(view))
$(SLOW_SESSION_VIEWS) &: $(HANDOFF_RESULTS)/6_final.odb scripts/views.tcl
	mkdir -p $(VIEWS_DIR)
	$(call run_views,ss,$(SLOW_LIBS),func,$(FUNC_SDC))
	$(call view_commit,$(SLOW_SESSION_VIEWS))

$(VIEWS_DIR)/$(DESIGN)_tt.lib: $(VIEWS_DIR)/$(DESIGN).spef scripts/views.tcl
	$(call run_views,tt,$(TYPICAL_LIBS),func,$(FUNC_SDC))
	$(call view_commit,$@)

$(VIEWS_DIR)/$(DESIGN)_ff.lib: $(VIEWS_DIR)/$(DESIGN).spef scripts/views.tcl
	$(call run_views,ff,$(FAST_LIBS),func,$(FUNC_SDC))
	$(call view_commit,$@)

$(VIEWS_DIR)/$(DESIGN)_shift_ss.lib: $(VIEWS_DIR)/$(DESIGN).spef scripts/views.tcl
	$(call run_views,ss,$(SLOW_LIBS),shift,$(SHIFT_SDC))
	$(call view_commit,$@)

$(VIEWS_DIR)/$(DESIGN)_shift_ff.lib: $(VIEWS_DIR)/$(DESIGN).spef scripts/views.tcl
	$(call run_views,ff,$(FAST_LIBS),shift,$(SHIFT_SDC))
	$(call view_commit,$@)

# the layout with the kit's cells and macros merged in, as the flow streamed it
$(VIEWS_DIR)/$(DESIGN).gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@
	$(call view_commit,$@)

# the constraints as the layout reads them, with no file of this machine sourced
$(VIEWS_DIR)/%.sdc: constraints/%.sdc $(VIEWS_DIR)/$(DESIGN).spef
	$(call run_view_sdc,$<,$@)
	$(call view_commit,$@)

# equivalence of the synthesized and the routed netlist with the RTL
equiv_synth: $(NETLIST)
	$(call run_equiv,synth,$(NETLIST),)

equiv: $(FLOW_RESULTS)/5_route.odb.v $(NETLIST)
	$(call run_equiv,route,$(FLOW_RESULTS)/5_route.odb.v,scan)

# constraints and taps of the placed layout
early: $(FLOW_RESULTS)/3_place.odb.def
	signoff run signoff/$(DESIGN).toml --early $(FLOW_RESULTS)/3_place.odb.def

# clock trees at both corners, one corner a session: built, with placement estimates, and routed, extracted
FLOW_LOGS := $(WORK_HOME)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)
FLOW_REPORTS := $(WORK_HOME)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)
HANDOFF_LOGS := $(WORK_HOME)/logs/asap7/$(DESIGN)/$(HANDOFF_VARIANT)
HANDOFF_REPORTS := $(WORK_HOME)/reports/asap7/$(DESIGN)/$(HANDOFF_VARIANT)
CLOCK_CORNERS := slow fast
CLOCK_CTS := $(foreach corner,$(CLOCK_CORNERS),$(FLOW_REPORTS)/clock_cts_$(corner).rpt)
CLOCK_FINAL := $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_REPORTS)/clock_final_$(corner).rpt)
clock_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS))) $(MACRO_LIBS)

define clock_report
CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$(3) CLOCK_LIBS='$(call clock_libs,$(3))' \
  openroad -no_init -exit scripts/clock_report.tcl > $@.log 2>&1 || status=$$?; \
grep -E '^(FAIL|corner|clock report|Clock|[a-z_]+ (slow|fast):| +[-0-9.]+ )' $@.log > $@.new || true; \
mv $@.new $@; cat $@; exit $${status:-0}
endef

.PHONY: clock_cts clock_final
clock_cts: $(CLOCK_CTS)
clock_final: $(CLOCK_FINAL)

$(FLOW_REPORTS)/clock_cts_%.rpt: $(FLOW_RESULTS)/4_cts.odb.def
	@$(call clock_report,$<,,$*)

$(HANDOFF_REPORTS)/clock_final_%.rpt: $(HANDOFF_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	@$(call clock_report,$(HANDOFF_RESULTS)/6_final.def,$(HANDOFF_RESULTS)/6_final.spef,$*)

# the project's own short checks; the Vt mix of the hand-off layout is held to the specification's product mix, and
# the closed layout's, which the recovery then changes, is only counted
VT_MIX_LIMITS := $(if $(filter $(SPARE_VARIANT),$(HANDOFF_VARIANT)),--max-slvt 28 --min-rvt 30)

check: $(FLOW_RESULTS)/2_floorplan.odb.def $(FLOW_RESULTS)/3_place.odb.def $(HANDOFF_RESULTS)/6_final.odb $(CLOCK_CTS) $(CLOCK_FINAL)
	signoff validate signoff/$(DESIGN).limits.toml
	signoff validate signoff/$(DESIGN).toml
	signoff validate signoff/$(DESIGN)-$(SPARE_VARIANT).toml
	PLACED_DEF=$(FLOW_RESULTS)/3_place.odb.def START_DEF=$(FLOW_RESULTS)/2_floorplan.odb.def \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	tclsh scripts/check_route.tcl $(FLOW_LOGS) $(HANDOFF_LOGS) $(FLOW_REPORTS) signoff/pending
	python3 scripts/vt_mix.py $(HANDOFF_RESULTS)/6_final.def --units $(HANDOFF_REPORTS)/vt_mix_units.tsv $(VT_MIX_LIMITS)

# the whole sign-off, from the RTL to the GDS and the hand-off views, with the scan shift and four-state simulations
SIGNOFF_SIMULATIONS := $(shell sed -n 's/^\(scan_shift\|four_state\):.*/\1/p' $(MAKEFILE_LIST))

# At six jobs the hand-off layout of 303,560 cells ran out of the machine's 47 GB (run signoff-12), so three.
SIGNOFF_ARGS ?= -j 3

signoff: handoff check views $(SIGNOFF_SIMULATIONS)
	signoff run signoff/$(DESIGN)-$(SPARE_VARIANT).toml $(SIGNOFF_ARGS)

# one bench in the simulator, for unit benches: make sim SIM_LIST=tests/ctrl/wrappers.f SIM_TOP=tb_wrappers
SEED ?= 1

sim:
	$(run_sim)

# The top-level bench on the design at 2 matrix lanes, built with tests/lanes/matrix_lanes2.sv as a second top whose
# defparam sets the lane count. The throughput runs hold hops of 4 PRBs and more to 4 cycles per vector, with one
# DMRS symbol per hop and with two, and the others check the hop schedule of fewer lanes. The 1-PRB workload is left
# out, since at 2 lanes a 1-PRB hop takes more than its 336 cycles. The additional-DMRS run holds its 1-PRB stream to
# 8 cycles per vector there, and its wider streams to 4.
LANES2_DIR ?= $(BUILD)/lanes2
LANES2_RUNS ?= test=prb16 test=prb4 test=dmrs,limit=8 test=short test=malformed test=resets \
  test=random,seed=1 test=random,seed=2

.PHONY: lanes2

lanes2:
	mkdir -p $(LANES2_DIR)
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) tests/lanes/matrix_lanes2.sv \
	  > $(LANES2_DIR)/files.f
	@status=0; for run in $(LANES2_RUNS); do \
	  log=$(LANES2_DIR)/$${run//[=,]/_}.log; \
	  $(call run_bench_parameters,$(LANES2_DIR)/files.f,matrix_lanes2,+$${run//$(comma)/ +},$$log) || true; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict $$run $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  grep -m 6 '^ERROR' $$log || true; \
	done; exit $$status

# what runs on every landing
# The bench side and the layout side run side by side, with the thread counts of the recorded runs.  Each side's
# make runs serially, since the stock flow's stages race under a parallel make.
ci:
	$(MAKE) ci_bench & bench=$$!; status=0; $(MAKE) ci_layout || status=1; wait $$bench || status=1; exit $$status

# The layout side builds the closed layout, whose checks then stand for the hand-off one, since the spares and the
# recovery run outside CI.
ci_bench:
	signoff run signoff/$(DESIGN)-$(SPARE_VARIANT).toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci
	$(MAKE) four_state
	$(MAKE) reset_random
	$(MAKE) planted_faults

ci_layout:
	$(MAKE) synth
	$(MAKE) final
	$(MAKE) early
	$(MAKE) check scan_shift HANDOFF_VARIANT=$(FLOW_VARIANT)
	$(MAKE) equiv EQUIV_SECONDS=900 || grep -q '^equiv_route ' signoff/pending

# scan shift through every chain of the routed netlist, and the RTL from an unknown start in four states
GATE_DIR ?= $(BUILD)/gate
SCAN_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
FOUR_STATE_RTL ?= $(RTL_FILES)
MACRO_MODELS := tb/models/fakeram7_2048x39.sv rtl/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan_shift four_state

$(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb ;

scan_shift: $(SCAN_NETLIST)
	mkdir -p $(GATE_DIR)
	rm -f $(GATE_DIR)/chains.svh
	python3 scripts/scan_trace.py $(SCAN_NETLIST) $(GATE_DIR)/chains.svh
	python3 scripts/netlist_cells.py $(SCAN_NETLIST) $(CELL_MODELS) $(GATE_DIR)/cells.v
	$(run_scan_shift)

four_state:
	mkdir -p $(GATE_DIR)
	$(run_four_state)

# the bench's reset test from random start states, side by side; each run is a seed and a start order (both resets
# together, the core first, the configuration first)
RESET_RANDOM_DIR ?= $(BUILD)/reset_random
RESET_RANDOM_RTL ?= $(RTL_FILES)
RESET_RANDOM_RUNS ?= 11:0 12:1 13:2 14:0
ifneq ($(wildcard design.json),)
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
endif

.PHONY: reset_random

reset_random:
	mkdir -p $(RESET_RANDOM_DIR)
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) $(RESET_RANDOM_RTL) $(BENCH_FILES) > $(RESET_RANDOM_DIR)/files.f
	@jobs=; for run in $(RESET_RANDOM_RUNS); do \
	  ( $(call run_reset_random,$${run%:*},$${run#*:},$(RESET_RANDOM_DIR)/run_$${run/:/_}.log) ) & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status

# Faults planted by hand in the units that the sign-off's mutant check leaves out, each a patch on a copy of the RTL
# that one bench run must fail. The runs of the table must pass on the unpatched RTL first.
PLANTED_FAULTS ?= tests/faults/planted
PLANTED_DIR ?= $(BUILD)/planted
PLANTED_JOBS ?= 4

.PHONY: planted_faults

planted_faults:
	python3 scripts/planted_faults.py --faults $(PLANTED_FAULTS) --out $(PLANTED_DIR) --jobs $(PLANTED_JOBS) \
	  --simulate '$(call run_planted,{files},{args},{log})' --models tb/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) \
	  --rtl $(RTL_FILES) --bench $(BENCH_FILES)

# leakage recovery on the closed, routed layout with spare cells: the threshold voltage swaps and the delay cells
# for hold of flow/eco; the closed layout stays as make builds it
include flow/eco/eco.mk
ECO_LOGS := $(WORK_HOME)/logs/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_THREADS := 4
ECO_SCRIPTS := $(addprefix flow/eco/,eco.mk load.tcl place_route.tcl recover.tcl)

# spare cells on the closed layout, then the recovery on them
include flow/eco/spare.mk
SPARE_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(SPARE_VARIANT)
SPARE_LOGS := $(WORK_HOME)/logs/asap7/$(DESIGN)/$(SPARE_VARIANT)
SPARE_STAMP := $(WORK_HOME)/$(SPARE_VARIANT).stamp

$(SPARE_STAMP): $(FLOW_STAMP) FORCE
	@$(call update_stamp,$(SPARE_VARIANT) $(LAYOUT_VERSION) $(ECO_THREADS),$(FLOW_STAMP) $(ECO_SCRIPTS) \
	  flow/eco/spare.mk flow/eco/spares.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(SPARE_RESULTS)/6_1_recovered.odb: $(SPARE_RESULTS)/5_5_spares.odb
	ECO_SKIP_CELLS='spare_*' ECO_DEF=$(basename $@).def \
	  $(call run_eco,recover,$<,$(SPARE_RESULTS)/5_5_spares.spef,$@,$(SPARE_LOGS))

# An edit of the routed layout whose changed nets are routed in a session of their own with every other net held,
# and spliced back: $(1) the edit's script, $(2) the layout it starts from, $(3) the prefix of what it writes, $(4) the
# folder of its logs, $(5) the layout written.  The spares go in so.
define held_stage
	mkdir -p $(4) $(dir $(3))
	$(call run_eco,$(1),$(2),$(basename $(2)).spef,$(3)_edit.odb,$(4))
	$(call run_route_held,$(3)_edit.def,$(4)/$(1)/fix_nets.txt,$(3)_route.def,$(4)/$(1))
	python3 scripts/def_splice.py --base $(3)_edit.def --routed $(3)_route.def --nets $(4)/$(1)/fix_nets.txt \
	  --out $(3)_spliced.def
	ECO_START_DEF=$(3)_spliced.def ECO_LEFS='$(LAYOUT_LEFS)' ECO_NETS=$(4)/$(1)/fix_nets.txt \
	  ECO_CELLS=$(4)/$(1)/fix_cells.txt $(call run_eco,splice,-,$(basename $(2)).spef,$(5),$(4)/$(1))
endef
HELD_SCRIPTS := $(addprefix flow/eco/,route_held.tcl splice.tcl) scripts/def_splice.py

# The router cannot move a held wire, so a tie net can end with a spacing violation against one. Such a cluster is
# left out and the stage run again, at most three times.
SPARE_LEFT_OUT_FILE := $(SPARE_LOGS)/spares_left_out.txt
export SPARE_LEFT_OUT

$(SPARE_RESULTS)/5_5_spares.odb: $(SPARE_STAMP) $(FLOW_RESULTS)/6_final.odb $(HELD_SCRIPTS)
	mkdir -p $(SPARE_LOGS)
	: > $(SPARE_LEFT_OUT_FILE)
	report=$(SPARE_LOGS)/spares/route_held/metal_drc.rpt; \
	for round in 1 2 3; do \
	  rm -f $$report; \
	  $(MAKE) --no-print-directory spare_round SPARE_LEFT_OUT="$$(cat $(SPARE_LEFT_OUT_FILE))" && exit 0; \
	  clusters=$$(grep -o 'spare_c[0-9]*_low' $$report 2>/dev/null | sed 's/_low$$//' | sort -u); \
	  test -n "$$clusters" || exit 1; \
	  echo "spares: round $$round left violations on the tie nets of" $$clusters; \
	  printf '%s\n' $$clusters >> $(SPARE_LEFT_OUT_FILE); \
	done; exit 1

.PHONY: spare_round
spare_round:
	$(call held_stage,spares,$(FLOW_RESULTS)/6_final.odb,$(SPARE_RESULTS)/5_5_spares,$(SPARE_LOGS),$(SPARE_RESULTS)/5_5_spares.odb)

# hold on the recovered layout as routed, a round of delay cells at a time, until a round finds no endpoint under
# the recovery's targets
HOLD_LOGS := $(SPARE_LOGS)/hold
HOLD_ROUND ?= 1
hold_layout := $(SPARE_RESULTS)/6_1_hold_
hold_start := $(hold_layout)$(shell expr $(HOLD_ROUND) - 1).odb

$(SPARE_RESULTS)/6_1_hold.odb: $(SPARE_RESULTS)/6_1_recovered.odb flow/eco/hold.tcl
	mkdir -p $(HOLD_LOGS)
	cp $< $(SPARE_RESULTS)/6_1_hold_0.odb
	for round in 1 2 3 4; do \
	  $(MAKE) --no-print-directory hold_round HOLD_ROUND=$$round || exit 1; \
	  if grep -q 'ECO-0032\] round [0-9]*: 0 delay cells added' $(HOLD_LOGS)/$$round/hold.log; then \
	    cp $(SPARE_RESULTS)/6_1_hold_$$round.odb $@; exit 0; \
	  fi; \
	done; echo "hold: endpoints under their target after four rounds"; exit 1

.PHONY: hold_round
hold_round:
	mkdir -p $(HOLD_LOGS)/$(HOLD_ROUND)
	ECO_HOLD_ROUND=$(HOLD_ROUND) $(call run_eco,hold,$(hold_start),-,$(hold_layout)$(HOLD_ROUND).odb,$(HOLD_LOGS)/$(HOLD_ROUND))

$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/6_1_hold.odb
	cp $< $@
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_1_fill.sdc

SPARE_FINAL := $(foreach kind,odb def v spef gds,$(SPARE_RESULTS)/6_final.$(kind))
$(SPARE_FINAL): REPORT_VARIANT = $(SPARE_VARIANT)
$(SPARE_FINAL) &: $(SPARE_RESULTS)/6_1_fill.odb
	$(ECO_FLOW_MAKE) do-6_report do-gds

.PHONY: spares handoff
spares: $(SPARE_RESULTS)/5_5_spares.odb
handoff: $(SPARE_FINAL)

# the closed layout's own sign-off, before the spares and the recovery
.PHONY: signoff_closed
signoff_closed: final
	$(MAKE) check scan_shift HANDOFF_VARIANT=$(FLOW_VARIANT)
	$(MAKE) four_state FOUR_STATE_RTL="$(RTL_FILES)"
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS)

# the RTL that the SoC simulates, in compile order
$(VIEWS_DIR)/$(DESIGN)_rtl.sv: $(RTL_FILES) design.json
	mkdir -p $(VIEWS_DIR)
	{ echo '// hand-off RTL of $(DESIGN): rtl/ in compile order (make views)'; \
	  for file in $(RTL_FILES); do echo "// $$file"; cat $$file; done; } > $@
	$(call view_commit,$@)

# the spare cells of the hand-off layout
$(VIEWS_DIR)/spare_map.tsv: $(HANDOFF_RESULTS)/6_final.def scripts/spare_map.py scripts/def_nets.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/spare_map.py $< --out $@
	$(call view_commit,$@)


# figures of the closed and the hand-off layout for the recovery's record
ECO_REPORTS := $(foreach variant,$(FLOW_VARIANT) $(SPARE_VARIANT),$(WORK_HOME)/reports/asap7/$(DESIGN)/$(variant)/eco_report.txt)
.PHONY: eco_report

eco_report: $(ECO_REPORTS)
	for variant in $(FLOW_VARIANT) $(SPARE_VARIANT); do \
	  python3 scripts/vt_mix.py $(WORK_HOME)/results/asap7/$(DESIGN)/$$variant/6_final.def \
	    --units $(WORK_HOME)/reports/asap7/$(DESIGN)/$$variant/vt_mix_units.tsv; done

# Each report also lists the slack per endpoint, which eco_band holds against a sign-off run of that layout to
# derive the bands of flow/eco/eco.mk: by default the closed layout's (make signoff_closed), and with
# BAND_VARIANT=spare BAND_SIGNOFF=build/signoff/pucch_rx-spare the hand-off one's.
$(WORK_HOME)/reports/asap7/$(DESIGN)/%/eco_report.txt: $(WORK_HOME)/results/asap7/$(DESIGN)/%/6_final.odb
	mkdir -p $(@D)
	REPORT_ENDPOINTS=$(@D)/endpoints $(call run_eco_report,$<,$@)

BAND_VARIANT ?= $(FLOW_VARIANT)
BAND_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
.PHONY: eco_band
eco_band: $(WORK_HOME)/reports/asap7/$(DESIGN)/$(BAND_VARIANT)/eco_report.txt
	python3 scripts/eco_band.py $(BAND_SIGNOFF) $(<D)/endpoints

# equivalence of the hand-off netlist with the RTL
.PHONY: equiv_handoff
equiv_handoff: $(SPARE_RESULTS)/6_final.v $(NETLIST)
	$(call run_equiv,handoff,$(SPARE_RESULTS)/6_final.v,scan)

# control mutants that survive the bench, each proved against the design as written at its module's ports, from
# reset; a run's settings are its top, patch, parameters, further sources, held inputs and reset cycles
MUTANT_ROOT := $(realpath $(BUILD))/mutants
MUTANT_SECONDS ?= 1800
MUTANT_PROOFS := m97 m99 m104
MUTANT_CONTEXT_PROOFS := m97_dispatched m104_ingest
MUTANT_CHECKS := m97_inverted m99_inverted m104_inverted
patched_file = $(shell sed -n 's|^--- a/||p' $(1))

m97.top := chan_est
m97.patch := tests/mutants/m97.patch
m97.held := {scan_en: 0}
m99.top := mtx_lane
m99.patch := tests/mutants/m99.patch
m99.parameters := LANES=$(MATRIX_LANES) INDEX=1
m99.held := {scan_en: 0}
m104.top := job_ctrl
m104.patch := tests/mutants/m104.patch

# the same mutants inside what drives their module in the chip
m97_dispatched.top := chan_est_dispatched
m97_dispatched.patch := $(m97.patch)
m97_dispatched.sources := tests/mutants/chan_est_dispatched.sv
m97_dispatched.held := {scan_en: 0}
m104_ingest.top := job_ingest
m104_ingest.patch := $(m104.patch)
m104_ingest.sources := tests/mutants/job_ingest.sv
m104_ingest.reset_cycles := 8

# observable mutations of the same modules, which every proof run must find
m97_inverted.top := chan_est
m97_inverted.patch := tests/mutants/m97_inverted.patch
m97_inverted.held := {scan_en: 0}
m99_inverted.top := mtx_lane
m99_inverted.patch := tests/mutants/m99_inverted.patch
m99_inverted.parameters := $(m99.parameters)
m99_inverted.held := {scan_en: 0}
m104_inverted.top := job_ctrl
m104_inverted.patch := tests/mutants/m104_inverted.patch

.PHONY: mutant_proofs mutant_context_proofs mutant_proof_check

$(MUTANT_ROOT)/%/verdict: FORCE
	@echo "proof $* at the ports of $($*.top)"
	@$(call run_mutant_proof,$*,$($*.top),$($*.patch),$($*.parameters),$($*.sources),$($*.held),$(or $($*.reset_cycles),4))

# three runs side by side, one thread each; only exit 0 proves a mutant
define report_mutant_runs
$(MAKE) --no-print-directory -j3 $(foreach run,$(1),$(MUTANT_ROOT)/$(run)/verdict)
@status=0; for run in $(1); do \
  echo "$$run: $$(cat $(MUTANT_ROOT)/$$run/verdict)"; \
  grep -q '^exit $(2),' $(MUTANT_ROOT)/$$run/verdict || status=1; \
done; exit $$status
endef

mutant_proofs:
	$(call report_mutant_runs,$(MUTANT_PROOFS),0)

mutant_context_proofs:
	$(call report_mutant_runs,$(MUTANT_CONTEXT_PROOFS),0)

# passes when every inverted mutation is found different
mutant_proof_check:
	$(call report_mutant_runs,$(MUTANT_CHECKS),1)

# the layout picture of the README, from the hand-off layout, and a second one with the spare cells picked out
.PHONY: picture
picture: $(HANDOFF_RESULTS)/6_final.def $(VIEWS_DIR)/spare_map.tsv
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=doc/pucch_rx_route.png IMAGE_WIDTH=800 \
	  openroad -no_init -exit scripts/picture.tcl > $(HANDOFF_REPORTS)/picture.log 2>&1
	$(PYTHON_EXE) scripts/spare_picture.py $< $(VIEWS_DIR)/spare_map.tsv --lef $(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS)) \
	  --out doc/pucch_rx_spares.png
