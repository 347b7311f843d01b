# Tool invocations of the hand-off set of both levels at both grades, included by the Makefile after
# tools/flow.mk and tools/checks.mk, whose BUILD, PLATFORM_DIR, ROUTER and expect_failure it uses. It
# reads the final databases and writes only below $(HANDOFF).

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK ?= $(HANDOFF)/check
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := dtrig_port dtrig_top
HANDOFF_ROUTER := $(ROUTER) -threads $(HANDOFF_THREADS)
# The parasitics, the standalone constraints and their check run in OpenROAD, whose extractor and
# timer the sign-off uses. The router's own extraction put the top's port slacks up to 38 ps off the
# sign-off's, and its timer moved the ring clock's mean arrival by 5 ps.
HANDOFF_TIMER := openroad -no_splash -threads $(HANDOFF_THREADS) -exit
# Largest difference from the sign-off's port slacks, in ps
HANDOFF_TOLERANCE ?= 1.0

PORT_HANDOFF := $(HANDOFF)/dtrig_port
TOP_HANDOFF := $(HANDOFF)/dtrig_top
HANDOFF_TOP_BUILD ?= $(BUILD)/dtrig_top
level_build = $(if $(filter dtrig_top,$(1)),$(HANDOFF_TOP_BUILD),$(BUILD)/$(1))
PORT_VIEWS ?= $(BUILD)/dtrig_port/views

# Grades. The views are one set, as the layout is one, and the standalone constraints come once for
# each sign-off configuration, under its name: dtrig_port and dtrig_top at 1,125 MHz, dtrig_port_1250
# and dtrig_top_1250 at 1,250 MHz.
HANDOFF_SETS := $(foreach level,$(HANDOFF_LEVELS),$(level) $(level)_1250)
set_level = $(patsubst %_1250,%,$(1))

# Each set's periods are the functional mode's variables of its own configuration. A session gets
# them as environment, in place of make's exported ones. Naming another grade's periods on make's
# command line would rewrite $(GRADE), after which the layout's stages would run again.
handoff_periods = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
    periods = next(mode["vars"] for mode in modes if mode["name"] == "func"); \
    print(" ".join("%s=%s" % (name, periods[name]) for name in ("CORE_PERIOD_PS", "LINK_PERIOD_PS")))' signoff/$(1).toml)
$(foreach set,$(HANDOFF_SETS),$(eval HANDOFF_PERIODS_$(set) := $(call handoff_periods,$(set))))
# A set whose configuration gives no periods leaves them unset, so its functional constraints stop.
set_environment = env -u CORE_PERIOD_PS -u LINK_PERIOD_PS $(HANDOFF_PERIODS_$(1))

.PHONY: handoff handoff-check handoff-selftest handoff-model

handoff_level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef _scan_chains.rpt $(HANDOFF_CORNERS:%=_%.lib)) \
    $(foreach set,$(1) $(1)_1250,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(set).$(mode).%.sdc)))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level))) \
    $(HANDOFF)/trunk_plan.csv $(HANDOFF)/trunk_plan.rst $(HANDOFF)/README.rst

handoff: $(HANDOFF_FILES)

# Files as the flow made them
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(call level_build,$(1))/$(1).gds
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(call level_build,$(1))/final.v
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1)_scan_chains.rpt: $(call level_build,$(1))/reports/scan_chains.rpt
	mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

$(PORT_HANDOFF)/dtrig_port.lef: $(PORT_VIEWS)/dtrig_port.lef
	mkdir -p $(@D) && cp $< $@
$(PORT_HANDOFF)/dtrig_port_%.lib: $(PORT_VIEWS)/dtrig_port_%.lib
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/trunk_plan.csv: doc/trunk_plan.csv
	mkdir -p $(@D) && cp $< $@

# The specification's section, from its title to the next title of any level
trunk_plan_section = { line[NR] = $$0 } END { for (i = 1; i < NR; i++) if (line[i] == "Trunk plan" && line[i + 1] ~ /^~+$$/) start = i; \
    if (!start) exit 1; stop = NR + 1; \
    for (i = start + 2; i < NR; i++) if (line[i] ~ /[^ ]/ && line[i + 1] ~ /^[-=~^]+$$/ && length(line[i + 1]) >= length(line[i])) { stop = i; break } \
    for (i = start; i < stop; i++) print line[i] }

$(HANDOFF)/trunk_plan.rst: doc/specification.rst
	mkdir -p $(@D)
	awk '$(trunk_plan_section)' $< > $@ || { echo "hand-off: no section Trunk plan in $<"; rm -f $@; exit 1; }

