TOP := build/ludwigite
TOP_LANE := build/lw_lane
TOP_ENV = OUT=$(TOP) NETLIST=$(TOP)/1_synth.v LANE_VIEWS=$(TOP_LANE) THREADS=$(TOP_THREADS)

.PHONY: top-floorplan top-pdn top-place top-cts top-corners top-grt top-congestion top-route top-eco top-pads FORCE

top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-corners: $(TOP)/5_4_corners.odb
top-grt: $(TOP)/6_grt.odb
top-congestion: $(TOP)/reports/6_grt_corners.txt
top-route: $(TOP)/6_route.odb
top-pads: doc/pads.rst

FORCE:

# The stamp holds the hash of a stage's inputs and changes only with their
# content, so touching an input reruns nothing.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_stage
	@mkdir -p $(TOP)/logs
	@echo "$(1): started"
	@start=$$(date +%s); \
	if $(2) > $(TOP)/logs/$(1).log 2>&1; then \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 40 $(TOP)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	fi
endef

# floorplan
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TOP_LANE)/lw_lane.lef FORCE
	$(call top_stamp,flow/top/floorplan.tcl $(TOP)/1_synth.v views/lw_monitor.lef $(TOP_LANE)/lw_lane.lef)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call top_stage,2_floorplan,env $(TOP_ENV) openroad -no_init -exit flow/top/floorplan.tcl)

# power grid
$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb FORCE
	$(call top_stamp,flow/top/pdn.tcl $(TOP)/2_floorplan.odb)

$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn
	$(call top_stage,3_pdn,env $(TOP_ENV) openroad -no_init -exit flow/top/pdn.tcl)

# placement
$(TOP)/stamps/place: $(TOP)/3_pdn.odb $(TOP_LANE)/lw_lane_slow_1p08V_125C.lib FORCE
	$(call top_stamp,flow/top/place.tcl flow/top/scan.tcl constraints/ludwigite_func.sdc $(TOP)/3_pdn.odb \
		views/lw_monitor_slow_1p08V_125C.lib $(TOP_LANE)/lw_lane_slow_1p08V_125C.lib $(TOP_LANE)/4_place.odb)

$(TOP)/4_place.odb: $(TOP)/stamps/place
	$(call top_stage,4_place,env $(TOP_ENV) openroad -no_init -exit flow/top/place.tcl)

# clock tree
$(TOP)/stamps/cts: $(TOP)/4_place.odb $(TOP_LANE)/lw_lane_slow_1p08V_125C.lib FORCE
	$(call top_stamp,flow/top/cts.tcl constraints/ludwigite_func.sdc $(TOP)/4_place.odb \
		views/lw_monitor_slow_1p08V_125C.lib views/lw_monitor_fast_1p32V_m40C.lib \
		$(TOP_LANE)/lw_lane_slow_1p08V_125C.lib $(TOP_LANE)/lw_lane_fast_1p32V_m40C.lib)

$(TOP)/5_cts.odb: $(TOP)/stamps/cts
	$(call top_stage,5_cts,env $(TOP_ENV) openroad -no_init -exit flow/top/cts.tcl)

# one corner at a time: setup of the descriptor paths at the slow corner in
# func, then hold at the fast corner in func and in shift
$(TOP)/stamps/setup_func: $(TOP)/5_cts.odb FORCE
	$(call top_stamp,flow/top/one_corner.tcl constraints/ludwigite_func.sdc $(TOP)/5_cts.odb \
		$(TOP_LANE)/lw_lane_slow_1p08V_125C.lib)

$(TOP)/5_2_setup_func.odb: $(TOP)/stamps/setup_func
	$(call top_stage,5_2_setup_func,env $(TOP_ENV) MODE=func CORNER=slow SOURCE_DB=5_cts.odb \
		TARGET_DB=5_2_setup_func.odb openroad -no_init -exit flow/top/one_corner.tcl)

