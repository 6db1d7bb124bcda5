DESIGN := bwt_engine
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR ?= build
NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
SDC_FILE ?= constraints/$(DESIGN).func.sdc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout

# 0 leaves out the scan swap and stitch, for layout trials on a netlist without scan
SCAN ?= 1
OPENROAD ?= openroad

# functional ECOs 1 to 3, built under layout 8's folder; each ECO carries the patches of those before it
ECO1_DIR = $(BUILD_DIR)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_NETLIST = $(ECO1_DIR)/synth/$(DESIGN).v
ECO2_DIR = $(BUILD_DIR)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_NETLIST = $(ECO2_DIR)/synth/$(DESIGN).v
ECO3_DIR = $(BUILD_DIR)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES = $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_bench.patch
ECO3_NETLIST = $(ECO3_DIR)/synth/$(DESIGN).v

# the synthesis and layout tools, by name and options
-include tools/tools.mk

export BUILD_DIR NETLIST SDC_FILE PLATFORM_DIR SCAN LAYOUT_HOOKS

STAGES := floorplan pdn place cts route eco finish
FLOW_SCRIPTS := flow/lib.tcl flow/$(DESIGN)/setup.tcl $(LAYOUT_HOOKS)

floorplan_inputs = $(NETLIST) $(BUILD_DIR)/scan.$(SCAN) $(SDC_FILE) $(FLOW_SCRIPTS) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/north_pins.txt $(wildcard flow/scan_swap.tcl)
pdn_inputs = $(BUILD_DIR)/floorplan.stamp $(FLOW_SCRIPTS) flow/$(DESIGN)/pdn.tcl
place_inputs = $(BUILD_DIR)/pdn.stamp $(BUILD_DIR)/scan.$(SCAN) $(SDC_FILE) $(FLOW_SCRIPTS) flow/$(DESIGN)/place.tcl $(wildcard flow/scan_stitch.tcl)
cts_inputs = $(BUILD_DIR)/place.stamp $(SDC_FILE) $(FLOW_SCRIPTS) flow/$(DESIGN)/cts.tcl $(wildcard flow/scan_order.tcl)
route_inputs = $(BUILD_DIR)/cts.stamp $(SDC_FILE) $(FLOW_SCRIPTS) flow/$(DESIGN)/route.tcl
eco_inputs = $(BUILD_DIR)/route.stamp $(SDC_FILE) $(FLOW_SCRIPTS) flow/$(DESIGN)/eco.tcl
finish_inputs = $(BUILD_DIR)/eco.stamp $(SDC_FILE) $(FLOW_SCRIPTS) flow/$(DESIGN)/finish.tcl

.PHONY: all synth pins $(STAGES) cts gds picture views ci-flow clean-layout FORCE

all: gds views

synth: $(NETLIST)

pins: flow/$(DESIGN)/north_pins.txt

flow/$(DESIGN)/north_pins.txt: flow/$(DESIGN)/pin_order.tcl
	tclsh $<

$(BUILD_DIR)/scan.$(SCAN):
	@mkdir -p $(BUILD_DIR)
	@rm -f $(BUILD_DIR)/scan.*
	@echo $(SCAN) > $@

