LANE_BENCH_DIR := build/lane_bench
LANE_BENCH_PERIOD ?= 8.70
LANE_BENCH_TIMEOUT := 60
LANE_BENCH_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_BENCH_DESIGN := rtl/lw_pkg.sv rtl/lw_clock_gate.sv rtl/lw_sram_1024x32.sv
LANE_BENCH_TB := tb/lw_lane_rules.sv tb/lw_lane_tb.sv
LANE_BENCH_MODELS := $(LANE_BENCH_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(LANE_BENCH_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(LANE_BENCH_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(LANE_BENCH_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
LANE_BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	-DFUNCTIONAL --timescale 1ns/1ps --top-module lw_lane_tb -j 2

.PHONY: lane-bench lane-bench-bad

# one image per lane source: the real lane and each bad copy
define lane_bench_image
$(LANE_BENCH_DIR)/$(1)/Vlw_lane_tb: $(2) $(LANE_BENCH_DESIGN) $(LANE_BENCH_TB) mk/lanebench.mk
	@mkdir -p $(LANE_BENCH_DIR)/$(1)
	verilator $(LANE_BENCH_FLAGS) -Mdir $(LANE_BENCH_DIR)/$(1) \
		$(LANE_BENCH_MODELS) $(LANE_BENCH_DESIGN) $(2) $(LANE_BENCH_TB) > $(LANE_BENCH_DIR)/$(1).build.log 2>&1 \
		|| (tail -n 40 $(LANE_BENCH_DIR)/$(1).build.log; exit 1)
endef

$(eval $(call lane_bench_image,lane,rtl/lw_lane.sv))
$(eval $(call lane_bench_image,held_request,$(LANE_BENCH_DIR)/held_request.sv))
$(eval $(call lane_bench_image,idle_label,$(LANE_BENCH_DIR)/idle_label.sv))
$(eval $(call lane_bench_image,held_read,$(LANE_BENCH_DIR)/held_read.sv))
$(eval $(call lane_bench_image,replaced_request,$(LANE_BENCH_DIR)/replaced_request.sv))

lane-bench: $(LANE_BENCH_DIR)/lane/Vlw_lane_tb
	@start=$$(date +%s.%N); \
	timeout $(LANE_BENCH_TIMEOUT) $< +period_ns=$(LANE_BENCH_PERIOD) > $(LANE_BENCH_DIR)/lane.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	grep '^lane bench:\|^FAIL' $(LANE_BENCH_DIR)/lane.log; \
	verdict=$$(grep '^BENCH ' $(LANE_BENCH_DIR)/lane.log | tail -n 1); \
	printf 'lane-bench %s, exit %d, %.1f s\n' "$${verdict:-no verdict}" $$status $$(echo "$$end - $$start" | bc); \
	[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ "$$(grep -v '^- ' $(LANE_BENCH_DIR)/lane.log | tail -n 1)" = "BENCH PASS" ]

# bad lanes with one fault each. the first goes on finding roots while it is
# held for a flush, the second leaves 0x040 on req_label when idle, the third
# stops at once at row_hold and reports row_held with a read outstanding, and
# the fourth issues a find for every item that needs a root, even on a cache
# hit while its accumulate waits for the grant.
$(LANE_BENCH_DIR)/held_request.sv: rtl/lw_lane.sv
	@mkdir -p $(@D)
	sed 's/(~run_active | union_pending | row_held_q)/(~run_active | union_pending)/' $< > $@.new
	@if cmp -s $< $@.new; then echo "lane-bench-bad: no resolve_stop line to change"; rm $@.new; exit 1; fi
	mv $@.new $@

$(LANE_BENCH_DIR)/idle_label.sv: rtl/lw_lane.sv
	@mkdir -p $(@D)
	sed "/end else if (req_ready) begin/,/end/ s/req_label_q <= '0;/req_label_q <= 11'h040;/" $< > $@.new
	@if cmp -s $< $@.new; then echo "lane-bench-bad: no idle req_label line to change"; rm $@.new; exit 1; fi
	mv $@.new $@

$(LANE_BENCH_DIR)/held_read.sv: rtl/lw_lane.sv
	@mkdir -p $(@D)
	sed -e 's/assign resolve_stop = row_hold_q & (~run_active | union_pending | row_held_q);/assign resolve_stop = row_hold_q;/' \
		-e 's/assign quiet = ~read_outstanding & req_free/assign quiet = req_free/' \
		-e 's/& (~run_active | union_pending | ~phase_runs);/;/' $< > $@.new
	@if [ "$$(diff $< $@.new | grep -c '^>')" -ne 3 ]; then echo "lane-bench-bad: no resolve_stop and quiet lines to change"; rm $@.new; exit 1; fi
	mv $@.new $@

$(LANE_BENCH_DIR)/replaced_request.sv: rtl/lw_lane.sv
	@mkdir -p $(@D)
	sed "s/act_find_item = ~cache_hit & req_free;/act_find_item = 1'b1;/" $< > $@.new
	@if cmp -s $< $@.new; then echo "lane-bench-bad: no act_find_item line to change"; rm $@.new; exit 1; fi
	mv $@.new $@

# the real lane must pass, and each bad lane must fail with its rule's message
lane-bench-bad: lane-bench $(LANE_BENCH_DIR)/held_request/Vlw_lane_tb $(LANE_BENCH_DIR)/idle_label/Vlw_lane_tb \
		$(LANE_BENCH_DIR)/held_read/Vlw_lane_tb $(LANE_BENCH_DIR)/replaced_request/Vlw_lane_tb
	@caught=0; \
	for bad in held_request idle_label held_read replaced_request; do \
		case $$bad in \
			held_request) message='req_valid is 1 while row_held is 1' ;; \
			idle_label) message='with req_valid 0, expected 0' ;; \
			held_read) message='row_held rose with 1 read outstanding' ;; \
			replaced_request) message='was not granted and became' ;; \
		esac; \
		log=$(LANE_BENCH_DIR)/$$bad.log; \
		timeout $(LANE_BENCH_TIMEOUT) $(LANE_BENCH_DIR)/$$bad/Vlw_lane_tb +period_ns=$(LANE_BENCH_PERIOD) > $$log 2>&1; \
		status=$$?; verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
		if [ $$status -ne 124 ] && [ "$$verdict" = "BENCH FAIL" ] && grep -q "$$message" $$log; then \
			echo "lane-bench caught $$bad: $$(grep -m 1 "$$message" $$log)"; caught=$$((caught + 1)); \
		else \
			echo "lane-bench missed $$bad (exit $$status, verdict: $${verdict:-none})"; tail -n 4 $$log; \
		fi; \
	done; \
	[ $$caught -eq 4 ]
