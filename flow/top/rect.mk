# ============================================================================
# rect.mk  sources and views of the rectangular derivative
# ============================================================================

acq_top_rect_CHECK_SETTINGS := flow/top/settings.tcl flow/top/outline_rect.tcl
acq_top_rect_STAGE_DEPS     := $(acq_top_STAGE_DEPS)
acq_top_rect_GDS            := $(acq_top_GDS)

# ----------------------------------------------------------------------------
# Renamed copy
# ----------------------------------------------------------------------------

# The copy holds all that synthesis and the bench read, with the top module
# and the bench's instance of it renamed
RECT_COPIED := rtl tb model tests/cases
RECT_COPIED_FILES = $(shell find $(RECT_COPIED) -type f -not -path '*/__pycache__/*' | sort)

$(RECT_B)/src.sha: FORCE
	$(call stamp,$(RECT_COPIED_FILES),$(RECT_COPIED) acq_top_rect)

$(RECT_B)/src.done: $(RECT_B)/src.sha
	rm -rf $(RECT_SRC)
	mkdir -p $(RECT_SRC)
	cp -r --parents $(RECT_COPIED) $(RECT_SRC)/
	sed -i 's/^module acq_top (/module acq_top_rect (/' $(RECT_SRC)/rtl/top/acq_top.sv
	sed -i 's/^    acq_top dut (/    acq_top_rect dut (/' $(RECT_SRC)/tb/acq_tb.sv
	grep -q '^module acq_top_rect (' $(RECT_SRC)/rtl/top/acq_top.sv
	grep -q '^    acq_top_rect dut (' $(RECT_SRC)/tb/acq_tb.sv
	cd $(RECT_SRC) && python3 model/cases.py --check
	touch $@

rect-src: $(RECT_B)/src.done

$(RECT_B)/synth/inputs.sha: $(RECT_B)/src.done $(RECT_B)/abstract/acq_cluster.lef

.PHONY: rect-src

# ----------------------------------------------------------------------------
# Cluster abstract
# ----------------------------------------------------------------------------

# The derivative turns one cluster by 180 degrees, which a strict reader of
# the abstract allows only with a SYMMETRY statement. The cluster's own views
# stay as they are; this copy gains the statement after the size.
$(RECT_B)/abstract/acq_cluster.lef: build/acq_cluster/views/acq_cluster.lef
	mkdir -p $(@D)
	sed '/^  SIZE .* ;$$/a\  SYMMETRY X Y ;' $< > $@
	test $$(grep -c '^  SYMMETRY X Y ;$$' $@) = 1

# The four-state run of the RTL reads the renamed copy
ifeq ($(LEVEL),acq_top_rect)
xprop xprop-refuses: export XPROP_RTL := $(RECT_SRC)/rtl
endif
