# tool commands and their recipes, included by the Makefile

# the layout repeats exactly only at one thread count: the signed-off layout was built at 8
THREADS ?= 8
SYNTH ?= gatesyn
LAYOUT ?= laypnr -threads $(THREADS) -exit
# repair options of the layout tool's own, which the stage scripts source
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
# the same for the ECO on a routed layout
ECO_HOOKS ?= tools/eco_hooks.tcl
SIMULATE ?= poppy sim -nospecify --threads $(THREADS)
EQUIV ?= eqcheck

DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
MACRO_MODELS ?= rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_SDC ?= constraints/$(DESIGN).func.sdc

# slow corner for synthesis and equivalence, every threshold that layout may use, macros last
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
CELL_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: equiv scan-check reset-x-check

# synthesis
$(NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) SYNTH_NETLIST=$@ SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" \
	  SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# equivalence: the reference without the scan outputs, the netlist of the last layout stage with scan_out
# made an inner wire, and the synthesis stages as hints; the checker runs in the real folder, inputs below it.
# where the reference holds x (undriven bits, reads past an end), an x of the reference may take any value
EQUIV_STAGE ?= place
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv_$(EQUIV_STAGE)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SS_LIBS) $(MACRO_LIBS))))

$(BUILD_DIR)/reference.v: $(RTL_FILES)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(BUILD_DIR)/reference.findings -o $@ $(RTL_FILES)

equiv: $(BUILD_DIR)/reference.v $(BUILD_DIR)/$(EQUIV_STAGE).stamp
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(BUILD_DIR)/reference.v $(BUILD_DIR)/reference.v.boxes $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf 'read_db %s\nwrite_verilog %s\n' $(realpath $(BUILD_DIR))/$(EQUIV_STAGE).odb $(EQUIV_DIR)/in/layout.v > $(EQUIV_DIR)/write_netlist.tcl
	$(LAYOUT) $(EQUIV_DIR)/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	python3 tools/drop_scan_out.py $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/netlist.v
	sed -e "s|@LIBS@|[$(EQUIV_LIBS)]|" -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD_DIR)/reference.findings && echo dont_care || echo free)|" \
	  tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log

# scan shift through every chain of the final netlist, written without fill, taps and decaps
scan-check: $(BUILD_DIR)/finish.stamp flow/checks/logic_netlist.tcl flow/checks/scan_shift.py
	mkdir -p $(BUILD_DIR)/scan_check
	DB=$(realpath $(BUILD_DIR))/final.odb OUT=$(realpath $(BUILD_DIR))/scan_check/final.v \
	  $(LAYOUT) flow/checks/logic_netlist.tcl > $(BUILD_DIR)/scan_check/write_netlist.log 2>&1
	python3 flow/checks/scan_shift.py --netlist $(BUILD_DIR)/scan_check/final.v --top $(DESIGN) \
	  --models $(CELL_MODELS) --macros $(MACRO_MODELS) --simulate "$(SIMULATE) -f {files} --top {top}" --out $(BUILD_DIR)/scan_check

# four-state reset check of the RTL
reset-x-check: $(RTL_FILES)
	python3 flow/checks/reset_x.py --files $(RTL_FILES) --macros $(MACRO_MODELS) \
	  --models $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v --simulate "$(SIMULATE) -f {files} --top {top}" --out $(BUILD_DIR)/reset_x_check

# the leaf count's second synthesis: the same script on a copy of the RTL under build/ in which only
# the sizes package's leaf count is changed (LEAVES=32 gives the other candidate of the plan)
LEAVES ?= 32
LEAVES_DIR = $(BUILD_DIR)/leaves_$(LEAVES)
.PHONY: synth-leaves
synth-leaves: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	rm -rf $(LEAVES_DIR) && mkdir -p $(LEAVES_DIR)/rtl
	cp $(RTL_FILES) $(LEAVES_DIR)/rtl/
	sed -i 's/^  localparam int LEAVES = 16;$$/  localparam int LEAVES = $(LEAVES);/' $(LEAVES_DIR)/rtl/bwt_pkg.sv
	grep -q '^  localparam int LEAVES = $(LEAVES);$$' $(LEAVES_DIR)/rtl/bwt_pkg.sv || { echo "synth-leaves: leaf count not set"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(LEAVES_DIR)/synth SYNTH_NETLIST=$(LEAVES_DIR)/synth/$(DESIGN).v SYNTH_TOP=$(DESIGN) \
	  SYNTH_FILES="$(addprefix $(LEAVES_DIR)/rtl/,$(notdir $(RTL_FILES)))" SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH) tools/synth.tcl 2>&1 | tee $(LEAVES_DIR)/synth.log

