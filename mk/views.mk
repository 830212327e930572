VIEWS_DIR ?= build/views
VIEWS_TOP_DB ?= build/ludwigite/7_final.odb
VIEWS_TOP_GDS ?= build/ludwigite/7_final.gds
VIEWS_LANE_DB ?= build/lw_lane/6_final.odb
VIEWS_LANE_LEF ?= build/lw_lane/lw_lane.lef
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_OPENROAD := openroad -threads 1 -no_init -exit

views_spefs = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(1)_$(corner).spef)
views_lane_libs = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/lw_lane_$(corner).lib)

# The lane's port budgets are measured by sign-off's SDC procedures, and
# the chip's timing reads the lane's views and the monitor's.
views_lw_lane_inputs := /opt/signoff/sdc.tcl
views_ludwigite_inputs = $(wildcard views/lw_monitor_*.lib)

# descriptor port arcs
views_ludwigite_arcs := desc_clk 'desc_data[*]' desc_valid desc_ready

VIEWS_FILES = $(VIEWS_DIR)/gds/ludwigite.gds \
	$(foreach level,lw_lane ludwigite,$(VIEWS_DIR)/lef/$(level).lef \
		$(VIEWS_DIR)/verilog/$(level).v $(VIEWS_DIR)/verilog/$(level)_physical.v \
		$(call views_spefs,$(level)) \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(level)_$(corner).lib) \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(level)_$(mode).sdc))

.PHONY: views views-lef-bad views-check views-check-bad FORCE

views: $(VIEWS_FILES)

FORCE:

# chip layout
# The GDS with seal ring and fill is the one that top-gds writes.
$(VIEWS_DIR)/stamps/gds: $(VIEWS_TOP_GDS) FORCE
	$(call stamp,$(VIEWS_TOP_GDS))

$(VIEWS_DIR)/gds/ludwigite.gds: $(VIEWS_DIR)/stamps/gds
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_GDS) $@

# one level
# $(1) level, $(2) its database, $(3) the flow's abstract that is checked
# against it (lane only)
define views_level
$(VIEWS_DIR)/stamps/$(1)_extract: $(2) FORCE
	$$(call stamp,flow/top/extract.tcl $(2))

$(VIEWS_DIR)/work/$(1)_nominal.spef: $(VIEWS_DIR)/stamps/$(1)_extract
	@mkdir -p $$(@D)
	$$(call stage,$(VIEWS_DIR)/logs/$(1)_extract,env OUT=$(dir $(2)) SOURCE_DB=$(notdir $(2)) SPEF=$$@ \
		$(VIEWS_OPENROAD) flow/top/extract.tcl)

$(VIEWS_DIR)/stamps/$(1)_layout: $(2) $(3) FORCE
	$$(call stamp,flow/views/layout.tcl $(2) $(3))

$(VIEWS_DIR)/lef/$(1).lef: $(VIEWS_DIR)/stamps/$(1)_layout
	@mkdir -p $$(@D) $(VIEWS_DIR)/verilog $(VIEWS_DIR)/work
	$$(call stage,$(VIEWS_DIR)/logs/$(1)_layout,env LEVEL=$(1) DB=$(2) LANE_LEF=$(3) VIEWS=$(VIEWS_DIR) \
		$(VIEWS_OPENROAD) flow/views/layout.tcl)

$(VIEWS_DIR)/verilog/$(1).v $(VIEWS_DIR)/verilog/$(1)_physical.v: $(VIEWS_DIR)/lef/$(1).lef
	@test -f $$@

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(1),$(2),$(mode))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(1),$(2),$(corner))))
endef

# one corner of a level
# Each Liberty view is written in a session of its own with one corner. The
# chip's view is removed again when it lacks the descriptor port's arcs, so
# that the next run writes it anew.
define views_corner
$(VIEWS_DIR)/stamps/$(1)_spef_$(3): $(VIEWS_DIR)/work/$(1)_nominal.spef FORCE
	$$(call stamp,flow/spef.tcl flow/views/spef.tcl $(VIEWS_DIR)/work/$(1)_nominal.spef)

$(VIEWS_DIR)/spef/$(1)_$(3).spef: $(VIEWS_DIR)/stamps/$(1)_spef_$(3)
	@mkdir -p $$(@D)
	$$(call stage,$(VIEWS_DIR)/logs/$(1)_spef_$(3),env CORNER=$(3) SOURCE=$(VIEWS_DIR)/work/$(1)_nominal.spef \
		TARGET=$$@ tclsh flow/views/spef.tcl)

$(VIEWS_DIR)/stamps/$(1)_lib_$(3): $(2) $(VIEWS_DIR)/spef/$(1)_$(3).spef \
		$(if $(filter ludwigite,$(1)),$(VIEWS_DIR)/lib/lw_lane_$(3).lib) FORCE
	$$(call stamp,flow/views/liberty.tcl flow/views/libraries.tcl constraints/$(1)_func.sdc $(2) \
		$(VIEWS_DIR)/spef/$(1)_$(3).spef $(if $(filter ludwigite,$(1)),$(VIEWS_DIR)/lib/lw_lane_$(3).lib) \
		$(views_$(1)_inputs))

