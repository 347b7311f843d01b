# The project's own checks of the targets that sign-off does not measure, included by the Makefile
# after tools/flow.mk, whose ROUTER and THREADS they use. Each check prints its table, keeps it in
# $(CHECKS) and fails on a miss, a missing input or a figure that it cannot read.

CHECKS ?= $(BUILD)/checks
CHECK_LEVEL ?= top
CHECK_TOP_NETLIST ?= $(BUILD)/dtrig_top/final.v
CHECK_TOP_SPEF ?= $(BUILD)/dtrig_top/final.spef
CHECK_PORT_NETLIST ?= $(BUILD)/dtrig_port/final.v
CHECK_PORT_SPEF ?= $(BUILD)/dtrig_port/final.spef
CHECK_PLAN ?= doc/trunk_plan.csv
CHECK_DESIGN = $(if $(filter port,$(CHECK_LEVEL)),dtrig_port,dtrig_top)
CHECK_FUNC_SDC ?= constraints/$(CHECK_DESIGN).func.sdc
CHECK_SHIFT_SDC ?= constraints/$(CHECK_DESIGN).shift.sdc
CHECK_PORT_FUNC_SDC ?= constraints/dtrig_port.func.sdc
CHECK_PORT_SHIFT_SDC ?= constraints/dtrig_port.shift.sdc

FLAT_RUNS := func.SS func.FF shift.SS shift.FF
GATE_CORNERS := SS FF
# The FF column of the plan is judged only when it holds a value.
TRUNK_CORNERS = SS $(if $(shell awk -F, 'NR > 1 && $$4 != ""' $(CHECK_PLAN) 2>/dev/null),FF)

.PHONY: checks checks-selftest check-flat-timing check-clock-tree check-trunk-plan check-gate-enable \
    trunk-plan trunk-calibration \
    check-gated-share check-slvt-share check-ring-reset check-flush-entries $(FLAT_RUNS:%=flat-timing-%)

checks: check-flat-timing check-clock-tree check-trunk-plan check-gate-enable check-gated-share check-slvt-share \
    check-ring-reset check-flush-entries checks-1125

# The checks where the period enters, again at the 1,125 MHz grade, in a folder of their own
.PHONY: checks-1125
checks-1125:
	$(MAKE) --no-print-directory -k check-flat-timing check-gate-enable CHECKS=$(CHECKS)_1125 \
	    CHECK_GRADE_ENV="CORE_PERIOD_PS=888.9 LINK_PERIOD_PS=1777.8"

# The grade whose periods the constraints take: the built grade (make's CORE_PERIOD_PS and LINK_PERIOD_PS)
# unless CHECK_GRADE_ENV names the other one for the checks where the period enters
CHECK_GRADE_ENV ?=
CHECK_ENV = $(CHECK_GRADE_ENV) FLOW_LEVEL=$(CHECK_LEVEL) FLOW_THREADS=$(THREADS) FLOW_REPORTS=$(abspath $(CHECKS)) \
    FLOW_TOP_NETLIST=$(abspath $(CHECK_TOP_NETLIST)) FLOW_TOP_SPEF=$(abspath $(CHECK_TOP_SPEF)) \
    FLOW_PORT_NETLIST=$(abspath $(CHECK_PORT_NETLIST)) FLOW_PORT_SPEF=$(abspath $(CHECK_PORT_SPEF))

# One session of the timer: script, report name, more environment. The recipe fails here only if
# the session ended without its report; the report's last line carries the verdict.
check_session = (rm -f $(CHECKS)/$(2).rpt; mkdir -p $(CHECKS)/logs; cd $(CHECKS) && \
    $(CHECK_ENV) $(3) $(ROUTER) $(CURDIR)/scripts/$(1) > logs/$(2).log 2>&1; \
    test -f $(2).rpt || { tail -20 logs/$(2).log; exit 1; })
check_verdict = status=0; for report in $(1); do cat $$report; echo; \
    tail -1 $$report | grep -q ': PASS$$' || status=1; done; exit $$status
