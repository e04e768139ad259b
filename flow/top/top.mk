# ============================================================================
# top.mk  floorplan and scan target check of a placed level
# ============================================================================

CHECK_RUNNER ?= openroad

acq_top_CHECK_SETTINGS     := flow/top/settings.tcl flow/top/outline_l.tcl
acq_cluster_CHECK_SETTINGS := flow/cluster/floorplan.tcl flow/common/platform.tcl

CHECK_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $($(LEVEL)_LEFS)
CHECK_DIR  = build/$(LEVEL)/check

# check_floorplan DEF: the targets held against one placed DEF of the level
check_floorplan = CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(1) CHECK_START_DEF=build/$(LEVEL)/pdn/$(LEVEL).def \
                  CHECK_LEFS='$(CHECK_LEFS)' \
                  CHECK_SETTINGS='$($(LEVEL)_CHECK_SETTINGS)' \
                  $(CHECK_RUNNER) -no_splash -no_init -exit scripts/check_floorplan.tcl

# The starting utilization is read from the grid stage, before placement adds cells
build/$(LEVEL)/pdn/$(LEVEL).def: build/$(LEVEL)/pdn/$(LEVEL).odb scripts/stage_def.tcl
	STAGE_ODB=$< STAGE_DEF=$@ $(call layout_run,scripts/stage_def.tcl,build/$(LEVEL)/pdn/stage_def.log)

check-floorplan: build/$(LEVEL)/place/$(LEVEL).odb build/$(LEVEL)/pdn/$(LEVEL).def
	mkdir -p $(CHECK_DIR)
	$(call check_floorplan,build/$(LEVEL)/place/$(LEVEL).def) 2>&1 | grep -v '^\[INFO ODB' | tee $(CHECK_DIR)/placed.txt

# The check must refuse the placed design with one macro turned by 90 degrees.
check-floorplan-refuses: build/$(LEVEL)/place/$(LEVEL).odb build/$(LEVEL)/pdn/$(LEVEL).def tests/cases/turned_macro/turned_macro.tcl
	mkdir -p $(CHECK_DIR)
	tclsh tests/cases/turned_macro/turned_macro.tcl build/$(LEVEL)/place/$(LEVEL).def $(CHECK_DIR)/turned.def > $(CHECK_DIR)/turned.txt
	if $(call check_floorplan,$(CHECK_DIR)/turned.def) >> $(CHECK_DIR)/turned.txt 2>&1; then \
	  echo "check-floorplan passed a macro turned by 90 degrees"; exit 1; fi
	grep '^FAIL orient/' $(CHECK_DIR)/turned.txt
	@echo "check-floorplan refused the turned macro, as it must"

.PHONY: check-floorplan check-floorplan-refuses

# ----------------------------------------------------------------------------
# Layout stages of the top
# ----------------------------------------------------------------------------

# The stages after placement time both corners, with the cluster's view of each
acq_top_STAGE_DEPS := $(LIBS_fast) $(wildcard build/acq_cluster/views/acq_cluster_fast.lib) \
                      $(wildcard build/acq_cluster/views/acq_cluster_*_insertion.txt)

# The cluster's layout is merged four times into the top's GDS
acq_top_GDS := build/acq_cluster/views/acq_cluster.gds

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

# Both levels as sign-off wrote them: its final netlist and its extracted
# parasitics at each corner, slow with maximum and fast with minimum RC
FLAT_TOP_RUN     ?= build/signoff/$(LEVEL).full
FLAT_CLUSTER_RUN ?= build/signoff/acq_cluster.full
FLAT_DIR         ?= build/$(LEVEL)/flat
FLAT_BUDGETS     ?= constraints/acq_cluster/ports.sdc
FLAT_RUNS        := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(mode)_$(corner)))

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

