include tools/tools.mk

TOP := angklung_edi
BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd

# SOURCES
# The package goes first, since every unit imports it.
RTL_FILES ?= rtl/edi_pkg.sv $(filter-out rtl/edi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# KIT
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_LEF := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LEF := $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_flow.lef
SRAM_KIT_LIB := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_flow.lib

# Scan cells are swapped after the floorplan and stitched after global placement, once their scripts exist.
SCAN_INSERT ?= $(wildcard flow/scan_insert.tcl)
SCAN_STITCH ?= $(wildcard flow/scan_stitch.tcl)

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP)
PDN := $(BUILD)/pdn/$(TOP)
PLACE := $(BUILD)/place/$(TOP)
CTS := $(BUILD)/cts/$(TOP)
GROUTE := $(BUILD)/groute/$(TOP)
ROUTE := $(BUILD)/route/$(TOP)
ECO_FUNC := $(BUILD)/eco_func/$(TOP)
ECO_SHIFT := $(BUILD)/eco_shift/$(TOP)
ECO_PORTS := $(BUILD)/eco_ports/$(TOP)
FINAL := $(BUILD)/final/$(TOP)
KIT_RC_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
PYTHON_EXE ?= /opt/eda/bin/python

# OUTLINE AND PLACEMENT
# The outline comes from the specified utilization, with the channels sharing the width that the macro columns
# leave (utilization), or from the channels at their fill (channels).
OUTLINE_MODE ?= utilization
CHANNEL_FILL ?= 0.35
PLACE_DENSITY ?= 0.85
LAYOUT_SETTINGS = OUTLINE_MODE=$(OUTLINE_MODE) CHANNEL_FILL=$(CHANNEL_FILL) PLACE_DENSITY=$(PLACE_DENSITY)

FLOW_ENV = $(LAYOUT_SETTINGS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) \
  SRAM_LIB=$(SRAM_LIB) SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts global-route route compliance gds views routed-timing test-routed-timing \
  sram-check-derate test-sram-check-derate signoff check-floorplan test-floorplan-check check-outline test-outline-check pictures versions FORCE

all: place

# INPUT HASHES
# A stage runs again only when the content of its inputs changes: each stage's inputs file holds their hashes
# and is rewritten only when these differ, so its date moves only then.
define record_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(BUILD)/lib/inputs: FORCE
	$(call record_inputs,$(SRAM_KIT_LIB) $(SRAM_KIT_LEF) Makefile,)

$(BUILD)/synth/inputs: FORCE $(SRAM_LIB)
	$(call record_inputs,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIB) $(SRAM_LIB) $(SRAM_KIT_LEF),$(RTL_FILES) $(SYNTH_KEEP_MODULES))

$(BUILD)/floorplan/inputs: FORCE $(NETLIST) $(SRAM_LEF)
	$(call record_inputs,$(NETLIST) $(SRAM_LEF) flow/setup.tcl flow/floorplan.tcl flow/pin_order.txt $(FUNC_SDC) $(SCAN_INSERT),$(SCAN_INSERT) $(LAYOUT_SETTINGS))

$(BUILD)/pdn/inputs: FORCE $(FLOORPLAN).odb
	$(call record_inputs,$(FLOORPLAN).odb flow/setup.tcl flow/pdn.tcl,)

$(BUILD)/place/inputs: FORCE $(PDN).odb
	$(call record_inputs,$(PDN).odb flow/setup.tcl flow/padding.tcl flow/place.tcl flow/spares.tcl $(FUNC_SDC) $(SCAN_STITCH),$(SCAN_STITCH) $(LAYOUT_SETTINGS))

$(BUILD)/cts/inputs: FORCE $(PLACE).odb
	$(call record_inputs,$(PLACE).odb flow/setup.tcl flow/padding.tcl flow/clock_trunks.tcl flow/clock_structure.tcl flow/cts.tcl $(FUNC_SDC),)

$(BUILD)/groute/inputs: FORCE $(CTS).odb
	$(call record_inputs,$(CTS).odb flow/setup.tcl flow/padding.tcl flow/clock_trunks.tcl flow/scan_port_nets.tcl $(ROUTE_HOOKS) flow/global_route.tcl $(FUNC_SDC),)

$(BUILD)/route/inputs: FORCE $(GROUTE).odb
	$(call record_inputs,$(GROUTE).odb $(GROUTE).guide flow/setup.tcl flow/padding.tcl flow/clock_trunks.tcl flow/scan_port_nets.tcl $(ROUTE_HOOKS) flow/route.tcl $(FUNC_SDC),)

