# ============================================================================
# Makefile  build of Topshell-ACQ, one stage at a time
# ============================================================================

LEVEL   ?= acq_cluster
THREADS ?= 6
export THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

all: layout views
.PHONY: all

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# The cell views are the ORFS platform's copies of the kit's, which sign-off reads too
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export RC_SETUP := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

CORNER_slow := slow_1p08V_125C
CORNER_typ  := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# SRAM views are the kit's own. The platform's copy of the 512x64 Liberty gives
# A_DOUT a max_capacitance of "6.4e-14" pF, which no load meets, where the kit has 0.064.
sram_lefs = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
sram_libs = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(1)).lib)
cell_lib  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib

export MACRO_LEFS := $(sram_lefs)
export LIBS_slow := $(call cell_lib,slow) $(call sram_libs,slow)
export LIBS_typ  := $(call cell_lib,typ) $(call sram_libs,typ)
export LIBS_fast := $(call cell_lib,fast) $(call sram_libs,fast)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

acq_cluster_TOP         := acq_cluster
acq_cluster_RTL         := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv))
acq_cluster_CONSTRAINTS := constraints/acq_cluster
acq_cluster_FLOW        := flow/cluster
acq_cluster_BLACKBOXES  :=
acq_cluster_RESETS      := rst_n
acq_cluster_SCRIPTS     :=
acq_cluster_LEF_OPEN    := TopMetal1

# The top reads the cluster as a black box with its timing view
acq_top_TOP             ?= acq_top
acq_top_RTL             ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/cluster/acq_cluster.sv
acq_top_CONSTRAINTS     ?= constraints/acq_top
acq_top_FLOW            ?= flow/top
acq_top_BLACKBOXES      ?= acq_cluster
acq_top_RESETS          ?= rst_n axi_rst_n smp_rst_n
acq_top_SCRIPTS         ?= $(wildcard flow/top/settings.tcl flow/top/load.tcl flow/top/outline_l.tcl)
acq_top_LIBS            ?= $(wildcard build/acq_cluster/views/acq_cluster_slow.lib)
acq_top_LEFS            ?= $(wildcard build/acq_cluster/views/acq_cluster.lef)
acq_top_LEF_OPEN        ?=

# The rectangular derivative: the same RTL in a copy with its top module
# renamed, laid out by the top's flow in its own outline
RECT_B       := build/acq_top_rect
RECT_SRC     := $(RECT_B)/src

acq_top_rect_TOP         := acq_top_rect
acq_top_rect_RTL         := $(subst rtl/,$(RECT_SRC)/rtl/,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/cluster/acq_cluster.sv)
acq_top_rect_CONSTRAINTS := constraints/acq_top
acq_top_rect_FLOW        := flow/top
acq_top_rect_BLACKBOXES  := acq_cluster
acq_top_rect_RESETS      := rst_n axi_rst_n smp_rst_n
acq_top_rect_SCRIPTS     := flow/top/settings.tcl flow/top/load.tcl flow/top/outline_rect.tcl
acq_top_rect_LIBS        := $(wildcard build/acq_cluster/views/acq_cluster_slow.lib)
acq_top_rect_LEFS        := $(RECT_B)/abstract/acq_cluster.lef
acq_top_rect_LEF_OPEN    :=

include tools/tools.mk
-include flow/top/top.mk
-include flow/top/rect.mk