# a stage runs again when the content of its inputs changes, whatever their dates
define stage_rules
$(BUILD_DIR)/$(1).inputs: FORCE $$(filter $(BUILD_DIR)/% %.v %.txt,$$($(1)_inputs))
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@md5sum $$($(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD_DIR)/$(1).stamp: $(BUILD_DIR)/$(1).inputs
	@test -n "$$(LAYOUT)" || { echo "LAYOUT is not set: tools/tools.mk names the layout tool"; exit 1; }
	$$(LAYOUT) flow/$(DESIGN)/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(1).log
	cp $$< $$@

$(1): $(BUILD_DIR)/$(1).stamp
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# GDS with the cells' layouts merged; the fake macros have no layout
gds: $(BUILD_DIR)/$(DESIGN).gds
$(BUILD_DIR)/$(DESIGN).gds: $(BUILD_DIR)/finish.stamp flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(BUILD_DIR)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd platform=$(PLATFORM_DIR) 2>&1 | tee $(BUILD_DIR)/logs/gds.log

# the floorplan of the final layout: rows, placed cells, macros and pin channels, without wires
picture: $(BUILD_DIR)/$(DESIGN).png
$(BUILD_DIR)/$(DESIGN).png: $(BUILD_DIR)/finish.stamp flow/layout_image.py
	$(KLAYOUT) -zz -r flow/layout_image.py -rd def=$(BUILD_DIR)/final.def -rd image=$@ $(if $(PICTURE_MARK),-rd mark=$(PICTURE_MARK)) \
	  -rd platform=$(PLATFORM_DIR) -rd lef_dir=$(BUILD_DIR)/lef 2>&1 | grep -v 'No mapping for layer' | tee $(BUILD_DIR)/logs/picture.log

# a stage's picture, from its DEF
$(BUILD_DIR)/%_stage.png: $(BUILD_DIR)/%.stamp flow/layout_image.py
	$(KLAYOUT) -zz -r flow/layout_image.py -rd def=$(BUILD_DIR)/$*.def -rd image=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd lef_dir=$(BUILD_DIR)/lef 2>&1 | grep -v 'No mapping for layer' | tee $(BUILD_DIR)/logs/picture_$*.log

# hand-off views, one corner a session; the parasitics are extracted as sign-off extracts them,
# and the folder may hold files that other steps add
VIEWS := $(BUILD_DIR)/views
views: gds
	@mkdir -p $(VIEWS) $(BUILD_DIR)/logs
	VIEW=abstract $(LAYOUT) flow/$(DESIGN)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_abstract.log
	python3 flow/checks/lef_pins.py --lef $(VIEWS)/$(DESIGN).lef --macro $(DESIGN) \
	  --order flow/$(DESIGN)/north_pins.txt 2>&1 | tee $(BUILD_DIR)/logs/lef_pins.log
	DB=$(BUILD_DIR)/final.odb OUT=$(VIEWS)/$(DESIGN).v \
	  $(LAYOUT) flow/checks/logic_netlist.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_netlist.log
	DB=$(BUILD_DIR)/final.odb OUT=$(VIEWS)/$(DESIGN).scan_chains.csv CHAINS=8 \
	  $(LAYOUT) flow/checks/scan_chains.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_scan_chains.log
	VIEW=parasitics $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(DESIGN)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_parasitics.log
	VIEW=constraints MODE=func $(LAYOUT) flow/$(DESIGN)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_func.log
	VIEW=constraints MODE=shift $(LAYOUT) flow/$(DESIGN)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_shift.log
	VIEW=liberty MODE=func CORNER=slow $(LAYOUT) flow/$(DESIGN)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_func_slow.log
	VIEW=liberty MODE=func CORNER=fast $(LAYOUT) flow/$(DESIGN)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_func_fast.log
	VIEW=liberty MODE=shift CORNER=slow $(LAYOUT) flow/$(DESIGN)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_shift_slow.log
	VIEW=liberty MODE=shift CORNER=fast $(LAYOUT) flow/$(DESIGN)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_shift_fast.log
	cp $(BUILD_DIR)/$(DESIGN).gds $(VIEWS)/
	$(MAKE) refetch-table REFETCH_NETLIST=$(VIEWS)/$(DESIGN).v

# timing from the views alone, in each mode at SS and FF, against the sign-off run's figures
STA ?= sta
VIEW_TIMING_TOLERANCE ?= 2.0
.PHONY: view-timing
view-timing:
	rm -rf $(BUILD_DIR)/view_timing && mkdir -p $(BUILD_DIR)/view_timing
	for mode in func shift; do for corner in SS FF; do \
	  VIEWS=$(VIEWS) MODE=$$mode CORNER=$$corner OUT=$(BUILD_DIR)/view_timing/$$mode.$$corner.txt \
	    $(STA) -exit -no_init -no_splash -threads $(THREADS) flow/checks/view_timing.tcl > $(BUILD_DIR)/view_timing/$$mode.$$corner.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/view_timing/$$mode.$$corner.log; exit 1; }; \
	done; done
	python3 flow/checks/view_timing.py --results $(BUILD_DIR)/view_timing --signoff $(BUILD_DIR)/signoff/$(DESIGN)/report.json \
	  --flow $(BUILD_DIR)/reports/final.rpt --tolerance $(VIEW_TIMING_TOLERANCE) 2>&1 | tee $(BUILD_DIR)/logs/view_timing.log

