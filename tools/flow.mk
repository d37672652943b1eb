# Tool command lines for synthesis, layout and equivalence

PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(firstword $(wildcard $(KIT_SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib \
        $(PLATFORM_LIBS)/$(macro)_slow_1p08V_125C.lib)))

# Versions, hashed with each stage's inputs
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version

# Synthesis: gatesyn runs its Tcl script on the RTL of design.json
SYNTHESIZE = SYNTH_TOP=$(TOP) SYNTH_MACROS="$(MACROS)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES)

# Layout: laypnr runs each stage's OpenROAD script, and builds the clock
# trees with its own options from a hook
LAYOUT_HOOKS := tools/clock_tree.tcl
LAYOUT = FLOW_CLOCK_TREE_HOOK=tools/clock_tree.tcl laypnr -exit

# Equivalence: gatesyn writes the RTL as a flat reference without the scan
# outputs, and eqcheck proves the netlist against it with scan held off
WRITE_REFERENCE = gatesyn ref --top $(TOP) --threads 4 $(addprefix --lib ,$(SLOW_LIBS)) \
    --remove-port scan_out --findings $(EQ_INPUTS)/findings.txt -o $(EQ_INPUTS)/reference.v $(RTL_FILES)

# Turn the netlist's scan outputs into inner wires
STRIP_SCAN_OUTPUTS = sed -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module $(TOP)/,/);/s/\<scan_out\>,\?//'

# Job of the equivalence check, run in its own folder with the inputs in in/
define EQUIVALENCE_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_trc, clk_dbg]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
endef

CHECK_EQUIVALENCE = eqcheck --config job.yaml
