# Release 1.2: the holdoff ECO on release 1.1's routed top. Included by the Makefile after
# tools/flow_top.mk, whose variables, stamp and router it uses.

ECO := $(BUILD)/dtrig_top_eco
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_LAYOUT_ENV := $(TOP_LAYOUT_ENV) FLOW_REPORTS=reports

.PHONY: synth-eco patch-eco eco-top
synth-eco: $(ECO)/synth/netlist.v
patch-eco: $(ECO)/patch.json

# Synthesis of the patched top, with the script and constraints of release 1.1
$(ECO)/synth/inputs.md5: $(ECO_SOURCES)/sources.md5 constraints/dtrig_top.func.sdc tools/synth.tcl tools/units.awk FORCE
	mkdir -p $(@D)
	@$(stamp)
$(ECO)/synth/netlist.v: $(ECO)/synth/inputs.md5
	printf '%s\n' $(abspath $(ECO_RTL)) > $(@D)/sources.f
	$(SYNTHESIS) tools/synth.tcl dtrig_top $(@D) constraints/dtrig_top.func.sdc $(@D)/sources.f dtrig_port > $(@D)/synth.log 2>&1 \
	    || { tail -25 $(@D)/synth.log; exit 1; }
	awk -f tools/units.awk $@ > $(@D)/cells_by_unit.rpt

# Register cones of both RTLs as single-bit cells, and the patch: the changed registers' cones
ECO_RTL_MODELS := tb/kit_cells.sv model/fakeram_256x128.sv
$(ECO)/rtl.md5: $(TOP_RTL) $(ECO_SOURCES)/sources.md5 $(ECO_RTL_MODELS) scripts/eco_rtl_cells.tcl FORCE
	mkdir -p $(@D)
	@$(stamp)
$(ECO)/rtl_frozen.json $(ECO)/rtl_patched.json &: $(ECO)/rtl.md5
	printf '%s\n' $(abspath $(ECO_RTL_MODELS) $(TOP_RTL)) > $(@D)/rtl_frozen.f
	printf '%s\n' $(abspath $(ECO_RTL_MODELS) $(ECO_RTL)) > $(@D)/rtl_patched.f
	ECO_ARGS="$(@D)/rtl_frozen.f dtrig_top $(@D)/rtl_frozen.json" yosys -q -l $(@D)/rtl_frozen.log -c scripts/eco_rtl_cells.tcl
	ECO_ARGS="$(@D)/rtl_patched.f dtrig_top $(@D)/rtl_patched.json" yosys -q -l $(@D)/rtl_patched.log -c scripts/eco_rtl_cells.tcl

$(ECO)/patch.md5: $(TOP)/synth/netlist.v $(ECO)/synth/netlist.v $(ECO)/rtl_frozen.json $(ECO)/rtl_patched.json \
        $(PORT_VIEWS)/dtrig_port.lef scripts/eco_cones.py scripts/netlist.py FORCE
	@$(stamp)
$(ECO)/patch.json $(ECO)/patch.tcl &: $(ECO)/patch.md5
	python3 scripts/eco_cones.py $(TOP)/synth/netlist.v $(ECO)/synth/netlist.v --old-rtl $(ECO)/rtl_frozen.json \
	    --new-rtl $(ECO)/rtl_patched.json --lef $(PORT_VIEWS)/dtrig_port.lef --patch $(ECO)/patch.json \
	    --tcl $(ECO)/patch.tcl > $(@D)/patch.rpt 2>&1 \
	    || { cat $(@D)/patch.rpt; exit 1; }
	cat $(@D)/patch.rpt

# Step 1: the patch into 1.1's routed database, the replaced cones swept
$(ECO)/edit.md5: $(TOP)/final.odb $(ECO)/patch.tcl flow/dtrig_top/eco_edit.tcl $(TOP_LAYOUT_COMMON) FORCE
	mkdir -p $(@D)/logs $(@D)/reports
	@$(stamp)
$(ECO)/edit.odb: $(ECO)/edit.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_INPUT_DB=$(abspath $(TOP)/final.odb) FLOW_ECO_PATCH=$(abspath $(ECO)/patch.tcl) \
	    FLOW_OUTPUT_DB=edit.odb,flow/dtrig_top/eco_edit.tcl,eco_edit)
	grep '^eco:' $(@D)/logs/eco_edit.log

# Step 2: scan and clock pins of the added flops
$(ECO)/stitch.md5: $(ECO)/edit.odb $(TOP)/reports/scan_chains.rpt flow/dtrig_top/eco_stitch.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(ECO)/stitch.odb $(ECO)/reports/scan_chains.rpt &: $(ECO)/stitch.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_INPUT_DB=edit.odb FLOW_ECO_PATCH=$(abspath $(ECO)/patch.tcl) \
	    FLOW_CHAINS_IN=$(abspath $(TOP)/reports/scan_chains.rpt) FLOW_OUTPUT_DB=stitch.odb,flow/dtrig_top/eco_stitch.tcl,eco_stitch)
	grep '^eco: chain' $(@D)/logs/eco_stitch.log