# SRAM VIEW
# The flow reads a copy of the SRAM view without the 0.04 ns slew limit of its address and mask pins, which no
# driver meets. Its inputs then keep the design's limit. Held to 0.5 ns, the write data nets, which run from the
# channel mouth down the channel to both halves of a ring slot, were split into a branch for each macro and took
# twice the channel's tracks.
$(SRAM_LIB): $(BUILD)/lib/inputs
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_KIT_LIB) > $@

# The SRAM LEF states no antenna gate area, so the router would leave long wires into its inputs unprotected.
# The flow's copy gives every input pin the gate area of a small cell input.
$(SRAM_LEF): $(BUILD)/lib/inputs
	@mkdir -p $(dir $@)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_KIT_LEF) > $@
	@test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $(SRAM_KIT_LEF))

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(BUILD)/synth/inputs
	env TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_KIT_LEF) KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	  NETLIST=$@ REPORT_DIR=$(BUILD)/synth/reports \
	  $(SYNTH_COMMAND) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	@tail -8 $(BUILD)/synth/reports/results.rpt

# LAYOUT STAGES
floorplan: $(FLOORPLAN).odb
$(FLOORPLAN).odb: $(BUILD)/floorplan/inputs
	env $(FLOW_ENV) NETLIST=$(NETLIST) SCAN_INSERT="$(SCAN_INSERT)" OUTPUT_DB=$@ OUTPUT_DEF=$(FLOORPLAN).def \
	  $(PNR_COMMAND) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan/floorplan.log; exit 1; }
	@grep '^floorplan:' $(BUILD)/floorplan/floorplan.log

pdn: $(PDN).odb
$(PDN).odb: $(BUILD)/pdn/inputs
	env $(FLOW_ENV) INPUT_DB=$(FLOORPLAN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(PDN).def \
	  $(PNR_COMMAND) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 || { tail -30 $(BUILD)/pdn/pdn.log; exit 1; }

place: $(PLACE).odb
$(PLACE).odb: $(BUILD)/place/inputs
	env $(FLOW_ENV) INPUT_DB=$(PDN).odb SCAN_STITCH="$(SCAN_STITCH)" OUTPUT_DB=$@ OUTPUT_DEF=$(PLACE).def \
	  REPORT_DIR=$(BUILD)/place/reports \
	  $(PNR_COMMAND) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -30 $(BUILD)/place/place.log; exit 1; }
	@grep '^place:' $(BUILD)/place/place.log

cts: $(CTS).odb
$(CTS).odb: $(BUILD)/cts/inputs
	env $(FLOW_ENV) INPUT_DB=$(PLACE).odb OUTPUT_DB=$@ OUTPUT_DEF=$(CTS).def REPORT_DIR=$(BUILD)/cts/reports \
	  $(PNR_COMMAND) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -30 $(BUILD)/cts/cts.log; exit 1; }
	@grep '^cts:' $(BUILD)/cts/cts.log

global-route: $(GROUTE).odb
$(GROUTE).odb: $(BUILD)/groute/inputs
	env $(FLOW_ENV) INPUT_DB=$(CTS).odb OUTPUT_DB=$@ OUTPUT_DEF=$(GROUTE).def OUTPUT_GUIDES=$(GROUTE).guide \
	  REPORT_DIR=$(BUILD)/groute/reports \
	  $(PNR_COMMAND) flow/global_route.tcl > $(BUILD)/groute/groute.log 2>&1; status=$$?; \
	  if [ -s $(BUILD)/groute/reports/congestion.rpt ]; then \
	    $(PYTHON_EXE) scripts/congestion_map.py --report $(BUILD)/groute/reports/congestion.rpt --def $(CTS).def \
	      --out $(BUILD)/groute/congestion.png; fi; \
	  if [ $$status -ne 0 ]; then tail -30 $(BUILD)/groute/groute.log; exit 1; fi
	@grep '^global route:' $(BUILD)/groute/groute.log

route: $(ROUTE).odb
$(ROUTE).odb: $(BUILD)/route/inputs
	env $(FLOW_ENV) INPUT_DB=$(GROUTE).odb INPUT_GUIDES=$(GROUTE).guide OUTPUT_DB=$@ OUTPUT_DEF=$(ROUTE).def \
	  OUTPUT_NETLIST=$(ROUTE).v OUTPUT_SPEF=$(ROUTE).spef REPORT_DIR=$(BUILD)/route/reports \
	  $(PNR_COMMAND) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -30 $(BUILD)/route/route.log; exit 1; }
	@grep '^route:' $(BUILD)/route/route.log

