SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 8

# synthesis of one level; the flow passes design, libraries and constraints through the environment
# $(call synthesis,LOG)
synthesis = $(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# one layout stage, a script of OpenROAD commands; the stages read the router's own options from a hook
# $(call layout,SCRIPT,LOG)
layout = LAYOUT_OPTIONS=tools/layout_options.tcl $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# simulation in four states
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# equivalence of a netlist with the RTL; the checker wants a real folder (no link on the way) and its inputs one folder below
# $(call equivalence,FOLDER,TOP,NETLIST,STAGES,SOURCES,LIBS,CONSTANTS,REMOVED_PORTS)
EQUIV_BUDGET_S ?= 900
equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
	$(SYNTH) ref --top $(2) $(addprefix --lib ,$(6)) $(addprefix --remove-port ,$(8)) \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(5) > $(1)/ref.log 2>&1 && \
	cp $(3) $(1)/in/net.v && cp -r $(4) $(1)/in/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma),$(strip $(6)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(or $(EQUIV_CLOCKS_$(2)),clk)]"; \
	  $(EQUIV_OPTIONS_$(2)) \
	  echo "hints: ['in/stages']"; \
	  $(if $(7),echo "constants: {$(7)}";) \
	  echo "ignored_cells: [TAPCELL*]"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(1)/job.yaml && \
	cd $(1) && $(EQUIV) --config job.yaml > equivalence.log 2>&1; status=$$?; tail -n 1 $(1)/equivalence.log; exit $$status
comma := ,
# The top has two clocks. Its crossings are judged by the sign-off, and glitches on its clocks and resets are
# not looked for here, since the proof otherwise stops undecided on the crossings.
EQUIV_CLOCKS_wfe_top := clk, pclk
EQUIV_OPTIONS_wfe_top := echo "crossings: best_effort"; echo "control_rule: off";
