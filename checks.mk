# PROJECT CHECKS
# Included by the Makefile. Simulation and equivalence commands come from tools/tools.mk.
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(BUILD)/sim/sram_model.v
SIM_LIBS = -I$(KIT_VERILOG) $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL)
NETLIST_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
FINAL_DIR := $(BUILD)/final
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
PLACED_NETLIST := $(BUILD)/place/$(TOP).v
EQUIV_LAYOUT := $(wildcard $(FINAL_NETLIST))
EQUIV_NETLIST ?= $(if $(EQUIV_LAYOUT),$(PLACED_NETLIST),$(NETLIST))
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: rate test-rate skew test-skew-read signoff-function early xcheck xcheck-netlist sram-unit test-sram-unit line-record-unit \
  test-mutant-94 bench-four-state test-port-check scan-sim test-scan-sim equiv test-equiv-layout test-compliance \
  check-abstract test-abstract-check check sram-idle test-sram-idle shift-reset test-shift-reset

# The kit's SRAM model prints every access; the simulations use a copy that does not.
$(SRAM_MODEL): $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# SIGN-OFF GROUPS RUN ON EVERY LANDING
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

early: $(PLACE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE).def --out $(BUILD)/signoff/early

# FOUR-STATE RESET CHECK
xcheck: $(SRAM_MODEL)
	@mkdir -p $(BUILD)/sim
	@$(SIM_COMMAND) $(SIM_LIBS) $(RTL_FILES) tests/xcheck/reset_x_tb.sv --top reset_x_tb > $(BUILD)/sim/xcheck_rtl.log 2>&1 \
	  || { grep 'X CHECK' $(BUILD)/sim/xcheck_rtl.log | head; grep -m1 'X CHECK FAIL' $(BUILD)/sim/xcheck_rtl.log; exit 1; }
	@grep -q 'X CHECK PASS' $(BUILD)/sim/xcheck_rtl.log || { echo "xcheck: no pass line"; exit 1; }
	@grep 'X CHECK PASS' $(BUILD)/sim/xcheck_rtl.log

xcheck-netlist: $(SRAM_MODEL) $(NETLIST)
	@mkdir -p $(BUILD)/sim
	@$(SIM_COMMAND) $(SIM_NETLIST_OPTIONS) $(SIM_LIBS) $(NETLIST) tests/xcheck/reset_x_tb.sv --top reset_x_tb \
	  > $(BUILD)/sim/xcheck_netlist.log 2>&1 || { grep 'X CHECK' $(BUILD)/sim/xcheck_netlist.log | head; \
	  grep -m1 'X CHECK FAIL' $(BUILD)/sim/xcheck_netlist.log; exit 1; }
	@grep -q 'X CHECK PASS' $(BUILD)/sim/xcheck_netlist.log || { echo "xcheck-netlist: no pass line"; exit 1; }
	@grep 'X CHECK PASS' $(BUILD)/sim/xcheck_netlist.log

# SRAM WRAPPER WITH GATED PORT CLOCKS
# Both wrapper variants against the kit's macro clocked at every edge, with its read data registered at every edge.
# Between accesses the bench also checks each macro's port clocks and, from reset on, its select flops.
SRAM_UNIT_FILES := rtl/edi_clock_gate.sv tests/unit/sram_wrapper_tb.sv
SRAM_UNIT_BAD := $(BUILD)/sram_unit_bad

sram-unit: $(SRAM_MODEL)
	@mkdir -p $(BUILD)/sram_unit
	@$(SIM_COMMAND) $(SIM_LIBS) rtl/edi_sram_512x32.sv $(SRAM_UNIT_FILES) --top sram_wrapper_tb \
	  > $(BUILD)/sram_unit/run.log 2>&1 || { grep 'SRAM UNIT' $(BUILD)/sram_unit/run.log | head -20; exit 1; }
	@grep -q '^SRAM UNIT PASS$$' $(BUILD)/sram_unit/run.log || { echo "sram-unit: no pass line"; exit 1; }
	@grep 'SRAM UNIT' $(BUILD)/sram_unit/run.log

