# ============================================================================
# eco.mk  late-epoch bound ECO on the released top
# ============================================================================

ECO_TARGETS := eco-src eco-synth eco-layout eco-gate eco-equiv eco-bench eco-all eco-flat eco-stream-latency \
               eco-clock-balance eco-scan eco-xprop eco-floorplan eco-kit-grid eco-handoff eco-gate-refuses

# The ECO works on the top's released layout, so its steps run at that level.
# The layout target is eco-layout, since eco is the flow's own stage.
ifeq ($(B),build/epoch_late_bound)

# The ECO's hand-off runs the flow's own view rules with B set to the ECO's
# folder, where the ECO's database stands for the final stage's: no rule of
# the ECO's own then applies

else ifneq ($(LEVEL),acq_top)

$(ECO_TARGETS):
	$(MAKE) --no-print-directory LEVEL=acq_top $@

.PHONY: $(ECO_TARGETS)

else

ECO_DIR     := eco/epoch_late_bound
ECO_B       := build/epoch_late_bound
ECO_SRC     := $(ECO_B)/src
ECO_START   := build/acq_top/final
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy holds the sources that the patches touch and all that synthesis and
# the bench read. The patched case files must be those that the patched model writes.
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
# Synthesis
# ----------------------------------------------------------------------------

ECO_RTL = $(subst rtl/,$(ECO_SRC)/rtl/,$(acq_top_RTL))

