# Alcova-DTRIG build. The tool commands are in tools/flow.mk; see tools/README.rst.

BUILD := build

.PHONY: all ci test signoff synth-port floorplan-port place-port stitch-port cts-port route-port gds-port routed-views-port equivalence-port early-port synth-top early-top check-floorplan

all: ci

# The layout is built for the 1,250 MHz grade, the tighter of the two; both grades sign it off. The
# constraints take the periods (ps) from here, and each sign-off configuration gives its own.
CORE_PERIOD_PS ?= 800.0
LINK_PERIOD_PS ?= 1600.0
export CORE_PERIOD_PS LINK_PERIOD_PS

include tools/flow.mk
include tools/flow_top.mk
include tools/scan.mk
include tools/checks.mk
include tools/handoff.mk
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

# Picture of the top with the spare groups in yellow
.PHONY: picture-spares
picture-spares:
	python3 scripts/spare_picture.py $(BUILD)/dtrig_top/final.def - \
	    runs/dtrig_top_spares.png --lef $(BUILD)/dtrig_port/views/dtrig_port.lef --width 1000

ci: synth-port place-port equivalence-port early-port check-floorplan synth-top early-top

# what every landing runs (the README's test command)
test:
	scripts/landing_checks.sh

# Both levels from the netlist to GDS, then the sign-off command on the four configurations, each
# grade's partition just before its top (the top's levels and power read that run), then the project's
# own checks at both grades and the scan shift simulations. Every step runs; the target fails if any
# of them failed. The top's shift simulation runs beside the sign-off on its own two threads.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_THREADS ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_ORDER := dtrig_port dtrig_top dtrig_port_1250 dtrig_top_1250
.PHONY: signoff
signoff:
	$(MAKE) gds-port routed-views-port gds-top
	status=0; mkdir -p $(SCAN_SHIFT); \
	{ $(MAKE) scan-shift-top > $(SCAN_SHIFT)/top.log 2>&1; echo $$? > $(SCAN_SHIFT)/top.status; } & shift=$$!; \
	for config in $(SIGNOFF_ORDER); do \
	    $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	wait $$shift; cat $(SCAN_SHIFT)/top.log; test "$$(cat $(SCAN_SHIFT)/top.status)" = 0 || status=1; \
	$(MAKE) -k checks checks-selftest reports reports-selftest report-spares scan-shift-port scan-shift-selftest \
	    reset-x || status=1; \
	exit $$status
