# The mk files are read in name order, so TOP from top.mk is not yet set
# when the rules below are read, and its default is repeated here.
TOP ?= build/ludwigite
PATHS_DB ?= $(TOP)/7_final.odb
PATHS_LANE_VIEWS ?= build/lw_lane
PATHS_REPORT ?= $(TOP)/reports/7_lane_bank_paths.txt
PATHS_BAD ?= build/paths_bad
PATHS_BAD_UNROUTED ?= $(TOP)/2_floorplan.odb
PATHS_BAD_NO_LANES ?= $(PATHS_LANE_VIEWS)/6_final.odb

.PHONY: floorplan-paths floorplan-paths-bad

# lane-to-bank paths
floorplan-paths: $(PATHS_REPORT)

$(PATHS_REPORT): $(PATHS_DB) $(PATHS_LANE_VIEWS)/lw_lane_slow_1p08V_125C.lib scripts/lane_bank_paths.py \
		constraints/ludwigite_func.sdc flow/spef.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "lane_bank_paths: started"
	@start=$$(date +%s); \
	if env LANE_VIEWS=$(PATHS_LANE_VIEWS) openroad -no_init -python -exit scripts/lane_bank_paths.py \
		--output $@ $(PATHS_DB) > $(@:.txt=.log) 2>&1; then \
		cat $@; echo "lane_bank_paths: done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 40 $(@:.txt=.log); echo "lane_bank_paths: failed"; exit 1; \
	fi

# bad databases
# Each bad run must exit with 1, name its fault and write no report. The
# cases are a floorplan without routes and the lane's own routed database,
# which has no lanes and no banks.
floorplan-paths-bad:
	@mkdir -p $(PATHS_BAD)
	@caught=0; \
	for bad in unrouted no_lanes; do \
		case $$bad in \
			unrouted) db=$(PATHS_BAD_UNROUTED); expect='error: no routed signal nets' ;; \
			no_lanes) db=$(PATHS_BAD_NO_LANES); expect='error: 0 lanes and 0 banks' ;; \
		esac; \
		rm -f $(PATHS_BAD)/$$bad.txt; \
		env LANE_VIEWS=$(PATHS_LANE_VIEWS) openroad -no_init -python -exit scripts/lane_bank_paths.py \
			--output $(PATHS_BAD)/$$bad.txt $$db > $(PATHS_BAD)/$$bad.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 1 ] && grep -qF "lane_bank_paths: $$expect" $(PATHS_BAD)/$$bad.log \
			&& [ ! -e $(PATHS_BAD)/$$bad.txt ]; then \
			echo "lane_bank_paths caught $$bad: $$(grep -F "lane_bank_paths: $$expect" $(PATHS_BAD)/$$bad.log)"; \
			caught=$$((caught + 1)); \
		else \
			echo "lane_bank_paths missed $$bad (exit $$status)"; \
		fi; \
	done; \
	[ $$caught -eq 2 ]