# the flow's DRC deck on the windows of layout 8 that no sign-off draw covered, with the macros' LEF pins
# drawn in; the control puts a 10 nm wide M3 bar into one of them and must fail on it
DRC_DRAWN ?= runs/drc_windows_layout8.json
DRC_SELECT ?= --drawn $(DRC_DRAWN)
DRC_CONTROL_AT ?= 30.5 150.5
DRC_UNDRAWN = python3 flow/checks/drc_undrawn.py --gds $(BUILD_DIR)/$(DESIGN).gds --deck $(PLATFORM_DIR)/drc/asap7.lydrc \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
.PHONY: drc-undrawn
drc-undrawn: $(BUILD_DIR)/$(DESIGN).gds flow/checks/drc_undrawn.py $(DRC_DRAWN)
	@mkdir -p $(BUILD_DIR)/logs
	$(DRC_UNDRAWN) --at $(DRC_CONTROL_AT) --fault $(DRC_CONTROL_AT) --jobs 1 --out $(BUILD_DIR)/drc_control \
	  > $(BUILD_DIR)/logs/drc_control.log 2>&1 && { echo "drc-undrawn: the control passed"; exit 1; } || true
	@grep -q '^MARKER M3.W.1 at \[$(word 1,$(DRC_CONTROL_AT))' $(BUILD_DIR)/logs/drc_control.log \
	  || { echo "drc-undrawn: the control's M3 bar was not reported"; exit 1; }
	@echo "drc-undrawn: the control's M3 bar is reported"
	$(DRC_UNDRAWN) $(DRC_SELECT) --jobs $(THREADS) --out $(BUILD_DIR)/drc_undrawn 2>&1 | tee $(BUILD_DIR)/logs/drc_undrawn.log

# continuous integration: the flow through global placement, which stops on an unconstrained endpoint,
# an illegal macro or an unconnected supply; a constraint that matches nothing is caught here
ci-flow: place
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|matched no|matches no)' $(BUILD_DIR)/logs/floorplan.log $(BUILD_DIR)/logs/place.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: placed design passes"

# own checks: the placed design against the floorplan and scan targets, and the SLVT share
UTIL_TARGET ?= 52
UTIL_TOLERANCE ?= 1.0
SLVT_LIMIT ?= 28
.PHONY: targets slvt reset-paths ci signoff
targets: $(BUILD_DIR)/place.stamp flow/checks/targets.tcl
	DEF=$(BUILD_DIR)/place.def FLOORPLAN_REPORT=$(BUILD_DIR)/reports/floorplan.rpt UTIL_TARGET=$(UTIL_TARGET) \
	  UTIL_TOLERANCE=$(UTIL_TOLERANCE) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/checks/targets.tcl 2>&1 | tee $(BUILD_DIR)/logs/targets.log

slvt: $(BUILD_DIR)/finish.stamp flow/checks/slvt_share.tcl
	DEF=$(BUILD_DIR)/final.def SLVT_LIMIT=$(SLVT_LIMIT) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  flow/checks/slvt_share.tcl 2>&1 | tee $(BUILD_DIR)/logs/slvt.log

# clock pins of the 20 macros: slew, latency and skew against the registers they exchange data with,
# one corner a session; the typical corner holds them to the registers' clock slew limit
MACRO_SLEW_LIMIT ?= 60
.PHONY: macro-clocks added-cells
macro-clocks: $(BUILD_DIR)/finish.stamp flow/checks/macro_clocks.tcl
	STAGE=final CORNER=SS SLEW_LIMIT_PS= REPORT=$(BUILD_DIR)/reports/macro_clocks_SS.rpt \
	  $(LAYOUT) flow/checks/macro_clocks.tcl > $(BUILD_DIR)/logs/macro_clocks_SS.log 2>&1
	STAGE=final CORNER=TT SLEW_LIMIT_PS=$(MACRO_SLEW_LIMIT) REPORT=$(BUILD_DIR)/reports/macro_clocks_TT.rpt \
	  $(LAYOUT) flow/checks/macro_clocks.tcl 2>&1 | tee $(BUILD_DIR)/logs/macro_clocks_TT.log | grep -v '^\[WARNING\|^read '

