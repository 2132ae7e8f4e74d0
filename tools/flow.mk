# ============================================================================
# flow.mk
# Tool commands of the flow, included by the Makefile
# ============================================================================

# gatesyn synthesizes, laypnr runs the layout stages, eqcheck proves the
# placed netlist against the RTL. The Makefile sees only the variables and
# rules below.

THREADS ?= 4

# Steps that need the layout tool's own commands stand in a hook file,
# which the routing stages source
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_RUN   := LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit

# Every tool that the flow and its checks call must be on the path
FLOW_TOOLS := gatesyn laypnr eqcheck poppy openroad klayout signoff

tools_check:
	@for tool in $(FLOW_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@test -d "$(PLATFORM_DIR)/lib/NLDM" || { echo "no asap7 platform at $(PLATFORM_DIR)"; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT and SLVT at the slow corner. LVT is the default threshold, and SLVT is
# kept for the paths that need it, within a quarter of the cells. RVT is
# left out: at 943 ps and SS it would only serve paths with room to spare,
# and synthesis would trade it against SLVT on the critical ones.
LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS   := $(foreach vt,L SL,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACRO_LIBS  := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
UNIT_MODULES := ipred_seq ipred_tce ipred_apred ipred_itx ipred_recon

SYNTH_INPUTS := tools/synth.tcl tools/flow.mk tools/cell_table.tcl

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/synth
	@echo "synthesis of ipred into $(BUILD)/synth"
	@SYNTH_TOP=ipred SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_UNITS="$(UNIT_MODULES)" \
	SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(BUILD)/synth \
	  gatesyn tools/synth.tcl > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	@for unit in ipred $(UNIT_MODULES); do \
	  gatesyn counts --lib "$(CELL_LIBS)" --macro-lib "$(MACRO_LIBS)" --top $$unit \
	    -o $(BUILD)/synth/counts_$$unit.txt $(BUILD)/synth/hier.v 2>> $(BUILD)/synth.log || exit 1; \
	done
	@tclsh tools/cell_table.tcl $(BUILD)/synth_cells.txt \
	  $(foreach unit,$(UNIT_MODULES),$(unit)=$(BUILD)/synth/counts_$(unit).txt) \
	  ipred=$(BUILD)/synth/counts_ipred.txt
	@grep -h 'FLOW-040' $(BUILD)/synth.log
	@cat $(BUILD)/synth_cells.txt
	cp $(BUILD)/synth/synth.v $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The placed netlist, with the scan outputs taken off, against the RTL with
# the same ports. Scan is held off, and with two clocks the pulse rule is
# off, so glitches and crossings are left to the sign-off. Both designs are
# compared after their resets. Where the reference keeps values open (x,
# undriven, full or parallel case) those bits may take any value. eqcheck
# refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
$(BUILD)/equiv/pass: $(BUILD)/global_place_equiv.v $(BUILD)/synth.v
	@dir=$$(realpath -m $(BUILD))/equiv; \
	rm -rf $$dir && mkdir -p $$dir/in && \
	echo "equivalence of the placed netlist and the RTL in $$dir" && \
	gatesyn ref --top ipred --lib "$(CELL_LIBS) $(MACRO_LIBS)" \
	  --remove-port scan_out --findings $$dir/ref.findings -o $$dir/in/ref.v \
	  $(RTL_FILES) > $$dir/ref.log 2>&1 \
	  || { tail -20 $$dir/ref.log; exit 1; }; \
	cp $(BUILD)/global_place_equiv.v $$dir/in/net.v && \
	cp -r $(BUILD)/synth/stages $$dir/in/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ipred'"; \
	  echo "verilog_design2_top: 'ipred'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $$dir/ref.findings; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	} > $$dir/job.yaml && \
	cd $$dir && { eqcheck --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }; } && \
	grep -h 'Verdict' equiv.log
	@touch $@
