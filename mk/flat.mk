FLAT_DIR := build/flat
FLAT_TOP_NETLIST ?= build/ludwigite/7_final.v
FLAT_LANE_NETLIST ?= build/lw_lane/6_final.v
FLAT_TOP_SPEF ?= build/ludwigite/7_final.spef
FLAT_LANE_SPEF ?= build/lw_lane/6_final.spef
FLAT_JOBS ?= 3
FLAT_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_LANE_NETLIST) \
	--top-spef "$(FLAT_TOP_SPEF)" --jobs $(FLAT_JOBS)

.PHONY: flat-timing flat-timing-bad clock-skew clock-skew-bad

# one sta session for each mode and corner, shared by both checks
flat-timing:
	$(PYTHON) scripts/flat_timing.py timing --out $(FLAT_DIR) $(FLAT_INPUTS) --lane-spef $(FLAT_LANE_SPEF)

clock-skew:
	$(PYTHON) scripts/flat_timing.py skew --out $(FLAT_DIR) $(FLAT_INPUTS) --lane-spef $(FLAT_LANE_SPEF)

# Each bad run must end in FAIL with a non-zero exit and name its fault. It
# runs the same inputs with one change, in its own folder. The flat timing
# cases add 3 ns of setup uncertainty to clk_core and point at a lane SPEF
# that is not there.
flat-timing-bad:
	@caught=0; \
	for bad in uncertainty spef; do \
		spef=$(FLAT_LANE_SPEF); extra=; \
		case $$bad in \
			uncertainty) extra='set_clock_uncertainty -setup 3.0 [get_clocks clk_core]'; \
				expect='func slow_1p08V_125C: setup slack -' ;; \
			spef) spef=$(FLAT_DIR)/bad_spef/absent.spef; \
				expect="func slow_1p08V_125C: missing file $$spef" ;; \
		esac; \
		$(PYTHON) scripts/flat_timing.py timing --out $(FLAT_DIR)/bad_$$bad $(FLAT_INPUTS) \
			--lane-spef $$spef --extra-sdc "$$extra" --corners slow_1p08V_125C --modes func \
			> $(FLAT_DIR)/bad_$$bad.log 2>&1; \
		status=$$?; verdict=$$(tail -n 1 $(FLAT_DIR)/bad_$$bad.log); \
		if [ $$status -eq 1 ] && [ "$$verdict" = "FLAT FAIL" ] && grep -qF "fail $$expect" $(FLAT_DIR)/bad_$$bad.log; then \
			echo "flat timing caught $$bad: $$(grep -F "fail $$expect" $(FLAT_DIR)/bad_$$bad.log | head -n 1)"; \
			caught=$$((caught + 1)); \
		else \
			echo "flat timing missed $$bad (exit $$status, last line: $$verdict)"; \
		fi; \
	done; \
	[ $$caught -eq 2 ]

# The clock skew cases force a 400 ps edge on ten register clock pins at the
# typical corner, delete cam_clk so that it cannot be measured, and double
# the late cell delays of lane 0, which makes its tree late.
clock-skew-bad:
	@caught=0; \
	for bad in slew clock lane; do \
		corner=slow_1p08V_125C; \
		case $$bad in \
			slew) corner=typ_1p20V_25C; \
				extra='set_assigned_transition 0.4 [lrange [all_registers -clock_pins -clock clk_core] 0 9]'; \
				expect="func $$corner: clk_core slew" ;; \
			clock) extra='delete_clock [get_clocks cam_clk]'; \
				expect="func $$corner: clock cam_clk is not defined" ;; \
			lane) extra='set_timing_derate -late -clock -cell_delay 2.0 [get_cells u_core/u_lane0/*]'; \
				expect="func $$corner: lane0 clk_core port registers" ;; \
		esac; \
		$(PYTHON) scripts/flat_timing.py skew --out $(FLAT_DIR)/bad_$$bad $(FLAT_INPUTS) \
			--lane-spef $(FLAT_LANE_SPEF) --extra-sdc "$$extra" --corners $$corner --modes func \
			> $(FLAT_DIR)/bad_$$bad.log 2>&1; \
		status=$$?; verdict=$$(tail -n 1 $(FLAT_DIR)/bad_$$bad.log); \
		if [ $$status -eq 1 ] && [ "$$verdict" = "SKEW FAIL" ] && grep -qF "fail $$expect" $(FLAT_DIR)/bad_$$bad.log; then \
			echo "clock skew caught $$bad: $$(grep -F "fail $$expect" $(FLAT_DIR)/bad_$$bad.log | head -n 1)"; \
			caught=$$((caught + 1)); \
		else \
			echo "clock skew missed $$bad (exit $$status, last line: $$verdict)"; \
		fi; \
	done; \
	[ $$caught -eq 3 ]
