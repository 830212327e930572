LATENCY_DIR := build/latency
LATENCY_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LATENCY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LATENCY_DESIGN ?= rtl/lw_pkg.sv rtl/lw_xbar.sv rtl/lw_bank.sv rtl/lw_sram_512x64.sv rtl/lw_clock_gate.sv

.PHONY: latency

latency:
	mkdir -p $(LATENCY_DIR)
	verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
		--build-jobs 2 -Mdir $(LATENCY_DIR)/obj --top-module lw_latency_tb \
		$(LATENCY_DESIGN) tb/lw_latency_tb.sv \
		$(LATENCY_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(LATENCY_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
		$(LATENCY_CELLS)/sg13g2_udp.v $(LATENCY_CELLS)/sg13g2_stdcell.v
	$(LATENCY_DIR)/obj/Vlw_latency_tb > $(LATENCY_DIR)/latency.log; status=$$?; cat $(LATENCY_DIR)/latency.log; \
		[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(LATENCY_DIR)/latency.log
