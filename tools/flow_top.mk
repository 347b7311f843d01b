# Tool invocations of the top's layout, included by the Makefile after tools/flow.mk, whose
# stamp, router and FORCE it uses. Each stage runs again only when the md5 sums of its inputs
# change.

TOP := $(BUILD)/dtrig_top
TOP_NETLIST ?= $(TOP)/synth/netlist.v
TOP_SDC ?= constraints/dtrig_top.func.sdc

TOP_SCRIPTS := flow/dtrig_top/read.tcl flow/dtrig_top/settings.tcl flow/common/checks.tcl $(GRADE)
# The partition's views come from its routed layout, one corner a session (tools/flow.mk).
PORT_VIEWS := $(BUILD)/dtrig_port/views
TOP_VIEWS := $(PORT_VIEWS)/dtrig_port.lef $(PORT_VIEWS)/dtrig_port_SS.lib
TOP_ALL_VIEWS := $(TOP_VIEWS) $(PORT_VIEWS)/dtrig_port_TT.lib $(PORT_VIEWS)/dtrig_port_FF.lib
TOP_ENV := FLOW_TOP=dtrig_top FLOW_CORNER=SS FLOW_PORT_LEF=$(abspath $(PORT_VIEWS)/dtrig_port.lef) \
    FLOW_PORT_LIB=$(abspath $(PORT_VIEWS)/dtrig_port_SS.lib)

.PHONY: views-port floorplan-top grid-top place-top check-floorplan-top early-top-placed

views-port: $(TOP_ALL_VIEWS)
floorplan-top: $(TOP)/floorplan.odb
grid-top: $(TOP)/grid.odb
place-top: $(TOP)/repair.odb
check-floorplan-top: $(TOP)/floorplan_check.pass
early-top-placed: $(TOP)/early_placed.pass

# Floorplan, grid, scan flops, global placement, repair
$(TOP)/floorplan.md5: $(TOP_NETLIST) $(TOP_VIEWS) flow/dtrig_top/floorplan.tcl $(TOP_SCRIPTS) FORCE
	mkdir -p $(@D)/logs
	$(stamp)
$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.md5
	$(call router,$(TOP_ENV) FLOW_NETLIST=$(abspath $(TOP_NETLIST)) FLOW_OUTPUT_DB=floorplan.odb \
	    FLOW_OUTPUT_DEF=floorplan.def,flow/dtrig_top/floorplan.tcl,floorplan)
	grep '^floorplan:' $(@D)/logs/floorplan.log

$(TOP)/grid.md5: $(TOP)/floorplan.odb flow/dtrig_top/pdn.tcl $(TOP_SCRIPTS) FORCE
	$(stamp)
$(TOP)/grid.odb $(TOP)/grid.def &: $(TOP)/grid.md5
	$(call router,$(TOP_ENV) FLOW_INPUT_DB=floorplan.odb FLOW_OUTPUT_DB=grid.odb FLOW_OUTPUT_DEF=grid.def,flow/dtrig_top/pdn.tcl,grid)

$(TOP)/scan.md5: $(TOP)/grid.odb flow/common/scan_swap.tcl flow/common/read.tcl FORCE
	$(stamp)
$(TOP)/scan.odb: $(TOP)/scan.md5
	$(call router,FLOW_INPUT_DB=grid.odb FLOW_OUTPUT_DB=scan.odb,flow/common/scan_swap.tcl,scan)
	grep '^scan:' $(@D)/logs/scan.log

$(TOP)/place.md5: $(TOP)/scan.odb $(TOP_VIEWS) $(TOP_SDC) flow/dtrig_top/place.tcl flow/common/constraints.tcl $(TOP_SCRIPTS) FORCE
	$(stamp)
$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.md5
	$(call router,$(TOP_ENV) FLOW_SDC=$(abspath $(TOP_SDC)) FLOW_INPUT_DB=scan.odb FLOW_OUTPUT_DB=place.odb \
	    FLOW_OUTPUT_DEF=place.def,flow/dtrig_top/place.tcl,place)

$(TOP)/repair.md5: $(TOP)/place.odb $(TOP_VIEWS) $(TOP_SDC) flow/dtrig_top/repair.tcl flow/common/spares.tcl flow/common/constraints.tcl \
        flow/common/paths_by_unit.tcl $(TOP_SCRIPTS) FORCE
	$(stamp)