# ECO ON THE ROUTED DESIGN
# Two rounds of routed repair with the kit's extraction rules, one in each mode: slew and setup in func mode, then
# hold in shift mode, where the reset synchronizer's removal checks were short at sign-off.
# The functional round can also balance the routed clock tree to a skew given here. It is left off: with the macro
# clock pins delayed for their read data registers, the balance chased those pins and raised the registers' skew
# from 0.489 ns to 0.697 ns at the slow corner.
ECO_CLOCK_SKEW ?=
$(BUILD)/eco_func/inputs: FORCE $(ROUTE).odb
	$(call record_inputs,$(ROUTE).odb flow/setup.tcl flow/padding.tcl flow/clock_trunks.tcl flow/scan_port_nets.tcl flow/eco.tcl $(ROUTE_HOOKS) $(FUNC_SDC),ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW))

$(BUILD)/eco_shift/inputs: FORCE $(ECO_FUNC).odb
	$(call record_inputs,$(ECO_FUNC).odb flow/setup.tcl flow/padding.tcl flow/clock_trunks.tcl flow/scan_port_nets.tcl flow/eco.tcl $(ROUTE_HOOKS) $(SHIFT_SDC),)

eco: $(ECO_PORTS).odb
$(ECO_FUNC).odb: $(BUILD)/eco_func/inputs
	env $(FLOW_ENV) ROUTE_HOOKS=$(ROUTE_HOOKS) INPUT_DB=$(ROUTE).odb ECO_SDC=$(FUNC_SDC) ECO_RC_RULES=$(KIT_RC_MAX) \
	  ECO_SETUP_MARGIN=0.02 ECO_HOLD_MARGIN=0.02 ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) OUTPUT_DB=$@ OUTPUT_DEF=$(ECO_FUNC).def OUTPUT_NETLIST=$(ECO_FUNC).v \
	  OUTPUT_SPEF=$(ECO_FUNC).spef REPORT_DIR=$(BUILD)/eco_func/reports \
	  $(PNR_COMMAND) flow/eco.tcl > $(BUILD)/eco_func/eco.log 2>&1 || { tail -30 $(BUILD)/eco_func/eco.log; exit 1; }
	@grep '^eco:' $(BUILD)/eco_func/eco.log

$(ECO_SHIFT).odb: $(BUILD)/eco_shift/inputs
	env $(FLOW_ENV) ROUTE_HOOKS=$(ROUTE_HOOKS) INPUT_DB=$(ECO_FUNC).odb ECO_SDC=$(SHIFT_SDC) ECO_RC_RULES=$(KIT_RC_MAX) \
	  ECO_SETUP_MARGIN=0.02 ECO_HOLD_MARGIN=0.05 OUTPUT_DB=$@ OUTPUT_DEF=$(ECO_SHIFT).def OUTPUT_NETLIST=$(ECO_SHIFT).v \
	  OUTPUT_SPEF=$(ECO_SHIFT).spef REPORT_DIR=$(BUILD)/eco_shift/reports \
	  $(PNR_COMMAND) flow/eco.tcl > $(BUILD)/eco_shift/eco.log 2>&1 || { tail -30 $(BUILD)/eco_shift/eco.log; exit 1; }
	@grep '^eco:' $(BUILD)/eco_shift/eco.log

# A buffer on every input port that the repairs left without one, and on every output port whose net also feeds
# logic inside the block; only the new cells and their nets move.
$(BUILD)/eco_ports/inputs: FORCE $(ECO_SHIFT).odb
	$(call record_inputs,$(ECO_SHIFT).odb flow/setup.tcl flow/padding.tcl flow/clock_trunks.tcl flow/scan_port_nets.tcl flow/eco_ports.tcl $(ROUTE_HOOKS) $(FUNC_SDC),)

$(ECO_PORTS).odb: $(BUILD)/eco_ports/inputs
	env $(FLOW_ENV) ROUTE_HOOKS=$(ROUTE_HOOKS) INPUT_DB=$(ECO_SHIFT).odb ECO_SDC=$(FUNC_SDC) ECO_RC_RULES=$(KIT_RC_MAX) \
	  OUTPUT_DB=$@ OUTPUT_DEF=$(ECO_PORTS).def OUTPUT_NETLIST=$(ECO_PORTS).v OUTPUT_SPEF=$(ECO_PORTS).spef \
	  REPORT_DIR=$(BUILD)/eco_ports/reports \
	  $(PNR_COMMAND) flow/eco_ports.tcl > $(BUILD)/eco_ports/eco.log 2>&1 || { tail -30 $(BUILD)/eco_ports/eco.log; exit 1; }
	@grep '^port buffers:' $(BUILD)/eco_ports/eco.log

# COMPLIANCE
# The product's manufacturability rules on the routed design; the report is kept beside it.
compliance: $(ECO_PORTS).odb
	env COMPLIANCE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" COMPLIANCE_DEF=$(ECO_PORTS).def \
	  openroad -exit -no_splash scripts/compliance.tcl > $(BUILD)/route/compliance.rpt 2>&1; \
	  status=$$?; grep -v '^\[' $(BUILD)/route/compliance.rpt | tail -6; exit $$status

