# Scan shift simulation of the final netlists in poppy, included by the Makefile.
# The netlists and chain reports are checked for, never made here, so these targets do not start
# the layout.

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_THREADS ?= 2
SCAN_SIM := poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -notimingchecks

SCAN_PORT_NETLIST := $(BUILD)/dtrig_port/final.v
SCAN_PORT_CHAINS := $(BUILD)/dtrig_port/reports/scan_chains.rpt
SCAN_TOP_NETLIST := $(BUILD)/dtrig_top/final.v
SCAN_TOP_CHAINS := $(BUILD)/dtrig_top/reports/scan_chains.rpt

.PHONY: scan-shift-port scan-shift-top scan-shift-selftest

# Kit cell models
# The kit has Verilog for its RVT cells only. The LVT and SLVT names are made from them at run time,
# since the threshold does not change a cell's function.
SCAN_KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(SCAN_SHIFT)/cells.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_KIT_MODELS) || exit 1; done > $@.new
	mv $@.new $@

# Shift run: folder, bench, netlists, chain report, chain count
# The flops get their clock-to-output delay from tests/scan/flop_delays.sdf.
define scan_shift
	@for input in $(3) $(4); do \
	    test -s $$input || { echo "scan shift: $$input is missing"; exit 1; }; \
	done
	mkdir -p $(SCAN_SHIFT)/$(1)
	awk -v chains=$(5) -f tests/scan/chain_lengths.awk $(4) > $(SCAN_SHIFT)/$(1)/chains.f
	printf '%s\n' $(abspath $(SCAN_SHIFT)/cells.v $(3) tests/scan/scan_chain_check.sv tests/scan/$(2).sv) \
	    > $(SCAN_SHIFT)/$(1)/files.f
	cat $(SCAN_SHIFT)/$(1)/chains.f >> $(SCAN_SHIFT)/$(1)/files.f
	cd $(SCAN_SHIFT)/$(1) && start=$$(date +%s) \
	    && { $(SCAN_SIM) -f files.f --top $(2) -sdf typ:$(2).dut=$(abspath tests/scan/flop_delays.sdf) \
	    > sim.log 2>&1; echo $$? > status; } \
	    && echo "simulation took $$(($$(date +%s) - start)) s" > time.log
endef

scan_shift_summary = grep -E '^(\[sdf\]|pass |chain |SCAN SHIFT|FATAL)' $(SCAN_SHIFT)/$(1)/sim.log; \
    cat $(SCAN_SHIFT)/$(1)/time.log

# Verdict: exit status 0 and the bench's pass line
define scan_shift_verdict
	@$(call scan_shift_summary,$(1))
	@test "$$(cat $(SCAN_SHIFT)/$(1)/status)" = 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT)/$(1)/sim.log \
	    || { echo "scan shift $(1): FAIL (see $(SCAN_SHIFT)/$(1)/sim.log)"; tail -5 $(SCAN_SHIFT)/$(1)/sim.log; exit 1; }
	@echo "scan shift $(1): PASS"
endef

scan-shift-port: $(SCAN_SHIFT)/cells.v
	$(call scan_shift,port,port_scan_shift_tb,$(SCAN_PORT_NETLIST),$(SCAN_PORT_CHAINS),4)
	$(call scan_shift_verdict,port)

# The top's netlist holds the partition as an instance only, so the partition's netlist comes too
scan-shift-top: $(SCAN_SHIFT)/cells.v
	$(call scan_shift,top,top_scan_shift_tb,$(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST) model/fakeram_256x128.sv,$(SCAN_TOP_CHAINS),8)
	$(call scan_shift_verdict,top)

# Self test
# The 10th and 20th flops of partition chain 0 trade scan inputs in a copy of the netlist, which cuts
# ten flops out of the chain. The test passes only if the bench fails on that chain's length.
SCAN_SELFTEST := $(SCAN_SHIFT)/selftest
scan_selftest_flop = $$(awk 'NR > 1 && $$1 == 0 && $$5 !~ /^scan_lockup_/ && ++count == $(1) { print $$5 }' $(SCAN_PORT_CHAINS))

scan-shift-selftest: $(SCAN_SHIFT)/cells.v
	@test -s $(SCAN_PORT_NETLIST) || { echo "scan shift: $(SCAN_PORT_NETLIST) is missing"; exit 1; }
	mkdir -p $(SCAN_SELFTEST)
	awk -v first="$(call scan_selftest_flop,10)" -v second="$(call scan_selftest_flop,20)" \
	    -f tests/scan/swap_scan_inputs.awk $(SCAN_PORT_NETLIST) $(SCAN_PORT_NETLIST) > $(SCAN_SELFTEST)/final.v
	$(call scan_shift,selftest,port_scan_shift_tb,$(SCAN_SELFTEST)/final.v,$(SCAN_PORT_CHAINS),4)
	@$(call scan_shift_summary,selftest)
	@test "$$(cat $(SCAN_SELFTEST)/status)" != 0 && grep -q 'SCAN SHIFT FAIL' $(SCAN_SELFTEST)/sim.log \
	    && grep -q '^chain 0 pass 0: length [0-9]*, the report gives' $(SCAN_SELFTEST)/sim.log \
	    || { echo "scan shift selftest: FAIL, the bench did not report the cut chain"; exit 1; }
	@echo "scan shift selftest: PASS, the bench failed on the cut chain"