$(HANDOFF)/README.rst: doc/handoff.rst
	mkdir -p $(@D) && cp $< $@

# Parasitics as the sign-off extracts them, from the final DEF. The kit has one set of rules, so one
# file serves every corner.
$(PORT_HANDOFF)/dtrig_port.spef: $(BUILD)/dtrig_port/final.def flow/common/handoff_spef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_INPUT_DEF=$(abspath $<) FLOW_OUTPUT_SPEF=$(abspath $@) \
	    $(HANDOFF_TIMER) flow/common/handoff_spef.tcl > $(HANDOFF_WORK)/logs/spef.dtrig_port.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/spef.dtrig_port.log; exit 1; }
$(TOP_HANDOFF)/dtrig_top.spef: $(HANDOFF_TOP_BUILD)/final.def $(PORT_HANDOFF)/dtrig_port.lef flow/common/handoff_spef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_INPUT_DEF=$(abspath $<) FLOW_PORT_LEF=$(abspath $(PORT_HANDOFF)/dtrig_port.lef) \
	    FLOW_OUTPUT_SPEF=$(abspath $@) $(HANDOFF_TIMER) flow/common/handoff_spef.tcl > $(HANDOFF_WORK)/logs/spef.dtrig_top.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/spef.dtrig_top.log; exit 1; }

# The top's views, made as the partition's are: the router's model from the final database and the
# flow's own parasitics, one corner a session
TOP_VIEW_INPUTS := $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.spef constraints/dtrig_top.func.sdc \
    flow/common/handoff_views.tcl
top_view_session = mkdir -p $(TOP_HANDOFF) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/views; \
    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_TOP=dtrig_top FLOW_CORNER=$(1) \
    FLOW_INPUT_DB=$(abspath $(HANDOFF_TOP_BUILD)/final.odb) FLOW_SPEF=$(abspath $(HANDOFF_TOP_BUILD)/final.spef) \
    FLOW_SDC=$(CURDIR)/constraints/dtrig_top.func.sdc FLOW_PORT_LIB=$(abspath $(PORT_HANDOFF)/dtrig_port_$(1).lib) \
    FLOW_VIEWS=$(abspath $(TOP_HANDOFF)) FLOW_WORK=$(abspath $(HANDOFF_WORK)/views) \
    $(HANDOFF_ROUTER) flow/common/handoff_views.tcl > $(HANDOFF_WORK)/logs/views.dtrig_top.$(1).log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/logs/views.dtrig_top.$(1).log; exit 1; }

$(TOP_HANDOFF)/dtrig_top.lef $(TOP_HANDOFF)/dtrig_top_SS.lib &: $(TOP_VIEW_INPUTS) $(PORT_HANDOFF)/dtrig_port_SS.lib
	$(call top_view_session,SS)
$(TOP_HANDOFF)/dtrig_top_TT.lib $(TOP_HANDOFF)/dtrig_top_FF.lib: $(TOP_HANDOFF)/dtrig_top_%.lib: $(TOP_VIEW_INPUTS) \
        $(PORT_HANDOFF)/dtrig_port_%.lib
	$(call top_view_session,$*)

# Run-time copies of the kit's sequential Liberty for the timer, without the condition on each clock
# gate's CLK to GCLK arc. With ENA or SE held at 1 the timer passes no rising edge through the gate
# and leaves its registers untimed.
HANDOFF_SEQ := $(foreach flavour,RVT LVT SLVT,$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(flavour)_%_nldm_220123.lib))

$(HANDOFF_WORK)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/^ *pin \(/ { gate = ($$0 ~ /pin \(GCLK\)/) } /^ *timing \(\)/ { arc = 1 } /^ *internal_power \(\)/ { arc = 0 } \
	    gate && arc && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { next } { print }' $< > $@
	test $$(($$(wc -l < $<) - $$(wc -l < $@))) -eq $$(grep -c 'cell (ICG' $@) \
	    || { echo "hand-off: $@ lost a line other than one condition per clock gate"; rm -f $@; exit 1; }

# Timing sessions on the hand-off views: level, corner
handoff_session = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow FLOW_THREADS=$(HANDOFF_THREADS) \
    FLOW_SEQ_DIR=$(abspath $(HANDOFF_WORK)/liberty) FLOW_TOP=$(1) FLOW_CORNER=$(2) \
    FLOW_NETLIST=$(abspath $(HANDOFF)/$(1)/$(1).v) FLOW_SPEF=$(abspath $(HANDOFF)/$(1)/$(1).spef) \
    FLOW_PORT_LIB=$(abspath $(PORT_HANDOFF)/dtrig_port_$(2).lib) FLOW_PORT_LEF=$(abspath $(PORT_HANDOFF)/dtrig_port.lef)
handoff_session_inputs = $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF_SEQ) flow/common/handoff_read.tcl \
    $(if $(filter dtrig_top,$(1)),$(PORT_HANDOFF)/dtrig_port_$(2).lib $(PORT_HANDOFF)/dtrig_port.lef)