# GDS
# KLayout streams the routed DEF with the kit's cell layouts and the SRAM layout merged in.
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
gds: $(FINAL).gds
$(FINAL).gds: $(ECO_PORTS).odb scripts/merge_gds.py
	@mkdir -p $(dir $@)
	cp $(ECO_PORTS).def $(FINAL).def
	cp $(ECO_PORTS).odb $(FINAL).odb
	cp $(ECO_PORTS).v $(FINAL).v
	$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/sky130hd.lyt --lefs $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --def $(FINAL).def --gds $(CELL_GDS) $(SRAM_GDS) --out $@ --picture $(FINAL).png > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@tail -3 $(BUILD)/final/gds.log

# SIGN-OFF
# Rebuilds every stage from the committed sources, runs the project's own checks, then the sign-off command.
# The project's own checks, then the complete sign-off run, which runs even when a check fails.
PROJECT_CHECKS := compliance test-compliance skew test-skew-read scan-sim test-scan-sim equiv test-equiv-layout xcheck xcheck-netlist rate test-rate \
  check-floorplan test-floorplan-check check-outline test-outline-check check-abstract test-abstract-check compare-views \
  test-compare-views check-views-top test-views-top routed-timing test-routed-timing sram-check-derate test-sram-check-derate \
  sram-unit test-sram-unit line-record-unit test-mutant-94 bench-four-state test-port-check test-mutant-equiv \
  shift-reset test-shift-reset sram-idle test-sram-idle channel-load test-channel-load cell-area test-cell-area
signoff: gds views
	@status=0; $(MAKE) -k $(PROJECT_CHECKS) || status=1; \
	signoff run signoff/$(TOP).toml -j 6 --record --out $(BUILD)/signoff/complete || status=1; exit $$status

# HAND-OFF VIEWS
# Built from the final database (VIEWS_FROM) into VIEWS_DIR. A timing model takes one mode and corner a session,
# on that corner's parasitics, and constraints without the driving cell, which would count the slow library's
# buffer into every arc. The hand-off constraints of a mode take its mean clock arrivals at the slow and fast
# corners from those sessions.
VIEWS_FROM ?= $(FINAL)
VIEWS_DIR ?= $(BUILD)/views
VIEW := $(VIEWS_DIR)/$(TOP)
VIEW_WORK := $(VIEWS_DIR)/work
KIT_RC := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
VIEW_LIB.ss_100C_1v60 := $(SLOW_LIB)
VIEW_LIB.ff_n40C_1v95 := $(FAST_LIB)
VIEW_LIB.tt_025C_1v80 := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_RC.ss_100C_1v60 := max
VIEW_RC.ff_n40C_1v95 := min
VIEW_RC.tt_025C_1v80 := nom
VIEW_FILES := $(VIEW).lef $(VIEW).v $(VIEW)_power.v $(VIEW)_func.sdc $(VIEW)_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).spef $(VIEW)_func_$(corner).lib) \
  $(VIEW)_shift_ss_100C_1v60.lib $(VIEW)_shift_ff_n40C_1v95.lib
VIEW_ARRIVALS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/func_$(corner).arrival) \
  $(VIEW_WORK)/shift_ss_100C_1v60.arrival $(VIEW_WORK)/shift_ff_n40C_1v95.arrival
VIEW_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
  INPUT_DB=$(VIEWS_FROM).odb

views: $(VIEW_FILES) $(VIEW_ARRIVALS)
	@ls -l $(VIEWS_FROM).gds $(VIEW_FILES)
	@for file in $(VIEW_ARRIVALS); do \
	  echo "clock arrival $$(basename $$file .arrival), mean, early, late: $$(cat $$file) ns"; done

# The final database is written with the GDS.
$(FINAL).odb: $(FINAL).gds ;

$(VIEW).lef $(VIEW).v $(VIEW)_power.v &: $(VIEWS_FROM).odb $(SRAM_LEF) flow/views.tcl
	@mkdir -p $(VIEW_WORK)
	env $(VIEW_ENV) OUTPUT_LEF=$(VIEW).lef OUTPUT_NETLIST=$(VIEW).v OUTPUT_POWER_NETLIST=$(VIEW)_power.v \
	  $(PNR_COMMAND) flow/views.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	@grep '^views:' $(VIEW_WORK)/abstract.log

$(VIEW_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_WORK)
	sed '/set_driving_cell/d' $< > $@
.SECONDARY: $(VIEW_WORK)/func.sdc $(VIEW_WORK)/shift.sdc

