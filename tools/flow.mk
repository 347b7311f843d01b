# Tool invocations of the flow, included by the Makefile.
# Every stage runs again only when the content of its inputs changes: each has a stamp file of
# md5 sums that is rewritten only when a sum differs.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS := 8

SYNTHESIS := gatesyn
ROUTER := laypnr -exit
EQUIVALENCE := eqcheck
SIGNOFF := signoff

export PLATFORM_DIR
export FLOW_DIR := $(CURDIR)/flow
export FLOW_REPAIR_HOOK := $(CURDIR)/tools/hooks/repair.tcl
export FLOW_ROUTING_HOOK := $(CURDIR)/tools/hooks/routing.tcl

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_2*.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_2*.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_2*.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_2*.lib.gz))

# RTL of each level, as its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
PORT_RTL := $(call design_files,dtrig_port)
TOP_RTL := $(call design_files,dtrig_top)

# The grade's periods reach the constraints through the environment, so a stage runs again when they change
GRADE := $(BUILD)/grade.txt
$(shell mkdir -p $(BUILD); echo "core_clk $(CORE_PERIOD_PS) ps, lnk_clk $(LINK_PERIOD_PS) ps" > $(GRADE).new; \
    cmp -s $(GRADE).new $(GRADE) || mv $(GRADE).new $(GRADE); rm -f $(GRADE).new)

FLOW_COMMON := flow/common/read.tcl flow/common/checks.tcl flow/common/constraints.tcl $(GRADE)

stamp = md5sum $(filter-out FORCE,$^) > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new
router = cd $(@D) && $(1) $(ROUTER) $(CURDIR)/$(2) > logs/$(3).log 2>&1 || { tail -25 logs/$(3).log; exit 1; }

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

# Synthesis: TOP, RTL list, SDC, black box
define synthesis
$(BUILD)/$(1)/synth/inputs.md5: $(2) designs/$(1).json constraints/$(1).func.sdc tools/synth.tcl tools/units.awk $(GRADE) FORCE
	mkdir -p $$(@D)
	@$$(stamp)

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/inputs.md5
	printf '%s\n' $(abspath $(2)) > $$(@D)/sources.f
	$(SYNTHESIS) tools/synth.tcl $(1) $$(@D) constraints/$(1).func.sdc $$(@D)/sources.f $(3) > $$(@D)/synth.log 2>&1 \
	    || { tail -25 $$(@D)/synth.log; exit 1; }
	awk -f tools/units.awk $$@ > $$(@D)/cells_by_unit.rpt
	cat $$(@D)/cells_by_unit.rpt
endef

$(eval $(call synthesis,dtrig_port,$(PORT_RTL),))
$(eval $(call synthesis,dtrig_top,$(TOP_RTL),dtrig_port))

# Port partition layout
PORT := $(BUILD)/dtrig_port
PORT_ENV := FLOW_TOP=dtrig_port FLOW_SDC=$(CURDIR)/constraints/dtrig_port.func.sdc

$(PORT)/floorplan.md5: $(PORT)/synth/netlist.v flow/dtrig_port/floorplan.tcl flow/dtrig_port/pins.tcl flow/dtrig_port/settings.tcl \
    $(FLOW_COMMON) FORCE
	mkdir -p $(@D)/logs
	@$(stamp)
$(PORT)/floorplan.odb: $(PORT)/floorplan.md5
	$(call router,$(PORT_ENV) FLOW_NETLIST=synth/netlist.v FLOW_OUTPUT_DB=floorplan.odb,flow/dtrig_port/floorplan.tcl,floorplan)
	grep '^floorplan:' $(@D)/logs/floorplan.log

$(PORT)/taps.md5: $(PORT)/floorplan.odb flow/common/taps.tcl flow/dtrig_port/settings.tcl $(FLOW_COMMON) FORCE
	@$(stamp)
$(PORT)/taps.odb: $(PORT)/taps.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=floorplan.odb FLOW_OUTPUT_DB=taps.odb,flow/common/taps.tcl,taps)

$(PORT)/grid.md5: $(PORT)/taps.odb flow/common/grid.tcl flow/dtrig_port/settings.tcl $(FLOW_COMMON) FORCE
	@$(stamp)