$(TOP)/stamps/hold_func: $(TOP)/5_2_setup_func.odb FORCE
	$(call top_stamp,flow/top/one_corner.tcl constraints/ludwigite_func.sdc $(TOP)/5_2_setup_func.odb \
		$(TOP_LANE)/lw_lane_fast_1p32V_m40C.lib)

$(TOP)/5_3_hold_func.odb: $(TOP)/stamps/hold_func
	$(call top_stage,5_3_hold_func,env $(TOP_ENV) MODE=func CORNER=fast SOURCE_DB=5_2_setup_func.odb \
		TARGET_DB=5_3_hold_func.odb openroad -no_init -exit flow/top/one_corner.tcl)

$(TOP)/stamps/hold_shift: $(TOP)/5_3_hold_func.odb FORCE
	$(call top_stamp,flow/top/one_corner.tcl constraints/ludwigite_shift.sdc $(TOP)/5_3_hold_func.odb)

$(TOP)/5_4_corners.odb: $(TOP)/stamps/hold_shift
	$(call top_stage,5_4_hold_shift,env $(TOP_ENV) MODE=shift CORNER=all SOURCE_DB=5_3_hold_func.odb \
		TARGET_DB=5_4_corners.odb openroad -no_init -exit flow/top/one_corner.tcl)

# routing and fill
# top-grt stops at global routing, for judging congestion and timing, and the
# detailed route starts from its database.
$(TOP)/stamps/grt: $(TOP)/5_4_corners.odb FORCE
	$(call top_stamp,flow/top/route.tcl constraints/ludwigite_func.sdc $(TOP)/5_4_corners.odb \
		$(TOP_LANE)/lw_lane_slow_1p08V_125C.lib $(TOP_LANE)/lw_lane_fast_1p32V_m40C.lib)

$(TOP)/6_grt.odb: $(TOP)/stamps/grt
	$(call top_stage,6_grt,env $(TOP_ENV) ROUTE_STOP=global openroad -no_init -exit flow/top/route.tcl)

# congestion at the lanes' hub corners, read before the detailed route
$(TOP)/reports/6_grt_corners.txt: $(TOP)/6_grt.odb scripts/corner_congestion.tcl
	$(call top_stage,6_grt_corners,env QT_QPA_PLATFORM=offscreen DB=$(TOP)/6_grt.odb OUT_DIR=$(TOP)/reports \
		openroad -no_init -gui -exit scripts/corner_congestion.tcl)
	@cat $@

$(TOP)/stamps/route: $(TOP)/6_grt.odb $(TOP)/reports/6_grt_corners.txt FORCE
	$(call top_stamp,flow/top/route.tcl $(TOP)/6_grt.odb)

$(TOP)/6_route.odb: $(TOP)/stamps/route
	$(call top_stage,6_route,env $(TOP_ENV) ROUTE_START=detail openroad -no_init -exit flow/top/route.tcl)

$(TOP)/6_final.odb: $(TOP)/6_route.odb
	@test -f $@

# engineering change rounds on the routed chip, one mode and corner each:
# the lanes' clocks aligned to the chip's flat-timed registers, with setup
# and slew at the slow corner, hold at the fast corner in func and at all
# three corners in shift, and setup at the slow corner again on the routes
# that the hold rounds left; then the electrical round upsizes each driver
# over its capacitance limit at any corner, buffers the weak drivers of
# failing flat grant paths, upsizes placement's buf_1 cells on near paths,
# adds delay cells where the flat chip misses hold, and writes the final views
define eco_round
$(TOP)/stamps/$(1): $(TOP)/$(2) FORCE
	$$(call top_stamp,flow/top/eco.tcl flow/top/eco_routes.tcl flow/top/clock_alignment.tcl flow/spef.tcl \
		flow/top/extract.tcl flow/top/flat_targets.tcl scripts/flat_timing.py scripts/flat_timing.tcl \
		constraints/ludwigite_$(3).sdc $(TOP)/$(2) $(TOP_LANE)/6_final.v $(TOP_LANE)/6_final.spef \
		$(TOP_LANE)/lw_lane_slow_1p08V_125C.lib $(TOP_LANE)/lw_lane_typ_1p20V_25C.lib $(TOP_LANE)/lw_lane_fast_1p32V_m40C.lib)

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	$$(call top_stage,$(1),env $(TOP_ENV) MODE=$(3) CORNER=$(4) STAGE=$(1) SOURCE_DB=$(2) \
		TARGET_DB=$(1).odb $(5) openroad -no_init -exit flow/top/eco.tcl)
