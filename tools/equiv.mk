# Equivalence of the placed, scan-stitched partition with its RTL

# Functional mode holds scan_en low. The scan outputs carry the stitched chains in the netlist
# and constant zero in the source, so they leave both the reference and the netlist copy.
EQUIV_PLACED_PORT = $(or $(realpath build),$(CURDIR)/build)/tcd_port/equiv_placed

.PHONY: equiv-placed-port
equiv-placed-port: $(EQUIV_PLACED_PORT)/equiv.log

$(EQUIV_PLACED_PORT)/equiv.log: build/tcd_port/layout/3_place.odb build/tcd_port/synth/tcd_port.v \
		checks/placed_netlist.tcl
	rm -rf $(EQUIV_PLACED_PORT) && mkdir -p $(EQUIV_PLACED_PORT)/in
	NETLIST_DB=$< NETLIST_FULL=$(EQUIV_PLACED_PORT)/tcd_port.placed.v \
		NETLIST_COPY=$(EQUIV_PLACED_PORT)/in/tcd_port.v \
		$(call layout_script,checks/placed_netlist.tcl,$(EQUIV_PLACED_PORT)/netlist.log)
	$(SYNTH_TOOL) ref --top tcd_port $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--threads $(THREADS) --findings $(EQUIV_PLACED_PORT)/reference.findings.txt \
		-o $(EQUIV_PLACED_PORT)/in/tcd_port.ref.v $(PORT_SOURCES) 2>&1 | tee $(EQUIV_PLACED_PORT)/reference.log
	cp -r build/tcd_port/synth/stages $(EQUIV_PLACED_PORT)/in/stages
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
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; } > $(EQUIV_PLACED_PORT)/job.yaml
	cd $(EQUIV_PLACED_PORT) && $(check_equivalence) job.yaml 2>&1 | tee equiv.log