# The bench must fail on each broken wrapper below, with a fail line of the kind given.
# - rdata_early: port-0 read data loads at the edge that takes the access instead of the next one. Back-to-back
#   reads alone still pass on it, since every edge then loads anyway.
# - unused_clock_low: the unused port's clock rests low, so a set select flop holds its word line on.
# - no_reset_edges: the port gates stay shut in reset, so the select flops keep their power-up or last state.
sram_unit_broken = sed $(2) rtl/edi_sram_512x32.sv > $(SRAM_UNIT_BAD)/$(1).sv; \
  if cmp -s rtl/edi_sram_512x32.sv $(SRAM_UNIT_BAD)/$(1).sv; then \
    echo "test-sram-unit: FAIL, the $(1) edit matched nothing in the wrapper"; exit 1; fi; \
  if $(SIM_COMMAND) $(SIM_LIBS) $(SRAM_UNIT_BAD)/$(1).sv $(SRAM_UNIT_FILES) --top sram_wrapper_tb \
    > $(SRAM_UNIT_BAD)/$(1).log 2>&1; then echo "test-sram-unit: FAIL, the $(1) wrapper passed"; exit 1; fi; \
  grep -m3 'SRAM UNIT FAIL: $(3)' $(SRAM_UNIT_BAD)/$(1).log \
    || { echo "test-sram-unit: FAIL, no $(1) fail line"; exit 1; }; \
  echo "test-sram-unit: the $(1) wrapper failed"

test-sram-unit: $(SRAM_MODEL)
	@rm -rf $(SRAM_UNIT_BAD) && mkdir -p $(SRAM_UNIT_BAD)
	@$(call sram_unit_broken,rdata_early,'s/(port0_taken)/(!csb0)/',.* rdata0 at )
	@$(call sram_unit_broken,unused_clock_low,"s/port1_clk = 1'b1;/port1_clk = 1'b0;/",.* port 1 .*unused port clock 0)
	@$(call sram_unit_broken,no_reset_edges,'s/!\(csb[01]\) || reset_edge/!\1/',power_up_reset .*select flop x)
	@! grep '|| reset_edge' $(SRAM_UNIT_BAD)/no_reset_edges.sv \
	  || { echo "test-sram-unit: FAIL, a port gate of the no_reset_edges wrapper still opens in reset"; exit 1; }
	@echo "test-sram-unit: PASS, every broken wrapper failed as it must"

# COLUMN RECORD OF THE LINE BUFFER
# The line buffer alone over three frames with different polyphase and conditioning settings. Every field of the
# column record may change only at the edge that ends slot phase 3, and every record carries its own frame's values.
LINE_RECORD_RTL := rtl/edi_pkg.sv rtl/edi_clock_gate.sv rtl/edi_sram_512x32.sv rtl/edi_line_buffer.sv
LINE_RECORD_MUTANT := $(BUILD)/line_record_mutant_94

line-record-unit: $(SRAM_MODEL)
	@mkdir -p $(BUILD)/line_record
	@$(SIM_COMMAND) $(SIM_LIBS) $(LINE_RECORD_RTL) tests/unit/line_record_tb.sv --top line_record_tb \
	  > $(BUILD)/line_record/run.log 2>&1 || { grep 'LINE RECORD' $(BUILD)/line_record/run.log | head -20; exit 1; }
	@grep -q '^LINE RECORD PASS' $(BUILD)/line_record/run.log || { echo "line-record-unit: no pass line"; exit 1; }
	@grep 'LINE RECORD' $(BUILD)/line_record/run.log

# Sign-off's mutant 94 loads col_poly_c0 in every phase but the column phase. The record then takes a new frame's c0
# two cycles early, in phases 2 and 3 of the frame's first slot, where the window never samples it, so the
# top-level bench cannot see it. The unit bench must fail on it.
test-mutant-94: $(SRAM_MODEL)
	@rm -rf $(LINE_RECORD_MUTANT) && mkdir -p $(LINE_RECORD_MUTANT)/rtl
	@cp $(LINE_RECORD_RTL) $(LINE_RECORD_MUTANT)/rtl/
	patch -s -d $(LINE_RECORD_MUTANT) -p1 < tests/cases/mutants/94.patch
	@if cmp -s rtl/edi_line_buffer.sv $(LINE_RECORD_MUTANT)/rtl/edi_line_buffer.sv; then \
	  echo "test-mutant-94: FAIL, the patch changed nothing in the line buffer"; exit 1; fi
	@if $(SIM_COMMAND) $(SIM_LIBS) $(addprefix $(LINE_RECORD_MUTANT)/,$(LINE_RECORD_RTL)) tests/unit/line_record_tb.sv \
	  --top line_record_tb > $(LINE_RECORD_MUTANT)/run.log 2>&1; then \
	  echo "test-mutant-94: FAIL, mutant 94 passed"; exit 1; fi
	@grep -m1 '^LINE RECORD FAIL' $(LINE_RECORD_MUTANT)/run.log || { echo "test-mutant-94: FAIL, no fail line"; exit 1; }
	@grep -m3 'LINE RECORD ERROR.*col_poly_c0' $(LINE_RECORD_MUTANT)/run.log \
	  || { echo "test-mutant-94: FAIL, no error names col_poly_c0"; exit 1; }
	@echo "test-mutant-94: PASS, mutant 94 failed as it must"

