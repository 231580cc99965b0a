VIEWS := $(FLOW)/views
VIEW_MODES := func shift capture
VIEW_CORNERS := SS FF TT
VIEW_FILES := $(addprefix $(VIEWS)/dvmp,.gds .lef .v .spef .scan) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/dvmp_$(mode).sdc \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dvmp_$(mode)_$(corner).lib))

.PHONY: views
views: $(VIEW_FILES)

# one layout session that writes $@: $(call view,SCRIPT,LOG,SETTINGS)
# A view whose session fails or leaves an empty file is removed, so that the
# next make builds it again.
view = mkdir -p $(VIEWS); rm -f $@; ( $(3) $(call layout,$(1),views/$(2)) ) && test -s $@ \
  || { echo "view $@ not made"; rm -f $@; exit 1; }
copy_view = mkdir -p $(VIEWS); rm -f $@; cp $(1) $@ && test -s $@ \
  || { echo "view $@ not made"; rm -f $@; exit 1; }

$(VIEWS)/dvmp.gds: $(FLOW)/final/dvmp.gds
	$(call copy_view,$<)

$(VIEWS)/dvmp.v: $(FLOW)/final/dvmp.odb
	$(call copy_view,$(FLOW)/final/dvmp.v)

$(VIEWS)/dvmp.lef: $(FLOW)/final/dvmp.odb views/abstract.tcl
	$(call view,views/abstract.tcl,abstract)

$(VIEWS)/dvmp.spef: $(FLOW)/final/dvmp.odb views/parasitics.tcl
	$(call view,views/parasitics.tcl,parasitics)

$(VIEWS)/dvmp.scan: $(FLOW)/final/dvmp.odb views/scan_chains.tcl
	mkdir -p $(VIEWS); rm -f $@; SCAN_DEF=$(FLOW)/final/dvmp.def FLOW_DIR=$(FLOW) \
	  openroad -no_init -exit views/scan_chains.tcl > $(VIEWS)/scan_chains.log 2>&1 && test -s $@ \
	  || { tail -20 $(VIEWS)/scan_chains.log; echo "view $@ not made"; rm -f $@; exit 1; }

# constraints of each mode, with every sourced file and port budget resolved
$(VIEWS)/dvmp_%.sdc: $(FLOW)/final/dvmp.odb $(VIEWS)/dvmp.spef views/constraints.tcl flow/platform.tcl flow/modes.tcl $(CONSTRAINTS)
	$(call view,views/constraints.tcl,constraints_$*,VIEW_MODE=$*)

# timing models, one a mode and corner
TIMING_INPUTS := $(FLOW)/final/dvmp.odb $(VIEWS)/dvmp.spef views/handoff.tcl

$(VIEWS)/dvmp_func_%.lib: $(VIEWS)/dvmp_func.sdc $(TIMING_INPUTS)
	$(call view,views/handoff.tcl,timing_func_$*,VIEW_MODE=func VIEW_CORNER=$*)

$(VIEWS)/dvmp_shift_%.lib: $(VIEWS)/dvmp_shift.sdc $(TIMING_INPUTS)
	$(call view,views/handoff.tcl,timing_shift_$*,VIEW_MODE=shift VIEW_CORNER=$*)

$(VIEWS)/dvmp_capture_%.lib: $(VIEWS)/dvmp_capture.sdc $(TIMING_INPUTS)
	$(call view,views/handoff.tcl,timing_capture_$*,VIEW_MODE=capture VIEW_CORNER=$*)

# each mode's models at SS and FF against the routed block, port by port
# Only built views are read, so VIEWS can name any layout's views folder.
CHECK_VIEWS_OUT := $(FLOW)/check-views
CHECK_CORNERS := SS FF
check_view_env = CHECK_VIEWS=$(VIEWS) CHECK_OUT=$(CHECK_VIEWS_OUT) CHECK_MODE=$$mode CHECK_CORNER=$$corner

.PHONY: check-views
check-views:
	rm -rf $(CHECK_VIEWS_OUT) && mkdir -p $(CHECK_VIEWS_OUT)
	status=0; for mode in $(VIEW_MODES); do for corner in $(CHECK_CORNERS); do \
	  case=$${mode}_$$corner; \
	  $(check_view_env) $(LAYOUT) -exit tests/views/flat.tcl > $(CHECK_VIEWS_OUT)/flat_$$case.log 2>&1 \
	    || { tail -20 $(CHECK_VIEWS_OUT)/flat_$$case.log; echo "$$case: flat timing failed"; status=1; continue; }; \
	  $(check_view_env) sta -no_init -threads 4 -exit tests/views/model.tcl > $(CHECK_VIEWS_OUT)/model_$$case.log 2>&1 \
	    || { echo "$$case: FAIL"; status=1; }; \
	  sed -n '/^model /,$$p' $(CHECK_VIEWS_OUT)/model_$$case.log | grep . || tail -20 $(CHECK_VIEWS_OUT)/model_$$case.log; \
	done; done; \
	$(MAKE) --no-print-directory check-views-fault || status=1; \
	exit $$status

# The check must fail on a copy of the func model at SS whose setup tables of
# one input are raised by 50 ps, and name that input.
FAULT_PORT := mesh_req_flitv
FAULT_OUT := $(CHECK_VIEWS_OUT)/fault

.PHONY: check-views-fault
check-views-fault:
	tclsh tests/views/fault.tcl $(VIEWS)/dvmp_func_SS.lib $(FAULT_OUT)/dvmp_func_SS.lib $(FAULT_PORT) 50
	mode=func; corner=SS; $(check_view_env) CHECK_MODEL=$(FAULT_OUT)/dvmp_func_SS.lib CHECK_REPORT=$(FAULT_OUT)/compare.txt \
	  sta -no_init -threads 4 -exit tests/views/model.tcl > $(FAULT_OUT)/model.log 2>&1 \
	  && { echo "self-test: the check passed the raised model"; exit 1; } || true
	sed -n '/^model /,$$p' $(FAULT_OUT)/model.log
	grep -q '^$(FAULT_PORT) *setup .* FAIL$$' $(FAULT_OUT)/compare.txt \
	  || { echo "self-test: the check did not name $(FAULT_PORT)"; exit 1; }
	@echo "self-test: the check failed on $(FAULT_PORT) as it must"