# Parasitics come from OpenROAD on the final DEF, as sign-off extracts them.
$(VIEW)_%.spef: $(VIEWS_FROM).odb $(SRAM_LEF) flow/views.tcl
	@mkdir -p $(VIEW_WORK)
	env $(VIEW_ENV) INPUT_DEF=$(VIEWS_FROM).def VIEW_RC_RULES=$(KIT_RC).$(VIEW_RC.$*).calibre OUTPUT_SPEF=$@ \
	  openroad -exit -no_splash flow/views.tcl > $(VIEW_WORK)/spef_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/spef_$*.log; exit 1; }

$(VIEW)_func_%.lib $(VIEW_WORK)/func_%.arrival: $(VIEW)_%.spef $(VIEW_WORK)/func.sdc $(SRAM_LIB)
	env $(VIEW_ENV) VIEW_MODE=func VIEW_CORNER=$* VIEW_LIB=$(VIEW_LIB.$*) VIEW_SDC=$(VIEW_WORK)/func.sdc \
	  INPUT_SPEF=$(VIEW)_$*.spef OUTPUT_LIB=$(VIEW)_func_$*.lib OUTPUT_ARRIVAL=$(VIEW_WORK)/func_$*.arrival \
	  $(PNR_COMMAND) flow/views.tcl > $(VIEW_WORK)/func_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/func_$*.log; exit 1; }
	@grep '^views:' $(VIEW_WORK)/func_$*.log

$(VIEW)_shift_%.lib $(VIEW_WORK)/shift_%.arrival: $(VIEW)_%.spef $(VIEW_WORK)/shift.sdc $(SRAM_LIB)
	env $(VIEW_ENV) VIEW_MODE=shift VIEW_CORNER=$* VIEW_LIB=$(VIEW_LIB.$*) VIEW_SDC=$(VIEW_WORK)/shift.sdc \
	  INPUT_SPEF=$(VIEW)_$*.spef OUTPUT_LIB=$(VIEW)_shift_$*.lib OUTPUT_ARRIVAL=$(VIEW_WORK)/shift_$*.arrival \
	  $(PNR_COMMAND) flow/views.tcl > $(VIEW_WORK)/shift_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/shift_$*.log; exit 1; }
	@grep '^views:' $(VIEW_WORK)/shift_$*.log

$(VIEW)_%.sdc: constraints/%.sdc $(VIEW_WORK)/%_ss_100C_1v60.arrival $(VIEW_WORK)/%_ff_n40C_1v95.arrival flow/views.tcl
	env VIEW_SDC=$< VIEW_SLOW_ARRIVAL=$(word 2,$^) VIEW_FAST_ARRIVAL=$(word 3,$^) OUTPUT_SDC=$@ tclsh flow/views.tcl

