# VERSIONS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# SYNTHESIS
# The run record makes a failed SDC command end the run with a non-zero status.
SYNTH_THREADS = 8
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# LAYOUT
# The flow falls back to openroad when its executable is empty, so a missing laypnr is named instead.
LAYOUT_EXE := $(or $(shell command -v laypnr),laypnr-not-found)

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real folder with every input one level below. Scan outputs are compared in neither design, and
# scan_en is held low, because the chains exist only in the layout. Where the reference findings
# show X values, an X of the RTL may take any value in the netlist.
EQUIV_THREADS = 4
EQUIV_WALL_SECONDS = 1800

define prove_equivalence
	rm -rf $(1)/reference $(1)/netlist $(1)/stages $(1)/report.json $(1)/eqcheck.log
	mkdir -p $(1)/reference $(1)/netlist
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SLOW)) $(addprefix -G ,$(PARAMETERS)) \
	  --remove-port scan_out --findings $(1)/reference/findings.txt -o $(1)/reference/$(TOP).v $(RTL_FILES)
	python3 tools/remove_outputs.py $(2) $(TOP) scan_out > $(1)/netlist/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(1)/stages
	{ echo "input_paths:"; \
	  echo "  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SLOW),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/reference/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk', 'test_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml
endef

# SIMULATION CHECKS
# Runs start in four states from X, with no random initial values. The cell models' specify
# blocks hold only zero delays and timing checks, so they are left out.
SIMULATE_THREADS = 2
simulate = $(SIMULATE) $(addprefix -f ,$(1)) --top $(2) --seed 1 -nospecify --threads $(SIMULATE_THREADS) --build-threads $(SIMULATE_THREADS)
# $(3) the timescale of sources that give none, as design.json gives it for the bench
simulate_timescale = $(call simulate,$(1),$(2)) --timescale $(3)
# $(1) file lists, $(2) top, $(3) timescale. The sources are elaborated and not run.
elaborate_timescale = $(SIMULATE) $(addprefix -f ,$(1)) --top $(2) --timescale $(3) --lint-only
# $(1) file lists, $(2) top, $(3) timescale, $(4) value dump, arrays included. Only the dump's
# definitions are read, so the run stops after its first nanosecond and ends with status 1.
simulate_definitions = $(call simulate_timescale,$(1),$(2),$(3)) -timeout 1000 -vcd $(4) +vcd_arrays

# CLOCK TREE
# The router's tree builder trades skew for slack unless it is bounded. A bound of 0.3 ns leaves
# room for the skew that routing adds under the 0.6 ns limit.
export CLOCK_TREE_ARGS = -max_skew 0.3

# ROUTED LIMITS
# The layout tool's own repair on extracted wires, which the repair stage calls where the variant
# asks for it (flow/eco.tcl, LIMITS ON THE EXTRACTED WIRES)
export ECO_ROUTED_LIMITS_SCRIPT = $(abspath tools/routed_limits.tcl)

# TIMING MODELS
# Settings of the layout tool's own that the timing model session takes before it writes a model
TIMING_MODEL_SETTINGS = tools/timing_model_settings.tcl
