# Release 2.0's metal-only change (STATUS bit 1) on the base's routed top, with spare cells only.
# Included by the Makefile after tools/flow_top.mk, whose variables, stamp and router it uses.

ECO := $(BUILD)/dtrig_top_eco
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_LAYOUT_ENV := $(TOP_LAYOUT_ENV) FLOW_REPORTS=reports

.PHONY: synth-eco patch-eco eco-top
synth-eco: $(ECO)/synth/netlist.v
patch-eco: $(ECO)/spares.tcl

# Synthesis of the patched top, with the base's script and constraints
$(ECO)/synth/inputs.md5: $(ECO_SOURCES)/sources.md5 constraints/dtrig_top.func.sdc tools/synth.tcl tools/units.awk FORCE
	mkdir -p $(@D)
	@$(stamp)
$(ECO)/synth/netlist.v: $(ECO)/synth/inputs.md5
	printf '%s\n' $(abspath $(ECO_RTL)) > $(@D)/sources.f
	$(SYNTHESIS) tools/synth.tcl dtrig_top $(@D) constraints/dtrig_top.func.sdc $(@D)/sources.f dtrig_port > $(@D)/synth.log 2>&1 \
	    || { tail -25 $(@D)/synth.log; exit 1; }
	awk -f tools/units.awk $@ > $(@D)/cells_by_unit.rpt

# Changed and added registers: their cones in both RTLs, read by Yosys into single-bit cells
ECO_RTL_MODELS := tb/kit_cells.sv model/fakeram_256x128.sv
$(ECO)/rtl.md5: $(TOP_RTL) $(ECO_SOURCES)/sources.md5 $(ECO_RTL_MODELS) scripts/eco_rtl_cells.tcl FORCE
	mkdir -p $(@D)
	@$(stamp)
$(ECO)/rtl_base.json $(ECO)/rtl_patched.json &: $(ECO)/rtl.md5
	printf '%s\n' $(abspath $(ECO_RTL_MODELS) $(TOP_RTL)) > $(@D)/rtl_base.f
	printf '%s\n' $(abspath $(ECO_RTL_MODELS) $(ECO_RTL)) > $(@D)/rtl_patched.f
	ECO_ARGS="$(@D)/rtl_base.f dtrig_top $(@D)/rtl_base.json" yosys -q -l $(@D)/rtl_base.log -c scripts/eco_rtl_cells.tcl
	ECO_ARGS="$(@D)/rtl_patched.f dtrig_top $(@D)/rtl_patched.json" yosys -q -l $(@D)/rtl_patched.log -c scripts/eco_rtl_cells.tcl

$(ECO)/patch.md5: $(TOP)/synth/netlist.v $(ECO)/synth/netlist.v $(ECO)/rtl_base.json $(ECO)/rtl_patched.json \
        $(PORT_VIEWS)/dtrig_port.lef scripts/eco_cones.py scripts/netlist.py FORCE
	@$(stamp)
$(ECO)/patch.json: $(ECO)/patch.md5
	python3 scripts/eco_cones.py $(TOP)/synth/netlist.v $(ECO)/synth/netlist.v --old-rtl $(ECO)/rtl_base.json \
	    --new-rtl $(ECO)/rtl_patched.json --lef $(PORT_VIEWS)/dtrig_port.lef --patch $@ > $(@D)/patch.rpt 2>&1 \
	    || { cat $(@D)/patch.rpt; exit 1; }
	cat $(@D)/patch.rpt

# The spare patch: the changed registers' functions from nets of the routed base and spare gates
ECO_LIBERTY := $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz)) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
$(ECO)/spares.md5: $(TOP)/final.v $(TOP)/reports/spares.rpt $(ECO)/synth/netlist.v $(ECO)/patch.json $(PORT_VIEWS)/dtrig_port.lef \
        scripts/eco_spares.py scripts/eco_cones.py scripts/netlist.py FORCE
	@$(stamp)
$(ECO)/spares.json $(ECO)/spares.tcl &: $(ECO)/spares.md5
	python3 scripts/eco_spares.py $(TOP)/final.v $(ECO)/synth/netlist.v --patch $(ECO)/patch.json \
	    --lef $(PORT_VIEWS)/dtrig_port.lef $(addprefix --liberty ,$(ECO_LIBERTY)) --unit u_ring_master. \
	    --spares $(TOP)/reports/spares.rpt --near core --reach 40 \
	    --out $(ECO)/spares.json --tcl $(ECO)/spares.tcl > $(@D)/spares.rpt 2>&1 || { cat $(@D)/spares.rpt; exit 1; }
	grep -v 'unchanged function' $(@D)/spares.rpt

# Step 1: spares take the patch in the base's routed database
$(ECO)/edit.md5: $(TOP)/final.odb $(ECO)/spares.tcl flow/dtrig_top/eco_edit.tcl $(TOP_LAYOUT_COMMON) FORCE
	mkdir -p $(@D)/logs $(@D)/reports
	@$(stamp)
$(ECO)/edit.odb: $(ECO)/edit.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_INPUT_DB=$(abspath $(TOP)/final.odb) FLOW_SPARE_PATCH=$(abspath $(ECO)/spares.tcl) \
	    FLOW_OUTPUT_DB=edit.odb,flow/dtrig_top/eco_edit.tcl,eco_edit)
	grep '^eco:' $(@D)/logs/eco_edit.log

# Step 2: the used spare flops into the scan chains
$(ECO)/stitch.md5: $(ECO)/edit.odb $(TOP)/reports/scan_chains.rpt flow/dtrig_top/eco_stitch.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(ECO)/stitch.odb $(ECO)/reports/scan_chains.rpt &: $(ECO)/stitch.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_INPUT_DB=edit.odb FLOW_CHAINS_IN=$(abspath $(TOP)/reports/scan_chains.rpt) \
	    FLOW_OUTPUT_DB=stitch.odb,flow/dtrig_top/eco_stitch.tcl,eco_stitch)
	grep '^eco:' $(@D)/logs/eco_stitch.log

# Step 3: routing of the nets that changed
$(ECO)/route.md5: $(ECO)/stitch.odb flow/dtrig_top/eco_route.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(ECO)/route.odb: $(ECO)/route.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_INPUT_DB=stitch.odb FLOW_START_NETS=reports/start_nets.txt \
	    FLOW_OUTPUT_DB=route.odb,flow/dtrig_top/eco_route.tcl,eco_route)
	grep '^eco:' $(@D)/logs/eco_route.log
	grep 'Number of violations' $(@D)/logs/eco_route.log | tail -1

# Step 4: final checks, extraction and the hand-off files, as for the base
.PRECIOUS: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v
$(ECO)/final.md5: $(ECO)/route.odb flow/common/finish.tcl $(TOP_LAYOUT_COMMON) FORCE
	@$(stamp)
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/final.md5
	$(call router,$(ECO_LAYOUT_ENV) FLOW_INPUT_DB=route.odb FLOW_OUTPUT_DB=final.odb FLOW_OUTPUT_DEF=final.def \
	    FLOW_OUTPUT_NETLIST=final.v FLOW_OUTPUT_SPEF=final.spef,flow/common/finish.tcl,finish)
	grep '^finish:' $(@D)/logs/finish.log
	cat $(@D)/reports/final_timing.rpt

# GDS merge, as for the base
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