TOP         := $($(LEVEL)_TOP)
RTL         := $($(LEVEL)_RTL)
CONSTRAINTS := $($(LEVEL)_CONSTRAINTS)
FLOW        := $($(LEVEL)_FLOW)
SDC_FILES   := $(sort $(wildcard $(CONSTRAINTS)/*.sdc))
B           ?= build/$(LEVEL)

export LEVEL TOP
export FUNC_SDC  := $(CURDIR)/$(CONSTRAINTS)/func.sdc
export FLOW_SDC  := $(CURDIR)/$(firstword $(wildcard $(CONSTRAINTS)/flow.sdc) $(CONSTRAINTS)/func.sdc)
export EXTRA_LEFS := $($(LEVEL)_LEFS)
export EXTRA_LIBS := $($(LEVEL)_LIBS)
export LEF_OPEN_LAYERS := $($(LEVEL)_LEF_OPEN)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes. Its stamp holds the
# settings and the hash of every input, and is rewritten only when that changes.
# stamp FILES SETTINGS
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Scripts and views that every layout stage of the level reads
COMMON = flow/common/design.tcl flow/common/platform.tcl $(LAYOUT_PROCS) $($(LEVEL)_SCRIPTS) \
         $(TECH_LEF) $(RCX_RULES) $(CELL_LEF) $(MACRO_LEFS) $(LIBS_slow) $(EXTRA_LEFS) $(EXTRA_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOP        = $(TOP)
SYNTH_RTL        = $(RTL)
SYNTH_SDC        = $(CONSTRAINTS)/func.sdc
SYNTH_BLACKBOXES = $($(LEVEL)_BLACKBOXES)
SYNTH_RESETS     = $($(LEVEL)_RESETS)
SYNTH_PARAMETERS ?=
SYNTH_LIBS       = $(LIBS_slow) $(EXTRA_LIBS)
SYNTH_LEFS       = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(EXTRA_LEFS)

$(B)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEFS),$(TOP) $(SYNTH_BLACKBOXES) $(SYNTH_RESETS) $(SYNTH_PARAMETERS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(B)/synth/$(TOP).v: $(B)/synth/inputs.sha
	$(call synth_run,$(B)/synth)
	@cat $(B)/synth/counts.txt

synth: $(B)/synth/$(TOP).v

# A trial synthesis of the level with other parameters, in a folder of its own:
# make synth-trial TRIAL=taps22 SYNTH_PARAMETERS=TAPS=22
synth-trial:
	$(call synth_run,build/synth_$(TRIAL))
	@cat build/synth_$(TRIAL)/counts.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before, and its own script. The
# folders are given under both names that the level scripts read.
stage_env = STAGE_IN=$(B)/$(1) STAGE_OUT=$(B)/$(2) STAGE_INPUT=$(B)/$(1)/$(LEVEL).odb STAGE_DIR=$(B)/$(2) \
            TOP_NETLIST=$(B)/synth/$(TOP).v

export CLUSTER_VIEWS   := $(CURDIR)/build/acq_cluster/views
export SCAN_STITCH_TCL := $(CURDIR)/flow/common/scan_stitch.tcl

$(B)/floorplan/inputs.sha: $(B)/synth/$(TOP).v FORCE
	$(call stamp,$(B)/synth/$(TOP).v $(COMMON) $(FLOW)/floorplan.tcl,)

$(B)/floorplan/$(LEVEL).odb: $(B)/floorplan/inputs.sha
	$(call stage_env,synth,floorplan) $(call layout_run,$(FLOW)/floorplan.tcl,$(B)/floorplan/floorplan.log)

$(B)/scan/inputs.sha: $(B)/floorplan/$(LEVEL).odb FORCE
	$(call stamp,$(B)/floorplan/$(LEVEL).odb $(COMMON) flow/common/scan_swap.tcl,)

$(B)/scan/$(LEVEL).odb: $(B)/scan/inputs.sha
	$(call stage_env,floorplan,scan) $(call layout_run,flow/common/scan_swap.tcl,$(B)/scan/scan.log)

$(B)/pdn/inputs.sha: $(B)/scan/$(LEVEL).odb FORCE
	$(call stamp,$(B)/scan/$(LEVEL).odb $(COMMON) $(FLOW)/pdn.tcl,)

$(B)/pdn/$(LEVEL).odb: $(B)/pdn/inputs.sha
	$(call stage_env,scan,pdn) $(call layout_run,$(FLOW)/pdn.tcl,$(B)/pdn/pdn.log)

$(B)/place/inputs.sha: $(B)/pdn/$(LEVEL).odb FORCE
	$(call stamp,$(B)/pdn/$(LEVEL).odb $(COMMON) $(FLOW)/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/spare_group.txt flow/common/report.tcl $(SDC_FILES),)

$(B)/place/$(LEVEL).odb: $(B)/place/inputs.sha
	$(call stage_env,pdn,place) $(call layout_run,$(FLOW)/place.tcl,$(B)/place/place.log)
	@cat $(B)/place/summary.txt

floorplan: $(B)/floorplan/$(LEVEL).odb
scan: $(B)/scan/$(LEVEL).odb
pdn: $(B)/pdn/$(LEVEL).odb
place: $(B)/place/$(LEVEL).odb

.PHONY: synth synth-trial floorplan scan pdn place

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and final stages
# ----------------------------------------------------------------------------

# A level's own script for a stage, else the common one
stage_script = $(firstword $(wildcard $(FLOW)/$(1).tcl) flow/common/$(1).tcl)

# Further inputs of a stage, besides its script and the database before it
STAGE_DEPS = flow/common/report.tcl flow/common/early_clock.tcl $(SDC_FILES) $($(LEVEL)_STAGE_DEPS)

# layout_stage STAGE BEFORE: the stamp and database of one stage
define layout_stage
$$(B)/$(1)/inputs.sha: $$(B)/$(2)/$$(LEVEL).odb FORCE
	$$(call stamp,$$(B)/$(2)/$$(LEVEL).odb $$(COMMON) $$(call stage_script,$(1)) $$(STAGE_DEPS),$$($(1)_SETTINGS))

$$(B)/$(1)/$$(LEVEL).odb: $$(B)/$(1)/inputs.sha
	$$(call stage_env,$(2),$(1)) $$(call layout_run,$$(call stage_script,$(1)),$$(B)/$(1)/$(1).log)
	@cat $$(B)/$(1)/summary.txt

$(1): $$(B)/$(1)/$$(LEVEL).odb
.PHONY: $(1)
endef

$(eval $(call layout_stage,cts,place))
$(eval $(call layout_stage,route,cts))
$(eval $(call layout_stage,eco,route))
$(eval $(call layout_stage,final,eco))

# The layout in GDS: the final DEF streamed with the cells' and the macros' own GDS
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
sram_gds  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
GDS_MERGE_FILES = $(CELL_GDS) $(sram_gds) $($(LEVEL)_GDS)

$(B)/final/$(TOP).gds: $(B)/final/$(LEVEL).odb flow/common/gds_merge.py
	DEF=$(B)/final/$(LEVEL).def GDS_OUT=$@ GDS_IN='$(GDS_MERGE_FILES)' \
	  LEFS='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(EXTRA_LEFS)' LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  klayout -zz -r flow/common/gds_merge.py > $(B)/final/gds.log 2>&1 || { tail -20 $(B)/final/gds.log; exit 1; }
	@grep -i 'merged' $(B)/final/gds.log

gds: $(B)/final/$(TOP).gds

doc/images/$(LEVEL)_final.png: $(B)/final/$(LEVEL).odb flow/common/picture.tcl
	mkdir -p doc/images
	DEF=$(B)/final/$(LEVEL).def IMAGE=$@ SIGNALS=1 $(call picture_run,flow/common/picture.tcl,$(B)/final/picture.log)
	convert $@ -colors 32 PNG8:$@

final-picture: doc/images/$(LEVEL)_final.png

# The same picture at half its width, for the README
doc/images/$(LEVEL)_small.png: doc/images/$(LEVEL)_final.png
	convert $< -resize 50% -colors 32 PNG8:$@

small-picture: doc/images/$(LEVEL)_small.png

doc/images/$(LEVEL)_spares.png: $(B)/final/$(LEVEL).odb flow/common/picture.tcl
	mkdir -p doc/images
	DEF=$(B)/final/$(LEVEL).def IMAGE=$@ SPARES=1 $(call picture_run,flow/common/picture.tcl,$(B)/final/spares_picture.log)
	convert $@ -colors 32 PNG8:$@

spares-picture: doc/images/$(LEVEL)_spares.png

layout: final gds final-picture

.PHONY: gds final-picture small-picture spares-picture layout

# ----------------------------------------------------------------------------
# Views for the level above
# ----------------------------------------------------------------------------

V := $(B)/views

# The views are taken from the final layout; VIEWS_FROM=place gives early
# views of the placed level
VIEWS_FROM ?= final

$(V)/inputs.sha: $(B)/$(VIEWS_FROM)/$(LEVEL).odb FORCE
	$(call stamp,$(B)/$(VIEWS_FROM)/$(LEVEL).odb $(COMMON) flow/common/views.tcl $(SDC_FILES),$(VIEWS_FROM))

$(V)/$(TOP).lef: $(V)/inputs.sha
	$(call stage_env,$(VIEWS_FROM),views) VIEW=lef $(call layout_run,flow/common/views.tcl,$(V)/lef.log)

$(V)/$(TOP)_%.lib: $(V)/inputs.sha
	$(call stage_env,$(VIEWS_FROM),views) VIEW=$* LIBS="$(LIBS_$*)" SDC_DRIVERS=0 \
	  $(call layout_run,flow/common/views.tcl,$(V)/$*.log)

$(V)/$(TOP).gds: $(B)/final/$(TOP).gds
	cp $< $@

views: $(V)/$(TOP).lef $(V)/$(TOP)_slow.lib $(V)/$(TOP)_typ.lib $(V)/$(TOP)_fast.lib \
       $(if $(filter final,$(VIEWS_FROM)),$(V)/$(TOP).gds)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view of the level's final layout in one folder. The layout, abstract,
# Liberty and insertion delays are copies of the views above. The netlist,
# each corner's SPEF and each mode's SDC are written from the final database,
# one session each.
H := $(B)/handoff

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift capture
HANDOFF_SET     := $(filter-out $(CONSTRAINTS)/flow.sdc,$(SDC_FILES))

HANDOFF_FILES = $(H)/$(TOP).gds $(H)/$(TOP).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(TOP)_$(corner).lib $(H)/$(TOP)_$(corner)_insertion.txt) \
                $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(TOP)_$(corner).spef) \
                $(H)/$(TOP).v $(H)/$(TOP)_physical.v \
                $(foreach mode,$(HANDOFF_MODES),$(H)/$(TOP)_$(mode).sdc) \
                $(patsubst $(CONSTRAINTS)/%,$(H)/constraints/%,$(HANDOFF_SET))

HANDOFF_DEPS = $(B)/final/$(LEVEL).odb flow/common/handoff.tcl flow/common/design.tcl flow/common/platform.tcl

$(H)/$(TOP).gds: $(B)/final/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(H)/$(TOP).lef: $(V)/$(TOP).lef
	mkdir -p $(@D)
	cp $< $@

$(H)/$(TOP)_%.lib: $(V)/$(TOP)_%.lib
	mkdir -p $(@D)
	cp $< $@

# Each timing view's session records the insertion delay to the registers
$(H)/$(TOP)_%_insertion.txt: $(V)/$(TOP)_%.lib
	mkdir -p $(@D)
	cp $(V)/$(TOP)_$*_insertion.txt $@

$(H)/$(TOP).v $(H)/$(TOP)_physical.v &: $(HANDOFF_DEPS)
	$(call stage_env,final,handoff) HANDOFF_VIEW=netlist \
	  $(call layout_run,flow/common/handoff.tcl,$(H)/netlist.log)

$(H)/$(TOP)_%.spef: $(HANDOFF_DEPS)
	$(call stage_env,final,handoff) HANDOFF_VIEW=spef HANDOFF_CORNER=$* LIBS="$(LIBS_$*)" \
	  $(call layout_run,flow/common/handoff.tcl,$(H)/spef_$*.log)

$(H)/$(TOP)_%.sdc: $(HANDOFF_DEPS) $(SDC_FILES)
	$(call stage_env,final,handoff) HANDOFF_VIEW=sdc HANDOFF_SDC=$(CURDIR)/$(CONSTRAINTS)/$*.sdc \
	  $(call layout_run,flow/common/handoff.tcl,$(H)/sdc_$*.log)

# The constraint set as written, for timing the level in its own environment.
# Its port budgets source the sign-off command's clock arrival procs.
$(H)/constraints/%.sdc: $(CONSTRAINTS)/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Size and checksum of every view, and the commit that built them
$(H)/manifest.txt: $(HANDOFF_FILES)
	{ echo "$(TOP) hand-off views of commit $$(git describe --always --dirty)"; \
	  cd $(H) && for file in $(patsubst $(H)/%,%,$(HANDOFF_FILES)); do \
	    printf '%-40s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); done; } > $@
	cat $@

handoff: views $(H)/manifest.txt

# Both levels in order, since the top reads the cluster's views, then the
# rectangular derivative
handoff-all:
	$(MAKE) LEVEL=acq_cluster handoff
	$(MAKE) LEVEL=acq_top handoff
	$(MAKE) LEVEL=acq_top_rect handoff

.PHONY: handoff handoff-all

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------

doc/images/$(LEVEL)_place.png: $(B)/place/$(LEVEL).odb flow/common/picture.tcl
	mkdir -p doc/images
	DEF=$(B)/place/$(LEVEL).def IMAGE=$@ $(call picture_run,flow/common/picture.tcl,$(B)/place/picture.log)

picture: doc/images/$(LEVEL)_place.png

# Gcell edges that the global route left short of tracks, over the placed blocks
doc/images/$(LEVEL)_congestion.png: $(B)/route/$(LEVEL).odb scripts/congestion_map.py
	mkdir -p doc/images
	python3 scripts/congestion_map.py $(B)/route/congestion.rpt $(B)/place/$(LEVEL).def \
	  $(MACRO_LEFS) $(EXTRA_LEFS) --output $@

congestion-map: doc/images/$(LEVEL)_congestion.png

SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml

early: $(B)/place/$(LEVEL).odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/place/$(LEVEL).def --out build/signoff/$(LEVEL).early -j $(THREADS)

equiv: $(B)/synth/$(TOP).v
	tools/equiv.sh $(B)/synth $(TOP) $(B)/equiv $(SYNTH_LIBS)

.PHONY: views picture congestion-map early equiv

# ----------------------------------------------------------------------------
# Equivalence with every clock gate open
# ----------------------------------------------------------------------------

# The netlist against the same RTL in which each clock gate passes its clock
# through, in functional mode. An enable that misses a load condition of its
# registers shows as a difference, and the edited copy of the synthesized
# netlist, one enable short of a term, must end in one.
GATES_OPEN       := build/equiv_gating/$(LEVEL)
GATES_OPEN_RTL   := $(filter-out %/clock_gate.sv,$(SYNTH_RTL)) tests/gating/clock_gate_open.sv
GATES_OPEN_HELD  := scan_en=0 test_mode=0
GATES_OPEN_EDITS := tests/cases/equiv_gating_bad/$(LEVEL).edit
GATES_OPEN_DEPS   = $(GATES_OPEN_RTL) $(SYNTH_SDC) $(SYNTH_LIBS) $(sort $(wildcard $(B)/synth/stages/*)) \
                    tools/equiv.sh tools/tools.mk
GATES_OPEN_SET    = $(SYNTH_BLACKBOXES) $(SYNTH_PARAMETERS) $(GATES_OPEN_HELD) $(equiv_clocks)

$(GATES_OPEN)/synth.sha: $(B)/synth/$(TOP).v FORCE
	$(call stamp,$(B)/synth/$(TOP).v $(GATES_OPEN_DEPS),$(GATES_OPEN_SET))

$(GATES_OPEN)/synth/verdict.txt: $(GATES_OPEN)/synth.sha
	$(call equiv_gates_open_run,$(B)/synth/$(TOP).v,$(GATES_OPEN)/synth,equivalent)

$(GATES_OPEN)/final.sha: $(B)/final/$(LEVEL).odb FORCE
	$(call stamp,$(B)/final/$(TOP).v $(GATES_OPEN_DEPS),$(GATES_OPEN_SET))

$(GATES_OPEN)/final/verdict.txt: $(GATES_OPEN)/final.sha
	$(call equiv_gates_open_run,$(B)/final/$(TOP).v,$(GATES_OPEN)/final,equivalent)

$(GATES_OPEN)/edited.sha: $(GATES_OPEN)/synth/verdict.txt FORCE
	$(call stamp,$(GATES_OPEN)/synth.sha $(GATES_OPEN_EDITS) scripts/cell_swap.tcl,)

$(GATES_OPEN)/edited/verdict.txt: $(GATES_OPEN)/edited.sha
	tclsh scripts/cell_swap.tcl $(GATES_OPEN_EDITS) $(B)/synth/$(TOP).v $(GATES_OPEN)/edited.v
	$(call equiv_gates_open_run,$(GATES_OPEN)/edited.v,$(GATES_OPEN)/edited,different)

equiv-gating: $(GATES_OPEN)/synth/verdict.txt

equiv-gating-final: $(GATES_OPEN)/final/verdict.txt

equiv-gating-refuses: $(GATES_OPEN)/edited/verdict.txt

.PHONY: equiv-gating equiv-gating-final equiv-gating-refuses

# ----------------------------------------------------------------------------
# Gate-level simulation of the final netlist
# ----------------------------------------------------------------------------

# Scan shift through every chain, and a four-state run in which no control
# output is unknown after reset. Each must refuse its bad cases.
scan-sim: $(B)/final/$(LEVEL).odb
	tests/scan/run.sh $(LEVEL)

scan-sim-refuses: $(B)/final/$(LEVEL).odb
	tests/scan/run.sh $(LEVEL) --bad

xprop: $(B)/final/$(LEVEL).odb
	tests/xprop/run.sh $(LEVEL)

xprop-refuses: $(B)/final/$(LEVEL).odb
	tests/xprop/run.sh $(LEVEL) --bad

.PHONY: scan-sim scan-sim-refuses xprop xprop-refuses

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare cell groups of the final layout: make-up, ties, spacing, and no scan or
# clock connection. The bad cases are edited copies of the same DEF.
SPARES_CHECK = python3 scripts/spares_check.py $(LEVEL) --def $(B)/final/$(LEVEL).def --lef $(CELL_LEF) \
               --groups flow/common/spare_group.txt

spares: $(B)/final/$(LEVEL).odb
	$(SPARES_CHECK) --report $(B)/spares/report.txt

spares-refuses: $(B)/final/$(LEVEL).odb
	$(SPARES_CHECK) --bad --edits tests/cases/spares_bad/edits.txt --scratch $(B)/spares/bad \
	  --report $(B)/spares/refused.txt

# Registers whose slack at the slow corner takes a fix of two spare stages
# from their nearest group, and the clock leaves with a load to spare
spare-reach: $(B)/final/$(LEVEL).odb
	$(call stage_env,final,spares) $(call layout_run,scripts/spare_reach.tcl,$(B)/spares/reach.log)
	@cat $(B)/spares/spare_reach.txt

.PHONY: spares spares-refuses spare-reach

# ----------------------------------------------------------------------------
# Clock gate activity
# ----------------------------------------------------------------------------

# Open share of every clock gate of the top over the workload, on the RTL, in
# build/gating. A gate of the top's own logic that never opens or never closes
# fails the run, and so must both bad cases.
gating:
	tests/gating/run.sh

gating-refuses:
	tests/gating/run.sh --bad

.PHONY: gating gating-refuses

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The sign-off checks of the sources (the bench, coverage and the mutant
# runs) need no layout, so both levels' runs start at once and go on beside
# the flows and the layout checks, each at a pinned share of the 15 cores. The
# mutant runs set the time (42 and 40 minutes at 6 and 5 jobs in release
# 1.3), and the flows with their checks took 11 minutes at 4 threads, so the
# mutant runs get 13 of the cores and the flows 2. The cluster's flow comes
# first, since the top reads its views of the final layout. Every step's wall
# time goes to build/ci.times.
CI_JOBS_acq_cluster ?= 7
CI_JOBS_acq_top     ?= 6
CI_THREADS          ?= 2
CI_TIMES            := build/ci.times

# Called through a variable, so that make -n lists the steps and starts none
CI_MAKE = $(MAKE) --no-print-directory

# ci_step NAME COMMAND: one step, timed
ci_step = started=$$(date +%s); $(2); status=$$?; \
          printf '%-28s %6d s  rc %d\n' $(1) $$(( $$(date +%s) - started )) $$status >> $(CI_TIMES); \
          test $$status = 0

# ci_signoff LEVEL: sign-off's source checks of one level, in the background
ci_signoff = ( begun=$$(date +%s); \
               signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS_$(1)) \
                 --out build/signoff/$(1).ci > build/signoff/$(1).ci.log 2>&1; status=$$?; \
               printf '%-28s %6d s  rc %d\n' signoff_$(1) $$(( $$(date +%s) - begun )) $$status >> $(CI_TIMES); \
               echo $$status > build/signoff/$(1).ci.rc ) &

ci:
	mkdir -p build/signoff
	@echo "# make ci on $$(git describe --always --dirty)" > $(CI_TIMES)
	started=$$(date +%s); \
	$(foreach level,acq_cluster acq_top,$(call ci_signoff,$(level))) \
	$(CI_MAKE) THREADS=$(CI_THREADS) ci-layout; layout=$$?; \
	wait; \
	printf '%-28s %6d s\n' total $$(( $$(date +%s) - started )) >> $(CI_TIMES); \
	cat build/signoff/acq_cluster.ci.log build/signoff/acq_top.ci.log $(CI_TIMES); \
	test $$layout = 0 && test "$$(cat build/signoff/acq_cluster.ci.rc)" = 0 && test "$$(cat build/signoff/acq_top.ci.rc)" = 0

# Both levels through every stage to GDS, with the flow gate, early sign-off,
# equivalence, scan shift, four-state reset and the project's checks, each
# with the bad case that it must refuse
ci-layout:
	@$(call ci_step,cluster_flow,$(CI_MAKE) LEVEL=acq_cluster all)
	@$(call ci_step,cluster_checks,$(CI_MAKE) LEVEL=acq_cluster equiv early check-floorplan check-floorplan-refuses spares spares-refuses)
	@$(call ci_step,cluster_gate,tclsh scripts/flow_gate.tcl acq_cluster place cts route eco final)
	@$(call ci_step,top_flow,$(CI_MAKE) LEVEL=acq_top all)
	@$(call ci_step,top_checks,$(CI_MAKE) LEVEL=acq_top early check-floorplan check-floorplan-refuses spares spares-refuses)
	@$(call ci_step,cluster_netlist,$(CI_MAKE) LEVEL=acq_cluster equiv-final equiv-final-refuses scan-sim scan-sim-refuses xprop xprop-refuses)
	@$(call ci_step,top_netlist,$(CI_MAKE) LEVEL=acq_top equiv-final equiv-final-refuses scan-sim scan-sim-refuses xprop xprop-refuses)
	@$(call ci_step,top_gating,$(CI_MAKE) LEVEL=acq_top equiv-gating equiv-gating-final equiv-gating-refuses power-breakdown-refuses gating-refuses)
	@$(call ci_step,kit_grid,$(CI_MAKE) LEVEL=acq_top kit-grid kit-grid-refuses)
	@$(call ci_step,top_gate,tclsh scripts/flow_gate.tcl acq_top place cts route eco final)
	@$(call ci_step,gate_refuses,$(CI_MAKE) flow-gate-refuses)
	@$(call ci_step,clock_balance_refuses,$(CI_MAKE) LEVEL=acq_top clock-balance-refuses)
	@$(call ci_step,latency,tests/latency/run.sh)
	@$(call ci_step,rect_flow,$(CI_MAKE) LEVEL=acq_top_rect final)
	@$(call ci_step,rect_checks,$(CI_MAKE) LEVEL=acq_top_rect early check-floorplan check-floorplan-refuses)
	@$(call ci_step,rect_netlist,$(CI_MAKE) LEVEL=acq_top_rect equiv-final equiv-final-refuses)
	@$(call ci_step,rect_gate,tclsh scripts/flow_gate.tcl acq_top_rect place cts route eco final)

.PHONY: ci ci-layout

# The flow gate on each hand-written case of tests/cases/flow_gate_bad, which
# must fail on the figure that the case's expect file names
FLOW_GATE_CASES := $(sort $(dir $(wildcard tests/cases/flow_gate_bad/*/expect)))