# cells that layout added to the synthesized netlist, by class, and hold buffers by the endpoints they serve
added-cells: $(BUILD_DIR)/finish.stamp flow/checks/added_cells.tcl
	STAGE=final NETLIST=$(NETLIST) REPORT=$(BUILD_DIR)/reports/added_cells.rpt \
	  $(LAYOUT) flow/checks/added_cells.tcl 2>&1 | tee $(BUILD_DIR)/logs/added_cells.log | grep -v '^\[WARNING\|^read '

# reset inputs reach only their synchronizers and the port gates, never a register's data input
reset-paths: $(NETLIST) flow/checks/reset_paths.tcl
	@mkdir -p $(BUILD_DIR)/logs
	NETLIST=$(NETLIST) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/checks/reset_paths.tcl 2>&1 | tee $(BUILD_DIR)/logs/reset_paths.log

# continuous integration: the sign-off command's function checks, the flow through global placement,
# equivalence of the placed netlist, the early constraint and tap checks, the floorplan targets, the reset paths
# and the age proof, and the benches of the ECOs, in three branches side by side, each logged to its own file
SIGNOFF ?= signoff
# seven jobs beside the layout's eight threads keep the two main branches within the machine's 15 cores,
# and the ECOs' benches run at two jobs beside them
CI_FUNCTION_JOBS ?= 7
CI_LOGS = $(BUILD_DIR)/logs/ci-function.log $(BUILD_DIR)/logs/ci-layout.log $(BUILD_DIR)/logs/ci-eco.log
CI_ECO_JOBS ?= 2
.PHONY: ci-function ci-layout ci-eco

ci-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-ci -j $(CI_FUNCTION_JOBS)
	$(MAKE) prove-age

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv EQUIV_STAGE=place
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.def --out $(BUILD_DIR)/signoff-early -j 8
	$(MAKE) targets
	$(MAKE) reset-paths

# the patched RTL and bench of each ECO, checked by the command on the ECO's own configuration
ci-eco:
	$(MAKE) eco1-src eco2-src eco3-src
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml --only lock,design,bench --out $(ECO1_DIR)/signoff-ci -j $(CI_ECO_JOBS)
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml --only lock,design,bench --out $(ECO2_DIR)/signoff-ci -j $(CI_ECO_JOBS)
	$(SIGNOFF) run signoff/$(DESIGN)_eco3.toml --only lock,design,bench --out $(ECO3_DIR)/signoff-ci -j $(CI_ECO_JOBS)

# ci fails when any branch fails, once all have ended, and prints the end of each failed branch's log
ci:
	@mkdir -p $(BUILD_DIR)/logs
	@echo "ci: function checks in $(word 1,$(CI_LOGS)), layout checks in $(word 2,$(CI_LOGS)), the ECOs in $(word 3,$(CI_LOGS))"
	@trap 'kill $$function $$layout $$eco 2>/dev/null; exit 1' INT TERM; \
	  $(MAKE) --no-print-directory ci-function > $(word 1,$(CI_LOGS)) 2>&1 & function=$$!; \
	  $(MAKE) --no-print-directory ci-layout > $(word 2,$(CI_LOGS)) 2>&1 & layout=$$!; \
	  $(MAKE) --no-print-directory ci-eco > $(word 3,$(CI_LOGS)) 2>&1 & eco=$$!; \
	  failed=""; \
	  wait $$function || failed="$$failed $(word 1,$(CI_LOGS))"; \
	  wait $$layout || failed="$$failed $(word 2,$(CI_LOGS))"; \
	  wait $$eco || failed="$$failed $(word 3,$(CI_LOGS))"; \
	  grep -h -E '^(PASS|FAIL) |^SIGNOFF |^[A-Z ]+ PASS|^(ci-flow|prove-age): ' $(CI_LOGS); \
	  for log in $$failed; do echo "ci: failed, the end of $$log:"; tail -n 40 $$log; done; \
	  test -z "$$failed" && echo "ci: all three branches passed"