$(PORT)/grid.odb: $(PORT)/grid.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=taps.odb FLOW_OUTPUT_DB=grid.odb,flow/common/grid.tcl,grid)

$(PORT)/scan.md5: $(PORT)/grid.odb flow/common/scan_swap.tcl $(FLOW_COMMON) FORCE
	@$(stamp)
$(PORT)/scan.odb: $(PORT)/scan.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=grid.odb FLOW_OUTPUT_DB=scan.odb,flow/common/scan_swap.tcl,scan)
	grep '^scan:' $(@D)/logs/scan.log

$(PORT)/place.md5: $(PORT)/scan.odb flow/common/place.tcl flow/dtrig_port/settings.tcl constraints/dtrig_port.func.sdc $(FLOW_COMMON) FORCE
	@$(stamp)
$(PORT)/place.odb: $(PORT)/place.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=scan.odb FLOW_OUTPUT_DB=place.odb,flow/common/place.tcl,place)

$(PORT)/repair.md5: $(PORT)/place.odb flow/common/repair.tcl flow/common/paths_by_unit.tcl flow/common/spares.tcl flow/dtrig_port/settings.tcl \
        constraints/dtrig_port.func.sdc $(FLOW_COMMON) FORCE
	@$(stamp)
$(PORT)/repair.odb $(PORT)/placed.def $(PORT)/placed.v &: $(PORT)/repair.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=place.odb FLOW_OUTPUT_DB=repair.odb FLOW_OUTPUT_DEF=placed.def \
	    FLOW_OUTPUT_NETLIST=placed.v FLOW_REPORTS=reports,flow/common/repair.tcl,repair)
	cat $(@D)/reports/wns.rpt

# Scan chains by location, then clock trees and repair at both corners
LAYOUT_COMMON := flow/common/read_corners.tcl flow/common/checks.tcl flow/common/constraints.tcl flow/common/timing_reports.tcl $(GRADE)

$(PORT)/stitch.md5: $(PORT)/repair.odb flow/common/scan_stitch.tcl flow/dtrig_port/settings.tcl constraints/dtrig_port.func.sdc \
        $(FLOW_COMMON) FORCE
	@$(stamp)
$(PORT)/stitch.odb: $(PORT)/stitch.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=repair.odb FLOW_OUTPUT_DB=stitch.odb FLOW_REPORTS=reports,flow/common/scan_stitch.tcl,stitch)
	grep '^scan:' $(@D)/logs/stitch.log

$(PORT)/cts.md5: $(PORT)/stitch.odb flow/common/cts.tcl flow/dtrig_port/settings.tcl constraints/dtrig_port.func.sdc $(LAYOUT_COMMON) FORCE
	@$(stamp)
$(PORT)/cts.odb: $(PORT)/cts.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=stitch.odb FLOW_OUTPUT_DB=cts.odb FLOW_REPORTS=reports,flow/common/cts.tcl,cts)
	cat $(@D)/reports/cts_timing.rpt

# Global route and repair in functional mode, then shift hold on the routes
$(PORT)/groute.md5: $(PORT)/cts.odb flow/common/global_route.tcl tools/hooks/repair.tcl tools/hooks/routing.tcl flow/dtrig_port/settings.tcl constraints/dtrig_port.func.sdc \
        $(LAYOUT_COMMON) FORCE
	@$(stamp)
$(PORT)/groute.odb: $(PORT)/groute.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=cts.odb FLOW_OUTPUT_DB=groute.odb FLOW_REPORTS=reports,flow/common/global_route.tcl,groute)
	grep -A12 'Final congestion report' $(@D)/logs/groute.log
	cat $(@D)/reports/groute_timing.rpt

$(PORT)/scan_hold.md5: $(PORT)/groute.odb flow/common/scan_hold.tcl flow/dtrig_port/settings.tcl constraints/dtrig_port.shift.sdc \
        $(LAYOUT_COMMON) FORCE
	@$(stamp)