flow-gate-refuses:
	@test -n "$(FLOW_GATE_CASES)" || { echo "flow-gate-refuses: no cases"; exit 1; }
	@mkdir -p build/flow_gate_refuses
	@for case in $(FLOW_GATE_CASES); do \
	  read level stage figure < $$case/expect || exit 1; \
	  log=build/flow_gate_refuses/$$(basename $$case).log; \
	  if FLOW_GATE_ROOT=$$case tclsh scripts/flow_gate.tcl $$level $$stage > $$log 2>&1; then \
	    echo "flow-gate-refuses: $$case passed"; cat $$log; exit 1; \
	  elif ! grep -q "^FAIL $$level/$$stage: $$figure " $$log; then \
	    echo "flow-gate-refuses: $$case failed without a FAIL line on $$figure"; cat $$log; exit 1; \
	  else \
	    echo "flow-gate-refuses: $$case refused: $$(grep "^FAIL $$level/$$stage: $$figure " $$log)"; \
	  fi; \
	done

.PHONY: flow-gate-refuses

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Both levels are rebuilt from nothing to their hand-off views and signed off,
# cluster first, since the top's levels check reads the cluster's report. The
# project's own checks follow on those layouts and sign-off's netlists and
# parasitics. Every step runs whatever the others gave, and the target fails
# at the end if any failed. The rectangular derivative follows in the same
# way. SIGNOFF_FLAGS takes --release or --record (sign-off
# records figures only in a run that is not a release), and
# SIGNOFF_CLEAN=0 keeps the builds that are there.
SIGNOFF_FLAGS ?=
SIGNOFF_CLEAN ?= 1
SIGNOFF_LOGS  := build/signoff/make_signoff
SIGNOFF_TIMES := build/signoff/make_signoff.times
SIGNOFF_FLAT  := FLAT_TOP_RUN=build/signoff/acq_top FLAT_CLUSTER_RUN=build/signoff/acq_cluster
SIGNOFF_RECT  := FLAT_TOP_RUN=build/signoff/acq_top_rect FLAT_CLUSTER_RUN=build/signoff/acq_cluster