# The mode's constraints, and the partition's own for the crossings inside it
check_sdc = FLOW_SDC="$(abspath $(if $(filter func,$(1)),$(CHECK_FUNC_SDC),$(CHECK_SHIFT_SDC)))" \
    FLOW_PORT_SDC=$(abspath $(if $(filter func,$(1)),$(CHECK_PORT_FUNC_SDC),$(CHECK_PORT_SHIFT_SDC)))

# Flat timing of both levels, each mode at each corner
$(FLAT_RUNS:%=flat-timing-%): flat-timing-%:
	@$(call check_session,flat_timing.tcl,flat_timing.$*,FLOW_MODE=$(basename $*) \
	    $(call check_sdc,$(basename $*)) FLOW_CORNER=$(subst .,,$(suffix $*)))

check-flat-timing: $(FLAT_RUNS:%=flat-timing-%)
	@$(call check_verdict,$(FLAT_RUNS:%=$(CHECKS)/flat_timing.%.rpt))

# Clock insertion and skew through the hierarchy
check-clock-tree:
	@$(call check_session,check_clock_tree.tcl,clock_tree,$(call check_sdc,func) FLOW_CORNER=SS)
	@$(call check_verdict,$(CHECKS)/clock_tree.rpt)

# Trunk arrivals against the plan
check-trunk-plan:
	@$(foreach corner,$(TRUNK_CORNERS),$(call check_session,check_trunk_plan.tcl,trunk_plan.$(corner), \
	    $(call check_sdc,func) FLOW_CORNER=$(corner) FLOW_PLAN=$(abspath $(CHECK_PLAN))) &&) true
	@$(call check_verdict,$(TRUNK_CORNERS:%=$(CHECKS)/trunk_plan.%.rpt))

# Trunk segments at one corner: database, parasitics, table name, more environment
trunk_segments = (mkdir -p $(CHECKS)/logs; cd $(CHECKS) && FLOW_CORNER=$(4) FLOW_INPUT_DB=$(abspath $(1)) \
    FLOW_PORT_VIEWS=$(abspath $(BUILD)/dtrig_port/views) FLOW_SDC=$(abspath $(CHECK_FUNC_SDC)) \
    TRUNK_PARASITICS=$(2) TRUNK_OUT=$(3).csv $(5) $(ROUTER) $(CURDIR)/scripts/trunk_segments.tcl > logs/$(3).log 2>&1 \
    || { tail -20 logs/$(3).log; exit 1; })
PLAN_DB ?= $(BUILD)/dtrig_top/cts.odb

# The plan file from the tree stage's layout, with wires estimated from the extraction rules
trunk-plan:
	@$(call trunk_segments,$(PLAN_DB),rules,trunk_segments.tree.SS,SS)
	@$(call trunk_segments,$(PLAN_DB),rules,trunk_segments.tree.FF,FF)
	python3 scripts/trunk_plan.py plan $(CHECKS)/trunk_segments.tree.SS.csv $(CHECKS)/trunk_segments.tree.FF.csv \
	    --source "the tree stage at SS and FF, wires estimated from the extraction rules" > $(CHECK_PLAN).new
	mv $(CHECK_PLAN).new $(CHECK_PLAN)

# Estimates of the tree stage against the routed, extracted trunk at SS
trunk-calibration:
	@$(call trunk_segments,$(CHECK_TOP_NETLIST:.v=.odb),spef,trunk_segments.routed.SS,SS,TRUNK_SPEF=$(abspath $(CHECK_TOP_SPEF)))
	@$(call trunk_segments,$(PLAN_DB),rules,trunk_segments.tree.SS,SS)
	@$(call trunk_segments,$(PLAN_DB),layers,trunk_segments.tree_layers.SS,SS)
	python3 scripts/trunk_plan.py compare $(CHECKS)/trunk_segments.routed.SS.csv $(CHECKS)/trunk_segments.tree.SS.csv \
	    $(CHECKS)/trunk_segments.tree_layers.SS.csv | tee $(CHECKS)/trunk_calibration.rpt