# SRAM PORT IDLE STATES AT TRANSISTOR LEVEL
# Transient runs of the macro's own port control, read in place from the kit's netlist at the typical corner. An
# unused port 1 with its clock tied high and its select flop set must keep every word line off. A word written on
# port 0 must survive the longest idle stretch with the port's clock low, selected or deselected at its last edge,
# and read back. The 1.36 ms run is longer than the gap between frames at LANES = 4, 20 ms less the 18.82 ms of a
# 960x540 frame. The idle levels settle within its first half, so a longer gap ends alike.
SRAM_SPICE := $(SRAM_DIR)/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice
SPICE_MODELS := $(PDK_ROOT)/sky130A/libs.tech/combined/sky130.lib.spice
SRAM_IDLE_STRETCH := 1.36e-3
SRAM_IDLE = $(PYTHON_EXE) scripts/sram_idle_spice.py --netlist $(SRAM_SPICE) --models $(SPICE_MODELS) \
  --idle $(SRAM_IDLE_STRETCH) --threads 4

sram-idle:
	@mkdir -p $(BUILD)/sram_idle
	@$(SRAM_IDLE) $(BUILD)/sram_idle tie_high idle_selected idle_deselected

# Port 1 as tied before, clock low with the select flop set, must fail the word line check.
test-sram-idle:
	@mkdir -p $(BUILD)/sram_idle
	@if $(SRAM_IDLE) $(BUILD)/sram_idle tie_low > $(BUILD)/sram_idle/tie_low.txt; then \
	  cat $(BUILD)/sram_idle/tie_low.txt; echo "test-sram-idle: FAIL, the clock tied low passed"; exit 1; fi
	@grep '^FAIL tie_low: idle word line ON' $(BUILD)/sram_idle/tie_low.txt \
	  || { cat $(BUILD)/sram_idle/tie_low.txt; echo "test-sram-idle: FAIL, the run failed for another reason"; exit 1; }
	@echo "test-sram-idle: PASS, the word line stays on with the clock tied low, as it must"

# TOP-LEVEL BENCH IN FOUR STATES
# Sign-off runs the bench in a two-state simulator. These are the same runs, from design.json, in the four-state
# simulator, where every register is unknown up to its first reset and an unknown that reaches a port or an
# assertion fails the run. test-port-check below runs the same bench on a broken RTL and must see it fail.
bench-four-state: $(SRAM_MODEL)
	@mkdir -p $(BUILD)/bench_four_state
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BUILD)/bench_four_state/runs.txt
	@test -s $(BUILD)/bench_four_state/runs.txt || { echo "bench-four-state: no runs in design.json"; exit 1; }
	@status=0; index=0; while read -r args; do index=$$((index + 1)); log=$(BUILD)/bench_four_state/run$$index.log; \
	  if $(SIM_COMMAND) $(SIM_LIBS) $(RTL_FILES) tb/angklung_edi_tb.sv --top angklung_edi_tb $$args > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && ! grep -q 'ERROR' $$log; then echo "PASS $$args"; \
	  else echo "FAIL $$args: $$(grep -m1 -E 'ERROR|BENCH' $$log)"; status=1; fi; \
	done < $(BUILD)/bench_four_state/runs.txt; exit $$status

# SAME-WORD WRITE AND READ IN THE OUTPUT POOL
# The output reorder asserts that no macro takes a port-0 write and a port-1 read of one word in the same cycle. The
# assertion must fail on a copy of the RTL whose reader takes the writer's page and offset, in the backpressure case.
PORT_CHECK_BAD := $(BUILD)/port_check_bad

test-port-check: $(SRAM_MODEL)
	@rm -rf $(PORT_CHECK_BAD) && mkdir -p $(PORT_CHECK_BAD)/rtl
	@cp $(RTL_FILES) $(PORT_CHECK_BAD)/rtl/
	sed -i -e 's/assign issue_page = .*;/assign issue_page = write_page;/' \
	  -e 's/assign issue_offset = .*;/assign issue_offset = write_offset;/' $(PORT_CHECK_BAD)/rtl/edi_out_reorder.sv
	@if cmp -s rtl/edi_out_reorder.sv $(PORT_CHECK_BAD)/rtl/edi_out_reorder.sv; then \
	  echo "test-port-check: FAIL, the edit matched nothing in the output reorder"; exit 1; fi
	@if $(SIM_COMMAND) $(SIM_LIBS) $(addprefix $(PORT_CHECK_BAD)/,$(RTL_FILES)) tb/angklung_edi_tb.sv --top angklung_edi_tb \
	  +test=backpressure +seed=1 > $(PORT_CHECK_BAD)/run.log 2>&1; then \
	  echo "test-port-check: FAIL, reads at the write address passed"; exit 1; fi
	@grep -m1 'a_write_read_apart' $(PORT_CHECK_BAD)/run.log || { echo "test-port-check: FAIL, the assertion did not fail"; exit 1; }
	@echo "test-port-check: PASS, the same-word assertion failed as it must"