$(TOP)/repair.odb $(TOP)/placed.def $(TOP)/placed.v &: $(TOP)/repair.md5
	$(call router,$(TOP_ENV) FLOW_SDC=$(abspath $(TOP_SDC)) FLOW_INPUT_DB=place.odb FLOW_OUTPUT_DB=repair.odb \
	    FLOW_OUTPUT_DEF=placed.def FLOW_OUTPUT_NETLIST=placed.v FLOW_REPORTS=reports,flow/dtrig_top/repair.tcl,repair)
	cat $(@D)/reports/wns.rpt
	grep -A40 '^By unit pair' $(@D)/reports/paths_by_unit.rpt

# Floorplan held to the plan
$(TOP)/floorplan_check.pass: $(TOP)/placed.def $(TOP_VIEWS) scripts/check_floorplan_top.tcl flow/dtrig_top/settings.tcl
	$(call router,$(TOP_ENV) FLOW_INPUT_DB=repair.odb,scripts/check_floorplan_top.tcl,check_floorplan)
	touch $@

# Early sign-off on the placed top: constraints in every mode and corner, and taps
$(TOP)/early_placed.pass: $(TOP)/placed.def $(TOP_ALL_VIEWS) \
        signoff/dtrig_top_1250.toml signoff/dtrig_top.common.toml designs/dtrig_top.json $(TOP_SDC) constraints/dtrig_top.shift.sdc
	$(call early_run,dtrig_top_1250,$(TOP)/placed.def,$(@D))
	touch $@

# Layout stages after placement read both corners, with the partition's view at each
TOP_LAYOUT_ENV := FLOW_TOP=dtrig_top FLOW_PORT_VIEWS=$(abspath $(PORT_VIEWS)) FLOW_SDC=$(abspath $(TOP_SDC))
TOP_LAYOUT_COMMON := $(TOP_ALL_VIEWS) $(TOP_SDC) flow/dtrig_top/settings.tcl flow/common/read_corners.tcl \
    flow/common/checks.tcl flow/common/constraints.tcl flow/common/timing_reports.tcl $(GRADE)

.PHONY: trunk-top
trunk-top: $(TOP)/trunk.odb

# core_clk trunk and the gates at its leaves
$(TOP)/trunk.md5: $(TOP)/repair.odb flow/dtrig_top/trunk.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(TOP)/trunk.odb: $(TOP)/trunk.md5
	$(call router,$(TOP_LAYOUT_ENV) FLOW_INPUT_DB=repair.odb FLOW_OUTPUT_DB=trunk.odb,flow/dtrig_top/trunk.tcl,trunk)
	grep '^trunk:' $(@D)/logs/trunk.log

.PHONY: stitch-top
stitch-top: $(TOP)/stitch.odb

# Scan chains through the top's flops and the partitions' chains
$(TOP)/stitch.md5: $(TOP)/trunk.odb $(BUILD)/dtrig_port/reports/scan_chains.rpt flow/dtrig_top/scan_stitch.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(TOP)/stitch.odb: $(TOP)/stitch.md5
	mkdir -p $(@D)/reports
	$(call router,$(TOP_LAYOUT_ENV) FLOW_INPUT_DB=trunk.odb FLOW_OUTPUT_DB=stitch.odb FLOW_REPORTS=reports \
	    FLOW_PORT_CHAINS=$(abspath $(BUILD)/dtrig_port/reports/scan_chains.rpt),flow/dtrig_top/scan_stitch.tcl,stitch)
	grep '^scan:' $(@D)/logs/stitch.log

.PHONY: cts-top
cts-top: $(TOP)/cts.odb

# Clock trees below the trunk, branches levelled, repair at both corners
$(TOP)/cts.md5: $(TOP)/stitch.odb flow/dtrig_top/cts.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.md5
	$(call router,$(TOP_LAYOUT_ENV) FLOW_INPUT_DB=stitch.odb FLOW_OUTPUT_DB=cts.odb FLOW_REPORTS=reports,flow/dtrig_top/cts.tcl,cts)
	grep '^cts:' $(@D)/logs/cts.log
	cat $(@D)/reports/trunk_arrivals.rpt $(@D)/reports/cts_timing.rpt

.PHONY: route-top gds-top
route-top: $(TOP)/final.odb