$(VIEWS_DIR)/lib/$(1)_$(3).lib: $(VIEWS_DIR)/stamps/$(1)_lib_$(3)
	@mkdir -p $$(@D) $(VIEWS_DIR)/work
	$$(call stage,$(VIEWS_DIR)/logs/$(1)_lib_$(3),env LEVEL=$(1) CORNER=$(3) DB=$(2) VIEWS=$(VIEWS_DIR) \
		$(VIEWS_OPENROAD) flow/views/liberty.tcl)
	$(if $(views_$(1)_arcs),@$$(PYTHON) scripts/check_views.py --cell $(1) --related clk_core $$@ \
		--arcs $(views_$(1)_arcs) || { rm -f $$@; exit 1; })
endef

# one mode of a level
define views_sdc
$(VIEWS_DIR)/stamps/$(1)_sdc_$(3): $(2) $(call views_spefs,$(1)) \
		$(if $(filter ludwigite,$(1)),$(views_lane_libs)) FORCE
	$$(call stamp,flow/views/sdc.tcl flow/views/libraries.tcl constraints/$(1)_$(3).sdc $(2) \
		$(call views_spefs,$(1)) $(if $(filter ludwigite,$(1)),$(views_lane_libs)) $(views_$(1)_inputs))

$(VIEWS_DIR)/sdc/$(1)_$(3).sdc: $(VIEWS_DIR)/stamps/$(1)_sdc_$(3)
	@mkdir -p $$(@D)
	$$(call stage,$(VIEWS_DIR)/logs/$(1)_sdc_$(3),env LEVEL=$(1) MODE=$(3) DB=$(2) VIEWS=$(VIEWS_DIR) \
		$(VIEWS_OPENROAD) flow/views/sdc.tcl)
endef

$(eval $(call views_level,lw_lane,$(VIEWS_LANE_DB),$(VIEWS_LANE_LEF)))
$(eval $(call views_level,ludwigite,$(VIEWS_TOP_DB),))

# view checks
views-check: views-check-bad
	$(PYTHON) scripts/check_views.py --lef views/lw_monitor.lef --model views/lw_monitor_model.sv \
		--stub rtl/lw_monitor.sv $(wildcard views/lw_monitor_*.lib)

views-check-bad:
	@mkdir -p $(VIEWS_DIR)/logs
	@$(PYTHON) scripts/check_views.py --lef views/lw_monitor.lef --model tests/cases/views_monitor_bad.sv \
		--stub rtl/lw_monitor.sv $(wildcard views/lw_monitor_*.lib) > $(VIEWS_DIR)/logs/monitor_bad.log 2>&1; \
	status=$$?; cat $(VIEWS_DIR)/logs/monitor_bad.log; \
	if [ $$status -eq 1 ] && grep -q "mon_out is an input in tests/cases/views_monitor_bad.sv" $(VIEWS_DIR)/logs/monitor_bad.log \
		&& grep -q "mon_enable is missing from views/lw_monitor.lef" $(VIEWS_DIR)/logs/monitor_bad.log; then \
		echo "check_views caught the bad model"; \
	else \
		echo "check_views missed the bad model (exit $$status)"; exit 1; \
	fi
	@$(PYTHON) scripts/check_views.py --cell ludwigite --related clk_core tests/cases/views_chip_bad.lib \
		--arcs $(views_ludwigite_arcs) > $(VIEWS_DIR)/logs/chip_arcs_bad.log 2>&1; \
	status=$$?; cat $(VIEWS_DIR)/logs/chip_arcs_bad.log; \
	if [ $$status -eq 1 ] && grep -qF "desc_clk has no arc from clk_core in tests/cases/views_chip_bad.lib" $(VIEWS_DIR)/logs/chip_arcs_bad.log \
		&& grep -qF "desc_data[0] has no arc from clk_core" $(VIEWS_DIR)/logs/chip_arcs_bad.log \
		&& grep -qF "desc_ready has no arc from clk_core" $(VIEWS_DIR)/logs/chip_arcs_bad.log; then \
		echo "check_views caught the chip Liberty without descriptor arcs"; \
	else \
		echo "check_views missed the chip Liberty without descriptor arcs (exit $$status)"; exit 1; \
	fi

# wrong lane abstract
# The monitor's LEF stands for a lane abstract that does not match the
# lane's database, and the layout stage must refuse to copy it. The lane's
# database is read as it is and is not a prerequisite, so that this check
# never starts the lane's flow.
views-lef-bad:
	@mkdir -p $(VIEWS_DIR)/bad/work $(VIEWS_DIR)/bad/lef $(VIEWS_DIR)/bad/verilog
	@rm -f $(VIEWS_DIR)/bad/lef/lw_lane.lef
	@env LEVEL=lw_lane DB=$(VIEWS_LANE_DB) LANE_LEF=views/lw_monitor.lef VIEWS=$(VIEWS_DIR)/bad \
		$(VIEWS_OPENROAD) flow/views/layout.tcl > $(VIEWS_DIR)/bad/layout.log 2>&1; \
	status=$$?; grep '^error:' $(VIEWS_DIR)/bad/layout.log; \
	if [ $$status -eq 1 ] && grep -q '^error: views/lw_monitor.lef is no abstract of' $(VIEWS_DIR)/bad/layout.log \
		&& [ ! -e $(VIEWS_DIR)/bad/lef/lw_lane.lef ]; then \
		echo "views refused the wrong lane abstract"; \
	else \
		echo "views took the wrong lane abstract (exit $$status)"; exit 1; \
	fi