endef

$(eval $(call eco_round,7_1_eco_setup,6_final.odb,func,slow,))
$(eval $(call eco_round,7_2_eco_hold_func,7_1_eco_setup.odb,func,fast,))
$(eval $(call eco_round,7_3_eco_hold_shift,7_2_eco_hold_func.odb,shift,all,))
$(eval $(call eco_round,7_4_eco_setup,7_3_eco_hold_shift.odb,func,slow,FINAL=1))

$(TOP)/stamps/7_final: $(TOP)/7_4_eco_setup.odb FORCE
	$(call top_stamp,flow/top/eco_electrical.tcl flow/top/eco_routes.tcl flow/spef.tcl flow/top/extract.tcl \
		flow/top/flat_targets.tcl flow/top/flat_hold_targets.tcl flow/top/flat_hold_through.tcl \
		constraints/ludwigite_func.sdc \
		constraints/ludwigite_shift.sdc $(TOP)/7_4_eco_setup.odb $(TOP_LANE)/6_final.v $(TOP_LANE)/6_final.spef \
		$(TOP_LANE)/lw_lane_slow_1p08V_125C.lib $(TOP_LANE)/lw_lane_typ_1p20V_25C.lib $(TOP_LANE)/lw_lane_fast_1p32V_m40C.lib)

$(TOP)/7_final.odb: $(TOP)/stamps/7_final
	$(call top_stage,7_final,env $(TOP_ENV) STAGE=7_final SOURCE_DB=7_4_eco_setup.odb \
		TARGET_DB=7_final.odb openroad -no_init -exit flow/top/eco_electrical.tcl)

top-eco: $(TOP)/7_final.odb

# pad list, read from the routed layout
$(TOP)/stamps/pads: $(TOP)/7_final.odb FORCE
	$(call top_stamp,scripts/pad_list.py $(TOP)/7_final.odb)

doc/pads.rst: $(TOP)/stamps/pads
	$(call top_stage,pad_list,openroad -python -exit scripts/pad_list.py $(TOP)/7_final.odb $@)

# bad pad ring
# A ring with one pad left out and another moved to a different side must
# stop the pad list with an error for each, and write no list.
PADS_BAD ?= build/pads_bad

.PHONY: top-pads-bad

top-pads-bad:
	@mkdir -p $(PADS_BAD)
	@rm -f $(PADS_BAD)/pads.rst
	@openroad -python -exit scripts/pad_list.py tests/cases/pads_bad_ring.def $(PADS_BAD)/pads.rst \
		> $(PADS_BAD)/pad_list.log 2>&1; \
	status=$$?; grep '^pad_list' $(PADS_BAD)/pad_list.log; \
	if [ $$status -eq 1 ] && grep -qx 'pad_list: error: found 59 pads, expected 60' $(PADS_BAD)/pad_list.log \
		&& grep -qx 'pad_list: error: west side has 16 pads, expected 15' $(PADS_BAD)/pad_list.log \
		&& grep -qx 'pad_list: error: north side has no core supply pair' $(PADS_BAD)/pad_list.log \
		&& [ ! -e $(PADS_BAD)/pads.rst ]; then \
		echo "pad list rejected the bad ring"; \
	else \
		echo "pad list accepted the bad ring (exit $$status)"; exit 1; \
	fi