# Regional gate enables against their own clocks
check-gate-enable:
	@$(foreach corner,$(GATE_CORNERS),$(call check_session,check_gate_enable.tcl,gate_enable.$(corner), \
	    $(call check_sdc,func) FLOW_CORNER=$(corner)) &&) true
	@$(call check_verdict,$(GATE_CORNERS:%=$(CHECKS)/gate_enable.%.rpt))

# Netlist counts
check-gated-share:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_gated_share.py --top $(CHECK_TOP_NETLIST) --port $(CHECK_PORT_NETLIST) \
	    --report $(CHECKS)/gated_share.rpt

check-slvt-share:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_slvt_share.py dtrig_port=$(CHECK_PORT_NETLIST) \
	    $(if $(filter port,$(CHECK_LEVEL)),,dtrig_top=$(CHECK_TOP_NETLIST)) --report $(CHECKS)/slvt_share.rpt

# Ring crossings of a port and of the ring master across ring and core resets, in poppy, with one
# crossing net late by 300 ps in each ring reset case: a count of the resets that made an access
RING_RESET_SOURCES := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/port/port_regs.sv \
    rtl/port/port_ring_node.sv rtl/port/port_ring_core.sv rtl/top/ring_master.sv rtl/top/ring_master_core.sv \
    rtl/top/ring_receiver.sv rtl/top/ring_sender.sv tests/cases/ring_reset_tb.sv

check-ring-reset:
	@mkdir -p $(CHECKS)/ring_reset
	@printf '%s\n' $(abspath $(RING_RESET_SOURCES)) > $(CHECKS)/ring_reset/files.f
	@cd $(CHECKS)/ring_reset && { poppy sim --timescale 1ns/1ps --threads 2 --build-threads 2 -f files.f \
	    --top ring_reset_tb > sim.log 2>&1; echo $$? > status; }
	@grep -E '^(ready late|toggle late|core reset):' $(CHECKS)/ring_reset/sim.log; \
	test "$$(cat $(CHECKS)/ring_reset/status)" = 0 && grep -q '^RING RESET PASS' $(CHECKS)/ring_reset/sim.log \
	    || { tail -20 $(CHECKS)/ring_reset/sim.log; echo "ring reset: FAIL"; exit 1; }
	@echo "ring reset: PASS"

# The port bench's long 0x2C through columns 1 to 4 (+test=flush_entries) in poppy, with the partition
# built at every combiner size it takes. Sign-off builds the bench as it stands, so each size runs a
# copy of the bench whose instance sets WC_ENTRIES. One line a size, with the window ends that left
# the port with credits at the pair's rate and at once.
FLUSH_ENTRIES := 2 3 4 5 6 7 8
FLUSH_SOURCES = $(abspath $(PORT_RTL) tb/dsi_pkg.sv model/dtrig_port_model.sv)

check-flush-entries:
	@mkdir -p $(CHECKS)/flush_entries; rm -f $(CHECKS)/flush_entries.rpt; status=0; \
	for entries in $(FLUSH_ENTRIES); do \
	    dir=$(abspath $(CHECKS))/flush_entries/$$entries; mkdir -p $$dir; \
	    sed "s/^\( *\)dtrig_port dut (/\1dtrig_port #(.WC_ENTRIES($$entries)) dut (/" tb/dtrig_port_tb.sv \
	        > $$dir/dtrig_port_tb.sv; \
	    grep -q "WC_ENTRIES($$entries)) dut (" $$dir/dtrig_port_tb.sv \
	        || { echo "flush entries: no instance 'dtrig_port dut (' in tb/dtrig_port_tb.sv"; exit 1; }; \
	    printf '%s\n' $(FLUSH_SOURCES) $$dir/dtrig_port_tb.sv > $$dir/files.f; \
	    (cd $$dir && poppy sim --timescale 1ns/1ps --threads 2 --build-threads 2 -f files.f --top dtrig_port_tb \
	        +test=flush_entries > sim.log 2>&1); code=$$?; \
	    ends=$$(grep -o '[0-9]* of 341 window ends' $$dir/sim.log | cut -d' ' -f1 | paste -sd/ -); \
	    if [ $$code = 0 ] && grep -q '^BENCH PASS' $$dir/sim.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    echo "WC_ENTRIES $$entries: $${ends:-no} of 341 window ends: $$verdict" | tee -a $(CHECKS)/flush_entries.rpt; \
	done; \
	if [ $$status = 0 ]; then echo "flush entries: PASS"; else echo "flush entries: FAIL"; fi \
	    | tee -a $(CHECKS)/flush_entries.rpt; exit $$status