# Standalone constraints: set, level, mode, corner
define handoff_sdc
$(HANDOFF)/$(2)/$(1).$(3).$(4).sdc: constraints/$(2).$(3).sdc signoff/$(1).toml $(call handoff_session_inputs,$(2),$(4)) \
        flow/common/handoff_sdc.tcl flow/common/constraints.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	$(call set_environment,$(1)) $(call handoff_session,$(2),$(4)) FLOW_MODE=$(3) FLOW_SDC=$(CURDIR)/constraints/$(2).$(3).sdc \
	    FLOW_OUTPUT_SDC=$$(abspath $$@) $(HANDOFF_TIMER) flow/common/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/logs/sdc.$(1).$(3).$(4).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/sdc.$(1).$(3).$(4).log; exit 1; }
endef
$(foreach set,$(HANDOFF_SETS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc,$(set),$(call set_level,$(set)),$(mode),$(corner))))))

# Each standalone SDC read afresh on the hand-off views, its port slacks against the sign-off run of
# its own configuration. The sessions run without any grade's periods, since a standalone file must
# need none.
HANDOFF_CHECK_RUNS ?= $(foreach set,$(HANDOFF_SETS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(set).$(mode).%)))
HANDOFF_SDC_ROOT ?= $(HANDOFF)
SIGNOFF_RUNS ?= $(BUILD)/signoff

handoff_check_run = $(call handoff_check_session,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(call set_level,$(word 1,$(1))))
handoff_check_session = rm -f $(HANDOFF_CHECK)/handoff_sdc.$(1).$(2).$(3).rpt; mkdir -p $(HANDOFF_CHECK)/logs; \
    env -u CORE_PERIOD_PS -u LINK_PERIOD_PS $(call handoff_session,$(4),$(3)) FLOW_MODE=$(2) FLOW_TOLERANCE=$(HANDOFF_TOLERANCE) \
    FLOW_REPORTS=$(abspath $(HANDOFF_CHECK)) FLOW_SDC=$(abspath $(HANDOFF_SDC_ROOT)/$(4)/$(1).$(2).$(3).sdc) \
    FLOW_SIGNOFF=$(abspath $(SIGNOFF_RUNS)/$(1)/timing/$(2)/$(3)/sta.tsv) \
    $(HANDOFF_TIMER) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK)/logs/handoff_sdc.$(1).$(2).$(3).log 2>&1; \
    test -f $(HANDOFF_CHECK)/handoff_sdc.$(1).$(2).$(3).rpt \
    || { tail -20 $(HANDOFF_CHECK)/logs/handoff_sdc.$(1).$(2).$(3).log; exit 1; }

# Runs passed and largest difference of each set
handoff_check_reports = $(foreach run,$(filter $(1).%,$(HANDOFF_CHECK_RUNS)),$(HANDOFF_CHECK)/handoff_sdc.$(run).rpt)
handoff_check_summary = echo "$(1): $$(cat $(2) | grep -c ': PASS$$') of $(words $(2)) runs passed, largest difference \
    $$(awk '/^largest difference/ && $$3 > worst { worst = $$3 } END { printf "%.1f", worst }' $(2)) ps";

handoff-check: $(HANDOFF_FILES) scripts/check_handoff_sdc.tcl
	@$(foreach run,$(HANDOFF_CHECK_RUNS),$(call handoff_check_run,$(subst ., ,$(run))) &&) true
	@status=0; for run in $(HANDOFF_CHECK_RUNS); do report=$(HANDOFF_CHECK)/handoff_sdc.$$run.rpt; \
	    cat $$report; echo; tail -1 $$report | grep -q ': PASS$$' || status=1; done; \
	$(foreach set,$(filter $(foreach run,$(HANDOFF_CHECK_RUNS),$(firstword $(subst ., ,$(run)))),$(HANDOFF_SETS)), \
	    $(call handoff_check_summary,$(set),$(call handoff_check_reports,$(set)))) exit $$status