$(PORT)/scan_hold.odb $(PORT)/scan_hold.guide &: $(PORT)/scan_hold.md5
	$(call router,FLOW_TOP=dtrig_port FLOW_SDC=$(CURDIR)/constraints/dtrig_port.shift.sdc FLOW_INPUT_DB=groute.odb \
	    FLOW_OUTPUT_DB=scan_hold.odb FLOW_OUTPUT_GUIDES=scan_hold.guide FLOW_REPORTS=reports,flow/common/scan_hold.tcl,scan_hold)
	cat $(@D)/reports/scan_hold_timing.rpt

# Detailed route, fill and the hand-off files
$(PORT)/route.md5: $(PORT)/scan_hold.odb $(PORT)/scan_hold.guide flow/common/detailed_route.tcl flow/dtrig_port/settings.tcl \
        constraints/dtrig_port.func.sdc $(LAYOUT_COMMON) FORCE
	@$(stamp)
$(PORT)/route.odb: $(PORT)/route.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=scan_hold.odb FLOW_INPUT_GUIDES=scan_hold.guide FLOW_OUTPUT_DB=route.odb \
	    FLOW_REPORTS=reports,flow/common/detailed_route.tcl,route)
	grep 'Number of violations' $(@D)/logs/route.log | tail -1

$(PORT)/final.md5: $(PORT)/route.odb flow/common/finish.tcl flow/dtrig_port/settings.tcl constraints/dtrig_port.func.sdc \
        $(LAYOUT_COMMON) FORCE
	@$(stamp)
$(PORT)/final.odb $(PORT)/final.def $(PORT)/final.v $(PORT)/final.spef &: $(PORT)/final.md5
	$(call router,$(PORT_ENV) FLOW_INPUT_DB=route.odb FLOW_OUTPUT_DB=final.odb FLOW_OUTPUT_DEF=final.def \
	    FLOW_OUTPUT_NETLIST=final.v FLOW_OUTPUT_SPEF=final.spef FLOW_REPORTS=reports,flow/common/finish.tcl,finish)
	grep '^finish:' $(@D)/logs/finish.log
	cat $(@D)/reports/final_timing.rpt

# GDS merge in KLayout, with the platform's layer map and LEF paths resolved from the DEF's folder
PORT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORT_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PORT)/gds.md5: $(PORT)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $(PORT_CELL_GDS) FORCE
	@$(stamp)
$(PORT)/dtrig_port.gds: $(PORT)/gds.md5
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(PORT_LEFS) --reference-dir $(realpath $(@D)) \
	    --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(@D)/logs/klayout_tech.log 2>&1 || { tail -20 $(@D)/logs/klayout_tech.log; exit 1; }
	cd $(@D) && klayout -zz -rd design_name=dtrig_port -rd in_def=final.def -rd in_files="$(PORT_CELL_GDS)" \
	    -rd seal_file="" -rd out_file=dtrig_port.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	! grep '^\[ERROR\]' $(@D)/logs/gds.log

# Views of the routed partition for the top, one corner a session
$(PORT)/views/inputs.md5: $(PORT)/final.odb $(PORT)/final.spef constraints/dtrig_port.func.sdc flow/common/views.tcl \
        flow/common/read_corners.tcl FORCE
	mkdir -p $(@D)/logs
	@$(stamp)
$(PORT)/views/dtrig_port.lef $(PORT)/views/dtrig_port_SS.lib &: $(PORT)/views/inputs.md5
	$(call router,$(PORT_ENV) FLOW_CORNER=SS FLOW_INPUT_DB=$(abspath $(PORT)/final.odb) FLOW_SPEF=$(abspath $(PORT)/final.spef) \
	    FLOW_VIEWS=$(abspath $(@D)),flow/common/views.tcl,views_SS)
$(PORT)/views/dtrig_port_TT.lib $(PORT)/views/dtrig_port_FF.lib: $(PORT)/views/dtrig_port_%.lib: $(PORT)/views/inputs.md5
	$(call router,$(PORT_ENV) FLOW_CORNER=$* FLOW_INPUT_DB=$(abspath $(PORT)/final.odb) FLOW_SPEF=$(abspath $(PORT)/final.spef) \
	    FLOW_VIEWS=$(abspath $(@D)),flow/common/views.tcl,views_$*)

# Equivalence of the synthesized and the placed port netlists with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
EQ_DIR = $(realpath $(BUILD))/dtrig_port/equivalence