# Every timing model against routed timing of its mode and corner, one session each, at zero slew and 20 fF.
# Constraint arcs must equal routed timing with the block's derates, and clock-to-output arcs routed timing without
# them. The slow functional model's first comparison, in the run record of the hand-off views, agreed to the
# picosecond and within 6 ps.
.PHONY: compare-views test-compare-views
VIEW_CONSTRAINT_TOLERANCE ?= 0.002
VIEW_DELAY_TOLERANCE ?= 0.010
VIEW_MODELS := $(patsubst $(VIEW)_%.lib,%,$(filter %.lib,$(VIEW_FILES)))
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))
compare_session = env $(VIEW_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(VIEW_LIB.$(2)) VIEW_SDC=$(VIEW_WORK)/$(1).sdc \
  INPUT_SPEF=$(VIEW)_$(2).spef VIEW_LEF=$(VIEW).lef VIEW_MODEL=$(3) VIEW_WRAPPER=$(VIEW_WORK)/$(4).v \
  VIEW_CONSTRAINT_TOLERANCE=$(VIEW_CONSTRAINT_TOLERANCE) VIEW_DELAY_TOLERANCE=$(VIEW_DELAY_TOLERANCE) \
  $(PNR_COMMAND) scripts/compare_views.tcl > $(VIEW_WORK)/$(4).log 2>&1

compare-views: $(VIEW_FILES) $(VIEW_WORK)/func.sdc $(VIEW_WORK)/shift.sdc $(SRAM_LIB) $(SRAM_LEF)
	@status=0; $(foreach model,$(VIEW_MODELS),\
	  $(call compare_session,$(call view_mode,$(model)),$(call view_corner,$(model)),$(VIEW)_$(model).lib,compare_$(model)) \
	    || status=1; \
	  grep -q '^VIEW COMPARE PASS' $(VIEW_WORK)/compare_$(model).log || status=1; \
	  grep -E 'result=FAIL|^VIEW COMPARE' $(VIEW_WORK)/compare_$(model).log \
	    || { echo "compare-views: $(model) stopped without a result"; tail -3 $(VIEW_WORK)/compare_$(model).log; };) \
	exit $$status

# The check must fail when the fast session is handed the slow model, as a fast view written with both corners
# loaded would carry the slow clock-to-output and hide hold misses at the chip.
test-compare-views: $(VIEW)_func_ss_100C_1v60.lib $(VIEW)_ff_n40C_1v95.spef $(VIEW).lef $(VIEW_WORK)/func.sdc $(SRAM_LIB) $(SRAM_LEF)
	@if $(call compare_session,func,ff_n40C_1v95,$(VIEW)_func_ss_100C_1v60.lib,compare_slow_as_fast); then \
	  echo "test-compare-views: FAIL, the slow model passed as the fast one"; exit 1; fi
	@grep 'group=m_axis_tdata figure=clock_to_output_min .*result=FAIL' $(VIEW_WORK)/compare_slow_as_fast.log \
	  || { echo "test-compare-views: FAIL, the check stopped without judging the clock-to-output"; \
	  tail -3 $(VIEW_WORK)/compare_slow_as_fast.log; exit 1; }
	@echo "test-compare-views: PASS, the slow model failed as the fast one, as it must"

# A top with the block as a fixed macro in a margin of about 50 um, whose ports are routed to the block's pins on
# met1 to met5 and timed through the functional model, one session a corner. The chip's supply grid is not part of
# it, so the block's supply pins stay open. An unrouted net, a router or antenna violation, a model that does not
# link or a port without a path fails it. The slacks count from zero external delays and are reported, not judged.
.PHONY: check-views-top test-views-top
VIEWS_TOP_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEWS_TOP_PERIOD := $(shell sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))
views_top_session = env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_TOP=$(TOP) \
  VIEW_LEF=$(1) VIEW_LIB=$(VIEW_LIB.$(2)) VIEW_MODEL=$(VIEW)_func_$(2).lib VIEW_CORNER=$(2) \
  VIEW_RC_RULES=$(KIT_RC).$(VIEW_RC.$(2)).calibre VIEW_CLOCK=clk_core VIEW_PERIOD=$(VIEWS_TOP_PERIOD) \
  TOP_WORK=$(VIEW_WORK)/$(3) $(PNR_COMMAND) scripts/views_top.tcl > $(VIEW_WORK)/$(3).log 2>&1

check-views-top: $(VIEW).lef $(foreach corner,$(VIEWS_TOP_CORNERS),$(VIEW)_func_$(corner).lib)
	@mkdir -p $(VIEW_WORK)
	@status=0; $(foreach corner,$(VIEWS_TOP_CORNERS),\
	  $(call views_top_session,$(VIEW).lef,$(corner),top_$(corner)) || status=1; \
	  grep -q '^VIEWS TOP PASS' $(VIEW_WORK)/top_$(corner).log || status=1; \
	  grep -E '^views-top: .*(nets=|group=|worst)|^VIEWS TOP' $(VIEW_WORK)/top_$(corner).log \
	    || { echo "check-views-top: $(corner) stopped without a result"; tail -3 $(VIEW_WORK)/top_$(corner).log; };) \
	exit $$status

# The check must fail on an abstract whose first input data pin is moved 20 um into the block, under the
# obstruction that closes li1 to met3, where no top wire can reach it.
test-views-top: $(VIEW).lef $(VIEW)_func_ss_100C_1v60.lib
	@mkdir -p $(VIEW_WORK)
	awk '/^  PIN s_axis_tdata\[0\]$$/ {pin = 1} pin && $$1 == "RECT" {$$3 -= 20; $$5 -= 20; $$0 = "        " $$0} \
	  /^  END s_axis_tdata\[0\]$$/ {pin = 0} {print}' $(VIEW).lef > $(VIEW_WORK)/pin_buried.lef
	@test $$(diff $(VIEW).lef $(VIEW_WORK)/pin_buried.lef | grep -c '^>') -eq 1 \
	  || { echo "test-views-top: FAIL, the pin shape of s_axis_tdata[0] was not moved"; exit 1; }
	@if $(call views_top_session,$(VIEW_WORK)/pin_buried.lef,ss_100C_1v60,top_pin_buried); then \
	  echo "test-views-top: FAIL, the check passed a pin buried under the obstruction"; exit 1; fi
	@grep '^VIEWS TOP FAIL .*: [1-9][0-9]* router violations' $(VIEW_WORK)/top_pin_buried.log \
	  || { echo "test-views-top: FAIL, the check stopped without judging the route"; \
	  tail -3 $(VIEW_WORK)/top_pin_buried.log; exit 1; }
	@echo "test-views-top: PASS, the buried pin failed the route, as it must"

