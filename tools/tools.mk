# Commands of the synthesis, layout and equivalence tools. The top Makefile
# names the steps; this file says which program runs each one.

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SLOW_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
comma := ,
empty :=
space := $(empty) $(empty)
LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))

# synthesis, with the stages that guide the equivalence check
$(FLOW)/synth/dvmp.v: $(RTL) tools/synth.tcl $(CONSTRAINTS) $(DESIGN_JSON)
	mkdir -p $(FLOW)/synth
	python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['files']))" > $(FLOW)/synth/sources.f
	rm -rf $(FLOW)/synth/stages $(FLOW)/synth/hints
	$(SYNTHESIS) tools/synth.tcl $(FLOW)/synth $(FLOW)/synth/sources.f constraints/func.sdc $(DEFINES) > $(FLOW)/synth/synth.log 2>&1 \
	  || { tail -20 $(FLOW)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(FLOW)/synth/synth.log

# one layout stage: $(call layout,SCRIPT,STAGE)
# The ECO stage reaches the layout tool's own repair loop through a hook.
LAYOUT_HOOKS := tools/hooks/routed_repair.tcl
layout = FLOW_DIR=$(FLOW) DESIGN=$(DESIGN) NETLIST=$(FLOW)/synth/dvmp.v ROUTED_REPAIR=tools/hooks/routed_repair.tcl \
  $(LAYOUT) -exit $(1) > $(FLOW)/$(2).log 2>&1 \
  || { tail -20 $(FLOW)/$(2).log; exit 1; }

# equivalence of the placed netlist with the RTL, scan held off
# The checker refuses inputs behind a link or in its own folder, so it runs in
# the real build folder with its inputs one level down.
$(FLOW)/equivalence/pass: $(FLOW)/placed.odb tools/equivalence.yaml
	rm -rf $(FLOW)/equivalence
	mkdir -p $(FLOW)/equivalence/reference $(FLOW)/equivalence/netlist
	$(SYNTHESIS) ref --top dvmp $(addprefix -D ,$(DEFINES)) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	  -o $(FLOW)/equivalence/reference/dvmp.v --findings $(FLOW)/equivalence/reference/findings.txt \
	  $$(cat $(FLOW)/synth/sources.f) > $(FLOW)/equivalence/reference.log 2>&1 \
	  || { tail -20 $(FLOW)/equivalence/reference.log; exit 1; }
	sed -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' -e '/^ *scan_out,$$/d' -e 's/, scan_out);/);/' \
	  $(FLOW)/placed.v > $(FLOW)/equivalence/netlist/dvmp.v
	cp -r $(FLOW)/synth/stages $(FLOW)/equivalence/stages
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/equivalence.yaml > $(FLOW)/equivalence/job.yaml
	cd $$(realpath $(FLOW)/equivalence) && $(EQUIVALENCE) --config job.yaml > log.txt 2>&1 \
	  || { tail -30 log.txt; exit 1; }
	tail -5 $(FLOW)/equivalence/log.txt
	touch $@