# sign-off from a clean checkout: every stage to GDS and views, the command, then the own checks;
# six jobs, since eight need more than the 48 GB of this machine for the layout's checks
# SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=
signoff: gds views picture
	$(SIGNOFF) run signoff/$(DESIGN).toml -j 6 $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$(DESIGN)
	$(MAKE) scan-check reset-x-check reset-paths targets slvt macro-clocks view-timing drc-undrawn
	$(MAKE) signoff-eco1
	$(MAKE) signoff-eco2
	$(MAKE) signoff-eco3

# one ECO alone; the layouts it starts from are built first when they are absent
.PHONY: signoff-eco1 signoff-eco2 signoff-eco3
signoff-eco1: eco1-views
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml -j 6 $(SIGNOFF_FLAGS) --out $(ECO1_DIR)/signoff/$(DESIGN)
	$(MAKE) eco1-checks

signoff-eco2: eco2-views
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml -j 6 $(SIGNOFF_FLAGS) --out $(ECO2_DIR)/signoff/$(DESIGN)
	$(MAKE) eco2-checks

signoff-eco3: eco3-views
	$(SIGNOFF) run signoff/$(DESIGN)_eco3.toml -j 6 $(SIGNOFF_FLAGS) --out $(ECO3_DIR)/signoff/$(DESIGN)
	$(MAKE) eco3-checks

# proof that the tie contexts' age counter changes no output of the block (mutant 26 of the sign-off's
# draw lies there), in two halves, the tie port and the register interface; each has a negative control that must fail
.PHONY: prove-age
prove-age: rtl/tie_port.sv rtl/bwt_pkg.sv rtl/apb_regs.sv rtl/sync_cell.sv tb/formal/age_free_miter.sv tb/formal/probe_filter_miter.sv \
  tb/formal/age_free.sby tb/formal/age_free_copy.sh
	rm -rf $(BUILD_DIR)/formal && mkdir -p $(BUILD_DIR)/formal
	bash tb/formal/age_free_copy.sh rtl/tie_port.sv $(BUILD_DIR)/formal/proof/tie_port_free_age.sv
	bash tb/formal/age_free_copy.sh rtl/tie_port.sv $(BUILD_DIR)/formal/leak/tie_port_free_age.sv leak
	sby -f --prefix $(BUILD_DIR)/formal/age_free tb/formal/age_free.sby proof leak regs regs_leak > $(BUILD_DIR)/formal/sby.log 2>&1 || true
	@grep -q 'DONE (PASS' $(BUILD_DIR)/formal/age_free_proof/logfile.txt || { echo "prove-age: the proof did not pass"; exit 1; }
	@grep -q 'DONE (PASS' $(BUILD_DIR)/formal/age_free_regs/logfile.txt || { echo "prove-age: the register proof did not pass"; exit 1; }
	@grep -q 'DONE (FAIL' $(BUILD_DIR)/formal/age_free_leak/logfile.txt || { echo "prove-age: the negative control was not caught"; exit 1; }
	@grep -q 'DONE (FAIL' $(BUILD_DIR)/formal/age_free_regs_leak/logfile.txt || { echo "prove-age: the register negative control was not caught"; exit 1; }
	@echo "prove-age: the age counter changes no output (k-induction); both negative controls fail as they must"

clean-layout:
	rm -f $(foreach stage,$(STAGES),$(BUILD_DIR)/$(stage).*) $(BUILD_DIR)/$(DESIGN).gds $(BUILD_DIR)/$(DESIGN).png

FORCE:

# Functional ECOs. ECO 1 runs on layout 8, ECO 2 on ECO 1 and ECO 3 on ECO 2. Each applies its patches, and those of the
# ECOs before it, to a copy of the RTL and bench under the build folder, takes the gate patch from the
# resynthesized copy, runs the ECO script on the database before it, and then runs the views and own
# checks of layout 8 on its own folder; make never rebuilds a stage there, only the ECO
ECO_MAKE = $(MAKE) --no-print-directory -o $(1)/finish.stamp BUILD_DIR=$(1) DESIGN_JSON=$(1)/src/design.json NETLIST=$(1)/synth/$(DESIGN).v
ECO1_MAKE = $(call ECO_MAKE,$(ECO1_DIR))
ECO2_MAKE = $(call ECO_MAKE,$(ECO2_DIR))
ECO3_MAKE = $(call ECO_MAKE,$(ECO3_DIR))
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
.PHONY: eco1 eco1-src eco1-synth eco1-views eco1-checks eco2 eco2-src eco2-synth eco2-views eco2-checks \
  eco3 eco3-src eco3-synth eco3-views eco3-checks

