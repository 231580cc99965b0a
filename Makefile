# dvmp and dvmp16: synthesis, layout to GDS, and their checks
# The programs behind each step are named in tools/tools.mk.

# DESIGN=dvmp16 builds the derivative at 16 target slots in its own folder.
DESIGN ?= dvmp
DESIGN_JSON := designs/$(DESIGN).json
FLOW := build/$(DESIGN)/flow
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
DEFINES := $(shell python3 -c "import json; print(' '.join(k + '=' + v for k, v in json.load(open('$(DESIGN_JSON)')).get('defines', {}).items()))")
export DESIGN
CONSTRAINTS := $(wildcard constraints/*.sdc)
SRAMS := fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: hold-report hold-estimates bumps check-scan check-final views synth floorplan place cts global-route route eco gds clock-report clock-report-final signoff equivalence early check-floorplan check-shift-resets check-shift-resets-final check-scan-enable check-scan-enable-final picture picture-routed ci ci-flow clean-flow bench occ xcheck model unit

synth: $(FLOW)/synth/dvmp.v

$(FLOW)/1_floorplan.odb: $(FLOW)/synth/dvmp.v flow/platform.tcl flow/floorplan.tcl flow/outline.tcl flow/macros.tcl flow/pins.tcl $(CONSTRAINTS)
	$(call layout,flow/floorplan.tcl,1_floorplan)

$(FLOW)/2_power.odb: $(FLOW)/1_floorplan.odb flow/power.tcl
	$(call layout,flow/power.tcl,2_power)

$(FLOW)/3_scan.odb: $(FLOW)/2_power.odb flow/scan_swap.tcl
	$(call layout,flow/scan_swap.tcl,3_scan)

$(FLOW)/4_place.odb: $(FLOW)/3_scan.odb flow/place.tcl $(CONSTRAINTS)
	$(call layout,flow/place.tcl,4_place)

$(FLOW)/5_stitch.odb: $(FLOW)/4_place.odb flow/scan_stitch.tcl
	$(call layout,flow/scan_stitch.tcl,5_stitch)

$(FLOW)/placed.odb: $(FLOW)/5_stitch.odb flow/repair.tcl $(CONSTRAINTS)
	$(call layout,flow/repair.tcl,placed)

$(FLOW)/6_tree.odb: $(FLOW)/placed.odb flow/cts.tcl $(CONSTRAINTS)
	$(call layout,flow/cts.tcl,6_tree)

$(FLOW)/6_cts.odb: $(FLOW)/6_tree.odb flow/cts_repair.tcl flow/modes.tcl $(CONSTRAINTS)
	$(call layout,flow/cts_repair.tcl,6_cts)

# Capture and shift are repaired after func, each in a session of its own
# that reads only its constraints, and func is timed again after each.
POST_TREE := flow/modes.tcl flow/repair_mode.tcl flow/check_mode.tcl $(CONSTRAINTS)
repair_mode = REPAIR_MODE=$(1) REPAIR_FROM=$(2) REPAIR_STAGE=$(3) $(4) $(call layout,flow/repair_mode.tcl,$(3)) \
  && CHECK_MODE=func CHECK_STAGE=$(3) $(4) $(call layout,flow/check_mode.tcl,$(3)_func)

$(FLOW)/6_capture.odb: $(FLOW)/6_cts.odb $(POST_TREE)
	$(call repair_mode,capture,6_cts,6_capture)

$(FLOW)/6_shift.odb: $(FLOW)/6_capture.odb $(POST_TREE)
	$(call repair_mode,shift,6_capture,6_shift)

$(FLOW)/7_global.odb: $(FLOW)/6_shift.odb flow/route.tcl $(POST_TREE)
	$(call layout,flow/route.tcl,7_global)

$(FLOW)/7_capture_global.odb: $(FLOW)/7_global.odb $(POST_TREE)
	$(call repair_mode,capture,7_global,7_capture_global,ON_GLOBAL_ROUTES=1)

$(FLOW)/7_shift_global.odb: $(FLOW)/7_capture_global.odb $(POST_TREE)
	$(call repair_mode,shift,7_capture_global,7_shift_global,ON_GLOBAL_ROUTES=1)

# A route that leaves markers is kept aside, and the stage runs once more with
# the cells at its markers moved aside.
$(FLOW)/7_route.odb: $(FLOW)/7_shift_global.odb flow/detail.tcl flow/modes.tcl
	rm -f $(FLOW)/reports/route_drc_first.rpt
	$(call layout,flow/detail.tcl,7_route)
	if grep -q '^violation type' $(FLOW)/reports/route_drc.rpt; then \
	  mv $(FLOW)/reports/route_drc.rpt $(FLOW)/reports/route_drc_first.rpt; \
	  mv $(FLOW)/7_route.log $(FLOW)/7_route_first.log; \
	  ROUTE_MARKERS=$(FLOW)/reports/route_drc_first.rpt $(call layout,flow/detail.tcl,7_route); \
	fi

# ECO on the routed database: slew and load limits, then one mode a session,
# each on wires extracted afresh
ECO := flow/extract.tcl flow/eco.tcl flow/modes.tcl $(LAYOUT_HOOKS) $(CONSTRAINTS)
eco_mode = EXTRACT_STAGE=$(2) $(call layout,flow/extract.tcl,$(2)_extract) \
  && ECO_MODE=$(1) ECO_FROM=$(2) ECO_STAGE=$(3) $(call layout,flow/eco.tcl,$(3))

$(FLOW)/8_limits.odb: $(FLOW)/7_route.odb $(ECO)
	$(call eco_mode,limits,7_route,8_limits)

$(FLOW)/8_func.odb: $(FLOW)/8_limits.odb $(ECO)
	$(call eco_mode,func,8_limits,8_func)

$(FLOW)/8_capture.odb: $(FLOW)/8_func.odb $(ECO)
	$(call eco_mode,capture,8_func,8_capture)

$(FLOW)/8_shift.odb: $(FLOW)/8_capture.odb $(ECO)
	$(call eco_mode,shift,8_capture,8_shift)

$(FLOW)/final/dvmp.odb: $(FLOW)/8_shift.odb flow/final.tcl
	FINAL_FROM=8_shift $(call layout,flow/final.tcl,8_final)

$(FLOW)/final/dvmp.gds: $(FLOW)/final/dvmp.odb flow/gds.py
	FLOW_DIR=$(FLOW) klayout -zz -r flow/gds.py > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; exit 1; }

floorplan: $(FLOW)/2_power.odb

place: $(FLOW)/placed.odb

cts: $(FLOW)/6_shift.odb

global-route: $(FLOW)/7_shift_global.odb

route: $(FLOW)/7_route.odb

eco: $(FLOW)/final/dvmp.odb

gds: $(FLOW)/final/dvmp.gds

# insertion delay and skew of each domain, in func and capture, at both corners
CLOCK_CASES := func/SS func/FF capture/SS capture/FF
clock_report = mkdir -p $(FLOW)/clock && $(foreach case,$(CLOCK_CASES),CLOCK_DEF=$(1) CLOCK_MODE=$(patsubst %/,%,$(dir $(case))) \
  CLOCK_CORNER=$(notdir $(case)) CLOCK_REPORT=$(FLOW)/clock/$(2)_$(subst /,_,$(case)).txt \
  openroad -no_init -exit tests/clock/insertion.tcl > $(FLOW)/clock/$(2)_$(subst /,_,$(case)).log 2>&1 \
  || { tail -20 $(FLOW)/clock/$(2)_$(subst /,_,$(case)).log; exit 1; }; ) cat $(FLOW)/clock/$(2)_*.txt

clock-report: $(FLOW)/6_cts.odb
	$(call clock_report,$(FLOW)/6_cts.def,cts)

clock-report-final: $(FLOW)/final/dvmp.odb
	$(call clock_report,$(FLOW)/final/dvmp.def,final)

# the whole sign-off on the routed design, after the checks of our own
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
# The hand-off views are built first, since sign-off holds the committed ones
# in handoff/ equal to them. Every check runs even when an earlier one fails,
# and the target fails after them if any did. Bumps that no longer lie on the M9 straps stop it
# before the first check.
signoff: $(FLOW)/final/dvmp.gds views
	python3 flow/bumps.py $(FLOW)/final/dvmp.def | cmp -s - signoff/$(DESIGN).bumps.toml \
	  || { echo "signoff/$(DESIGN).bumps.toml does not match the M9 straps of the final layout: make bumps"; exit 1; }
	$(MAKE) handoff
	status=0; \
	sh tests/scan/run.sh $(FLOW)/final/dvmp.v $(FLOW)/reports/scan_chains.txt || status=1; \
	$(MAKE) -k clock-report-final occ xcheck check-final check-shift-resets-final check-scan-enable-final || status=1; \
	signoff run signoff/$(DESIGN).toml --out build/$(DESIGN)/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# feed points of the assumed bumps on the final M9 straps, committed
bumps: $(FLOW)/final/dvmp.odb
	python3 flow/bumps.py $(FLOW)/final/dvmp.def > signoff/$(DESIGN).bumps.toml.new && mv signoff/$(DESIGN).bumps.toml.new signoff/$(DESIGN).bumps.toml

equivalence: $(FLOW)/equivalence/pass

# constraints and taps of the placed design, in every mode
early: $(FLOW)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/placed.def --out build/$(DESIGN)/signoff/early

check-floorplan: $(FLOW)/placed.odb
	FLOW_DIR=$(FLOW) openroad -no_init -exit tests/floorplan/check.tcl

# the same targets on the final layout, with the SLVT share
check-final: $(FLOW)/final/dvmp.odb
	CHECK_DEF=$(FLOW)/final/dvmp.def FLOW_DIR=$(FLOW) openroad -no_init -exit tests/floorplan/check.tcl

# The shift constraints drop the hold check of the reset pins, which holds
# only while each of their paths ends at the D pin of a scan flop.
check-shift-resets: $(FLOW)/placed.odb
	CHECK_DEF=$(FLOW)/placed.def openroad -no_init -exit tests/shift/reset_ends.tcl

check-shift-resets-final: $(FLOW)/final/dvmp.odb
	CHECK_DEF=$(FLOW)/final/dvmp.def openroad -no_init -exit tests/shift/reset_ends.tcl

# Every mode holds scan_en constant, so its tree is timed here, in capture and
# shift with scan_en free, against the settle bounds of the test procedure.
# The placed layout is timed on estimated wires, the final one on its netlist
# and the hand-off SPEF.
scan_enable = mkdir -p $(FLOW)/scan_enable && status=0; for mode in capture shift; do \
  report=$(FLOW)/scan_enable/$(2)_$$mode.txt; log=$(FLOW)/scan_enable/$(2)_$$mode.log; rm -f $$report; \
  CHECK_MODE=$$mode CHECK_REPORT=$$report $(1) tests/scan_enable/check.tcl > $$log 2>&1 || status=1; \
  if test -s $$report; then cat $$report; else tail -20 $$log; fi; \
  grep -qx "PASS scan_en $$mode" $$report 2>/dev/null || status=1; \
done; exit $$status

check-scan-enable: $(FLOW)/placed.odb
	$(call scan_enable,CHECK_DEF=$(FLOW)/placed.def openroad -no_init -exit,placed)

check-scan-enable-final: $(FLOW)/final/dvmp.odb $(FLOW)/views/dvmp.spef
	$(call scan_enable,CHECK_NETLIST=$(FLOW)/final/dvmp.v CHECK_SPEF=$(FLOW)/views/dvmp.spef sta -no_init -threads 4 -exit,final)

# pictures of dvmp in runs/, of the derivative in runs/DESIGN/
PICTURES := $(if $(filter dvmp,$(DESIGN)),runs,runs/$(DESIGN))

picture: $(FLOW)/placed.odb
	mkdir -p $(PICTURES)
	FLOW_DIR=$(FLOW) PICTURE=$(PICTURES)/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl

picture-routed: $(FLOW)/final/dvmp.odb
	mkdir -p $(PICTURES)
	FLOW_DIR=$(FLOW) PICTURE_DEF=$(FLOW)/final/dvmp.def PICTURE=$(PICTURES)/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl

ci-flow:
	sh .ci/flow.sh $(DESIGN)

# every hold buffer of the final layout, by the mode whose repair inserted it
# and the kind of path it pads, timed at FF on the last extraction of the flow;
# it reads the layout as it stands and builds nothing
HOLD := $(FLOW)/hold
HOLD_SPEF ?= $(FLOW)/8_capture.spef
hold_paths = HOLD_MODE=$(1) HOLD_ODB=$(FLOW)/final/dvmp.odb HOLD_SPEF=$(HOLD_SPEF) HOLD_LIST=$(HOLD)/$(1).txt \
  HOLD_OUT=$(HOLD)/$(1).tsv $(call layout,tests/hold/paths.tcl,hold/$(1))

hold-report:
	mkdir -p $(HOLD)
	python3 tests/hold/classes.py lists $(FLOW) $(HOLD)
	$(call hold_paths,func) && $(call hold_paths,shift) && $(call hold_paths,capture)
	python3 tests/hold/classes.py table $(FLOW) $(HOLD)

# hold slack of every endpoint at FF, on the last global routes and on the
# extracted routes, and the global-route hold margin that they give (an ECO
# reach of 10 ps, about one buffer at FF); it reads the layout as it stands
# and builds nothing
ESTIMATES := $(FLOW)/hold-estimates
hold_estimate = HOLD_MODE=$(1) HOLD_WIRES=$(2) HOLD_ODB=$(FLOW)/$(3).odb HOLD_SPEF=$(FLOW)/7_route.spef \
  HOLD_LIST=$(ESTIMATES)/$(1)_buffers.txt HOLD_OUT=$(ESTIMATES)/$(1)_$(2).tsv \
  $(call layout,tests/hold/estimates.tcl,hold-estimates/$(1)_$(2))

hold-estimates:
	mkdir -p $(ESTIMATES)
	python3 -B tests/hold/estimates.py lists $(FLOW) $(ESTIMATES)
	$(foreach mode,func shift capture,$(call hold_estimate,$(mode),global,7_shift_global) \
	  && $(call hold_estimate,$(mode),extracted,7_route) &&) true
	python3 -B tests/hold/estimates.py table $(ESTIMATES) --eco-reach 10

# lock, design, the twelve testbench runs, their mutants and coverage
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/$(DESIGN)/signoff/bench

# clock controller pulses, and control outputs after reset in four states
occ:
	sh tests/occ/run.sh

xcheck:
	sh tools/xcheck.sh

# unit testbenches of the limiter, register block, mesh core and link port,
# outside CI
unit:
	status=0; for bench in limiter regs mesh link_port; do sh tests/unit/$$bench.sh || status=1; done; exit $$status

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(CURDIR)/build/model

# The bench checks and the flows of both designs run side by side.
DESIGNS := dvmp dvmp16
ci:
	$(MAKE) -j 4 --output-sync=target $(addprefix ci-bench-,$(DESIGNS)) $(addprefix ci-flow-,$(DESIGNS))
	$(MAKE) occ
	$(MAKE) DESIGN=dvmp xcheck
	$(MAKE) DESIGN=dvmp16 xcheck

ci-bench-%:
	$(MAKE) DESIGN=$* bench

ci-flow-%:
	$(MAKE) DESIGN=$* ci-flow

clean-flow:
	rm -rf $(FLOW)

# scan shift through every chain
check-scan: $(FLOW)/placed.odb
	sh tests/scan/run.sh $(FLOW)/placed.v

include views/views.mk
-include flow/picture.mk