# RESET AFTER A SCAN SHIFT IN MID-TRAFFIC
# Small frames on clk_core, then 1,000 cycles of shift on scan_clk with every input random and clk_core stopped,
# then a reset and the first frame of the back_to_back case, which must match beat for beat. No assertion may
# fail, neither on the meaningless state of the shift nor after the reset. It runs at LANES as built and at
# LANES = 4 on a copy of the RTL.
SHIFT_RESET_DIR := $(BUILD)/shift_reset
SHIFT_RESET_LANES4 := $(SHIFT_RESET_DIR)/lanes4
SHIFT_RESET_TB := tests/scan/shift_reset_tb.sv

shift-reset: $(SRAM_MODEL)
	@rm -rf $(SHIFT_RESET_DIR) && mkdir -p $(SHIFT_RESET_LANES4)/rtl
	@cp $(RTL_FILES) $(SHIFT_RESET_LANES4)/rtl/
	sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = 4;/' $(SHIFT_RESET_LANES4)/rtl/edi_pkg.sv
	@grep -q 'localparam int LANES = 4;' $(SHIFT_RESET_LANES4)/rtl/edi_pkg.sv \
	  || { echo "shift-reset: FAIL, LANES is not set in the copied package"; exit 1; }
	@status=0; for run in built lanes4; do log=$(SHIFT_RESET_DIR)/$$run.log; \
	  if [ $$run = built ]; then files="$(RTL_FILES)"; else files="$(addprefix $(SHIFT_RESET_LANES4)/,$(RTL_FILES))"; fi; \
	  if $(SIM_COMMAND) $(SIM_LIBS) $$files $(SHIFT_RESET_TB) --top shift_reset_tb > $$log 2>&1 \
	    && grep '^SHIFT' $$log | tail -1 | grep -q '^SHIFT PASS' && ! grep -q 'ERROR' $$log; then \
	    grep '^SHIFT PASS' $$log; \
	  else status=1; echo "shift-reset: FAIL, $$run RTL ($$log):"; \
	    grep -m3 -A1 'ERROR' $$log; grep '^SHIFT \(PASS\|FAIL\)' $$log || echo "no pass or fail line"; fi; \
	done; exit $$status

# The frame check must fail on a copy of the RTL in which the CONTROL shadow register takes its reset value only
# at power-up, from an initializer. The traffic before the shift clears EDI_ENABLE, so after the reset the solved
# pixels come from the polyphase filter and the frame is wrong.
SHIFT_RESET_BAD := $(BUILD)/shift_reset_bad

test-shift-reset: $(SRAM_MODEL)
	@rm -rf $(SHIFT_RESET_BAD) && mkdir -p $(SHIFT_RESET_BAD)/rtl
	@cp $(RTL_FILES) $(SHIFT_RESET_BAD)/rtl/
	sed -i -e "s/logic\( *\)edi_enable_shadow;/logic\1edi_enable_shadow = 1'b1;/" -e "/edi_enable_shadow <= 1'b1;/d" \
	  $(SHIFT_RESET_BAD)/rtl/edi_config.sv
	@test $$(diff rtl/edi_config.sv $(SHIFT_RESET_BAD)/rtl/edi_config.sv | grep -c '^[<>]') -eq 3 \
	  || { echo "test-shift-reset: FAIL, the edit did not take the reset off the CONTROL shadow register"; exit 1; }
	@$(SIM_COMMAND) $(SIM_LIBS) $(addprefix $(SHIFT_RESET_BAD)/,$(RTL_FILES)) $(SHIFT_RESET_TB) --top shift_reset_tb \
	  > $(SHIFT_RESET_BAD)/run.log 2>&1; \
	  if grep -q '^SHIFT PASS' $(SHIFT_RESET_BAD)/run.log; then \
	    echo "test-shift-reset: FAIL, the frame after the reset passed with EDI_ENABLE kept through it"; exit 1; fi
	@grep '^SHIFT FAIL' $(SHIFT_RESET_BAD)/run.log || { echo "test-shift-reset: FAIL, no fail line"; exit 1; }
	@grep -m3 'SHIFT ERROR.*pixel beat [0-9]*: got' $(SHIFT_RESET_BAD)/run.log \
	  || { echo "test-shift-reset: FAIL, the run failed without a wrong pixel beat"; exit 1; }
	@echo "test-shift-reset: PASS, the wrong frame after the reset failed as it must"

