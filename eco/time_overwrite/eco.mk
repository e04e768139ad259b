# ============================================================================
# eco.mk  release 1.5 register fix in metal on release 1.4's top
# ============================================================================

ECO_TARGETS := eco-src eco-synth eco-layout eco-picture eco-equiv eco-equiv-refuses eco-bench eco-all \
               eco-flat eco-stream-latency eco-clock-balance eco-scan eco-xprop eco-floorplan eco-kit-grid \
               eco-spares eco-gating eco-handoff

# The ECO's hand-off runs the flow's own view rules with B set to the ECO's
# folder, where the ECO's database stands for the final stage's
ifeq ($(B),build/time_overwrite)

else ifneq ($(LEVEL),acq_top)

$(ECO_TARGETS):
	$(MAKE) --no-print-directory LEVEL=acq_top $@

.PHONY: $(ECO_TARGETS)

else

ECO_DIR     := eco/time_overwrite
ECO_B       := build/time_overwrite
ECO_SRC     := $(ECO_B)/src
ECO_START   := build/acq_top/final
ECO_FINAL   := $(ECO_B)/final
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy holds all that synthesis and the bench read. Its case files must be
# those that the patched model writes.
ECO_COPIED := rtl tb model tests/cases
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)

$(ECO_B)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED_FILES),$(ECO_COPIED))

$(ECO_B)/src.done: $(ECO_B)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/cases.py --check
	touch $@

eco-src: $(ECO_B)/src.done

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The reference of the ECO's own sign-off and of its equivalence proof
ECO_RTL = $(subst rtl/,$(ECO_SRC)/rtl/,$(acq_top_RTL))