# ROUTED TIMING
# The final database, from which the GDS and the views are made, in both modes: setup at the slow corner and hold
# at the fast one, on the last ECO stage's extraction. Negative slack fails the landing unless signoff/pending lists
# the slack check.
ROUTED_TIMING_DB ?= $(ECO_PORTS).odb
ROUTED_TIMING_SPEF ?= $(ECO_PORTS).spef
ROUTED_TIMING_DIR ?= $(BUILD)/routed_timing
ROUTED_TIMING_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) \
  SRAM_LIB=$(SRAM_LIB) LAYOUT_DB=$(ROUTED_TIMING_DB) LAYOUT_SPEF=$(ROUTED_TIMING_SPEF)

routed-timing: $(ECO_PORTS).odb
	@mkdir -p $(ROUTED_TIMING_DIR)
	@status=0; for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  mode=$$(basename $$sdc .sdc); log=$(ROUTED_TIMING_DIR)/$$mode.log; \
	  if ! env $(ROUTED_TIMING_ENV) MODE_SDC=$$sdc $(PNR_COMMAND) scripts/routed_timing.tcl > $$log 2>&1; then \
	    echo "routed-timing: the $$mode session failed"; tail -5 $$log; status=1; continue; fi; \
	  for kind in setup hold; do \
	    wns=$$(sed -n "s/^routed timing: $$mode $$kind WNS \(-*[0-9.]*\) ns.*/\1/p" $$log); \
	    if [ -z "$$wns" ]; then echo "routed-timing: no $$mode $$kind figure in $$log"; status=1; \
	    elif awk "BEGIN {exit !($$wns < 0)}"; then \
	      if grep -q "^$(TOP):slack" signoff/pending; then echo "routed-timing: $$mode $$kind WNS $$wns ns, listed in signoff/pending"; \
	      else echo "routed-timing: $$mode $$kind WNS $$wns ns is negative"; status=1; fi; \
	    else echo "routed-timing: $$mode $$kind WNS $$wns ns"; fi; \
	  done; \
	done; exit $$status

# The gate must fail on a final database with four delay buffers in front of the first cell on m_axis_tready, a
# change after the functional ECO stage that leaves its log as it was.
ROUTED_TIMING_BAD := $(BUILD)/routed_timing_bad

test-routed-timing: $(ECO_PORTS).odb
	@mkdir -p $(ROUTED_TIMING_BAD)
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SLOW_LIB=$(SLOW_LIB) INPUT_DB=$(ECO_PORTS).odb \
	  OUTPUT_DB=$(ROUTED_TIMING_BAD)/slow_port.odb $(PNR_COMMAND) scripts/slow_port_buffer.tcl \
	  > $(ROUTED_TIMING_BAD)/slow_port.log 2>&1 || { tail -5 $(ROUTED_TIMING_BAD)/slow_port.log; exit 1; }
	@grep '^slow port buffer:' $(ROUTED_TIMING_BAD)/slow_port.log
	@if $(MAKE) --no-print-directory routed-timing ROUTED_TIMING_DB=$(ROUTED_TIMING_BAD)/slow_port.odb \
	  ROUTED_TIMING_DIR=$(ROUTED_TIMING_BAD) > $(ROUTED_TIMING_BAD)/gate.log 2>&1; then \
	  cat $(ROUTED_TIMING_BAD)/gate.log; echo "test-routed-timing: FAIL, the slowed port path passed the gate"; exit 1; fi
	@grep 'routed-timing: func setup WNS .* is negative' $(ROUTED_TIMING_BAD)/gate.log \
	  || { cat $(ROUTED_TIMING_BAD)/gate.log; echo "test-routed-timing: FAIL, the gate failed for another reason"; exit 1; }
	@echo "test-routed-timing: PASS, the slowed port path failed the gate, as it must"

# SRAM CHECK DERATES
# In both modes and every role, the macro's setup and hold margins must scale exactly as its clock-to-output delay,
# late and early. Read on the synthesized netlist with ideal clocks, one session a mode and role.
SRAM_DERATE_ROLES := flow slow typical fast
SRAM_DERATE_DIR ?= $(BUILD)/sram_derate
SRAM_DERATE_SDCS ?= $(FUNC_SDC) $(SHIFT_SDC)
SRAM_DERATE_ENV = TOP=$(TOP) LIB=$(SLOW_LIB) NETLIST=$(NETLIST) SRAM_LIB=$(SRAM_LIB)