# The patched top, for equivalence and sign-off
$(ECO_B)/synth/inputs.sha: $(ECO_B)/src.done FORCE
	$(call stamp,$(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEFS),$(TOP) $(SYNTH_BLACKBOXES) $(SYNTH_RESETS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ECO_B)/synth/$(TOP).v: SYNTH_RTL = $(ECO_RTL)
$(ECO_B)/synth/$(TOP).v: $(ECO_B)/synth/inputs.sha
	$(call synth_run,$(ECO_B)/synth)
	@cat $(ECO_B)/synth/counts.txt

# The epoch monitor alone, released and patched. Its patched register cones
# are the new logic, and the two give the size of the change.
ECO_MODULE_SDC := $(ECO_DIR)/epoch_monitor.sdc
ECO_MODULE_released := rtl/top/epoch_monitor.sv
ECO_MODULE_patched  := $(ECO_SRC)/rtl/top/epoch_monitor.sv

$(ECO_B)/module_%/inputs.sha: $(ECO_B)/src.done FORCE
	$(call stamp,$(ECO_MODULE_$*) $(ECO_MODULE_SDC) tools/synth.tcl tools/tools.mk $(LIBS_slow),$(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ECO_B)/module_%/epoch_monitor.v: SYNTH_TOP = epoch_monitor
$(ECO_B)/module_%/epoch_monitor.v: SYNTH_SDC = $(ECO_MODULE_SDC)
$(ECO_B)/module_%/epoch_monitor.v: SYNTH_BLACKBOXES =
$(ECO_B)/module_%/epoch_monitor.v: SYNTH_RESETS = rst_n
$(ECO_B)/module_%/epoch_monitor.v: SYNTH_LIBS = $(LIBS_slow)
$(ECO_B)/module_%/epoch_monitor.v: SYNTH_LEFS = $(TECH_LEF) $(CELL_LEF)
$(ECO_B)/module_%/epoch_monitor.v: $(ECO_B)/module_%/inputs.sha
	$(call synth_run,$(ECO_B)/module_$*)

$(ECO_B)/module_released/epoch_monitor.v: SYNTH_RTL = $(ECO_MODULE_released)
$(ECO_B)/module_patched/epoch_monitor.v: SYNTH_RTL = $(ECO_MODULE_patched)

.PRECIOUS: $(ECO_B)/module_%/inputs.sha

$(ECO_B)/size.txt: $(ECO_B)/module_released/epoch_monitor.v $(ECO_B)/module_patched/epoch_monitor.v $(ECO_DIR)/size.tcl $(ECO_DIR)/cone.tcl
	tclsh $(ECO_DIR)/size.tcl $(call cell_lib,slow) $(filter %.v,$^) $@
	cat $@

eco-synth: $(ECO_B)/synth/$(TOP).v $(ECO_B)/size.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The script reads the released final database and writes the ECO's own
ECO_FINAL := $(ECO_B)/final
eco_env = STAGE_IN=$(ECO_START) STAGE_OUT=$(ECO_FINAL) STAGE_INPUT=$(ECO_START)/$(LEVEL).odb STAGE_DIR=$(ECO_FINAL) \
          ECO_NETLIST=$(ECO_B)/module_patched/epoch_monitor.v

$(ECO_FINAL)/inputs.sha: $(ECO_B)/module_patched/epoch_monitor.v FORCE
	$(call stamp,$(ECO_START)/$(LEVEL).odb $(ECO_B)/module_patched/epoch_monitor.v $(COMMON) $(STAGE_DEPS) \
	  $(ECO_DIR)/eco.tcl $(ECO_DIR)/cone.tcl,)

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

eco-gate: $(ECO_FINAL)/$(LEVEL).odb
	tclsh $(ECO_DIR)/gate.tcl $(ECO_FINAL) $(ECO_START)

# The gate must refuse a bad ECO's reports on each of its four counts
eco-gate-refuses:
	mkdir -p $(ECO_B)/gate_refused
	if tclsh $(ECO_DIR)/gate.tcl tests/cases/eco_gate_bad $(ECO_START) > $(ECO_B)/gate_refused/verdict.txt; then \
	  echo "the ECO gate passed its bad case"; exit 1; fi
	for count in '^FAIL setup_slow_ns_after' '^FAIL cells_moved' '^new marker' '^FAIL antenna'; do \
	  grep "$$count" $(ECO_B)/gate_refused/verdict.txt || { echo "the ECO gate did not fail on $$count"; exit 1; }; done
	@echo "the ECO gate refused its bad case, as it must"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The ECO's netlist must equal the patched RTL, and a copy with one gate of
# the patched cone changed must not. The gate feeds TIME_VALID, whose wrong
# value shows a few cycles after a TIME write and an epoch; a change in the
# late bound itself shows only 128,500 cycles after reset, which no search reaches.
ECO_EQUIV  := $(ECO_B)/equiv
ECO_REFUSE := eco_late_bound323 sg13g2_nor2_1 sg13g2_nand2_1

# eco_equiv NETLIST OUT EXPECT
eco_equiv = EQUIV_NETLIST=$(1) EQUIV_SCAN=1 EQUIV_EXPECT=$(3) EQUIV_CLOCKS='$(equiv_clocks)' EQUIV_BUDGET_S=600 \
            EQUIV_RTL='$(ECO_RTL)' EQUIV_BLACKBOXES='$(SYNTH_BLACKBOXES)' EQUIV_THREADS='$(THREADS)' \
            tools/equiv.sh $(ECO_B)/synth $(TOP) $(2) $(SYNTH_LIBS)

$(ECO_EQUIV)/patched/verdict.txt: $(ECO_FINAL)/$(LEVEL).odb $(ECO_B)/synth/$(TOP).v
	$(call eco_equiv,$(ECO_FINAL)/$(LEVEL).v,$(ECO_EQUIV)/patched,equivalent)

$(ECO_EQUIV)/edited/verdict.txt: $(ECO_EQUIV)/patched/verdict.txt
	mkdir -p $(@D)
	sed 's/^\( *\)$(word 2,$(ECO_REFUSE))\( \+$(word 1,$(ECO_REFUSE)) \)/\1$(word 3,$(ECO_REFUSE))\2/' \
	  $(ECO_FINAL)/$(LEVEL).v > $(ECO_EQUIV)/edited.v
	test "$$(diff $(ECO_FINAL)/$(LEVEL).v $(ECO_EQUIV)/edited.v | grep -c '^>')" = 1
	$(call eco_equiv,$(ECO_EQUIV)/edited.v,$(ECO_EQUIV)/edited,different)

eco-equiv: $(ECO_EQUIV)/patched/verdict.txt $(ECO_EQUIV)/edited/verdict.txt

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The patched cases on the patched RTL and on the ECO's netlist must pass; the
# patched registers case must fail on the released netlist, and the released
# late_bound case, which passes on the released netlist, must fail on the ECO's
ECO_SIM     := $(ECO_B)/sim
ECO_CASES   ?= registers epoch_faults late_bound
ECO_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_MODELS  := +define+FUNCTIONAL -v $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               -v $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(foreach model,RM_IHPSG13_1P_core_behavioral_bm_bist $(SRAMS),-v $(ECO_KIT)/sg13g2_sram/verilog/$(model).v)

# The patched bench and cases, and the released ones
ECO_BENCH_patched  = +incdir+$(ECO_SRC)/tb $(ECO_SRC)/tb/acq_tb.sv +cases=$(ECO_SRC)/tests/cases +period_ns=7.843
ECO_BENCH_released = +incdir+tb tb/acq_tb.sv +cases=tests/cases +period_ns=7.843

eco_sources_rtl      = $(subst rtl/,$(ECO_SRC)/rtl/,$(sort $(wildcard rtl/common/*.sv rtl/cluster/*.sv rtl/top/*.sv)))
eco_sources_eco      = build/acq_cluster/final/acq_cluster.v $(ECO_FINAL)/$(LEVEL).v
eco_sources_released = build/acq_cluster/final/acq_cluster.v $(ECO_START)/$(LEVEL).v

# eco_sim DESIGN BENCH CASE: one bench run, whose verdict is its last line
eco_sim = mkdir -p $(ECO_SIM) && GATESIM_THREADS=$(THREADS) tools/gatesim.sh $(ECO_SIM)/$(1)_$(2)_$(3).log acq_tb 1 \
          $(ECO_MODELS) $(eco_sources_$(1)) $(ECO_BENCH_$(2)) +test=$(3); \
          tail -n 1 $(ECO_SIM)/$(1)_$(2)_$(3).log

# eco_passed DESIGN BENCH CASE: the run ended in BENCH PASS with no failure before it
eco_passed = test "$$(tail -n 1 $(ECO_SIM)/$(1)_$(2)_$(3).log)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(ECO_SIM)/$(1)_$(2)_$(3).log

# eco_failed DESIGN BENCH CASE LABEL: the run failed, first at the step LABEL
eco_failed = grep -q 'BENCH FAIL $(3): ' $(ECO_SIM)/$(1)_$(2)_$(3).log && \
             grep -m 1 'BENCH FAIL' $(ECO_SIM)/$(1)_$(2)_$(3).log | grep -q '^BENCH FAIL $(3) \[$(4) *\]'

eco-bench: $(ECO_B)/src.done $(ECO_FINAL)/$(LEVEL).odb
	$(foreach case,$(ECO_CASES),$(call eco_sim,rtl,patched,$(case)); $(call eco_passed,rtl,patched,$(case)) || exit 1;)
	$(foreach case,$(ECO_CASES),$(call eco_sim,eco,patched,$(case)); $(call eco_passed,eco,patched,$(case)) || exit 1;)
	$(call eco_sim,released,patched,registers); $(call eco_failed,released,patched,registers,late bound)
	$(call eco_sim,released,released,late_bound); $(call eco_passed,released,released,late_bound)
	$(call eco_sim,eco,released,late_bound); $(call eco_failed,eco,released,late_bound,one cycle past the late bound)
	@echo "eco bench: the patched cases pass on the patched RTL and the ECO's netlist and fail on the released netlist;"
	@echo "eco bench: the released late_bound case passes on the released netlist and fails on the ECO's"

# ----------------------------------------------------------------------------
# The project's checks on the ECO's layout
# ----------------------------------------------------------------------------

# Flat timing reads the ECO's sign-off run beside the cluster's, as make
# signoff reads the released ones
ECO_SIGNOFF     ?= build/signoff/acq_top_epoch_late_bound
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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The flow's view and hand-off rules on the ECO's database, written to
# build/epoch_late_bound/handoff beside the released build/acq_top/handoff.
# The ECO's database and GDS are taken as they are (make -o).
eco-handoff: $(ECO_FINAL)/$(LEVEL).odb $(ECO_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory LEVEL=acq_top B=$(ECO_B) -o $(ECO_FINAL)/$(LEVEL).odb -o $(ECO_FINAL)/$(TOP).gds handoff

eco-all: eco-layout eco-gate eco-equiv eco-bench

.PHONY: $(ECO_TARGETS)

endif
