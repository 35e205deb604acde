# Synthesis, layout and equivalence tools and their command lines

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
THREADS := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# content stamps
# $(call content_stamp,FILES,WORDS) rewrites the target only when the contents
# of the files or the words change, so that a stage reruns only on a real change.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# timed steps
# $(call timed,NAME,LOG,COMMAND) runs the command into its log and adds its
# run time to times.txt beside the log.
define timed
	@mkdir -p $(dir $(2))
	@echo "== $(1), log in $(2)"
	@start=$$(date +%s); \
	( $(3) ) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))times.txt
endef

# synthesis
# Synthesis bars the cells that the platform bars, every scan flop (layout
# swaps them in) and latches, which have no scan twin. With no plain flop that
# has a set pin, a register that resets to 1 stores its complement. The kit's
# clock gates are free; the synthesis script names the one with a test enable.
SYNTH_DONT_USE := sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
SYNTH_EFFORT := high
SYNTH_GATE_MIN_BITS ?= 1
SYNTH_WORDS = $(shell $(GATESYN) --version) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(THREADS) $(SYNTH_GATE_MIN_BITS)

# Registers whose enables keep their multiplexers. These load in most cycles
# of the workload, so a gate saves almost nothing on them, while the gate and
# the buffer behind it cost more than the multiplexer that it replaces (gate
# group report of the slice, physical plan, Clock gates). The names are the
# RTL's registers, given whole.
SLICE_GATE_EXCEPT := u_pc_engine.history u_pc_engine.context_bits u_pc_engine.mask_bits u_slice_ctrl.since_line
CLUSTER_GATE_EXCEPT :=

# $(call synthesize,TOP,OUT,FILES,SDC,LIBS,LEFS,EXCEPT) writes OUT/TOP.v and
# OUT/stages; EXCEPT names registers that get no clock gate
define synthesize
	$(call timed,synthesis,$(2)/synth.log,\
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(5)' SYNTH_LEFS='$(6)' SYNTH_GATE_EXCEPT='$(7)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_RESETS=rst_n SYNTH_THREADS=$(THREADS) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) $(GATESYN) tools/synth.tcl)
endef

# layout flow
# $(call layout,NAME,CONFIG,WORK,DESIGN,NETLIST,TARGETS,LOG) runs the flow's
# make under laypnr, on the netlist of synthesis. The -o files keep make from taking
# the flow's own synthesis steps as out of date.
LAYOUT_WORDS = $(shell $(LAYPNR) -version) $(THREADS)
layout_results = $(abspath $(1))/results/ihp-sg13g2/$(2)/base
define layout
	$(call timed,$(1),$(7),\
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(2)) WORK_HOME=$(abspath $(3)) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(5)) \
	  -o $(call layout_results,$(3),$(4))/1_2_yosys.v \
	  -o $(call layout_results,$(3),$(4))/1_2_yosys.sdc \
	  $(6))
endef

# $(call write_defs,RESULTS,STAGES,FOLDER) saves each stage's database as DEF
define write_defs
	@mkdir -p $(3)
	@for stage in $(2); do \
	  ODB_FILE=$(1)/$$stage.odb DEF_FILE=$(3)/$$stage.def \
	    $(LAYPNR) -exit -no_init -no_splash $(FLOW_HOME)/scripts/write_def.tcl > $(3)/$$stage.def.log 2>&1 \
	    || { cat $(3)/$$stage.def.log; exit 1; }; \
	done
endef

# $(call layout_script,NAME,SCRIPT,LOG,VARIABLES) runs an OpenROAD script
# under laypnr, with its inputs in environment variables
define layout_script
	$(call timed,$(1),$(3),$(4) $(LAYPNR) -exit -no_init -no_splash $(2))
endef

# $(call constraint_check,LOG) fails where a constraint matched nothing
define constraint_check
	@if grep -E '^(Warning|\[WARNING).*(not found|matches nothing|no match)' $(1); then \
	  echo "a constraint matches nothing"; exit 1; fi
endef

# equivalence
# $(call equivalence,TOP,FOLDER,FILES,NETLIST,STAGES,LIBS,MACRO_LIBS) proves the
# netlist equal to the RTL with scan_en held at 0 and the scan outputs left out.
# eqcheck refuses inputs in its own folder, so they go one folder below.
# Registers that reset to 1 hold their complement, which the rule on clock and
# clear pulses cannot pair, so that rule is off; a level with one clock has no
# crossing for it to guard.
define equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	$(call timed,reference,$(2)/reference.log,\
	$(GATESYN) ref --top $(1) $(foreach lib,$(6) $(7),--lib $(lib)) --remove-port scan_out \
	  --findings $(2)/in/reference.found -o $(2)/in/reference.v $(3))
	@sed -e 's/^\(\s*\)output \(\[1:0\] \)\?scan_out;/\1wire \2scan_out;/' -e 's/ scan_out,//' $(4) > $(2)/in/netlist.v
	@cp -r $(5) $(2)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(6) $(7),'$(realpath $(lib))'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" \
	  "log_file: eqcheck.out" \
	  > $(2)/job.yaml
	$(call timed,equivalence,$(2)/eqcheck.log,cd $(2) && $(EQCHECK) --config job.yaml)
	@grep -ho 'Verdict: [A-Z]* ([^)]*)' $(2)/eqcheck.log
endef
comma := ,

# $(call write_netlist,ODB,VERILOG) writes a stage's netlist
define write_netlist
	ODB_FILE=$(abspath $(1)) VERILOG_FILE=$(abspath $(2)) \
	  $(LAYPNR) -exit -no_init -no_splash $(FLOW_HOME)/scripts/write_verilog.tcl > $(2).log 2>&1
endef

# layout picture
# laypnr draws no picture, and its database is not OpenROAD's, so openroad
# draws the DEF off screen.
OPENROAD := openroad
define picture
	$(call timed,picture,$(2),QT_QPA_PLATFORM=offscreen $(3) $(OPENROAD) -exit -no_init -no_splash $(1))
endef

# routing gate
# $(call route_gate,LOG,REPORTS,SLACK) passes a global route whose final
# congestion report has no overflow, and whose timing reports show setup and
# hold slack no worse than SLACK ns. A report without the figures fails.
define route_gate
	@overflow=$$(awk '/Final congestion report/ {found = 1} found && /^Total/ {total = $$NF} END {print (found && total != "" ? total : "missing")}' $(1)); \
	echo "global route overflow: $$overflow"; \
	if [ "$$overflow" != 0 ]; then echo "global route overflow is $$overflow, so detailed routing does not start"; exit 1; fi
	@for report in $(2); do \
	  for side in max min; do \
	    slack=$$(awk -v side=$$side '$$1 == "worst" && $$2 == "slack" && $$3 == side {print $$4}' $$report); \
	    if [ -z "$$slack" ] || awk -v slack=$$slack -v least=$(3) 'BEGIN {exit !(slack < least)}'; then \
	      echo "$$report: worst $$side slack '$$slack' is below $(3) ns, so detailed routing does not start"; exit 1; fi; \
	  done; \
	done; echo "global route timing: every worst slack at least $(3) ns"
endef