# Global route and repair in functional mode, then shift hold on the routes
$(TOP)/groute.md5: $(TOP)/cts.odb flow/common/global_route.tcl tools/hooks/repair.tcl tools/hooks/routing.tcl \
    $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(TOP)/groute.odb: $(TOP)/groute.md5
	$(call router,$(TOP_LAYOUT_ENV) FLOW_INPUT_DB=cts.odb FLOW_OUTPUT_DB=groute.odb FLOW_REPORTS=reports,flow/common/global_route.tcl,groute)
	grep -A12 'Final congestion report' $(@D)/logs/groute.log
	cat $(@D)/reports/groute_timing.rpt

$(TOP)/scan_hold.md5: $(TOP)/groute.odb flow/dtrig_top/scan_hold.tcl flow/common/scan_hold.tcl constraints/dtrig_top.shift.sdc $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(TOP)/scan_hold.odb $(TOP)/scan_hold.guide &: $(TOP)/scan_hold.md5
	$(call router,$(TOP_LAYOUT_ENV) FLOW_SDC=$(CURDIR)/constraints/dtrig_top.shift.sdc FLOW_INPUT_DB=groute.odb \
	    FLOW_OUTPUT_DB=scan_hold.odb FLOW_OUTPUT_GUIDES=scan_hold.guide FLOW_REPORTS=reports,flow/dtrig_top/scan_hold.tcl,scan_hold)
	cat $(@D)/reports/scan_hold_timing.rpt

# Detailed route, fill and the hand-off files
$(TOP)/route.md5: $(TOP)/scan_hold.odb $(TOP)/scan_hold.guide flow/common/detailed_route.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(TOP)/route.odb: $(TOP)/route.md5
	$(call router,$(TOP_LAYOUT_ENV) FLOW_INPUT_DB=scan_hold.odb FLOW_INPUT_GUIDES=scan_hold.guide FLOW_OUTPUT_DB=route.odb \
	    FLOW_REPORTS=reports,flow/common/detailed_route.tcl,route)
	grep 'Number of violations' $(@D)/logs/route.log | tail -1

# Timing repair on the routed layout's extraction (ECO)
$(TOP)/eco.md5: $(TOP)/route.odb flow/dtrig_top/eco.tcl $(FLOW_REPAIR_HOOK) $(FLOW_ROUTING_HOOK) $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(TOP)/eco.odb: $(TOP)/eco.md5
	$(call router,$(TOP_LAYOUT_ENV) FLOW_INPUT_DB=route.odb FLOW_OUTPUT_DB=eco.odb FLOW_REPORTS=reports,flow/dtrig_top/eco.tcl,eco)
	cat $(@D)/reports/eco_timing.rpt

# A failed extraction (a short left by the router) keeps the written layout for inspection and sign-off.
.PRECIOUS: $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
$(TOP)/final.md5: $(TOP)/eco.odb flow/common/finish.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.md5
	$(call router,$(TOP_LAYOUT_ENV) FLOW_INPUT_DB=eco.odb FLOW_OUTPUT_DB=final.odb FLOW_OUTPUT_DEF=final.def \
	    FLOW_OUTPUT_NETLIST=final.v FLOW_OUTPUT_SPEF=final.spef FLOW_REPORTS=reports,flow/common/finish.tcl,finish)
	grep '^finish:' $(@D)/logs/finish.log
	cat $(@D)/reports/final_timing.rpt

# GDS merge in KLayout: kit cells and the partition's own GDS. The SRAM abstract has no layout in
# the platform, so its cells stay empty in the merge.
TOP_LEFS := $(PORT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(PORT_VIEWS)/dtrig_port.lef)
TOP_GDS_INPUTS := $(PORT_CELL_GDS) $(abspath $(BUILD)/dtrig_port/dtrig_port.gds)

# The partition's GDS by its make name too, so that a newer partition layout is streamed again first
$(TOP)/gds.md5: $(TOP)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_GDS_INPUTS) $(BUILD)/dtrig_port/dtrig_port.gds FORCE
	@$(stamp)
$(TOP)/dtrig_top.gds: $(TOP)/gds.md5
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(realpath $(@D)) \
	    --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(@D)/logs/klayout_tech.log 2>&1 || { tail -20 $(@D)/logs/klayout_tech.log; exit 1; }
	cd $(@D) && GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz -rd design_name=dtrig_top -rd in_def=final.def \
	    -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd out_file=dtrig_top.gds -rd tech_file=klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	! grep '^\[ERROR\]' $(@D)/logs/gds.log

gds-top: $(TOP)/dtrig_top.gds