define equivalence_job
	mkdir -p $(EQ_DIR)/in
	cp $(PORT)/synth/reference.v $(PORT)/synth/reference.v.boxes $(EQ_DIR)/in/
	cp $(1) $(EQ_DIR)/in/$(2).v
	rm -rf $(EQ_DIR)/in/stages && cp -r $(PORT)/synth/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/$(2).v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'dtrig_port'"; \
	  echo "verilog_design2_top: 'dtrig_port'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'lnk_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: '$(2).json'"; } > $(EQ_DIR)/$(2).yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config $(2).yaml > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	tail -3 $(EQ_DIR)/$(2).log
endef
comma := ,

$(PORT)/equivalence/synth.pass: $(PORT)/synth/netlist.v
	$(call equivalence_job,$(PORT)/synth/netlist.v,synth)
	touch $@

# Until the chains are stitched the scan inputs are open, which the checker refuses; the copy ties
# them low, and scan_en is held at 0 anyway.
$(PORT)/equivalence/placed.pass: $(PORT)/placed.v $(PORT)/synth/netlist.v
	mkdir -p $(@D)
	perl -0pe 's/(SDFHx\d_ASAP7_75t_\w+\s[^;]*?)\)\);/index($$1, ".SI(") < 0 ? "$$1),\n    .SI(1'"'"'b0));" : "$$1));"/ge' \
	    $(PORT)/placed.v > $(@D)/placed_tied.v
	$(call equivalence_job,$(@D)/placed_tied.v,placed)
	touch $@

# Early sign-off at both grades: constraints and taps on the placed port, constraints on the top's netlist
early_run = $(SIGNOFF) run signoff/$(1).toml --early $(2) --out $(BUILD)/signoff/$(1)_early -j $(THREADS) > $(3)/early_$(1).log 2>&1 \
    || { tail -40 $(3)/early_$(1).log; exit 1; }; tail -40 $(3)/early_$(1).log
$(PORT)/early.pass: $(PORT)/placed.def signoff/dtrig_port.toml signoff/dtrig_port_1250.toml signoff/dtrig_port.common.toml \
        designs/dtrig_port.json constraints/dtrig_port.func.sdc constraints/dtrig_port.shift.sdc
	$(call early_run,dtrig_port,$(PORT)/placed.def,$(@D))
	$(call early_run,dtrig_port_1250,$(PORT)/placed.def,$(@D))
	touch $@

$(BUILD)/dtrig_top/early.pass: $(BUILD)/dtrig_top/synth/netlist.v signoff/dtrig_top.toml signoff/dtrig_top_1250.toml \
        signoff/dtrig_top.common.toml designs/dtrig_top.json constraints/dtrig_top.func.sdc constraints/dtrig_top.shift.sdc
	$(call early_run,dtrig_top,$(BUILD)/dtrig_top/synth/netlist.v,$(@D))
	$(call early_run,dtrig_top_1250,$(BUILD)/dtrig_top/synth/netlist.v,$(@D))
	touch $@

# Floorplan held to the plan
$(PORT)/floorplan_check.pass: $(PORT)/placed.def scripts/check_floorplan.tcl flow/dtrig_port/settings.tcl
	tclsh scripts/check_floorplan.tcl $(PORT)/placed.def flow/dtrig_port/settings.tcl
	touch $@

# Four-state reset check in the simulator: from an unknown start, every reset at its minimum length,
# then no control output may be unknown. The test fails with +core_reset_cycles=1.
RESET_X_SOURCES := $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv) model/fakeram_256x128.sv tb/kit_cells.sv tests/cases/reset_x_tb.sv

.PHONY: reset-x
reset-x:
	mkdir -p $(BUILD)/reset_x
	printf '%s\n' $(abspath $(RESET_X_SOURCES)) > $(BUILD)/reset_x/files.f
	cd $(BUILD)/reset_x && poppy sim --threads $(THREADS) --build-threads $(THREADS) -f files.f --top reset_x_tb > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	grep -q "RESET X PASS" $(BUILD)/reset_x/sim.log || { tail -20 $(BUILD)/reset_x/sim.log; exit 1; }
	tail -1 $(BUILD)/reset_x/sim.log