# Each check fed a bad input must fail, and fail with the line named here: case, make words, line.
SELFTEST = $(CHECKS)/selftest
expect_failure = rm -rf $(SELFTEST)/$(1) $(SELFTEST)/$(1).log; mkdir -p $(SELFTEST); \
    if $(MAKE) --no-print-directory $(2) CHECKS=$(SELFTEST)/$(1) > $(SELFTEST)/$(1).log 2>&1; then \
        echo "selftest $(1): the check passed a bad input"; exit 1; fi; \
    grep -q -e '$(3)' $(SELFTEST)/$(1).log || { tail -20 $(SELFTEST)/$(1).log; \
        echo "selftest $(1): the check failed, but not on its bad input"; exit 1; }; \
    echo "selftest $(1): $$(grep -m1 -e '$(3)' $(SELFTEST)/$(1).log)"

checks-selftest:
	@$(call expect_failure,flat_timing,check-flat-timing CHECK_LEVEL=port FLAT_RUNS=func.SS \
	    CHECK_FUNC_SDC="constraints/dtrig_port.func.sdc tests/checks/tight_core_clock.sdc",fault: setup: worst slack -)
	@$(call expect_failure,clock_tree,check-clock-tree CHECK_LEVEL=port \
	    CHECK_FUNC_SDC="constraints/dtrig_port.func.sdc tests/checks/late_core_clock.sdc",fault: core_clk: latest arrival)
	@$(call expect_failure,trunk_plan_unparsed,check-trunk-plan \
	    CHECK_PLAN=tests/checks/trunk_plan_unparsed.csv,unparsed row)
	@$(call expect_failure,trunk_plan_no_compare,check-trunk-plan \
	    CHECK_PLAN=tests/checks/trunk_plan_no_compare.csv,fault: u_gate_compare.u_icg/CLK: a gate clock pin with no row)
	@$(call expect_failure,gate_enable,check-gate-enable GATE_CORNERS=SS \
	    CHECK_FUNC_SDC="constraints/dtrig_top.func.sdc tests/checks/tight_core_clock.sdc",enable setup slack -)
	@$(call expect_failure,gated_share,check-gated-share CHECK_TOP_NETLIST=tests/checks/gated_share_bad.v \
	    CHECK_PORT_NETLIST=tests/checks/gated_share_bad.v,fault: .* below 90%)
	@mkdir -p $(SELFTEST)
	@sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CHECK_PORT_NETLIST) > $(SELFTEST)/port_slvt.v
	@$(call expect_failure,slvt_share,check-slvt-share CHECK_LEVEL=port \
	    CHECK_PORT_NETLIST=$(SELFTEST)/port_slvt.v,fault: dtrig_port: .* of its cells are SLVT)

# Worst endpoints by class (setup at SS, hold at FF, each mode) and placed instances by kind
WORST_RUNS := func.SS shift.SS func.FF shift.FF
CHECK_TOP_DEF ?= $(BUILD)/dtrig_top/final.def
CHECK_PORT_DEF ?= $(BUILD)/dtrig_port/final.def

.PHONY: reports reports-selftest report-worst-paths report-placed-cells report-spares $(WORST_RUNS:%=worst-paths-%)

reports: report-worst-paths report-placed-cells report-spares report-repair-classes