sram-check-derate: $(NETLIST) $(SRAM_LIB)
	@mkdir -p $(SRAM_DERATE_DIR)
	@status=0; for sdc in $(SRAM_DERATE_SDCS); do for role in $(SRAM_DERATE_ROLES); do \
	  log=$(SRAM_DERATE_DIR)/$$(basename $$sdc .sdc)_$$role.log; \
	  env $(SRAM_DERATE_ENV) MODE_SDC=$$sdc SIGNOFF_ROLE=$$role sta -exit -no_splash scripts/sram_check_derate.tcl \
	    > $$log 2>&1 || status=1; \
	  if [ $$(grep -c '^SRAM DERATE PASS' $$log) -ne 2 ]; then status=1; fi; \
	  grep '^SRAM DERATE' $$log || { echo "sram-check-derate: no result in $$log"; tail -3 $$log; status=1; }; \
	done; done; exit $$status

# The check must fail on constraints that derate the macro's delays but not its checks.
test-sram-check-derate: $(NETLIST) $(SRAM_LIB)
	@mkdir -p $(SRAM_DERATE_DIR)_bad
	sed '/-cell_check/d' $(FUNC_SDC) > $(SRAM_DERATE_DIR)_bad/func.sdc
	@if cmp -s $(FUNC_SDC) $(SRAM_DERATE_DIR)_bad/func.sdc; then \
	  echo "test-sram-check-derate: FAIL, the edit matched nothing in the constraints"; exit 1; fi
	@if $(MAKE) --no-print-directory sram-check-derate SRAM_DERATE_SDCS=$(SRAM_DERATE_DIR)_bad/func.sdc \
	  SRAM_DERATE_DIR=$(SRAM_DERATE_DIR)_bad/runs > $(SRAM_DERATE_DIR)_bad/check.log 2>&1; then \
	  echo "test-sram-check-derate: FAIL, checks without derates passed"; exit 1; fi
	@grep -m1 'SRAM DERATE FAIL: mode func, role slow, setup' $(SRAM_DERATE_DIR)_bad/check.log \
	  || { tail -5 $(SRAM_DERATE_DIR)_bad/check.log; echo "test-sram-check-derate: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-sram-check-derate: PASS, the checks without derates failed, as they must"

# CHECKS
CHECK_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) PIN_ORDER=flow/pin_order.txt

check-floorplan: $(PLACE).odb
	env $(CHECK_ENV) DEF=$(PLACE).def openroad -exit -no_splash scripts/check_floorplan.tcl

# OUTLINE
# Die area, aspect and starting utilization at the floorplan; misses listed in signoff/pending are reported as open.
OUTLINE_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) LIMITS=signoff/angklung_edi.limits.toml \
  PENDING=signoff/pending

check-outline: $(FLOORPLAN).odb
	env $(OUTLINE_ENV) DEF=$(FLOORPLAN).def openroad -exit -no_splash scripts/check_outline.tcl

# The check must fail on a floorplan turned on its side, whose long edge then faces west.
test-outline-check: $(FLOORPLAN).odb
	@mkdir -p $(BUILD)/tests
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/DIEAREA ( 0 0 ) ( \2 \1 ) ;/' $(FLOORPLAN).def > $(BUILD)/tests/outline_turned.def
	@if env $(OUTLINE_ENV) DEF=$(BUILD)/tests/outline_turned.def openroad -exit -no_splash scripts/check_outline.tcl \
	  > $(BUILD)/tests/outline_turned.log 2>&1; then \
	  echo "test-outline-check: FAIL, the check passed a floorplan with its long edge west"; exit 1; \
	elif grep 'FAIL: .*long edge west' $(BUILD)/tests/outline_turned.log; then \
	  echo "test-outline-check: PASS, the check failed as it must"; \
	else echo "test-outline-check: FAIL, the check stopped without judging the outline"; tail -3 $(BUILD)/tests/outline_turned.log; exit 1; fi

# The check must fail on a layout whose north pins are out of order: the first two input data pins swap places.
test-floorplan-check: $(PLACE).odb
	@mkdir -p $(BUILD)/tests
	python3 scripts/swap_pins.py $(PLACE).def 's_axis_tdata[0]' 's_axis_tdata[1]' > $(BUILD)/tests/pins_swapped.def
	@if env $(CHECK_ENV) DEF=$(BUILD)/tests/pins_swapped.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(BUILD)/tests/pins_swapped.log 2>&1; then \
	  echo "test-floorplan-check: FAIL, the check passed a layout with swapped pins"; exit 1; \
	else grep 'FAIL' $(BUILD)/tests/pins_swapped.log; echo "test-floorplan-check: PASS, the check failed as it must"; fi

pictures: $(PLACE).odb
	env $(CHECK_ENV) DEF=$(PLACE).def IMAGE=$(BUILD)/place/$(TOP).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/picture.tcl

versions:
	@$(TOOL_VERSIONS)

include checks.mk