# refetch latency per bank from the bench's refetch test, on the RTL and on the final netlist that scan-check
# writes, at zero delay with scan_en low
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
REFETCH_NETLIST ?= $(BUILD_DIR)/scan_check/final.v
REFETCH_LIMIT ?= 6
.PHONY: refetch-table refetch-rtl refetch-netlist
refetch-table: refetch-rtl refetch-netlist

refetch-rtl: $(RTL_FILES) $(BENCH_FILES) flow/checks/refetch_table.py
	python3 flow/checks/refetch_table.py --files $(RTL_FILES) --bench $(BENCH_FILES) --models $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --simulate "$(SIMULATE) -f {files} --top {top}" --out $(BUILD_DIR)/refetch/rtl \
	  --log $(BUILD_DIR)/refetch/rtl/simulation.log --table $(BUILD_DIR)/views/refetch_rtl.csv --limit $(REFETCH_LIMIT)

refetch-netlist: $(BENCH_FILES) flow/checks/refetch_table.py
	python3 flow/checks/refetch_table.py --files $(REFETCH_NETLIST) --bench $(BENCH_FILES) --models $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --simulate "$(SIMULATE) -f {files} --top {top}" --out $(BUILD_DIR)/refetch/netlist \
	  --log $(BUILD_DIR)/refetch/netlist/simulation.log --table $(BUILD_DIR)/views/refetch_netlist.csv --limit $(REFETCH_LIMIT)

# registers whose next state differs between the synthesized netlist that an ECO starts from and its
# resynthesized patched RTL, compared register by register, a new register against a partner with a
# constant input; the checker runs in the real folder, inputs below it. Arguments: the ECO's folder,
# directly under the build folder, and the netlist it starts from
define eco_registers
rm -rf $(realpath $(BUILD_DIR))/$(notdir $(1))/diff && mkdir -p $(realpath $(BUILD_DIR))/$(notdir $(1))/diff/in
python3 eco/partner_registers.py --frozen $(2) --patched $(1)/synth/$(DESIGN).v --top $(DESIGN) \
  --out $(realpath $(BUILD_DIR))/$(notdir $(1))/diff/in/frozen.v
cp $(1)/synth/$(DESIGN).v $(realpath $(BUILD_DIR))/$(notdir $(1))/diff/in/patched.v
sed -e "s|@LIBS@|[$(EQUIV_LIBS)]|" -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' tools/eco_diff.yaml \
  > $(realpath $(BUILD_DIR))/$(notdir $(1))/diff/job.yaml
cd $(realpath $(BUILD_DIR))/$(notdir $(1))/diff && $(EQUIV) --config job.yaml > diff.log 2>&1; test $$? -le 2 || { tail -5 diff.log; exit 1; }
python3 tools/eco_registers.py $(realpath $(BUILD_DIR))/$(notdir $(1))/diff/report.json $(1)/registers.txt
endef

ECO_REGISTER_INPUTS = tools/eco_diff.yaml tools/eco_registers.py eco/partner_registers.py eco/gate_patch.py
$(ECO1_DIR)/registers.txt: $(NETLIST) $(ECO1_NETLIST) $(ECO_REGISTER_INPUTS)
	$(call eco_registers,$(ECO1_DIR),$(NETLIST))

$(ECO2_DIR)/registers.txt: $(ECO1_NETLIST) $(ECO2_NETLIST) $(ECO_REGISTER_INPUTS)
	$(call eco_registers,$(ECO2_DIR),$(ECO1_NETLIST))

$(ECO3_DIR)/registers.txt: $(ECO2_NETLIST) $(ECO3_NETLIST) $(ECO_REGISTER_INPUTS)
	$(call eco_registers,$(ECO3_DIR),$(ECO2_NETLIST))
