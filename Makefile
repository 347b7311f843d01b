# Alcova-DTRIG build. The tool commands are in tools/flow.mk; see tools/README.rst.

BUILD := build

.PHONY: all ci test signoff synth-port floorplan-port place-port stitch-port cts-port route-port gds-port routed-views-port equivalence-port early-port synth-top early-top check-floorplan

all: ci

# Release 2.0's metal-only change patches the RTL, the reference model and the bench into copies
ECO_SOURCES := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch

include tools/flow.mk
include tools/flow_top.mk
include tools/scan.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk
include model/murphi/model.mk

synth-port: $(BUILD)/dtrig_port/synth/netlist.v
floorplan-port: $(BUILD)/dtrig_port/grid.odb
place-port: $(BUILD)/dtrig_port/repair.odb
stitch-port: $(BUILD)/dtrig_port/stitch.odb
cts-port: $(BUILD)/dtrig_port/cts.odb
route-port: $(BUILD)/dtrig_port/final.odb
gds-port: $(BUILD)/dtrig_port/dtrig_port.gds
routed-views-port: $(addprefix $(BUILD)/dtrig_port/views/dtrig_port,.lef _SS.lib _TT.lib _FF.lib)
equivalence-port: $(BUILD)/dtrig_port/equivalence/synth.pass $(BUILD)/dtrig_port/equivalence/placed.pass
early-port: $(BUILD)/dtrig_port/early.pass
synth-top: $(BUILD)/dtrig_top/synth/netlist.v
early-top: $(BUILD)/dtrig_top/early.pass
check-floorplan: $(BUILD)/dtrig_port/floorplan_check.pass

# The patched RTL, reference model and bench of the metal-only change, as copies under build/
.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/sources.md5

$(ECO_SOURCES)/inputs.md5: $(ECO_PATCHES) $(TOP_RTL) model/dtrig_top_model.sv tb/dtrig_top_tb.sv tb/dsi_pkg.sv FORCE
	mkdir -p $(@D)
	@$(stamp)
$(ECO_SOURCES)/sources.md5: $(ECO_SOURCES)/inputs.md5
	rm -rf $(@D)/rtl $(@D)/model $(@D)/tb
	cp -r rtl model tb $(@D)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	find $(@D)/rtl $(@D)/model $(@D)/tb -name '*.orig' -delete
	cd $(@D) && md5sum $$(find rtl model tb -type f | sort) > sources.md5.new
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Picture of the changed top with the spare groups in yellow and the spares it used in red
.PHONY: picture-spares
picture-spares:
	python3 scripts/spare_picture.py $(BUILD)/dtrig_top_eco/final.def $(BUILD)/dtrig_top_eco/reports/eco_spares.rpt \
	    runs/dtrig_top_spares.png --lef $(BUILD)/dtrig_port/views/dtrig_port.lef --width 1000

ci: synth-port place-port equivalence-port early-port check-floorplan synth-top early-top

# what every landing runs (the README's test command)
test:
	scripts/landing_checks.sh

# Every level from the netlist to GDS, the metal-only change on the routed base included, the sign-off
# command at each level and on the changed top, then the project's own checks on both tops and the scan
# shift simulations. Every step runs; the target fails if any of them failed. The tops' shift
# simulations run beside the sign-off on their own two threads.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_THREADS ?= 12
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) gds-port routed-views-port gds-top eco-top
	status=0; mkdir -p $(SCAN_SHIFT); \
	{ $(MAKE) scan-shift-top > $(SCAN_SHIFT)/top.log 2>&1; echo $$? > $(SCAN_SHIFT)/top.status; \
	  $(MAKE) scan-shift-eco > $(SCAN_SHIFT)/eco.log 2>&1; echo $$? > $(SCAN_SHIFT)/eco.status; } & shift=$$!; \
	$(SIGNOFF) run signoff/dtrig_port.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/dtrig_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/dtrig_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$shift; cat $(SCAN_SHIFT)/top.log $(SCAN_SHIFT)/eco.log; \
	test "$$(cat $(SCAN_SHIFT)/top.status)" = 0 && test "$$(cat $(SCAN_SHIFT)/eco.status)" = 0 || status=1; \
	$(MAKE) -k checks checks-eco checks-selftest reports reports-selftest report-spares-eco report-eco-paths scan-shift-port scan-shift-selftest \
	    reset-x-eco || status=1; \
	exit $$status