flat_env = FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) FLAT_OUT=$(FLAT_DIR) FLAT_TOP_MODULE=$(TOP) \
           FLAT_SDC=constraints/acq_top/$(call flat_mode,$(1)).sdc FLAT_BUDGETS=$(FLAT_BUDGETS) \
           FLAT_LEFS='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)' FLAT_LIBS='$(LIBS_$(call flat_corner,$(1)))' \
           FLAT_TOP_V=$(FLAT_TOP_RUN)/layout/final.v FLAT_CLUSTER_V=$(FLAT_CLUSTER_RUN)/layout/final.v \
           FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(CORNER_$(call flat_corner,$(1))).spef \
           FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_RUN)/parasitics/$(CORNER_$(call flat_corner,$(1))).spef

$(FLAT_DIR)/%.tsv: FORCE
	mkdir -p $(FLAT_DIR)
	rm -f $@
	$(call flat_env,$*) $(call layout_run,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log)

# The table of every cluster port's budget against its flat slack in all four instances
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).tsv)
	tclsh scripts/flat_table.tcl $(FLAT_DIR)

# The worst figures of one flat run, committed under runs/ with the run that made them:
# make LEVEL=acq_top budget-ports FLAT_DIR=... BUDGET_PORTS=runs/NNN_flat_ports.txt BUDGET_SOURCE='...'
budget-ports:
	test -n "$(BUDGET_PORTS)" -a -n "$(BUDGET_SOURCE)"
	tclsh scripts/budget_record.tcl ports $(FLAT_DIR) $(BUDGET_PORTS) '$(BUDGET_SOURCE)'

# The rebudget's record and the table of budgets against flat slack, from the
# committed figures of the flat runs before and after the rebudget
BUDGET_BEFORE ?= runs/005_flat_ports.txt
BUDGET_AFTER  ?= runs/011_flat_ports.txt

budget-record:
	tclsh scripts/budget_record.tcl document $(BUDGET_BEFORE) $(BUDGET_AFTER) doc/budgets.rst

.PHONY: budget-ports budget-record

# The stream's register stages from each lane to each cluster's sample buffer
stream-latency:
	mkdir -p $(FLAT_DIR)
	$(call flat_env,func_slow) LATENCY_CYCLES=4 LATENCY_OUT=$(FLAT_DIR)/latency.txt \
	  $(call layout_run,scripts/stream_latency.tcl,$(FLAT_DIR)/latency.log)
	cat $(FLAT_DIR)/latency.txt