# The steps call make through a variable, so that make -n lists them and runs none
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# signoff_rebuild LEVEL: the level from nothing to its hand-off views
signoff_clean   = $(if $(filter 1,$(SIGNOFF_CLEAN)),rm -rf build/$(1)/handoff && $(SIGNOFF_MAKE) LEVEL=$(1) clean-level && )
signoff_rebuild = $(call signoff_clean,$(1))$(SIGNOFF_MAKE) LEVEL=$(1) handoff

# This run's table of budgets against flat slack, beside the rebudget's first
# run. The committed table is made from figures committed under runs/.
SIGNOFF_PORTS   := $(SIGNOFF_LOGS)/flat_ports.txt
signoff_budgets = $(SIGNOFF_MAKE) LEVEL=acq_top budget-ports BUDGET_PORTS=$(SIGNOFF_PORTS) \
                  BUDGET_SOURCE="make signoff on $$(git describe --always --dirty)" && \
                  tclsh scripts/budget_record.tcl document $(BUDGET_BEFORE) $(SIGNOFF_PORTS) $(SIGNOFF_LOGS)/budgets.rst

# signoff_step NAME COMMAND: one step with its log, verdict and wall time. A
# step is open, not failed, where sign-off says OPEN or where signoff/pending
# lists the step's name as a key of the project's own.
define signoff_step
@echo "make signoff: $(1)"; started=$$(date +%s); \
if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
  if tail -n 1 $(SIGNOFF_LOGS)/$(1).log | grep -q '^SIGNOFF OPEN'; then verdict=OPEN; else verdict=PASS; fi; \