# SCAN SHIFT
# Chain lengths are read from the stitched netlist itself, so a cut chain cannot hide behind a stale length.
$(PLACED_NETLIST): $(PLACE).odb
	env NETLIST_LEFS="$(NETLIST_LEFS)" NETLIST_DEF=$(PLACE).def NETLIST_OUT=$@ openroad -exit -no_splash scripts/write_netlist.tcl > $@.log 2>&1

SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))

scan-sim: $(SRAM_MODEL) $(SCAN_NETLIST)
	@mkdir -p $(BUILD)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) > $(BUILD)/scan/lengths.txt
	$(SIM_COMMAND) $(SIM_NETLIST_OPTIONS) $(SIM_LIBS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	  $$(cat $(BUILD)/scan/lengths.txt) > $(BUILD)/scan/run.log 2>&1 || { grep 'SCAN' $(BUILD)/scan/run.log | head; exit 1; }
	@grep -q 'SCAN PASS' $(BUILD)/scan/run.log || { echo "scan-sim: no pass line"; exit 1; }
	@grep 'SCAN PASS' $(BUILD)/scan/run.log

# The shift check must fail once a chain is cut.
test-scan-sim: $(SRAM_MODEL) $(SCAN_NETLIST)
	@mkdir -p $(BUILD)/scan_cut
	python3 scripts/cut_scan_chain.py $(SCAN_NETLIST) $(BUILD)/scan_cut/cut.v
	python3 scripts/scan_chains.py $(SCAN_NETLIST) > $(BUILD)/scan_cut/lengths.txt
	@if $(SIM_COMMAND) $(SIM_NETLIST_OPTIONS) $(SIM_LIBS) $(BUILD)/scan_cut/cut.v tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	  $$(cat $(BUILD)/scan_cut/lengths.txt) > $(BUILD)/scan_cut/run.log 2>&1; then \
	  echo "test-scan-sim: FAIL, a netlist with a cut chain passed"; exit 1; fi
	@grep -m1 'SCAN FAIL' $(BUILD)/scan_cut/run.log
	@echo "test-scan-sim: PASS, the cut chain failed as it must"

# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
# Without a layout, the RTL is proved equal to the synthesized netlist. With one, the RTL is proved equal to the
# placement stage's netlist, and that netlist to the final one, register by register. The clock tree stage copies
# clock gates; against the RTL, no relation was found between the registers behind the copies and the RTL's, since
# the copies of one gate could power up in different states. The second proof takes them to power up alike and
# reads every gate as the enable of its registers. It must fail on a final netlist in which a gate copy takes
# another gate's enable.
equiv: $(EQUIV_NETLIST) $(if $(EQUIV_LAYOUT),$(FINAL_NETLIST))
	env SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) $(EQUIV_COMMAND) $(EQUIV_NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv $(RTL_FILES)
	$(if $(EQUIV_LAYOUT),env SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) $(EQUIV_LAYOUT_COMMAND) $(PLACED_NETLIST) $(FINAL_NETLIST) \
	  $(BUILD)/equiv_layout)

test-equiv-layout: $(PLACED_NETLIST) $(FINAL_NETLIST)
	@mkdir -p $(BUILD)/equiv_layout_bad_in
	python3 scripts/break_gate_copy.py $(FINAL_NETLIST) $(BUILD)/equiv_layout_bad_in/$(TOP).v
	@if env SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) $(EQUIV_LAYOUT_COMMAND) $(PLACED_NETLIST) \
	  $(BUILD)/equiv_layout_bad_in/$(TOP).v $(BUILD)/equiv_layout_bad; then \
	  echo "test-equiv-layout: FAIL, the miswired gate copy was proved equal"; exit 1; fi
	@echo "test-equiv-layout: PASS, the miswired gate copy was not proved equal"

# SURVIVING MUTANTS
# Each surviving mutant of the sign-off draw is proved equal to the RTL from reset, unit by unit. The test runs
# mutant 2, which the testbench catches (2r.patch: the locked 2.patch has not applied since the SRAM wrapper gained
# its scan_en port), and a copy of mutant 26 with bit 19 in place of bit 15, which changes the saturation, and must
# find both differences.
MUTANTS_EQUIVALENT ?= 26 91 94 106