# The check fed a standalone SDC with one port's setup budget gone, with its number 20 ps off, and
# with a port that does not exist, at 1,125 MHz
HANDOFF_SELFTEST_SDC := $(PORT_HANDOFF)/dtrig_port.func.SS.sdc
handoff_selftest_copy = mkdir -p $(HANDOFF_WORK)/selftest/$(1)/dtrig_port && \
    $(2) $(HANDOFF_SELFTEST_SDC) > $(HANDOFF_WORK)/selftest/$(1)/dtrig_port/dtrig_port.func.SS.sdc
handoff_selftest_words = handoff-check HANDOFF_CHECK_RUNS=dtrig_port.func.SS HANDOFF_SDC_ROOT=$(HANDOFF_WORK)/selftest/$(1) \
    HANDOFF_CHECK=$(HANDOFF_WORK)/selftest/$(1)/check

handoff-selftest: CHECKS = $(HANDOFF_WORK)
handoff-selftest: $(HANDOFF_FILES)
	@$(call handoff_selftest_copy,missing,grep -v '^set_output_delay .* -max .*{wr_valid}')
	@$(call expect_failure,handoff_sdc_missing,$(call handoff_selftest_words,missing),fault: wr_valid out setup: timed in only one)
	@$(call handoff_selftest_copy,wrong,awk '/^set_output_delay .* -max .*{wr_valid}/ { $$2 = sprintf("%.4f", $$2 + 20) } { print }')
	@$(call expect_failure,handoff_sdc_wrong,$(call handoff_selftest_words,wrong),fault: wr_valid out setup: standalone slack .* is -20)
	@$(call handoff_selftest_copy,unknown,sed 's/{wr_valid}/{wr_valid_late}/')
	@$(call expect_failure,handoff_sdc_unknown,$(call handoff_selftest_words,unknown),fault: constraints: .*wr_valid_late)

# The top's Liberty model against its flat layout at SS and FF, on the flow's own parasitics as the
# model is; a table for the record, with no bar. It runs at one grade. Each figure counts from the
# clock's edge with the port at 0, so the period drops out and the other grade gives the same table.
HANDOFF_MODEL_CORNERS := SS FF
HANDOFF_MODEL_SET ?= dtrig_top_1250
handoff_model_session = mkdir -p $(HANDOFF_CHECK)/logs; \
    $(call set_environment,$(HANDOFF_MODEL_SET)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) \
    FLOW_LEVEL=top FLOW_CORNER=$(1) FLOW_SIDE=$(2) \
    FLOW_REPORTS=$(abspath $(HANDOFF_CHECK)) FLOW_SDC=$(abspath $(TOP_HANDOFF)/$(HANDOFF_MODEL_SET).func.$(1).sdc) \
    FLOW_TOP_NETLIST=$(abspath $(HANDOFF_TOP_BUILD)/final.v) FLOW_PORT_NETLIST=$(abspath $(BUILD)/dtrig_port/final.v) \
    FLOW_TOP_SPEF=$(abspath $(HANDOFF_TOP_BUILD)/final.spef) FLOW_PORT_SPEF=$(abspath $(BUILD)/dtrig_port/final.spef) \
    FLOW_PORT_SDC=$(CURDIR)/constraints/dtrig_port.func.sdc FLOW_MODEL_LIB=$(abspath $(TOP_HANDOFF)/dtrig_top_$(1).lib) \
    $(HANDOFF_ROUTER) scripts/model_vs_layout.tcl > $(HANDOFF_CHECK)/logs/model_vs_layout.$(2).$(1).log 2>&1 \
    || { tail -20 $(HANDOFF_CHECK)/logs/model_vs_layout.$(2).$(1).log; exit 1; }

handoff-model: $(HANDOFF_MODEL_CORNERS:%=$(TOP_HANDOFF)/dtrig_top_%.lib) \
        $(HANDOFF_MODEL_CORNERS:%=$(TOP_HANDOFF)/$(HANDOFF_MODEL_SET).func.%.sdc) \
        $(HANDOFF_TOP_BUILD)/final.v $(BUILD)/dtrig_port/final.v $(HANDOFF_TOP_BUILD)/final.spef $(BUILD)/dtrig_port/final.spef \
        scripts/model_vs_layout.tcl scripts/read_flat.tcl
	@$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call handoff_model_session,$(corner),flat) && \
	    $(call handoff_model_session,$(corner),model) && echo "model against layout at $(corner), $(HANDOFF_MODEL_SET)" && \
	    cat $(HANDOFF_CHECK)/model_vs_layout.$(corner).rpt &&) true