$(ECO_B)/synth/inputs.sha: $(ECO_B)/src.done FORCE
	$(call stamp,$(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEFS),$(TOP) $(SYNTH_BLACKBOXES) $(SYNTH_RESETS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ECO_B)/synth/$(TOP).v: SYNTH_RTL = $(ECO_RTL)
$(ECO_B)/synth/$(TOP).v: $(ECO_B)/synth/inputs.sha
	$(call synth_run,$(ECO_B)/synth)
	@cat $(ECO_B)/synth/counts.txt

eco-synth: $(ECO_B)/synth/$(TOP).v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stage reads release 1.4's final database and writes the ECO's own
eco_env = STAGE_IN=$(ECO_START) STAGE_OUT=$(ECO_FINAL) STAGE_INPUT=$(ECO_START)/$(LEVEL).odb STAGE_DIR=$(ECO_FINAL)

$(ECO_FINAL)/inputs.sha: $(ECO_START)/$(LEVEL).odb FORCE
	$(call stamp,$(ECO_START)/$(LEVEL).odb $(COMMON) $(STAGE_DEPS) $(ECO_DIR)/eco.tcl,)

$(ECO_FINAL)/$(LEVEL).odb: $(ECO_FINAL)/inputs.sha
	$(eco_env) $(call layout_run,$(ECO_DIR)/eco.tcl,$(ECO_FINAL)/eco.log)
	@cat $(ECO_FINAL)/summary.txt

# The same merge as the released layout's, on the ECO's DEF
$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(LEVEL).odb flow/common/gds_merge.py
	DEF=$(ECO_FINAL)/$(LEVEL).def GDS_OUT=$@ GDS_IN='$(GDS_MERGE_FILES)' \
	  LEFS='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(EXTRA_LEFS)' LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  klayout -zz -r flow/common/gds_merge.py > $(ECO_FINAL)/gds.log 2>&1 || { tail -20 $(ECO_FINAL)/gds.log; exit 1; }
	@grep -i 'merged' $(ECO_FINAL)/gds.log

eco-layout: $(ECO_FINAL)/$(LEVEL).odb $(ECO_FINAL)/$(TOP).gds

# The fix's spares and nets, drawn over the part of the top that holds them
doc/images/acq_top_time_overwrite.png: $(ECO_FINAL)/$(LEVEL).odb flow/common/picture.tcl
	mkdir -p doc/images
	DEF=$(ECO_FINAL)/$(LEVEL).def IMAGE=$@ FIX_CELLS=$(ECO_FINAL)/fix_cells.txt FIX_NETS=$(ECO_FINAL)/fix_nets.txt \
	  AREA='960 1300 1460 2000' $(call picture_run,flow/common/picture.tcl,$(ECO_FINAL)/picture.log)
	convert $@ -colors 32 PNG8:$@

eco-picture: doc/images/acq_top_time_overwrite.png

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The ECO's netlist must equal the patched RTL, and a copy with the gate at the
# new flag's D pin changed must not
ECO_EQUIV := $(ECO_B)/equiv

# eco_equiv NETLIST OUT EXPECT
eco_equiv = EQUIV_NETLIST=$(1) EQUIV_SCAN=1 EQUIV_EXPECT=$(3) EQUIV_CLOCKS='$(equiv_clocks)' EQUIV_BUDGET_S=600 \
            EQUIV_RTL='$(ECO_RTL)' EQUIV_BLACKBOXES='$(SYNTH_BLACKBOXES)' EQUIV_THREADS='$(THREADS)' \
            tools/equiv.sh $(ECO_B)/synth $(TOP) $(2) $(SYNTH_LIBS)

$(ECO_EQUIV)/patched/verdict.txt: $(ECO_FINAL)/$(LEVEL).odb $(ECO_B)/synth/$(TOP).v
	$(call eco_equiv,$(ECO_FINAL)/$(LEVEL).v,$(ECO_EQUIV)/patched,equivalent)

$(ECO_EQUIV)/edited/verdict.txt: $(ECO_EQUIV)/patched/verdict.txt tests/cases/equiv_final_bad/time_overwrite.edit
	mkdir -p $(@D)
	tclsh scripts/cell_swap.tcl tests/cases/equiv_final_bad/time_overwrite.edit $(ECO_FINAL)/$(LEVEL).v $(ECO_EQUIV)/edited.v
	$(call eco_equiv,$(ECO_EQUIV)/edited.v,$(ECO_EQUIV)/edited,different)

eco-equiv: $(ECO_EQUIV)/patched/verdict.txt

eco-equiv-refuses: $(ECO_EQUIV)/edited/verdict.txt

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The patched bench passes on the patched RTL, and fails on release 1.4's RTL
# at the first check of each new bit. The gate-level runs on the ECO's
# netlist are those of its sign-off.
eco-bench: $(ECO_B)/src.done
	ECO_SRC=$(ECO_SRC) ECO_OUT=$(ECO_B)/bench $(ECO_DIR)/bench.sh

# ----------------------------------------------------------------------------
# The project's checks on the ECO's layout
# ----------------------------------------------------------------------------

# Flat timing reads the ECO's sign-off run beside release 1.4's cluster run
ECO_SIGNOFF     ?= build/signoff/acq_top_time_overwrite
ECO_CLUSTER_RUN ?= build/signoff/acq_cluster
ECO_FLAT        := FLAT_TOP_RUN=$(ECO_SIGNOFF) FLAT_CLUSTER_RUN=$(ECO_CLUSTER_RUN) FLAT_DIR=$(ECO_B)/flat

eco-flat:
	$(MAKE) --no-print-directory LEVEL=acq_top flat-timing $(ECO_FLAT)

eco-stream-latency:
	$(MAKE) --no-print-directory LEVEL=acq_top stream-latency $(ECO_FLAT)

eco-clock-balance:
	$(MAKE) --no-print-directory LEVEL=acq_top clock-balance $(ECO_FLAT)

eco-scan: $(ECO_FINAL)/$(LEVEL).odb
	SCAN_NETLIST=$(ECO_FINAL)/$(LEVEL).v SCAN_OUT=$(ECO_B)/scan_sim tests/scan/run.sh acq_top

eco-xprop: $(ECO_B)/src.done $(ECO_FINAL)/$(LEVEL).odb
	XPROP_NETLIST=$(ECO_FINAL)/$(LEVEL).v XPROP_RTL=$(ECO_SRC)/rtl XPROP_OUT=$(ECO_B)/xprop tests/xprop/run.sh acq_top

# The floorplan's targets, held against the ECO's final DEF
eco-floorplan: $(ECO_FINAL)/$(LEVEL).odb build/$(LEVEL)/pdn/$(LEVEL).def
	mkdir -p $(ECO_B)/check
	$(call check_floorplan,$(ECO_FINAL)/$(LEVEL).def) 2>&1 | grep -v '^\[INFO ODB' | tee $(ECO_B)/check/final.txt

eco-kit-grid: $(ECO_FINAL)/$(TOP).gds
	mkdir -p $(ECO_B)/kit_grid
	klayout -zz -rd gds=$< -rd kit_gds=$(KIT_GDS) -rd report=$(ECO_B)/kit_grid/report.txt \
	  -r scripts/kit_grid_check.py > $(ECO_B)/kit_grid/check.log 2>&1 || { cat $(ECO_B)/kit_grid/check.log; exit 1; }
	cat $(ECO_B)/kit_grid/report.txt

# The spare check with the fix's spares reported as used, and every other
# spare held to release 1.4's ties
eco-spares: $(ECO_FINAL)/$(LEVEL).odb
	python3 scripts/spares_check.py $(LEVEL) --def $(ECO_FINAL)/$(LEVEL).def --lef $(CELL_LEF) \
	  --groups flow/common/spare_group.txt --used $(ECO_FINAL)/fix_cells.txt --report $(ECO_B)/spares/report.txt

# The clock gating proof of the ECO's netlist against the patched RTL with
# every gate open
ECO_GATES_OPEN_RTL = $(filter-out %/clock_gate.sv,$(ECO_RTL)) tests/gating/clock_gate_open.sv

eco-gating: $(ECO_FINAL)/$(LEVEL).odb $(ECO_B)/synth/$(TOP).v
	EQUIV_NETLIST='$(ECO_FINAL)/$(LEVEL).v' EQUIV_SCAN=1 EQUIV_EXPECT=equivalent EQUIV_CLOCKS='$(equiv_clocks)' \
	  EQUIV_BUDGET_S=300 EQUIV_RTL='$(ECO_GATES_OPEN_RTL)' EQUIV_HELD='$(GATES_OPEN_HELD)' \
	  EQUIV_BLACKBOXES='$(SYNTH_BLACKBOXES)' EQUIV_THREADS='$(THREADS)' \
	  tools/equiv.sh $(ECO_B)/synth $(TOP) $(ECO_B)/equiv_gating $(SYNTH_LIBS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The flow's view and hand-off rules on the ECO's database, written to
# build/time_overwrite/handoff. The ECO's database and GDS are taken as they
# are (make -o).
eco-handoff: $(ECO_FINAL)/$(LEVEL).odb $(ECO_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory LEVEL=acq_top B=$(ECO_B) -o $(ECO_FINAL)/$(LEVEL).odb -o $(ECO_FINAL)/$(TOP).gds handoff

eco-all: eco-layout eco-synth eco-equiv eco-bench

.PHONY: $(ECO_TARGETS)

endif
