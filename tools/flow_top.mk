# Tool invocations of the top's layout, included by the Makefile after tools/flow.mk, whose
# stamp, router and FORCE it uses. Each stage runs again only when the md5 sums of its inputs
# change.

TOP := $(BUILD)/dtrig_top
TOP_NETLIST ?= $(TOP)/synth/netlist.v
TOP_SDC ?= constraints/dtrig_top.func.sdc
PORT_PLACED_DB ?= $(BUILD)/dtrig_port/repair.odb
PORT_SDC ?= constraints/dtrig_port.func.sdc

TOP_SCRIPTS := flow/dtrig_top/read.tcl flow/dtrig_top/settings.tcl flow/common/checks.tcl
TOP_VIEWS := $(TOP)/views/dtrig_port.lef $(TOP)/views/dtrig_port_SS.lib
TOP_ENV := FLOW_TOP=dtrig_top FLOW_CORNER=SS FLOW_PORT_LEF=$(abspath $(TOP)/views/dtrig_port.lef) \
    FLOW_PORT_LIB=$(abspath $(TOP)/views/dtrig_port_SS.lib)

.PHONY: views-port floorplan-top grid-top place-top check-floorplan-top early-top-placed

views-port: $(TOP_VIEWS) $(TOP)/views/dtrig_port_TT.lib $(TOP)/views/dtrig_port_FF.lib
floorplan-top: $(TOP)/floorplan.odb
grid-top: $(TOP)/grid.odb
place-top: $(TOP)/repair.odb
check-floorplan-top: $(TOP)/floorplan_check.pass
early-top-placed: $(TOP)/early_placed.pass

# Partition views from its placed database, one corner a session
$(TOP)/views/inputs.md5: $(PORT_PLACED_DB) $(PORT_SDC) flow/dtrig_top/views_port.tcl flow/dtrig_top/read.tcl FORCE
	mkdir -p $(@D)/logs
	$(stamp)
$(TOP_VIEWS) &: $(TOP)/views/inputs.md5
	$(call router,FLOW_CORNER=SS FLOW_INPUT_DB=$(abspath $(PORT_PLACED_DB)) FLOW_SDC=$(abspath $(PORT_SDC)) \
	    FLOW_VIEWS=$(abspath $(@D)),flow/dtrig_top/views_port.tcl,views_SS)
$(TOP)/views/dtrig_port_TT.lib $(TOP)/views/dtrig_port_FF.lib: $(TOP)/views/dtrig_port_%.lib: $(TOP)/views/inputs.md5
	$(call router,FLOW_CORNER=$* FLOW_INPUT_DB=$(abspath $(PORT_PLACED_DB)) FLOW_SDC=$(abspath $(PORT_SDC)) \
	    FLOW_VIEWS=$(abspath $(@D)),flow/dtrig_top/views_port.tcl,views_$*)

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
$(TOP)/early_placed.pass: $(TOP)/placed.def $(TOP_VIEWS) $(TOP)/views/dtrig_port_TT.lib $(TOP)/views/dtrig_port_FF.lib \
        signoff/dtrig_top.toml designs/dtrig_top.json $(TOP_SDC) constraints/dtrig_top.shift.sdc
	$(SIGNOFF) run signoff/dtrig_top.toml --early $(TOP)/placed.def > $(TOP)/early_placed.log 2>&1 || { tail -40 $(TOP)/early_placed.log; exit 1; }
	tail -40 $(TOP)/early_placed.log
	touch $@
