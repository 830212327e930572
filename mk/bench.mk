BENCH_DIR := build/bench
BENCH_RUNS := workload shapes dense labels stall resets spi
BENCH_PERIOD ?= 8.70
BENCH_THREADS ?= 2
BENCH_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_RTL ?= rtl/lw_pkg.sv $(filter-out rtl/lw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/ludwigite_tb.sv tb/lw_lane_checks.sv
BENCH_MODELS ?= $(BENCH_LIB)/sg13g2_io/verilog/sg13g2_io.v \
	$(BENCH_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(BENCH_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	-DFUNCTIONAL --top-module ludwigite_tb -j $(BENCH_THREADS)
BENCH_CASES := $(foreach run,$(BENCH_RUNS),tests/cases/$(run)_lines.hex tests/cases/$(run)_prog.hex tests/cases/$(run)_expect.hex)

.PHONY: cases bench bench-build

cases:
	$(PYTHON) tests/gen_cases.py

$(BENCH_CASES) &: tests/gen_cases.py model/lw_model.py
	$(PYTHON) tests/gen_cases.py

$(BENCH_DIR)/obj/Vludwigite_tb: $(BENCH_TB) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj --timescale 1ns/1ps \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_DIR)/obj/Vludwigite_tb

bench: $(BENCH_DIR)/obj/Vludwigite_tb $(BENCH_CASES)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		timeout 300 $(BENCH_DIR)/obj/Vludwigite_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -v "^- " $(BENCH_DIR)/$$run.log | tail -n 1); \
		printf '%-9s %-11s %6.1f s\n' $$run "$$verdict" $$(echo "$$end - $$start" | bc); \
		[ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# two bad lanes with one fault each that only the lane checks see. one goes on
# finding roots while it is held, and the other leaves 0x040 on req_label when idle.
BENCH_BAD_DIR := build/lane_checks
BENCH_BAD_RUN := dense
BENCH_BAD_LANE_RTL := $(filter-out rtl/lw_lane.sv,$(BENCH_RTL))

.PHONY: bench-bad

$(BENCH_BAD_DIR)/held_request.sv: rtl/lw_lane.sv
	@mkdir -p $(@D)
	sed 's/(~run_active | union_pending | row_held_q)/(~run_active | union_pending)/' $< > $@.new
	@if cmp -s $< $@.new; then echo "bench-bad: no resolve_stop line to change"; rm $@.new; exit 1; fi
	mv $@.new $@

$(BENCH_BAD_DIR)/idle_label.sv: rtl/lw_lane.sv
	@mkdir -p $(@D)
	sed "/end else if (req_ready) begin/,/end/ s/req_label_q <= '0;/req_label_q <= 11'h040;/" $< > $@.new
	@if cmp -s $< $@.new; then echo "bench-bad: no idle req_label line to change"; rm $@.new; exit 1; fi
	mv $@.new $@

# each bad lane must fail its run with the lane check's own message
bench-bad: $(BENCH_BAD_DIR)/held_request.sv $(BENCH_BAD_DIR)/idle_label.sv $(BENCH_CASES)
	@caught=0; \
	for bad in held_request idle_label; do \
		case $$bad in \
			held_request) message='req_valid is 1 while row_held is 1' ;; \
			idle_label) message='with req_valid 0, expected 0' ;; \
		esac; \
		$(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH_BAD_DIR)/$$bad BENCH_RUNS=$(BENCH_BAD_RUN) \
			BENCH_RTL="$(BENCH_BAD_LANE_RTL) $(BENCH_BAD_DIR)/$$bad.sv" > $(BENCH_BAD_DIR)/$$bad.log 2>&1; \
		status=$$?; log=$(BENCH_BAD_DIR)/$$bad/$(BENCH_BAD_RUN).log; \
		grep -m 2 "$$message" $$log; \
		if [ $$status -ne 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH FAIL" ] && grep -q "$$message" $$log; then \
			echo "bench caught $$bad"; caught=$$((caught + 1)); \
		else \
			echo "bench missed $$bad (exit $$status)"; tail -n 4 $(BENCH_BAD_DIR)/$$bad.log; \
		fi; \
	done; \
	[ $$caught -eq 2 ]
