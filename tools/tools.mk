# ============================================================================
# tools.mk  commands and options of the team's tools
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTHESIS    := gatesyn
LAYOUT       := laypnr
SIMULATOR    := poppy
EQUIVALENCE  := eqcheck
VIEWER       := openroad

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Scan twins used for the area count: each plain flop is counted as its scan flop
SYNTH_SCAN_TWINS := sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2

# Scan flops are placed by the scan stage, never by synthesis; the clock gate only where the RTL instantiates it
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                  sg13g2_dlygate* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

SYNTH_EFFORT ?= medium

# synth_run OUT: synthesis of $(SYNTH_TOP) into the folder OUT
define synth_run
	mkdir -p $(1)
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_OUT='$(1)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_RTL='$(SYNTH_RTL)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SCAN_TWINS='$(SYNTH_SCAN_TWINS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_RESETS='$(SYNTH_RESETS)' \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	$(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }; echo "$$SECONDS s" > $(1)/synth.time
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Procs over the layout tool's own commands, which every layout stage reads
export LAYOUT_PROCS := $(CURDIR)/tools/layout.tcl

# layout_run SCRIPT LOG: one layout stage in a session of its own, its wall time beside the log
define layout_run
	$(LAYOUT) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -40 $(2); exit 1; }; echo "$$SECONDS s" > $(basename $(2)).time
endef

# picture_run SCRIPT LOG: pictures, with the viewer's window system off screen
define picture_run
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef


# ----------------------------------------------------------------------------
# Equivalence of the final netlist
# ----------------------------------------------------------------------------

# The last netlist of the layout against the RTL, in functional mode: scan_en
# is held at 0 and the scan outputs are taken off both designs. Fill cells and
# antenna diodes carry no logic and are let off by the check, which names them.
EQUIV_FINAL         := build/equiv_final/$(LEVEL)
EQUIV_FINAL_NETLIST := build/$(LEVEL)/final/$(LEVEL).v
EQUIV_FINAL_EDITS   := tests/cases/equiv_final_bad/$(LEVEL).edit

# Every port that the functional constraints make a clock
equiv_clocks = $(shell sed -n 's/^create_\(generated_\)\{0,1\}clock .*\[get_ports \([A-Za-z0-9_]*\)\] *$$/\2/p' $(SYNTH_SDC))

# equiv_final_run NETLIST OUT EXPECT: one proof, EXPECT equivalent or different
define equiv_final_run
	EQUIV_NETLIST='$(1)' EQUIV_SCAN=1 EQUIV_EXPECT='$(3)' EQUIV_CLOCKS='$(equiv_clocks)' EQUIV_BUDGET_S=300 \
	EQUIV_RTL='$(SYNTH_RTL)' EQUIV_BLACKBOXES='$(SYNTH_BLACKBOXES)' EQUIV_PARAMETERS='$(SYNTH_PARAMETERS)' \
	EQUIV_THREADS='$(THREADS)' tools/equiv.sh build/$(LEVEL)/synth $($(LEVEL)_TOP) $(2) $(SYNTH_LIBS)
endef

# equiv_gates_open_run NETLIST OUT EXPECT: one proof against $(GATES_OPEN_RTL),
# the RTL with every clock gate open, holding the inputs of $(GATES_OPEN_HELD)
define equiv_gates_open_run
	EQUIV_NETLIST='$(1)' EQUIV_SCAN=1 EQUIV_EXPECT='$(3)' EQUIV_CLOCKS='$(equiv_clocks)' EQUIV_BUDGET_S=300 \
	EQUIV_RTL='$(GATES_OPEN_RTL)' EQUIV_HELD='$(GATES_OPEN_HELD)' EQUIV_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	EQUIV_PARAMETERS='$(SYNTH_PARAMETERS)' EQUIV_THREADS='$(THREADS)' tools/equiv.sh $(B)/synth $(TOP) $(2) $(SYNTH_LIBS)
endef

$(EQUIV_FINAL)/inputs.sha: build/$(LEVEL)/final/$(LEVEL).odb build/$(LEVEL)/synth/$($(LEVEL)_TOP).v FORCE
	$(call stamp,$(EQUIV_FINAL_NETLIST) $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_LIBS) $(sort $(wildcard build/$(LEVEL)/synth/stages/*)) tools/equiv.sh tools/tools.mk,$(SYNTH_BLACKBOXES) $(SYNTH_PARAMETERS) $(equiv_clocks))

$(EQUIV_FINAL)/final/verdict.txt: $(EQUIV_FINAL)/inputs.sha
	$(call equiv_final_run,$(EQUIV_FINAL_NETLIST),$(EQUIV_FINAL)/final,equivalent)

# The same proof on a copy of the final netlist with the gate of the case file
# changed must end in a difference
$(EQUIV_FINAL)/edited.sha: $(EQUIV_FINAL)/final/verdict.txt FORCE
	$(call stamp,$(EQUIV_FINAL)/inputs.sha $(EQUIV_FINAL_EDITS) scripts/cell_swap.tcl,)

$(EQUIV_FINAL)/edited/verdict.txt: $(EQUIV_FINAL)/edited.sha
	tclsh scripts/cell_swap.tcl $(EQUIV_FINAL_EDITS) $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL)/edited.v
	$(call equiv_final_run,$(EQUIV_FINAL)/edited.v,$(EQUIV_FINAL)/edited,different)

equiv-final: $(EQUIV_FINAL)/final/verdict.txt

equiv-final-refuses: $(EQUIV_FINAL)/edited/verdict.txt

.PHONY: equiv-final equiv-final-refuses