mutant-equiv: $(SRAM_LIB)
	env SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) tools/mutant_equiv.sh $(BUILD)/mutant_equiv "$(MUTANTS_EQUIVALENT)" $(RTL_FILES)

test-mutant-equiv: $(SRAM_LIB)
	env SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) tools/mutant_equiv.sh --expect-difference $(BUILD)/mutant_equiv_bad "2r 26b" \
	  $(RTL_FILES)

# COMPLIANCE WITH THE MANUFACTURABILITY RULES
# The report must fail on a layout with a wire on a reserved met4 track.
test-compliance: $(ROUTE).odb
	@mkdir -p $(BUILD)/compliance_planted
	python3 scripts/plant_reserved_wire.py $(ROUTE).def $(BUILD)/compliance_planted/planted.def
	@if env COMPLIANCE_LEFS="$(NETLIST_LEFS)" COMPLIANCE_DEF=$(BUILD)/compliance_planted/planted.def \
	  openroad -exit -no_splash scripts/compliance.tcl > $(BUILD)/compliance_planted/report.txt 2>&1; then \
	  echo "test-compliance: FAIL, a planted reserved-track wire passed"; exit 1; fi
	@grep 'reserved_track\|COMPLIANCE' $(BUILD)/compliance_planted/report.txt | tail -3
	@echo "test-compliance: PASS, the planted wire failed as it must"

# RESERVED TRACKS IN THE ABSTRACT
# The abstract's met4 shapes against the compliance report's reserved tracks and SRAM footprints, taken from the
# routed design that the abstract was written from.
ABSTRACT_CHECK_ENV = COMPLIANCE_LEFS="$(NETLIST_LEFS)" COMPLIANCE_DEF=$(VIEWS_FROM).def

check-abstract: $(VIEW).lef
	@env $(ABSTRACT_CHECK_ENV) ABSTRACT_LEF=$(VIEW).lef openroad -exit -no_splash scripts/check_abstract_tracks.tcl \
	  > $(VIEW_WORK)/abstract_check.log 2>&1; status=$$?; \
	  grep -E '^abstract|TRACK CHECK|reserved_track:' $(VIEW_WORK)/abstract_check.log | tail -6; exit $$status

# The check must fail on an abstract with a met4 obstruction planted on the tenth reserved track at the south edge,
# below every SRAM, and name that obstruction.
test-abstract-check: $(VIEW).lef
	awk '{print} /^  OBS$$/ {print "    LAYER met4 ;"; print "     RECT  41.710 1.000 42.010 3.000 ;"}' $(VIEW).lef \
	  > $(VIEW_WORK)/planted.lef
	@if env $(ABSTRACT_CHECK_ENV) ABSTRACT_LEF=$(VIEW_WORK)/planted.lef openroad -exit -no_splash \
	  scripts/check_abstract_tracks.tcl > $(VIEW_WORK)/planted_check.log 2>&1; then \
	  echo "test-abstract-check: FAIL, a planted obstruction on a reserved track passed"; exit 1; fi
	@grep 'obstruction on the track at x = 41.86 um' $(VIEW_WORK)/planted_check.log \
	  || { echo "test-abstract-check: FAIL, the check failed without naming the planted obstruction"; exit 1; }
	@echo "test-abstract-check: PASS, the planted obstruction failed as it must"

# LANDING CHECKS
check:
	scripts/ci_checks.sh

# CLOCK SKEW AND PORT REGISTERS
# Both modes at both corners, on the final layout when it exists, else on the clock tree stage.
SKEW_DEF ?= $(if $(wildcard $(FINAL_DIR)/$(TOP).def),$(FINAL_DIR)/$(TOP).def,$(CTS).def)
# The final layout is the last ECO stage's, so its extraction goes with it; the route stage's misses the ECO's cells.
SKEW_SPEF ?= $(if $(wildcard $(FINAL_DIR)/$(TOP).def),$(ECO_PORTS).spef,)

skew: $(SKEW_DEF)
	@mkdir -p $(BUILD)/skew
	@status=0; for mode in func shift; do for lib in $(SLOW_LIB) $(FAST_LIB); do \
	  corner=$$(basename $$lib .lib | sed 's/sky130_fd_sc_hd__//'); \
	  env SKEW_LEFS="$(NETLIST_LEFS)" SKEW_LIBS="$$lib $(SRAM_LIB)" SKEW_DEF=$(SKEW_DEF) \
	    SKEW_SDC=constraints/$$mode.sdc SKEW_SPEF=$(SKEW_SPEF) SKEW_LIMIT=0.6 PORT_LIMIT=0.25 READ_LIMIT=0.1 PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_splash scripts/clock_skew.tcl > $(BUILD)/skew/$$mode.$$corner.log 2>&1 || status=1; \
	  echo "$$mode $$corner: $$(grep -E '^mean|^macro clock|^port registers|^sram read data|SKEW (PASS|FAIL)' $(BUILD)/skew/$$mode.$$corner.log | tr '\n' ' ')"; \
	done; done; exit $$status