# Step 3: placement of the new cells with the start cells locked
$(ECO)/place.md5: $(ECO)/stitch.odb flow/dtrig_top/eco_place.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(ECO)/place.odb: $(ECO)/place.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_INPUT_DB=stitch.odb FLOW_OUTPUT_DB=place.odb,flow/dtrig_top/eco_place.tcl,eco_place)
	grep '^eco:' $(@D)/logs/eco_place.log

# Step 4 and 5: repair in functional mode, then hold in shift on the scan links
$(ECO)/repair.md5: $(ECO)/place.odb flow/dtrig_top/eco_repair.tcl tools/hooks/repair.tcl flow/common/timing_reports.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(ECO)/repair.odb: $(ECO)/repair.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_ECO_MODE=func FLOW_INPUT_DB=place.odb FLOW_ECO_PATCH=$(abspath $(ECO)/patch.tcl) \
	    FLOW_START_CELLS=reports/start_cells.txt FLOW_START_NETS=reports/start_nets.txt FLOW_OUTPUT_DB=repair.odb,flow/dtrig_top/eco_repair.tcl,eco_repair)
	grep '^eco:' $(@D)/logs/eco_repair.log
	cat $(@D)/reports/eco_func_before_repair_timing.rpt $(@D)/reports/eco_func_timing.rpt

$(ECO)/scan_hold.md5: $(ECO)/repair.odb flow/dtrig_top/eco_repair.tcl constraints/dtrig_top.shift.sdc $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(ECO)/scan_hold.odb: $(ECO)/scan_hold.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_SDC=$(CURDIR)/constraints/dtrig_top.shift.sdc FLOW_ECO_MODE=shift \
	    FLOW_INPUT_DB=repair.odb FLOW_ECO_PATCH=$(abspath $(ECO)/patch.tcl) FLOW_START_CELLS=reports/start_cells.txt FLOW_START_NETS=reports/start_nets.txt \
	    FLOW_OUTPUT_DB=scan_hold.odb,flow/dtrig_top/eco_repair.tcl,eco_scan_hold)
	grep '^eco:' $(@D)/logs/eco_scan_hold.log
	cat $(@D)/reports/eco_shift_before_repair_timing.rpt $(@D)/reports/eco_shift_timing.rpt

# Step 6: routing of the nets that changed
$(ECO)/route.md5: $(ECO)/scan_hold.odb flow/dtrig_top/eco_route.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(ECO)/route.odb: $(ECO)/route.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_INPUT_DB=scan_hold.odb FLOW_START_NETS=reports/start_nets.txt \
	    FLOW_OUTPUT_DB=route.odb,flow/dtrig_top/eco_route.tcl,eco_route)
	grep '^eco:' $(@D)/logs/eco_route.log
	grep 'Number of violations' $(@D)/logs/eco_route.log | tail -1

# Step 7: fill, final checks, extraction and the hand-off files, as for release 1.1
.PRECIOUS: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v
$(ECO)/final.md5: $(ECO)/route.odb flow/common/finish.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/final.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_INPUT_DB=route.odb FLOW_OUTPUT_DB=final.odb FLOW_OUTPUT_DEF=final.def \
	    FLOW_OUTPUT_NETLIST=final.v FLOW_OUTPUT_SPEF=final.spef,flow/common/finish.tcl,finish)
	grep '^finish:' $(@D)/logs/finish.log
	cat $(@D)/reports/final_timing.rpt

# GDS merge, as for release 1.1
$(ECO)/gds.md5: $(ECO)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_GDS_INPUTS) FORCE
	@$(stamp)
$(ECO)/dtrig_top.gds: $(ECO)/gds.md5
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(realpath $(@D)) \
	    --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(@D)/logs/klayout_tech.log 2>&1 || { tail -20 $(@D)/logs/klayout_tech.log; exit 1; }
	cd $(@D) && GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz -rd design_name=dtrig_top -rd in_def=final.def \
	    -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd out_file=dtrig_top.gds -rd tech_file=klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	! grep '^\[ERROR\]' $(@D)/logs/gds.log

eco-top: $(ECO)/dtrig_top.gds

# The sign-off's [frozen] table, committed; this target writes it again from the edit step
.PHONY: frozen-eco
frozen-eco: $(ECO)/edit.odb
	python3 scripts/eco_frozen.py $(ECO)/reports/eco_edit.rpt $(ECO)/patch.json signoff/dtrig_top_eco.frozen.toml