# Each check must refuse a bad input: budgets tightened to 1.0 ns, and a
# netlist in which u_cluster_3 takes its stream one register sooner
flat-timing-refuses: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).tsv)
	mkdir -p $(FLAT_DIR)/refused
	cp $(FLAT_DIR)/*.tsv $(FLAT_DIR)/refused/
	sed -e 's/-max 5.6/-max 1.0/' $(FLAT_BUDGETS) > $(FLAT_DIR)/refused/ports.sdc
	$(call flat_env,func_slow) FLAT_OUT=$(FLAT_DIR)/refused FLAT_BUDGETS=$(FLAT_DIR)/refused/ports.sdc \
	  $(call layout_run,scripts/flat_timing.tcl,$(FLAT_DIR)/refused/func_slow.log)
	if tclsh scripts/flat_table.tcl $(FLAT_DIR)/refused > $(FLAT_DIR)/refused/verdict.txt; then \
	  echo "flat timing passed budgets of 1.0 ns"; exit 1; fi
	grep -m 3 'max_margin' $(FLAT_DIR)/refused/summary.txt
	@echo "flat timing refused the tightened budgets, as it must"

stream-latency-refuses:
	mkdir -p $(FLAT_DIR)/refused
	tclsh tests/cases/bypassed_relay/bypassed_relay.tcl $(FLAT_TOP_RUN)/layout/final.v $(FLAT_DIR)/refused/bypassed.v
	if ( $(call flat_env,func_slow) FLAT_TOP_V=$(FLAT_DIR)/refused/bypassed.v LATENCY_CYCLES=4 \
	  LATENCY_OUT=$(FLAT_DIR)/refused/latency.txt $(call layout_run,scripts/stream_latency.tcl,$(FLAT_DIR)/refused/latency.log) ); then \
	  echo "stream latency passed a bypassed relay"; exit 1; fi
	grep FAIL $(FLAT_DIR)/refused/latency.txt
	@echo "stream latency refused the bypassed relay, as it must"

.PHONY: flat-timing stream-latency flat-timing-refuses stream-latency-refuses

# Each cluster's mean register arrival against the top's registers at its
# ports, in every mode at both corners of the flat run
clock-balance:
	tclsh scripts/clock_balance.tcl $(FLAT_DIR) | tee $(FLAT_DIR)/clock_balance.txt

# The flat records of the layout of run 010, whose tree left the top's port
# registers up to 0.55 ns after the clusters, must be refused
clock-balance-refuses:
	if tclsh scripts/clock_balance.tcl tests/cases/clock_unbalanced > build/clock_unbalanced.txt; then \
	  echo "clock balance passed an unbalanced layout"; exit 1; fi
	grep -m 3 'from the cluster' build/clock_unbalanced.txt
	@echo "clock balance refused the unbalanced layout, as it must"

.PHONY: clock-balance clock-balance-refuses

# Read flat, the merged GDS breaks the deck's metal1 pin grid rule inside the
# kit's SRAM layouts. Show that every such vertex is the kit's, and that no
# other shape is off grid
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds

kit-grid: build/$(LEVEL)/final/$($(LEVEL)_TOP).gds
	mkdir -p $(B)/kit_grid
	klayout -zz -rd gds=$< -rd kit_gds=$(KIT_GDS) -rd report=$(B)/kit_grid/report.txt \
	  -r scripts/kit_grid_check.py > $(B)/kit_grid/check.log 2>&1 || { cat $(B)/kit_grid/check.log; exit 1; }
	cat $(B)/kit_grid/report.txt

kit-grid-refuses: build/$(LEVEL)/final/$($(LEVEL)_TOP).gds
	mkdir -p $(B)/kit_grid/refused
	klayout -zz -rd gds=$< -rd out=$(B)/kit_grid/refused/bad.gds -r tests/cases/offgrid_pin/make_case.py
	if klayout -zz -rd gds=$(B)/kit_grid/refused/bad.gds -rd kit_gds=$(KIT_GDS) \
	  -rd report=$(B)/kit_grid/refused/report.txt -r scripts/kit_grid_check.py > $(B)/kit_grid/refused/check.log 2>&1; then \
	  echo "the grid check passed an off-grid pin"; exit 1; fi
	grep FAIL $(B)/kit_grid/refused/report.txt
	@echo "the grid check refused the off-grid pin, as it must"

.PHONY: kit-grid kit-grid-refuses

# Power of the top by cell group and unit, and of each clock gate with its
# registers, from a sign-off run's power table and the final netlist
POWER_RUN     ?= build/signoff/$(LEVEL)
POWER_CLUSTER ?= build/signoff/acq_cluster
POWER_REPORT  ?= $(POWER_RUN)/power_breakdown.txt

power-breakdown: build/$(LEVEL)/final/$(LEVEL).odb
	python3 scripts/power_breakdown.py $(POWER_RUN) $(B)/final/$(TOP).v \
	  --cluster $(POWER_CLUSTER) --gates --output $(POWER_REPORT)
	cat $(POWER_REPORT)

# A power table that has lost its last row must be refused
power-breakdown-refuses:
	if python3 scripts/power_breakdown.py tests/cases/power_breakdown_bad/run tests/cases/power_breakdown_bad/acq_top.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib > build/power_breakdown_bad.txt 2>&1; then \
	  echo "the power breakdown passed a short table"; exit 1; fi
	tail -n 2 build/power_breakdown_bad.txt
	@echo "the power breakdown refused the short table, as it must"

.PHONY: power-breakdown power-breakdown-refuses