# The read data check must fail on the same layout with one macro's clock pin moved ahead of its delay buffers.
# Wires are estimated from placement, since the extraction no longer matches the edited netlist.
test-skew-read: $(SKEW_DEF)
	@mkdir -p $(BUILD)/skew_bypassed
	$(PYTHON_EXE) scripts/bypass_sram_clock_delay.py $(SKEW_DEF) $(BUILD)/skew_bypassed/$(TOP).def
	@if env SKEW_LEFS="$(NETLIST_LEFS)" SKEW_LIBS="$(SLOW_LIB) $(SRAM_LIB)" SKEW_DEF=$(BUILD)/skew_bypassed/$(TOP).def \
	  SKEW_SDC=constraints/func.sdc SKEW_SPEF= SKEW_LIMIT=0.6 PORT_LIMIT=0.25 READ_LIMIT=0.1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/clock_skew.tcl > $(BUILD)/skew_bypassed/run.log 2>&1; then \
	  echo "test-skew-read: FAIL, the bypassed layout passed"; exit 1; fi
	@grep -m1 '^sram read data' $(BUILD)/skew_bypassed/run.log || { echo "test-skew-read: FAIL, no read data line"; exit 1; }
	@awk '/^sram read data/ {found = 1; if ($$8 > 0.1) over = 1} END {exit !(found && over)}' $(BUILD)/skew_bypassed/run.log \
	  || { echo "test-skew-read: FAIL, the bypassed macro is within the read data limit"; exit 1; }
	@echo "test-skew-read: PASS, the bypassed layout failed the read data limit, as it must"

# FRAME RATE AT 1280x720, 60 Hz
# Two back-to-back 640x360 input frames, always valid and always ready; the output frame period must fit in
# 112 MHz / 60 Hz = 1,866,667 cycles. The check must fail for 642-pixel lines, which need 1,867,872.
RATE_LIMIT := 1866667

rate: $(SRAM_MODEL)
	@mkdir -p $(BUILD)/rate
	@$(SIM_COMMAND) $(SIM_LIBS) $(RTL_FILES) tests/rate/frame_rate_tb.sv --top frame_rate_tb \
	  +width=640 +height=360 +limit=$(RATE_LIMIT) > $(BUILD)/rate/run.log 2>&1 \
	  || { grep -E 'RATE|FIGURE' $(BUILD)/rate/run.log; exit 1; }
	@grep -q 'RATE PASS' $(BUILD)/rate/run.log || { echo "rate: no pass line"; exit 1; }
	@grep -E 'RATE PASS|FIGURE' $(BUILD)/rate/run.log

test-rate: $(SRAM_MODEL)
	@mkdir -p $(BUILD)/rate_wide
	@if $(SIM_COMMAND) $(SIM_LIBS) $(RTL_FILES) tests/rate/frame_rate_tb.sv --top frame_rate_tb \
	  +width=642 +height=360 +limit=$(RATE_LIMIT) > $(BUILD)/rate_wide/run.log 2>&1; then \
	  echo "test-rate: FAIL, 642-pixel lines passed the 60 Hz frame"; exit 1; fi
	@grep -m1 'RATE FAIL' $(BUILD)/rate_wide/run.log || { echo "test-rate: FAIL, no fail line"; exit 1; }
	@echo "test-rate: PASS, 642-pixel lines failed as they must"

# CELL AREA BY CLASS
# The final layout's cell area by class against the synthesized netlist, and the count of each class at every
# layout stage. It reads the databases as they stand and builds none, and fails where the databases differ in
# their spare cells or one holds a spare cell unplaced.
CELL_AREA_STAGES := place=$(PLACE).odb cts=$(CTS).odb groute=$(GROUTE).odb route=$(ROUTE).odb \
  eco_func=$(ECO_FUNC).odb eco_shift=$(ECO_SHIFT).odb final=$(FINAL).odb
CELL_AREA_ENV = TOP=$(TOP) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) LAYOUT_DB=$(FINAL).odb
.PHONY: cell-area test-cell-area

