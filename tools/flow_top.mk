# Tool invocations of the top's layout, included by the Makefile after tools/flow.mk, whose
# stamp, router and FORCE it uses. Each stage runs again only when the md5 sums of its inputs
# change.

TOP := $(BUILD)/dtrig_top
TOP_NETLIST ?= $(TOP)/synth/netlist.v
TOP_SDC ?= constraints/dtrig_top.func.sdc

TOP_SCRIPTS := flow/dtrig_top/read.tcl flow/dtrig_top/settings.tcl flow/common/checks.tcl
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

$(TOP)/repair.md5: $(TOP)/place.odb $(TOP_VIEWS) $(TOP_SDC) flow/dtrig_top/repair.tcl flow/common/constraints.tcl \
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
        signoff/dtrig_top.toml designs/dtrig_top.json $(TOP_SDC) constraints/dtrig_top.shift.sdc
	$(SIGNOFF) run signoff/dtrig_top.toml --early $(TOP)/placed.def > $(TOP)/early_placed.log 2>&1 || { tail -40 $(TOP)/early_placed.log; exit 1; }
	tail -40 $(TOP)/early_placed.log
	touch $@