# the patched copy: ECO folder, patches. The resynthesized netlist's
# registers keep the names they have in the layout that the ECO starts from (eco/register_names.py)
define eco_source
rm -rf $(1)/src && mkdir -p $(1)/src
cp -r rtl tb $(1)/src/
for patch in $(2); do patch -d $(1)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
python3 eco/eco_design.py --design $(DESIGN_JSON) --source $(1)/src --out $(1)/src/design.json.new
mv $(1)/src/design.json.new $(1)/src/design.json
endef

# the changed registers' cones, from the resynthesized netlist
define eco_gate_patch
python3 eco/gate_patch.py --netlist $(1)/synth/$(DESIGN).v --top $(DESIGN) $(addprefix --lef ,$(ECO_LEFS)) \
  --registers $(1)/registers.txt --out $(1)/gate_patch.json --tcl $(1)/gate_patch.tcl
endef

# the layout ECO: ECO name, start folder; redone when the content of its inputs changes
functional_eco_inputs = $(2)/finish.stamp $(1)/gate_patch.json $(1)/gate_patch.tcl eco/functional_eco.tcl $(ECO_HOOKS) $(FLOW_SCRIPTS) $(SDC_FILE)
define eco_layout
rm -f $(1)/$(DESIGN).gds $(1)/$(DESIGN).png
ECO_NAME=$(notdir $(1)) ECO_DIR=$(1) BUILD_DIR=$(2) GATE_PATCH=$(1)/gate_patch.tcl ECO_HOOKS=$(ECO_HOOKS) \
  $(LAYOUT) eco/functional_eco.tcl 2>&1 | tee $(1)/logs/$(notdir $(1)).log
cp $(1)/$(notdir $(1)).inputs $(1)/finish.stamp
cp $(1)/$(notdir $(1)).inputs $(1)/final.stamp
endef

# the own checks and cell counts of layout 8 on an ECO's layout and patched RTL; the floorplan targets are
# left out, because an ECO moves no start cell. They read the views of make ecoN-views and the ECO's sign-off
# run. DRC: the windows that the ECO's cells and rerouted wires touch, less those that the ECO's sign-off
# draws covered, go to the flow's deck
define eco_checks
$(call ECO_MAKE,$(1)) scan-check reset-x-check reset-paths slvt macro-clocks view-timing added-cells
python3 flow/checks/drc_windows.py --gds $(1)/$(DESIGN).gds --json $(1)/drc_draws.json \
  --jobs $(THREADS) $(1)/signoff/$(DESIGN)/drc 2>&1 | tee $(1)/logs/drc_draws.log
python3 eco/eco_windows.py --def $(1)/final.def --gds $(1)/$(DESIGN).gds \
  --cells $(1)/reports/added_cells.txt --nets $(1)/reports/rerouted_nets.txt \
  --drawn $(1)/drc_draws.json --out $(1)/drc_windows_undrawn.json 2>&1 | tee $(1)/logs/eco_windows.log
$(call ECO_MAKE,$(1)) drc-undrawn DRC_DRAWN=$(1)/drc_windows_undrawn.json DRC_SELECT="--only $(1)/drc_windows_undrawn.json"
endef

# ECO 1 on layout 8: the completion's cycle count
eco1-src: $(ECO1_SRC)/design.json
$(ECO1_SRC)/design.json: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(ECO1_PATCHES) eco/eco_design.py
	$(call eco_source,$(ECO1_DIR),$(ECO1_PATCHES))

eco1-synth: $(ECO1_NETLIST)
$(ECO1_NETLIST): $(ECO1_SRC)/design.json tools/synth.tcl $(SYNTH_SDC) eco/register_names.py $(NETLIST)
	$(ECO1_MAKE) synth
	python3 eco/register_names.py --start $(NETLIST) --netlist $@ --top $(DESIGN)

$(ECO1_DIR)/gate_patch.json: $(ECO1_DIR)/registers.txt eco/gate_patch.py
	$(call eco_gate_patch,$(ECO1_DIR))