$(WORST_RUNS:%=worst-paths-%): worst-paths-%:
	@$(call check_session,worst_paths.tcl,worst_paths.$*,FLOW_MODE=$(basename $*) \
	    $(call check_sdc,$(basename $*)) FLOW_CORNER=$(subst .,,$(suffix $*)))

report-worst-paths: $(WORST_RUNS:%=worst-paths-%)
	@$(call check_verdict,$(WORST_RUNS:%=$(CHECKS)/worst_paths.%.rpt))

report-placed-cells:
	@mkdir -p $(CHECKS)
	@python3 scripts/placed_cells.py --top $(CHECK_TOP_DEF) --port $(CHECK_PORT_DEF) \
	    --top-synthesis $(BUILD)/dtrig_top/synth/netlist.v --port-synthesis $(BUILD)/dtrig_port/synth/netlist.v \
	    --report $(CHECKS)/placed_cells.rpt

# Spare groups by region, each spare flop's clock and use, the nearest spare of each kind to the
# top's register groups, and the utilization with and without spares at both levels
report-spares:
	@mkdir -p $(CHECKS)
	@python3 scripts/spare_report.py --top $(CHECK_TOP_DEF) --port $(CHECK_PORT_DEF) \
	    --lef $(BUILD)/dtrig_port/views/dtrig_port.lef --report $(CHECKS)/spares.rpt

# Repair cells of the top by the net that they serve, then each large class again without its
# buffers, one session a class
REPAIR_CLASS_ENV = FLOW_CORNER=SS FLOW_INPUT_DB=$(abspath $(CHECK_TOP_DEF:.def=.odb)) \
    FLOW_PORT_LIB=$(abspath $(BUILD)/dtrig_port/views/dtrig_port_SS.lib) FLOW_SDC=$(abspath $(CHECK_FUNC_SDC))

REPAIR_CLASS_LIST ?= repair_classes.list

.PHONY: report-repair-classes
report-repair-classes:
	@$(call check_session,repair_classes.tcl,repair_classes,$(REPAIR_CLASS_ENV))
	@rm -f $(CHECKS)/repair_classes.without.rpt
	@cd $(CHECKS) && while IFS= read -r class; do \
	    $(CHECK_ENV) $(REPAIR_CLASS_ENV) FLOW_REMOVE_CLASS="$$class" $(ROUTER) $(CURDIR)/scripts/repair_classes.tcl \
	        >> logs/repair_classes.without.log 2>&1 || { tail -20 logs/repair_classes.without.log; exit 1; }; \
	done < $(REPAIR_CLASS_LIST)
	@cat $(CHECKS)/repair_classes.rpt $(CHECKS)/repair_classes.without.rpt

# A design with no clock gives no path; a DEF cut short has no end; a group short of a cell is not a group.
reports-selftest:
	@mkdir -p $(SELFTEST)
	@: > $(SELFTEST)/no_clocks.sdc
	@$(call expect_failure,worst_paths,report-worst-paths WORST_RUNS=func.SS CHECK_LEVEL=port \
	    CHECK_FUNC_SDC=$(SELFTEST)/no_clocks.sdc,fault: setup: no path read)
	@printf '%s\n' 'pair -> no such unit' > $(SELFTEST)/repair_classes_unknown.list
	@$(call expect_failure,repair_classes,report-repair-classes \
	    REPAIR_CLASS_LIST=$(abspath $(SELFTEST))/repair_classes_unknown.list,no class .pair -> no such unit.)
	@head -n 60000 $(CHECK_PORT_DEF) > $(SELFTEST)/port_cut.def
	@$(call expect_failure,placed_cells,report-placed-cells CHECK_PORT_DEF=$(SELFTEST)/port_cut.def,the file ends before END DESIGN)
	@sed 's/spare_link_0_buf\b/moved_link_0_buf/' $(CHECK_PORT_DEF) > $(SELFTEST)/port_spare_short.def
	@$(call expect_failure,spare_report,report-spares CHECK_PORT_DEF=$(SELFTEST)/port_spare_short.def,group link 0 has 13 cells)
