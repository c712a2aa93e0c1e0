# Tool commands, included by the root Makefile

THREADS ?= 4

# Synthesis
SYNTH_TOOL = gatesyn
synthesize = $(SYNTH_TOOL) tools/synth.tcl

# Layout: OpenROAD-flow-scripts driven on laypnr
LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT_BATCH = $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit

# Incremental placement and routing of the top's hold ECO and of the functional ECO stages
ECO_ROUTE_HOOK = tools/hooks/eco_route.tcl

# $(call layout_flow,LEVEL,TARGETS[,ROOT]) runs steps of the flow for one level, in the build
# folder ROOT (build when left out). The -o options keep the flow from building its own
# netlist over ours.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(or $(3),build)/$(1)/synth/$(1).v \
	WORK_HOME=$(CURDIR)/$(or $(3),build)/$(1) \
	RESULTS_DIR=$(CURDIR)/$(or $(3),build)/$(1)/layout \
	LOG_DIR=$(CURDIR)/$(or $(3),build)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/$(or $(3),build)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(or $(3),build)/$(1)/objects \
	FLOW_FUNC_SDC=$(CURDIR)/$(call func_sdc,$(1)) \
	NUM_CORES=$(THREADS) \
	EXTRACT_EXE="$(EXTRACT_TOOL)" \
	$(if $(filter rockling_tcd,$(1)),PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/hooks/router_noise_off.tcl) \
	ECO_ROUTE_TCL=$(CURDIR)/$(ECO_ROUTE_HOOK) \
	-o $(CURDIR)/$(or $(3),build)/$(1)/layout/1_2_yosys.v \
	-o $(CURDIR)/$(or $(3),build)/$(1)/layout/1_2_yosys.sdc \
	$(2)

# $(call layout_script,SCRIPT,LOG) runs one of our own scripts in the layout tool
layout_script = $(LAYOUT_BATCH) $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0

# Pictures: OpenROAD's own viewer, since laypnr draws none
PICTURE_TOOL = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Extraction of routed layouts for the flow's final reports, the lane trims and the views:
# OpenROAD's, which the sign-off run uses. laypnr's extract_parasitics on the same database
# gave clock leaf nets some 9% more capacitance and 3% less resistance than sign-off's, and
# the top's ingress hold 3.2 ps more slack at the fast corner (run clean-4's layouts).
EXTRACT_TOOL = openroad -no_init -threads 1 -exit

# Simulation
SIM_TOOL = poppy
simulate = $(SIM_TOOL) sim

# Equivalence
EQUIV_TOOL = eqcheck
check_equivalence = $(EQUIV_TOOL) --config

# Equivalence of the partition's synthesized netlist with its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with the inputs one level below.
EQUIV_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*))
EQUIV_PORT = $(realpath build)/tcd_port/equiv

$(EQUIV_PORT)/equiv.log: build/tcd_port/synth/tcd_port.v
	rm -rf $(EQUIV_PORT) && mkdir -p $(EQUIV_PORT)/in
	cp build/tcd_port/synth/tcd_port.ref.v build/tcd_port/synth/tcd_port.ref.v.boxes $(EQUIV_PORT)/in/
	cp $< $(EQUIV_PORT)/in/tcd_port.v
	cp -r build/tcd_port/synth/stages $(EQUIV_PORT)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/tcd_port.ref.v', 'in/tcd_port.ref.v.boxes']"; \
	  echo "  - ['in/tcd_port.v', 'in/tcd_port.ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tcd_port'"; \
	  echo "verilog_design2_top: 'tcd_port'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'port_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; } > $(EQUIV_PORT)/job.yaml
	cd $(EQUIV_PORT) && $(check_equivalence) job.yaml 2>&1 | tee equiv.log

comma := ,

# Equivalence of the placed partition
include tools/equiv.mk
include tools/scan.mk