$(ECO1_DIR)/eco1.inputs: FORCE $(ECO1_DIR)/gate_patch.json $(BUILD_DIR)/finish.stamp
	@mkdir -p $(ECO1_DIR)/logs
	@md5sum $(call functional_eco_inputs,$(ECO1_DIR),$(BUILD_DIR)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/finish.stamp: $(ECO1_DIR)/eco1.inputs
	$(call eco_layout,$(ECO1_DIR),$(BUILD_DIR))

eco1: $(ECO1_DIR)/finish.stamp

# GDS, views and the picture with the ECO's cells marked, by layout 8's recipes on the ECO's folder
eco1-views: eco1
	$(ECO1_MAKE) gds views picture PICTURE_MARK=$(ECO1_DIR)/reports/added_cells.txt

eco1-checks: eco1
	$(call eco_checks,$(ECO1_DIR))

# ECO 2 on ECO 1: the APB crossing's answer to an access that meets a core reset
eco2-src: $(ECO2_SRC)/design.json
$(ECO2_SRC)/design.json: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(ECO2_PATCHES) eco/eco_design.py
	$(call eco_source,$(ECO2_DIR),$(ECO2_PATCHES))

eco2-synth: $(ECO2_NETLIST)
$(ECO2_NETLIST): $(ECO2_SRC)/design.json tools/synth.tcl $(SYNTH_SDC) eco/register_names.py $(ECO1_NETLIST)
	$(ECO2_MAKE) synth
	python3 eco/register_names.py --start $(ECO1_NETLIST) --netlist $@ --top $(DESIGN)

$(ECO2_DIR)/gate_patch.json: $(ECO2_DIR)/registers.txt eco/gate_patch.py
	$(call eco_gate_patch,$(ECO2_DIR))

$(ECO2_DIR)/eco2.inputs: FORCE $(ECO2_DIR)/gate_patch.json $(ECO1_DIR)/finish.stamp
	@mkdir -p $(ECO2_DIR)/logs
	@md5sum $(call functional_eco_inputs,$(ECO2_DIR),$(ECO1_DIR)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_DIR)/finish.stamp: $(ECO2_DIR)/eco2.inputs
	$(call eco_layout,$(ECO2_DIR),$(ECO1_DIR))

eco2: $(ECO2_DIR)/finish.stamp

eco2-views: eco2
	$(ECO2_MAKE) gds views picture PICTURE_MARK=$(ECO2_DIR)/reports/added_cells.txt

eco2-checks: eco2
	$(call eco_checks,$(ECO2_DIR))

# ECO 3 on ECO 2: an access set up in the APB reset is refused when the core's reset notice was seen meanwhile
eco3-src: $(ECO3_SRC)/design.json
$(ECO3_SRC)/design.json: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(ECO3_PATCHES) eco/eco_design.py
	$(call eco_source,$(ECO3_DIR),$(ECO3_PATCHES))

eco3-synth: $(ECO3_NETLIST)
$(ECO3_NETLIST): $(ECO3_SRC)/design.json tools/synth.tcl $(SYNTH_SDC) eco/register_names.py $(ECO2_NETLIST)
	$(ECO3_MAKE) synth
	python3 eco/register_names.py --start $(ECO2_NETLIST) --netlist $@ --top $(DESIGN)

$(ECO3_DIR)/gate_patch.json: $(ECO3_DIR)/registers.txt eco/gate_patch.py
	$(call eco_gate_patch,$(ECO3_DIR))

$(ECO3_DIR)/eco3.inputs: FORCE $(ECO3_DIR)/gate_patch.json $(ECO2_DIR)/finish.stamp
	@mkdir -p $(ECO3_DIR)/logs
	@md5sum $(call functional_eco_inputs,$(ECO3_DIR),$(ECO2_DIR)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_DIR)/finish.stamp: $(ECO3_DIR)/eco3.inputs
	$(call eco_layout,$(ECO3_DIR),$(ECO2_DIR))

eco3: $(ECO3_DIR)/finish.stamp

eco3-views: eco3
	$(ECO3_MAKE) gds views picture PICTURE_MARK=$(ECO3_DIR)/reports/added_cells.txt

eco3-checks: eco3
	$(call eco_checks,$(ECO3_DIR))