cell-area:
	env $(CELL_AREA_ENV) NETLIST=$(NETLIST) STAGE_DBS="$(CELL_AREA_STAGES)" $(PNR_COMMAND) scripts/cell_area_classes.tcl

# The report must fail without its netlist, and on a netlist in which one register has another name, so that its
# cell in the layout falls in no class.
test-cell-area:
	@mkdir -p $(BUILD)/tests
	@if env $(CELL_AREA_ENV) NETLIST=$(BUILD)/tests/no_netlist.v $(PNR_COMMAND) scripts/cell_area_classes.tcl \
	  > $(BUILD)/tests/cell_area_no_netlist.log 2>&1; then \
	  echo "test-cell-area: FAIL, the report passed without a netlist"; exit 1; fi
	@grep 'CELL AREA FAIL: NETLIST names no file' $(BUILD)/tests/cell_area_no_netlist.log \
	  || { echo "test-cell-area: FAIL, no line names the missing netlist"; exit 1; }
	awk '!done && $$1 == "sky130_fd_sc_hd__dfxtp_1" {$$2 = $$2 "_renamed"; done = 1} {print}' $(NETLIST) \
	  > $(BUILD)/tests/netlist_renamed.v
	@test $$(diff $(NETLIST) $(BUILD)/tests/netlist_renamed.v | grep -c '^>') -eq 1 \
	  || { echo "test-cell-area: FAIL, no register was renamed"; exit 1; }
	@if env $(CELL_AREA_ENV) NETLIST=$(BUILD)/tests/netlist_renamed.v $(PNR_COMMAND) scripts/cell_area_classes.tcl \
	  > $(BUILD)/tests/cell_area_renamed.log 2>&1; then \
	  echo "test-cell-area: FAIL, the report passed a register missing from the netlist"; exit 1; fi
	@grep 'CELL AREA FAIL: layout has 1 cells in no class' $(BUILD)/tests/cell_area_renamed.log \
	  || { echo "test-cell-area: FAIL, the report stopped without naming the cell"; \
	  tail -3 $(BUILD)/tests/cell_area_renamed.log; exit 1; }
	@echo "test-cell-area: PASS, the report failed on both inputs, as it must"

# CHANNEL LOAD AT GLOBAL ROUTE
# Nets across each channel's middle and mouth by kind, against its vertical tracks, from the global route stage's
# DEF and guides as they stand; it builds no stage. CHANNEL_LOAD_FROM may name another build's stage.
CHANNEL_LOAD_FROM ?= $(GROUTE)
CHANNEL_LOAD_REPORT ?= $(BUILD)/groute/reports/channel_load.rpt
channel_load = python3 scripts/channel_load.py --def $(1).def --guide $(2) --lef $(NETLIST_LEFS) --layers met2 met4 \
  --report $(3)
.PHONY: channel-load test-channel-load

channel-load: $(SRAM_LEF)
	@mkdir -p $(dir $(CHANNEL_LOAD_REPORT))
	@$(call channel_load,$(CHANNEL_LOAD_FROM),$(CHANNEL_LOAD_FROM).guide,$(CHANNEL_LOAD_REPORT))

# The report must fail on guides whose last record is cut off inside a rectangle, as a full disk leaves them.
test-channel-load: $(SRAM_LEF)
	@mkdir -p $(BUILD)/tests
	awk 'last && /^\)$$/ {exit} {print} /^\($$/ {count++} count == 1000 && /^\($$/ {last = 1}' $(CHANNEL_LOAD_FROM).guide \
	  | sed '$$ s/ [a-z0-9]*$$//' > $(BUILD)/tests/guide_cut.guide
	@tail -1 $(BUILD)/tests/guide_cut.guide | grep -Eq '^-?[0-9]+ -?[0-9]+ -?[0-9]+ -?[0-9]+$$' \
	  || { echo "test-channel-load: FAIL, the guides were not cut inside a rectangle"; exit 1; }
	@if $(call channel_load,$(CHANNEL_LOAD_FROM),$(BUILD)/tests/guide_cut.guide,$(BUILD)/tests/channel_load_cut.rpt) \
	  > $(BUILD)/tests/channel_load_cut.log 2>&1; then \
	  echo "test-channel-load: FAIL, the report passed guides cut short"; exit 1; fi
	@grep 'CHANNEL LOAD FAIL: .*guide_cut.guide:[0-9]*: unparsed guide' $(BUILD)/tests/channel_load_cut.log \
	  || { echo "test-channel-load: FAIL, the report stopped without naming the cut record"; \
	  tail -3 $(BUILD)/tests/channel_load_cut.log; exit 1; }
	@echo "test-channel-load: PASS, the report failed on guides cut short, as it must"
