SCANSHIFT_DIR := build/scanshift
SCANSHIFT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCANSHIFT_NETLIST := $(LANE)/6_final.v
SCANSHIFT_TIMEOUT := 300

# icarus with the kit's models. the flip-flop models come from scripts/scan_shift.py
# with a delay on Q, without which bits are lost behind the clock tree.
SCANSHIFT_MODELS := $(SCANSHIFT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SCANSHIFT_DIR)/cells.v \
	$(SCANSHIFT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SCANSHIFT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

SCANSHIFT_FLAGS := -g2012 -DFUNCTIONAL -s scan_shift_tb

.PHONY: scanshift scanshift-bad

$(SCANSHIFT_DIR)/cells.v: $(SCANSHIFT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v scripts/scan_shift.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py cells $< $@

# chain length, counted from the netlist's scan flip-flops
$(SCANSHIFT_DIR)/chain_length: $(SCANSHIFT_NETLIST) scripts/scan_shift.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py length $< > $@

# bad netlist: one flip-flop's scan input tied low
$(SCANSHIFT_DIR)/cut.v: $(SCANSHIFT_NETLIST) scripts/scan_shift.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py cut $< $@

# compile, one image per netlist
define scanshift_image
$(SCANSHIFT_DIR)/$(1).vvp: $(2) $(SCANSHIFT_DIR)/cells.v tests/scan_shift_tb.sv mk/scanshift.mk
	@mkdir -p $(SCANSHIFT_DIR)
	iverilog $(SCANSHIFT_FLAGS) -o $$@ $(SCANSHIFT_MODELS) $(2) tests/scan_shift_tb.sv \
		> $(SCANSHIFT_DIR)/$(1).build.log 2>&1 \
		|| (grep -v ': sorry: ' $(SCANSHIFT_DIR)/$(1).build.log | tail -n 40; rm -f $$@; exit 1)
endef

$(eval $(call scanshift_image,scan_shift,$(SCANSHIFT_NETLIST)))
$(eval $(call scanshift_image,cut,$(SCANSHIFT_DIR)/cut.v))

# run
scanshift: $(SCANSHIFT_DIR)/scan_shift.vvp $(SCANSHIFT_DIR)/chain_length
	@cd $(SCANSHIFT_DIR) && timeout $(SCANSHIFT_TIMEOUT) vvp -N scan_shift.vvp \
		+chain_length=$$(cat chain_length) > scan_shift.log 2>&1; \
	status=$$?; cat scan_shift.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 scan_shift.log)" = "SCANSHIFT PASS chain length $$(cat chain_length)" ]

# each bad run must end in SCANSHIFT FAIL with a non-zero exit: the netlist with
# a cut chain, and the good netlist checked one clock early
scanshift-bad: $(SCANSHIFT_DIR)/scan_shift.vvp $(SCANSHIFT_DIR)/cut.vvp $(SCANSHIFT_DIR)/chain_length
	@cd $(SCANSHIFT_DIR) && length=$$(cat chain_length) && caught=0; \
	for bad in cut early; do \
		case $$bad in \
			cut) image=cut.vvp; clocks=$$length ;; \
			early) image=scan_shift.vvp; clocks=$$((length - 1)) ;; \
		esac; \
		timeout $(SCANSHIFT_TIMEOUT) vvp -N $$image +chain_length=$$clocks > $$bad.log 2>&1; \
		status=$$?; verdict=$$(tail -n 1 $$bad.log); \
		head -n 4 $$bad.log; \
		if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ "$${verdict#SCANSHIFT FAIL }" != "$$verdict" ]; then \
			echo "scanshift caught $$bad: $$verdict"; caught=$$((caught + 1)); \
		else \
			echo "scanshift missed $$bad (exit $$status, last line: $$verdict)"; \
		fi; \
	done; \
	[ $$caught -eq 2 ]