elif grep -q '^$(1)[[:space:]]' signoff/pending; then verdict=OPEN; else verdict=FAIL; fi; \
printf '%-20s %-8s %8d\n' $(1) $$verdict $$(( $$(date +%s) - started )) | tee -a $(SIGNOFF_TIMES)
endef

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	@date +%s > $(SIGNOFF_LOGS)/started
	@{ echo "# make signoff at $(THREADS) threads on $$(git describe --always --dirty) $(SIGNOFF_FLAGS)"; \
	  printf '%-20s %-8s %8s\n' step verdict seconds; } > $(SIGNOFF_TIMES)
	$(call signoff_step,build_cluster,$(call signoff_rebuild,acq_cluster))
	$(call signoff_step,build_top,$(call signoff_rebuild,acq_top))
	$(call signoff_step,signoff_cluster,signoff run signoff/acq_cluster.toml $(SIGNOFF_FLAGS) -j $(THREADS))
	$(call signoff_step,signoff_top,signoff run signoff/acq_top.toml $(SIGNOFF_FLAGS) -j $(THREADS))
	$(call signoff_step,power_breakdown,$(SIGNOFF_MAKE) LEVEL=acq_top power-breakdown)
	$(call signoff_step,gating,$(SIGNOFF_MAKE) LEVEL=acq_top gating)
	$(call signoff_step,equiv_gating,$(SIGNOFF_MAKE) LEVEL=acq_top equiv-gating equiv-gating-final)
	$(call signoff_step,flat_timing,$(SIGNOFF_MAKE) LEVEL=acq_top flat-timing $(SIGNOFF_FLAT))
	$(call signoff_step,budget_record,$(signoff_budgets))
	$(call signoff_step,scan_cluster,$(SIGNOFF_MAKE) LEVEL=acq_cluster scan-sim)
	$(call signoff_step,scan_top,$(SIGNOFF_MAKE) LEVEL=acq_top scan-sim)
	$(call signoff_step,xprop_cluster,$(SIGNOFF_MAKE) LEVEL=acq_cluster xprop)
	$(call signoff_step,xprop_top,$(SIGNOFF_MAKE) LEVEL=acq_top xprop)
	$(call signoff_step,floorplan_cluster,$(SIGNOFF_MAKE) LEVEL=acq_cluster check-floorplan)
	$(call signoff_step,floorplan_top,$(SIGNOFF_MAKE) LEVEL=acq_top check-floorplan)
	$(call signoff_step,spares_cluster,$(SIGNOFF_MAKE) LEVEL=acq_cluster spares)
	$(call signoff_step,spares_top,$(SIGNOFF_MAKE) LEVEL=acq_top spares)
	$(call signoff_step,stream_latency,$(SIGNOFF_MAKE) LEVEL=acq_top stream-latency $(SIGNOFF_FLAT))
	$(call signoff_step,clock_balance,$(SIGNOFF_MAKE) LEVEL=acq_top clock-balance)
	$(call signoff_step,kit_grid,$(SIGNOFF_MAKE) LEVEL=acq_top kit-grid)
	$(call signoff_step,build_rect,$(call signoff_rebuild,acq_top_rect))
	$(call signoff_step,signoff_rect,signoff run signoff/acq_top_rect.toml $(SIGNOFF_FLAGS) -j $(THREADS))
	$(call signoff_step,power_breakdown_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect power-breakdown)
	$(call signoff_step,equiv_gating_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect equiv-gating equiv-gating-final)
	$(call signoff_step,flat_timing_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect flat-timing $(SIGNOFF_RECT))
	$(call signoff_step,stream_latency_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect stream-latency $(SIGNOFF_RECT))
	$(call signoff_step,clock_balance_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect clock-balance)
	$(call signoff_step,scan_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect scan-sim)
	$(call signoff_step,xprop_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect xprop)
	$(call signoff_step,floorplan_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect check-floorplan)
	$(call signoff_step,spares_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect spares)
	$(call signoff_step,kit_grid_rect,$(SIGNOFF_MAKE) LEVEL=acq_top_rect kit-grid)
	@printf '%-20s %-8s %8d\n' total "" $$(( $$(date +%s) - $$(cat $(SIGNOFF_LOGS)/started) )) >> $(SIGNOFF_TIMES)
	@echo; cat $(SIGNOFF_TIMES); echo
	@if grep -q ' FAIL ' $(SIGNOFF_TIMES); then \
	  echo "make signoff: FAIL, logs in $(SIGNOFF_LOGS)/"; exit 1; \
	elif grep -q ' OPEN ' $(SIGNOFF_TIMES); then \
	  echo "make signoff: OPEN, not signed off (open items in signoff/pending)"; \
	else \
	  echo "make signoff: PASS at every level and in every check of the project"; \
	fi

.PHONY: signoff

# A script of one's own on a stage's database, outside the flow:
# make LEVEL=acq_top explore SCRIPT=path.tcl FROM=final
FROM ?= final
explore:
	mkdir -p $(B)/explore
	$(call stage_env,$(FROM),explore) $(call layout_run,$(SCRIPT),$(B)/explore/$(notdir $(basename $(SCRIPT))).log)

.PHONY: explore

clean-level:
	rm -rf $(B)/synth $(B)/floorplan $(B)/scan $(B)/pdn $(B)/place $(B)/cts $(B)/route $(B)/eco $(B)/final $(B)/views

.PHONY: clean-level
